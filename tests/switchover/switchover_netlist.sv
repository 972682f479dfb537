// Top netlist with plain names for the switchover probes

module switchover_netlist (
  input  logic        clk_hi,
  input  logic        clk_lo,
  input  logic        scan_clk,
  input  logic        clk_sys,
  input  logic        core_rst_n,
  input  logic        sys_rst_n,
  input  logic        smp_valid,
  input  logic [81:0] smp_data,
  input  logic        rate_sel,
  output logic        rate_ack,
  output logic        core_ready,
  output logic        rd_valid,
  output logic        rd_last,
  output logic [63:0] rd_data,
  input  logic        rd_ready,
  input  logic [71:0] pt_in,
  output logic [71:0] pt_out,
  input  logic        test_mode,
  input  logic        scan_en,
  input  logic [15:0] scan_in,
  output logic [15:0] scan_out
);

  mousebird_pca u_netlist (.*);

  // The netlist is flat, so these escaped names are the RTL's signals
  wire clk_core = u_netlist.\u_clock_mux.u_core_merge .Y;
  wire leg_hi_on = u_netlist.\u_clock_mux.hi_enable ;
  wire leg_lo_on = u_netlist.\u_clock_mux.lo_enable ;
  wire tracker_restart = u_netlist.\u_rate_control.tracker_restart ;

`ifdef NETLIST_NO_INTERLOCK
  // Remove the interlock and the settle count of both legs
  initial begin
    $display("switchover: interlock removed in the netlist, this run must fail");
    force u_netlist.\u_clock_mux.u_hi_other_sync.stage_q[1]  = 1'b0;
    force u_netlist.\u_clock_mux.u_lo_other_sync.stage_q[1]  = 1'b0;
    force u_netlist.\u_clock_mux.hi_settle_count[0]  = 1'b1;
    force u_netlist.\u_clock_mux.hi_settle_count[1]  = 1'b1;
    force u_netlist.\u_clock_mux.hi_settle_count[2]  = 1'b1;
    force u_netlist.\u_clock_mux.lo_settle_count[0]  = 1'b1;
    force u_netlist.\u_clock_mux.lo_settle_count[1]  = 1'b1;
    force u_netlist.\u_clock_mux.lo_settle_count[2]  = 1'b1;
  end
`endif

endmodule
