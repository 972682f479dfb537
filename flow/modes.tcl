# Every mode at both corners

# The stage has read the constraints of one mode at the corners of the
# flow. Name that mode func_hi, read each mode afresh and give the other
# two modes the same corners, so that repair sees all six scenes. The
# mode of commands is func_hi again at the end, which the stage writes.
set ::clock_tree_built 1

# Read a mode's constraints, with the port gates' own setup margin where
# the product sets one (flow/port_gate_margin.sdc)
proc read_mode_constraints {mode} {
  read_sdc $::env(CONSTRAINTS_DIR)/$mode.sdc
  if {[info exists ::env(PORT_GATE_SETUP_MARGIN)] && $::env(PORT_GATE_SETUP_MARGIN) ne ""} {
    set ::port_gate_setup_margin $::env(PORT_GATE_SETUP_MARGIN)
    read_sdc $::env(FLOW_DIR)/port_gate_margin.sdc
  }
}

set_mode func_hi
read_mode_constraints func_hi
foreach mode {func_lo scan_shift} {
  set_mode $mode
  read_mode_constraints $mode
  define_scene ${mode}_slow -mode $mode -liberty $::env(SLOW_LIB_FILES)
  define_scene ${mode}_fast -mode $mode -liberty $::env(FAST_LIB_FILES)
}
set_mode func_hi

# Print the worst slacks of each scene
proc report_scenes {stage} {
  foreach scene [get_scenes] {
    set name [get_name $scene]
    puts [format "modes: %s %-16s setup %7.3f hold %7.3f" $stage $name \
      [worst_slack -max -scene $name] [worst_slack -min -scene $name]]
  }
}
