# Mousebird-PCA constraints common to the modes

# The mode file sets mode to func_hi, func_lo or scan_shift before it
# sources this file. The layout flow reads it before the clock tree is
# built, and again after it with ::clock_tree_built set to 1.
if {![info exists ::clock_tree_built]} {
  set ::clock_tree_built 0
}
source /opt/signoff/sdc.tcl

# Speed grade
# The 90 MHz product runs clk_hi at 11.111 ns with 0.333 ns of setup
# uncertainty. A grade's own common file, such as grade_100/common.sdc,
# sets clk_hi_period and clk_hi_uncertainty before it sources this file.
if {![info exists clk_hi_period]} {
  set clk_hi_period 11.111
}
if {![info exists clk_hi_uncertainty]} {
  set clk_hi_uncertainty 0.333
}

set core_master [dict get {func_hi clk_hi func_lo clk_lo scan_shift scan_clk} $mode]
set core_period [dict get [list func_hi $clk_hi_period func_lo 16.667 scan_shift 40.0] $mode]
set sys_period [expr {$mode eq "scan_shift" ? 40.0 : 20.0}]
set mux_out [get_pins u_clock_mux.u_core_merge/Y]

# Source clocks
create_clock -name clk_hi -period $clk_hi_period [get_ports clk_hi]
create_clock -name clk_lo -period 16.667 [get_ports clk_lo]
create_clock -name clk_sys -period $sys_period [get_ports clk_sys]
if {$mode eq "scan_shift"} {
  create_clock -name scan_clk -period 40.0 [get_ports scan_clk]
}

# Clock mux output
# Only the mode's own leg reaches the mux output under the case analysis
# below. -combinational keeps the source latency off the leg enable flops.
create_generated_clock -name clk_core -combinational -source [get_ports $core_master] \
  -master_clock $core_master $mux_out

# Uncertainty
set_clock_uncertainty -setup $clk_hi_uncertainty [get_clocks clk_hi]
set_clock_uncertainty -setup 0.500 [get_clocks clk_lo]
set_clock_uncertainty -setup [expr {0.03 * $sys_period}] [get_clocks clk_sys]
set_clock_uncertainty -setup [expr {0.03 * $core_period}] [get_clocks clk_core]
if {$mode eq "scan_shift"} {
  set_clock_uncertainty -setup 1.2 [get_clocks scan_clk]
}
set_clock_uncertainty -hold 0.05 [all_clocks]

if {$::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# Mode
# test_mode selects the functional legs or scan_clk at the mux and the
# reset synchronizers or their bypass.
# scan_en holds the scan flops and clock gates in function or in shift.
switch $mode {
  func_hi {
    # Held low in functional operation
    set_case_analysis 0 [get_ports test_mode]
    # Held low in functional operation
    set_case_analysis 0 [get_ports scan_en]
    # The clk_lo leg is off while clk_hi runs the core: its enable is low
    # and its gate holds the leg input of the merge high.
    set_case_analysis 0 [get_pins u_clock_mux.u_lo_gate/B]
  }
  func_lo {
    # Held low in functional operation
    set_case_analysis 0 [get_ports test_mode]
    # Held low in functional operation
    set_case_analysis 0 [get_ports scan_en]
    # The clk_hi leg is off while clk_lo runs the core: its enable is low
    # and its gate holds the leg input of the merge high.
    set_case_analysis 0 [get_pins u_clock_mux.u_hi_gate/B]
  }
  scan_shift {
    # The tester holds test_mode high, so scan_clk drives clk_core
    set_case_analysis 1 [get_ports test_mode]
    # The chains shift on every scan_clk edge
    set_case_analysis 1 [get_ports scan_en]
  }
}

# Timing derates
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# The SRAMs have a typical view only, so their own delays get 10%
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */sky130_sram_2kbyte_1rw1r_32x512_8]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */sky130_sram_2kbyte_1rw1r_32x512_8]

# Design rules
# The SRAM views ask 40 ps on their address and mask pins, beyond their
# own tables and any cell. The timer takes no limit on a pin, so this
# limit on the design binds the SRAM pins instead.
set_max_transition 0.75 [current_design]

# Drivers and loads
set_driving_cell -lib_cell sky130_fd_sc_hd__buf_4 -pin X [all_inputs]
set_load 0.010 [all_outputs]

# Sample stream from the front end
# In the functional modes it is timed against the source clock at its pin,
# so the hold margin covers the insertion delay of clk_core. In scan_shift
# the tester drives it against the mean clock arrival, as the other ports.
set sample_ports [get_ports {smp_valid smp_data[*]}]
set core_outside [at_mean_arrival clk_core]
if {$mode eq "scan_shift"} {
  set sample_outside $core_outside
} else {
  set sample_outside [list -clock $core_master]
}
set sample_max [dict get {func_hi 5.0 func_lo 7.5 scan_shift 5.0} $mode]
set_input_delay {*}$sample_outside -max $sample_max $sample_ports
set_input_delay {*}$sample_outside -min 1.5 $sample_ports

# Readout port on clk_sys
set sys_outside [at_mean_arrival clk_sys]
set_input_delay {*}$sys_outside -max 9.0 [get_ports rd_ready]
set_input_delay {*}$sys_outside -min 1.0 [get_ports rd_ready]
set_output_delay {*}$sys_outside -max 10.0 [get_ports {rd_valid rd_last rd_data[*]}]
set_output_delay {*}$sys_outside -min 1.0 [get_ports {rd_valid rd_last rd_data[*]}]

# Pass-through bus on clk_sys
set_input_delay {*}$sys_outside -max 8.0 [get_ports {pt_in[*]}]
set_input_delay {*}$sys_outside -min 0.0 [get_ports {pt_in[*]}]
set_output_delay {*}$sys_outside -max 9.0 [get_ports {pt_out[*]}]
set_output_delay {*}$sys_outside -min 0.0 [get_ports {pt_out[*]}]

# Scan chains
# Chains 0 to 14 hold clk_core flops and chain 15 the clk_sys flops, as
# the stitching assigns them. The tester drives scan_in and strobes
# scan_out within 30% of the shift clock's period at the chains' mean
# clock arrival. The same budgets hold in the functional modes, where
# the chains are timed but idle.
set core_scan_in [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]
  scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13] scan_in[14]}]
set core_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]
  scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13] scan_out[14]}]
set_input_delay {*}$core_outside -max [expr {0.3 * $core_period}] $core_scan_in
set_input_delay {*}$core_outside -min 0.0 $core_scan_in
set_output_delay {*}$core_outside -max [expr {0.3 * $core_period}] $core_scan_out
set_output_delay {*}$core_outside -min 0.0 $core_scan_out
set_input_delay {*}$sys_outside -max [expr {0.3 * $sys_period}] [get_ports {scan_in[15]}]
set_input_delay {*}$sys_outside -min 0.0 [get_ports {scan_in[15]}]
set_output_delay {*}$sys_outside -max [expr {0.3 * $sys_period}] [get_ports {scan_out[15]}]
set_output_delay {*}$sys_outside -min 0.0 [get_ports {scan_out[15]}]

# Asynchronous inputs
# rate_sel, core_rst_n and sys_rst_n change at any time and reach only
# synchronizers and asynchronous clears (and every clear directly in
# scan_shift). Bound their wires to the fastest clock's period and drop
# hold, which no synchronizer needs.
set async_inputs [get_ports {rate_sel core_rst_n sys_rst_n}]
set_max_delay -ignore_clock_latency -from $async_inputs $clk_hi_period
set_false_path -hold -from $async_inputs

# Asynchronous outputs
# rate_ack and core_ready are levels that the front end samples through
# its own synchronizers. Bound the wire from their registers.
set_max_delay -ignore_clock_latency -to [get_ports {rate_ack core_ready}] $clk_hi_period

# Clock domain crossings
# Every path between these clocks ends in a synchronizer, a Gray pointer
# or FIFO storage read behind a synchronized pointer. Bound each to the
# faster clock's period so that the synchronizer sees the full cycle,
# and drop hold, which a synchronizer does not need.
set fast_period [expr {min($core_period, $sys_period)}]
set_max_delay -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks clk_sys] $fast_period
set_max_delay -ignore_clock_latency -from [get_clocks clk_sys] -to [get_clocks clk_core] $fast_period
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_sys]
set_false_path -hold -from [get_clocks clk_sys] -to [get_clocks clk_core]

# Leg states
# The select and reset state of clk_core reach the legs' synchronizers,
# and each leg enable reaches the other leg's synchronizer and the rate
# controller's. Each leg runs from its own pin, whatever drives clk_core,
# so they cross even where clk_core comes from the same pin. The sample
# inputs are timed against the same pins, so the paths into clk_core are
# named by the enable registers, which scan leaves in place.
set hi_enable [get_cells u_clock_mux.hi_enable*]
set lo_enable [get_cells u_clock_mux.lo_enable*]
set fast_period [expr {min($core_period, $clk_hi_period)}]
set_max_delay -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks clk_hi] $fast_period
set_max_delay -ignore_clock_latency -from $hi_enable -to [get_clocks clk_core] $fast_period
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_hi]
set_false_path -hold -from $hi_enable -to [get_clocks clk_core]
set fast_period [expr {min($core_period, 16.667)}]
set_max_delay -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks clk_lo] $fast_period
set_max_delay -ignore_clock_latency -from $lo_enable -to [get_clocks clk_core] $fast_period
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_lo]
set_false_path -hold -from $lo_enable -to [get_clocks clk_core]
set_max_delay -ignore_clock_latency -from [get_clocks clk_hi] -to [get_clocks clk_lo] $clk_hi_period
set_max_delay -ignore_clock_latency -from [get_clocks clk_lo] -to [get_clocks clk_hi] $clk_hi_period
set_false_path -hold -from [get_clocks clk_hi] -to [get_clocks clk_lo]
set_false_path -hold -from [get_clocks clk_lo] -to [get_clocks clk_hi]
