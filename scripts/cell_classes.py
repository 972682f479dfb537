#!/usr/bin/env python3
"""Clock delay, hold and repair cells of a layout"""

import argparse
import csv
import math
import re
import sys
from collections import defaultdict
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from power_groups import FILL_MASTER, SRAM_MASTER, Failure, classify, def_components, synthesis_cells  # noqa: E402

STEPS = [("clock_delay", "placement balance"), ("clock_close", "closure")]
REPAIR_PREFIXES = ["rebuffer", "load_slew", "max_cap", "split", "wire"]
BINS = [(-math.inf, 0.3, "<0.3"), (0.3, 0.6, "0.3-0.6"), (0.6, 1.0, "0.6-1.0"), (1.0, 2.0, "1.0-2.0"),
        (2.0, math.inf, ">2.0")]
UNCONSTRAINED = 1e29
NUMBER = r"-?(?:\d+\.?\d*(?:[eE][-+]?\d+)?|INF|inf)"

LINE_FORMS = {
    "slack": re.compile(rf"slack\t(\S+)\t(\S+)\t({NUMBER}|-)"),
    "delay": re.compile(rf"delay\t(\S+)\t(\S+)\t(\S+)\t({NUMBER})\t({NUMBER})\t({NUMBER})\t({NUMBER})"),
    "reach": re.compile(r"reach\t(\S+)\t(\S+)"),
    "source": re.compile(r"source\t(\S+)\t(\S+)"),
    "end": re.compile(r"end\t(\d+)\t(\d+)\t(\d+)"),
}


def drive(cell):
    match = re.search(r"_(\d+)$", cell)
    return int(match[1]) if match else None


def slack_value(text):
    value = float(text)
    return None if abs(value) >= UNCONSTRAINED else value


def read_session(path):
    """Slack, clock cell delays, reach and source ports of one timer session"""
    session = {"slack": {}, "delay": defaultdict(list), "reach": defaultdict(set), "source": {}, "end": None}
    with open(path) as table:
        for number, line in enumerate(table, 1):
            line = line.rstrip("\n")
            kind = line.split("\t", 1)[0]
            match = LINE_FORMS[kind].fullmatch(line) if kind in LINE_FORMS else None
            if match is None or session["end"] is not None:
                raise Failure(f"{path}:{number}: unparsed line: {line[:100]}")
            if kind == "slack":
                name, cell, value = match.groups()
                session["slack"][name] = (cell, None if value == "-" else slack_value(value))
            elif kind == "delay":
                name, start, finish, *values = match.groups()
                session["delay"][name].append((start, finish, *map(float, values)))
            elif kind == "reach":
                session["reach"][match[1]].add(match[2])
            elif kind == "source":
                session["source"][match[1]] = match[2]
            else:
                session["end"] = tuple(int(group) for group in match.groups())
    if session["end"] is None:
        raise Failure(f"{path} ends without its end line, so the session was cut short")
    if session["end"][0] != len(session["slack"]):
        raise Failure(f"{path} lists {len(session['slack'])} instances, its end line {session['end'][0]}")
    return session


def unit_of(endpoint, layout):
    """Interface label of a hold cell's endpoint: a unit, an output port or an SRAM pin"""
    if endpoint.startswith("port:"):
        return re.sub(r"\[\d+\]$", "", endpoint[5:])
    instance, _, pin = endpoint.rpartition("/")
    if instance not in layout:
        raise Failure(f"endpoint {endpoint} is not on an instance of the layout")
    if layout[instance] == SRAM_MASTER:
        return "SRAM " + re.sub(r"\[\d+\]$", "", pin)
    return instance.split(".", 1)[0] if "." in instance else "top level"


def worst(values):
    values = [value for value in values if value is not None]
    return min(values) if values else None


def histogram(values):
    counts = [0] * len(BINS)
    unconstrained = 0
    for value in values:
        if value is None:
            unconstrained += 1
            continue
        counts[next(index for index, (low, high, _) in enumerate(BINS) if low <= value < high)] += 1
    return counts, unconstrained


def write_lists(arguments):
    layout = def_components(arguments.layout)
    print(f"cell-classes: {len(layout)} cells in {arguments.layout}, fill and taps aside")
    synthesized = synthesis_cells(arguments.synthesis)
    print(f"cell-classes: {len(synthesized)} cells in the synthesis netlist")
    if arguments.run_layout and Path(arguments.run_layout).resolve() != Path(arguments.layout).resolve():
        if def_components(arguments.run_layout) != layout:
            raise Failure(f"{arguments.layout} differs in its cells from {arguments.run_layout}, "
                          "whose parasitics are read")
        print(f"cell-classes: {arguments.layout} holds the cells of {arguments.run_layout}")
    groups = classify({name: (cell,) for name, cell in layout.items()}, synthesized)
    print("cell-classes: every instance falls in exactly one group")
    out = Path(arguments.out)
    out.mkdir(parents=True, exist_ok=True)
    clock = sorted(groups["clock_delay"] + groups["clock_close"])
    (out / "clock_cells.txt").write_text("".join(f"{name}\n" for name in clock))
    (out / "hold_cells.txt").write_text("".join(f"{name}\n" for name in sorted(groups["hold"])))
    print(f"cell-classes: {len(clock)} clock delay cells and {len(groups['hold'])} hold cells listed")


def tables(arguments):
    layout = def_components(arguments.layout)
    synthesized = synthesis_cells(arguments.synthesis)
    groups = classify({name: (cell,) for name, cell in layout.items()}, synthesized)
    group_of = {name: key for key, names in groups.items() for name in names}
    setup = read_session(arguments.setup)
    hold = read_session(arguments.hold)
    print(f"cell-classes: {len(setup['slack'])} instances timed at ss, {len(hold['slack'])} at ff")

    # Check both sessions against the classification
    for label, session in (("ss", setup), ("ff", hold)):
        timed = session["slack"].keys()
        unknown = sorted(name for name in timed
                         if name not in group_of and not FILL_MASTER.fullmatch(session["slack"][name][0]))
        if unknown:
            raise Failure(f"the {label} session times {len(unknown)} instances that the classification does not know "
                          f"({', '.join(unknown[:3])})")
        missing = sorted(group_of.keys() - timed)
        if missing:
            raise Failure(f"the {label} session lacks {len(missing)} classified instances ({', '.join(missing[:3])})")
        moved = sorted(name for name in group_of if session["slack"][name][0] != layout[name])
        if moved:
            raise Failure(f"the {label} session gives other masters for {', '.join(moved[:3])}")
    if {name: sorted(ends) for name, ends in setup["reach"].items()} != \
            {name: sorted(ends) for name, ends in hold["reach"].items()} or setup["source"] != hold["source"]:
        raise Failure("the two sessions trace the hold cells' fanout differently")

    def setup_slack(name):
        return setup["slack"][name][1]

    def hold_slack(name):
        return hold["slack"][name][1]

    # Clock delay cells of each balance step
    clock_rows = []
    for key, step in STEPS:
        by_master = defaultdict(list)
        for name in groups[key]:
            arcs = setup["delay"].get(name, [])
            if len(arcs) != 1:
                raise Failure(f"clock delay cell {name} has {len(arcs)} timing arcs in the ss session, not one")

            # Take the output edge that arrives first, the one that the
            # clock's rise makes, because the tree inverts on its way down
            _, _, rise, fall, rise_arrival, fall_arrival = arcs[0]
            if not math.isfinite(rise_arrival) or not math.isfinite(fall_arrival):
                raise Failure(f"clock delay cell {name} has no clock arrival in the ss session")
            falling = fall_arrival < rise_arrival
            by_master[layout[name]].append((fall if falling else rise, falling))
        for master in sorted(by_master, key=lambda cell: (drive(cell), cell)):
            cells = by_master[master]
            clock_rows.append({"step": step, "master": master.removeprefix("sky130_fd_sc_hd__"), "count": len(cells),
                               "falling": sum(falling for _, falling in cells),
                               "delay_ns": math.fsum(delay for delay, _ in cells)})
        cells = [cell for cells in by_master.values() for cell in cells]
        clock_rows.append({"step": step, "master": "all", "count": len(cells),
                           "falling": sum(falling for _, falling in cells),
                           "delay_ns": math.fsum(delay for delay, _ in cells)})

    # Hold cells by interface
    interface_cells = defaultdict(list)
    for name in groups["hold"]:
        if name in hold["source"]:
            label = re.sub(r"\[\d+\]$", "", hold["source"][name])
        else:
            ends = hold["reach"].get(name)
            if not ends:
                raise Failure(f"hold cell {name} reaches no endpoint")
            label = " + ".join(sorted({unit_of(end, layout) for end in ends}))
        interface_cells[label].append(name)
    hold_rows = []
    for label in sorted(interface_cells, key=lambda label: (-len(interface_cells[label]), label)):
        names = interface_cells[label]
        hold_rows.append({"interface": label, "count": len(names),
                          "worst_hold_ns": worst(hold_slack(name) for name in names),
                          "worst_setup_ns": worst(setup_slack(name) for name in names)})

    # Cells that repair added or upsized
    classes = defaultdict(list)
    for name in groups["repair_buffers"]:
        prefix = re.fullmatch(r"([a-z_]+?)\d+", name)[1]
        classes[f"added {prefix}"].append(name)
    for name in groups["remap_logic"]:
        classes["added remap"].append(name)
    upsized = 0
    for name, cell in layout.items():
        if name in synthesized and drive(cell) is not None and drive(synthesized[name]) is not None \
                and drive(cell) > drive(synthesized[name]):
            classes[f"upsized {group_of[name].replace('_', ' ')}"].append(name)
            upsized += 1
    order = [f"added {prefix}" for prefix in REPAIR_PREFIXES + ["remap"]]
    order += sorted(key for key in classes if key not in order)
    repair_rows = []
    for key in order:
        counts, unconstrained = histogram(setup_slack(name) for name in classes.get(key, []))
        repair_rows.append({"class": key, "count": len(classes.get(key, [])),
                            **{label: count for (_, _, label), count in zip(BINS, counts)},
                            "unconstrained": unconstrained})
    return clock_rows, hold_rows, repair_rows, upsized


def ns(value):
    return f"{value:8.3f}" if value is not None else f"{'none':>8}"


def write(clock_rows, hold_rows, repair_rows, upsized, arguments):
    text = [f"Cell classes of {arguments.layout}, func_hi", "",
            "Clock delay cells by balance step, with the sum of their A to X delays at ss_100C_1v60 for the edge "
            "that the clock's rise makes (falling at the cell's output in the falling column)", "",
            f"{'step':20} {'master':20} {'count':>6} {'falling':>8} {'delay ns':>9}"]
    for row in clock_rows:
        text.append(f"{row['step']:20} {row['master']:20} {row['count']:6} {row['falling']:8} {row['delay_ns']:9.3f}")
    text += ["", "Hold cells by interface: the input port that feeds them, or else the unit, output port or "
             "SRAM pin that they reach", "",
             f"{'interface':36} {'count':>6} {'hold ff':>8} {'setup ss':>8}"]
    for row in hold_rows:
        text.append(f"{row['interface']:36} {row['count']:6} {ns(row['worst_hold_ns'])} {ns(row['worst_setup_ns'])}")
    text.append(f"{'all':36} {sum(row['count'] for row in hold_rows):6} "
                f"{ns(worst(row['worst_hold_ns'] for row in hold_rows))} "
                f"{ns(worst(row['worst_setup_ns'] for row in hold_rows))}")
    labels = [label for _, _, label in BINS]
    text += ["", "Cells that repair added or upsized, by the worst setup slack at ss_100C_1v60 through "
             "their outputs (ns)", "",
             f"{'class':32} {'count':>6} " + " ".join(f"{label:>8}" for label in labels) + f" {'uncon.':>7}"]
    for row in repair_rows:
        text.append(f"{row['class']:32} {row['count']:6} " + " ".join(f"{row[label]:8}" for label in labels)
                    + f" {row['unconstrained']:7}")
    text.append(f"{'all':32} {sum(row['count'] for row in repair_rows):6} "
                + " ".join(f"{sum(row[label] for row in repair_rows):8}" for label in labels)
                + f" {sum(row['unconstrained'] for row in repair_rows):7}")
    text += ["", f"{upsized} instances of the synthesis netlist carry a larger drive strength in the layout.",
             "Slacks are the timer's worst at each cell's output pins. They leave out the credit for clock "
             "reconvergence pessimism, so they can sit below the slack of the path's endpoint by that credit."]
    out = Path(arguments.out)
    (out / "classes.txt").write_text("\n".join(text) + "\n")
    for name, rows in (("clock_delay", clock_rows), ("hold", hold_rows), ("repair", repair_rows)):
        with open(out / f"{name}.csv", "w", newline="") as table:
            writer = csv.DictWriter(table, list(rows[0]))
            writer.writeheader()
            for row in rows:
                writer.writerow({key: (f"{value:.4f}" if isinstance(value, float) else value)
                                 for key, value in row.items()})
    print("\n".join(text))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("step", choices=["lists", "tables"])
    parser.add_argument("--layout", required=True, help="the layout DEF")
    parser.add_argument("--synthesis", required=True, help="the synthesis netlist")
    parser.add_argument("--out", required=True)
    parser.add_argument("--run-layout", help="the sign-off run's DEF, which the layout must match")
    parser.add_argument("--setup", help="the ss session's table")
    parser.add_argument("--hold", help="the ff session's table")
    arguments = parser.parse_args()
    try:
        if arguments.step == "lists":
            write_lists(arguments)
        else:
            if not arguments.setup or not arguments.hold:
                raise Failure("tables need --setup and --hold")
            write(*tables(arguments), arguments)
            print("cell-classes: PASS")
    except (Failure, OSError) as error:
        print(f"cell-classes: FAIL: {error}")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
