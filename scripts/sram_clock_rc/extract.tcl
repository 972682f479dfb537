# Extraction of a routed DEF as sign-off runs it
read_lef $::env(FLOW_HOME)/platforms/sky130hd/lef/sky130_fd_sc_hd.tlef
read_lef $::env(FLOW_HOME)/platforms/sky130hd/lef/sky130_fd_sc_hd_merged.lef
read_lef [pwd]/build/flow/views/sky130_sram_2kbyte_1rw1r_32x512_8.lef
read_def $::env(RC_STUDY_DEF)
foreach {layer ohms} {mcon 9.3 via 4.5 via2 3.41 via3 3.41 via4 0.38} {
  [[ord::get_db_tech] findLayer $layer] setResistance $ohms
}
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.max.calibre
write_spef $::env(RC_STUDY_SPEF_OUT)
puts "sram-clock-rc: wrote $::env(RC_STUDY_SPEF_OUT)"
