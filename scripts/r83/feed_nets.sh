#!/bin/bash
# Loads, routes and parasitics of the clock nets that feed the port gates
set -euo pipefail
cd "$(dirname "$0")/../.."
root=$PWD
out=${R83_BUILD:-$root/build/r83}
platform=$FLOW_HOME/platforms/sky130hd
mkdir -p "$out/feeds"

export R83_LEFS="$platform/lef/sky130_fd_sc_hd.tlef $platform/lef/sky130_fd_sc_hd_merged.lef
  $root/build/flow/views/sky130_sram_2kbyte_1rw1r_32x512_8.lef"
export R83_NETS="clk_core_tap_sample_5_net clk_core_tap_sample_7_net clk_core_tap_channel_0_net clk_core_tap_channel_1_net
  clk_core_tap_east_0_net clk_core_tap_east_1_net clknet_leaf_13_clk_core_tap_sample_1_net clknet_leaf_6_clk_core_tap_channel_1_net"
declare -A defs=([duty]=$root/build/flow/stages/duty_final.def [gated]=$root/build/flow/stages/gated_final.def)
declare -A spefs=([duty]=$root/build/gated/start_rc/parasitics/ff_n40C_1v95.spef
  [gated]=$out/gated_rc/parasitics/ff_n40C_1v95.spef)

# List each net's loads and the registers below it
for layout in duty gated; do
  echo "feed_nets: loads in $layout"
  R83_LABEL=$layout R83_DEF=${defs[$layout]} R83_LISTING=$out/feeds/registers_$layout.tsv \
    timeout 900 openroad -no_splash -no_init -threads 1 -exit "$root/scripts/r83/tap_trees.tcl" > "$out/feeds/tap_trees_$layout.log" 2>&1 \
    || { tail -5 "$out/feeds/tap_trees_$layout.log"; echo "feed_nets: FAIL: $layout"; exit 1; }
  grep '^tap_trees' "$out/feeds/tap_trees_$layout.log" > "$out/feeds/tap_trees_$layout.txt"
  test "$(grep -c 'register clock pins below' "$out/feeds/tap_trees_$layout.txt")" -eq 8 \
    || { echo "feed_nets: FAIL: not every net found in $layout"; exit 1; }
done

# Measure each net's route and parasitics
echo "$R83_NETS" | tr -s ' \n' '\n' | grep . > "$out/feeds/nets.txt"
for layout in duty gated; do
  echo "feed_nets: routes in $layout"
  python3 "$root/scripts/r83/def_routes.py" "${defs[$layout]}" $(cat "$out/feeds/nets.txt") | tee "$out/feeds/routes_$layout.txt"
done
python3 "$root/scripts/r83/spef_nets.py" "$out/feeds/nets.txt" duty=${spefs[duty]} gated=${spefs[gated]} > "$out/feeds/spef_nets.json"
echo "feed_nets: done"
