#!/usr/bin/env python3
"""Outline and pins of a hand-off LEF against a reference LEF.

With --order, only each signal pin's edge and its order along the edge
are compared, for a derivative whose outline and pin positions are its
own; the supply pins' count per edge is printed, not judged.
"""

import argparse
import re
import sys
from pathlib import Path

# Pin statements without a shape, which are not compared, and the words
# that open or close a block without a semicolon
IGNORED = re.compile(r"ANTENNA\w*|SHAPE|MUSTJOIN|NETEXPR|SUPPLYSENSITIVITY|GROUNDSENSITIVITY|TAPERRULE")
BLOCKS = {"MACRO", "PIN", "PORT", "OBS", "END", "UNITS", "PROPERTYDEFINITIONS", "SITE"}


class Unreadable(Exception):
    pass


def statements(path):
    """The file's statements, each as its words with the line it starts on."""
    words = []
    start = None
    for number, line in enumerate(path.read_text().splitlines(), 1):
        line = line.split("#", 1)[0].strip()
        if not line:
            continue
        # block openers and closers take no semicolon
        if not words and line.split()[0] in BLOCKS and not line.endswith(";"):
            yield number, line.split()
            continue
        if start is None:
            start = number
        words += line.replace(";", " ; ").split()
        while ";" in words:
            index = words.index(";")
            if index:
                yield start, words[:index]
            words = words[index + 1:]
            start = number if words else None
    if words:
        raise Unreadable(f"{path}:{start}: statement without an end: {' '.join(words)}")


def read_lef(path):
    """The macro's outline and each pin's direction, use and shapes."""
    if not path.is_file():
        raise Unreadable(f"no LEF at {path}")
    macro = None
    outline = {}
    pins = {}
    pin = None
    block = None
    layer = None
    for number, words in statements(path):
        where = f"{path}:{number}"
        keyword = words[0]
        if macro is None:
            if keyword == "MACRO":
                if len(words) != 2:
                    raise Unreadable(f"{where}: unreadable MACRO line")
                macro = words[1]
            continue
        if block == "OBS":
            if words == ["END"]:
                block = None
            continue
        if block == "PORT":
            if words == ["END"]:
                block = None
            elif keyword == "LAYER" and len(words) >= 2:
                layer = words[1]
            elif keyword == "RECT" and len(words) == 5 and layer:
                try:
                    rect = tuple(round(float(value), 4) for value in words[1:])
                except ValueError:
                    raise Unreadable(f"{where}: unreadable RECT in pin {pin}")
                pins[pin]["shapes"].append((layer,) + rect)
            else:
                raise Unreadable(f"{where}: pin {pin} has a shape that is not compared: {' '.join(words)}")
            continue
        if pin is not None:
            if keyword == "PORT":
                block = "PORT"
                layer = None
            elif keyword == "END":
                if words[1:] != [pin]:
                    raise Unreadable(f"{where}: pin {pin} ends as {' '.join(words)}")
                if not pins[pin]["shapes"]:
                    raise Unreadable(f"{where}: pin {pin} has no shape")
                pin = None
            elif keyword in ("DIRECTION", "USE") and len(words) == 2:
                pins[pin][keyword.lower()] = words[1]
            elif not IGNORED.fullmatch(keyword):
                raise Unreadable(f"{where}: unread statement in pin {pin}: {' '.join(words)}")
            continue
        if keyword == "PIN" and len(words) == 2:
            pin = words[1]
            if pin in pins:
                raise Unreadable(f"{where}: pin {pin} stands twice")
            pins[pin] = {"direction": None, "use": None, "shapes": []}
        elif keyword == "OBS":
            block = "OBS"
        elif keyword in ("CLASS", "FOREIGN", "ORIGIN", "SIZE", "SYMMETRY", "SITE"):
            outline[keyword] = " ".join(words[1:])
        elif keyword == "END" and words[1:] == [macro]:
            break
        elif keyword != "PROPERTY":
            raise Unreadable(f"{where}: unread statement in macro {macro}: {' '.join(words)}")
    else:
        raise Unreadable(f"{path}: no complete MACRO")
    if "SIZE" not in outline:
        raise Unreadable(f"{path}: macro {macro} has no SIZE")
    if not pins:
        raise Unreadable(f"{path}: macro {macro} has no pins")
    for fields in pins.values():
        fields["shapes"].sort()
    return macro, outline, pins


def shape_text(shape):
    return f"{shape[0]} ({' '.join(f'{value:g}' for value in shape[1:])})"


def edges(outline, pins):
    """Each edge's pins in order from its west or south end, and the pins
    on no edge."""
    width, height = (float(value) for value in outline["SIZE"].replace("BY", " ").split())
    found = {"west": [], "east": [], "south": [], "north": []}
    inside = []
    for name, fields in pins.items():
        _, x0, y0, x1, y1 = fields["shapes"][0]
        if abs(x0) < 1e-3:
            found["west"].append(((y0 + y1) / 2, name))
        elif abs(x1 - width) < 1e-3:
            found["east"].append(((y0 + y1) / 2, name))
        elif abs(y0) < 1e-3:
            found["south"].append(((x0 + x1) / 2, name))
        elif abs(y1 - height) < 1e-3:
            found["north"].append(((x0 + x1) / 2, name))
        else:
            inside.append(name)
    return {edge: [name for _, name in sorted(places)] for edge, places in found.items()}, inside


def compare_order(macro, outline, pins, reference_macro, reference_outline, reference_pins, shown):
    failures = []
    if macro != reference_macro:
        failures.append(f"macro {macro}, reference {reference_macro}")
    supply = {name for name, fields in list(pins.items()) + list(reference_pins.items()) if fields["use"] in ("POWER", "GROUND")}
    for name in sorted(set(reference_pins) - set(pins)):
        failures.append(f"pin {name}: missing")
    for name in sorted(set(pins) - set(reference_pins)):
        failures.append(f"pin {name}: not in the reference")
    for name in sorted(set(pins) & set(reference_pins)):
        for field in ("direction", "use"):
            if pins[name][field] != reference_pins[name][field]:
                failures.append(f"pin {name}: {field} {pins[name][field]}, reference {reference_pins[name][field]}")
    ours, ours_inside = edges(outline, pins)
    theirs, theirs_inside = edges(reference_outline, reference_pins)
    for name in ours_inside:
        failures.append(f"pin {name}: on no edge")
    signals = 0
    for edge in ("west", "south", "east", "north"):
        order = [name for name in ours[edge] if name not in supply]
        reference_order = [name for name in theirs[edge] if name not in supply]
        signals += len(order)
        if order != reference_order:
            moved = [name for name in order if name not in reference_order]
            gone = [name for name in reference_order if name not in order]
            first = next((i for i, (a, b) in enumerate(zip(order, reference_order)) if a != b), None)
            detail = [f"{len(order)} signal pins, reference {len(reference_order)}"]
            if moved:
                detail.append(f"{moved[0]} from another edge")
            if gone:
                detail.append(f"{gone[0]} on another edge")
            if first is not None:
                detail.append(f"pin {first + 1} is {order[first]}, reference {reference_order[first]}")
            failures.append(f"{edge} edge order: " + ", ".join(detail))
        print(f"handoff-lef: {edge} edge {len(order)} signal pins, "
              f"{len(ours[edge]) - len(order)} supply pins (reference {len(theirs[edge]) - len(reference_order)})")
    for failure in failures[:shown]:
        print(f"handoff-lef: FAIL {failure}")
    if len(failures) > shown:
        print(f"handoff-lef: FAIL {len(failures) - shown} more differences")
    if failures:
        sys.exit(1)
    print(f"handoff-lef: PASS, {signals} signal pins on the reference's edges in the reference's order; "
          f"size {outline['SIZE']}, reference {reference_outline['SIZE']}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--lef", type=Path, required=True)
    parser.add_argument("--reference", type=Path, required=True)
    parser.add_argument("--order", action="store_true", help="compare only the signal pins' edges and order")
    parser.add_argument("--shown", type=int, default=20, help="differences printed")
    args = parser.parse_args()

    # Read both abstracts
    try:
        macro, outline, pins = read_lef(args.lef)
        print(f"handoff-lef: {args.lef}, macro {macro}, size {outline['SIZE']}, {len(pins)} pins")
        reference_macro, reference_outline, reference_pins = read_lef(args.reference)
        print(f"handoff-lef: reference {args.reference}, macro {reference_macro}, size {reference_outline['SIZE']}, "
              f"{len(reference_pins)} pins")
    except (OSError, Unreadable) as error:
        print(f"handoff-lef: FAIL {error}")
        sys.exit(1)
    if args.order:
        compare_order(macro, outline, pins, reference_macro, reference_outline, reference_pins, args.shown)
        return

    # Compare the outline
    failures = []
    if macro != reference_macro:
        failures.append(f"macro {macro}, reference {reference_macro}")
    for keyword in sorted(set(outline) | set(reference_outline)):
        if outline.get(keyword) != reference_outline.get(keyword):
            failures.append(f"{keyword} {outline.get(keyword, 'missing')}, reference "
                            f"{reference_outline.get(keyword, 'missing')}")

    # Compare every pin, shape by shape
    for name in sorted(set(reference_pins) - set(pins)):
        failures.append(f"pin {name}: missing")
    for name in sorted(set(pins) - set(reference_pins)):
        failures.append(f"pin {name}: not in the reference")
    shapes = 0
    for name in sorted(set(pins) & set(reference_pins)):
        ours, theirs = pins[name], reference_pins[name]
        for field in ("direction", "use"):
            if ours[field] != theirs[field]:
                failures.append(f"pin {name}: {field} {ours[field]}, reference {theirs[field]}")
        if ours["shapes"] != theirs["shapes"]:
            extra = [shape for shape in ours["shapes"] if shape not in theirs["shapes"]]
            missing = [shape for shape in theirs["shapes"] if shape not in ours["shapes"]]
            detail = []
            if len(ours["shapes"]) != len(theirs["shapes"]):
                detail.append(f"{len(ours['shapes'])} shapes, reference {len(theirs['shapes'])}")
            if extra:
                detail.append(f"{shape_text(extra[0])} not in the reference")
            if missing:
                detail.append(f"reference {shape_text(missing[0])} missing")
            failures.append(f"pin {name}: " + ", ".join(detail))
        shapes += len(theirs["shapes"])

    for failure in failures[:args.shown]:
        print(f"handoff-lef: FAIL {failure}")
    if len(failures) > args.shown:
        print(f"handoff-lef: FAIL {len(failures) - args.shown} more differences")
    if failures:
        sys.exit(1)
    print(f"handoff-lef: PASS, size {outline['SIZE']} and {len(pins)} pins with {shapes} shapes equal to the reference")


if __name__ == "__main__":
    main()
