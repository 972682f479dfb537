#!/usr/bin/env bash
# Four-state simulation of the RTL in Poppy
set -euo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"

simulator=${SIM:-poppy}
build=${BUILD_DIR:-$root/build/fourstate}
seed=${SEED:-1}
# RTL_DIR takes the RTL from a copy of rtl/, such as a fault's
rtl_dir=${RTL_DIR:-rtl}
time_limit=${TIME_LIMIT:-600}
mkdir -p "$build"
log=$build/fourstate.log
rm -f "$log"

# list the RTL in the order of design.json, then the cell and SRAM models
# and the bench
file_list=$build/files.f
cell_dir=${PDK_ROOT:?PDK_ROOT is not set}/sky130A/libs.ref/sky130_fd_sc_hd/verilog
sram_model=${PDK_ROOT:?PDK_ROOT is not set}/sky130A/libs.ref/sky130_sram_macros/verilog/sky130_sram_2kbyte_1rw1r_32x512_8.v
if ! python3 -c 'import json, sys; print("\n".join(sys.argv[1] + f[3:] if f.startswith("rtl/") else f
  for f in json.load(open("design.json"))["files"]))' "$rtl_dir/" > "$build/rtl.txt"; then
  echo "FAIL four-state: design.json can't be read"
  exit 1
fi
printf '+incdir+%s\n+define+FUNCTIONAL\n+define+UNIT_DELAY=\n' "$rtl_dir" > "$file_list"
for file in "$cell_dir/primitives.v" "$cell_dir/sky130_fd_sc_hd.v"; do
  [ -f "$file" ] || { echo "FAIL four-state: missing $file"; exit 1; }
  echo "-v $file" >> "$file_list"
done
for file in $(cat "$build/rtl.txt") "$sram_model" ${BENCH:-tests/fourstate/fourstate_tb.sv}; do
  if [ ! -f "$file" ]; then
    echo "fourstate.sh: missing $file" >&2
    echo "FAIL four-state: missing input"
    exit 1
  fi
  echo "$file" >> "$file_list"
done

# Run in four states from X, so that no register starts known
hi_period=${CLK_HI_PERIOD:-11.111}
echo "four-state: $simulator sim, seed $seed, clk_hi $hi_period ns, build in $build"
status=0
command -v "$simulator" > /dev/null || { echo "FAIL four-state: no $simulator"; exit 1; }
timeout "$time_limit" "$simulator" sim -f "$file_list" --top fourstate_tb --seed "$seed" \
  --cache "$build/cache" ${FOURSTATE_DEFINES:-} +hi_period_ns="$hi_period" 2>&1 \
  | grep --line-buffered -v -E '^ *[0-9]+ (Reading|Writing) ' | tee "$log" || status=$?

# judge the run by its single result line
results=$(grep -c -E '^(PASS|FAIL) four-state' "$log" || true)
if [ "$status" = 0 ] && [ "$results" = 1 ] && grep -q '^PASS four-state' "$log"; then
  exit 0
fi
if [ "$results" != 1 ]; then
  echo "FAIL four-state: the run ended without a single result line (status $status)"
fi
exit 1
