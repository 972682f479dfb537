#!/usr/bin/env python3
"""Open items of the project"""

import argparse
import pathlib
import re
import sys

VERDICT = re.compile(r"(PASS|OPEN|FAIL) timed switchover (\S+):\s*(.*)")
SWITCHOVER_ROW = re.compile(r"switchover_phase(_(\d+|compact))?")
PHASE_MISS = re.compile(
    r"mux output (?:high ([0-9.]+) ps)?(?: and )?(?:low ([0-9.]+) ps)? "
    r"under half a clk_hi period \(([0-9.]+) ps\)")
DUTY_ROW = re.compile(r"duty_cycle(_(\d+|compact))?")
DUTY_FIGURE = re.compile(
    r"duty: (\S+) (\S+) (mux output|leaf): rise (-?[0-9.]+) fall (-?[0-9.]+) ps, "
    r"distortion ([-+][0-9.]+) ps \(timer [-+][0-9.]+ ps\), high (-?[0-9.]+) low (-?[0-9.]+) ps")
FUNCTIONAL_LEGS = ("clk_hi", "clk_lo")
POWER_ROW = re.compile(r"logic_power(_\d+)?")
POWER_FIGURE = re.compile(r"logic \(all but the SRAMs\)\s+([0-9.]+)")
CLOCK_ROW = re.compile(r"clock_(insertion|skew)(_(\d+|compact|gated))?")
OTHER_ROW = re.compile(r"other_power_(\d+|compact)")
OTHER_LINE = re.compile(r"^port-duty-check: (PASS|FAIL|OPEN) other power: (.*)$")
OTHER_FIGURE = re.compile(r"all but the SRAMs ([0-9.]+) mW, ")
CLOCK_FIGURE = re.compile(
    r"clock: (\S+) (\S+) clk_core +(\d+) sinks, insertion ([0-9.]+) ns \(limit [0-9.]+\), skew ([0-9.]+) ns .*")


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


# The figure with which a row stands on the list, which the row excuses and
# no worse one
def listed_figure(listed, key, row):
    if key not in listed:
        raise Unsettled(f"no listed figure of the {row} row{'' if key == row else ' at ' + key} is given")
    return listed[key]


def parse_listed(texts, option):
    listed = {}
    for text in texts:
        key, _, value = text.rpartition("=")
        try:
            listed[key] = float(value)
        except ValueError:
            raise Unsettled(f"unreadable {option} {text}")
        if not key:
            raise Unsettled(f"unreadable {option} {text}")
    return listed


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
        short = round(half - min(float(value) for value in match.group(1, 2) if value), 1)
        listed = listed_figure(arguments.phase_listed, corner, arguments.row)
        if short > listed:
            raise Unsettled(f"the mux output is {short:.1f} ps short at {corner}, worse than the {listed:.1f} ps "
                            f"that the {arguments.row} row stands with")
        figures.append(f"{corner} mux output {' and '.join(misses)}")
        open_corners += 1
    if not open_corners:
        raise Unsettled(f"the mux output meets half a clk_hi period at {' and '.join(arguments.corners)}: "
                        f"remove the {arguments.row} row")
    return f"half a clk_hi period ({half:.1f} ps) missed at the mux output: " + "; ".join(figures)


# The functional legs' rise-fall difference at the mux output against the
# limit, from the summary lines of the duty-cycle stage table
def duty_cycle(arguments):
    if arguments.duty_dir is None:
        raise Unsettled("no folder of the duty-cycle stage table given (--duty-dir)")
    table = arguments.duty_dir / "table.txt"
    if not table.is_file():
        raise Unsettled(f"no duty-cycle stage table at {table}")
    distortions = {}
    half_periods = {}
    for line in table.read_text().splitlines():
        if not line.strip().startswith("duty:"):
            continue
        match = DUTY_FIGURE.fullmatch(line.strip())
        if not match:
            raise Unsettled(f"{table}: unparsed line: {line.strip()}")
        leg, corner, point = match[1], match[2], match[3]
        if point != "mux output" or leg not in FUNCTIONAL_LEGS:
            continue
        if (leg, corner) in distortions:
            raise Unsettled(f"{table} gives the mux output of {leg} at {corner} twice")
        distortions[(leg, corner)] = float(match[6])
        half_periods[(leg, corner)] = (float(match[7]) + float(match[8])) / 2.0
    for leg in FUNCTIONAL_LEGS:
        for corner in arguments.corners:
            if (leg, corner) not in distortions:
                raise Unsettled(f"{table} gives no mux output figure of {leg} at {corner}")
    for corner in arguments.corners:
        half = half_periods[("clk_hi", corner)]
        if abs(half - arguments.period_ns * 500.0) > 0.1:
            raise Unsettled(f"{table} has clk_hi at {corner} on a half period of {half:.1f} ps, "
                            f"not half of {arguments.period_ns} ns")

    limit = arguments.duty_limit_ps
    figures = [(leg, corner, distortions[(leg, corner)]) for leg in FUNCTIONAL_LEGS for corner in arguments.corners]
    misses = [f"{leg} at {corner} {value:+.1f} ps" for leg, corner, value in figures if abs(value) > limit]
    within = [f"{leg} {value:+.1f} ps at {corner}" for leg, corner, value in figures if abs(value) <= limit]
    if not misses:
        raise Unsettled(f"the functional legs meet {limit} ps at the mux output ({', '.join(within)}): "
                        f"remove the {arguments.duty_row} row")
    return (f"{', '.join(misses)} at the mux output, limit {limit} ps"
            + (f" (within it: {', '.join(within)})" if within else ""))


# The logic power at tt against its limit, from the power-by-group table
def logic_power(arguments):
    if arguments.power_groups is None:
        raise Unsettled("no power-by-group table given (--power-groups)")
    table = arguments.power_groups
    if not table.is_file():
        raise Unsettled(f"no power-by-group table at {table}")
    lines = table.read_text().splitlines()
    if not any(line.startswith("logic ") and "report.json power_mw less macro_power_mw" in line for line in lines):
        raise Unsettled(f"{table} lacks the cross-check of its logic total against the sign-off report")
    figures = [match for match in (POWER_FIGURE.fullmatch(line.strip()) for line in lines) if match]
    if len(figures) != 1:
        raise Unsettled(f"{table} gives {len(figures)} logic totals, not exactly one")
    logic = float(figures[0][1])
    limit = arguments.power_limit_mw
    if logic <= limit:
        raise Unsettled(f"the logic power {logic:.3f} mW meets {limit} mW: remove the {arguments.power_row} row")
    listed = listed_figure(arguments.power_listed, arguments.power_row, arguments.power_row)
    if round(logic, 3) > listed:
        raise Unsettled(f"the logic power {logic:.3f} mW is worse than the {listed} mW that the "
                        f"{arguments.power_row} row stands with")
    return f"logic power at tt {logic:.3f} mW, over {limit} mW by {logic - limit:.3f} mW"


# A clk_core figure of the clock report against the product's target:
# the largest insertion delay or skew over the modes, at one corner or at
# every corner
def clock_figure(arguments, row, listed_row=True):
    kind = CLOCK_ROW.fullmatch(row)[1]
    limit, corners = arguments.clock_targets[row]
    folder = arguments.clock_dir
    if folder is None or not folder.is_dir():
        raise Unsettled(f"no clock report folder at {folder}")
    figures = []
    for mode in arguments.modes:
        for corner in corners:
            report = folder / f"{mode}.{corner}.rpt"
            if not report.is_file():
                raise Unsettled(f"no clock report {report}")
            found = [CLOCK_FIGURE.fullmatch(line) for line in report.read_text().splitlines()
                     if line.startswith(f"clock: {mode} {corner} clk_core ")]
            if len(found) != 1 or found[0] is None:
                raise Unsettled(f"{report} gives no single readable clk_core line")
            value = float(found[0][4] if kind == "insertion" else found[0][5])
            figures.append((value, mode, corner))
    worst = max(figures)
    if worst[0] <= limit:
        raise Unsettled(f"the clk_core {kind} meets {limit} ns ({worst[0]:.3f} ns, {worst[1]} at {worst[2]}): "
                        f"remove the {row} row")
    listed = listed_figure(arguments.clock_listed, row, row) if listed_row else worst[0]
    if worst[0] > listed:
        raise Unsettled(f"the clk_core {kind} {worst[0]:.3f} ns ({worst[1]} at {worst[2]}) is worse than the "
                        f"{listed} ns that the {row} row stands with")
    over = [f"{mode} {value:.3f} ns at {corner}" for value, mode, corner in figures if value > limit]
    return f"clk_core {kind} over {limit} ns in {', '.join(over)}"


def other_power(arguments):
    """The port-duty check's other-power verdict, which must have ended OPEN"""
    if arguments.other_log is None or not arguments.other_log.is_file():
        raise Unsettled(f"no port-duty check output ({arguments.other_log})")
    verdicts = [OTHER_LINE.match(line) for line in arguments.other_log.read_text().splitlines()]
    verdicts = [match for match in verdicts if match]
    if len(verdicts) != 1:
        raise Unsettled(f"{arguments.other_log} has {len(verdicts)} other-power verdicts, where one is expected")
    if verdicts[0][1] != "OPEN":
        raise Unsettled(f"the port-duty check's other-power verdict is {verdicts[0][1]}: {verdicts[0][2]}")
    figure = OTHER_FIGURE.match(verdicts[0][2])
    if not figure:
        raise Unsettled(f"{arguments.other_log}: unparsed other-power verdict: {verdicts[0][2]}")
    listed = listed_figure(arguments.other_listed, arguments.other_row, arguments.other_row)
    if round(float(figure[1]), 3) > listed:
        raise Unsettled(f"all but the SRAMs draw {float(figure[1]):.3f} mW, worse than the {listed} mW that the "
                        f"{arguments.other_row} row stands with")
    return verdicts[0][2].split(", and ")[0]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--pending", type=pathlib.Path, default=pathlib.Path("tb/pending"))
    parser.add_argument("--timed-dir", type=pathlib.Path, default=pathlib.Path("build/own/switchover_timed"))
    parser.add_argument("--corners", nargs="+", default=["ss_100C_1v60", "ff_n40C_1v95"])
    parser.add_argument("--row", default="switchover_phase",
                        help="this product's timed switchover row, such as switchover_phase_100 for a grade")
    parser.add_argument("--period-ns", type=float, default=11.111, help="this product's clk_hi period")
    parser.add_argument("--duty-row", default="duty_cycle",
                        help="this product's duty-cycle row, such as duty_cycle_100 for a grade")
    parser.add_argument("--duty-dir", type=pathlib.Path, help="folder of this product's duty-cycle stage table")
    parser.add_argument("--duty-limit-ps", type=float, default=5.0,
                        help="largest rise-fall difference at the mux output on the functional legs")
    parser.add_argument("--power-row", help="this product's logic power row, such as logic_power_100 for a grade")
    parser.add_argument("--power-groups", type=pathlib.Path, help="this product's power-by-group table")
    parser.add_argument("--clock-target", action="append", default=[], metavar="ROW,LIMIT_NS,CORNER[,CORNER]",
                        help="a clock row of this product, such as clock_skew_100,0.25,ss_100C_1v60,ff_n40C_1v95")
    parser.add_argument("--clock-dir", type=pathlib.Path, help="folder of this product's clock report")
    parser.add_argument("--clock-suffix", help="suffix of this product's clock rows, where it differs from its "
                        "duty-cycle row's, such as _gated for the clock gating ECO")
    parser.add_argument("--modes", nargs="+", default=["func_hi", "func_lo", "scan_shift"])
    parser.add_argument("--other-row", help="this product's row for the other-power target of the port-duty check")
    parser.add_argument("--other-log", type=pathlib.Path, help="the output of this product's port-duty check")
    parser.add_argument("--power-limit-mw", type=float, default=0.0,
                        help="largest logic power at tt, total less the SRAMs")
    parser.add_argument("--phase-listed", nargs="+", default=[], metavar="CORNER=PS",
                        help="the shortfall at each corner with which the timed switchover row stands on the list")
    parser.add_argument("--power-listed", nargs="+", default=[], metavar="ROW=MW",
                        help="the logic power with which a power row stands on the list")
    parser.add_argument("--other-listed", nargs="+", default=[], metavar="ROW=MW",
                        help="the power of all but the SRAMs with which an other-power row stands on the list")
    parser.add_argument("--clock-listed", nargs="+", default=[], metavar="ROW=NS",
                        help="the figure with which a clock row stands on the list")
    arguments = parser.parse_args()
    try:
        arguments.phase_listed = parse_listed(arguments.phase_listed, "--phase-listed")
        arguments.power_listed = parse_listed(arguments.power_listed, "--power-listed")
        arguments.other_listed = parse_listed(arguments.other_listed, "--other-listed")
        arguments.clock_listed = parse_listed(arguments.clock_listed, "--clock-listed")
    except Unsettled as problem:
        print(f"open-items: FAILED, {problem}")
        return 1
    if not SWITCHOVER_ROW.fullmatch(arguments.row):
        print(f"open-items: FAILED, {arguments.row} is not a timed switchover row")
        return 1
    if not DUTY_ROW.fullmatch(arguments.duty_row):
        print(f"open-items: FAILED, {arguments.duty_row} is not a duty-cycle row")
        return 1
    if SWITCHOVER_ROW.fullmatch(arguments.row)[1] != DUTY_ROW.fullmatch(arguments.duty_row)[1]:
        print(f"open-items: FAILED, {arguments.row} and {arguments.duty_row} are rows of different products")
        return 1
    items = {arguments.row: switchover_phase, arguments.duty_row: duty_cycle}
    if arguments.power_row is not None:
        if not POWER_ROW.fullmatch(arguments.power_row) \
                or POWER_ROW.fullmatch(arguments.power_row)[1] != DUTY_ROW.fullmatch(arguments.duty_row)[1]:
            print(f"open-items: FAILED, {arguments.power_row} is not this product's logic power row")
            return 1
        items[arguments.power_row] = logic_power
    if arguments.other_row is not None:
        if not OTHER_ROW.fullmatch(arguments.other_row) \
                or OTHER_ROW.fullmatch(arguments.other_row)[1] != DUTY_ROW.fullmatch(arguments.duty_row)[2]:
            print(f"open-items: FAILED, {arguments.other_row} is not this product's other power row")
            return 1
        items[arguments.other_row] = other_power
    arguments.clock_targets = {}
    for target in arguments.clock_target:
        fields = target.split(",")
        try:
            row, limit, corners = fields[0], float(fields[1]), fields[2:]
        except (IndexError, ValueError):
            print(f"open-items: FAILED, unreadable clock target {target}")
            return 1
        match = CLOCK_ROW.fullmatch(row)
        suffix = DUTY_ROW.fullmatch(arguments.duty_row)[1] if arguments.clock_suffix is None else arguments.clock_suffix
        if not match or not corners or (match[2] or "") != (suffix or ""):
            print(f"open-items: FAILED, {row} is not a clock row of this product")
            return 1
        arguments.clock_targets[row] = (limit, corners)
        items[row] = lambda arguments, row=row: clock_figure(arguments, row)

    # read the project's rows, leaving NAME:CHECK rows to the sign-off command
    # and the switchover and duty-cycle rows of other products to their own
    # open items
    try:
        rows = read_rows(arguments.pending)
    except Unsettled as problem:
        print(f"open-items: FAILED, {problem}")
        return 1
    # the row * is the sign-off command's: it lets a grade or a derivative
    # list open items at all
    project_rows = [key for key in rows if ":" not in key and key != "*"]
    signoff_rows = len(rows) - len(project_rows)
    other_rows = [key for key in project_rows
                  if key not in items
                  and (SWITCHOVER_ROW.fullmatch(key) or DUTY_ROW.fullmatch(key) or POWER_ROW.fullmatch(key)
                       or CLOCK_ROW.fullmatch(key) or OTHER_ROW.fullmatch(key))]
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

    # a clock target whose row is not on the list must be met
    for row in arguments.clock_targets:
        if row in project_rows:
            continue
        try:
            over = clock_figure(arguments, row, listed_row=False)
            print(f"{row}: FAILED, {over}, and the row is not on the pending list")
            failures += 1
        except Unsettled as problem:
            if "meets" not in str(problem):
                print(f"{row}: FAILED, {problem}")
                failures += 1
            else:
                print(f"{row}: met, {str(problem).split(': remove')[0]}")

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
