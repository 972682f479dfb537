#!/usr/bin/env python3
"""Hand-off constraints against the project's own, mode by mode and corner by corner, and the timing views."""

import argparse
import concurrent.futures
import os
import re
import subprocess
import sys
from pathlib import Path

CORNERS = ("ss_100C_1v60", "ff_n40C_1v95")


def run_session(args, mode, corner, source):
    log = Path(args.handoff) / "check" / f"{mode}.{corner}.{source}.log"
    log.parent.mkdir(parents=True, exist_ok=True)
    env = dict(os.environ)
    env.pop("CONSTRAINTS_DIR", None)
    env.update(HANDOFF_OUT=str(Path(args.handoff).resolve()), HANDOFF_MODE=mode, HANDOFF_CORNER=corner,
               HANDOFF_SOURCE=source, HANDOFF_CONSTRAINTS=str(Path(args.constraints).resolve()),
               HANDOFF_LIBS=f"{args.cell_lib[CORNERS.index(corner)]} {args.macro_lib}")
    try:
        result = subprocess.run([args.timer, "-no_init", "-exit", args.script], env=env, capture_output=True,
                                text=True, timeout=args.time_limit)
        text = result.stdout + result.stderr
        status = result.returncode
    except subprocess.TimeoutExpired:
        text = "timed out\n"
        status = -1
    log.write_text(text)
    slacks = dict(re.findall(r"^handoff-timing: (setup|hold) (-?[\d.]+)$", text, re.M))
    warnings = [line for line in text.splitlines() if re.match(r"\s*(Warning|Error)\b", line)]
    return mode, corner, source, status, slacks, warnings, log


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--handoff", required=True)
    parser.add_argument("--constraints", required=True)
    parser.add_argument("--cell-lib", nargs=2, required=True, help="slow and fast cell Liberty")
    parser.add_argument("--macro-lib", required=True)
    parser.add_argument("--modes", nargs="+", required=True)
    parser.add_argument("--script", default="scripts/handoff_timing.tcl")
    parser.add_argument("--timer", default="sta")
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--time-limit", type=int, default=900)
    args = parser.parse_args()

    # Run each session
    jobs = [(mode, corner, source) for mode in args.modes for corner in CORNERS for source in ("handoff", "project")]
    print(f"handoff-check: {len(jobs)} timer sessions, {args.jobs} at a time", flush=True)
    results = {}
    with concurrent.futures.ThreadPoolExecutor(args.jobs) as pool:
        for mode, corner, source, status, slacks, warnings, log in pool.map(lambda job: run_session(args, *job), jobs):
            results[mode, corner, source] = (status, slacks, warnings, log)
            print(f"handoff-check: {mode} {corner} {source} done", flush=True)

    # Compare the two sources
    failures = []
    lines = [f"{'mode':<11} {'corner':<13} {'setup, hand-off':>16} {'setup, project':>15} "
             f"{'hold, hand-off':>15} {'hold, project':>14}  result"]
    for mode in args.modes:
        for corner in CORNERS:
            row = {}
            problems = []
            for source in ("handoff", "project"):
                status, slacks, warnings, log = results[mode, corner, source]
                if status != 0:
                    problems.append(f"{source} session ended with {status} ({log})")
                if set(slacks) != {"setup", "hold"}:
                    problems.append(f"{source} session printed no slack ({log})")
                if source == "handoff" and warnings:
                    problems.append(f"{len(warnings)} warnings reading the hand-off views: {warnings[0].strip()}")
                row[source] = slacks
            if not problems:
                for side in ("setup", "hold"):
                    if abs(float(row["handoff"][side]) - float(row["project"][side])) > 0.0005:
                        problems.append(f"{side} slack differs")
            cells = [row.get(source, {}).get(side, "-") for side in ("setup", "hold") for source in ("handoff", "project")]
            lines.append(f"{mode:<11} {corner:<13} {cells[0]:>16} {cells[1]:>15} {cells[2]:>15} {cells[3]:>14}  "
                         + ("PASS" if not problems else "FAIL"))
            failures += [f"{mode} {corner}: {problem}" for problem in problems]

    # Read each timing view alone
    for liberty in sorted(Path(args.handoff).glob("mousebird_pca.*.*.lib")):
        script = Path(args.handoff) / "check" / f"{liberty.stem}.read.tcl"
        script.write_text(f"read_liberty {liberty.resolve()}\n")
        result = subprocess.run([args.timer, "-no_init", "-exit", str(script)], capture_output=True, text=True,
                                timeout=args.time_limit)
        text = result.stdout + result.stderr
        warnings = [line for line in text.splitlines() if re.match(r"\s*(Warning|Error)\b", line)]
        if result.returncode != 0 or warnings:
            failures.append(f"{liberty.name} does not read cleanly: {(warnings or ['exit %d' % result.returncode])[0]}")
        lines.append(f"{liberty.name} read " + ("with no warning" if not warnings else f"with {len(warnings)} warnings"))

    table = "\n".join(lines) + "\n"
    (Path(args.handoff) / "timing_check.txt").write_text(table)
    print(table, end="")
    for failure in failures:
        print(f"handoff-check: FAIL {failure}")
    if failures:
        sys.exit(1)
    print("handoff-check: PASS, the hand-off constraints read without a warning and give the project's slack")


if __name__ == "__main__":
    main()
