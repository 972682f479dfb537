# Clock-gating setup and hold at the SRAM port gates, on sign-off's parasitics

set mode $::env(MODE)
set corner $::env(CORNER)
foreach lib $::env(CORNER_LIBS) {
  read_liberty $lib
}
foreach lef $::env(LAYOUT_LEFS) {
  read_lef $lef
}
read_def $::env(LAYOUT_DEF)
set ::clock_tree_built 1
read_sdc [file join $::env(CONSTRAINTS_DIR) $mode.sdc]
read_spef $::env(SPEF)

# Worst setup and hold at the gates' enables and at the SRAMs' inputs
set gates [get_pins -hierarchical u_averager.u_sram_*.u_*_gate.u_cell/GATE]
if {[llength $gates] != 16} {
  error "gate_slack: [llength $gates] gate enables found, where 16 are expected"
}
set inputs [get_pins -of_objects [get_cells u_averager.u_sram_*.u_macro] -filter "direction == input"]
set outputs [get_pins -of_objects [get_cells u_averager.u_sram_*.u_macro] -filter "direction == output"]
foreach {label through} [list "gate enables" [list -to $gates] "SRAM inputs" [list -to $inputs] \
    "SRAM outputs" [list -from $outputs]] {
  foreach {delay name} {max setup min hold} {
    set paths [find_timing_paths {*}$through -path_delay $delay -group_path_count 1]
    if {![llength $paths]} {
      error "gate_slack: no $name path at the $label"
    }
    set path [lindex $paths 0]
    puts [format "gate_slack: %s %s %-12s %-5s %+.3f ns, %s" $mode $corner $label $name [expr {[$path slack] * 1e9}] \
      [get_full_name [$path pin]]]
  }
}
