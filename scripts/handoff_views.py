#!/usr/bin/env python3
"""Pins of the hand-off views, and the pin order against the committed table."""

import argparse
import re
import sys
from pathlib import Path


def lef_pins(path):
    pins = {}
    for name, body in re.findall(r"^\s*PIN (\S+)\s*\n(.*?)^\s*END \1\s*$", path.read_text(), re.M | re.S):
        direction = re.search(r"DIRECTION (\w+)", body)
        use = re.search(r"USE (\w+)", body)
        if not direction or not use:
            raise ValueError(f"{path}: pin {name} has no DIRECTION or USE")
        pins[name] = (direction[1].lower(), use[1].lower())
    if not pins:
        raise ValueError(f"{path}: no pins")
    return pins


def netlist_ports(path, module):
    text = path.read_text()
    match = re.search(rf"^module {re.escape(module)}\b.*?^endmodule", text, re.M | re.S)
    if not match:
        raise ValueError(f"{path}: no module {module}")
    header = match[0]
    ports = {}
    for direction, msb, lsb, names in re.findall(r"^\s*(input|output|inout)\s*(?:\[(\d+):(\d+)\])?\s*([^;]+);",
                                                 header, re.M):
        for name in (name.strip() for name in names.split(",")):
            if msb:
                for bit in range(min(int(msb), int(lsb)), max(int(msb), int(lsb)) + 1):
                    ports[f"{name}[{bit}]"] = direction
            else:
                ports[name] = direction
    if not ports:
        raise ValueError(f"{path}: module {module} has no ports")
    return ports


def liberty_pins(path):
    text = path.read_text()
    pins = {}
    for kind, name, direction in re.findall(r'\b(pin|bus)\s*\(\s*"?([^")]+)"?\s*\)\s*\{\s*(?:bus_type\s*:\s*\w+;\s*)?'
                                            r'direction\s*:\s*(\w+);', text):
        if kind == "pin":
            pins[name] = direction
    if not pins:
        raise ValueError(f"{path}: no pins")
    cells = re.findall(r'\bcell\s*\(\s*"?([^")]+)"?\s*\)', text)
    if cells != ["mousebird_pca"]:
        raise ValueError(f"{path}: cells {cells}, not mousebird_pca alone")
    return pins


def pin_order(path):
    rows = []
    for number, line in enumerate(path.read_text().splitlines(), 1):
        if not line.strip() or line.startswith("#"):
            continue
        fields = line.split()
        if len(fields) != 8 or fields[0] not in ("west", "north", "east", "south"):
            raise ValueError(f"{path}:{number}: cannot read '{line}'")
        rows.append(fields)
    if not rows:
        raise ValueError(f"{path}: no pins")
    return rows


def compare(label, expected, found, failures):
    missing = sorted(set(expected) - set(found))
    extra = sorted(set(found) - set(expected))
    wrong = sorted(name for name in set(expected) & set(found) if expected[name] != found[name])
    for what, names in (("missing", missing), ("extra", extra), ("with another direction", wrong)):
        if names:
            failures.append(f"{label}: {len(names)} pins {what}, first {names[0]}")
    return not (missing or extra or wrong)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lef", type=Path, required=True)
    parser.add_argument("--netlist", type=Path, required=True, help="netlist without supplies")
    parser.add_argument("--supply-netlist", type=Path, required=True, help="netlist with supplies")
    parser.add_argument("--liberty", type=Path, nargs="+", required=True)
    parser.add_argument("--pin-order", type=Path, required=True, help="the table read from the layout")
    parser.add_argument("--committed", type=Path, required=True, help="the committed pin order")
    parser.add_argument("--module", default="mousebird_pca")
    args = parser.parse_args()
    failures = []

    # Read the views
    try:
        lef = lef_pins(args.lef)
        signal = {name: direction for name, (direction, use) in lef.items() if use == "signal"}
        supply = {name: direction for name, (direction, use) in lef.items() if use in ("power", "ground")}
        print(f"handoff-views: LEF has {len(signal)} signal pins and supply pins {', '.join(sorted(supply))}")
        ports = netlist_ports(args.netlist, args.module)
        compare(f"netlist {args.netlist.name} against the LEF's signal pins", signal, ports, failures)
        supply_ports = netlist_ports(args.supply_netlist, args.module)
        compare(f"netlist {args.supply_netlist.name} against the LEF", {**signal, **supply}, supply_ports, failures)
        for liberty in args.liberty:
            pins = liberty_pins(liberty)
            compare(f"Liberty {liberty.name} against the LEF's signal pins", signal, pins, failures)
        print(f"handoff-views: compared {len(args.liberty)} Liberty views and two netlists with the LEF")

        # Compare the pin order with the layout and the committed table
        rows = pin_order(args.pin_order)
        names = {row[2] for row in rows}
        if names != set(lef):
            failures.append(f"pin order names {len(names ^ set(lef))} pins that differ from the LEF's")
        committed = pin_order(args.committed)
        if committed != rows:
            changed = [(old, new) for old, new in zip(committed, rows) if old != new]
            first = changed[0] if changed else (committed[len(rows):] or rows[len(committed):])[:1]
            failures.append(f"the committed pin order {args.committed} differs from the layout's in "
                            f"{max(len(changed), 1)} rows, first {first}")
        print(f"handoff-views: pin order has {len(rows)} pin shapes, committed table {len(committed)}")
    except (OSError, ValueError) as error:
        failures.append(str(error))

    for failure in failures:
        print(f"handoff-views: FAIL {failure}")
    if failures:
        sys.exit(1)
    print("handoff-views: PASS, every view has the LEF's pins and the pin order equals the committed table")


if __name__ == "__main__":
    main()
