#!/usr/bin/env python3
"""Hand-off timing against the project's constraints and sign-off's figures, and the timing views."""

import argparse
import concurrent.futures
import json
import os
import re
import subprocess
import sys
from pathlib import Path

CORNERS = ("ss_100C_1v60", "ff_n40C_1v95")
SIDES = ("setup", "hold")


def run_session(args, mode, corner, source, reference_pins):
    log = Path(args.handoff) / "check" / f"{mode}.{corner}.{source}.log"
    log.parent.mkdir(parents=True, exist_ok=True)
    env = dict(os.environ)
    env.pop("CONSTRAINTS_DIR", None)
    env.update(HANDOFF_OUT=str(Path(args.handoff).resolve()), HANDOFF_MODE=mode, HANDOFF_CORNER=corner,
               HANDOFF_SOURCE=source, HANDOFF_CONSTRAINTS=str(Path(args.constraints).resolve()),
               HANDOFF_LIBS=f"{args.cell_lib[CORNERS.index(corner)]} {args.macro_lib}",
               HANDOFF_REFERENCE_PINS="".join(f"{clock}\n{pin}\n" for clock, pin in sorted(reference_pins.items())))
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
    measured = {clock: float(value)
                for clock, value in re.findall(r"^handoff-timing: offset (\S+) (-?[\d.]+)$", text, re.M)}
    warnings = [line for line in text.splitlines() if re.match(r"\s*(Warning|Error)\b", line)]
    unannotated = re.findall(r"^handoff-timing: unannotated (\d+)$", text, re.M)
    if len(unannotated) == 1:
        drivers = re.findall(r"^handoff-timing: unannotated driver (\S+)$", text, re.M)
        unannotated = (int(unannotated[0]), drivers)
    else:
        unannotated = None
    return mode, corner, source, status, slacks, warnings, unannotated, measured, log


def signoff_figures(path, modes):
    """Sign-off's worst slack of each mode, corner and side, and the keys that it lacks."""
    figures = json.loads(Path(path).read_text()).get("figures", {})
    found = {}
    missing = []
    for mode in modes:
        for corner in CORNERS:
            for side in SIDES:
                key = f"{side}_slack_{mode}_{corner}_ns"
                if isinstance(figures.get(key), (int, float)):
                    found[mode, corner, side] = float(figures[key])
                else:
                    missing.append(key)
    return found, missing


def spef_design(path):
    """The design that a SPEF names in its header."""
    with open(path) as handle:
        for number, line in enumerate(handle):
            match = re.match(r'\*DESIGN\s+"([^"]*)"', line)
            if match:
                return match[1]
            if number > 50:
                break
    return None


def stated_offsets(path):
    """The reference pin of each clock, the stated offsets from the clock's mean in ns, and the problems."""
    text = Path(path).read_text()
    pins = {}
    problems = []
    for clock, pin in re.findall(r"^set_(?:input|output)_delay .*-clock (\S+) -reference_pin \[get_pins \{([^}]*)\}\]",
                                 text, re.M):
        if pins.setdefault(clock, pin) != pin:
            problems.append(f"{path.name} names two reference pins of {clock}: {pins[clock]}, {pin}")
    clocks = set(re.findall(r"^set_(?:input|output)_delay .*-clock (\S+) -reference_pin ", text, re.M))
    if clocks != set(pins):
        problems.append(f"{path.name} has a reference pin that cannot be read")
    found = {}
    for line in text.splitlines():
        if not re.match(r"#\s+offset\b", line):
            continue
        match = re.fullmatch(r"#   offset (\S+) (\S+) ([+-]\d+\.\d+) ns", line)
        if not match:
            problems.append(f"{path.name} has an offset line that cannot be read: {line}")
        elif match[1] not in clocks or match[2] not in CORNERS:
            problems.append(f"{path.name} states an offset for no reference pin's clock and corner: {line}")
        elif (match[1], match[2]) in found:
            problems.append(f"{path.name} states the offset of {match[1]} at {match[2]} twice")
        else:
            found[match[1], match[2]] = float(match[3])
    for corner in CORNERS:
        missing = sorted(clock for clock in clocks if (clock, corner) not in found)
        if missing:
            problems.append(f"{path.name} states no offset of {', '.join(missing)} at {corner}")
    return pins, found, problems


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--handoff", required=True)
    parser.add_argument("--constraints", required=True)
    parser.add_argument("--cell-lib", nargs=2, required=True, help="slow and fast cell Liberty")
    parser.add_argument("--macro-lib", required=True)
    parser.add_argument("--modes", nargs="+", required=True)
    parser.add_argument("--signoff-report", required=True, help="report.json of the sign-off run that timed the SPEF")
    parser.add_argument("--tolerance", type=float, default=0.010, help="ns between the hand-off and sign-off slack")
    parser.add_argument("--margin", type=float, default=0.0005,
                        help="ns between the hand-off and project slack, on top of the SDC's largest stated offset")
    parser.add_argument("--offset-tolerance", type=float, default=0.0001,
                        help="ns between a stated offset and the one measured, for the SDC's rounding to 0.1 ps")
    parser.add_argument("--script", default="scripts/handoff_timing.tcl")
    parser.add_argument("--timer", default="sta")
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--time-limit", type=int, default=900)
    args = parser.parse_args()

    # Read sign-off's figures and the parasitics' design
    failures = []
    try:
        signoff, missing = signoff_figures(args.signoff_report, args.modes)
    except (OSError, ValueError) as error:
        print(f"handoff-check: FAIL cannot read sign-off's figures: {error}")
        sys.exit(1)
    failures += [f"{args.signoff_report} has no figure {key}" for key in missing]
    for corner in CORNERS:
        spef = Path(args.handoff) / f"mousebird_pca.{corner}.spef"
        design = spef_design(spef) if spef.exists() else None
        print(f"handoff-check: {spef.name} names design {design}", flush=True)
        if design != "mousebird_pca":
            failures.append(f"{spef} names design {design}, not mousebird_pca")

    # Read the reference pins and offsets that each hand-off SDC states
    offsets = {}
    reference_pins = {}
    stated = {}
    for mode in args.modes:
        sdc = Path(args.handoff) / f"mousebird_pca.{mode}.sdc"
        try:
            reference_pins[mode], stated[mode], problems = stated_offsets(sdc)
        except OSError as error:
            reference_pins[mode], stated[mode], problems = {}, {}, [f"cannot read {sdc}: {error}"]
        failures += problems
        for corner in CORNERS:
            if all((clock, corner) in stated[mode] for clock in reference_pins[mode]):
                offsets[mode, corner] = max((abs(stated[mode][clock, corner]) for clock in reference_pins[mode]),
                                            default=0.0)
                print(f"handoff-check: {sdc.name} states at most {offsets[mode, corner] * 1000:.1f} ps at {corner}",
                      flush=True)

    # Run each session
    jobs = [(mode, corner, source) for mode in args.modes for corner in CORNERS for source in ("handoff", "project")]
    print(f"handoff-check: {len(jobs)} timer sessions, {args.jobs} at a time", flush=True)
    results = {}
    with concurrent.futures.ThreadPoolExecutor(args.jobs) as pool:
        for mode, corner, source, status, slacks, warnings, unannotated, measured, log in pool.map(
                lambda job: run_session(args, *job, reference_pins[job[0]]), jobs):
            results[mode, corner, source] = (status, slacks, warnings, unannotated, measured, log)
            print(f"handoff-check: {mode} {corner} {source} done", flush=True)

    # Compare the two sources
    lines = [f"{'mode':<11} {'corner':<13} {'setup, hand-off':>16} {'setup, project':>15} "
             f"{'hold, hand-off':>15} {'hold, project':>14} {'allowed (ps)':>13}  result"]
    for mode in args.modes:
        for corner in CORNERS:
            row = {}
            problems = []
            for source in ("handoff", "project"):
                status, slacks, warnings, unannotated, measured, log = results[mode, corner, source]
                if status != 0:
                    problems.append(f"{source} session ended with {status} ({log})")
                if set(slacks) != set(SIDES):
                    problems.append(f"{source} session printed no slack ({log})")
                if source == "handoff" and warnings:
                    problems.append(f"{len(warnings)} warnings reading the hand-off views: {warnings[0].strip()}")
                if source == "handoff" and unannotated is None:
                    problems.append(f"hand-off session printed no count of unannotated nets ({log})")
                elif source == "handoff" and unannotated[0]:
                    problems.append(f"{unannotated[0]} loaded nets without parasitics, first driven by "
                                    f"{', '.join(unannotated[1][:3])}")
                row[source] = {side: float(value) for side, value in slacks.items()}
            allowed = offsets[mode, corner] + args.margin if (mode, corner) in offsets else None
            if allowed is None:
                problems.append("no allowance, because the SDC's offsets are missing")
            elif not problems:
                for side in SIDES:
                    difference = row["handoff"][side] - row["project"][side]
                    if abs(difference) > allowed:
                        problems.append(f"{side} slack differs from the project's by {difference * 1000:+.1f} ps, "
                                        f"more than the {allowed * 1000:.1f} ps allowed")
            cells = [f"{row[source][side]:.4f}" if side in row.get(source, {}) else "-"
                     for side in SIDES for source in ("handoff", "project")]
            allowed_text = "-" if allowed is None else f"{allowed * 1000:.1f}"
            lines.append(f"{mode:<11} {corner:<13} {cells[0]:>16} {cells[1]:>15} {cells[2]:>15} {cells[3]:>14} "
                         f"{allowed_text:>13}  " + ("PASS" if not problems else "FAIL"))
            failures += [f"{mode} {corner}: {problem}" for problem in problems]

    # Compare each stated offset with the one the project session measured
    lines.append("")
    lines.append(f"{'mode':<11} {'corner':<13} {'clock':<8} {'stated (ps)':>12} {'measured (ps)':>14}  result")
    for mode in args.modes:
        for corner in CORNERS:
            measured = results[mode, corner, "project"][4]
            for clock in sorted(reference_pins[mode]):
                ours = stated[mode].get((clock, corner))
                theirs = measured.get(clock)
                ours_text = "-" if ours is None else f"{ours * 1000:+.1f}"
                theirs_text = "-" if theirs is None else f"{theirs * 1000:+.1f}"
                if theirs is None:
                    failures.append(f"{mode} {corner}: the project session measured no offset of {clock}")
                    result = "FAIL"
                elif ours is None:
                    result = "FAIL"
                elif abs(ours - theirs) > args.offset_tolerance:
                    failures.append(f"{mode} {corner}: {clock} is stated {ours * 1000:+.1f} ps off its mean, but its "
                                    f"reference pin lies {theirs * 1000:+.1f} ps off it, more than "
                                    f"{args.offset_tolerance * 1000:.1f} ps apart")
                    result = "FAIL"
                else:
                    result = "PASS"
                lines.append(f"{mode:<11} {corner:<13} {clock:<8} {ours_text:>12} {theirs_text:>14}  {result}")

    # Compare the hand-off slack with sign-off's figures
    lines.append("")
    lines.append(f"{'mode':<11} {'corner':<13} {'side':<6} {'hand-off (ns)':>14} {'sign-off (ns)':>14} "
                 f"{'difference (ps)':>16}  result")
    for mode in args.modes:
        for corner in CORNERS:
            for side in SIDES:
                ours = results[mode, corner, "handoff"][1].get(side)
                theirs = signoff.get((mode, corner, side))
                if ours is None or theirs is None:
                    ours_text = "-" if ours is None else f"{float(ours):.4f}"
                    theirs_text = "-" if theirs is None else f"{theirs:.4f}"
                    lines.append(f"{mode:<11} {corner:<13} {side:<6} {ours_text:>14} {theirs_text:>14} {'-':>16}  FAIL")
                    failures.append(f"{mode} {corner}: no {side} slack to compare with sign-off")
                    continue
                difference = float(ours) - theirs
                result = "PASS" if abs(difference) <= args.tolerance else "FAIL"
                lines.append(f"{mode:<11} {corner:<13} {side:<6} {float(ours):>14.4f} {theirs:>14.4f} "
                             f"{difference * 1000:>+16.1f}  {result}")
                if result == "FAIL":
                    failures.append(f"{mode} {corner}: {side} slack {float(ours):.4f} ns differs from sign-off's "
                                    f"{theirs:.4f} ns by {difference * 1000:+.1f} ps, more than "
                                    f"{args.tolerance * 1000:.0f} ps")
    lines.append("")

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
    print("handoff-check: PASS, the hand-off views read without a warning, state the offsets measured and give the "
          "project's slack, within those offsets, and sign-off's figures")


if __name__ == "__main__":
    main()
