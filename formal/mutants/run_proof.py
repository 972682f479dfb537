#!/usr/bin/env python3
"""Mutant equivalence proofs."""

import argparse
import re
import shutil
import subprocess
import sys
import time
from pathlib import Path

HERE = Path(__file__).resolve().parent
ROOT = HERE.parent.parent

CLOCK_SOURCES = ["rtl/pca_sync.sv", "rtl/pca_reset_sync.sv", "rtl/pca_clock_mux.sv",
                 "rtl/pca_rate_control.sv", "formal/mutants/clock_control.sv"]
FIFO_SOURCES = ["rtl/pca_sync.sv", "rtl/pca_clock_gate.sv", "rtl/pca_readout.sv", "rtl/pca_async_fifo.sv",
                "formal/mutants/readout_path.sv"]
READOUT_PATH = [
    ("readout_path.sv", r"\bmodule readout_path\b", "module readout_path_mutant"),
    ("readout_path.sv", r"\bpca_async_fifo u_async_fifo\b", "pca_async_fifo_mutant u_async_fifo"),
]

# Each change is a pattern that must match exactly once in the named file
# and its replacement. Every module on the path from the top of the miter
# to the change takes the suffix _mutant, so an instance that is not on
# that path keeps the original module.
JOBS = {
    "clock_mux_bypass": {
        "sources": CLOCK_SOURCES,
        "tasks": {"": "FAIL"},
        "changes": [
            ("pca_reset_sync.sv", r"\bmodule pca_reset_sync\b", "module pca_reset_sync_mutant"),
            ("pca_reset_sync.sv", r"test_mode \? rst_n : chain_q\[STAGES-1\]",
             "test_mode ? 1'b0 : chain_q[STAGES-1]"),
            ("pca_clock_mux.sv", r"\bmodule pca_clock_mux\b", "module pca_clock_mux_mutant"),
            ("pca_clock_mux.sv", r"\bpca_reset_sync(\s*#\([^;]*?\)\s*u_hi_reset_sync\b)",
             r"pca_reset_sync_mutant\1"),
            ("clock_control.sv", r"\bmodule clock_control\b", "module clock_control_mutant"),
            ("clock_control.sv", r"\bpca_clock_mux u_clock_mux\b", "pca_clock_mux_mutant u_clock_mux"),
        ],
    },
    "rate_control_new_leg": {
        "sources": CLOCK_SOURCES,
        "tasks": {"": "FAIL"},
        "changes": [
            ("pca_rate_control.sv", r"\bmodule pca_rate_control\b", "module pca_rate_control_mutant"),
            ("pca_rate_control.sv", r"assign new_leg_on = select \? lo_on : hi_on;",
             "assign new_leg_on = 1'b1;"),
            ("clock_control.sv", r"\bmodule clock_control\b", "module clock_control_mutant"),
            ("clock_control.sv", r"\bpca_rate_control u_rate_control\b",
             "pca_rate_control_mutant u_rate_control"),
        ],
    },
    "fifo_push_guard": {
        "sources": FIFO_SOURCES,
        "tasks": {"prove": "PASS"},
        "changes": [
            ("pca_async_fifo.sv", r"\bmodule pca_async_fifo\b", "module pca_async_fifo_mutant"),
            ("pca_async_fifo.sv", r"assign push_enable = push && !write_clear;",
             "assign push_enable = push && 1'b1;"),
        ] + READOUT_PATH,
    },
    # An observable change on the same line, for the fault run
    "fifo_push_fault": {
        "sources": FIFO_SOURCES,
        "sby": "fifo_push_guard.sby",
        "tasks": {"prove": "PASS", "bmc": "PASS"},
        "changes": [
            ("pca_async_fifo.sv", r"\bmodule pca_async_fifo\b", "module pca_async_fifo_mutant"),
            ("pca_async_fifo.sv", r"assign push_enable = push && !write_clear;",
             "assign push_enable = 1'b1 && !write_clear;"),
        ] + READOUT_PATH,
    },
}

DONE_LINE = re.compile(r"DONE \((\w+), rc=(\d+)\)")


def lay_out(name, job, work):
    """Copy the sources and write the changed copy."""
    if work.exists():
        shutil.rmtree(work)
    gold = work / "gold"
    mutant = work / "mutant"
    gold.mkdir(parents=True)
    mutant.mkdir()

    for source in job["sources"]:
        shutil.copy(ROOT / source, gold)
    for extra in ["cells.v", "clock_control_miter.sv", "readout_path_miter.sv", "readout_path_probes.ys"]:
        shutil.copy(HERE / extra, work)
    shutil.copy(HERE / job.get("sby", f"{name}.sby"), work / "proof.sby")

    texts = {}
    for file_name, pattern, replacement in job["changes"]:
        if file_name not in texts:
            source = gold / file_name
            if not source.exists():
                raise SystemExit(f"{name}: {file_name} is not among the sources")
            texts[file_name] = source.read_text()
        texts[file_name], count = re.subn(pattern, replacement, texts[file_name])
        if count != 1:
            raise SystemExit(f"{name}: '{pattern}' matched {count} times in {file_name}, not once")
        print(f"{name}: {file_name}: {pattern} -> {replacement}")
    for file_name, text in texts.items():
        (mutant / file_name).write_text(text)


def run_task(name, task, expected, work, time_limit):
    """Run one task and compare its verdict with the expected one."""
    label = f"{name} {task}".strip()
    log = work / f"{task or 'proof'}.log"
    command = ["sby", "-f", "proof.sby"] + ([task] if task else [])
    print(f"{label}: running, expecting {expected}", flush=True)
    start = time.monotonic()
    try:
        with open(log, "w") as output:
            result = subprocess.run(command, cwd=work, stdout=output, stderr=subprocess.STDOUT,
                                    timeout=time_limit)
        returncode = result.returncode
    except subprocess.TimeoutExpired:
        print(f"{label}: FAILED, no verdict within {time_limit} s")
        return False
    seconds = time.monotonic() - start

    lines = log.read_text().splitlines()
    verdicts = [DONE_LINE.search(line) for line in lines]
    verdicts = [match for match in verdicts if match]
    if not verdicts:
        print("\n".join(lines[-15:]))
        print(f"{label}: FAILED, the log has no verdict (sby returned {returncode})")
        return False
    verdict = verdicts[-1].group(1)
    for line in lines:
        if "summary:" in line and ("engine_" in line or "failed assertion" in line or "counterexample" in line):
            print(f"  {line.split('summary: ', 1)[1]}")
    if verdict != expected:
        print(f"{label}: FAILED, verdict {verdict} after {seconds:.0f} s, expected {expected}")
        return False
    print(f"{label}: verdict {verdict} after {seconds:.0f} s, as expected")
    return True


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("jobs", nargs="+", choices=sorted(JOBS))
    parser.add_argument("--build", required=True, type=Path)
    parser.add_argument("--time-limit", type=int, default=900)
    args = parser.parse_args()

    passed = failed = 0
    for name in args.jobs:
        job = JOBS[name]
        work = args.build.resolve() / name
        lay_out(name, job, work)
        for task, expected in job["tasks"].items():
            if run_task(name, task, expected, work, args.time_limit):
                passed += 1
            else:
                failed += 1
    print(f"mutant proofs: {passed} passed, {failed} failed")
    return 0 if failed == 0 else 1


if __name__ == "__main__":
    sys.exit(main())
