# Clock gates ahead of the tree

source $::env(FLOW_DIR)/padding.tcl

# Move each clock gate to the corner of its loads that faces the clock
# mux, at the height of the trunk where the loads allow it. Placement
# leaves a gate beside its enable logic, up to 850 um from where the
# trunk enters the channel, and the gated branch then runs back across
# its loads, which set the latency of the whole tree.
set block [ord::get_db_block]
set dbu [$block getDefUnits]
lassign [[$block findInst u_clock_mux.u_core_merge] getLocation] mux_x mux_y
foreach inst [$block getInsts] {
  if {![string match *__sdlclkp_* [[$inst getMaster] getName]]} {
    continue
  }
  set xs {}
  set ys {}
  foreach iterm [[[$inst findITerm GCLK] getNet] getITerms] {
    if {[$iterm isInputSignal]} {
      lassign [[$iterm getInst] getLocation] x y
      lappend xs $x
      lappend ys $y
    }
  }
  set count [llength $xs]
  if {!$count} {
    utl::error FLW 40 "clock gate [$inst getName] drives no load"
  }
  set xs [lsort -integer $xs]
  set ys [lsort -integer $ys]
  set x [lindex $xs [expr {$count / 20}]]
  set y [expr {min(max($mux_y, [lindex $ys [expr {$count / 20}]]), [lindex $ys [expr {$count * 19 / 20}]])}]
  $inst setLocation $x $y
  puts [format "clock_gates: %s with %d loads to (%.1f, %.1f)" [$inst getName] $count \
    [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
}
detailed_placement
