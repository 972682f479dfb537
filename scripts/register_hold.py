#!/usr/bin/env python3
"""Register hold shares from simulated activity"""

import argparse
import re
import sys
from collections import defaultdict
from pathlib import Path

import netlist

REGISTER_MASTER = re.compile(r"sky130_fd_sc_hd__(s?e?df\w*|dl[xr]\w*)_\d+")
SRAM_MASTER = "sky130_sram_2kbyte_1rw1r_32x512_8"
ENTRY = re.compile(r'set "::so::activity\((.+)\)" \{(\S+) (\S+)\}')
SETTER = "foreach {objects setter}"
GATE_NAME = re.compile(r"(.+)\.u_cell(_channel_\d+|_sample_\d+)?")

# The core clock leaves the glitch-free mux at this pin
CLOCK_NAMES = {"u_clock_mux.u_core_merge": "clk_core"}
MODULE_ORDER = ["u_ingress", "u_ref_mixer", "u_cordic", "u_phase_tracker", "u_rotator", "u_align_delay",
                "u_resampler", "u_averager", "u_readout", "u_async_fifo", "u_passthrough", "u_clock_mux",
                "u_rate_control"]
BINS = [f"{10 * step}-{10 * step + 10}" for step in range(10)] + ["100"]

# A clock rate may sit this far from its nominal value (the core clock
# starts after the power-on reset, so it reads about 0.5 % low)
CLOCK_TOLERANCE = 0.01

# A register may change slightly more often than its clock ticks, through
# its asynchronous reset, but not more
CHANGE_LIMIT = 1.002

# A group that holds in this share of the run's cycles counts as still
STILL_SHARE = 0.999


class Failure(Exception):
    pass


def read_activity(path):
    """{pin or port: toggles per second} of the sign-off run's activity file"""
    try:
        lines = Path(path).read_text().splitlines()
    except OSError as error:
        raise Failure(f"can't read the activity file: {error}")
    rates = {}
    applied = False
    for number, line in enumerate(lines, 1):
        match = ENTRY.fullmatch(line)
        if line.startswith(SETTER):
            applied = True
        elif match and applied:
            raise Failure(f"{path}:{number}: an entry after the block that applies them: {line[:80]}")
        elif match:
            try:
                rate, duty = float(match[2]), float(match[3])
            except ValueError:
                raise Failure(f"{path}:{number}: unparsed line: {line[:80]}")
            if rate < 0 or not 0 <= duty <= 1:
                raise Failure(f"{path}:{number}: a rate or duty out of range: {line[:80]}")
            name = match[1].replace("\\", "")
            if name in rates:
                raise Failure(f"{path}:{number}: {name} is listed twice")
            rates[name] = rate

        # Only the closing block that applies the entries may differ from an entry
        elif not applied:
            raise Failure(f"{path}:{number}: unparsed line: {line[:80]}")
    if not rates:
        raise Failure(f"{path} holds no activity entry")
    if not applied:
        raise Failure(f"{path} ends without the block that applies the entries, so it may be cut short")
    return rates


def read_clock_pins(path):
    """{register: internal power in W that its clock pin causes}"""
    try:
        lines = Path(path).read_text().splitlines()
    except OSError as error:
        raise Failure(f"can't read the clock-pin table: {error}")
    if not lines or lines[0] != "instance\tcell\tclock_internal_w":
        raise Failure(f"{path}: not a table of clock-pin power")
    found = {}
    for number, line in enumerate(lines[1:], 2):
        fields = line.split("\t")
        try:
            found[fields[0]] = float(fields[2])
        except (IndexError, ValueError):
            raise Failure(f"{path}:{number}: unparsed line: {line[:80]}")
    return found


def clock_path(design, instance, pin):
    """(root, root's activity key, clock gates passed) of a register's clock pin"""
    net = design.pin_net(instance, pin)
    gates = []
    seen = set()
    while True:
        if net is None or net in seen:
            raise Failure(f"the clock of {instance} can't be traced (at net {net})")
        seen.add(net)
        driver = design.drivers.get(net)
        if driver is None:
            raise Failure(f"the clock net {net} of {instance} has no driver")
        source, source_pin = driver
        if source == "port":
            return source_pin, source_pin, gates
        cell = design.cell_of(source)
        follower = cell.follower()
        if follower is not None:
            net = design.pin_net(source, follower[0])
        elif cell.clock_gate:
            gates.append(source)
            net = design.pin_net(source, "CLK")
        else:
            return source, f"{source}.{source_pin}", gates


def gate_name(instance):
    match = GATE_NAME.fullmatch(instance)
    return match[1] if match else instance


def module_of(instance):
    head = instance.split(".")[0]
    return head if head.startswith("u_") and "." in instance else "top level"


def measure(arguments):
    print(f"register-hold: reading {arguments.activity}")
    rates = read_activity(arguments.activity)
    print(f"register-hold: {len(rates)} activity entries")

    print(f"register-hold: reading {arguments.netlist}")
    if not Path(arguments.netlist).is_file():
        raise Failure(f"the netlist {arguments.netlist} is missing")
    try:
        design = netlist.load(arguments.netlist, arguments.liberty)
    except netlist.NetlistError as error:
        raise Failure(f"{arguments.netlist}: {error}")

    # Find the registers and check them against the library
    registers = []
    for name, (master, _) in sorted(design.instances.items()):
        cell = design.cells.get(master)
        sequential = cell is not None and cell.sequential and not cell.clock_gate and master != SRAM_MASTER
        if REGISTER_MASTER.fullmatch(master):
            registers.append(name)
        elif sequential:
            raise Failure(f"{name} ({master}) is sequential in the library but not a register master")
    if not registers:
        raise Failure(f"{arguments.netlist} holds no register")
    print(f"register-hold: {len(registers)} registers")

    clock_power = read_clock_pins(arguments.clock_pins) if arguments.clock_pins else None
    nominal = dict(arguments.clock)
    frequencies = {}
    rows = []
    missing = []
    for name in registers:
        cell = design.cell_of(name)
        clock_pin = "CLK" if "CLK" in cell.inputs else "CLK_N"
        root, root_key, gates = clock_path(design, name, clock_pin)
        domain = CLOCK_NAMES.get(root, root)

        # Clock rate of the domain, from the activity of its root
        if domain not in frequencies:
            if root_key not in rates:
                raise Failure(f"the clock entry {root_key} of domain {domain} is missing from the activity file")
            if domain not in nominal:
                raise Failure(f"no nominal frequency given for domain {domain} (root {root_key})")
            frequency = rates[root_key] / 2
            if abs(frequency / (nominal[domain] * 1e6) - 1) > CLOCK_TOLERANCE:
                raise Failure(f"domain {domain} runs at {frequency / 1e6:.3f} MHz in the activity file, "
                              f"not {nominal[domain]:g} MHz")
            frequencies[domain] = frequency

        output = "Q" if design.pin_net(name, "Q") is not None else "Q_N"
        keys = [f"{name}.{output}", f"{name}.{clock_pin}"]
        absent = [key for key in keys if key not in rates]
        if absent:
            missing += absent
            continue
        change = rates[keys[0]] / frequencies[domain]
        opened = rates[keys[1]] / 2 / frequencies[domain]
        if change > CHANGE_LIMIT or opened > 1 + CLOCK_TOLERANCE:
            raise Failure(f"{name} changes in {change:.4f} of the cycles of {domain} with its clock pin at "
                          f"{opened:.4f} of them, so its clock domain is wrong")
        if clock_power is not None and name not in clock_power:
            raise Failure(f"{name} has no row in the clock-pin table {arguments.clock_pins}")
        rows.append({
            "register": name, "cell": design.instances[name][0], "module": module_of(name), "domain": domain,
            "gate": gate_name(gates[0]) if gates else "", "change_rate": rates[keys[0]],
            "change": min(change, 1.0), "open": min(opened, 1.0),
            "clock_w": clock_power[name] if clock_power is not None else None})
    if missing:
        raise Failure(f"{len(missing)} register pin{'s' if len(missing) > 1 else ''} without an activity entry: "
                      f"{', '.join(missing[:5])}")
    if clock_power is not None:
        extra = set(clock_power) - set(registers) - {n for n, (m, _) in design.instances.items() if m == SRAM_MASTER}
        if extra:
            raise Failure(f"the clock-pin table lists {len(extra)} instances that are not registers: "
                          f"{', '.join(sorted(extra)[:3])}")
    return rows, frequencies


def summary(rows):
    count = len(rows)
    change = sum(row["change"] for row in rows) / count
    histogram = [0] * len(BINS)
    for row in rows:
        hold = 1 - row["change"]
        histogram[10 if row["change_rate"] == 0 else min(int(hold * 10), 9)] += 1
    clock_w = None if rows[0]["clock_w"] is None else sum(row["clock_w"] for row in rows)

    # An ideal per-register gate clocks a register only in the cycles where it
    # takes a new value, so it keeps change/open of the pin's present power
    bound_w = None if clock_w is None else \
        sum(row["clock_w"] * (1 - row["change"] / row["open"]) for row in rows if row["open"] > 0)
    return {"count": count, "change": change, "hold": 1 - change,
            "open": sum(row["open"] for row in rows) / count,
            "never": histogram[10], "histogram": histogram, "clock_w": clock_w, "bound_w": bound_w}


def module_key(module):
    return (MODULE_ORDER.index(module) if module in MODULE_ORDER else len(MODULE_ORDER), module)


def table(title, groups, labels):
    lines = [title, ""]
    power = next(iter(groups.values()))["clock_w"] is not None
    head = f"{labels:<38} {'regs':>5} {'new %':>6} {'hold %':>6} {'never':>5}"
    if power:
        head += f" {'clk mW':>7} {'ideal':>6}"
    lines.append(head + "  hold share bins % (" + " ".join(BINS) + ")")
    for label, figures in groups.items():
        line = (f"{label:<38} {figures['count']:>5} {100 * figures['change']:>6.2f} {100 * figures['hold']:>6.2f} "
                f"{figures['never']:>5}")
        if power:
            line += f" {1e3 * figures['clock_w']:>7.3f} {1e3 * figures['bound_w']:>6.3f}"
        lines.append(line + "  " + " ".join(str(value) for value in figures["histogram"]))
    return lines + [""]


def report(rows, frequencies, arguments):
    domains = sorted({row["domain"] for row in rows}, key=lambda domain: (domain != "clk_core", domain))
    lines = [f"Register hold shares of {arguments.netlist}",
             f"on the activity {arguments.activity}", ""]
    lines += [f"{domain}: {frequencies[domain] / 1e6:.3f} MHz in the activity window" for domain in domains]
    lines += ["",
              "new % is the mean share of clock cycles in which a register takes a new value, hold % the share",
              "of register-cycles that hold and never the count of registers that never change. clk mW is the",
              "clock-pin internal power, and ideal the part of it that a gate per register, open only in the",
              "cycles with a new value, would save (gate cost left out). The bins count registers by hold share.",
              ""]

    by_module = {}
    for domain in domains:
        inside = [row for row in rows if row["domain"] == domain]
        for module in sorted({row["module"] for row in inside}, key=module_key):
            by_module[f"{domain} {module}"] = summary([row for row in inside if row["module"] == module])
        by_module[f"{domain}, all"] = summary(inside)
    by_module["all registers"] = summary(rows)
    lines += table("By clock domain and module", by_module, "domain and module")

    by_gating = {}
    for domain in domains:
        for gated in (False, True):
            chosen = [row for row in rows if row["domain"] == domain and bool(row["gate"]) == gated]
            if chosen:
                by_gating[f"{domain}, {'gated' if gated else 'ungated'}"] = summary(chosen)
    lines += table("Gated and ungated", by_gating, "domain and gating")

    by_gate = {gate: summary([row for row in rows if row["gate"] == gate])
               for gate in sorted({row["gate"] for row in rows if row["gate"]})}
    lines.append("Registers behind the clock gates")
    lines.append("")
    lines.append(f"{'gate':<38} {'regs':>5} {'open %':>6} {'new %':>6} {'new/open %':>10}")
    for gate, figures in by_gate.items():
        lines.append(f"{gate:<38} {figures['count']:>5} {100 * figures['open']:>6.2f} {100 * figures['change']:>6.2f} "
                     f"{100 * figures['change'] / figures['open']:>10.2f}")
    lines.append("")

    out = Path(arguments.out)
    out.mkdir(parents=True, exist_ok=True)
    (out / "hold.txt").write_text("\n".join(lines))
    with open(out / "registers.tsv", "w") as listing:
        listing.write("register\tcell\tmodule\tdomain\tgate\tq_toggles_per_s\tnew_share\topen_share\tclock_pin_w\n")
        for row in rows:
            listing.write("\t".join([row["register"], row["cell"], row["module"], row["domain"], row["gate"] or "-",
                                     f"{row['change_rate']:.6g}", f"{row['change']:.6f}", f"{row['open']:.6f}",
                                     "-" if row["clock_w"] is None else f"{row['clock_w']:.6g}"]) + "\n")
    print("\n".join(lines))
    print(f"register-hold: wrote {out / 'hold.txt'} and {out / 'registers.tsv'}")


def read_registers(path):
    """Rows of registers.tsv from the activity step"""
    try:
        lines = Path(path).read_text().splitlines()
    except OSError as error:
        raise Failure(f"can't read the register table: {error}")
    head = lines[0].split("\t") if lines else []
    if head[:2] != ["register", "cell"] or "clock_pin_w" not in head:
        raise Failure(f"{path}: not a register table of the activity step")
    rows = []
    for number, line in enumerate(lines[1:], 2):
        fields = dict(zip(head, line.split("\t")))
        try:
            rows.append({"register": fields["register"], "module": fields["module"], "domain": fields["domain"],
                         "gate": "" if fields["gate"] == "-" else fields["gate"],
                         "change": float(fields["new_share"]), "open": float(fields["open_share"]),
                         "clock_w": float(fields["clock_pin_w"])})
        except (KeyError, ValueError):
            raise Failure(f"{path}:{number}: unparsed line (a table without clock-pin power needs --clock-pins): "
                          f"{line[:80]}")
    if not rows:
        raise Failure(f"{path} lists no register")
    return rows


def read_bench_log(path):
    """(stream start, stream end, end of run) in ns from the testbench's output"""
    try:
        text = Path(path).read_text(errors="replace")
    except OSError as error:
        raise Failure(f"can't read the bench log: {error}")
    if not re.search(r"^BENCH PASS$", text, re.M):
        raise Failure(f"{path} has no BENCH PASS")
    times = {}
    for name, pattern in (("start", r"item \d+ MARK_START"), ("end", r"item \d+ MARK_END"), ("finish", r"end: ")):
        found = re.findall(rf"^\s*([\d.]+) us\s+{pattern}", text, re.M)
        if len(found) != 1:
            raise Failure(f"{path} has {len(found)} lines of {pattern}, not one")
        times[name] = 1e3 * float(found[0])
    return times["start"], times["end"], times["finish"]


def group_names(register):
    base = register.split("$")[0]
    return {"module": module_of(register), "signal": re.sub(r"(\[\d+\])+$", "", base), "all": "all"}


def vcd_variables(lines, top):
    """{name below the design's scope: (code, lowest bit, highest bit)} and ps per VCD time unit"""
    scales = {"s": 1e12, "ms": 1e9, "us": 1e6, "ns": 1e3, "ps": 1.0, "fs": 1e-3}
    variables = {}
    scope = []
    unit = None
    words = []
    for line in lines:
        words += line.split()
        if not words or words[-1] != "$end":
            continue
        keyword, words = words[0], words[:-1]
        if keyword == "$enddefinitions":
            break
        if keyword == "$timescale":
            match = re.fullmatch(r"(\d+)(s|ms|us|ns|ps|fs)", "".join(words[1:]))
            if not match:
                raise Failure(f"unparsed timescale {' '.join(words)}")
            unit = int(match[1]) * scales[match[2]]
        elif keyword == "$scope":
            scope.append(words[2])
        elif keyword == "$upscope":
            scope.pop()
        elif keyword == "$var":
            path = ".".join(scope)
            if path == top or path.startswith(top + "."):
                width, code, reference = int(words[2]), words[3], words[4]
                low, high = 0, width - 1
                if len(words) > 5:
                    match = re.fullmatch(r"\[(\d+)(?::(\d+))?\]", words[5])
                    if not match:
                        raise Failure(f"unparsed range in {' '.join(words)}")
                    high, low = int(match[1]), int(match[2] or match[1])
                name = ".".join(scope[len(top.split(".")):] + [reference])
                variables[name] = (code, low, high)
        words = []
    else:
        raise Failure("the VCD ends before $enddefinitions")
    if unit is None:
        raise Failure("the VCD has no $timescale")
    return variables, unit


def locate(register, variables):
    """(code, bit) of a register's value in the VCD"""
    base = register.split("$")[0]
    if base in variables and variables[base][1] == variables[base][2]:
        return variables[base][0], 0
    match = re.fullmatch(r"(.+)\[(\d+)\]", base)
    if match and match[1] in variables:
        code, low, high = variables[match[1]]
        if high < low:
            raise Failure(f"{match[1]} has an ascending range in the VCD, which the bit count does not handle")
        if low <= int(match[2]) <= high:
            return code, int(match[2]) - low
    return None


def measure_groups(arguments):
    rows = [row for row in read_registers(arguments.registers) if row["domain"] == "clk_core"]
    candidates = [row for row in rows if not row["gate"]]
    start_ns, end_ns, finish_ns = read_bench_log(arguments.bench_log)
    print(f"register-hold: {len(candidates)} ungated clk_core registers, stream window "
          f"{start_ns / 1e3:.3f} to {end_ns / 1e3:.3f} us of {finish_ns / 1e3:.3f} us")

    # Map every register onto a bit of a VCD variable
    print(f"register-hold: reading {arguments.vcd}")
    try:
        vcd = open(arguments.vcd)
    except OSError as error:
        raise Failure(f"can't read the VCD: {error}")
    with vcd:
        variables, unit = vcd_variables(vcd, arguments.top)
        if arguments.clock_net not in variables:
            raise Failure(f"the VCD has no {arguments.top}.{arguments.clock_net}")
        clock = variables[arguments.clock_net][0]
        kinds = ("module", "signal", "all")
        groups = {kind: sorted({group_names(row["register"])[kind] for row in candidates}) for kind in kinds}
        index = {kind: {name: number for number, name in enumerate(groups[kind])} for kind in kinds}
        members = defaultdict(list)
        unplaced = []
        for number, row in enumerate(candidates):
            place = locate(row["register"], variables)
            if place is None:
                unplaced.append(row["register"])
                continue
            names = group_names(row["register"])
            members[place[0]].append((place[1], number, [index[kind][names[kind]] for kind in kinds]))
        if unplaced:
            raise Failure(f"{len(unplaced)} registers have no variable in the VCD: {', '.join(unplaced[:5])}")

        # Collect each cycle's changes: a register that changes between two
        # rising edges of the clock counts in the cycle of the later edge
        values = {}
        pending = {}
        changes = [0] * len(candidates)
        stream_changes = [0] * len(candidates)
        holds = {window: {kind: [0] * len(groups[kind]) for kind in kinds} for window in ("run", "stream")}
        cycles = {"run": 0, "stream": 0}
        clock_value = None
        rose = False
        time = 0.0
        last_time = 0.0

        def close_cycle():
            changed = [set() for _ in kinds]
            streaming = start_ns <= time * unit / 1e3 <= end_ns
            for code, difference in pending.items():
                for bit, number, names in members[code]:
                    if difference >> bit & 1:
                        changes[number] += 1
                        stream_changes[number] += streaming
                        for kind_number, name in enumerate(names):
                            changed[kind_number].add(name)
            windows = ["run"] + (["stream"] if streaming else [])
            for window in windows:
                cycles[window] += 1
                for kind_number, kind in enumerate(kinds):
                    counts = holds[window][kind]
                    for name in range(len(counts)):
                        if name not in changed[kind_number]:
                            counts[name] += 1
            pending.clear()

        for line in vcd:
            head = line[:1]
            if head == "#":
                if rose:
                    close_cycle()
                    rose = False
                try:
                    time = float(line[1:])
                except ValueError:
                    raise Failure(f"unparsed VCD time {line.strip()}")
                last_time = time
                continue
            if head == "b":
                bits, _, code = line[1:].rstrip("\n").partition(" ")
            elif head in "01xzXZ" and head:
                bits, code = head, line[1:].rstrip("\n")
            elif head in ("r", "$", "\n", " ", ""):
                continue
            else:
                raise Failure(f"unparsed VCD line after the header: {line.strip()[:60]}")
            if code == clock:
                if clock_value == "0" and bits == "1":
                    rose = True
                clock_value = bits
                continue
            if code not in members:
                continue
            if re.search(r"[xXzZ]", bits):
                raise Failure(f"a four-state value on a register at {time * unit / 1e3:.3f} ns; the measure "
                              "needs a two-state run")
            value = int(bits, 2)
            if code in values:
                pending[code] = pending.get(code, 0) | (values[code] ^ value)
            values[code] = value
        if rose:
            close_cycle()

    if last_time * unit / 1e3 < finish_ns - 1:
        raise Failure(f"the VCD stops at {last_time * unit / 1e3:.3f} ns, before the bench's end at "
                      f"{finish_ns:.3f} ns")
    if not cycles["run"] or not cycles["stream"]:
        raise Failure(f"the VCD holds {cycles['run']} clock cycles, {cycles['stream']} of them in the stream")
    print(f"register-hold: {cycles['run']} clk_core cycles, {cycles['stream']} in the stream window")
    report_groups(candidates, groups, holds, cycles, (changes, stream_changes), (start_ns, end_ns), arguments)


def report_groups(candidates, groups, holds, cycles, counts, window, arguments):
    changes, stream_changes = counts
    kinds = ("module", "signal", "all")
    figures = {kind: [] for kind in kinds}
    for kind in kinds:
        for number, name in enumerate(groups[kind]):
            chosen = [row_number for row_number, row in enumerate(candidates)
                      if group_names(row["register"])[kind] == name]
            clock_w = sum(candidates[row_number]["clock_w"] for row_number in chosen)
            run = holds["run"][kind][number] / cycles["run"]
            figures[kind].append({
                "name": name, "count": len(chosen), "clock_w": clock_w,
                "hold": 1 - sum(candidates[row_number]["change"] for row_number in chosen) / len(chosen),
                "rtl_hold": 1 - sum(changes[row_number] for row_number in chosen) / len(chosen) / cycles["run"],
                "run": run, "stream": holds["stream"][kind][number] / cycles["stream"],
                "bound_w": run * clock_w, "stream_w": holds["stream"][kind][number] / cycles["stream"] * clock_w})

    def table(title, entries):
        lines = [title, "",
                 f"{'group':<40} {'regs':>5} {'clk mW':>7} {'hold %':>6} {'RTL %':>6} {'all run':>7} "
                 f"{'stream':>6} {'bound':>6} {'stream':>6}"]
        for entry in entries:
            lines.append(f"{entry['name']:<40} {entry['count']:>5} {1e3 * entry['clock_w']:>7.3f} "
                         f"{100 * entry['hold']:>6.2f} {100 * entry['rtl_hold']:>6.2f} {100 * entry['run']:>7.2f} "
                         f"{100 * entry['stream']:>6.2f} {1e3 * entry['bound_w']:>6.3f} {1e3 * entry['stream_w']:>6.3f}")
        return lines + [""]

    ideal_w = sum(row["clock_w"] * (1 - row["change"] / row["open"]) for row in candidates if row["open"] > 0)
    ideal_stream_w = sum(row["clock_w"] * (1 - stream_changes[number] / cycles["stream"] / row["open"])
                         for number, row in enumerate(candidates) if row["open"] > 0)
    largest = sorted(figures["signal"], key=lambda entry: -entry["clock_w"])[:arguments.largest]
    lines = [f"Group hold shares of the ungated clk_core registers, from {arguments.vcd}",
             f"({cycles['run']} clk_core cycles in the run, {cycles['stream']} in the stream window "
             f"{window[0] / 1e3:.3f} to {window[1] / 1e3:.3f} us)", "",
             "hold % is the mean hold share per register from the netlist's activity, RTL % the same from the VCD,",
             "all run and stream the share of cycles in which every register of the group holds, over the run and",
             "in the stream window. bound is the clock-pin power in mW that a gate on the group could save at most",
             "over the run (all run times clk mW), the second one the same at the stream window's share, both with",
             "the gate's own cost left out.", ""]
    lines += table("A gate per module", sorted(figures["module"], key=lambda entry: module_key(entry["name"])))
    lines += table(f"A gate per RTL signal, the {len(largest)} largest by clock-pin power", largest)
    lines += table("One gate on all of them", figures["all"])

    # Add up the bounds of each way of grouping
    bounds = [("a gate per register, ideal", ideal_w, ideal_stream_w)]
    for kind, label in (("signal", "RTL signal"), ("module", "module")):
        bounds.append((f"a gate per {label} ({len(figures[kind])} gates)",
                       sum(entry["bound_w"] for entry in figures[kind]),
                       sum(entry["stream_w"] for entry in figures[kind])))
    bounds.append(("one gate on all", figures["all"][0]["bound_w"], figures["all"][0]["stream_w"]))
    lines += ["Bounds on the clock-pin power saved, mW at tt, gate cost left out", "",
              f"{'grouping':<44} {'run':>7} {'stream':>7}"]
    lines += [f"{label:<44} {1e3 * run:>7.3f} {1e3 * stream:>7.3f}" for label, run, stream in bounds]

    # Split off the signals that hold all through the run, such as settings
    still = [entry for entry in figures["signal"] if entry["run"] >= STILL_SHARE]
    lines += ["", f"Of the gates per RTL signal, {len(still)} signals ({sum(entry['count'] for entry in still)} "
              f"registers) hold in at least {100 * STILL_SHARE:g} % of the run's cycles and give "
              f"{1e3 * sum(entry['bound_w'] for entry in still):.3f} mW of the run's bound and "
              f"{1e3 * sum(entry['stream_w'] for entry in still):.3f} mW of the stream's:",
              "  " + ", ".join(entry["name"] for entry in still)]

    # Check the run against the netlist's activity, register by register
    difference = max(abs(changes[number] / cycles["run"] - row["change"]) for number, row in enumerate(candidates))
    lines += ["", f"The largest difference between a register's new share in the VCD and in the activity is "
              f"{100 * difference:.4f} %.", ""]

    out = Path(arguments.out)
    out.mkdir(parents=True, exist_ok=True)
    (out / "groups.txt").write_text("\n".join(lines))
    with open(out / "groups.tsv", "w") as listing:
        listing.write("kind\tgroup\tregisters\tclock_pin_w\thold_share\trtl_hold_share\tall_hold_run\t"
                      "all_hold_stream\tbound_w\tstream_bound_w\n")
        for kind in kinds:
            for entry in figures[kind]:
                listing.write("\t".join([kind, entry["name"], str(entry["count"])] +
                                        [f"{entry[key]:.6g}" for key in
                                         ("clock_w", "hold", "rtl_hold", "run", "stream", "bound_w", "stream_w")])
                              + "\n")
    print("\n".join(lines))
    print(f"register-hold: wrote {out / 'groups.txt'} and {out / 'groups.tsv'}")


def clock_setting(text):
    try:
        name, value = text.split("=")
        return name, float(value)
    except ValueError:
        raise argparse.ArgumentTypeError(f"expected NAME=MHZ, not {text}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    steps = parser.add_subparsers(dest="step", required=True)
    activity = steps.add_parser("activity", help="hold shares per register from the sign-off run's activity")
    activity.add_argument("--netlist", required=True)
    activity.add_argument("--liberty", nargs="+", required=True)
    activity.add_argument("--activity", required=True, help="the sign-off run's activity.tcl")
    activity.add_argument("--clock", type=clock_setting, action="append", required=True,
                          help="nominal frequency of a clock domain, as clk_core=100 (MHz)")
    activity.add_argument("--clock-pins", help="clock-pin power per register (clock_pins.tsv of power-groups)")
    activity.add_argument("--out", required=True)
    groups = steps.add_parser("groups", help="share of cycles in which a whole group holds, from a VCD")
    groups.add_argument("--registers", required=True, help="registers.tsv of the activity step")
    groups.add_argument("--vcd", required=True)
    groups.add_argument("--bench-log", required=True, help="the testbench's output of the same run")
    groups.add_argument("--top", default="pca_tb.dut", help="the design's scope in the VCD")
    groups.add_argument("--clock-net", default="clk_core", help="the core clock's net in the design's scope")
    groups.add_argument("--largest", type=int, default=15, help="signal groups listed")
    groups.add_argument("--out", required=True)
    arguments = parser.parse_args()
    try:
        if arguments.step == "activity":
            rows, frequencies = measure(arguments)
            report(rows, frequencies, arguments)
        else:
            measure_groups(arguments)
    except (Failure, OSError) as error:
        print(f"register-hold: FAIL: {error}")
        return 1
    print("register-hold: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
