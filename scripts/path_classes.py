#!/usr/bin/env python3
"""Path classes of a path report"""

import argparse
import re
import statistics
import sys
from pathlib import Path

SRAM_MASTER = "sky130_sram_2kbyte_1rw1r_32x512_8"
BUFFER_MASTER = re.compile(r"sky130_fd_sc_hd__(buf|clkbuf|bufbuf|bufinv|clkdlybuf4s\d+|dlygate4sd\d|dlymetal6s\d+s)_\d+")
INVERTER_MASTER = re.compile(r"sky130_fd_sc_hd__(inv|clkinv|clkinvlp)_\d+")
ADDER_MASTER = re.compile(r"sky130_fd_sc_hd__(fa|ha|fah\w*)_\d+")

# Inverters that the router's repair inserted are halves of a buffer, and
# count as buffers. Those of synthesis (_123_) and of the repair's logic
# remapping (remap123) count as logic.
REPAIR_NAME = re.compile(r"(rebuffer|load_slew|max_cap|hold|input|output|antbuf|split|wire|max_length)\d+")

# Classes, tried in this order: a net on the path that runs further than
# WIRE_UM from its driver, a capture clock that arrives more than SKEW_NS
# before the launch clock after the common-path credit, a net that drives
# more than FANOUT pins, and otherwise the depth of the logic
WIRE_UM = 300.0
SKEW_NS = 0.15
FANOUT = 16

HEADER = re.compile(r"paths: (?P<mode>\S+) (?P<corner>\S+) (?P<check>setup|hold), (?P<scope>.*?), layout (?P<layout>\S+), "
                    r"parasitics (?P<spef>\S+), constraints (?P<constraints>\S+)")
CLOCK = re.compile(r"paths: clock (?P<name>\S+) period (?P<period>\S+)")
SUMMARY = re.compile(r"paths: mode worst slack (?P<worst>\S+) tns (?P<tns>\S+) failing endpoints (?P<failing>\d+)")
PATH = re.compile(r"paths: path (?P<index>\d+) endpoint (?P<endpoint>\S+) slack (?P<slack>\S+)")
WRITTEN = re.compile(r"paths: (?P<count>\d+) paths of distinct endpoints written")
GEOMETRY_PIN = re.compile(r"geometry: (?P<index>\d+) pin (?P<pin>\S+) (?P<direction>input|output) (?P<x>\S+) (?P<y>\S+) "
                          r"(?P<master>\S+)")
GEOMETRY_NET = re.compile(r"geometry: (?P<index>\d+) net (?P<net>\S+) driver (?P<driver>\S+) loads (?P<loads>\d+) "
                          r"span (?P<span>\S+) longest (?P<longest>\S+)")
GEOMETRY_CELL = re.compile(r"geometry: (?P<index>\d+) cell (?P<cell>\S+) launches (?P<launches>\S+) captures (?P<captures>\S+)")
PIN_ROW = re.compile(r"(?P<edge>[\^v]) (?P<pin>\S+) \((?P<master>[^)]+)\)")
CLOCK_EDGE = re.compile(r"clock (?P<clock>\S+) \((rise|fall) edge\)")
LIBRARY_CHECK = re.compile(r"library (setup|hold|recovery|removal) time|clock gating (setup|hold) time")
SLACK = re.compile(r"(?P<slack>\S+)\s+slack \((MET|VIOLATED)\)")
COLUMNS = ("Fanout", "Cap", "Slew", "Delay", "Time")


class ParseError(Exception):
    """The report can't be read completely."""


def number(text, where):
    try:
        return float(text)
    except ValueError:
        raise ParseError(f"{where}: not a number: {text!r}") from None


def instance_of(pin):
    return pin.rsplit("/", 1)[0] if "/" in pin else pin


def unit_of(pin, master):
    if master == "port":
        return "pins"
    name = instance_of(pin)
    if "." not in name:
        return "top"
    unit = name.split(".", 1)[0]
    return f"{unit} SRAM" if master == SRAM_MASTER else unit


# Read the report: its header, then each path's block and geometry
def read_report(path):
    report = {"clocks": {}, "paths": [], "file": str(path)}
    current = None
    written = None
    for line_number, line in enumerate(Path(path).read_text().splitlines(), 1):
        where = f"{path}:{line_number}"
        if match := HEADER.fullmatch(line):
            report.update(match.groupdict())
        elif match := CLOCK.fullmatch(line):
            report["clocks"][match["name"]] = number(match["period"], where)
        elif match := SUMMARY.fullmatch(line):
            report.update(worst=number(match["worst"], where), tns=number(match["tns"], where),
                          failing=int(match["failing"]))
        elif match := PATH.fullmatch(line):
            current = {"index": int(match["index"]), "endpoint": match["endpoint"], "slack": number(match["slack"], where),
                       "rows": [], "pins": [], "nets": []}
            if current["index"] != len(report["paths"]) + 1 or written is not None:
                raise ParseError(f"{where}: path {current['index']} out of order")
            report["paths"].append(current)
        elif match := WRITTEN.fullmatch(line):
            written = int(match["count"])
            current = None
        elif match := GEOMETRY_PIN.fullmatch(line):
            owner(current, match, where)["pins"].append({
                "pin": match["pin"], "direction": match["direction"], "master": match["master"],
                "x": number(match["x"], where), "y": number(match["y"], where)})
        elif match := GEOMETRY_NET.fullmatch(line):
            owner(current, match, where)["nets"].append({
                "net": match["net"], "driver": match["driver"], "loads": int(match["loads"]),
                "span": number(match["span"], where), "longest": number(match["longest"], where)})
        elif match := GEOMETRY_CELL.fullmatch(line):
            owner(current, match, where).update(
                cell=match["cell"], **{key: None if match[key] == "none" else number(match[key], where)
                                       for key in ("launches", "captures")})
        elif line.startswith(("paths:", "geometry:")):
            raise ParseError(f"{where}: unparsed line: {line}")
        elif current is not None:
            current["rows"].append((where, line))
        elif line.strip():
            raise ParseError(f"{where}: line outside a path: {line}")

    for key in ("mode", "check", "worst"):
        if key not in report:
            raise ParseError(f"{path}: the header has no {key}")
    if written is None:
        raise ParseError(f"{path}: no closing path count, so the report is cut short")
    if written != len(report["paths"]):
        raise ParseError(f"{path}: {len(report['paths'])} paths read and {written} written")
    for entry in report["paths"]:
        read_block(entry)
    return report


def owner(current, match, where):
    if current is None or int(match["index"]) != current["index"]:
        raise ParseError(f"{where}: geometry of path {match['index']} outside its path")
    return current


# Read one path's timing report into launch, data and capture rows
def read_block(path):
    rows = path.pop("rows")
    columns = None
    phase = "head"
    arrival_rows, required_rows = [], []
    slack = None
    for where, line in rows:
        text = line.strip()
        if phase == "head":
            if text.startswith("Startpoint: "):
                path["startpoint"] = text.split()[1]
            elif text.startswith("Endpoint: "):
                path["endpoint_name"] = text.split()[1]
            elif text.startswith("Path Group: "):
                path["group"] = text.split(": ", 1)[1]
            elif text.startswith("Path Type: "):
                path["type"] = text.split(": ", 1)[1]
            elif text.startswith(COLUMNS[0]):
                columns = [line.index(word) + len(word) for word in COLUMNS]
                phase = "arrival"
            elif text and not text.startswith("("):
                raise ParseError(f"{where}: unparsed line: {line}")
        elif not text or set(text) == {"-"}:
            continue
        elif phase == "summary":
            if match := SLACK.fullmatch(text):
                slack = number(match["slack"], where)
            elif not re.fullmatch(r"\S+\s+data (required|arrival) time", text):
                raise ParseError(f"{where}: unparsed line: {line}")
        elif phase == "arrival":
            arrival_rows.append(read_row(line, columns, where))
            if arrival_rows[-1]["text"] == "data arrival time":
                phase = "required"
        else:
            required_rows.append(read_row(line, columns, where))
            if required_rows[-1]["text"] == "data required time":
                phase = "summary"
    if slack is None:
        raise ParseError(f"path {path['index']}: the path's report is incomplete")
    for chain in (arrival_rows, required_rows):
        check_chain(chain)
    for key in ("startpoint", "endpoint_name", "group", "type"):
        if key not in path:
            raise ParseError(f"path {path['index']}: the path's report has no {key}")
    measure(path, arrival_rows, required_rows, slack)


# Require each row's time to be the last one's plus its delay, which a
# lost or garbled row breaks
def check_chain(rows):
    time = 0.0
    for row in rows:
        expected = time + row["delay"] if row["delay"] is not None else time
        if row["time"] is None or abs(row["time"] - expected) > 0.00015:
            raise ParseError(f"{row['where']}: the time {row['time']} is not {time:.4f} plus the delay {row['delay']}")
        time = row["time"]


def read_row(line, columns, where):
    values = []
    start = 0
    for end in columns:
        field = line[start:end].strip()
        values.append(number(field, where) if field else None)
        start = end
    row = dict(zip(("fanout", "cap", "slew", "delay", "time"), values), text=line[columns[-1]:].strip(), where=where)
    if match := PIN_ROW.fullmatch(row["text"]):
        row.update(match.groupdict())
    elif row["time"] is None:
        raise ParseError(f"{where}: unparsed line: {line}")
    return row


def is_load(pin):
    return (pin["direction"] == "input") != (pin["master"] == "port")


# Measure a path: clock share, data delay, depth, fanout and geometry
def measure(path, arrival_rows, required_rows, slack):
    name = f"path {path['index']}"
    start = path["startpoint"]

    # Launch clock: its edge, then the startpoint's clock pin, or the
    # network delay and the input delay of a port
    edge = CLOCK_EDGE.fullmatch(arrival_rows[0]["text"])
    if not edge:
        raise ParseError(f"{arrival_rows[0]['where']}: the path does not begin with its clock edge")
    launch_edge = arrival_rows[0]["time"]
    launch_arrival = None
    data_start = None
    input_delay = 0.0
    for position, row in enumerate(arrival_rows[1:], 1):
        if row["text"].startswith("clock network delay") or row["text"] == "clock source latency":
            launch_arrival = row["time"]
        elif row["text"].endswith("input external delay"):
            input_delay = row["delay"]
            data_start = position + 1
            break
        elif "pin" in row and instance_of(row["pin"]) == start:
            launch_arrival = row["time"]
            data_start = position + 1
            break
        elif "pin" not in row:
            raise ParseError(f"{row['where']}: unexpected line in the launch clock: {row['text']}")
    if data_start is None or launch_arrival is None:
        raise ParseError(f"{name}: no launch clock pin of {start}")
    data_rows = arrival_rows[data_start:-1]
    arrival = arrival_rows[-1]["time"]
    if not data_rows or any("pin" not in row for row in data_rows):
        raise ParseError(f"{name}: the data path holds lines that are not pins")

    # Capture clock: its edge, the endpoint's clock pin, uncertainty,
    # common-path credit and the library's check
    edge = CLOCK_EDGE.fullmatch(required_rows[0]["text"])
    if not edge:
        raise ParseError(f"{required_rows[0]['where']}: the required time does not begin with its clock edge")
    capture_clock = edge["clock"]
    capture_edge = capture_arrival = required_rows[0]["time"]
    uncertainty = crpr = library = output_delay = 0.0
    for row in required_rows[1:-1]:
        text = row["text"]
        if "pin" in row or text.startswith("clock network delay") or text == "clock source latency":
            capture_arrival = row["time"]
        elif text == "clock uncertainty":
            uncertainty = row["delay"]
        elif text == "clock reconvergence pessimism":
            crpr = row["delay"]
        elif LIBRARY_CHECK.fullmatch(text):
            library = row["delay"]
        elif text.endswith("output external delay"):
            output_delay = row["delay"]
        else:
            raise ParseError(f"{row['where']}: unexpected line in the capture clock: {text}")
    required = required_rows[-1]["time"]
    if abs(required - (capture_arrival + uncertainty + crpr + library + output_delay)) > 0.0006:
        raise ParseError(f"{name}: the required time {required:.4f} does not add up")
    computed = required - arrival if path["type"] == "max" else arrival - required
    if abs(computed - slack) > 0.0002 or abs(slack - path["slack"]) > 0.0002:
        raise ParseError(f"{name}: the slack {slack:.4f} differs from {computed:.4f} or the header's {path['slack']:.4f}")

    # Match the data path with its pins in the layout
    if [row["pin"] for row in data_rows] != [pin["pin"] for pin in path["pins"]]:
        raise ParseError(f"{name}: the data path and its geometry list different pins")
    if data_rows[-1]["pin"] != path["endpoint"]:
        raise ParseError(f"{name}: the data path ends at {data_rows[-1]['pin']}, not at {path['endpoint']}")
    if len(path["nets"]) != sum(map(is_load, path["pins"])):
        raise ParseError(f"{name}: the geometry lacks some of the path's nets")

    # Count the cells, buffers apart, and the delay in wires and buffers
    logic = buffers = adders = fanout = 0
    wire_delay = buffer_delay = adder_delay = 0.0
    for position, (row, pin) in enumerate(zip(data_rows, path["pins"])):
        if is_load(pin):
            wire_delay += row["delay"]
            continue
        fanout = max(fanout, int(row["fanout"] or 0))
        if position == 0:
            continue
        cell = instance_of(pin["pin"])
        if BUFFER_MASTER.fullmatch(pin["master"]) or INVERTER_MASTER.fullmatch(pin["master"]) and REPAIR_NAME.fullmatch(cell):
            buffers += 1
            buffer_delay += row["delay"]
        else:
            logic += 1
        if ADDER_MASTER.fullmatch(pin["master"]):
            adders += 1
            adder_delay += row["delay"]

    first, last = path["pins"][0], path["pins"][-1]
    path.update(
        start_unit=unit_of(first["pin"], first["master"]), end_unit=unit_of(last["pin"], last["master"]),
        span=abs(last["x"] - first["x"]) + abs(last["y"] - first["y"]),
        hop=max((net["span"] for net in path["nets"]), default=0.0),
        logic=logic, buffers=buffers, adders=adders, fanout=fanout, wire_delay=wire_delay, buffer_delay=buffer_delay,
        adder_delay=adder_delay,
        capture_clock=capture_clock, period=capture_edge - launch_edge,
        launch=launch_arrival - launch_edge, capture=capture_arrival - capture_edge, crpr=crpr,
        uncertainty=abs(uncertainty), library=library, input_delay=input_delay,
        data_delay=arrival - launch_arrival - input_delay)
    path["skew"] = path["capture"] - path["launch"]


def classify(path):
    if path["hop"] > WIRE_UM:
        cause = "wire"
    elif path["skew"] + path["crpr"] < -SKEW_NS:
        cause = "skew"
    elif path["fanout"] > FANOUT:
        cause = "fanout"
    else:
        cause = "depth"
    units = path["start_unit"] if path["start_unit"] == path["end_unit"] else f"{path['start_unit']} > {path['end_unit']}"
    return f"{cause}, {units}"


def median(values):
    if not values:
        return 0.0
    return statistics.median_low(values) if all(isinstance(value, int) for value in values) else statistics.median(values)


def table(header, rows):
    widths = [max(len(str(cell)) for cell in column) for column in zip(header, *rows)]
    lines = ["  ".join(str(cell).rjust(width) if index else str(cell).ljust(width)
                       for index, (cell, width) in enumerate(zip(line, widths))).rstrip()
             for line in [header, ["-" * width for width in widths], *rows]]
    return lines


# Tabulate the classes and the paths of a setup report
def setup_tables(report):
    paths = report["paths"]
    for path in paths:
        path["class"] = classify(path)
    core = [path for path in paths if path["type"] == "max"]
    lines = [f"paths: {report['mode']} {report['corner']} {report['check']}, layout {report['layout']}, "
             f"parasitics {report['spef']}",
             f"paths: constraints {report['constraints']}",
             f"paths: mode worst slack {report['worst']:.4f} ns, tns {report['tns']:.4f} ns, "
             f"endpoints failing {report['failing']}"]
    for clock in sorted({path["capture_clock"] for path in core}):
        own = [path for path in core if path["capture_clock"] == clock]
        lines.append(f"paths: {len(own)} paths captured by {clock}, period {median([p['period'] for p in own]):.4f} ns, "
                     f"setup uncertainty {median([p['uncertainty'] for p in own]):.4f} ns, launch insertion "
                     f"{min(p['launch'] for p in own):.3f} to {max(p['launch'] for p in own):.3f} ns, capture "
                     f"{min(p['capture'] for p in own):.3f} to {max(p['capture'] for p in own):.3f} ns")

    classes = {}
    for path in paths:
        classes.setdefault(path["class"], []).append(path)
    rows = []
    for name, members in sorted(classes.items(), key=lambda item: min(path["slack"] for path in item[1])):
        rows.append([
            name, len(members), f"{min(p['slack'] for p in members):.4f}",
            f"{median([p['logic'] for p in members]):g}+{median([p['buffers'] for p in members]):g}",
            f"{median([p['fanout'] for p in members]):g}", f"{median([p['span'] for p in members]):.0f}",
            f"{median([p['hop'] for p in members]):.0f}", f"{median([p['launch'] for p in members]):.3f}",
            f"{median([p['capture'] for p in members]):.3f}", f"{median([p['crpr'] for p in members]):.3f}",
            f"{median([p['skew'] for p in members]):+.3f}", f"{median([p['skew'] + p['crpr'] for p in members]):+.3f}",
            f"{median([p['data_delay'] for p in members]):.3f}",
            f"{median([p['buffer_delay'] + p['wire_delay'] for p in members]):.3f}",
            f"{median([p['adder_delay'] for p in members]):.3f}"])
    lines += ["", "Classes, medians but for the count and the worst slack", ""]
    lines += table(["class", "paths", "worst", "depth", "fanout", "span", "net", "launch", "capture", "crpr", "skew",
                    "skew+crpr", "data", "wire+buf", "adders"], rows)
    lines += ["", "depth: logic cells + buffers; fanout: largest on the path; span: start to end, um; net: longest",
              "driver to load on the path, um; launch, capture: clock insertion, ns; skew: capture - launch, ns;",
              "data: clock pin to endpoint, ns; wire+buf, adders: delay in wires and buffers, and in adder cells, ns"]

    rows = []
    for path in paths:
        rows.append([
            path["index"], f"{path['slack']:.4f}", path["class"], f"{path['logic']}+{path['buffers']}", path["fanout"],
            f"{path['span']:.0f}", f"{path['hop']:.0f}", f"{path['launch']:.3f}", f"{path['capture']:.3f}",
            f"{path['crpr']:.3f}", f"{path['skew']:+.3f}", f"{path['data_delay']:.3f}",
            f"{path['buffer_delay'] + path['wire_delay']:.3f}", f"{path['adder_delay']:.3f}",
            slack_text(path.get("launches")), path["startpoint"], path["endpoint"]])
    lines += ["", "Paths (next: worst slack of the paths that the endpoint's cell launches)", ""]
    lines += table(["path", "slack", "class", "depth", "fanout", "span", "net", "launch", "capture", "crpr", "skew",
                    "data", "wire+buf", "adders", "next", "startpoint", "endpoint"], rows)
    return lines


# Tabulate the paths of a hold report, with the input delay of port paths
def hold_tables(report):
    paths = report["paths"]
    lines = ["", f"Hold, {report['mode']} {report['corner']}, {report['scope']} ({Path(report['file']).name})", "",
             f"paths: mode worst hold slack {report['worst']:.4f} ns, tns {report['tns']:.4f} ns, "
             f"endpoints failing {report['failing']}",
             f"paths: {len(paths)} paths, worst {min(p['slack'] for p in paths):.4f} ns, "
             f"median {median([p['slack'] for p in paths]):.4f} ns, "
             f"{sum(p['slack'] < 0.1 for p in paths)} under 0.1 ns", ""]
    rows = []
    for path in sorted(paths, key=lambda path: path["slack"])[:10]:
        rows.append([f"{path['slack']:.4f}", f"{path['input_delay']:.3f}", f"{path['data_delay']:.3f}",
                     f"{path['launch']:.3f}", f"{path['capture']:.3f}", f"{path['crpr']:.3f}",
                     f"{path['uncertainty']:.3f}", f"{path['library']:+.3f}", f"{path['logic']}+{path['buffers']}",
                     path["startpoint"], path["endpoint"]])
    lines += table(["slack", "input", "data", "launch", "capture", "crpr", "uncertainty", "library", "depth",
                    "startpoint", "endpoint"], rows)
    return lines


def slack_text(value):
    return "none" if value is None else f"{value:.4f}"


# Give the room to delay the clock of each class's worst endpoint: the
# setup slack of what its cell launches, and the hold slack into the cell
def skew_room(setup, hold):
    captures = {path["endpoint"]: path.get("captures") for path in hold["paths"]}
    rows = []
    seen = set()
    for path in setup["paths"]:
        if path["class"] in seen or path["endpoint"] not in captures:
            continue
        seen.add(path["class"])
        bounds = [value for value in (path.get("launches"), captures[path["endpoint"]]) if value is not None]
        rows.append([path["class"], f"{path['slack']:.4f}", slack_text(path.get("launches")),
                     slack_text(captures[path["endpoint"]]), slack_text(min(bounds) if bounds else None),
                     path.get("cell", path["endpoint"])])
    lines = ["", f"Room to delay the capture clock of each class's worst path, setup at {setup['corner']} and hold at "
             f"{hold['corner']}", ""]
    return lines + table(["class", "slack", "next setup", "hold in", "room", "endpoint cell"], rows)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("report", type=Path, help="setup report of path_classes.tcl")
    parser.add_argument("--count", type=int, help="number of paths that the report must hold")
    parser.add_argument("--hold", type=Path, action="append", default=[], help="hold report of path_classes.tcl")
    parser.add_argument("--endpoints", type=Path, help="write the setup paths' endpoints to this file")
    parser.add_argument("--out", type=Path, help="write the tables to this file")
    arguments = parser.parse_args()

    try:
        print(f"paths: reading {arguments.report}", flush=True)
        report = read_report(arguments.report)
        if report["check"] != "setup":
            raise ParseError(f"{arguments.report} is a {report['check']} report")
        if arguments.count is not None and len(report["paths"]) != arguments.count:
            raise ParseError(f"{arguments.report} holds {len(report['paths'])} paths, not {arguments.count}")
        lines = setup_tables(report)
        for hold in arguments.hold:
            print(f"paths: reading {hold}", flush=True)
            hold_report = read_report(hold)
            if hold_report["check"] != "hold":
                raise ParseError(f"{hold} is a {hold_report['check']} report")
            lines += hold_tables(hold_report)
            if all("captures" in path for path in hold_report["paths"]) and "endpoints of" in hold_report["scope"]:
                lines += skew_room(report, hold_report)
    except (ParseError, OSError) as error:
        print(f"FAIL paths: {error}")
        return 1

    text = "\n".join(lines) + "\n"
    print(text, end="")
    if arguments.endpoints:
        arguments.endpoints.write_text("".join(path["endpoint"] + "\n" for path in report["paths"]))
        print(f"paths: {len(report['paths'])} endpoints in {arguments.endpoints}")
    if arguments.out:
        arguments.out.write_text(text)
        print(f"paths: tables in {arguments.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
