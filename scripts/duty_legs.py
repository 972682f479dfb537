#!/usr/bin/env python3
"""Rise-fall difference at the mux output of each leg, from duty_stages.tcl's stage files"""

import argparse
import sys

MUX_OUTPUT = "u_clock_mux.u_core_merge/Y"
LEGS = ("clk_hi", "clk_lo")


def distortions(path):
    """Each leg's rise-fall difference at the mux output in ps, by the timer"""
    pins = {}
    corner = None
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.split()
            if not fields:
                continue
            if fields[0] != "stage" or len(fields) < 8:
                raise SystemExit(f"duty-legs: FAIL: {path}:{number}: unparsed line")
            clock, corner, pin = fields[1], fields[2], fields[3]
            try:
                rise, fall = float(fields[6]), float(fields[7])
            except ValueError:
                raise SystemExit(f"duty-legs: FAIL: {path}:{number}: unparsed arrival")
            pins[(clock, pin)] = (rise, fall)
    result = {}
    for leg in LEGS:
        if (leg, leg) not in pins or (leg, MUX_OUTPUT) not in pins:
            raise SystemExit(f"duty-legs: FAIL: {path} lacks {leg}'s pin or mux output line")
        pin_rise, pin_fall = pins[(leg, leg)]
        out_rise, out_fall = pins[(leg, MUX_OUTPUT)]
        result[leg] = 1000 * ((out_rise - pin_rise) - (out_fall - pin_fall))
    return corner, result


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--trial", required=True)
    parser.add_argument("--stages", nargs="+", required=True)
    arguments = parser.parse_args()
    parts = []
    for path in arguments.stages:
        corner, values = distortions(path)
        parts += [f"{leg} {corner} {values[leg]:+.1f}" for leg in LEGS]
    print(f"duty-legs: {arguments.trial}: " + ", ".join(parts) + " ps (timer, mux output)")
    return 0


if __name__ == "__main__":
    sys.exit(main())
