#!/usr/bin/env bash
# SRAM port clock monitor runs
set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
cd "$root"

bench=pca_tb
simulator=verilator
only=()

# read the options
while [ $# -gt 0 ]; do
  case $1 in
    --bench) bench=$2; shift ;;
    --simulator) simulator=$2; shift ;;
    --only) only+=("$2"); shift ;;
    *) echo "run.sh: unknown option $1" >&2; exit 2 ;;
  esac
  shift
done

rtl_dir=${RTL_DIR:-$root/build/gated/rtl}
netlist=${NETLIST:-}
config=${CONFIG:-signoff/mousebird_pca_gated.toml}
jobs=${JOBS:-4}
seed=${SEED:-1}
time_limit=${TIME_LIMIT:-600}
build=${BUILD_DIR:-$root/build/gated_bench/${netlist:+netlist_}$bench}
mkdir -p "$build/runs"

# list the runs from the sign-off configuration
runs_file=$build/runs.txt
python3 - "$config" "$bench" > "$runs_file" <<'EOF'
import json, sys, tomllib
config_path, bench = sys.argv[1:3]
config = tomllib.load(open(config_path, "rb"))
design = json.load(open(config.get("design", "design.json")))
period = design["clocks"][0]["period_ns"]
if design["bench"]["top"] == bench:
    runs = design["bench"]["plusargs"]
else:
    tables = [table for table in config.get("extra_bench", []) if table.get("top") == bench]
    if not tables:
        sys.exit(f"run.sh: {config_path} has no bench {bench}")
    runs = tables[0]["plusargs"]
for run in runs:
    print(f"{run} +period_ns={period:g}")
EOF
if [ ${#only[@]} -gt 0 ]; then
  pattern=$(printf '%s\n' "${only[@]}" | sed 's/.*/[+]test=&( |$)/' | paste -sd '|')
  grep -E "$pattern" "$runs_file" > "$runs_file.only" || true
  mv "$runs_file.only" "$runs_file"
fi
if [ ! -s "$runs_file" ]; then
  echo "FAIL gated runs: no run selected"
  exit 1
fi

# collect the design, the cell and SRAM models, the bench and the monitor
cell_dir=${PDK_ROOT:?PDK_ROOT is not set}/sky130A/libs.ref/sky130_fd_sc_hd/verilog
sram_model=${SRAM_MODEL:-$PDK_ROOT/sky130A/libs.ref/sky130_sram_macros/verilog/sky130_sram_2kbyte_1rw1r_32x512_8.v}
if [ -n "$netlist" ]; then
  design_files=$netlist
  defines="NETLIST"
else
  design=$(python3 -c 'import sys, tomllib; print(tomllib.load(open(sys.argv[1], "rb")).get("design", "design.json"))' \
    "$config")
  design_files=$(python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' "$design")
  design_files=${design_files//build\/gated\/rtl/$rtl_dir}
  defines=""
fi
bench_files=tb/pca_tb.sv
if [ "$bench" = pca_gated_tb ]; then
  bench_files=tests/gated/pca_gated_tb.sv
  defines="$defines GATED_BENCH"
elif [ "$bench" != pca_tb ]; then
  echo "run.sh: unknown bench $bench" >&2
  exit 2
fi

file_list=$build/files.f
printf '+incdir+%s\n' "$rtl_dir" > "$file_list"
for define in FUNCTIONAL UNIT_DELAY= $defines; do
  echo "+define+$define" >> "$file_list"
done
for file in "$cell_dir/primitives.v" "$cell_dir/sky130_fd_sc_hd.v" "$sram_model" $design_files $bench_files \
    tests/gated/port_clock_monitor.sv; do
  if [ ! -f "$file" ]; then
    echo "run.sh: missing $file" >&2
    echo "FAIL gated runs: missing input"
    exit 1
  fi
  echo "$file" >> "$file_list"
done

echo "gated runs: $bench on ${netlist:-$rtl_dir}, $simulator, $(wc -l < "$runs_file") runs, build in $build"

# build once for Verilator
begin=$(date +%s)
if [ "$simulator" = verilator ]; then
  binary=$build/verilator/Vport_clock_monitor
  if [ ! -x "$binary" ] || ! cmp -s "$file_list" "$build/built.f" \
      || [ -n "$(find $(grep -v '^+' "$file_list") "$0" -newer "$binary")" ]; then
    echo "gated runs: compiling"
    if ! verilator --binary --timing -j "$jobs" --top-module port_clock_monitor -Mdir "$build/verilator" \
        -Wno-fatal -Wno-lint -Wno-style -Wno-TIMESCALEMOD --x-initial unique --x-assign unique \
        -f "$file_list" > "$build/compile.log" 2>&1; then
      tail -n 20 "$build/compile.log" >&2
      echo "FAIL gated runs: the monitor does not compile"
      exit 1
    fi
    cp "$file_list" "$build/built.f"
  fi
elif [ "$simulator" = hook ]; then
  : "${SIM_HOOK:?SIM_HOOK is not set}"
else
  echo "run.sh: unknown simulator $simulator" >&2
  exit 2
fi

# Run one case and judge it by the bench's verdict and the monitor's line
run_one() {
  local args=$1 name log status start
  name=$(echo "$args" | sed -e 's/ *+period_ns=[^ ]*//' -e 's/^+//' -e 's/ +/,/g' -e 's/[^A-Za-z0-9_.,=-]/_/g')
  log=$build/runs/$name.log
  start=$(date +%s)
  status=0
  # Drop the SRAM model's line for every access
  if [ "$simulator" = verilator ]; then
    timeout "$time_limit" "$binary" $args +verilator+seed+"$seed" +verilator+rand+reset+2 \
      +verilator+error+limit+1000000 2>&1 | grep -v -E '^ *[0-9]+ (Reading|Writing) ' > "$log"
  else
    SEED=$seed TIME_LIMIT=$time_limit "$SIM_HOOK" "$file_list" port_clock_monitor "$build/hook_$name" $args 2>&1 \
      | grep -v -E '^ *[0-9]+ (Reading|Writing) ' > "$log"
  fi
  status=${PIPESTATUS[0]}
  local verdict=FAIL
  if [ "$status" = 0 ] && grep -q '^BENCH PASS' "$log" && ! grep -q '^BENCH FAIL' "$log" \
      && [ "$(grep -c -E '^(PASS|FAIL) port clocks' "$log")" = 1 ] && grep -q '^PASS port clocks' "$log" \
      && ! grep -q -E '%Error|DR-16:' "$log"; then
    verdict=PASS
  fi
  echo "gated runs: $name $verdict after $(($(date +%s) - start)) s (status $status)" \
    "$(grep -h -E '^(BENCH (PASS|FAIL)|(PASS|FAIL) port clocks)' "$log" | tr '\n' ' ')"
}

# Keep every run's threads on as many processors as runs go side by side
export build simulator binary seed time_limit file_list SIM_HOOK
export -f run_one
results=$build/results.txt
tr '\n' '\0' < "$runs_file" \
  | taskset -c "$(seq -s, 0 $((jobs - 1)))" xargs -0 -P "$jobs" -I{} bash -c 'run_one "$1"' _ {} | tee "$results"

total=$(wc -l < "$runs_file")
passed=$(grep -c ' PASS after ' "$results" || true)
echo "gated runs: $passed of $total passed in $(($(date +%s) - begin)) s"
[ "$passed" = "$total" ]
