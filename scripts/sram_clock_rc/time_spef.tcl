# Clock arrivals on one routed DEF and SPEF
foreach lib $::env(RC_STUDY_LIBS) {
  read_liberty $lib
}
read_lef $::env(FLOW_HOME)/platforms/sky130hd/lef/sky130_fd_sc_hd.tlef
read_lef $::env(FLOW_HOME)/platforms/sky130hd/lef/sky130_fd_sc_hd_merged.lef
read_lef [pwd]/build/flow/views/sky130_sram_2kbyte_1rw1r_32x512_8.lef
read_def $::env(RC_STUDY_DEF)
set ::clock_tree_built 1
set ::env(CONSTRAINTS_DIR) [pwd]/constraints
read_sdc [pwd]/constraints/func_hi.sdc
read_spef $::env(RC_STUDY_SPEF)
foreach pin $::env(RC_STUDY_PINS) {
  puts [format "sram-clock-rc: signoff_style %-36s arrival %.4f slew %.4f" $pin \
    [get_property [get_pins $pin] arrival_max_rise] [get_property [get_pins $pin] slew_max]]
}
