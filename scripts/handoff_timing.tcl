# Worst slack of one mode at one corner on the hand-off views

set out $::env(HANDOFF_OUT)
set mode $::env(HANDOFF_MODE)
set corner $::env(HANDOFF_CORNER)

# Read the hand-off netlist and this corner's parasitics
foreach lib $::env(HANDOFF_LIBS) {
  read_liberty $lib
}
read_verilog $out/mousebird_pca.v
link_design mousebird_pca
read_spef $out/mousebird_pca.$corner.spef

# Read the hand-off constraints or the project's own
if {$::env(HANDOFF_SOURCE) eq "handoff"} {
  read_sdc $out/mousebird_pca.$mode.sdc
} else {
  set ::clock_tree_built 1
  read_sdc $::env(HANDOFF_CONSTRAINTS)/$mode.sdc
}

# Report the worst paths
foreach {side name} {max setup min hold} {
  set slack [sta::time_sta_ui [sta::worst_slack_cmd $side]]
  puts [format "handoff-timing: %s %.4f" $name $slack]
  report_checks -path_delay $side -format end -digits 4
}
