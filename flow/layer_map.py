#!/usr/bin/env python3
"""Copy the platform's KLayout technology with the fill layers mapped."""

import re
import sys

# The kit's fill layers: met1 to met5 fill goes on their mask numbers
FILL_LAYERS = {"met1": 36, "met2": 41, "met3": 34, "met4": 51, "met5": 59}
FILL_DATATYPE = 28


def main():
    source, target = sys.argv[1:3]
    with open(source) as handle:
        text = handle.read()

    # Add the fill entries to the LEF and DEF reader's layer map
    entries = "".join(f";'{metal}.FILL : {number}/{FILL_DATATYPE}'" for metal, number in FILL_LAYERS.items())
    lefdef = re.search(r"<lefdef>.*?</lefdef>", text, re.S)
    if not lefdef:
        sys.exit(f"layer_map: no lefdef reader options in {source}")
    section = lefdef.group(0)
    mapped, count = re.subn(r"(<layer-map>layer_map\(.*?)(\)</layer-map>)", lambda match: match.group(1) + entries + match.group(2),
                            section, count=1, flags=re.S)
    if count != 1:
        sys.exit(f"layer_map: no layer map in the lefdef options of {source}")
    text = text.replace(section, mapped)

    with open(target, "w") as handle:
        handle.write(text)
    print(f"layer_map: {target} maps {', '.join(f'{metal}.FILL' for metal in FILL_LAYERS)} to the fill datatype {FILL_DATATYPE}")


if __name__ == "__main__":
    main()
