# Synthesis of mousebird_pca

set top $::env(DESIGN_NAME)
set threads [expr {[info exists ::env(SYNTH_THREADS)] ? $::env(SYNTH_THREADS) : 4}]
set_thread_count $threads

# Read the slow corner, the SRAM view last
foreach lib $::env(SYNTH_LIBS) {
  read_liberty $lib
}
set_dont_use -quiet $::env(SYNTH_DONT_USE)

# Read the technology and cell LEF for the wire estimate
foreach lef $::env(SYNTH_LEFS) {
  read_lef $lef
}

# Keep every register of the source so that the register check can pair them
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
set_tie_cells -high {sky130_fd_sc_hd__conb_1 HI} -low {sky130_fd_sc_hd__conb_1 LO}

read_rtl -top $top -include $::env(SYNTH_INCLUDE) {*}$::env(SYNTH_SOURCES)
link_design $top

# Let the constraints read the timing helper and the common files of a grade
set sdc_dirs {}
foreach dir $::env(SYNTH_SDC_DIR) {
  lappend sdc_dirs -read_dir $dir
}
read_sdc {*}$sdc_dirs $::env(SYNTH_SDC)

# Keep the inner stages as hints for the equivalence check
set stage_args {}
if {[info exists ::env(SYNTH_STAGES)] && $::env(SYNTH_STAGES) ne ""} {
  file delete -force $::env(SYNTH_STAGES)
  set stage_args [list -stages $::env(SYNTH_STAGES)]
}
synthesize -effort high {*}$stage_args

puts "synthesis: writing $::env(SYNTH_NETLIST)"
write_netlist -flat $::env(SYNTH_NETLIST)

report_cell_usage -flat
report_design_area
report_wns
report_tns
report_checks -path_count 5
