# Setup margin of the SRAM port gates' enables in the repairs

# Read after each mode's constraints by flow/modes.tcl, behind the clock
# tree, with port_gate_setup_margin set. The tree brings each gate's CLK
# about a gate stage ahead of the registers that launch its enable, and
# the derivative's enables lost more to routing than the estimate shows:
# repaired to a margin of 0.05 ns, the Q read gates read +0.42 ns after
# routing against the +0.5 ns floor. A larger clock uncertainty at the
# gates' CLK pins has the repairs keep that margin at the 16 enables only,
# so that the rest of the block can be repaired to the flow's own margin.
# Neither the hand-off constraints nor sign-off read this file.
set port_gate_clocks [get_pins -quiet {u_averager.u_sram_*.u_*_gate.u_cell/CLK}]
if {[llength $port_gate_clocks] != 16} {
  error "port gate margin: [llength $port_gate_clocks] of the 16 port gates' CLK pins found"
}

# Add the margin to clk_core's own uncertainty (common.sdc), which a pin's
# uncertainty replaces
set_clock_uncertainty -setup [expr {0.03 * $core_period + $port_gate_setup_margin}] $port_gate_clocks
