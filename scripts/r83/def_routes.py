"""Routed length per layer of named nets in a DEF.

Usage: def_routes.py DEF NET [NET ...]
"""
import re
import sys

POINT = re.compile(r"\(\s*(\S+)\s+(\S+)(?:\s+\S+)?\s*\)")


def segments(text):
    """Yield (layer, length in DEF units) of each wire in a net's routing."""
    for part in re.split(r"\b(?:ROUTED|NEW|FIXED|COVER)\b", text)[1:]:
        words = part.split()
        if not words:
            continue
        layer = words[0]
        points = []
        for x, y in POINT.findall(part):
            last = points[-1] if points else (0, 0)
            points.append((last[0] if x == "*" else int(x), last[1] if y == "*" else int(y)))
        for (x0, y0), (x1, y1) in zip(points, points[1:]):
            yield layer, abs(x1 - x0) + abs(y1 - y0)


def main():
    if len(sys.argv) < 3:
        sys.exit(__doc__)
    path, wanted = sys.argv[1], set(sys.argv[2:])
    units = None
    found = {}
    with open(path) as def_file:
        in_nets = False
        current = None
        for line in def_file:
            if units is None and line.startswith("UNITS DISTANCE MICRONS"):
                units = int(line.split()[3])
            if line.startswith("NETS "):
                in_nets = True
                continue
            if in_nets and line.startswith("END NETS"):
                break
            if not in_nets:
                continue
            stripped = line.strip()
            if stripped.startswith("- "):
                name = stripped.split()[1].replace("\\", "")
                current = name if name in wanted else None
                if current:
                    found[current] = []
            if current:
                found[current].append(stripped)
                if stripped.endswith(";"):
                    current = None
    if units is None:
        sys.exit(f"def_routes: FAIL: no UNITS line in {path}")
    for name in sorted(wanted):
        if name not in found:
            sys.exit(f"def_routes: FAIL: no net {name} in {path}")
        lengths = {}
        for layer, length in segments(" ".join(found[name])):
            lengths[layer] = lengths.get(layer, 0) + length
        total = sum(lengths.values()) / units
        layers = ", ".join(f"{layer} {length / units:.1f}" for layer, length in sorted(lengths.items()))
        print(f"def_routes: {name} {total:.1f} um ({layers})")


if __name__ == "__main__":
    main()
