#!/usr/bin/env python3
"""SRAM port clock duty and the SRAMs' Liberty power"""

import argparse
import json
import math
import re
import sys
import tomllib
from collections import Counter
from pathlib import Path

import power_groups

SRAM_MASTER = "sky130_sram_2kbyte_1rw1r_32x512_8"
MACROS = [f"u_averager.u_sram_{side}{bank}.u_macro" for side in "iq" for bank in range(4)]

# Port 0 writes with web0 tied low, port 1 reads
PORTS = [
    {"number": 0, "use": "write", "clock": "clk0", "select": "csb0", "tied": {"web0": False}, "model": "Writing"},
    {"number": 1, "use": "read", "clock": "clk1", "select": "csb1", "tied": {}, "model": "Reading"},
]
PROBE_LINE = re.compile(r"PORT_DUTY pca_tb\.dut\.(\S+)\.port_duty_probe (.*)")
PROBE_FIELDS = ["time_ns", "clock"] + [f"port{port}_{name}" for port in (0, 1)
                                       for name in ("edges", "enabled", "accesses", "stopped")]
MODEL_LINE = re.compile(r"^\s*\d+ (Reading|Writing) pca_tb\.dut\.(\S+) addr")
ACTIVITY_ENTRY = re.compile(r'set "::so::activity\((.+)\)" \{(\S+) (\S+)\}')

# Targets of the gating ECO
HALF_SHARE = 0.5
PREDICTION_TOLERANCE = 0.10
OTHER_GROWTH = 0.02

# The activity file keeps five significant digits, and the probe's counts
# may miss one edge at either end of the run
RATE_TOLERANCE = 1e-3
EDGE_SLACK = 1

# The counted run must reproduce release 1.1's SRAM power this closely
# before its factor is applied to the ECO
CALIBRATION_TOLERANCE = 0.02

# instances.tsv against report.json, as power_groups.py allows
TOTAL_TOLERANCE = 5e-3

REPORT_KEYS = ["workload_ns", "period_ns", "calibration", "base_sram_internal_mw", "base_sram_switching_mw",
               "base_sram_leakage_mw", "base_sram_liberty_mw", "base_other_mw", "predicted_sram_internal_mw"]
TOTAL_KEY = "predicted_sram_liberty_mw"

# Where a prediction takes the SRAMs' switching and leakage: release 1.1's
# run, when the counted workload is its own, or the judged run
PARTS = ("base", "run")


class Failure(Exception):
    pass


# Liberty

GROUP_START = re.compile(r"\s*([A-Za-z_]\w*)\s*\(([^)]*)\)\s*\{")
SIMPLE = re.compile(r'\s*([A-Za-z_]\w*)\s*:\s*("[^"]*"|[^;{}]*?)\s*;')
COMPLEX = re.compile(r'\s*([A-Za-z_]\w*)\s*\(((?:"[^"]*"|[^)"])*)\)\s*;')
GROUP_END = re.compile(r"\s*\}\s*;?")


def liberty_tree(path):
    """{kind, name, attributes, groups} of a Liberty file"""
    try:
        text = Path(path).read_text()
    except OSError as error:
        raise Failure(f"can't read the Liberty view: {error}")
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S).replace("\\\n", " ")
    root = {"kind": "file", "name": "", "attributes": {}, "groups": []}
    stack = [root]
    position = 0
    while text[position:].strip():
        for pattern, kind in ((GROUP_START, "start"), (SIMPLE, "simple"), (COMPLEX, "complex"), (GROUP_END, "end")):
            match = pattern.match(text, position)
            if match:
                break
        else:
            line = text.count("\n", 0, position) + 1
            raise Failure(f"{path}:{line}: unparsed Liberty text: {text[position:position + 60].strip()}")
        position = match.end()
        if kind == "start":
            group = {"kind": match[1], "name": match[2].strip().strip('"'), "attributes": {}, "groups": []}
            stack[-1]["groups"].append(group)
            stack.append(group)
        elif kind == "end":
            if len(stack) == 1:
                raise Failure(f"{path}: a closing brace with no group open")
            stack.pop()
        else:
            stack[-1]["attributes"][match[1]] = match[2].strip()
    if len(stack) != 1 or len(root["groups"]) != 1:
        raise Failure(f"{path}: the file does not hold exactly one closed library group")
    return root["groups"][0]


def unit_scale(text, units):
    match = re.fullmatch(r'"?\s*([\d.]+)\s*([a-zA-Z]+)\s*"?', text)
    if not match or match[2] not in units:
        raise Failure(f"unparsed Liberty unit {text}")
    return float(match[1]) * units[match[2]]


def energy_scale_pj(library):
    """pJ per unit of internal energy: the voltage unit times the capacitance unit"""
    attributes = library["attributes"]
    if "voltage_unit" not in attributes or "capacitive_load_unit" not in attributes:
        raise Failure("the Liberty view states no voltage_unit or capacitive_load_unit")
    volts = unit_scale(attributes["voltage_unit"], {"V": 1.0, "mV": 1e-3})
    value, unit = (part.strip().strip('"') for part in attributes["capacitive_load_unit"].split(","))
    picofarads = float(value) * {"pf": 1.0, "ff": 1e-3, "nf": 1e3}[unit.lower()]
    return volts * picofarads


def condition_holds(when, pins, state):
    """Value of a Liberty when condition with the given pin states"""
    expression = when.strip('"')
    if not re.fullmatch(r"[\w\s!&|()]+", expression):
        raise Failure(f"unparsed when condition {when}")
    names = set(re.findall(r"[A-Za-z_]\w*", expression))
    if names - pins.keys():
        raise Failure(f"the when condition {when} names {', '.join(sorted(names - pins.keys()))}, "
                      f"whose state the workload does not give")
    python = expression.replace("!", " not ").replace("&", " and ").replace("|", " or ")
    return bool(eval(python, {"__builtins__": {}}, {name: pins[name](state) for name in names}))


def clock_energies(path):
    """{port: {select low or high: (rise, fall) in pJ}} of each clock pin"""
    library = liberty_tree(path)
    cells = [group for group in library["groups"] if group["kind"] == "cell" and group["name"] == SRAM_MASTER]
    if len(cells) != 1:
        raise Failure(f"{path} has no cell {SRAM_MASTER}")
    scale = energy_scale_pj(library)
    pins = {}

    def walk(group):
        for child in group["groups"]:
            if child["kind"] == "pin":
                pins[child["name"]] = child
            walk(child)

    walk(cells[0])
    clock_pins = {port["clock"] for port in PORTS}
    others = sorted(name for name, pin in pins.items() if name not in clock_pins
                    and any(group["kind"] == "internal_power" for group in pin["groups"]))
    if others:
        raise Failure(f"{path} puts internal power on {', '.join(others)}, which the prediction leaves out")
    energies = {}
    for port in PORTS:
        if port["clock"] not in pins:
            raise Failure(f"{path} has no pin {port['clock']}")
        tables = [group for group in pins[port["clock"]]["groups"] if group["kind"] == "internal_power"]
        if not tables:
            raise Failure(f"{path} gives {port['clock']} no internal power")

        # Hold the select as asked and every tied pin at its level
        states = {port["select"]: lambda low: not low}
        states.update({name: (lambda low, level=level: level) for name, level in port["tied"].items()})
        energies[port["number"]] = {}
        for low in (True, False):
            chosen = [table for table in tables
                      if "when" not in table["attributes"] or condition_holds(table["attributes"]["when"], states, low)]
            if len(chosen) != 1:
                raise Failure(f"{path}: {len(chosen)} internal_power groups of {port['clock']} hold with "
                              f"{port['select']} {'low' if low else 'high'}, where one must")
            pair = []
            for edge in ("rise_power", "fall_power"):
                found = [group for group in chosen[0]["groups"] if group["kind"] == edge]
                if len(found) != 1 or found[0]["name"] != "scalar":
                    raise Failure(f"{path}: the {edge} of {port['clock']} is not one scalar value; only scalar "
                                  "clock-pin energies are handled, because their slew does not matter")
                values = found[0]["attributes"].get("values", "")
                try:
                    pair.append(float(values.strip('"')) * scale)
                except ValueError:
                    raise Failure(f"{path}: unparsed values {values} of {port['clock']}")
            energies[port["number"]]["low" if low else "high"] = tuple(pair)
    return energies


# Simulation counts

def read_counts(path):
    """({macro: {field: count}}, {macro: {port: model accesses}}) of the probe run"""
    try:
        lines = Path(path).read_text().splitlines()
    except OSError as error:
        raise Failure(f"can't read the bench log: {error}")
    if "BENCH PASS" not in lines or any(line.startswith("BENCH FAIL") for line in lines):
        raise Failure(f"{path}: the workload did not end with BENCH PASS")
    counts = {}
    model = {macro: Counter() for macro in MACROS}
    for line in lines:
        match = PROBE_LINE.fullmatch(line.strip())
        if match:
            macro = match[1] + ".u_macro"
            fields = dict(part.split("=", 1) for part in match[2].split())
            if set(fields) != set(PROBE_FIELDS):
                raise Failure(f"{path}: unparsed probe line {line[:100]}")
            try:
                counts[macro] = {name: (float(value) if name == "time_ns" else int(value))
                                 for name, value in fields.items()}
            except ValueError:
                raise Failure(f"{path}: unparsed probe line {line[:100]}")
            continue
        match = MODEL_LINE.match(line)
        if match:
            macro = match[2]
            if macro not in model:
                raise Failure(f"{path}: an access of an unknown macro {macro}")
            model[macro][match[1]] += 1
    if sorted(counts) != sorted(MACROS):
        raise Failure(f"{path}: probe lines for {len(counts)} macros, where the {len(MACROS)} SRAMs need one each")
    times = {row["time_ns"] for row in counts.values()}
    if len(times) != 1:
        raise Failure(f"{path}: the probes end at different times {sorted(times)}")

    # Check the gates' pin edges against the sampled enables, and the
    # accesses against the macro model's record of them
    for macro, row in counts.items():
        for port in PORTS:
            key = f"port{port['number']}"
            if abs(row[f"{key}_edges"] - row[f"{key}_enabled"]) > EDGE_SLACK:
                raise Failure(f"{macro} port {port['number']}: {row[f'{key}_edges']} edges at the pin but "
                              f"{row[f'{key}_enabled']} cycles with the gate's enable sampled high")
            if row[f"{key}_stopped"]:
                raise Failure(f"{macro} port {port['number']}: {row[f'{key}_stopped']} accesses in cycles "
                              "whose port clock is stopped")
            if row[f"{key}_edges"] > row["clock"] + EDGE_SLACK:
                raise Failure(f"{macro} port {port['number']}: more gated edges than clock edges")
            if model[macro][port["model"]] != row[f"{key}_accesses"]:
                raise Failure(f"{macro} port {port['number']}: the probe counts {row[f'{key}_accesses']} accesses, "
                              f"the macro model {model[macro][port['model']]}")
    return counts


# Sign-off runs

def read_activity(path, names):
    """{pin: (toggles per second, share of time high)} of the named pins"""
    wanted = set(names)
    found = {}
    try:
        with open(path) as activity:
            for line in activity:
                match = ACTIVITY_ENTRY.fullmatch(line.rstrip("\n"))
                if match:
                    name = match[1].replace("\\", "")
                    if name in wanted:
                        found[name] = (float(match[2]), float(match[3]))
    except OSError as error:
        raise Failure(f"can't read the activity file: {error}")
    except ValueError:
        raise Failure(f"{path}: unparsed activity entry")
    missing = sorted(wanted - found.keys())
    if missing:
        raise Failure(f"{path} has no entry for {', '.join(missing[:3])}")
    return found


def read_run(folder, macro_mw=None):
    """Power split of a sign-off run: its SRAM rows, SRAM and other totals in mW, report figures"""
    folder = Path(folder)
    table_path = folder / "power" / "instances.tsv"
    report_path = folder / "report.json"
    for path in (table_path, report_path):
        if not path.is_file():
            raise Failure(f"{path} is missing")
    try:
        table = power_groups.read_power(table_path)
    except power_groups.Failure as error:
        raise Failure(str(error))
    try:
        signed = json.loads(report_path.read_text())
        figures = signed["figures"]
        report = {key: float(figures[key]) for key in ("power_mw", "macro_power_mw", "workload_ns")}
    except (KeyError, TypeError, ValueError) as error:
        raise Failure(f"{report_path}: no figure {error}")
    report["period_ns"] = workload_period(signed, report_path)
    srams = {name: row for name, row in table.items() if row[0] == SRAM_MASTER}
    if sorted(srams) != sorted(MACROS):
        raise Failure(f"{table_path} lists {len(srams)} SRAMs ({', '.join(sorted(srams)[:3])}), "
                      f"not the {len(MACROS)} of the averager")
    parts = {column: math.fsum(row[index] for row in srams.values()) * 1e3
             for index, column in enumerate(("internal", "switching", "leakage", "total"), 1)}
    everything = math.fsum(row[4] for row in table.values()) * 1e3
    other = everything - parts["total"]

    # Tie the table to report.json, whose macro power is the SRAM rows plus
    # the limits' figure for each copy
    signed_other = report["power_mw"] - report["macro_power_mw"]
    if abs(other - signed_other) > TOTAL_TOLERANCE * signed_other:
        raise Failure(f"{table_path}: all but the SRAMs is {other:.4f} mW, report.json's power_mw less "
                      f"macro_power_mw {signed_other:.4f} mW")
    run = {"srams": srams, "sram": parts, "other": other, "report": report, "folder": folder}
    if macro_mw is not None:
        check_estimate(run, macro_mw)
    return run


def check_estimate(run, macro_mw):
    """report.json's macro power against the SRAM rows and the limits' figure for each copy"""
    report = run["report"]
    added = report["macro_power_mw"] - run["sram"]["total"]
    if abs(added - len(run["srams"]) * macro_mw) > 1e-6 * report["macro_power_mw"]:
        raise Failure(f"{run['folder'] / 'report.json'}: macro_power_mw {report['macro_power_mw']:.4f} mW is the "
                      f"SRAM rows' {run['sram']['total']:.4f} mW plus {added:.4f} mW, not plus "
                      f"{len(run['srams'])} x {macro_mw} mW")


def workload_period(signed, path):
    """clk_hi period of a run's workload: the figure period_ns, or in a run of the power step alone its period item"""
    if "period_ns" in signed["figures"]:
        try:
            return float(signed["figures"]["period_ns"])
        except (TypeError, ValueError):
            raise Failure(f"{path}: unparsed figure period_ns {signed['figures']['period_ns']}")
    items = signed.get("checks", {}).get("power", {}).get("items", [])
    texts = [item.get("text", "") for item in items if item.get("name") == "period/clk_hi"]
    match = re.search(r"runs clk_hi at ([\d.]+) ns", texts[0]) if len(texts) == 1 else None
    if not match:
        raise Failure(f"{path}: no figure period_ns and no power item period/clk_hi that gives the workload's period")
    return float(match[1])


def limits_macro_mw(path):
    try:
        return float(tomllib.loads(Path(path).read_text())["power"]["macro_mw"][SRAM_MASTER])
    except (OSError, tomllib.TOMLDecodeError, KeyError, TypeError, ValueError) as error:
        raise Failure(f"{path}: no [power] macro_mw for {SRAM_MASTER} ({error})")


# Prediction

def port_energy_pj(energies, port, edges, accesses):
    """Clock-pin energy of a port over a run: every edge rises and falls once"""
    low, high = energies[port]["low"], energies[port]["high"]
    return accesses * sum(low) + (edges - accesses) * sum(high)


def calibrate(arguments, energies, counts, base, time_ns):
    """Factor on the view's clock-pin energies, from release 1.1's run and the counts of its workload"""
    if abs(base["report"]["workload_ns"] - time_ns) > 1e-6 * time_ns:
        raise Failure(f"the counted run ends at {time_ns:.3f} ns, release 1.1's power run at "
                      f"{base['report']['workload_ns']:.3f} ns")
    if abs(base["report"]["period_ns"] - arguments.period) > 1e-6 * arguments.period:
        raise Failure(f"the counted run's period is {arguments.period} ns, "
                      f"release 1.1's {base['report']['period_ns']} ns")

    # Compare release 1.1's clock and select activity with the counts,
    # since its clocks ran in every cycle and its selects are the patched RTL's
    pins = [f"{macro}.{port[key]}" for macro in MACROS for port in PORTS for key in ("clock", "select")]
    activity = read_activity(Path(arguments.base) / "activity" / "activity.tcl", pins)
    seconds = time_ns * 1e-9
    worst = 0.0
    for macro in MACROS:
        row = counts[macro]
        for port in PORTS:
            rate, _ = activity[f"{macro}.{port['clock']}"]
            edges = rate * seconds / 2
            _, high = activity[f"{macro}.{port['select']}"]
            low_cycles = (1 - high) * time_ns / arguments.period
            accesses = row[f"port{port['number']}_accesses"]
            pairs = ((row["clock"], edges, "clock edges"), (accesses, low_cycles, "access cycles"))
            for counted, signed, what in pairs:
                error = abs(counted - signed) / max(signed, 1.0)
                worst = max(worst, error)
                if error > RATE_TOLERANCE and abs(counted - signed) > EDGE_SLACK:
                    raise Failure(f"{macro} port {port['number']}: {counted} {what} counted, {signed:.1f} in "
                                  f"release 1.1's activity")
    print(f"port-duty: clock edges and accesses agree with release 1.1's activity, worst {100 * worst:.3f} %")

    # Calibrate on release 1.1, whose clock pins saw every edge
    ungated = math.fsum(math.fsum(port_energy_pj(energies, port["number"], counts[macro]["clock"],
                                                 counts[macro][f"port{port['number']}_accesses"]) for port in PORTS)
                        / time_ns for macro in MACROS)
    measured = math.fsum(base["srams"][macro][1] * 1e3 for macro in MACROS)
    calibration = measured / ungated
    if abs(calibration - 1) > CALIBRATION_TOLERANCE:
        raise Failure(f"the counted clock edges give {ungated:.4f} mW of release 1.1's SRAM "
                      f"internal power, sign-off {measured:.4f} mW")
    print(f"port-duty: release 1.1's SRAM internal power {measured:.4f} mW, "
          f"{ungated:.4f} mW from the counts, factor {calibration:.6f}")
    note = (f"Release 1.1's SRAM internal power is {measured:.4f} mW in its sign-off run and "
            f"{ungated:.4f} mW from the counted clock edges, so the prediction is scaled by {calibration:.6f}.")
    return calibration, note


def calibration_of(arguments, base):
    """Factor of a prediction that was calibrated on release 1.1's run, and a note on it"""
    prediction = read_prediction(arguments.calibration)
    figures = prediction["figures"]
    if prediction["parts"] != "base":
        raise Failure(f"{arguments.calibration} was not calibrated on release 1.1's workload itself")
    if (abs(figures["base_sram_liberty_mw"] - base["sram"]["total"]) > 1e-6 * base["sram"]["total"]
            or abs(figures["base_other_mw"] - base["other"]) > 1e-6 * base["other"]):
        raise Failure(f"{arguments.calibration} was calibrated on another release 1.1 run (its SRAMs "
                      f"{figures['base_sram_liberty_mw']:.4f} mW, {arguments.base}'s {base['sram']['total']:.4f} mW)")
    for key in ("workload_ns", "period_ns"):
        if abs(figures[key] - base["report"][key]) > 1e-6 * base["report"][key]:
            raise Failure(f"{arguments.calibration} counted a workload whose {key} is {figures[key]}, "
                          f"release 1.1's run's {base['report'][key]}")
    calibration = figures["calibration"]
    if abs(calibration - 1) > CALIBRATION_TOLERANCE:
        raise Failure(f"{arguments.calibration} gives the factor {calibration}, more than "
                      f"{100 * CALIBRATION_TOLERANCE:g} % from 1")
    print(f"port-duty: factor {calibration:.6f} of {arguments.calibration}, counted at {figures['period_ns']} ns "
          f"over {figures['workload_ns']:.3f} ns")
    note = (f"The factor {calibration:.6f} on the view's energies is that of {arguments.calibration}, which counted "
            f"the patched RTL's workload at release 1.1's {figures['period_ns']} ns ({figures['workload_ns']:.3f} ns) "
            "and matched it to release 1.1's SRAM internal power.")
    return calibration, note


def predict(arguments):
    energies = clock_energies(arguments.liberty)
    print(f"port-duty: clock-pin energies of {arguments.liberty} read")
    base_lib = Path(arguments.base) / "power" / "macro0.lib"
    if not base_lib.is_file():
        raise Failure(f"{base_lib} is missing")
    if clock_energies(base_lib) != energies:
        raise Failure(f"the clock-pin energies of {base_lib}, which release 1.1's run used, differ from "
                      f"{arguments.liberty}")
    counts = read_counts(arguments.bench_log)
    time_ns = next(iter(counts.values()))["time_ns"]
    print(f"port-duty: probe counts of the {len(counts)} SRAMs read, workload {time_ns:.3f} ns")

    macro_mw = limits_macro_mw(arguments.limits)
    base = read_run(arguments.base, macro_mw)
    if arguments.calibration:
        calibration, note = calibration_of(arguments, base)
        parts = "run"
    else:
        calibration, note = calibrate(arguments, energies, counts, base, time_ns)
        parts = "base"

    # Predict each macro's clock pins from the gated edges; switching and
    # leakage stay release 1.1's only where the workload is its own
    rows = []
    predicted = {}
    for macro in MACROS:
        row = counts[macro]
        internal = 0.0
        for port in PORTS:
            key = f"port{port['number']}"
            port_mw = calibration * port_energy_pj(energies, port["number"], row[f"{key}_edges"],
                                                   row[f"{key}_accesses"]) / time_ns
            internal += port_mw
            rows.append((macro, port, row["clock"], row[f"{key}_edges"], row[f"{key}_accesses"], port_mw))
        switching, leakage = (base["srams"][macro][index] * 1e3 for index in (2, 3))
        predicted[macro] = (internal, internal + switching + leakage if parts == "base" else None)
    write_report(arguments, energies, base, calibration, note, parts, rows, predicted, time_ns)


def write_report(arguments, energies, base, calibration, note, parts, rows, predicted, time_ns):
    sram = base["sram"]
    total_internal = math.fsum(value[0] for value in predicted.values())
    lines = [f"SRAM port duty on the workload, gated RTL, clk_hi {arguments.period} ns, {time_ns:.3f} ns", "",
             f"{'macro':<28} {'port':<8} {'clock':>6} {'gated':>6} {'duty %':>7} {'access':>6} {'access %':>8} "
             f"{'extra':>5} {'mW':>7}"]
    for macro, port, clock, edges, accesses, port_mw in rows:
        lines.append(f"{macro:<28} {port['number']} {port['use']:<6} {clock:>6} {edges:>6} {100 * edges / clock:>7.2f} "
                     f"{accesses:>6} {100 * accesses / clock:>8.2f} {edges - accesses:>5} {port_mw:>7.4f}")
    pair0, pair1 = energies[0], energies[1]
    lines += ["",
              "clock is the ungated clock's rising edges, gated those at the macro's clock pin, access the cycles with",
              "the port's chip select low and extra the gated edges without an access. mW is the predicted internal",
              "power of the port's clock pin.", "",
              f"Energy per clock edge in the view, rise and fall: clk0 {pair0['low'][0]:.4f} and "
              f"{pair0['low'][1]:.4f} pJ "
              f"with csb0 low, {pair0['high'][0]:.4f} and {pair0['high'][1]:.4f} pJ with csb0 high (web0 low); clk1 "
              f"{pair1['low'][0]:.4f} and {pair1['low'][1]:.4f} pJ with csb1 low, {pair1['high'][0]:.4f} and "
              f"{pair1['high'][1]:.4f} pJ with csb1 high.",
              note]
    if parts == "base":
        total = math.fsum(value[1] for value in predicted.values())
        lines += ["Switching and leakage of each macro are release 1.1's.", "",
                  f"{'macro':<28} {'release 1.1':>11} {'predicted':>10} {'internal':>9}"]
        for macro in MACROS:
            lines.append(f"{macro:<28} {base['srams'][macro][4] * 1e3:>11.4f} {predicted[macro][1]:>10.4f} "
                         f"{predicted[macro][0]:>9.4f}")
        lines.append(f"{'all eight':<28} {sram['total']:>11.4f} {total:>10.4f} {total_internal:>9.4f}")
    else:
        lines += ["Only the internal power is predicted. The workload is not release 1.1's, so the check adds the "
                  "judged run's own switching and leakage of each macro.", "",
                  f"{'macro':<28} {'release 1.1 internal':>20} {'predicted internal':>18}"]
        for macro in MACROS:
            lines.append(f"{macro:<28} {base['srams'][macro][1] * 1e3:>20.4f} {predicted[macro][0]:>18.4f}")
        lines.append(f"{'all eight':<28} {sram['internal']:>20.4f} {total_internal:>18.4f}")
    lines += ["",
              f"workload_ns {time_ns:.3f}",
              f"period_ns {arguments.period}",
              f"calibration {calibration:.6f}",
              f"base_sram_internal_mw {sram['internal']:.6f}",
              f"base_sram_switching_mw {sram['switching']:.6f}",
              f"base_sram_leakage_mw {sram['leakage']:.6f}",
              f"base_sram_liberty_mw {sram['total']:.6f}",
              f"base_other_mw {base['other']:.6f}",
              f"predicted_sram_internal_mw {total_internal:.6f}"]
    if parts == "base":
        lines.append(f"{TOTAL_KEY} {total:.6f}")
    lines.append(f"switching_leakage {parts}")
    lines += [f"predicted_internal {macro} {predicted[macro][0]:.6f}" for macro in MACROS]
    if parts == "base":
        lines += [f"predicted_macro {macro} {predicted[macro][1]:.6f}" for macro in MACROS]
    lines += [f"calibrated_on {base['folder']}", ""]
    out = Path(arguments.out)
    out.parent.mkdir(parents=True, exist_ok=True)
    out.write_text("\n".join(lines))
    print("\n".join(lines))
    print(f"port-duty: wrote {out}")


# Check of a sign-off run

def read_prediction(path):
    """{figures, parts, internal, totals} of a prediction; totals only where switching and leakage are release 1.1's"""
    try:
        lines = Path(path).read_text().splitlines()
    except OSError as error:
        raise Failure(f"can't read the prediction: {error}")
    figures = {}
    macros = {"predicted_internal": {}, "predicted_macro": {}}
    parts = None
    for line in lines:
        words = line.split()
        try:
            if len(words) == 2 and words[0] in REPORT_KEYS + [TOTAL_KEY]:
                figures[words[0]] = float(words[1])
            elif len(words) == 3 and words[0] in macros:
                macros[words[0]][words[1]] = float(words[2])
            elif len(words) == 2 and words[0] == "switching_leakage":
                parts = words[1]
        except ValueError:
            raise Failure(f"{path}: unparsed line {line[:80]}")
    if parts not in PARTS:
        raise Failure(f"{path} has no line switching_leakage base or run")
    required = REPORT_KEYS + ([TOTAL_KEY] if parts == "base" else [])
    missing = [key for key in required if key not in figures]
    if missing:
        raise Failure(f"{path} has no line {', '.join(missing)}")
    for key in ("predicted_internal",) + (("predicted_macro",) if parts == "base" else ()):
        if sorted(macros[key]) != sorted(MACROS):
            raise Failure(f"{path} gives {key} for {len(macros[key])} macros, not the {len(MACROS)} SRAMs")
    return {"figures": figures, "parts": parts, "internal": macros["predicted_internal"],
            "totals": macros["predicted_macro"] if parts == "base" else None}


def base_figures(arguments, base):
    """Name, SRAM figure and other figure that the verdicts compare with, in mW"""
    given = [arguments.base_name, arguments.base_sram_mw, arguments.base_other_mw]
    if all(value is None for value in given):
        return {"name": "release 1.1's", "sram": base["sram"]["total"], "other": base["other"],
                "sram_text": f"{base['sram']['total']:.4f}", "other_text": f"{base['other']:.4f}"}
    if any(value is None for value in given) or not arguments.base_name.strip():
        raise Failure("a base of the records needs all of --base-name, --base-sram-mw and --base-other-mw")
    for option, value in (("--base-sram-mw", arguments.base_sram_mw), ("--base-other-mw", arguments.base_other_mw)):
        if not math.isfinite(value) or value <= 0:
            raise Failure(f"{option} {value} is not a power")
    return {"name": arguments.base_name, "sram": arguments.base_sram_mw, "other": arguments.base_other_mw,
            "sram_text": f"{arguments.base_sram_mw:g}", "other_text": f"{arguments.base_other_mw:g}"}


def check(arguments):
    prediction = read_prediction(arguments.prediction)
    figures = prediction["figures"]
    base = read_run(arguments.base, limits_macro_mw(arguments.base_limits or arguments.limits))
    reference = base_figures(arguments, base)
    run = read_run(arguments.run)
    print(f"port-duty-check: run {arguments.run}, workload {run['report']['workload_ns']:.3f} ns at "
          f"{run['report']['period_ns']} ns")

    # Check that the run is the counted workload under the product's limits
    for key in ("workload_ns", "period_ns"):
        if abs(run["report"][key] - figures[key]) > 1e-6 * figures[key]:
            raise Failure(f"the run's {key} is {run['report'][key]}, the counted run's {figures[key]}")
    macro_mw = limits_macro_mw(arguments.limits)
    check_estimate(run, macro_mw)
    if abs(base["sram"]["total"] - figures["base_sram_liberty_mw"]) > 1e-6 * base["sram"]["total"]:
        raise Failure(f"the prediction was calibrated on another release 1.1 run (its SRAMs "
                      f"{figures['base_sram_liberty_mw']:.4f} mW, {arguments.base}'s "
                      f"{base['sram']['total']:.4f} mW)")

    sram = run["sram"]
    print(f"port-duty-check: SRAM Liberty power {sram['total']:.4f} mW (internal {sram['internal']:.4f}, switching "
          f"{sram['switching']:.4f}, leakage {sram['leakage']:.4f}), report.json's macro_power_mw "
          f"{run['report']['macro_power_mw']:.4f} mW less {len(MACROS)} x {macro_mw:g} mW")

    # Complete a prediction of the internal power with the run's switching and leakage
    if prediction["parts"] == "base":
        predicted_macros = prediction["totals"]
        expected = figures[TOTAL_KEY]
    else:
        predicted_macros = {macro: prediction["internal"][macro] + (run["srams"][macro][2] + run["srams"][macro][3]) * 1e3
                            for macro in MACROS}
        expected = math.fsum(predicted_macros.values())
        internal_error = sram["internal"] / figures["predicted_sram_internal_mw"] - 1
        print(f"port-duty-check: only the internal power is predicted; switching {sram['switching']:.4f} mW and "
              f"leakage {sram['leakage']:.4f} mW are the run's own")
        print(f"port-duty-check: SRAM internal power {sram['internal']:.4f} mW against the predicted "
              f"{figures['predicted_sram_internal_mw']:.4f} mW ({100 * internal_error:+.2f} %)")
    print(f"{'port-duty-check: macro':<50} {'measured':>9} {'predicted':>9} {'error %':>8}")
    for macro in MACROS:
        measured = run["srams"][macro][4] * 1e3
        print(f"port-duty-check: {macro:<33} {measured:>9.4f} {predicted_macros[macro]:>9.4f} "
              f"{100 * (measured / predicted_macros[macro] - 1):>+8.2f}")
    compare_clocks(arguments, run, figures)

    verdicts = []
    limit = HALF_SHARE * reference["sram"]
    verdicts.append((sram["total"] <= limit,
                     f"halving: the SRAMs' Liberty power {sram['total']:.4f} mW against at most {limit:.4f} mW, "
                     f"half of {reference['name']} {reference['sram_text']} mW"))
    error = sram["total"] / expected - 1
    verdicts.append((abs(error) <= PREDICTION_TOLERANCE,
                     f"prediction: the SRAMs' Liberty power {sram['total']:.4f} mW is {100 * error:+.2f} % from the "
                     f"{expected:.4f} mW that the port duty predicts (at most {100 * PREDICTION_TOLERANCE:g} %)"))
    other_limit = (1 + OTHER_GROWTH) * reference["other"]
    verdicts.append((run["other"] <= other_limit,
                     f"other power: all but the SRAMs {run['other']:.4f} mW, "
                     f"{100 * (run['other'] / reference['other'] - 1):+.2f} % "
                     f"from {reference['name']} {reference['other_text']} mW (at most {other_limit:.4f} mW, "
                     f"+{100 * OTHER_GROWTH:g} %)"))
    # A miss of the other-power target ends OPEN while its row stands on the
    # pending list, and a row that stands while the target is met fails
    open_row = None
    if arguments.pending and arguments.other_row:
        rows = [line.split()[0] for line in Path(arguments.pending).read_text().splitlines()
                if line.strip() and not line.startswith("#")]
        open_row = arguments.other_row if arguments.other_row in rows else None
    results = []
    for index, (passed, text) in enumerate(verdicts):
        word = "PASS" if passed else "FAIL"
        if index == 2 and open_row:
            listed = arguments.other_listed_mw
            if passed:
                word = "FAIL"
                text += f", so the {open_row} row must leave {arguments.pending}"
            elif listed is None:
                word = "FAIL"
                text += f", and no figure is given with which {open_row} stands on the pending list"
            elif round(run["other"], 3) > listed:
                word = "FAIL"
                text += f", worse than the {listed:g} mW with which {open_row} stands on the pending list"
            else:
                word = "OPEN"
                text += f", and {open_row} is on the pending list with {listed:g} mW"
            passed = word == "OPEN"
        print(f"port-duty-check: {word} {text}")
        results.append(passed)
    return all(results)


def compare_clocks(arguments, run, figures):
    """List each port's clock edges in the run beside the counted gated edges"""
    activity = Path(arguments.run) / "activity" / "activity.tcl"
    if not activity.is_file():
        print(f"port-duty-check: note: no {activity}, so the ports' clock toggles are not compared")
        return
    try:
        counts = read_counts(arguments.bench_log)
    except Failure as error:
        print(f"port-duty-check: note: the ports' clock toggles are not compared ({error})")
        return
    pins = [f"{macro}.{port['clock']}" for macro in MACROS for port in PORTS]
    rates = read_activity(activity, pins)
    seconds = figures["workload_ns"] * 1e-9
    print(f"{'port-duty-check: clock pin':<52} {'run':>7} {'counted':>7} {'error %':>8}")
    for macro in MACROS:
        for port in PORTS:
            edges = rates[f"{macro}.{port['clock']}"][0] * seconds / 2
            counted = counts[macro][f"port{port['number']}_edges"]
            print(f"port-duty-check: {macro + '.' + port['clock']:<35} {edges:>7.0f} {counted:>7} "
                  f"{100 * (edges / counted - 1):>+8.2f}")
    print("port-duty-check: run is the rising edges that the run's activity gives the pin, counted the gated RTL's")


# Changed copies of a run for the fault targets

def plant(arguments):
    source = Path(arguments.run)
    out = Path(arguments.out)
    table = power_groups.read_power(source / "power" / "instances.tsv")
    report = json.loads((source / "report.json").read_text())
    prediction = read_prediction(arguments.prediction) if arguments.prediction else None
    srams = [name for name, row in table.items() if row[0] == SRAM_MASTER]

    # Scale the SRAMs' internal power to a share of the prediction, or to a figure
    fixed = math.fsum(table[name][2] + table[name][3] for name in srams)
    if arguments.sram_mw is not None:
        target = arguments.sram_mw * 1e-3
    elif arguments.sram_factor is not None:
        figures = prediction["figures"]
        expected = (figures[TOTAL_KEY] * 1e-3 if prediction["parts"] == "base"
                    else figures["predicted_sram_internal_mw"] * 1e-3 + fixed)
        target = arguments.sram_factor * expected
    if arguments.sram_mw is not None or arguments.sram_factor is not None:
        scale = (target - fixed) / math.fsum(table[name][1] for name in srams)
        for name in srams:
            cell, internal, switching, leakage, _ = table[name]
            table[name] = (cell, internal * scale, switching, leakage, internal * scale + switching + leakage)

    # Bring all but the SRAMs to a factor of their own power or of a
    # figure, on the largest instance other than the SRAMs
    if arguments.other_factor is not None:
        other = math.fsum(row[4] for name, row in table.items() if row[0] != SRAM_MASTER)
        reference = other if arguments.other_base_mw is None else arguments.other_base_mw * 1e-3
        name = max((row[4], name) for name, row in table.items() if row[0] != SRAM_MASTER)[1]
        cell, internal, switching, leakage, _ = table[name]
        internal += arguments.other_factor * reference - other
        table[name] = (cell, internal, switching, leakage, internal + switching + leakage)
    if arguments.drop_sram:
        del table[srams[-1]]

    # Label the copy as the counted workload
    if arguments.as_counted:
        for key in ("workload_ns", "period_ns"):
            report["figures"][key] = prediction["figures"][key]

    # Keep report.json's totals in step with the table
    macro_mw = limits_macro_mw(arguments.limits)
    sram_total = math.fsum(row[4] for row in table.values() if row[0] == SRAM_MASTER) * 1e3
    everything = math.fsum(row[4] for row in table.values()) * 1e3
    report["figures"]["macro_power_mw"] = sram_total + len(MACROS) * macro_mw
    report["figures"]["power_mw"] = everything + len(MACROS) * macro_mw
    (out / "power").mkdir(parents=True, exist_ok=True)
    (out / "report.json").write_text(json.dumps(report))
    with open(out / "power" / "instances.tsv", "w") as listing:
        listing.write("\t".join(power_groups.HEADER) + "\n")
        for name, (cell, *values) in table.items():
            listing.write("\t".join([name, cell] + [repr(value) for value in values]) + "\n")
    print(f"port-duty: wrote a changed copy of {source} in {out}, SRAMs {sram_total:.4f} mW, "
          f"all but the SRAMs {everything - sram_total:.4f} mW"
          + (f", labelled {report['figures']['workload_ns']:.3f} ns at {report['figures']['period_ns']} ns"
             if arguments.as_counted else ""))


# Design description of a product's sign-off run

def design(arguments):
    try:
        config = tomllib.loads(Path(arguments.config).read_text())
        name, limits = config["design"], config["include"]
    except (OSError, tomllib.TOMLDecodeError, KeyError) as error:
        raise Failure(f"{arguments.config} names no design description and limits ({error})")
    try:
        described = json.loads(Path(name).read_text())
        files, folders = described["files"], described["inc"]
        clock = described["clocks"][0]
        period = float(clock["period_ns"])
    except (OSError, ValueError, KeyError, IndexError, TypeError) as error:
        raise Failure(f"{name}: no files, include folders or first clock ({error})")
    if clock.get("port") != "clk_hi":
        raise Failure(f"{name}: the first clock is {clock.get('port')}, not clk_hi")
    rtl = arguments.rtl.rstrip("/") + "/"
    outside = [file for file in files if not file.startswith(rtl)]
    if not files or outside:
        raise Failure(f"{name} lists {len(outside)} of its {len(files)} files outside the patched RTL {rtl} "
                      f"({', '.join(outside[:2])}), so its workload is not that of the port gates")
    missing = [file for file in files if not Path(file).is_file()]
    if missing:
        raise Failure(f"{name}: {len(missing)} files are missing ({', '.join(missing[:2])})")
    if not Path(limits).is_file():
        raise Failure(f"{arguments.config}: the limits file {limits} is missing")
    if arguments.same_as:
        try:
            other = json.loads(Path(arguments.same_as).read_text())
            same = other["files"] == files and other["inc"] == folders
        except (OSError, ValueError, KeyError, TypeError) as error:
            raise Failure(f"{arguments.same_as}: no files or include folders ({error})")
        if not same:
            raise Failure(f"{name} and {arguments.same_as} list different RTL, so one bench cannot count both")
    print(f"port-duty: {arguments.config} runs {name}, {len(files)} files of the patched RTL in {rtl}, "
          f"clk_hi {period} ns, limits {limits}"
          + (f", the same RTL as {arguments.same_as}" if arguments.same_as else ""))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    steps = parser.add_subparsers(dest="step", required=True)
    common = argparse.ArgumentParser(add_help=False)
    common.add_argument("--limits", required=True, help="the limits file with [power] macro_mw")
    counting = steps.add_parser("predict", parents=[common], help="count the duty and predict the SRAMs' power")
    counting.add_argument("--base", required=True, help="release 1.1's sign-off folder")
    counting.add_argument("--bench-log", required=True, help="output of the probed workload run")
    counting.add_argument("--period", type=float, required=True, help="clk_hi period of the run in ns")
    counting.add_argument("--liberty", required=True, help="the macro's typical view")
    counting.add_argument("--calibration", help="a prediction on release 1.1's workload whose factor to take, for a "
                          "workload of another period or length")
    counting.add_argument("--out", required=True)
    judging = steps.add_parser("check", parents=[common], help="judge a sign-off run against the prediction")
    judging.add_argument("--base", required=True, help="release 1.1's sign-off folder")
    judging.add_argument("--base-limits", help="release 1.1's limits file, if not --limits")
    judging.add_argument("--base-name", help="the base of the records that the verdicts name")
    judging.add_argument("--base-sram-mw", type=float, help="its SRAMs' Liberty power")
    judging.add_argument("--base-other-mw", type=float, help="its power of all but the SRAMs")
    judging.add_argument("--run", required=True, help="the sign-off folder to judge")
    judging.add_argument("--prediction", required=True, help="report.txt of the predict step")
    judging.add_argument("--bench-log", help="output of the probed workload run, to compare clock toggles")
    judging.add_argument("--pending", help="the list of open items")
    judging.add_argument("--other-row", help="the product's row for the other-power target on that list")
    judging.add_argument("--other-listed-mw", type=float,
                         help="the power of all but the SRAMs with which that row stands on the list")
    changing = steps.add_parser("plant", parents=[common], help="write a changed copy of a run's power")
    changing.add_argument("--run", required=True)
    changing.add_argument("--out", required=True)
    changing.add_argument("--prediction")
    changing.add_argument("--sram-factor", type=float, help="set the SRAMs' power to this share of the prediction")
    changing.add_argument("--sram-mw", type=float, help="set the SRAMs' power to this figure")
    changing.add_argument("--other-factor", type=float,
                          help="raise all but the SRAMs to this factor of their power, on one instance")
    changing.add_argument("--other-base-mw", type=float, help="apply --other-factor to this figure instead")
    changing.add_argument("--drop-sram", action="store_true", help="leave one SRAM out of the table")
    changing.add_argument("--as-counted", action="store_true",
                          help="give the copy the prediction's workload length and period")
    describing = steps.add_parser("design", help="check that a product's sign-off run counts the patched RTL")
    describing.add_argument("--config", required=True, help="the product's sign-off configuration")
    describing.add_argument("--rtl", required=True, help="the folder of the patched RTL")
    describing.add_argument("--same-as", help="a design description whose RTL must be the same")
    arguments = parser.parse_args()
    if arguments.step == "plant" and (arguments.sram_factor is not None or arguments.as_counted) \
            and not arguments.prediction:
        parser.error("--sram-factor and --as-counted need --prediction")
    try:
        if arguments.step == "predict":
            predict(arguments)
        elif arguments.step == "plant":
            plant(arguments)
            return 0
        elif arguments.step == "design":
            design(arguments)
            return 0
        elif not check(arguments):
            print("port-duty-check: FAIL")
            return 1
    except (Failure, OSError, power_groups.Failure) as error:
        label = "port-duty-check" if arguments.step == "check" else "port-duty"
        print(f"{label}: FAIL: {error}")
        return 1
    print(f"{'port-duty-check' if arguments.step == 'check' else 'port-duty'}: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
