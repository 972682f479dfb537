# Power of a flow stage at tt

# Times the stage's DEF at the typical corner with placement parasitics
# and the activity of a sign-off run, and prints total power by class of
# cell. Pins that the
# activity file does not name take the activity that the timer
# propagates, so new buffers follow their drivers.
foreach lib $::env(TYPICAL_LIB_FILES) {
  read_liberty $lib
}
foreach lef $::env(LAYOUT_LEFS) {
  read_lef $lef
}
read_def $::env(STAGE_DEF)
set ::clock_tree_built 1
read_sdc $::env(CONSTRAINTS_DIR)/func_hi.sdc
set_propagated_clock [all_clocks]
source $::env(FLOW_HOME)/platforms/$::env(PLATFORM)/setRC.tcl
estimate_parasitics -placement

# Annotate the bench's activity
if {![file exists $::env(ACTIVITY)]} {
  error "stage_power: no activity file $::env(ACTIVITY)"
}
namespace eval ::so {}
source $::env(ACTIVITY)

# Sum power by class of cell
set sums [dict create]
set counts [dict create]
foreach inst [get_cells *] {
  set name [get_full_name $inst]
  set cell [get_property $inst ref_name]
  if {[string match *sram* $cell]} {
    set class sram
  } elseif {[string match {FILLER*} $name] || [string match {TAP*} $name] || [string match *diode* $cell]} {
    continue
  } elseif {[string match clk_core_delay_* $name] || [string match clk_core_close_* $name]} {
    set class clock_delay
  } elseif {[string match clk_core_trunk_* $name] || [string match clk_core_tap_* $name]} {
    set class clock_trunk
  } elseif {[string match clkbuf_* $name] || [string match *sdlclkp* $cell]} {
    set class clock_tree
  } elseif {[string match hold* $name]} {
    set class hold
  } elseif {[regexp {__(s?e?dfx|s?dfr|dfb|dl[xr]|dlrt|dfst)} $cell]} {
    set class register
  } elseif {[regexp {^(rebuffer|load_slew|max_cap|split|wire|input|output)} $name]} {
    set class repair
  } else {
    set class logic
  }
  set power [sta::instance_power $inst [sta::cmd_scene]]
  dict incr counts $class
  foreach index {0 1 2 3} {
    dict set sums $class $index [expr {[dict exists $sums $class $index] ? [dict get $sums $class $index] : 0.0}]
    dict set sums $class $index [expr {[dict get $sums $class $index] + [lindex $power $index]}]
  }
}
set logic 0.0
foreach class [lsort [dict keys $sums]] {
  set total [dict get $sums $class 3]
  puts [format "stage_power: %-12s %6d cells  internal %7.3f  switching %7.3f  total %7.3f mW" $class \
    [dict get $counts $class] [expr {[dict get $sums $class 0] * 1e3}] [expr {[dict get $sums $class 1] * 1e3}] [expr {$total * 1e3}]]
  if {$class ne "sram"} {
    set logic [expr {$logic + $total}]
  }
}
puts [format "stage_power: logic %.3f mW" [expr {$logic * 1e3}]]
