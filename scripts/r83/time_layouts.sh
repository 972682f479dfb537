#!/bin/bash
# Hold at ff of release 1.1 and the gating ECO in every mode
set -euo pipefail
cd "$(dirname "$0")/../.."
root=$PWD
out=${R83_BUILD:-$root/build/r83}
jobs=${R83_JOBS:-3}
platform=$FLOW_HOME/platforms/sky130hd

export R83_ROOT=$root
export R83_LEFS="$platform/lef/sky130_fd_sc_hd.tlef $platform/lef/sky130_fd_sc_hd_merged.lef
  $root/build/flow/views/sky130_sram_2kbyte_1rw1r_32x512_8.lef"
export R83_LIBS="$PDK_ROOT/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ff_n40C_1v95.lib
  $root/build/flow/views/sky130_sram_2kbyte_1rw1r_32x512_8_TT_1p8V_25C.lib"
# Release 1.1's worst hold path and the ECO's, as start and end pins
export R83_PATHS=${R83_PATHS:-'u_readout.header_q\[47\]$_DFF_P_/CLK u_averager.dropped\[6\]$_DFFE_PP0P_/SCD
  u_side_delay.g_line.line\[6\]\[9\]$_DFF_PP0_/CLK u_side_delay.g_line.line\[7\]\[9\]$_DFF_PP0_/D'}

declare -A defs=([duty]=$root/build/flow/stages/duty_final.def [gated]=$root/build/flow/stages/gated_final.def)
declare -A spefs=([duty]=$root/build/gated/start_rc/parasitics/ff_n40C_1v95.spef
  [gated]=$out/gated_rc/parasitics/ff_n40C_1v95.spef)

# Check the inputs first
for layout in duty gated; do
  for file in "${defs[$layout]}" "${spefs[$layout]}"; do
    test -s "$file" || { echo "time_layouts: FAIL: no $file"; exit 1; }
  done
done

# Run each layout and mode in its own session
run() {
  local layout=$1 mode=$2 dir=$out/timing/$1/$2
  mkdir -p "$dir"
  echo "time_layouts: $layout $mode"
  if R83_DEF=${defs[$layout]} R83_SPEF=${spefs[$layout]} R83_MODE=$mode R83_OUT=$dir \
      timeout 1800 openroad -no_splash -no_init -threads 1 -exit "$root/scripts/r83/hold_timing.tcl" > "$dir/sta.log" 2>&1 \
      && grep -q "^r83: $mode done" "$dir/sta.log"; then
    grep '^r83: .* hold WNS' "$dir/sta.log" | sed "s/^r83:/time_layouts: $layout/"
  else
    tail -5 "$dir/sta.log"
    echo "time_layouts: FAIL: $layout $mode"
    return 1
  fi
}

rm -f "$out"/timing/*/*/failed
for layout in duty gated; do
  for mode in func_hi func_lo scan_shift; do
    while [ "$(jobs -rp | wc -l)" -ge "$jobs" ]; do
      wait -n || true
    done
    { run $layout $mode || touch "$out/timing/$layout/$mode/failed"; } &
  done
done
wait

# Fail where any session failed
if ls "$out"/timing/*/*/failed > /dev/null 2>&1; then
  echo "time_layouts: FAIL: $(ls "$out"/timing/*/*/failed | wc -l) sessions failed"
  exit 1
fi
echo "time_layouts: 6 sessions done"
