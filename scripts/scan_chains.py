"""Scan chains of a gate netlist."""

import argparse
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from netlist import NetlistError, clock_root, load  # noqa: E402

CHAINS = 16
CORE_CHAINS = 15
CORE_ROOT = "u_clock_mux.u_core_merge"
SYS_ROOT = "clk_sys"


def scan_steps(netlist, net, inverted):
    """Give the scan inputs and scan outputs that a net reaches through buffers."""
    ends, _ = netlist.follow(net, inverted)
    return [end for end in ends
            if (end[0] == "port" and end[1].startswith("scan_out["))
            or (end[0] != "port" and end[1] == "SCD")]


def trace_chain(netlist, chain, limit):
    """Give (flops, inverted) of one chain from scan_in to scan_out."""
    steps = scan_steps(netlist, netlist.port_net(f"scan_in[{chain}]"), False)
    flops = []
    while True:
        if len(steps) != 1:
            where = flops[-1] if flops else f"scan_in[{chain}]"
            found = ", ".join(f"{end[0]}/{end[1]}" for end in steps) or "nothing"
            raise NetlistError(f"chain {chain}: {where} reaches {found}, where one scan input is expected")
        instance, pin, inverted = steps[0]
        if instance == "port":
            if pin != f"scan_out[{chain}]":
                raise NetlistError(f"chain {chain} ends at {pin}")
            return flops, inverted
        flops.append(instance)
        if len(flops) > limit:
            raise NetlistError(f"chain {chain} runs past {limit} flops")
        cell = netlist.cell_of(instance)
        steps = []
        for output, flip in (("Q", False), ("Q_N", True)):
            if output in cell.outputs:
                net = netlist.pin_net(instance, output)
                if net is not None:
                    steps += scan_steps(netlist, net, inverted ^ flip)


def read_flow_report(path):
    lengths = {}
    for line in open(path):
        match = re.match(r"scan: chain\s+(\d+)\s+(\w+)\s+(\d+) flops", line)
        if match:
            lengths[int(match.group(1))] = int(match.group(3))
    if len(lengths) != CHAINS:
        raise NetlistError(f"{path} gives {len(lengths)} chains, where {CHAINS} are expected")
    return lengths


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--flow-report", help="the flow's chain report, which must agree")
    parser.add_argument("--plusargs", required=True, help="file to write the bench's plusargs to")
    args = parser.parse_args()

    print(f"scan: reading {args.netlist}", flush=True)
    try:
        netlist = load(args.netlist, args.liberty)
        scan_flops = {name for name, (cell, _) in netlist.instances.items()
                      if cell in netlist.cells and "SCD" in netlist.cells[cell].inputs}
        reported = read_flow_report(args.flow_report) if args.flow_report else None
    except (NetlistError, OSError) as error:
        print(f"FAIL scan chains: {error}")
        return 1

    problems = []
    plusargs = []
    seen = {}
    for chain in range(CHAINS):
        try:
            flops, inverted = trace_chain(netlist, chain, len(scan_flops))
        except (NetlistError, KeyError) as error:
            problems.append(str(error))
            continue
        roots = {clock_root(netlist, flop) for flop in flops}
        wanted = (CORE_ROOT if chain < CORE_CHAINS else SYS_ROOT, True)
        if roots != {wanted}:
            problems.append(f"chain {chain} is clocked from {sorted(map(str, roots))}, not only {wanted[0]}")
        for flop in flops:
            if flop in seen:
                problems.append(f"{flop} is on chains {seen[flop]} and {chain}")
            seen[flop] = chain
        if reported and reported[chain] != len(flops):
            problems.append(f"chain {chain}: {len(flops)} flops in the netlist, {reported[chain]} in the flow's report")
        print(f"scan: chain {chain:2} {len(flops):4} flops on {wanted[0]}{', inverting' if inverted else ''}", flush=True)
        plusargs += [f"+length{chain}={len(flops)}", f"+invert{chain}={int(inverted)}"]

    missing = sorted(scan_flops - set(seen))
    if missing:
        problems.append(f"{len(missing)} scan flops are on no chain, such as {', '.join(missing[:3])}")
    print(f"scan: {len(seen)} of {len(scan_flops)} scan flops on {CHAINS} chains", flush=True)
    for line in problems[:20]:
        print(f"scan: {line}")
    if problems:
        print(f"FAIL scan chains: {len(problems)} problems")
        return 1
    Path(args.plusargs).write_text("\n".join(plusargs) + "\n")
    print("PASS scan chains")
    return 0


if __name__ == "__main__":
    sys.exit(main())
