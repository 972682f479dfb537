"""Clock mux cut of the final netlist."""

import argparse
import re
import sys
from collections import defaultdict
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from netlist import NetlistError, load  # noqa: E402

SEEDS = ("u_clock_mux.", "u_rate_control.", "u_core_reset_sync.")
NAMED_INPUTS = ("clk_hi", "clk_lo", "scan_clk", "test_mode", "core_rst_n", "rate_sel", "smp_valid", "scan_en")
NEEDED_INPUTS = ("clk_hi", "clk_lo", "scan_clk", "test_mode", "core_rst_n", "rate_sel")
OUTPUTS = ("rate_ack", "core_ready")
MUX_OUTPUT = ("u_clock_mux.u_core_merge", "Y")
PROBE_NETS = {
    "probe_leg_hi": "u_clock_mux.hi_enable",
    "probe_leg_lo": "u_clock_mux.lo_enable",
    "probe_restart": "u_rate_control.tracker_restart",
}
NEGATIVE = re.compile(r"sky130_fd_sc_hd__(nand\d|nor\d|inv|clkinv|clkinvlp)_\d+$")
POSITIVE = re.compile(r"sky130_fd_sc_hd__(buf|clkbuf|clkdlybuf4s\d+|dlygate4sd\d|dlymetal6s\d+s|sdlclkp|dlclkp)_\d+$")
PLAIN = re.compile(r"[A-Za-z_][A-Za-z0-9_$]*")


def verilog_name(name):
    return name if PLAIN.fullmatch(name) else f"\\{name} "


class Cut:
    """Instances of the mux, the rate controller, their fan-in and one leaf's clock path."""

    def __init__(self, netlist, leaf, leaf_pin):
        self.netlist = netlist
        self.instances = set()
        self.outside = defaultdict(list)
        self.problems = []
        self.pending = []
        for name in netlist.instances:
            if name.startswith(SEEDS):
                self.add(name)
        if not self.instances:
            raise NetlistError(f"no instance starts with {', '.join(SEEDS)}")
        self.add(leaf, only=leaf_pin)
        for port in OUTPUTS:
            if port not in netlist.ports:
                raise NetlistError(f"the netlist has no port {port}")
            self.pending.append((netlist.port_net(port), ("port", port)))
        self.run()

        # A stopped pin whose net the cut drives after all stays inside
        for net in list(self.outside):
            if self.netlist.drivers.get(net, ("port",))[0] in self.instances:
                del self.outside[net]

    def add(self, instance, only=None):
        """Take an instance in, with the cone of its inputs, or of one pin only."""
        if instance in self.instances:
            return
        if instance not in self.netlist.instances:
            raise NetlistError(f"the netlist has no instance {instance}")
        self.instances.add(instance)
        cell = self.netlist.cell_of(instance)
        for pin in sorted(cell.inputs):
            net = self.netlist.pin_net(instance, pin)
            if net is None:
                continue
            # A scan data input is a side input, whatever drives it: the
            # gated derivative's hold repair put buffers on scan paths
            # into the cut, whose cones reach registers far outside it
            stop = (only is not None and pin != only) or (cell.clock_gate and pin == "GATE") or pin == "SCD"
            if stop:
                self.outside[net].append((instance, pin))
            else:
                self.pending.append((net, (instance, pin)))

    def run(self):
        while self.pending:
            net, load = self.pending.pop()
            driver = self.netlist.drivers.get(net)
            if driver is None:
                self.problems.append(f"net {net} at {load[0]}/{load[1]} has no driver")
                continue
            instance, _ = driver
            if instance == "port":
                self.outside[net].append(load)
            elif instance in self.instances:
                continue
            elif self.netlist.cell_of(instance).sequential:
                self.outside[net].append(load)
            else:
                self.add(instance)

    def classify(self, leaf):
        """Sort the nets from outside into named inputs, gate enables and side inputs."""
        named, enables, side = [], [], []
        for net in sorted(self.outside):
            loads = self.outside[net]
            driver = self.netlist.drivers[net]
            if driver[0] == "port" and driver[1] in NAMED_INPUTS:
                named.append(net)
                continue
            pins = {(instance, pin) for instance, pin in loads}
            gate = all(self.netlist.cell_of(instance).clock_gate and pin == "GATE" for instance, pin in pins)
            scan = all(pin == "SCD" or instance == leaf for instance, pin in pins)
            if gate:
                enables.append(net)
            elif scan:
                side.append(net)
            else:
                where = ", ".join(f"{instance}/{pin}" for instance, pin in sorted(pins))
                source = "/".join(driver)
                self.problems.append(f"net {net} from {source} outside the cut reaches {where}")
        missing = [port for port in NEEDED_INPUTS if port not in named]
        if missing:
            self.problems.append(f"the cut reads none of {', '.join(missing)}")
        return named, enables, side


def write_cut(path, netlist, cut, module, leaf, leaf_pin, named, enables, side):
    driven = set()
    for instance in cut.instances:
        cell = netlist.cell_of(instance)
        for pin in cell.outputs:
            net = netlist.pin_net(instance, pin)
            if net is not None:
                driven.add(net)
    for net in enables + side:
        if net in driven:
            raise NetlistError(f"net {net} is driven inside the cut and from outside")
    ports = list(named)
    lines = [f"// Clock mux cut of {netlist.module}, written by scripts/cut_netlist.py", "",
             "`timescale 1ns / 1ps", ""]
    outputs = [port for port in OUTPUTS if netlist.port_net(port) in driven]
    port_list = ports + ["gate_enable", "side_data"] + outputs
    lines.append(f"module {module} (")
    lines.append(",\n".join(f"  {name}" for name in port_list))
    lines.append(");")
    for name in ports:
        lines.append(f"  input {name};")
    lines.append(f"  input [{max(len(enables), 1) - 1}:0] gate_enable;")
    lines.append(f"  input [{max(len(side), 1) - 1}:0] side_data;")
    for name in outputs:
        lines.append(f"  output {name};")
    lines.append("")

    # Declare the inner nets
    nets = set(driven) | set(cut.outside)
    for instance in cut.instances:
        for bits in netlist.instances[instance][1].values():
            nets.update(netlist.resolve(bit) for bit in bits)
    for net in sorted(nets - set(ports) - set(outputs)):
        lines.append(f"  wire {verilog_name(net)};")
    lines.append("")

    # Drive the nets from outside
    for index, net in enumerate(enables):
        lines.append(f"  assign {verilog_name(net)} = gate_enable[{index}];")
    for index, net in enumerate(side):
        lines.append(f"  assign {verilog_name(net)} = side_data[{index}];")
    lines.append("")

    # Name the probes
    lines.append(f"  wire probe_clk_core = {verilog_name(MUX_OUTPUT[0])}.{MUX_OUTPUT[1]};")
    lines.append(f"  wire probe_leaf_clock = {verilog_name(leaf)}.{leaf_pin};")
    for probe, net in PROBE_NETS.items():
        if net not in nets:
            raise NetlistError(f"the cut has no net {net}")
        lines.append(f"  wire {probe} = {verilog_name(net)};")
    lines.append("")

    # Keep the instances in netlist order
    for instance in netlist.instances:
        if instance not in cut.instances:
            continue
        cell_name, pins = netlist.instances[instance]
        connections = []
        for pin, bits in pins.items():
            if not bits:
                connections.append(f".{pin}()")
            elif len(bits) == 1:
                connections.append(f".{pin}({verilog_name(netlist.resolve(bits[0]))})")
            else:
                raise NetlistError(f"bus pin {pin} on {instance}")
        lines.append(f"  {cell_name} {verilog_name(instance)} (" + ",\n    ".join(connections) + ");")
    lines.append("")
    lines.append("endmodule")
    Path(path).write_text("\n".join(lines) + "\n")
    return port_list


# SDF

def sdf_unescape(text):
    return re.sub(r"\\(.)", r"\1", text)


def sdf_pin(text):
    """Split an SDF pin reference into (instance or None, pin)."""
    parts = re.split(r"(?<!\\)/", text)
    if len(parts) == 1:
        return None, sdf_unescape(parts[0])
    return sdf_unescape("/".join(parts[:-1])), parts[-1]


def sdf_blocks(text):
    """Give the header and the CELL blocks of an SDF file as text."""
    depth = 0
    start = None
    blocks = []
    header_end = None
    for match in re.finditer(r"\\.|[()]", text):
        symbol = match.group()
        if symbol == "(":
            depth += 1
            if depth == 2 and text.startswith("(CELL", match.start()) and \
                    text[match.start() + 5] in " \n\t(":
                start = match.start()
                if header_end is None:
                    header_end = start
        elif symbol == ")":
            depth -= 1
            if depth == 1 and start is not None:
                blocks.append(text[start:match.end()])
                start = None
    if depth != 0 or header_end is None:
        raise NetlistError("unbalanced or empty SDF")
    return text[:header_end], blocks


def delay_pair(text):
    """Give [(min, max) rise, (min, max) fall] from '(a::b) (c::d)', None where empty."""
    pairs = []
    for triple in re.findall(r"\(([^()]*)\)", text):
        if triple.strip() == "":
            pairs.append(None)
            continue
        values = triple.split(":")
        if len(values) != 3 or not values[0] or not values[2]:
            raise NetlistError(f"unexpected SDF value ({triple})")
        pairs.append((float(values[0]), float(values[2])))
    if len(pairs) != 2:
        raise NetlistError(f"expected a rise and a fall value in '{text.strip()}'")
    return pairs


def filter_sdf(source, target, cut, module, port_names):
    text = Path(source).read_text()
    header, blocks = sdf_blocks(text)
    header = re.sub(r'\(DESIGN "[^"]*"\)', f'(DESIGN "{module}")', header)
    kept = []
    counts = defaultdict(int)
    interconnects = {}
    iopaths = defaultdict(dict)
    widths = {}
    seen_instances = set()
    for block in blocks:
        instance_match = re.search(r"\(INSTANCE\s*([^()]*?)\s*\)", block)
        if instance_match is None:
            raise NetlistError("an SDF cell without INSTANCE")
        instance = sdf_unescape(instance_match.group(1))
        if instance == "":
            lines = []
            for line in block.splitlines():
                found = re.match(r"\s*\(INTERCONNECT\s+(\S+)\s+(\S+)\s+(.*)\)\s*$", line)
                if found is None and "INTERCONNECT" in line:
                    raise NetlistError(f"unparsed SDF line: {line.strip()}")
                if found is None:
                    lines.append(line.replace(f'"{cut.netlist.module}"', f'"{module}"'))
                    continue
                counts["interconnects"] += 1
                from_instance, from_pin = sdf_pin(found.group(1))
                to_instance, to_pin = sdf_pin(found.group(2))
                if to_instance is None and from_instance in cut.instances:
                    counts["interconnects to output ports dropped"] += 1
                    continue
                if to_instance not in cut.instances:
                    continue
                if from_instance is None:
                    keep = from_pin in port_names
                else:
                    keep = from_instance in cut.instances
                if not keep:
                    counts["interconnects from outside the cut dropped"] += 1
                    continue
                counts["interconnects kept"] += 1
                interconnects[(to_instance, to_pin)] = delay_pair(found.group(3))
                lines.append(line)
            kept.append("\n".join(lines))
            continue
        if instance not in cut.instances:
            continue
        seen_instances.add(instance)
        counts["cells kept"] += 1
        rows = defaultdict(int)
        for found in re.finditer(r"\(IOPATH\s+(\S+)\s+(\S+)\s+((?:\([^()]*\)\s*){2})\)", block):
            rows[(found.group(1), found.group(2))] += 1
            counts["empty IOPATH values"] += len(re.findall(r"\(\s*\)", found.group(3)))
            iopaths[instance][(found.group(1), found.group(2))] = delay_pair(found.group(3))
        repeated = [f"{pin_in}->{pin_out}" for (pin_in, pin_out), count in rows.items() if count > 1]
        if repeated:
            counts["cells with a repeated IOPATH"] += 1
            print(f"cut_netlist: {instance} repeats IOPATH {', '.join(repeated)}, the simulator takes the later row")
        for found in re.finditer(r"\(WIDTH \((posedge|negedge) (\S+)\) \(([^()]*)\)\)", block):
            values = found.group(3).split(":")
            widths[(instance, found.group(2), found.group(1))] = (float(values[0]), float(values[2]))
        kept.append(block)
    missing = cut.instances - seen_instances
    # Tie cells have no arcs, so they have no SDF cell
    timed = [name for name in missing if cut.netlist.cell_of(name).inputs]
    if timed:
        raise NetlistError(f"{len(timed)} instances of the cut have no SDF cell, as {sorted(timed)[0]}")
    Path(target).write_text(header + "\n".join(kept) + "\n)\n")
    return counts, interconnects, iopaths, widths


# Path delays from the SDF

def cell_sense(cell_name):
    if NEGATIVE.match(cell_name):
        return -1
    if POSITIVE.match(cell_name):
        return 1
    raise NetlistError(f"no sense known for {cell_name} on a clock path")


def clock_path(netlist, cut, port, target):
    """Give the path from a clock port to a target pin as wire and cell steps, port first."""
    steps = []
    instance, pin = target
    if pin in netlist.cell_of(instance).outputs:
        steps.append(("cell", instance, path_input(netlist, cut, instance, port), pin))
        pin = steps[-1][2]
    while True:
        steps.append(("wire", instance, pin))
        driver = netlist.drivers.get(netlist.pin_net(instance, pin))
        if driver is None:
            raise NetlistError(f"no driver for {instance}/{pin}")
        if driver[0] == "port":
            if driver[1] != port:
                raise NetlistError(f"the path to {target[0]}/{target[1]} starts at {driver[1]}, not {port}")
            return list(reversed(steps))
        source, output = driver
        if source not in cut.instances:
            raise NetlistError(f"{source} on the clock path is not in the cut")
        steps.append(("cell", source, path_input(netlist, cut, source, port), output))
        instance, pin = source, steps[-1][2]


def path_input(netlist, cut, instance, port):
    """Give the one input of a cell on a clock path that the port reaches."""
    cell = netlist.cell_of(instance)
    if cell.sequential:
        raise NetlistError(f"{instance} on the clock path is a register")
    if cell.clock_gate:
        return "CLK"
    choices = []
    for candidate in sorted(cell.inputs):
        upstream = netlist.pin_net(instance, candidate)
        if upstream is not None and reaches(netlist, upstream, port, cut):
            choices.append(candidate)
    if len(choices) != 1:
        raise NetlistError(f"{len(choices)} inputs of {instance} lead to {port}")
    return choices[0]


def reaches(netlist, net, port, cut, depth=0):
    if depth > 40:
        return False
    driver = netlist.drivers.get(net)
    if driver is None:
        return False
    if driver[0] == "port":
        return driver[1] == port
    if driver[0] not in cut.instances:
        return False
    cell = netlist.cell_of(driver[0])
    if cell.sequential:
        return False
    pins = ["CLK"] if cell.clock_gate else sorted(cell.inputs)
    return any(reaches(netlist, netlist.pin_net(driver[0], pin), port, cut, depth + 1)
               for pin in pins if netlist.pin_net(driver[0], pin) is not None)


def path_delay(netlist, path, interconnects, iopaths, edge, side):
    """Add the SDF delays along a path for a rising (0) or falling (1) edge at the port."""
    total = 0.0
    for step in path:
        if step[0] == "wire":
            _, instance, pin = step
            values = interconnects.get((instance, pin))
            if values is None:
                raise NetlistError(f"no INTERCONNECT to {instance}/{pin}")
        else:
            _, instance, pin_in, pin_out = step
            values = iopaths[instance].get((pin_in, pin_out))
            if values is None:
                raise NetlistError(f"no IOPATH {pin_in} {pin_out} on {instance}")
            if cell_sense(netlist.cell_of(instance).name) < 0:
                edge = 1 - edge
        if values[edge] is None:
            raise NetlistError(f"no {('rise', 'fall')[edge]} delay at {instance}/{step[-1]}")
        total += values[edge][side]
    return total, edge


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--leaf", required=True, help="leaf clock pin, INSTANCE/PIN")
    parser.add_argument("--module", default="mousebird_pca_cut")
    parser.add_argument("--output", required=True, help="Verilog of the cut")
    parser.add_argument("--sdf", nargs=3, action="append", default=[], metavar=("SDF", "CUT_SDF", "ARGS"),
                        help="filter an SDF to the cut and write the bench's plusargs for it")
    parser.add_argument("--sdf-side", choices=("min", "max"), action="append", default=[],
                        help="SDF values that the simulation takes, one per --sdf")
    args = parser.parse_args()
    if len(args.sdf_side) != len(args.sdf):
        parser.error("give one --sdf-side for each --sdf")

    try:
        netlist = load(args.netlist, args.liberty)
        leaf, leaf_pin = args.leaf.rsplit("/", 1)
        cut = Cut(netlist, leaf, leaf_pin)
        named, enables, side = cut.classify(leaf)
        if cut.problems:
            for problem in cut.problems:
                print(f"cut_netlist: {problem}")
            print(f"FAIL cut: {len(cut.problems)} problems")
            return 1
        ports = write_cut(args.output, netlist, cut, args.module, leaf, leaf_pin, named, enables, side)
        cells = defaultdict(int)
        for instance in cut.instances:
            cells[netlist.cell_of(instance).name] += 1
        print(f"cut_netlist: {len(cut.instances)} instances of {len(cells)} cells into {args.output}")
        print(f"cut_netlist: inputs {', '.join(named)}")
        for index, net in enumerate(enables):
            where = ", ".join(f"{instance}/{pin}" for instance, pin in cut.outside[net])
            print(f"cut_netlist: gate_enable[{index}] drives {net} (to {where})")
        for index, net in enumerate(side):
            driver = "/".join(netlist.drivers[net])
            where = ", ".join(f"{instance}/{pin}" for instance, pin in cut.outside[net])
            print(f"cut_netlist: side_data[{index}] drives {net} from {driver} (to {where})")

        # Filter each SDF and add the delays of the clock paths
        paths = {}
        for port in ("clk_hi", "clk_lo"):
            paths[(port, "mux")] = clock_path(netlist, cut, port, MUX_OUTPUT)
            paths[(port, "leaf")] = clock_path(netlist, cut, port, (leaf, leaf_pin))
        leaf_cell = netlist.cell_of(leaf)
        stages = sum(step[0] == "cell" for step in paths[("clk_hi", "leaf")])
        print(f"cut_netlist: leaf {leaf}/{leaf_pin} ({leaf_cell.name}), {stages} cells from clk_hi")
        for (source, target, plusargs), side_name in zip(args.sdf, args.sdf_side):
            column = 0 if side_name == "min" else 1
            counts, interconnects, iopaths, widths = filter_sdf(source, target, cut, args.module, ports)
            summary = ", ".join(f"{count} {what}" for what, count in sorted(counts.items()))
            print(f"cut_netlist: {target}: {summary}")
            words = [f"+sdf_side={side_name}", f"+sdf_empty_values={counts['empty IOPATH values']}"]
            for (port, end), path in sorted(paths.items()):
                words.append(f"+{port}_{end}_terms={len(path)}")
                for edge, edge_name in ((0, "rise"), (1, "fall")):
                    delay, out_edge = path_delay(netlist, path, interconnects, iopaths, edge, column)
                    if out_edge != edge:
                        raise NetlistError(f"the path from {port} to the {end} inverts")
                    words.append(f"+{port}_{end}_{edge_name}_fs={round(delay * 1e6)}")
                    print(f"cut_netlist: {side_name} SDF delay {port} to {end}, {edge_name}: {delay:.4f} ns")
            for edge, name in (("posedge", "high"), ("negedge", "low")):
                width = widths.get((leaf, leaf_pin, edge))
                if width is None:
                    raise NetlistError(f"no WIDTH check on {leaf}/{leaf_pin} in {source}")
                words.append(f"+leaf_width_{name}_fs={round(width[column] * 1e6)}")
                print(f"cut_netlist: leaf minimum {name} pulse {width[column]:.4f} ns")
            Path(plusargs).write_text(" ".join(words) + "\n")
    except (NetlistError, OSError, ValueError) as error:
        print(f"cut_netlist: {error}")
        print("FAIL cut")
        return 1
    print("PASS cut")
    return 0


if __name__ == "__main__":
    sys.exit(main())
