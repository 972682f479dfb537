#!/usr/bin/env bash
# Readout FIFO reset test
set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
cd "$root"

fifo=${1:-rtl/pca_async_fifo.sv}
build=${2:-$root/build/fifo/rtl}
mkdir -p "$build"
log=$build/fifo.log
rm -f "$log"

# list the cell models, the RTL and the bench
cell_dir=${PDK_ROOT:?PDK_ROOT is not set}/sky130A/libs.ref/sky130_fd_sc_hd/verilog
file_list=$build/files.f
printf '+define+FUNCTIONAL\n+define+UNIT_DELAY=\n' > "$file_list"
for file in "$cell_dir/primitives.v" "$cell_dir/sky130_fd_sc_hd.v" rtl/pca_sync.sv rtl/pca_clock_gate.sv "$fifo" \
  tests/fifo/fifo_reset_tb.sv; do
  if [ ! -f "$file" ]; then
    echo "FAIL fifo: missing $file"
    exit 1
  fi
  echo "$file" >> "$file_list"
done

# run, and show the first three failing points of each case
echo "fifo: $fifo, build in $build"
status=0
TIME_LIMIT=${TIME_LIMIT:-600} "${SIM_HOOK:?SIM_HOOK is not set}" "$file_list" fifo_reset_tb "$build" ${FIFO_PLUSARGS:-} 2>&1 \
  | tee "$log" | awk -F: '/^ERROR/ && ++errors[$1] > 3 { next } { print; fflush() }' || status=$?
errors=$(grep -c '^ERROR' "$log" || true)
if [ "$errors" -gt 0 ]; then
  echo "fifo: $errors ERROR lines in all, in $log"
fi

# judge the run by its four result lines
results=$(grep -c -E '^(PASS|FAIL) fifo' "$log" || true)
passes=$(grep -c -E '^PASS fifo (rate|core idle|core readout|sys):' "$log" || true)
if [ "$status" = 0 ] && [ "$results" = 4 ] && [ "$passes" = 4 ]; then
  exit 0
fi
if [ "$passes" = 4 ]; then
  echo "FAIL fifo: four PASS lines, but $results result lines and status $status"
elif ! grep -q '^FAIL fifo' "$log"; then
  echo "FAIL fifo: the run ended with $passes of 4 PASS lines and no FAIL line (status $status)"
fi
exit 1
