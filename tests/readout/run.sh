#!/usr/bin/env bash
# Readout pace test
set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
cd "$root"

readout=${1:-rtl/pca_readout.sv}
build=${2:-$root/build/readout/rtl}
cases=6
mkdir -p "$build"
log=$build/readout.log
rm -f "$log"

# list the cell models, the RTL and the bench
cell_dir=${PDK_ROOT:?PDK_ROOT is not set}/sky130A/libs.ref/sky130_fd_sc_hd/verilog
file_list=$build/files.f
printf '+define+FUNCTIONAL\n+define+UNIT_DELAY=\n' > "$file_list"
for file in "$cell_dir/primitives.v" "$cell_dir/sky130_fd_sc_hd.v" rtl/pca_sync.sv rtl/pca_clock_gate.sv \
  rtl/pca_async_fifo.sv "$readout" tests/readout/readout_pace_tb.sv; do
  if [ ! -f "$file" ]; then
    echo "FAIL readout: missing $file"
    exit 1
  fi
  echo "$file" >> "$file_list"
done

# run, and show the first three failing points of each case
echo "readout: $readout, build in $build"
status=0
TIME_LIMIT=${TIME_LIMIT:-300} "${SIM_HOOK:?SIM_HOOK is not set}" "$file_list" readout_pace_tb "$build" 2>&1 \
  | tee "$log" | awk -F: '/^ERROR/ && ++errors[$1] > 3 { next } { print; fflush() }' || status=$?
errors=$(grep -c '^ERROR' "$log" || true)
if [ "$errors" -gt 0 ]; then
  echo "readout: $errors ERROR lines in all, in $log"
fi

# judge the run by its result lines
results=$(grep -c -E '^(PASS|FAIL) readout clk_core' "$log" || true)
passes=$(grep -c -E '^PASS readout clk_core' "$log" || true)
if [ "$status" = 0 ] && [ "$results" = $cases ] && [ "$passes" = $cases ]; then
  exit 0
fi
if [ "$passes" = $cases ]; then
  echo "FAIL readout: $cases PASS lines, but $results result lines and status $status"
elif ! grep -q '^FAIL readout' "$log"; then
  echo "FAIL readout: the run ended with $passes of $cases PASS lines and no FAIL line (status $status)"
fi
exit 1
