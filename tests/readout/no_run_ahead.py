"""Readout whose reads wait for the FIFO's room"""

import re
import sys

ISSUE = re.compile(r"(assign issue = .*\{1'b0, fifo_free\}) \+ 5'd2( > )")


def main():
    source, target = sys.argv[1:3]
    text = open(source).read()
    copy, count = ISSUE.subn(r"\1\2", text)
    if count != 1:
        sys.exit(f"no_run_ahead: {count} issue lines with fifo_free + 2 found in {source}, where one is needed")
    line = next(line for line in copy.splitlines() if line.lstrip().startswith("assign issue ="))
    print(f"no_run_ahead: {line.strip()}")
    open(target, "w").write(copy)


if __name__ == "__main__":
    main()
