"""Readout FIFO with two-stage pointer copies"""

import re
import sys

STAGES = re.compile(
    r"\.STAGES(\s*)\(([^()]*)\)"
    r"(?=(?:(?!\bpca_sync\b|\.STAGES\b)[\s\S])*?\bu_(read|write)_pointer_sync\b)"
)


def main():
    source, target = sys.argv[1:3]
    text = open(source).read()
    found = {}

    def two_stages(match):
        found[match.group(3)] = match.group(2).strip()
        return f".STAGES{match.group(1)}(2)"

    copy, count = STAGES.subn(two_stages, text)
    print(f"two_stage_copy: STAGES of the pointer copies: {found or 'none found'}")
    if count != 2 or sorted(found) != ["read", "write"]:
        sys.exit(f"two_stage_copy: {count} pointer copies found in {source}, where two are needed")
    if copy == text:
        sys.exit(f"two_stage_copy: both pointer copies of {source} already have two stages")
    open(target, "w").write(copy)


if __name__ == "__main__":
    main()
