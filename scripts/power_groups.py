#!/usr/bin/env python3
"""Power by group of a sign-off run"""

import argparse
import csv
import json
import math
import re
import sys
from pathlib import Path

SRAM_MASTER = "sky130_sram_2kbyte_1rw1r_32x512_8"
FILL_MASTER = re.compile(r"sky130_fd_sc_hd__(fill|decap|tapvpwrvgnd)_\d+")
REGISTER_MASTER = re.compile(r"sky130_fd_sc_hd__(s?e?df\w*|dl[xr]\w*)_\d+")
GATE_MASTER = re.compile(r"sky130_fd_sc_hd__s?dlclkp_\d+")
TIE_MASTER = re.compile(r"sky130_fd_sc_hd__conb_\d+")
BUFFER_MASTER = re.compile(r"sky130_fd_sc_hd__(buf|clkbuf|bufbuf|bufinv|inv|clkinv|clkinvlp)_\d+")
DELAY_MASTER = re.compile(r"sky130_fd_sc_hd__(dlygate4sd\d|clkdlybuf4s\d+|dlymetal6s\d+s)_\d+")

HEADER = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]
SESSION_TOLERANCE = 1e-3
LOGIC_TOLERANCE = 5e-3


class Failure(Exception):
    pass


def is_register(cell):
    return bool(REGISTER_MASTER.fullmatch(cell))


def is_repair_buffer(name, cell, synthesized):
    return (re.fullmatch(r"(rebuffer|load_slew|max_cap|split|wire|remap)\d+", name) is not None
            and name not in synthesized and BUFFER_MASTER.fullmatch(cell) is not None)


# Groups in table order: (key, label, rule). Every rule is tried on every
# instance, so an instance that two rules claim fails as one that none does.
RULES = [
    ("clock_mux", "clock mux and leg buffers",
     lambda n, c, s: (n.startswith("u_clock_mux.") and not is_register(c) and not TIE_MASTER.fullmatch(c))
     or n in ("clk_hi_leg_buffer", "clk_lo_leg_buffer")),
    ("clock_trunk", "clock trunk", lambda n, c, s: n.startswith("clk_core_trunk_")),
    ("clock_taps", "clock taps", lambda n, c, s: n.startswith("clk_core_tap_")),
    ("clock_delay", "clock delay, placement balance", lambda n, c, s: n.startswith("clk_core_delay_")),
    ("clock_close", "clock delay, closure", lambda n, c, s: n.startswith("clk_core_close_")),
    ("clock_gates", "clock gates", lambda n, c, s: GATE_MASTER.fullmatch(c) is not None),
    ("clock_upper", "clock tree above the leaves",
     lambda n, c, s: n.startswith("clkbuf_") and not n.startswith("clkbuf_leaf_")),
    ("clock_leaves", "clock leaf drivers", lambda n, c, s: n.startswith("clkbuf_leaf_")),
    ("registers", "registers", lambda n, c, s: is_register(c)),
    ("logic", "logic of synthesis",
     lambda n, c, s: n in s and (re.fullmatch(r"_\d+_", n) or n.startswith("u_"))
     and not n.startswith("u_clock_mux.") and not is_register(c) and not GATE_MASTER.fullmatch(c)
     and not TIE_MASTER.fullmatch(c) and c != SRAM_MASTER),
    ("gate_enables", "SRAM clock gate enables, ECO",
     lambda n, c, s: re.fullmatch(r"u_averager\.(u_sram_[iq]\d\.)?eco_\S+", n) is not None),
    ("remap_logic", "logic remapped by repair",
     lambda n, c, s: re.fullmatch(r"remap\d+", n) is not None and n not in s and not BUFFER_MASTER.fullmatch(c)),
    ("repair_buffers", "repair buffers", lambda n, c, s: is_repair_buffer(n, c, s)),
    ("port_buffers", "port buffers",
     lambda n, c, s: (re.fullmatch(r"(input|output)\d+", n) is not None and not DELAY_MASTER.fullmatch(c))
     or n.startswith("scan_out_buffer_")),
    ("hold", "hold cells",
     lambda n, c, s: re.fullmatch(r"(hold|eco_hold_)\S+", n) is not None
     or (re.fullmatch(r"input\d+", n) is not None and DELAY_MASTER.fullmatch(c) is not None)
     or (re.fullmatch(r"(rebuffer|load_slew|max_cap|split|wire)\d+", n) is not None and n not in s
         and DELAY_MASTER.fullmatch(c) is not None)),
    ("antenna", "antenna diodes and buffers", lambda n, c, s: re.match(r"ANTENNA|antbuf|antload", n) is not None),
    ("tie", "tie cells", lambda n, c, s: TIE_MASTER.fullmatch(c) is not None and n not in s),
    ("sram", "SRAMs, Liberty power", lambda n, c, s: c == SRAM_MASTER),
]
CLOCK_TREE = ["clock_mux", "clock_trunk", "clock_taps", "clock_delay", "clock_close", "clock_gates",
              "clock_upper", "clock_leaves"]
LABELS = {key: label for key, label, _ in RULES}


def read_power(path):
    """{instance: (cell, internal, switching, leakage, total)} of a power table in W"""
    lines = Path(path).read_text().splitlines()
    if not lines or lines[0].split("\t") != HEADER:
        raise Failure(f"{path}: the header is not {' '.join(HEADER)}")
    table = {}
    for number, line in enumerate(lines[1:], 2):
        fields = line.split("\t")
        try:
            if len(fields) != 6:
                raise ValueError(f"{len(fields)} fields")
            values = [float(field) for field in fields[2:]]
            if not all(math.isfinite(value) for value in values):
                raise ValueError("a power that is not a number")
        except ValueError as error:
            raise Failure(f"{path}:{number}: unparsed line ({error}): {line[:80]}")
        # The timer adds in single precision, and Liberty's negative internal
        # energies can leave a cell's internal power and total below zero.
        if abs(sum(values[:3]) - values[3]) > 1e-6 * sum(map(abs, values[:3])) + 1e-18:
            raise Failure(f"{path}:{number}: the parts do not add up to the total: {line[:80]}")
        if fields[0] in table:
            raise Failure(f"{path}:{number}: {fields[0]} is listed twice")
        table[fields[0]] = (fields[1], *values)
    return table


def read_clock_pins(path):
    """{register or SRAM: internal power in W that its clock pins cause}"""
    lines = Path(path).read_text().splitlines()
    if not lines or lines[0] != "instance\tcell\tclock_internal_w":
        raise Failure(f"{path}: not a table of clock-pin power")
    found = {}
    for number, line in enumerate(lines[1:], 2):
        fields = line.split("\t")
        try:
            found[fields[0]] = float(fields[2])
        except (IndexError, ValueError):
            raise Failure(f"{path}:{number}: unparsed line: {line[:80]}")
    return found


def def_components(path):
    """{instance: cell} of a DEF's COMPONENTS, fill and taps left out"""
    components = {}
    inside = False
    with open(path) as layout:
        for line in layout:
            if line.startswith("COMPONENTS"):
                inside = True
            elif line.startswith("END COMPONENTS"):
                break
            elif inside and line.lstrip().startswith("- "):
                name, cell = line.split()[1:3]
                if not FILL_MASTER.fullmatch(cell):
                    components[name.replace("\\", "")] = cell
    if not components:
        raise Failure(f"{path}: no COMPONENTS section")
    return components


def synthesis_cells(path):
    """{instance: cell} of the synthesis netlist"""
    text = Path(path).read_text()
    return {match[2].lstrip("\\"): match[1]
            for match in re.finditer(r"^\s*(sky130_\w+)\s+(\\\S+|\S+)\s*\(", text, re.M)}


def classify(power, synthesized):
    groups = {key: [] for key, _, _ in RULES}
    errors = []
    for name, (cell, *_) in power.items():
        if FILL_MASTER.fullmatch(cell):
            continue
        claims = [key for key, _, rule in RULES if rule(name, cell, synthesized)]
        if len(claims) == 1:
            groups[claims[0]].append(name)
        else:
            errors.append(f"{name} ({cell}): " + (f"claimed by {', '.join(claims)}" if claims else "no rule classifies it"))
    if errors:
        raise Failure(f"{len(errors)} instances fall in no group or in two: " + "; ".join(errors[:5]))
    return groups


def check_session(power, session):
    """The session's power of every instance against sign-off's table"""
    if session.keys() != power.keys():
        missing = sorted(power.keys() - session.keys())[:3]
        extra = sorted(session.keys() - power.keys())[:3]
        raise Failure(f"the session and instances.tsv list different instances (missing {missing}, extra {extra})")
    worst, worst_name = 0.0, None
    for name, row in power.items():
        for ours, theirs in zip(session[name][1:], row[1:]):
            error = abs(ours - theirs) / max(abs(theirs), 1e-12)
            if error > worst:
                worst, worst_name = error, name
    if worst > SESSION_TOLERANCE:
        raise Failure(f"the session's power of {worst_name} differs from instances.tsv by {100 * worst:.3f} % "
                      f"(at most {100 * SESSION_TOLERANCE:.1f} %)")
    return worst


def line_of(label, count, internal, switching, leakage):
    return {"group": label, "count": count, "internal_mw": internal * 1e3, "switching_mw": switching * 1e3,
            "leakage_mw": leakage * 1e3, "total_mw": (internal + switching + leakage) * 1e3}


def measure(arguments):
    power = read_power(arguments.instances)
    print(f"power-groups: {len(power)} instances read from {arguments.instances}")
    synthesized = synthesis_cells(arguments.synthesis)
    print(f"power-groups: {len(synthesized)} cells in the synthesis netlist")

    # Classify every instance
    groups = classify(power, synthesized)
    print("power-groups: every instance falls in exactly one group")

    # Compare with the run's own layout
    layout = def_components(arguments.layout)
    placed = {name for name, (cell, *_) in power.items() if not FILL_MASTER.fullmatch(cell)}
    if layout.keys() != placed:
        missing = sorted(layout.keys() - placed)
        raise Failure(f"{arguments.instances} lacks {len(missing)} instances of {arguments.layout} ({', '.join(missing[:3])}) "
                      f"and has {len(placed - layout.keys())} that it does not place")
    print(f"power-groups: instances.tsv holds the {len(layout)} cells of {arguments.layout}, fill and taps aside")

    # Compare the session's full power with sign-off's
    worst = check_session(power, read_power(arguments.session_power))
    print(f"power-groups: the session's power of every instance agrees with instances.tsv, worst {100 * worst:.2g} %")
    clock_pins = read_clock_pins(arguments.clock_pins)
    clocked = groups["registers"] + groups["sram"]
    if set(clocked) - clock_pins.keys():
        raise Failure(f"the session gives no clock-pin power for {sorted(set(clocked) - clock_pins.keys())[:3]}")

    def total(names, column):
        return math.fsum(power[name][column] for name in names)

    # Lines of the table
    lines = {}
    for key in groups:
        if key not in ("registers", "sram"):
            names = groups[key]
            lines[key] = line_of(LABELS[key], len(names), total(names, 1), total(names, 2), total(names, 3))
    registers = groups["registers"]
    register_clock = math.fsum(clock_pins[name] for name in registers)
    if register_clock > total(registers, 1) * (1 + 1e-9):
        raise Failure("the registers' clock-pin power exceeds their internal power")
    lines["register_clock"] = line_of("register clock pins", len(registers), register_clock, 0.0, 0.0)
    lines["register_data"] = line_of("registers, data and outputs", len(registers),
                                      total(registers, 1) - register_clock, total(registers, 2), total(registers, 3))
    srams = groups["sram"]
    sram_clock = math.fsum(clock_pins[name] for name in srams)
    lines["sram"] = line_of(LABELS["sram"], len(srams), total(srams, 1), total(srams, 2), total(srams, 3))

    # Totals and cross-checks
    report = json.loads(Path(arguments.report).read_text())
    try:
        figures = {key: float(report["figures"][key]) for key in ("power_mw", "macro_power_mw", "clock_power_mw")}
    except (KeyError, TypeError, ValueError) as error:
        raise Failure(f"{arguments.report}: no figure {error}")
    table_sum = math.fsum(line["total_mw"] for key, line in lines.items())
    tsv_sum = math.fsum(row[4] for row in power.values()) * 1e3
    if abs(table_sum - tsv_sum) > 1e-6 * tsv_sum:
        raise Failure(f"the groups add up to {table_sum:.6f} mW, instances.tsv to {tsv_sum:.6f} mW")
    clock_keys = CLOCK_TREE + ["register_clock"]
    clock_total = math.fsum(lines[key]["total_mw"] for key in clock_keys) + sram_clock * 1e3
    logic_total = tsv_sum - lines["sram"]["total_mw"]
    signed_logic = figures["power_mw"] - figures["macro_power_mw"]
    logic_error = (logic_total - signed_logic) / signed_logic
    estimate = figures["macro_power_mw"] - lines["sram"]["total_mw"]
    leakage = math.fsum(line["leakage_mw"] for line in lines.values())
    totals = {
        "clock_network_mw": clock_total, "sram_clock_pins_mw": sram_clock * 1e3, "logic_mw": logic_total,
        "leakage_mw": leakage, "groups_mw": table_sum, "instances_tsv_mw": tsv_sum,
        "report_power_mw": figures["power_mw"], "report_macro_power_mw": figures["macro_power_mw"],
        "report_logic_mw": signed_logic, "report_clock_mw": figures["clock_power_mw"], "logic_difference_pct": 100 * logic_error,
        "sram_estimate_mw": estimate, "sram_estimate_per_copy_mw": estimate / len(srams) if srams else 0.0,
    }
    return lines, totals, clock_keys, len(synthesized)


def write(lines, totals, clock_keys, arguments):
    order = clock_keys + [key for key, _, _ in RULES if key not in clock_keys and key not in ("registers", "sram")] \
        + ["register_data", "sram"]
    columns = ["group", "count", "internal_mw", "switching_mw", "leakage_mw", "total_mw"]
    text = [f"Power by group of {arguments.run}, tt_025C_1v80, in mW", "",
            f"{'group':34} {'count':>7} {'internal':>10} {'switching':>10} {'leakage':>10} {'total':>10}"]

    def row(line):
        return (f"{line['group']:34} {line['count']:>7} {line['internal_mw']:10.4f} {line['switching_mw']:10.4f} "
                f"{line['leakage_mw']:10.6f} {line['total_mw']:10.4f}")

    for key in order:
        text.append(row(lines[key]))
    tree = math.fsum(lines[key]["total_mw"] for key in CLOCK_TREE)
    sram_share = 100 * totals["sram_clock_pins_mw"] / lines["sram"]["internal_mw"] if lines["sram"]["internal_mw"] else 0.0
    text += ["", f"{'clock tree':34} {'':>7} {'':>10} {'':>10} {'':>10} {tree:10.4f}",
             f"{'clock network':34} {'':>7} {'':>10} {'':>10} {'':>10} {totals['clock_network_mw']:10.4f}",
             f"{'logic (all but the SRAMs)':34} {'':>7} {'':>10} {'':>10} {'':>10} {totals['logic_mw']:10.4f}",
             f"{'leakage':34} {'':>7} {'':>10} {'':>10} {totals['leakage_mw']:10.6f}",
             f"{'SRAM estimate of the limits':34} {8:>7} {'':>10} {'':>10} {'':>10} {totals['sram_estimate_mw']:10.4f}",
             f"{'total as signed off':34} {'':>7} {'':>10} {'':>10} {'':>10} {totals['report_power_mw']:10.4f}", ""]
    text += [
        "The clock network is the tree lines, the register clock pins and the SRAMs' clock pins "
        f"({totals['sram_clock_pins_mw']:.4f} mW). report.json's clock_power_mw is {totals['report_clock_mw']:.4f} mW.",
        f"The SRAMs' clock pins cause {sram_share:.2f} % of their Liberty internal power, measured as the registers' are.",
        f"The {totals['sram_estimate_mw']:.4f} mW that report.json adds to the SRAMs "
        f"({totals['sram_estimate_per_copy_mw']:.4f} mW a copy) is a per-macro figure of the limits, not split "
        "by pin, so its clock-pin part is not measurable and is left out of the clock network.",
        "",
        f"groups {totals['groups_mw']:.6f} mW, instances.tsv {totals['instances_tsv_mw']:.6f} mW",
        f"logic {totals['logic_mw']:.6f} mW, report.json power_mw less macro_power_mw "
        f"{totals['report_logic_mw']:.6f} mW, difference {totals['logic_difference_pct']:+.5f} % "
        f"(at most {100 * LOGIC_TOLERANCE:.1f} %)",
        f"report.json macro_power_mw {totals['report_macro_power_mw']:.6f} mW = SRAM Liberty power "
        f"{lines['sram']['total_mw']:.6f} mW + {totals['sram_estimate_mw']:.6f} mW estimate",
    ]
    out = Path(arguments.out)
    out.mkdir(parents=True, exist_ok=True)
    (out / "groups.txt").write_text("\n".join(text) + "\n")
    with open(out / "groups.csv", "w", newline="") as table:
        writer = csv.DictWriter(table, columns)
        writer.writeheader()
        for key in order:
            writer.writerow({column: (f"{value:.9g}" if isinstance(value, float) else value)
                             for column, value in lines[key].items()})
        for name in ("clock_network_mw", "logic_mw", "leakage_mw", "sram_estimate_mw", "report_power_mw"):
            writer.writerow({"group": name.removesuffix("_mw").replace("_", " "), "total_mw": f"{totals[name]:.9g}"})
    print("\n".join(text))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--run", required=True, help="the sign-off run's folder")
    parser.add_argument("--synthesis", required=True, help="the synthesis netlist")
    parser.add_argument("--session", required=True, help="the folder of the clock-pin session")
    parser.add_argument("--out", required=True)
    parser.add_argument("--instances", help="instances.tsv, by default the run's")
    parser.add_argument("--report", help="report.json, by default the run's")
    parser.add_argument("--layout", help="the layout DEF, by default the run's")
    parser.add_argument("--grade-layout", help="a DEF whose differences from the run's layout are listed")
    arguments = parser.parse_args()
    run = Path(arguments.run)
    arguments.instances = arguments.instances or run / "power" / "instances.tsv"
    arguments.report = arguments.report or run / "report.json"
    arguments.layout = arguments.layout or run / "layout" / "final.def"
    arguments.session_power = Path(arguments.session) / "full.tsv"
    arguments.clock_pins = Path(arguments.session) / "clock_pins.tsv"
    try:
        lines, totals, clock_keys, _ = measure(arguments)
        if abs(totals["logic_difference_pct"]) > 100 * LOGIC_TOLERANCE:
            raise Failure(f"the logic total {totals['logic_mw']:.4f} mW differs from report.json's "
                          f"{totals['report_logic_mw']:.4f} mW by {totals['logic_difference_pct']:+.3f} % "
                          f"(at most {100 * LOGIC_TOLERANCE:.1f} %)")
        write(lines, totals, clock_keys, arguments)
    except (Failure, OSError) as error:
        print(f"power-groups: FAIL: {error}")
        return 1

    # Note how far the grade's layout has moved since the run
    if arguments.grade_layout:
        grade = def_components(arguments.grade_layout)
        run_layout = def_components(arguments.layout)
        moved = sorted(grade.keys() ^ run_layout.keys())
        resized = sorted(name for name in grade.keys() & run_layout.keys() if grade[name] != run_layout[name])
        note = (f"{arguments.grade_layout} equals the run's layout in its cells" if not moved and not resized else
                f"{arguments.grade_layout} differs from the run's layout in {len(moved)} instance names and "
                f"{len(resized)} masters ({', '.join((moved + resized)[:4])}); the table is of the run")
        print(f"power-groups: {note}")
        with open(Path(arguments.out) / "groups.txt", "a") as text:
            text.write(note + "\n")
    print("power-groups: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
