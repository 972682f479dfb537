"""Pass-through register stages in a gate netlist."""

import argparse
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from netlist import NetlistError, clock_root, load  # noqa: E402

WIDTH = 72
CLOCK = "clk_sys"


def data_pin_of(netlist, instance, pin, inverted):
    """Give (flop, inverted) where a load is a flop's functional data pin, else None.

    A scan flop's D pin counts, and so does the A0 pin of a scan mux whose
    select comes from scan_en, followed on to the flop behind it."""
    cell = netlist.cell_of(instance)
    if cell.sequential and pin == "D":
        return instance, inverted
    if cell.name.startswith("sky130_fd_sc_hd__mux2") and pin == "A0":
        select = netlist.source(netlist.pin_net(instance, "S"))
        if select[:2] != ("port", "scan_en") or select[2]:
            return None
        output = "Y" if "Y" in cell.outputs else "X"
        inverted ^= output == "Y"
        ends, _ = netlist.follow(netlist.pin_net(instance, output), inverted)
        if len(ends) == 1 and ends[0][0] != "port":
            return data_pin_of(netlist, *ends[0])
    return None


def is_scan_load(netlist, instance, pin):
    if instance == "port":
        return pin.startswith("scan_out[")
    return pin == "SCD" and netlist.cell_of(instance).sequential


def stage_outputs(netlist, flop):
    """Give the functional loads of a flop's outputs as (instance, pin, inverted)."""
    cell = netlist.cell_of(flop)
    loads = []
    for output, inverted in (("Q", False), ("Q_N", True)):
        if output in cell.outputs:
            net = netlist.pin_net(flop, output)
            if net is not None:
                ends, _ = netlist.follow(net, inverted)
                loads += [end for end in ends if not is_scan_load(netlist, end[0], end[1])]
    return loads


def check_flop(netlist, flop, problems, bit, stage):
    cell = netlist.cell_of(flop)
    root, rising = clock_root(netlist, flop)
    if root != CLOCK or not rising:
        problems.append(f"bit {bit}: stage {stage} {flop} is clocked from {root} "
                        f"({'rising' if rising else 'falling'} edge), not from {CLOCK}")
    if "DE" in cell.inputs:
        problems.append(f"bit {bit}: stage {stage} {flop} ({cell.name}) has a data enable")


def trace_bit(netlist, bit, problems):
    """Trace pt_in[bit] to pt_out[bit]; give the two stage flops or None."""
    start = netlist.port_net(f"pt_in[{bit}]")
    ends, _ = netlist.follow(start)
    flops = []
    for end in ends:
        stage = data_pin_of(netlist, *end) if end[0] != "port" else None
        if stage is None:
            problems.append(f"bit {bit}: pt_in reaches {end[0]}/{end[1]}, which is no flop data pin")
        else:
            flops.append(stage)
    if len(flops) != 1:
        problems.append(f"bit {bit}: pt_in reaches {len(flops)} flops, where one is expected")
        return None
    first, inverted = flops[0]
    if inverted:
        problems.append(f"bit {bit}: pt_in reaches {first} inverted")
    check_flop(netlist, first, problems, bit, 1)

    ends = stage_outputs(netlist, first)
    seconds = []
    for end in ends:
        stage = data_pin_of(netlist, *end) if end[0] != "port" else None
        if stage is None:
            problems.append(f"bit {bit}: stage 1 {first} also reaches {end[0]}/{end[1]}")
        else:
            seconds.append(stage)
    if len(seconds) != 1:
        problems.append(f"bit {bit}: stage 1 {first} reaches {len(seconds)} flops, where one is expected")
        return None
    second, inverted = seconds[0]
    if inverted:
        problems.append(f"bit {bit}: stage 1 reaches {second} inverted")
    check_flop(netlist, second, problems, bit, 2)

    ends = stage_outputs(netlist, second)
    outputs = [end for end in ends if end[0] == "port"]
    others = [end for end in ends if end[0] != "port"]
    for end in others:
        problems.append(f"bit {bit}: stage 2 {second} also reaches {end[0]}/{end[1]}")
    if [(end[1], end[2]) for end in outputs] != [(f"pt_out[{bit}]", False)]:
        names = ", ".join(f"{end[1]}{' inverted' if end[2] else ''}" for end in outputs) or "no port"
        problems.append(f"bit {bit}: stage 2 {second} drives {names}, where pt_out[{bit}] is expected")
        return None
    return first, second


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--liberty", nargs="+", required=True)
    args = parser.parse_args()

    print(f"passthrough: reading {args.netlist}", flush=True)
    try:
        netlist = load(args.netlist, args.liberty)
    except NetlistError as error:
        print(f"FAIL passthrough: {error}")
        return 1
    print(f"passthrough: {len(netlist.instances)} instances", flush=True)

    problems = []
    stages = {}
    for bit in range(WIDTH):
        try:
            found = trace_bit(netlist, bit, problems)
        except (NetlistError, KeyError) as error:
            problems.append(f"bit {bit}: can't be traced ({error})")
            continue
        if found:
            stages[bit] = found
    used = [flop for pair in stages.values() for flop in pair]
    if len(set(used)) != len(used):
        problems.append("a stage flop serves more than one bit")

    for bit in (0, WIDTH - 1):
        if bit in stages:
            print(f"passthrough: pt_in[{bit}] -> {stages[bit][0]} -> {stages[bit][1]} -> pt_out[{bit}]")
    print(f"passthrough: {len(stages)} of {WIDTH} bits pass exactly two {CLOCK} register stages", flush=True)
    for line in problems[:20]:
        print(f"passthrough: {line}")
    if problems or len(stages) != WIDTH:
        print(f"FAIL passthrough: {len(problems)} problems")
        return 1
    print("PASS passthrough")
    return 0


if __name__ == "__main__":
    sys.exit(main())
