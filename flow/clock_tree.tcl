# Raw clock legs and repair behind the tree

# Even out the branches of the clk_core trunk
source $::env(FLOW_DIR)/clock_balance.tcl

# Give the clock mux's own registers a buffer on each leg. They form their
# own domains on the raw clk_hi and clk_lo pins, which the tree builder
# leaves unbuilt, so each leg's registers hang on one buffer.
#
# Where CLOCK_LEG_AT_GATE is set, the buffer and the pin's other loads
# (the inverters of the falling-edge enable registers) go beside the leg's
# mux gate, in the mux fence, so that both pin nets stay short and alike.
# Placed at its registers' centre and outside the fence, the clk_hi net
# ran to 97 um against 77 um for clk_lo in release 1.7, and its rise-fall
# difference at the mux output stood 9.8 ps above clk_lo's at ss, more
# than the duty-cycle pair, which serves both legs, can even out.
set legs_at_gate [expr {[info exists ::env(CLOCK_LEG_AT_GATE)] && $::env(CLOCK_LEG_AT_GATE) ne ""}]
set block [ord::get_db_block]
set leg_master [[ord::get_db] findMaster sky130_fd_sc_hd__clkbuf_4]
foreach port {clk_hi clk_lo} {
  set port_net [[$block findBTerm $port] getNet]
  set loads {}
  set others {}
  set leg_gate NULL
  foreach iterm [$port_net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[[$inst getMaster] isSequential]} {
      lappend loads $iterm
    } elseif {[string match u_clock_mux.u_*_gate [$inst getName]]} {
      set leg_gate $inst
    } else {
      lappend others $inst
    }
  }
  if {![llength $loads]} {
    utl::error FLW 42 "no registers on the $port leg"
  }
  if {$legs_at_gate && ($leg_gate eq "NULL" || [$leg_gate getGroup] eq "NULL")} {
    utl::error FLW 43 "no fenced mux gate on the $port leg"
  }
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
  [$leg_buffer findITerm A] connect $port_net
  [$leg_buffer findITerm X] connect $leg_net
  $leg_buffer setLocation [expr {$x / [llength $loads]}] [expr {$y / [llength $loads]}]
  $leg_buffer setPlacementStatus PLACED
  puts "clock_tree: $port leg, [llength $loads] registers on ${port}_leg_buffer"
  if {!$legs_at_gate} {
    continue
  }

  # Move the buffer and the other loads beside the gate
  foreach inst [concat $leg_buffer $others] {
    $inst setLocation {*}[$leg_gate getLocation]
    if {[$inst getGroup] eq "NULL"} {
      [$leg_gate getGroup] addInst $inst
    }
  }
  puts "clock_tree: $port leg, ${port}_leg_buffer and [llength $others] other loads beside [$leg_gate getName]"
}
global_connect
detailed_placement

# Take off the port gates' early latency of the ideal clocks
# (flow/port_gate_latency.sdc): the tree now gives their arrival
if {[info exists ::env(PORT_GATES)] && $::env(PORT_GATES) ne ""} {
  unset_clock_latency [get_pins {u_averager.u_sram_*.u_*_gate.u_cell/CLK}]
  puts "clock_tree: the port gates' early latency taken off"
}

# Time every mode behind the tree
source $::env(FLOW_DIR)/modes.tcl
estimate_parasitics -placement
report_scenes tree

# Settings of the router's own that the repairs keep in the design
if {[info exists ::env(REPAIR_SETTINGS_TCL)] && $::env(REPAIR_SETTINGS_TCL) ne ""} {
  source $::env(REPAIR_SETTINGS_TCL)
}

# Repair hold and then setup in all six scenes at once, to the setup
# margin behind the tree where the product sets one of its own
set setup_margin $::env(SETUP_SLACK_MARGIN)
if {[info exists ::env(TREE_SETUP_SLACK_MARGIN)] && $::env(TREE_SETUP_SLACK_MARGIN) ne ""} {
  set setup_margin $::env(TREE_SETUP_SLACK_MARGIN)
}
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN)
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN)
detailed_placement
estimate_parasitics -placement
report_scenes repair
report_clock_latency -digits 3
