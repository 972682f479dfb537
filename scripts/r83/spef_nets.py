"""Capacitance, coupling partners and resistance of named nets in SPEF files.

Usage: spef_nets.py NETS_FILE LABEL=SPEF [LABEL=SPEF ...]
"""
import json
import sys


def unescape(name):
    return name.replace("\\", "")


def read(path, wanted):
    names = {}
    nets = {}
    cap_unit = 1.0
    res_unit = 1.0
    section = None
    net = None
    part = None
    with open(path) as spef:
        for number, line in enumerate(spef, 1):
            words = line.split()
            if not words:
                continue
            head = words[0]
            if head == "*C_UNIT":
                cap_unit = float(words[1]) * {"FF": 1.0, "PF": 1e3}[words[2].upper()]
            elif head == "*R_UNIT":
                res_unit = float(words[1]) * {"OHM": 1.0, "KOHM": 1e3}[words[2].upper()]
            elif head == "*NAME_MAP":
                section = "map"
            elif head == "*D_NET":
                section = "net"
                name = unescape(names.get(words[1], words[1]))
                net = None
                current = name
                if name in wanted:
                    net = {"total_ff": float(words[2]) * cap_unit, "ground_ff": 0.0, "coupling_ff": 0.0,
                           "resistance_ohm": 0.0, "partners": {}}
                    nets[name] = net
            elif section == "map" and head.startswith("*") and head[1:].isdigit():
                names[head] = " ".join(words[1:])
            elif net is not None:
                if head in ("*CONN", "*CAP", "*RES"):
                    part = head
                elif head == "*END":
                    net = None
                elif head.isdigit() and part == "*CAP":
                    if len(words) == 3:
                        net["ground_ff"] += float(words[2]) * cap_unit
                    elif len(words) == 4:
                        value = float(words[3]) * cap_unit
                        net["coupling_ff"] += value
                        ends = [word.rsplit(":", 1)[0] for word in words[1:3]]
                        ends = [unescape(names.get(end, end)) for end in ends]
                        other = ends[1] if ends[0] == current else ends[0]
                        net["partners"][other] = net["partners"].get(other, 0.0) + value
                    else:
                        sys.exit(f"spef_nets: FAIL: {path}:{number}: unparsed capacitance line")
                elif head.isdigit() and part == "*RES":
                    if len(words) != 4:
                        sys.exit(f"spef_nets: FAIL: {path}:{number}: unparsed resistance line")
                    net["resistance_ohm"] += float(words[3]) * res_unit
    return nets


def main():
    if len(sys.argv) < 3:
        sys.exit(__doc__)
    wanted = set(open(sys.argv[1]).read().split())
    views = {}
    for argument in sys.argv[2:]:
        label, path = argument.split("=", 1)
        nets = read(path, wanted)
        missing = sorted(wanted - set(nets))
        print(f"spef_nets: {label} {len(nets)} of {len(wanted)} nets found", file=sys.stderr)
        for name in missing:
            print(f"spef_nets: {label} has no net {name}", file=sys.stderr)
        for net in nets.values():
            net["partners"] = dict(sorted(net["partners"].items(), key=lambda item: -item[1])[:12])
        views[label] = nets
    json.dump(views, sys.stdout, indent=1)


if __name__ == "__main__":
    main()
