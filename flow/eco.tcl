# Timing ECO on the routed database

set eco_input $::env(ECO_INPUT)
set eco_output $::env(ECO_OUTPUT)
set report_dir $::env(ECO_REPORTS)

define_corners slow fast
foreach lib $::env(SLOW_LIB_FILES) {
  read_liberty -corner slow $lib
}
foreach lib $::env(FAST_LIB_FILES) {
  read_liberty -corner fast $lib
}
read_db $eco_input
source $::env(FLOW_HOME)/platforms/$::env(PLATFORM)/setRC.tcl
source $::env(FLOW_DIR)/modes.tcl
set_dont_use {sky130_fd_sc_hd__probe_* sky130_fd_sc_hd__probec_* sky130_fd_sc_hd__lpflow_*}
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# Time the routed wires in every scene: sign-off's own parasitics where
# a run left them, else the router's extraction, which the timer sees
# only once it is read back as SPEF
proc read_parasitics {report_dir from_signoff} {
  set spef_dir [expr {$from_signoff && [info exists ::env(ECO_SPEF_DIR)] ? $::env(ECO_SPEF_DIR) : ""}]
  set files [dict create slow [file join $spef_dir ss_100C_1v60.spef] fast [file join $spef_dir ff_n40C_1v95.spef]]
  if {$spef_dir ne "" && [file exists [dict get $files slow]] && [file exists [dict get $files fast]]} {
    puts "eco: parasitics from $spef_dir"
  } else {
    set spef $report_dir/eco_extracted.spef
    extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/$::env(PLATFORM)/rcx_patterns.rules
    write_spef $spef
    set files [dict create slow $spef fast $spef]
    puts "eco: parasitics extracted from the routes"
  }
  foreach scene [get_scenes] {
    set name [get_name $scene]
    read_spef -corner $name [dict get $files [expr {[string match *fast $name] ? "fast" : "slow"}]]
  }
}
read_parasitics $report_dir 1
report_scenes before

# Note each cell's master and place, to find the nets that change
set block [ord::get_db_block]
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}

# Repair slew, setup and hold in every mode
remove_fillers
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN)
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN)

# Pad the hold of pins that repair left behind, named in ECO_HOLD_PINS
set padded 0
if {[info exists ::env(ECO_HOLD_PINS)]} {
  foreach pin $::env(ECO_HOLD_PINS) {
    incr padded
    insert_buffer -load_pins [get_pins $pin] -buffer_cell sky130_fd_sc_hd__dlygate4sd3_1 \
      -buffer_name eco_hold_$padded -net_name eco_hold_net_$padded
  }
}
detailed_placement

# Strip the wires of every net whose pins changed or moved
set touched [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  set now [list [[$inst getMaster] getName] [$inst getLocation]]
  if {[dict exists $before $name] && [dict get $before $name] eq $now} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      dict set touched [$net getName] $net
    }
  }
}
foreach name [dict keys $before] {
  if {[$block findInst $name] eq "NULL" && ![string match FILLER_* $name]} {
    puts "eco: removed $name"
  }
}
dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "eco: [dict size $touched] nets rewired, $padded pins padded by name"
global_route -end_incremental

# Route the changes, then refill
if {[dict size $touched]} {
  detailed_route -output_drc $report_dir/eco_route_drc.rpt -verbose 1
}
filler_placement sky130_fd_sc_hd__fill_*
foreach fill [$block getFills] {
  odb::dbFill_destroy $fill
}
density_fill -rules $::env(FLOW_HOME)/platforms/$::env(PLATFORM)/fill.json
global_connect
check_placement

# Report the result on its own extraction and write the database
read_parasitics $report_dir 0
report_scenes after
write_db $eco_output
write_sdc -no_timestamp [file rootname $eco_output].sdc
puts "eco: wrote $eco_output"
