# Early latency of the SRAM clock pins before the clock tree
#
# Read after a mode's constraints by the copy that the flow makes for
# release 1.0's layout (flow/flow.mk), with sram_clock_latency set.
# Release 1.5's ECO puts a clock gate in front of each SRAM clock pin, and
# the gate's enable, taken from the port's csb net, is checked at the
# gate's CLK, a gate stage earlier than the pin and with the gate's larger
# setup time. The latency lets synthesis and placement give the paths
# into the SRAMs that margin. It stands only while clocks are ideal: the
# tree's stage takes it off first (flow/clock_trunk.tcl), and neither the
# hand-off constraints nor sign-off read this file.
if {![info exists ::clock_tree_built] || !$::clock_tree_built} {
  set sram_clocks [get_pins -quiet {u_averager.u_sram_*.u_macro/clk0 u_averager.u_sram_*.u_macro/clk1}]
  if {[llength $sram_clocks] == 0} {
    set sram_clocks [get_pins -quiet -hierarchical {u_averager/u_sram_*/u_macro/clk0 u_averager/u_sram_*/u_macro/clk1}]
  }
  if {[llength $sram_clocks] != 16} {
    error "sram clock latency: [llength $sram_clocks] of the 16 SRAM clock pins found"
  }
  set_clock_latency -clock [get_clocks clk_core] $sram_clock_latency $sram_clocks
}
