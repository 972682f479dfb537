#!/usr/bin/env python3
"""Port clock monitor counts by run, from the logs of tests/gated/run.sh."""

import argparse
import pathlib
import re
import sys

ROW = re.compile(r"^port clock monitor: ([iq][0-3]) +(write|read)" + r" +(\d+)" * 8 + r"\s*$")
FIELDS = ("passed", "stopped", "stops", "accesses", "long_off", "longest", "crossings", "paused")


def read_log(path):
    rows = {}
    for line in path.read_text(errors="replace").splitlines():
        found = ROW.match(line)
        if found:
            rows[found[1], found[2]] = dict(zip(FIELDS, map(int, found.groups()[2:])))
    return rows


def banks(rows, role, field):
    return " ".join(f"{rows[f'i{bank}', role][field]:4d}" for bank in range(4))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("folders", nargs="+", help="build folders of run.sh, each with runs/*.log")
    args = parser.parse_args()
    print("summary: reads and writes of banks 0 to 3 of the I column (the Q column's are the same)")
    print(f"summary: {'run':32s} {'reads after >= 1000 off':>23s}  {'writes after >= 1000 off':>24s}  "
          f"{'reads 511 to 512':>19s}  {'writes 511 to 512':>19s}  {'reads paused':>19s}  {'writes paused':>19s}")
    status = 0
    for folder in map(pathlib.Path, args.folders):
        logs = sorted((folder / "runs").glob("*.log"))
        if not logs:
            print(f"summary: no logs in {folder}/runs")
            status = 1
        for log in logs:
            rows = read_log(log)
            name = f"{folder.name} {log.stem}"
            if len(rows) != 16:
                print(f"summary: {name}: {len(rows)} of 16 port rows")
                status = 1
                continue
            mismatched = [key for key in rows if key[0][0] == "q" and rows[key] != rows["i" + key[0][1], key[1]]]
            if mismatched:
                print(f"summary: {name}: the Q column's counts differ from the I column's")
                status = 1
            print(f"summary: {name:32s} {banks(rows, 'read', 'long_off'):>23s}  "
                  f"{banks(rows, 'write', 'long_off'):>24s}  {banks(rows, 'read', 'crossings'):>19s}  "
                  f"{banks(rows, 'write', 'crossings'):>19s}  {banks(rows, 'read', 'paused'):>19s}  "
                  f"{banks(rows, 'write', 'paused'):>19s}")
    print("summary: a crossing is an access of address 0 in the cycle after the bank before it accessed address 511,")
    print("summary: so bank 0's counts are wraps from bank 3 (point 2047 to point 0); a paused access is one")
    print("summary: after which clk_core itself stopped, in a rate switch or a core reset")
    sys.exit(status)


if __name__ == "__main__":
    main()
