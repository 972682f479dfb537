#!/usr/bin/env python3
"""Outline and pins of a hand-off LEF against a reference LEF."""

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


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--lef", type=Path, required=True)
    parser.add_argument("--reference", type=Path, required=True)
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
