# Early latency of the SRAM port gates' CLK pins before the clock tree
#
# Read after a mode's constraints by the copy that the flow makes for a
# product with port gates (flow/flow.mk), with port_gate_latency set. On
# ideal clocks a gate's CLK and the registers that launch its enable
# arrive together, but the tree brings the gate's CLK earlier by the
# gate's own stage, so that the SRAM pin behind it balances with the
# registers. The latency lets synthesis and placement time the enables
# as the tree will. It stands only while clocks are ideal: the tree's
# stage takes it off (flow/clock_tree.tcl), and neither the hand-off
# constraints nor sign-off read this file.
if {![info exists ::clock_tree_built] || !$::clock_tree_built} {
  set port_gate_clocks [get_pins -quiet {u_averager.u_sram_*.u_*_gate.u_cell/CLK}]
  if {[llength $port_gate_clocks] == 0} {
    set port_gate_clocks [get_pins -quiet -hierarchical {u_averager/u_sram_*/u_*_gate/u_cell/CLK}]
  }
  if {[llength $port_gate_clocks] != 16} {
    error "port gate latency: [llength $port_gate_clocks] of the 16 port gates' CLK pins found"
  }
  set_clock_latency -clock [get_clocks clk_core] $port_gate_latency $port_gate_clocks
}
