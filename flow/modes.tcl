# Every mode at both corners

# The stage has read the constraints of one mode at the corners of the
# flow. Name that mode func_hi, read each mode afresh and give the other
# two modes the same corners, so that repair sees all six scenes. The
# mode of commands is func_hi again at the end, which the stage writes.
set ::clock_tree_built 1
set_mode func_hi
read_sdc $::env(CONSTRAINTS_DIR)/func_hi.sdc
foreach mode {func_lo scan_shift} {
  set_mode $mode
  read_sdc $::env(CONSTRAINTS_DIR)/$mode.sdc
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
