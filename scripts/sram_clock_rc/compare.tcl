# Clock stage figures on the estimate and on sign-off's extraction

set out_dir $::env(RC_STUDY_OUT)
foreach lib $::env(RC_STUDY_LIBS) {
  read_liberty $lib
}
read_db $::env(RC_STUDY_ODB)
source $::env(FLOW_HOME)/platforms/sky130hd/setRC.tcl
set_routing_layers -signal met1-met4 -clock met3-met4
set ::clock_tree_built 1
set ::env(CONSTRAINTS_DIR) [pwd]/constraints
read_sdc [pwd]/constraints/func_hi.sdc
set block [ord::get_db_block]

# List the clock nets and their sinks
set nets {}
foreach net [$block getNets] {
  if {[string match clknet_* [$net getName]] || [string match clk_core_* [$net getName]]} {
    lappend nets $net
  }
}
puts "sram-clock-rc: [llength $nets] clock nets"

proc stage_lines {view} {
  set lines {}
  foreach net $::nets {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} { continue }
    set dname [$driver getName /]
    set dinst [$driver getInst]
    set input ""
    foreach it [$dinst getITerms] {
      if {[$it isInputSignal] && [$it getNet] ne "NULL" && [[$it getNet] getSigType] eq "CLOCK" || ([$it isInputSignal] && [$it getNet] ne "NULL" && [string match *clk* [[$it getNet] getName]])} {
        set input [$it getName /]
        break
      }
    }
    if {$input eq ""} { continue }
    set in_arr [get_property [get_pins $input] arrival_max_rise]
    set in_fall [get_property [get_pins $input] arrival_max_fall]
    set out_arr [get_property [get_pins $dname] arrival_max_rise]
    set out_slew [get_property [get_pins $dname] slew_max]
    foreach it [$net getITerms] {
      if {![$it isInputSignal]} { continue }
      set sink [$it getName /]
      set arr [get_property [get_pins $sink] arrival_max_rise]
      set slew [get_property [get_pins $sink] slew_max]
      lappend lines [list $view [$net getName] [[$dinst getMaster] getName] $sink [[[$it getInst] getMaster] getName] $in_arr $in_fall $out_arr $out_slew $arr $slew]
    }
  }
  return $lines
}

proc dump {view} {
  set f [open $::out_dir/stages_$view.txt w]
  foreach line [stage_lines $view] { puts $f [join $line " "] }
  close $f
  puts "sram-clock-rc: wrote stages_$view.txt"
}

# Estimate from placement
estimate_parasitics -placement -spef_file $out_dir/est_placement.spef
dump placement

# Sign-off's extraction
read_spef $::env(RC_STUDY_SPEF)
dump signoff

# Estimate from global routing
if {![info exists ::env(RC_STUDY_NO_GRT)]} {
  global_route
  estimate_parasitics -global_routing -spef_file $out_dir/est_grt.spef
  dump grt
}
