#!/usr/bin/env python3
"""Open items of the project"""

import argparse
import pathlib
import re
import sys

VERDICT = re.compile(r"(PASS|OPEN|FAIL) timed switchover (\S+):\s*(.*)")
SWITCHOVER_ROW = re.compile(r"switchover_phase(_\d+)?")
PHASE_MISS = re.compile(
    r"mux output (?:high ([0-9.]+) ps)?(?: and )?(?:low ([0-9.]+) ps)? "
    r"under half a clk_hi period \(([0-9.]+) ps\)")


class Unsettled(Exception):
    """The item is not open any more, or its evidence can't be read."""


def read_rows(path):
    if not path.is_file():
        raise Unsettled(f"no list of open items at {path}")
    rows = {}
    for number, line in enumerate(path.read_text().splitlines(), 1):
        if not line.strip() or line.lstrip().startswith("#"):
            continue
        words = line.split(None, 1)
        key = words[0]
        reason = words[1].strip() if len(words) > 1 else ""
        if not reason:
            raise Unsettled(f"{path}:{number}: the row {key} has no reason")
        if key in rows:
            raise Unsettled(f"{path}:{number}: the row {key} stands twice")
        rows[key] = reason
    return rows


def timed_verdict(timed_dir, corner):
    log = timed_dir / corner / "timed.log"
    if not log.is_file():
        raise Unsettled(f"no timed switchover log at {log}")
    verdicts = [match for match in map(VERDICT.fullmatch, log.read_text().splitlines()) if match]
    if len(verdicts) != 1:
        raise Unsettled(f"{log} has {len(verdicts)} PASS, OPEN or FAIL lines, not exactly one")
    status, logged_corner, detail = verdicts[0].groups()
    if logged_corner != corner:
        raise Unsettled(f"{log} is a run of {logged_corner}, not of {corner}")
    return log, status, detail


# The mux output's shortest phases against half a clk_hi period, from the
# OPEN line of each corner's timed switchover run
def switchover_phase(arguments):
    figures = []
    open_corners = 0
    for corner in arguments.corners:
        log, status, detail = timed_verdict(arguments.timed_dir, corner)
        if status == "FAIL":
            raise Unsettled(f"the timed switchover failed at {corner} ({log}), so it gives no phase figures")
        if status == "PASS":
            figures.append(f"{corner} passes")
            continue
        match = PHASE_MISS.fullmatch(detail)
        if not match or not (match[1] or match[2]):
            raise Unsettled(f"{log}: unparsed OPEN line: {detail}")
        half = float(match[3])
        if abs(half - arguments.period_ns * 500.0) > 0.05:
            raise Unsettled(f"{log} judges against {half:.1f} ps, not half of {arguments.period_ns} ns")
        misses = [f"{level} {float(value):.1f} ps, {half - float(value):.1f} ps short"
                  for level, value in (("high", match[1]), ("low", match[2])) if value]
        figures.append(f"{corner} mux output {' and '.join(misses)}")
        open_corners += 1
    if not open_corners:
        raise Unsettled(f"the mux output meets half a clk_hi period at {' and '.join(arguments.corners)}: "
                        f"remove the {arguments.row} row")
    return f"half a clk_hi period ({half:.1f} ps) missed at the mux output: " + "; ".join(figures)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--pending", type=pathlib.Path, default=pathlib.Path("signoff/pending"))
    parser.add_argument("--timed-dir", type=pathlib.Path, default=pathlib.Path("build/own/switchover_timed"))
    parser.add_argument("--corners", nargs="+", default=["ss_100C_1v60", "ff_n40C_1v95"])
    parser.add_argument("--row", default="switchover_phase",
                        help="this product's timed switchover row, such as switchover_phase_100 for a grade")
    parser.add_argument("--period-ns", type=float, default=11.111, help="this product's clk_hi period")
    arguments = parser.parse_args()
    if not SWITCHOVER_ROW.fullmatch(arguments.row):
        print(f"open-items: FAILED, {arguments.row} is not a timed switchover row")
        return 1
    items = {arguments.row: switchover_phase}

    # read the project's rows, leaving NAME:CHECK rows to the sign-off command
    # and the timed switchover rows of other products to their own open items
    try:
        rows = read_rows(arguments.pending)
    except Unsettled as problem:
        print(f"open-items: FAILED, {problem}")
        return 1
    project_rows = [key for key in rows if ":" not in key]
    signoff_rows = len(rows) - len(project_rows)
    other_rows = [key for key in project_rows if key != arguments.row and SWITCHOVER_ROW.fullmatch(key)]
    project_rows = [key for key in project_rows if key not in other_rows]
    print(f"open-items: {arguments.pending}, {len(project_rows)} project {'row' if len(project_rows) == 1 else 'rows'}, "
          f"{signoff_rows} sign-off {'row' if signoff_rows == 1 else 'rows'} left to the sign-off command")
    for key in other_rows:
        print(f"open-items: {key} is another product's row, left to its own open items")

    # judge each row on its evidence
    still_open = []
    failures = 0
    for key in project_rows:
        if key not in items:
            print(f"{key}: FAILED, no evidence is known for this row")
            failures += 1
            continue
        try:
            print(f"{key}: open, {items[key](arguments)}")
            still_open.append(key)
        except Unsettled as problem:
            print(f"{key}: FAILED, {problem}")
            failures += 1

    if failures:
        print(f"open-items: FAILED, {failures} of {len(project_rows)} rows not shown open")
        return 1
    if still_open:
        print(f"open-items: {len(still_open)} open: {', '.join(still_open)}")
    else:
        print("open-items: none open")
    return 0


if __name__ == "__main__":
    sys.exit(main())
