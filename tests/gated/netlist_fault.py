#!/usr/bin/env python3
"""Port clock gates without the extra edge, in a copy of a gate netlist."""

import argparse
import re
import sys

SRAMS = [f"{column}{bank}" for column in "iq" for bank in range(4)]
GATES = {0: "u_write_gate", 1: "u_read_gate"}


def pin_net(block, pin):
    found = re.search(r"\." + pin + r"\s*\(\s*((?:\\\S+\s*|[^()\s])+?)\s*\)", block)
    return found[1].strip() if found else None


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("output")
    args = parser.parse_args()
    text = open(args.netlist).read()

    # Find each port's chip select on its macro
    selects = {}
    for sram in SRAMS:
        name = re.escape(f"\\u_averager.u_sram_{sram}.u_macro ")
        macro = re.search(r"sky130_sram_\w+\s+" + name + r"\s*\((.*?)\);", text, re.S)
        if not macro:
            sys.exit(f"netlist_fault.py: no macro u_averager.u_sram_{sram}.u_macro in {args.netlist}")
        for port in GATES:
            net = pin_net(macro[1], f"csb{port}")
            if not net:
                sys.exit(f"netlist_fault.py: u_averager.u_sram_{sram}.u_macro has no csb{port} net")
            selects[sram, port] = net

    # Enable each gate with the inverse of its port's chip select alone
    wires = []
    added = []
    for (sram, port), select in selects.items():
        name = re.escape(f"\\u_averager.u_sram_{sram}.{GATES[port]}.u_cell ")
        pattern = re.compile(r"(sky130_fd_sc_hd__sdlclkp_\d+\s+" + name + r"\s*\()(.*?)(\);)", re.S)
        cell = pattern.search(text)
        if not cell or not pin_net(cell[2], "GATE"):
            sys.exit(f"netlist_fault.py: no gate cell u_averager.u_sram_{sram}.{GATES[port]}.u_cell with a GATE pin")
        wire = f"dr16_fault_{sram}_{port}"
        body = re.sub(r"\.GATE\s*\((?:\\\S+\s*|[^()\s])+?\s*\)", f".GATE({wire})", cell[2])
        text = text[:cell.start(2)] + body + text[cell.end(2):]
        wires.append(f"  wire {wire};\n")
        added.append(f"  sky130_fd_sc_hd__inv_1 {wire}_inv (.A({select} ), .Y({wire}));\n")

    # Declare the new wires after the module's header and add the inverters at its end
    place = text.index("u_averager.u_sram_i0.u_macro ")
    header = text.index(");", text.rfind("\nmodule ", 0, place)) + 2
    end = text.index("endmodule", place)
    text = text[:header] + "\n" + "".join(wires) + text[header:end] + "".join(added) + text[end:]
    with open(args.output, "w") as handle:
        handle.write(text)
    print(f"netlist_fault.py: {len(added)} gates enabled by their port's chip select alone in {args.output}")


if __name__ == "__main__":
    main()
