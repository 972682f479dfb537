#!/usr/bin/env bash
# Equivalence of the placed netlist with the RTL
set -euo pipefail

for name in EQUIV_DIR TOP RTL_SOURCES RTL_INCLUDE LIBS SYNTH_STAGES STAGE_DB NETLIST_SCRIPT \
  PNR_RUN DESIGN_JSON SYNTH EQUIV THREADS WALL_S CONSTANTS REMOVED_PORTS; do
  if [ -z "${!name:-}" ]; then
    echo "equiv: $name is not set" >&2
    exit 1
  fi
done
fault=${FAULT:-0}
template=$(dirname "$(realpath "$0")")/equiv.job

# Work in the real folder, because eqcheck refuses a path through a link
mkdir -p "$EQUIV_DIR"
work=$(realpath "$EQUIV_DIR")
inputs=$work/inputs
rm -rf "$inputs" "$work/report.json" "$work/eqcheck.log"
mkdir -p "$inputs"
if [ ! -f "$SYNTH_STAGES/ladder.txt" ]; then
  echo "equiv: no synthesis stages in $SYNTH_STAGES; run synthesis again" >&2
  exit 1
fi
stages=$(realpath "$SYNTH_STAGES")

# Write the reference without the scan outputs, which the chains drive
echo "equiv: writing the reference from the RTL"
lib_options=()
for lib in $LIBS; do
  lib_options+=(--lib "$lib")
done
port_options=()
for port in $REMOVED_PORTS; do
  port_options+=(--remove-port "$port")
done
if ! "$SYNTH" ref --top "$TOP" "${lib_options[@]}" "${port_options[@]}" -I "$RTL_INCLUDE" \
    -o "$inputs/reference.v" --findings "$inputs/reference.findings" $RTL_SOURCES \
    > "$work/reference.log" 2>&1; then
  tail -20 "$work/reference.log"
  echo "equiv: the reference can't be written" >&2
  exit 1
fi

# Write the placed netlist
echo "equiv: writing the netlist of $STAGE_DB"
if ! STAGE_DB=$STAGE_DB STAGE_NETLIST=$inputs/placed.v $PNR_RUN "$NETLIST_SCRIPT" > "$work/netlist.log" 2>&1; then
  tail -20 "$work/netlist.log"
  echo "equiv: the netlist can't be written" >&2
  exit 1
fi
grep '^flow: leaving out' "$work/netlist.log"

# Copy it without the scan outputs, and with one gate swapped for a fault
echo "equiv: copying the netlist without $REMOVED_PORTS"
python3 - "$inputs/placed.v" "$inputs/candidate.v" "$fault" $REMOVED_PORTS <<'PYTHON'
import re
import sys

source, target, fault, ports = sys.argv[1], sys.argv[2], sys.argv[3] == "1", sys.argv[4:]
text = open(source).read()
header_end = text.index(");") + 2
header, body = text[:header_end], text[header_end:]
for port in ports:
    header, listed = re.subn(r"\b%s\b,?\s*" % re.escape(port), "", header, count=1)
    body, declared = re.subn(r"^(\s*)output(\s+(?:\[\d+:\d+\]\s+)?%s\s*;)" % re.escape(port), r"\1wire\2", body,
                             count=1, flags=re.M)
    if listed != 1 or declared != 1:
        sys.exit("equiv: port %s not found in %s" % (port, source))
header = re.sub(r",\s*\)", ")", header)
if fault:
    match = re.search(r"^(\s*)sky130_fd_sc_hd__nand2_1 (\S+)", body, re.M)
    if not match:
        sys.exit("equiv: no gate to swap in %s" % source)
    body = body[:match.start()] + match.group(1) + "sky130_fd_sc_hd__nor2_1 " + match.group(2) + body[match.end():]
    print("equiv: %s swapped from nand2_1 to nor2_1" % match.group(2))
open(target, "w").write(header + body)
PYTHON

# Fill in the job
clocks=$(python3 -c 'import json, sys; print(", ".join(repr(clock["port"]) for clock in json.load(open(sys.argv[1]))["clocks"]))' \
  "$DESIGN_JSON")
libs=$(for lib in $LIBS; do printf "'%s', " "$(realpath "$lib")"; done)
sed -e "s|@CANDIDATE@|candidate.v|" -e "s|@TOP@|$TOP|g" -e "s|@LIBS@|${libs%, }|" \
  -e "s|@CLOCKS@|$clocks|" -e "s|@CONSTANTS@|$CONSTANTS|" -e "s|@STAGES@|$stages|" \
  -e "s|@THREADS@|$THREADS|" -e "s|@WALL_S@|$WALL_S|" "$template" > "$work/job.yaml"
if grep -q @ "$work/job.yaml"; then
  echo "equiv: the job has unfilled fields" >&2
  exit 1
fi

# Run the check; only exit 0 passes, and 1 is the answer that a fault needs
echo "equiv: checking with clocks $clocks, at most $WALL_S s"
cd "$work"
set +e
"$EQUIV" --config job.yaml > run.log 2>&1
status=$?
set -e
grep -h 'Verdict:' run.log | sed 's/^.*\] //'
if [ "$fault" = 1 ]; then
  if [ $status -eq 1 ]; then
    echo "equiv: the swapped gate is found, as it must be"
    exit 0
  fi
  echo "equiv: the swapped gate is not found (exit $status), see $work/run.log" >&2
  exit 1
fi
if [ $status -ne 0 ]; then
  tail -20 run.log
  echo "equiv: FAILED (exit $status), see $work/run.log" >&2
  exit 1
fi

# Refuse a pass that dropped instances, because the netlist holds no taps
dropped=$(python3 -c 'import json; print(sum(json.load(open("report.json"))["counted"]["instances_dropped"]))')
if [ "$dropped" != 0 ]; then
  echo "equiv: FAILED, $dropped instances were dropped" >&2
  exit 1
fi
echo "equiv: passed"
