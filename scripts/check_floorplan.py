#!/usr/bin/env python3
"""Floorplan and scan check of a placed mousebird_pca layout."""

import argparse
import os
import re
import sys
from collections import defaultdict

UTILIZATION_TARGET = 46.0
UTILIZATION_TOLERANCE = 1.0
ASPECT_TARGET = 1.4
ASPECT_TOLERANCE = 0.02
CHAIN_COUNT = 16
CHAIN_LIMIT = 400
CORE_CHAINS = 15
CORE_ROOT = "u_clock_mux.u_core_merge"
SYS_ROOT = "clk_sys"
SRAM_MASTER = "sky130_sram_2kbyte_1rw1r_32x512_8"
ROUTING_LAYERS = ["met1", "met2", "met3", "met4"]
SCAN_FLOP = re.compile(r"^sky130_fd_sc_hd__s(df|edf)")
PLAIN_FLOP = re.compile(r"^sky130_fd_sc_hd__(df|edf)")
PASS_CELL = re.compile(r"^sky130_fd_sc_hd__(clk)?(buf|inv|dlygate|dlymetal|clkdlybuf|bufinv)")
CLOCK_GATE = re.compile(r"^sky130_fd_sc_hd__s?dlclkp")
FIRST_STAGE = re.compile(r"_sync\.(stage|chain)_q\[0\]")


def plain(name):
    return name.replace("\\", "")


def read_config(path):
    values = {}
    with open(path) as handle:
        for line in handle:
            match = re.match(r"^\s*(?:export\s+)?(\w+)\s*[:?]?=\s*(.*?)\s*$", line)
            if match:
                values[match.group(1)] = match.group(2)
    return values


def read_lefs(paths):
    """Give {master: (width, height, class, {pin: direction})}."""
    masters = {}
    for path in paths:
        name = None
        pin = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    name = words[1]
                    masters[name] = [0.0, 0.0, "", {}]
                elif name and words[0] == "END" and len(words) > 1 and words[1] == name:
                    name = None
                elif name and words[0] == "SIZE":
                    masters[name][0] = float(words[1])
                    masters[name][1] = float(words[3])
                elif name and words[0] == "CLASS" and pin is None:
                    masters[name][2] = " ".join(words[1:]).rstrip(" ;")
                elif name and words[0] == "PIN":
                    pin = words[1]
                    masters[name][3][pin] = "INPUT"
                elif name and pin and words[0] == "DIRECTION":
                    masters[name][3][pin] = words[1]
                elif name and pin and words[0] == "END" and len(words) > 1 and words[1] == pin:
                    pin = None
    return masters


SECTIONS = {"COMPONENTS", "PINS", "NETS", "SPECIALNETS", "BLOCKAGES", "VIAS", "GROUPS",
            "REGIONS", "PROPERTYDEFINITIONS", "NONDEFAULTRULES", "FILLS", "STYLES"}


def read_def(path):
    design = {
        "units": 1000.0, "die": None, "rows": [], "components": {}, "pins": {},
        "soft": [], "nets": {}, "wire_layers": set(),
    }
    with open(path) as handle:
        text = handle.read()
    tokens = re.findall(r"\(|\)|;|[^\s();]+", text)
    index = 0
    section = None
    count = len(tokens)

    def statement():
        nonlocal index
        start = index
        while index < count and tokens[index] != ";":
            index += 1
        words = tokens[start:index]
        index += 1
        return words

    while index < count:
        word = tokens[index]
        if section is None:
            if word in SECTIONS:
                section = word
                statement()
                continue
            words = statement()
            if not words:
                continue
            if words[0] == "UNITS":
                design["units"] = float(words[3])
            elif words[0] == "DIEAREA":
                numbers = [float(w) for w in words if re.match(r"^-?\d", w)]
                design["die"] = (min(numbers[0::2]), min(numbers[1::2]), max(numbers[0::2]), max(numbers[1::2]))
            elif words[0] == "ROW":
                site = words[2]
                x, y = float(words[3]), float(words[4])
                number_x, number_y = int(words[7]), int(words[9])
                step_x = float(words[11])
                design["rows"].append((site, x, y, number_x, number_y, step_x))
            continue
        if word == "END" and index + 1 < count and tokens[index + 1] == section:
            index += 2
            section = None
            continue
        words = statement()
        if not words or words[0] != "-":
            continue
        if section == "COMPONENTS":
            name, master = words[1], words[2]
            place = None
            if "PLACED" in words or "FIXED" in words or "COVER" in words:
                at = next(i for i, w in enumerate(words) if w in ("PLACED", "FIXED", "COVER"))
                place = (float(words[at + 2]), float(words[at + 3]), words[at + 5])
            design["components"][name] = (master, place)
        elif section == "PINS":
            name = words[1]
            layer = None
            place = None
            for i, w in enumerate(words):
                if w == "LAYER":
                    layer = words[i + 1]
                elif w in ("PLACED", "FIXED"):
                    place = (float(words[i + 2]), float(words[i + 3]))
            use = words[words.index("USE") + 1] if "USE" in words else "SIGNAL"
            if use not in ("POWER", "GROUND"):
                design["pins"][name] = (layer, place)
        elif section == "BLOCKAGES":
            if len(words) > 1 and words[1] == "PLACEMENT" and "+" in words and "SOFT" in words:
                numbers = [float(w) for w in words[words.index("RECT"):] if re.match(r"^-?\d", w)]
                design["soft"].append(tuple(numbers[:4]))
        elif section == "NETS":
            name = words[1]
            members = []
            i = 2
            while i < len(words) and words[i] == "(":
                members.append((words[i + 1], words[i + 2]))
                i += 4
            design["nets"][name] = members
            for i, w in enumerate(words):
                if w in ("ROUTED", "NEW", "FIXED", "COVER") and i + 1 < len(words):
                    design["wire_layers"].add(words[i + 1])
    return design


def read_netlist_area(path, masters):
    area = 0.0
    cells = 0
    pattern = re.compile(r"^\s*(sky130_\w+)\s+\S")
    with open(path) as handle:
        for line in handle:
            match = pattern.match(line)
            if match and match.group(1) in masters:
                width, height = masters[match.group(1)][:2]
                area += width * height
                cells += 1
    return cells, area


class Checker:
    def __init__(self):
        self.failures = 0

    def item(self, name, ok, text):
        print(f"check_floorplan: {'pass' if ok else 'FAIL'} {name}: {text}", flush=True)
        if not ok:
            self.failures += 1


def edge_of(place, die, slack=1.0):
    x, y = place
    if abs(x - die[0]) <= slack:
        return "west"
    if abs(x - die[2]) <= slack:
        return "east"
    if abs(y - die[1]) <= slack:
        return "south"
    if abs(y - die[3]) <= slack:
        return "north"
    return "inside"


def main():
    root = os.path.abspath(os.path.join(os.path.dirname(__file__), ".."))
    flow_home = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
    pdk_root = os.environ.get("PDK_ROOT", "/opt/pdk")
    parser = argparse.ArgumentParser(
        description=__doc__,
        epilog="A copy of the DEF with one SRAM of the first row turned to FS "
               "(sed 's/\\(u_sram_i0.u_macro sky130_sram_\\S* + FIXED ( [0-9]* [0-9]* )\\) N/\\1 FS/') "
               "fails the orientation item.")
    parser.add_argument("--def", dest="def_path", default=os.path.join(root, "build/flow/stages/3_place.def"))
    parser.add_argument("--netlist", default=os.path.join(root, "build/flow/synth/mousebird_pca.v"))
    parser.add_argument("--config", default=os.path.join(root, "flow/config.mk"))
    parser.add_argument("--lef", action="append", default=None)
    parser.add_argument("--utilization-target", type=float, default=UTILIZATION_TARGET,
                        help="the outline's utilization in percent at the floorplan")
    parser.add_argument("--aspect-target", type=float, default=ASPECT_TARGET)
    parser.add_argument("--east-strip", action="store_true",
                        help="judge that the readout port's and the Q read data's registers lie east of the Q column")
    parser.add_argument("--set", action="append", default=[], metavar="NAME=VALUE",
                        help="a setting as make resolves it, in place of the configuration file's")
    args = parser.parse_args()
    lefs = args.lef or [
        os.path.join(flow_home, "platforms/sky130hd/lef/sky130_fd_sc_hd_merged.lef"),
        os.path.join(pdk_root, f"sky130A/libs.ref/sky130_sram_macros/lef/{SRAM_MASTER}.lef"),
    ]
    for path in [args.def_path, args.netlist, args.config] + lefs:
        if not os.path.isfile(path):
            print(f"check_floorplan: FAIL missing file {path}")
            return 1

    print(f"check_floorplan: reading {args.def_path}", flush=True)
    config = read_config(args.config)
    for setting in args.set:
        name, separator, value = setting.partition("=")
        if not separator or not name:
            print(f"check_floorplan: FAIL unreadable setting {setting!r}")
            return 1
        config[name] = value
    masters = read_lefs(lefs)
    design = read_def(args.def_path)
    units = design["units"]
    check = Checker()

    if design["die"] is None or not design["rows"] or not design["components"] or not design["nets"]:
        print("check_floorplan: FAIL the DEF lacks its die area, rows, components or nets")
        return 1
    die = tuple(v / units for v in design["die"])

    # Core from the rows
    row_boxes = []
    for site, x, y, number_x, number_y, step_x in design["rows"]:
        row_boxes.append((x / units, y / units, (x + number_x * step_x) / units))
    row_height = masters.get("sky130_fd_sc_hd__fill_1", [0.46, 2.72])[1]
    core = (min(b[0] for b in row_boxes), min(b[1] for b in row_boxes),
            max(b[2] for b in row_boxes), max(b[1] for b in row_boxes) + row_height)
    core_width = core[2] - core[0]
    core_height = core[3] - core[1]

    # Utilization at the floorplan
    cells, area = read_netlist_area(args.netlist, masters)
    utilization = 100.0 * area / (core_width * core_height)
    check.item("utilization", abs(utilization - args.utilization_target) <= UTILIZATION_TOLERANCE,
               f"{utilization:.2f}% of the core {core_width:.2f} x {core_height:.2f} um by the "
               f"{cells} cells and macros of the netlist ({area:.0f} um2), target {args.utilization_target}%")
    aspect = core_width / core_height
    check.item("aspect", abs(aspect / args.aspect_target - 1) <= ASPECT_TOLERANCE,
               f"core width over height {aspect:.4f}, target {args.aspect_target} +-{100 * ASPECT_TOLERANCE:.0f}%")

    # Placed area, for the record
    placed_area = 0.0
    for name, (master, place) in design["components"].items():
        if master in masters and not masters[master][2].startswith("CORE WELLTAP"):
            placed_area += masters[master][0] * masters[master][1]
    print(f"check_floorplan: note placed utilization {100 * placed_area / (core_width * core_height):.2f}% "
          f"with scan flops, buffers and all but taps", flush=True)

    # SRAM columns, rows and orientation
    srams = {n: c for n, c in design["components"].items() if c[0] == SRAM_MASTER}
    sram_width, sram_height = masters[SRAM_MASTER][:2]
    west = sorted((c[1][1] / units, c[1][0] / units, c[1][2], plain(n)) for n, c in srams.items() if "u_sram_i" in n and c[1])
    east = sorted((c[1][1] / units, c[1][0] / units, c[1][2], plain(n)) for n, c in srams.items() if "u_sram_q" in n and c[1])
    check.item("sram_count", len(west) == 4 and len(east) == 4,
               f"{len(west)} I banks in the west column and {len(east)} Q banks in the east, of {len(srams)} SRAMs")
    if len(west) == 4 and len(east) == 4:
        west_x = {round(s[1], 3) for s in west}
        east_x = {round(s[1], 3) for s in east}
        check.item("sram_columns", len(west_x) == 1 and len(east_x) == 1 and min(east_x) > max(west_x),
                   f"west column at x {sorted(west_x)}, east column at x {sorted(east_x)} um")
        reference = float(config.get("SRAM_REFERENCE_WIDTH", "2855"))
        column_x = float(config.get("SRAM_COLUMN_X", "740"))
        expected_x = core[0] + column_x * core_width / reference
        check.item("sram_column_x", abs(min(west_x) - expected_x) <= 2.0,
                   f"west column at x {min(west_x):.2f} um, {column_x} of {reference} um scaled to the core gives {expected_x:.2f}")
        channel = min(east_x) - max(west_x) - sram_width
        target_channel = float(config.get("SRAM_CHANNEL", "120"))
        check.item("sram_channel", abs(channel - target_channel) <= 2.0,
                   f"central channel {channel:.2f} um, set to {target_channel}")
        target_gap = float(config.get("SRAM_ROW_GAP", "60"))
        gaps = [round(column[i + 1][0] - column[i][0] - sram_height, 2) for column in (west, east) for i in range(3)]
        check.item("sram_rows", all(abs(g - target_gap) <= 10.0 for g in gaps) and
                   all(abs(w[0] - e[0]) < 0.01 for w, e in zip(west, east)),
                   f"row gaps {gaps} um, set to {target_gap}, rows level across the columns")
        flipped = [[s[2] in ("FS", "S") for s in column] for column in (west, east)]
        alternate = all(column[i] != column[i + 1] for column in flipped for i in range(3))
        check.item("sram_orientation", alternate and flipped[0] == flipped[1],
                   "rows bottom to top " + ", ".join(f"{w[2]}/{e[2]}" for w, e in zip(west, east)) +
                   ": alternate rows mirrored, so each row gap holds the data pins of both its SRAMs")

        # Keep-outs: the halo free of cells, soft blockages over the row gaps
        halo = float(config.get("SRAM_HALO", "5"))
        boxes = [(s[1] - halo + 0.01, s[0] - halo + 0.01, s[1] + sram_width + halo - 0.01,
                  s[0] + sram_height + halo - 0.01) for s in west + east]
        intruders = []
        for name, (master, place) in design["components"].items():
            if master == SRAM_MASTER or place is None or master not in masters:
                continue
            x, y = place[0] / units, place[1] / units
            width, height = masters[master][:2]
            for box in boxes:
                if x < box[2] and x + width > box[0] and y < box[3] and y + height > box[1]:
                    intruders.append(plain(name))
                    break
        check.item("sram_halo", not intruders,
                   f"{len(intruders)} cells within {halo} um of an SRAM" +
                   (f", such as {', '.join(intruders[:3])}" if intruders else ""))
        soft = [tuple(v / units for v in box) for box in design["soft"]]
        uncovered = []
        for column in (west, east):
            for lower, upper in zip(column, column[1:]):
                gap = (lower[1], lower[0] + sram_height + halo, lower[1] + sram_width, upper[0] - halo)
                if not any(b[0] <= gap[0] + 1 and b[1] <= gap[1] + 1 and b[2] >= gap[2] - 1 and b[3] >= gap[3] - 1
                           for b in soft):
                    uncovered.append(f"{lower[3]}/{upper[3]}")
        check.item("sram_blockages", not uncovered,
                   f"{len(soft)} soft placement blockages, {6 - len(uncovered)} of 6 row gaps covered" +
                   (f", open: {', '.join(uncovered)}" if uncovered else ""))

    # Pin edges by group
    pins = {plain(n): p for n, p in design["pins"].items()}
    missing = [n for n, p in pins.items() if p[1] is None]
    check.item("pins_placed", not missing and pins, f"{len(pins)} ports, {len(missing)} without a place")

    def group(patterns):
        return {n: p for n, p in pins.items() if any(re.fullmatch(pattern, n) for pattern in patterns) and p[1]}

    def edges(members):
        return {n: edge_of((p[1][0] / units, p[1][1] / units), die) for n, p in members.items()}

    clocks = group([r"clk_hi", r"clk_lo", r"scan_clk", r"clk_sys"])
    clock_y = [p[1][1] / units for p in clocks.values()]
    middle = (die[1] + die[3]) / 2
    ok = len(clocks) == 4 and set(edges(clocks).values()) == {"west"} and \
        max(clock_y) - min(clock_y) <= 30.0 and abs(sum(clock_y) / 4 - middle) <= 0.05 * (die[3] - die[1])
    check.item("pins_clocks", ok, f"{len(clocks)} clock pins on {sorted(set(edges(clocks).values()))}, "
               f"y {min(clock_y, default=0):.1f} to {max(clock_y, default=0):.1f} um, mid-height {middle:.1f}")
    samples = group([r"smp_valid", r"smp_data\[\d+\]"])
    sample_y = [p[1][1] / units for p in samples.values()]
    below = sum(1 for y in sample_y if clock_y and y < min(clock_y))
    above = sum(1 for y in sample_y if clock_y and y > max(clock_y))
    check.item("pins_samples", len(samples) == 83 and set(edges(samples).values()) == {"west"} and
               below and above and below + above == len(samples),
               f"{len(samples)} sample pins on {sorted(set(edges(samples).values()))}, {below} south and {above} north of the clocks")
    control = group([r"core_rst_n", r"sys_rst_n", r"rate_sel", r"rate_ack", r"core_ready", r"test_mode",
                     r"scan_en", r"scan_in\[\d+\]", r"scan_out\[\d+\]"])
    check.item("pins_control", len(control) == 39 and set(edges(control).values()) == {"west"},
               f"{len(control)} reset, rate, test and scan pins on {sorted(set(edges(control).values()))}")
    readout = group([r"rd_valid", r"rd_last", r"rd_ready", r"rd_data\[\d+\]"])
    check.item("pins_readout", len(readout) == 67 and set(edges(readout).values()) == {"east"},
               f"{len(readout)} readout pins on {sorted(set(edges(readout).values()))}")
    if len(west) == 4 and len(east) == 4:
        channel_box = (max(s[1] for s in west) + sram_width, min(s[1] for s in east))
    else:
        channel_box = (die[0], die[2])
    for name, side in (("pt_in", "south"), ("pt_out", "north")):
        bus = group([name + r"\[\d+\]"])
        xs = [p[1][0] / units for p in bus.values()]
        inside = all(channel_box[0] <= x <= channel_box[1] for x in xs)
        check.item(f"pins_{name}", len(bus) == 72 and set(edges(bus).values()) == {side} and inside,
                   f"{len(bus)} pins on {sorted(set(edges(bus).values()))}, x {min(xs, default=0):.1f} to "
                   f"{max(xs, default=0):.1f} um, channel {channel_box[0]:.1f} to {channel_box[1]:.1f}")

    # East strip: the readout port's registers stay east of the Q column;
    # the Q banks' read-data registers east of the channel are counted for
    # the record (a region that held them there cost 0.84 ns of placed
    # setup slack on the compact derivative, and was dropped)
    if len(east) == 4 and args.east_strip:
        east_left = min(s[1] for s in east)
        east_edge = east_left + sram_width

        def count(pattern, edge):
            members = [c[1] for n, c in design["components"].items()
                       if pattern.match(plain(n)) and c[1] and (PLAIN_FLOP.match(c[0]) or SCAN_FLOP.match(c[0]))]
            return sum(1 for place in members if place[0] / units >= edge), len(members)
        inside, total = count(re.compile(r"^u_async_fifo\.rd_(data|last|valid)"), east_edge)
        check.item("east_strip", total > 0 and inside == total,
                   f"{inside} of {total} readout port registers east of the Q column (x {east_edge:.1f} um)")
        inside, total = count(re.compile(r"^u_averager\.u_sram_q\d\."), east_left)
        print(f"check_floorplan: note {inside} of {total} Q read-data registers east of the channel "
              f"(x {east_left:.1f} um), in the Q column's row gaps or the east strip", flush=True)

    # Routing layers
    top = config.get("MAX_ROUTING_LAYER", "")
    pin_layers = {p[0] for p in pins.values() if p[0]}
    wire_layers = design["wire_layers"]
    check.item("routing_layers", top == "met4" and pin_layers <= set(ROUTING_LAYERS) and wire_layers <= set(ROUTING_LAYERS),
               f"MAX_ROUTING_LAYER {top or 'unset'}, pins on {sorted(pin_layers)}, signal wires on {sorted(wire_layers) or 'none yet'}")

    # Connectivity for the chains
    components = design["components"]
    net_of = {}
    loads = defaultdict(list)
    drivers = {}
    port_nets = {}
    for net, members in design["nets"].items():
        for inst, pin in members:
            if inst == "PIN":
                port_nets[plain(pin)] = net
                continue
            net_of[(inst, pin)] = net
            master = components.get(inst, ("", None))[0]
            direction = masters.get(master, [0, 0, "", {}])[3].get(pin, "INPUT")
            if direction == "OUTPUT":
                drivers[net] = (inst, pin)
            else:
                loads[net].append((inst, pin))

    def master_of(inst):
        return components[inst][0]

    def follow(net):
        """The loads of a net, seen through buffers and inverters."""
        found = []
        stack = [net]
        seen = set()
        while stack:
            current = stack.pop()
            if current in seen:
                continue
            seen.add(current)
            for inst, pin in loads.get(current, []):
                if PASS_CELL.match(master_of(inst)) and pin == "A":
                    for out in ("X", "Y"):
                        if (inst, out) in net_of:
                            stack.append(net_of[(inst, out)])
                else:
                    found.append((inst, pin))
        return found, seen

    def source(net):
        """The driver of a net, seen back through buffers and inverters."""
        for _ in range(200):
            if net in drivers:
                inst, pin = drivers[net]
                if PASS_CELL.match(master_of(inst)) and ("A" in masters[master_of(inst)][3]):
                    net = net_of.get((inst, "A"))
                    if net is None:
                        return ("", "")
                    continue
                return (inst, pin)
            for port, port_net in port_nets.items():
                if port_net == net:
                    return ("PIN", port)
            return ("", "")
        return ("", "")

    root_cache = {}

    def clock_root(inst):
        pin = "CLK" if (inst, "CLK") in net_of else "CLK_N"
        net = net_of.get((inst, pin))
        for _ in range(200):
            if net is None:
                return ""
            if net in root_cache:
                return root_cache[net]
            if net in drivers:
                driver, out = drivers[net]
                master = master_of(driver)
                if PASS_CELL.match(master) or CLOCK_GATE.match(master):
                    net = net_of.get((driver, "CLK" if CLOCK_GATE.match(master) else "A"))
                    continue
                return plain(driver)
            for port, port_net in port_nets.items():
                if port_net == net:
                    return port
            return ""
        return ""

    scan_flops = {n for n, c in components.items() if SCAN_FLOP.match(c[0])}
    plain_flops = {n for n, c in components.items() if PLAIN_FLOP.match(c[0]) and not SCAN_FLOP.match(c[0])}
    outside = sorted(plain(n) for n in plain_flops if not plain(n).startswith("u_clock_mux."))
    check.item("scan_flops", not outside and scan_flops,
               f"{len(scan_flops)} scan flops, {len(plain_flops)} unscanned flops of the clock mux legs" +
               (f", and {len(outside)} unscanned elsewhere, such as {', '.join(outside[:3])}" if outside else ""))

    scan_en_loads, _ = follow(port_nets.get("scan_en", ""))
    scan_en_pins = {(inst, pin) for inst, pin in scan_en_loads}
    unenabled = [plain(n) for n in scan_flops if (n, "SCE") not in scan_en_pins]
    check.item("scan_enable", not unenabled,
               f"{len(scan_flops) - len(unenabled)} of {len(scan_flops)} scan enables on scan_en" +
               (f", such as {', '.join(unenabled[:3])}" if unenabled else ""))

    # Trace each chain from scan_in to scan_out
    on_chain = defaultdict(int)
    problems = []
    lengths = []
    for chain in range(CHAIN_COUNT):
        start = port_nets.get(f"scan_in[{chain}]")
        end_port = f"scan_out[{chain}]"
        members = []
        net = start
        ended = False
        while net is not None and len(members) <= len(scan_flops):
            found, seen = follow(net)
            if port_nets.get(end_port) in seen:
                ended = True
                break
            steps = [inst for inst, pin in found if pin == "SCD" and inst in scan_flops]
            if len(steps) != 1:
                problems.append(f"chain {chain} forks or stops after {len(members)} flops ({len(steps)} scan inputs)")
                break
            members.append(steps[0])
            net = net_of.get((steps[0], "Q"))
        if not ended:
            if not problems or not problems[-1].startswith(f"chain {chain} "):
                problems.append(f"chain {chain} does not reach {end_port}")
            lengths.append(len(members))
            continue
        for inst in members:
            on_chain[inst] += 1
        roots = {clock_root(inst) for inst in members}
        expected = CORE_ROOT if chain < CORE_CHAINS else SYS_ROOT
        if roots != {expected}:
            problems.append(f"chain {chain} is clocked from {sorted(roots)}, not {expected} alone")
        if len(members) > CHAIN_LIMIT or not members:
            problems.append(f"chain {chain} holds {len(members)} flops")
        if members:
            last = members[-1]
            driver = source(net_of.get((last, "D"), ""))
            foreign = driver[0] in components and PLAIN_FLOP.match(master_of(driver[0])) and \
                clock_root(driver[0]) != clock_root(last)
            if FIRST_STAGE.search(plain(last)) or foreign:
                problems.append(f"chain {chain} ends on the synchronizer first stage {plain(last)}")
        lengths.append(len(members))
        print(f"check_floorplan: note chain {chain:2d}: {len(members):3d} flops on {expected}", flush=True)
    check.item("chains", not problems,
               f"{CHAIN_COUNT} chains of {min(lengths, default=0)} to {max(lengths, default=0)} flops, "
               f"at most {CHAIN_LIMIT}, each on one clock and ending off a synchronizer's first stage" +
               ("; " + "; ".join(problems[:4]) if problems else ""))
    strays = [plain(n) for n in scan_flops if on_chain[n] != 1]
    check.item("chain_cover", not strays,
               f"{len(scan_flops) - len(strays)} of {len(scan_flops)} scan flops on exactly one chain" +
               (f", such as {', '.join(strays[:3])}" if strays else ""))

    if check.failures:
        print(f"check_floorplan: FAILED {check.failures} items")
        return 1
    print("check_floorplan: PASSED")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except Exception as error:
        print(f"check_floorplan: FAIL {type(error).__name__}: {error}")
        sys.exit(1)
