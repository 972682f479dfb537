#!/usr/bin/env bash
# Scan shift simulation
set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
cd "$root"

netlist=${NETLIST:?NETLIST is not set}
chains=${CHAIN_ARGS:?CHAIN_ARGS is not set}
build=${BUILD_DIR:-$root/build/scan}
time_limit=${TIME_LIMIT:-1200}
mkdir -p "$build"
log=$build/scan.log
rm -f "$log"

# collect the netlist, the cell and SRAM models and the bench
cell_dir=${PDK_ROOT:?PDK_ROOT is not set}/sky130A/libs.ref/sky130_fd_sc_hd/verilog
sram_model=$PDK_ROOT/sky130A/libs.ref/sky130_sram_macros/verilog/sky130_sram_2kbyte_1rw1r_32x512_8.v
file_list=$build/files.f
printf '+define+FUNCTIONAL\n+define+UNIT_DELAY=\n' > "$file_list"
for file in "$cell_dir/primitives.v" "$cell_dir/sky130_fd_sc_hd.v" "$sram_model" "$netlist" \
    tests/scan/scan_tb.sv "$chains"; do
  if [ ! -f "$file" ]; then
    echo "run.sh: missing $file" >&2
    echo "FAIL scan shift: missing input"
    exit 1
  fi
  [ "$file" = "$chains" ] || echo "$file" >> "$file_list"
done

# Rebuild only when an input is newer than the simulation
binary=$build/verilator/Vscan_tb
status=0
if [ ! -x "$binary" ] || ! cmp -s "$file_list" "$build/built.f" \
    || [ -n "$(find $(grep -v '^+' "$file_list") "$0" -newer "$binary")" ]; then
  echo "scan: compiling $netlist"
  verilator --binary --timing -j 4 --top-module scan_tb -Mdir "$build/verilator" \
    -Wno-fatal -Wno-lint -Wno-style -Wno-TIMESCALEMOD --x-initial unique --x-assign unique \
    -f "$file_list" > "$build/compile.log" 2>&1 || status=$?
  if [ "$status" != 0 ]; then
    tail -n 20 "$build/compile.log" >&2
    echo "FAIL scan shift: the bench does not compile"
    exit 1
  fi
  cp "$file_list" "$build/built.f"
fi

# Start every flop from a random value, so that a chain shorter or longer
# than its trace shows at once
echo "scan: running"
timeout "$time_limit" "$binary" $(cat "$chains") +verilator+seed+1 +verilator+rand+reset+2 2>&1 \
  | grep --line-buffered -v -E '^ *[0-9]+ (Reading|Writing) ' | tee "$log" || status=$?

# judge the run by its single result line
results=$(grep -c -E '^(PASS|FAIL) scan shift' "$log" || true)
if [ "$status" = 0 ] && [ "$results" = 1 ] && grep -q '^PASS scan shift' "$log"; then
  exit 0
fi
if [ "$results" != 1 ]; then
  echo "FAIL scan shift: the run ended without a single result line (status $status)"
fi
exit 1
