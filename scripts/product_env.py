"""Check that each product's make exports the same settings whether it
starts alone or from another product's make.

make signoff starts the grade's and the derivative's makes from release
1.1's, and those start release 1.1's make again, so every variable that
one product exports and another leaves unset reaches the other's layout
flow. For each product this starts its make alone and from the make of
every other product, each from the same small environment, and compares
the environments that the product's recipes see. Any difference, or a
make that fails or prints no environment, fails.
"""

import argparse
import json
import os
import subprocess
import sys

# Each product's variables on make's command line, complete, since a
# sub-make inherits its parent's command-line variables
PRODUCTS = {
    "release 1.1": ["GRADE=", "ECO="],
    "release 1.5": ["GRADE=", "ECO=gated"],
    "100 MHz grade": ["GRADE=100", "ECO="],
    "compact derivative": ["GRADE=compact", "ECO="],
}

# Variables of make's own, which differ by the way a make starts
MAKE_OWN = {"MAKEFLAGS", "MFLAGS", "MAKELEVEL", "MAKEOVERRIDES", "MAKE_TERMOUT", "MAKE_TERMERR", "_",
            "PRODUCT_ENV_CHILD", "PRODUCT_ENV_MAKEFILES"}

# The environment that every make starts from
BASE_VARIABLES = ["PATH", "HOME", "PDK_ROOT", "FLOW_HOME", "TMPDIR"]


def run_make(makefiles, args, target, extra_env=None):
    base = {name: os.environ[name] for name in BASE_VARIABLES if name in os.environ}
    command = ["make", "--no-print-directory"]
    for makefile in makefiles:
        command += ["-f", makefile]
    command += args + [f"PRODUCT_ENV_MAKEFILES={' '.join(makefiles)}", target]
    result = subprocess.run(command, env=base, capture_output=True, text=True, timeout=120)
    marker = "product-env-print: "
    lines = [line[len(marker):] for line in result.stdout.splitlines() if line.startswith(marker)]
    if result.returncode != 0 or len(lines) != 1:
        raise RuntimeError(f"'{' '.join(command)}' ended with status {result.returncode} and {len(lines)} "
                           f"environment lines: {result.stderr.strip()[-300:]}")
    environment = json.loads(lines[0])
    return {name: value for name, value in environment.items() if name not in MAKE_OWN}


def describe(difference):
    name, alone, started = difference
    alone_text = "unset" if alone is None else f"'{alone}'"
    started_text = "unset" if started is None else f"'{started}'"
    return f"{name} is {started_text}, alone {alone_text}"


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--extra", action="append", default=[], help="a further makefile to read, for a fault")
    args = parser.parse_args()

    makefiles = ["Makefile", "scripts/product_env.mk"] + args.extra
    failures = 0
    compared = 0
    try:
        alone = {name: run_make(makefiles, product_args, "product-env-print")
                 for name, product_args in PRODUCTS.items()}
        for name, product_args in PRODUCTS.items():
            for parent, parent_args in PRODUCTS.items():
                if parent == name:
                    continue
                child = " ".join(product_args)
                started = run_make(makefiles, parent_args + [f"PRODUCT_ENV_CHILD={child}"], "product-env-child")
                compared += 1
                differences = sorted((variable, alone[name].get(variable), started.get(variable))
                                     for variable in set(alone[name]) | set(started)
                                     if alone[name].get(variable) != started.get(variable))
                if differences:
                    failures += 1
                    print(f"product-env: FAIL {name} started from {parent}'s make: "
                          + "; ".join(describe(difference) for difference in differences))
    except (RuntimeError, subprocess.TimeoutExpired, json.JSONDecodeError) as error:
        print(f"product-env: FAIL {error}")
        return 1
    if compared != len(PRODUCTS) * (len(PRODUCTS) - 1):
        print(f"product-env: FAIL {compared} comparisons made, {len(PRODUCTS) * (len(PRODUCTS) - 1)} expected")
        return 1
    if failures:
        print(f"product-env: FAIL, {failures} of {compared} starts export other settings than the product alone")
        return 1
    print(f"product-env: PASS, each of {len(PRODUCTS)} products exports the same settings alone and from the make "
          f"of each other product ({compared} starts)")
    return 0


if __name__ == "__main__":
    sys.exit(main())
