# Clock insertion delay in one mode at the slow corner

set mode $::env(MODE)
set report $::env(REPORT)
set budget $::env(INSERTION_BUDGET)
set skew_budget $::env(SKEW_BUDGET)

foreach lib $::env(SLOW_LIB_FILES) {
  read_liberty $lib
}
read_db $::env(STAGE_DB)
set ::clock_tree_built 1
read_sdc $::env(CONSTRAINTS_DIR)/$mode.sdc
source $::env(FLOW_DIR)/parasitics.tcl

set block [ord::get_db_block]
set dbu [$block getDefUnits]

# Arrival of a clock's active edge at a sink from its source pin, as
# {nominal late}, nominal being midway between the early and late
# derated arrivals. The budgets hold the late arrival.
proc sink_arrival {pin clock} {
  set name [get_name $clock]
  set transition [expr {[lindex [split [get_full_name $pin] /] end] eq "CLK_N" ? "fall" : "rise"}]
  set waveform [lmap edge [$clock waveform] {sta::time_sta_ui $edge}]
  with_output_to_variable text {report_arrival -digits 4 $pin}
  set latest ""
  foreach line [split $text \n] {
    if {![regexp {^\((\S+) (\^|v)\) r (\S+):(\S+) f (\S+):(\S+)} $line -> clock_name edge rise_early rise_late fall_early fall_late]} {
      continue
    }
    set early [expr {$transition eq "rise" ? $rise_early : $fall_early}]
    set late [expr {$transition eq "rise" ? $rise_late : $fall_late}]
    if {$clock_name ne $name || ![string is double -strict $late]} {
      continue
    }
    set start [lindex $waveform [expr {$edge eq "^" ? 0 : 1}]]
    set value [list [expr {($early + $late) / 2.0 - $start}] [expr {$late - $start}]]
    if {$latest eq "" || [lindex $value 0] > [lindex $latest 0]} {
      set latest $value
    }
  }
  return $latest
}

# Sum up each clock's sinks: flops, latches and SRAM clock pins
set lines {}
set over 0
foreach clock [all_clocks] {
  if {[$clock is_virtual]} {
    continue
  }
  set name [get_name $clock]
  set arrivals {}
  set late_arrivals {}
  set worst ""
  set worst_late ""
  set worst_pin ""
  foreach pin [all_registers -clock $clock -clock_pins] {
    set arrival [sink_arrival $pin $clock]
    if {$arrival eq ""} {
      continue
    }
    lassign $arrival nominal late
    lappend arrivals $nominal
    lappend late_arrivals $late
    if {$worst eq "" || $nominal > $worst} {
      set worst $nominal
    }
    if {$worst_late eq "" || $late > $worst_late} {
      set worst_late $late
      set worst_pin $pin
    }
  }
  if {![llength $arrivals]} {
    continue
  }
  set count [llength $arrivals]
  set mean [expr {[tcl::mathop::+ {*}$arrivals] / $count}]
  set least [tcl::mathfunc::min {*}$arrivals]
  set inst [$block findInst [get_name [$worst_pin instance]]]
  set x [expr {double([lindex [$inst getLocation] 0]) / $dbu}]
  set skew [expr {$worst_late - [tcl::mathfunc::min {*}$late_arrivals]}]
  set verdict [expr {$worst_late <= $budget && $skew <= $skew_budget ? "within" : "OVER"}]
  if {$verdict ne "within"} {
    incr over
  }
  lappend lines [format "insertion: %s %-8s %5d sinks, nominal min %.3f mean %.3f max %.3f ns, late max %.3f skew %.3f ns, latest %s at x %.0f um, %s %.1f / %.1f ns" \
    $mode $name $count $least $mean $worst $worst_late $skew [get_full_name $worst_pin] $x $verdict $budget $skew_budget]
}
if {![llength $lines]} {
  error "insertion: no clock reaches a register in $mode"
}

with_output_to_variable latency {report_clock_latency -digits 3}
with_output_to_variable skew {report_clock_skew -digits 3}
set file [open $report w]
puts $file [join $lines \n]
puts $file "\n$latency\n$skew"
close $file
puts [join $lines \n]
