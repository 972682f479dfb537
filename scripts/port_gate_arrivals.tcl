# Clock arrival at the SRAM port gates of a stage, in one mode at one corner
#
# For each of the 16 port gates: the late arrival of clk_core's rising
# edge at its CLK pin and at the SRAM pin behind it, and the gate's stage
# between them. The latest CLK arrival is held to PORT_GATE_CLK_BUDGET at
# ss (the plan's 2.9 ns), so that the SRAM pins behind the gates can
# balance with the registers within the 3.2 ns insertion plan. The
# stage's database is timed on the router's extraction where EXTRACT is
# set, else on the placement estimate; SPEF names sign-off's extraction.

set mode $::env(MODE)
set corner [expr {[info exists ::env(CORNER)] ? $::env(CORNER) : "slow"}]
set corner_name [dict get {slow ss fast ff} $corner]
set budget $::env(PORT_GATE_CLK_BUDGET)
set report $::env(REPORT)

foreach lib $::env([string toupper $corner]_LIB_FILES) {
  read_liberty $lib
}
read_db $::env(STAGE_DB)
set ::clock_tree_built 1
read_sdc $::env(CONSTRAINTS_DIR)/$mode.sdc
if {[info exists ::env(SPEF)] && $::env(SPEF) ne ""} {
  read_spef $::env(SPEF)
} else {
  source $::env(FLOW_DIR)/parasitics.tcl
}

set block [ord::get_db_block]
proc late_rise {name} {
  set arrival [get_property [get_pins $name] arrival_max_rise]
  if {$arrival eq "" || ![string is double -strict $arrival]} {
    error "port-gate-arrivals: no clock arrival at $name"
  }
  return $arrival
}

set lines {}
set latest_clock -1e9
set latest_name ""
set stages {}
foreach inst [$block getInsts] {
  set name [string map {\\ {}} [$inst getName]]
  if {![regexp {^u_averager\.u_sram_[iq][0-3]\.u_(read|write)_gate\.u_cell$} $name]} {
    continue
  }
  set net [[$inst findITerm GCLK] getNet]
  set pin ""
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [[[$iterm getInst] getMaster] isBlock]} {
      set pin [$iterm getName /]
    }
  }
  if {$pin eq ""} {
    error "port-gate-arrivals: $name drives no SRAM clock pin"
  }
  set clock_arrival [late_rise [$inst getName]/CLK]
  set pin_arrival [late_rise $pin]
  lappend stages [expr {$pin_arrival - $clock_arrival}]
  if {$clock_arrival > $latest_clock} {
    set latest_clock $clock_arrival
    set latest_name $name
  }
  lappend lines [format "port-gate-arrivals: %s %s %-44s CLK %.3f ns, %s %.3f ns, stage %.3f ns" $mode $corner_name \
    $name $clock_arrival $pin $pin_arrival [expr {$pin_arrival - $clock_arrival}]]
}
if {[llength $lines] != 16} {
  error "port-gate-arrivals: found [llength $lines] of the 16 port gates"
}
set verdict [expr {$corner ne "slow" ? "not held at this corner" : ($latest_clock <= $budget ? "within" : "OVER")}]
lappend lines [format "port-gate-arrivals: %s %s latest gate CLK %.3f ns at %s, gate stage %.3f to %.3f ns, %s the %.2f ns budget" \
  $mode $corner_name $latest_clock $latest_name [tcl::mathfunc::min {*}$stages] [tcl::mathfunc::max {*}$stages] $verdict $budget]
set file [open $report w]
puts $file [join $lines \n]
close $file
puts [join $lines \n]
