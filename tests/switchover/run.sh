#!/usr/bin/env bash
# Clock switchover simulation
set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
cd "$root"

simulator=${SIMULATOR:-icarus}
seed=${SEED:-1}
rounds=${ROUNDS:-6}
fault=

# read the options
while [ $# -gt 0 ]; do
  case $1 in
    --fault) fault=$2; shift ;;
    --seed) seed=$2; shift ;;
    --rounds) rounds=$2; shift ;;
    --simulator) simulator=$2; shift ;;
    *) echo "run.sh: unknown option $1" >&2; exit 2 ;;
  esac
  shift
done

build=${BUILD_DIR:-$root/build/switchover${GRADE:+_$GRADE}}
if [ -n "$fault" ]; then
  build=$build/fault_$fault
fi
mkdir -p "$build"
log=$build/switchover.log
rm -f "$log"

# collect the design, the cell models and the bench
dut_files=${DUT_FILES:-rtl/pca_sync.sv rtl/pca_reset_sync.sv rtl/pca_clock_mux.sv rtl/pca_rate_control.sv tests/switchover/switchover_harness.sv}
dut_module=${DUT_MODULE:-switchover_harness}
cell_dir=${PDK_ROOT:?PDK_ROOT is not set}/sky130A/libs.ref/sky130_fd_sc_hd/verilog
cell_models=${CELL_MODELS:-$cell_dir/primitives.v $cell_dir/sky130_fd_sc_hd.v}
defines="FUNCTIONAL UNIT_DELAY= DUT_MODULE=$dut_module ${DEFINES:-}"
case $fault in
  "") ;;
  interlock) defines="$defines FAULT_NO_INTERLOCK" ;;
  settle) defines="$defines FAULT_NO_SETTLE" ;;
  *) echo "run.sh: unknown fault $fault" >&2; exit 2 ;;
esac

file_list=$build/files.f
echo "+incdir+rtl" > "$file_list"
for define in $defines; do
  echo "+define+$define" >> "$file_list"
done
for file in $cell_models $dut_files tests/switchover/switchover_tb.sv; do
  if [ ! -f "$file" ]; then
    echo "run.sh: missing $file" >&2
    echo "FAIL switchover: missing input"
    exit 1
  fi
  echo "$file" >> "$file_list"
done
plusargs="+seed=$seed +rounds=$rounds +hi_period_ns=${CLK_HI_PERIOD:-11.111}"

echo "switchover: $simulator, top $dut_module, seed $seed, $rounds rounds, build in $build"

# build and run
status=0
case $simulator in
  icarus)
    echo "switchover: compiling"
    iverilog -g2012 -s switchover_tb -o "$build/switchover.vvp" -f "$file_list" \
      > "$build/compile.log" 2>&1 || status=$?
    if [ "$status" = 0 ]; then
      echo "switchover: running"
      timeout 1200 vvp -n "$build/switchover.vvp" $plusargs 2>&1 | tee "$log" || status=$?
    fi
    ;;
  verilator)
    echo "switchover: compiling"
    verilator --binary --timing -j 4 --top-module switchover_tb -Mdir "$build/verilator" \
      -Wno-fatal -Wno-lint -Wno-style -Wno-TIMESCALEMOD --x-initial unique --x-assign unique \
      -f "$file_list" > "$build/compile.log" 2>&1 || status=$?
    if [ "$status" = 0 ]; then
      echo "switchover: running"
      timeout 1200 "$build/verilator/Vswitchover_tb" $plusargs +verilator+seed+"$seed" \
        +verilator+rand+reset+2 2>&1 | tee "$log" || status=$?
    fi
    ;;
  hook)
    # Another simulator runs from a script that takes the file list, the top
    # and the plusargs, and prints the bench output.
    echo "switchover: running ${SIM_HOOK:?SIM_HOOK is not set}"
    "$SIM_HOOK" "$file_list" switchover_tb "$build" $plusargs 2>&1 | tee "$log" || status=$?
    ;;
  *)
    echo "run.sh: unknown simulator $simulator" >&2
    exit 2
    ;;
esac

# judge the run by the result line that the bench prints last
if [ "$status" != 0 ] && [ ! -s "$log" ]; then
  tail -n 20 "$build/compile.log" >&2 || true
fi
results=$(grep -c -E '^(PASS|FAIL) switchover' "$log" 2>/dev/null || true)
last=$(grep -E '^(PASS|FAIL) switchover' "$log" 2>/dev/null | tail -n 1 || true)
if [ "$results" = 1 ] && [ "$status" = 0 ]; then
  case $last in
    "PASS switchover"*) exit 0 ;;
  esac
  exit 1
fi
echo "FAIL switchover: the simulation ended without a single result line (status $status)"
exit 1
