# Raw clock legs and repair behind the tree

# Take the clock mux's own registers off the tree. The tree builder sees
# them on the clk_hi and clk_lo pins, ahead of the mux, and pads them to
# the latency of clk_core (3.5 ns). They form their own domains, so each
# leg gets one buffer at its pin instead.
set block [ord::get_db_block]
set leg_master [[ord::get_db] findMaster sky130_fd_sc_hd__clkbuf_4]
foreach port {clk_hi clk_lo} {
  set port_net [[$block findBTerm $port] getNet]

  # Collect the padding below the pin and the registers that it feeds
  set todo {}
  foreach iterm [$port_net getITerms] {
    if {[string match clkbuf_* [[$iterm getInst] getName]]} {
      lappend todo [$iterm getInst]
    }
  }
  set padding {}
  set loads {}
  while {[llength $todo]} {
    set inst [lindex $todo 0]
    set todo [lrange $todo 1 end]
    set output [$inst findITerm X]
    if {$output eq "NULL"} {
      utl::error FLW 41 "[$inst getName] inverts the $port leg"
    }
    lappend padding $inst
    foreach iterm [[$output getNet] getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      if {[string match clkbuf_* [[$iterm getInst] getName]]} {
        lappend todo [$iterm getInst]
      } else {
        lappend loads $iterm
      }
    }
  }
  if {![llength $loads]} {
    utl::error FLW 42 "no registers of the $port leg below the tree"
  }

  # Hang the registers on one buffer beside them
  set leg_net [odb::dbNet_create $block ${port}_leg]
  $leg_net setSigType CLOCK
  set leg_buffer [odb::dbInst_create $block $leg_master ${port}_leg_buffer]
  set x 0
  set y 0
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $leg_net
    lassign [[$iterm getInst] getLocation] load_x load_y
    incr x $load_x
    incr y $load_y
  }
  foreach inst $padding {
    set net [[$inst findITerm X] getNet]
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
  }
  [$leg_buffer findITerm A] connect $port_net
  [$leg_buffer findITerm X] connect $leg_net
  $leg_buffer setLocation [expr {$x / [llength $loads]}] [expr {$y / [llength $loads]}]
  $leg_buffer setPlacementStatus PLACED
  puts "clock_tree: $port leg, [llength $loads] registers moved from [llength $padding] padding cells to ${port}_leg_buffer"
}
global_connect
detailed_placement

# Time every mode behind the tree
source $::env(FLOW_DIR)/modes.tcl
estimate_parasitics -placement
report_scenes tree

# Repair hold and then setup in all six scenes at once
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN)
repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN)
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN)
detailed_placement
estimate_parasitics -placement
report_scenes repair
report_clock_latency -digits 3
