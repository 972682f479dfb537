#!/usr/bin/env bash
# Testbench switch case with the clock phase monitor
set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
cd "$root"

simulator=${SIMULATOR:-verilator}
seed=${SEED:-1}
time_limit=${TIME_LIMIT:-1800}

# read the options
while [ $# -gt 0 ]; do
  case $1 in
    --seed) seed=$2; shift ;;
    --simulator) simulator=$2; shift ;;
    *) echo "bench.sh: unknown option $1" >&2; exit 2 ;;
  esac
  shift
done

build=${BUILD_DIR:-$root/build/switchover/bench}
mkdir -p "$build"
log=$build/bench.log
rm -f "$log"

# collect the design, the cell and SRAM models, the bench and the monitor
cell_dir=${PDK_ROOT:?PDK_ROOT is not set}/sky130A/libs.ref/sky130_fd_sc_hd/verilog
sram_model=$PDK_ROOT/sky130A/libs.ref/sky130_sram_macros/verilog/sky130_sram_2kbyte_1rw1r_32x512_8.v
if [ -z "${DUT_FILES:-}" ]; then
  DUT_FILES="$(python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' \
    "${DESIGN_JSON:-design.json}") $sram_model"
fi
file_list=$build/files.f
printf '+incdir+%s\n' "${RTL_INCLUDE:-rtl}" > "$file_list"
for define in FUNCTIONAL UNIT_DELAY= ${DEFINES:-}; do
  echo "+define+$define" >> "$file_list"
done
for file in "$cell_dir/primitives.v" "$cell_dir/sky130_fd_sc_hd.v" $DUT_FILES tb/pca_tb.sv \
    tests/switchover/switch_monitor.sv; do
  if [ ! -f "$file" ]; then
    echo "bench.sh: missing $file" >&2
    echo "FAIL switch phases: missing input"
    exit 1
  fi
  echo "$file" >> "$file_list"
done
plusargs="+test=switch +period_ns=${CLK_HI_PERIOD:-11.111}"

echo "switch bench: $simulator, seed $seed, build in $build"

# build and run
status=0
case $simulator in
  verilator)
    # Rebuild only when the file list or an input has changed since the last build
    binary=$build/verilator/Vswitch_monitor
    if [ ! -x "$binary" ] || ! cmp -s "$file_list" "$build/built.f" \
        || [ -n "$(find $(grep -v '^+' "$file_list") "$0" -newer "$binary")" ]; then
      echo "switch bench: compiling"
      verilator --binary --timing -j 4 --top-module switch_monitor -Mdir "$build/verilator" \
        -Wno-fatal -Wno-lint -Wno-style -Wno-TIMESCALEMOD --x-initial unique --x-assign unique \
        -f "$file_list" > "$build/compile.log" 2>&1 || status=$?
      if [ "$status" != 0 ]; then
        tail -n 20 "$build/compile.log" >&2
        echo "FAIL switch phases: the bench does not compile"
        exit 1
      fi
      cp "$file_list" "$build/built.f"
    fi
    echo "switch bench: running the switch case"
    timeout "$time_limit" "$binary" $plusargs +verilator+seed+"$seed" +verilator+rand+reset+2 2>&1 \
      | grep --line-buffered -v -E '^ *[0-9]+ (Reading|Writing) ' | tee "$log" || status=$?
    ;;
  hook)
    # Another simulator runs from a script that takes the file list, the top
    # and the plusargs, and prints the bench output.
    echo "switch bench: running ${SIM_HOOK:?SIM_HOOK is not set}"
    SEED=$seed TIME_LIMIT=$time_limit "$SIM_HOOK" "$file_list" switch_monitor "$build" $plusargs 2>&1 \
      | grep --line-buffered -v -E '^ *[0-9]+ (Reading|Writing) ' | tee "$log" || status=$?
    ;;
  *)
    echo "bench.sh: unknown simulator $simulator" >&2
    exit 2
    ;;
esac

# Pass on the bench's own verdict and the monitor's single result line
results=$(grep -c -E '^(PASS|FAIL) switch phases' "$log" || true)
if [ "$status" = 0 ] && [ "$results" = 1 ] && grep -q '^PASS switch phases' "$log" \
    && grep -q '^BENCH PASS' "$log" && ! grep -q '^BENCH FAIL' "$log"; then
  exit 0
fi
if [ "$results" != 1 ]; then
  echo "FAIL switch phases: the run ended without a single result line (status $status)"
fi
exit 1
