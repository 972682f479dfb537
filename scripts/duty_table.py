#!/usr/bin/env python3
"""Clock stage table: rise against fall from each clock pin to the mux output and the leaf."""

import argparse
import os
import re
import sys
from pathlib import Path

# clk_hi follows the speed grade, 11.111 ns for the 90 MHz product
CLK_HI_PERIOD_NS = float(os.environ.get("CLK_HI_PERIOD", "11.111"))
HALF_PERIOD_PS = {"clk_hi": round(CLK_HI_PERIOD_NS * 500.0, 1), "clk_lo": 8333.5, "scan_clk": 20000.0}
MUX_OUTPUT = "u_clock_mux.u_core_merge/Y"


def fail(message):
    print(f"FAIL duty: {message}")
    sys.exit(1)


def row_listed(path, row):
    """Whether the list of open items holds the row, with a reason."""
    path = Path(path)
    if not path.is_file():
        fail(f"no list of open items at {path}")
    for line in path.read_text().splitlines():
        words = line.split(None, 1)
        if words and words[0] == row:
            if len(words) < 2 or not words[1].strip():
                fail(f"{path}: the row {row} has no reason")
            return True
    return False


def read_stages(path):
    legs = {}
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        fields = line.split()
        if len(fields) != 11 or fields[0] != "stage":
            fail(f"{path}:{number}: unreadable line: {line}")
        _, leg, corner, pin, master, sense, rise, fall, slew, other_slew, load = fields
        legs.setdefault(leg, []).append({
            "corner": corner, "pin": pin, "master": master, "sense": sense,
            "rise": float(rise) * 1000.0, "fall": float(fall) * 1000.0,
            "slew": slew, "load": load,
        })
    for leg in HALF_PERIOD_PS:
        if leg not in legs:
            fail(f"{path}: no stages of {leg}")
        if not any(row["pin"] == MUX_OUTPUT for row in legs[leg]):
            fail(f"{path}: the {leg} chain does not pass {MUX_OUTPUT}")
    return legs


def unescape(name):
    return name.replace("\\", "")


def read_sdf(path, pins, side):
    """The delays of the chain's arcs and wires, on one side (min or max)."""
    index = {"min": 0, "max": 2}[side]
    instances = {pin.rsplit("/", 1)[0] for pin in pins if "/" in pin}
    wires = {}
    arcs = {}
    cell = None
    for line in Path(path).open():
        line = line.strip()
        if line.startswith("(INTERCONNECT"):
            match = re.match(r"\(INTERCONNECT (\S+) (\S+) \(([^)]*)\)(?: \(([^)]*)\))?\)$", line)
            if not match:
                fail(f"{path}: unreadable line: {line}")
            source, sink = unescape(match[1]), unescape(match[2])
            if sink in pins:
                rise = match[3].split(":")[index]
                fall = (match[4] or match[3]).split(":")[index]
                wires[(source, sink)] = (float(rise) * 1000.0, float(fall) * 1000.0)
        elif line.startswith("(INSTANCE"):
            name = unescape(line[len("(INSTANCE"):].rstrip(")").strip())
            cell = name if name in instances else None
        elif cell and line.startswith("(IOPATH"):
            match = re.match(r"\(IOPATH (\S+) (\S+) \(([^)]*)\) \(([^)]*)\)\)", line)
            if not match:
                fail(f"{path}: unreadable line: {line}")
            key = (f"{cell}/{match[1]}", f"{cell}/{match[2]}")
            if key in arcs:
                fail(f"{path}: two IOPATH rows for {key[0]} to {key[1]}")
            values = (match[3].split(":")[index], match[4].split(":")[index])
            if "" in values:
                fail(f"{path}: empty value on {key[0]} to {key[1]}")
            arcs[key] = (float(values[0]) * 1000.0, float(values[1]) * 1000.0)
    return wires, arcs


def stage_rows(chain, wires, arcs):
    """Each stage's delay on the pin's rising and falling edge, timer and SDF."""
    rows = []
    for before, after in zip(chain, chain[1:]):
        same_cell = "/" in before["pin"] and before["pin"].rsplit("/", 1)[0] == after["pin"].rsplit("/", 1)[0]
        table = arcs if same_cell else wires
        key = (before["pin"], after["pin"])
        if key not in table:
            fail(f"no SDF {'IOPATH' if same_cell else 'INTERCONNECT'} from {key[0]} to {key[1]}")
        rise_value, fall_value = table[key]
        if after["sense"] == "rise":
            sdf_rise_edge, sdf_fall_edge = rise_value, fall_value
        else:
            sdf_rise_edge, sdf_fall_edge = fall_value, rise_value
        rows.append({
            "stage": f"{after['master']} {after['pin']}" if same_cell else f"wire to {after['pin']}",
            "sense": after["sense"],
            "timer_rise_edge": after["rise"] - before["rise"],
            "timer_fall_edge": after["fall"] - before["fall"],
            "sdf_rise_edge": sdf_rise_edge,
            "sdf_fall_edge": sdf_fall_edge,
            "pin": after["pin"],
            "slew": after["slew"],
            "load": after["load"],
        })
    return rows


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--corner", nargs=4, action="append", required=True,
                        metavar=("NAME", "STAGES", "SDF", "SIDE"),
                        help="a corner, the timer's stage file, its SDF and the SDF side (min or max)")
    parser.add_argument("--limit-ps", type=float, required=True,
                        help="largest rise-fall difference at the mux output on the functional legs")
    parser.add_argument("--report", required=True)
    parser.add_argument("--pending", help="list of open items, on which --row lets a miss end OPEN")
    parser.add_argument("--row", help="this product's duty-cycle row, such as duty_cycle_100 for a grade")
    args = parser.parse_args()
    if bool(args.pending) != bool(args.row):
        parser.error("--pending and --row go together")
    listed = bool(args.row) and row_listed(args.pending, args.row)

    lines = []
    failures = []
    for corner, stages_path, sdf_path, side in args.corner:
        legs = read_stages(stages_path)
        pins = {row["pin"] for chain in legs.values() for row in chain}
        print(f"duty: reading {sdf_path}, {side} values")
        wires, arcs = read_sdf(sdf_path, pins, side)
        for leg, chain in legs.items():
            if {row["corner"] for row in chain} != {corner}:
                fail(f"{stages_path}: stages of another corner than {corner}")
            rows = stage_rows(chain, wires, arcs)
            lines.append(f"{leg} at {corner} (SDF {side} values)")
            lines.append(f"  {'stage':<70} {'out':>4} {'timer r/f edge (ps)':>21} {'SDF r/f edge (ps)':>19} {'SDF r-f':>8}")
            totals = {"timer": [0.0, 0.0], "sdf": [0.0, 0.0]}
            for row in rows:
                totals["timer"][0] += row["timer_rise_edge"]
                totals["timer"][1] += row["timer_fall_edge"]
                totals["sdf"][0] += row["sdf_rise_edge"]
                totals["sdf"][1] += row["sdf_fall_edge"]
                lines.append(f"  {row['stage']:<70} {row['sense']:>4} {row['timer_rise_edge']:9.1f} {row['timer_fall_edge']:9.1f}"
                             f"   {row['sdf_rise_edge']:8.1f} {row['sdf_fall_edge']:8.1f} {row['sdf_rise_edge'] - row['sdf_fall_edge']:+8.1f}")
                if row["pin"] in (MUX_OUTPUT, chain[-1]["pin"]):
                    point = "mux output" if row["pin"] == MUX_OUTPUT else "leaf"
                    distortion = totals["sdf"][0] - totals["sdf"][1]
                    timer_distortion = totals["timer"][0] - totals["timer"][1]
                    half = HALF_PERIOD_PS[leg]
                    summary = (f"duty: {leg} {corner} {point}: rise {totals['sdf'][0]:.1f} fall {totals['sdf'][1]:.1f} ps, "
                               f"distortion {distortion:+.1f} ps (timer {timer_distortion:+.1f} ps), "
                               f"high {half - distortion:.1f} low {half + distortion:.1f} ps")
                    lines.append("  " + summary)
                    print(summary)
                    if point == "mux output" and leg != "scan_clk" and abs(distortion) > args.limit_ps:
                        failures.append(f"{leg} at {corner}: {distortion:+.1f} ps at the mux output, limit {args.limit_ps} ps")
            lines.append("")
    Path(args.report).write_text("\n".join(lines) + "\n")
    print(f"duty: table in {args.report}")
    # misses stay reported, and end OPEN only while the product's row stands
    if failures and listed:
        for failure in failures:
            print(f"duty: miss, {failure}")
        count = f"{len(failures)} {'miss' if len(failures) == 1 else 'misses'}"
        print(f"OPEN duty: {count} of the {args.limit_ps} ps limit at the mux output, "
              f"and {args.row} is on the pending list ({args.pending})")
        return
    if failures:
        for failure in failures:
            print(f"FAIL duty: {failure}")
        if args.row:
            print(f"FAIL duty: {args.row} is not on the pending list ({args.pending})")
        sys.exit(1)
    if listed:
        print(f"FAIL duty: the functional legs agree within {args.limit_ps} ps at every corner, "
              f"so the {args.row} row must be removed from {args.pending}")
        sys.exit(1)
    print(f"PASS duty: the functional legs' rise and fall delays to the mux output agree within {args.limit_ps} ps at every corner")


if __name__ == "__main__":
    main()
