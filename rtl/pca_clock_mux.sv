// Clock mux

module pca_clock_mux (
  input  logic clk_hi,
  input  logic clk_lo,
  input  logic scan_clk,
  input  logic test_mode,
  input  logic core_rst_n,
  input  logic select,
  input  logic select_reset,
  input  logic core_active,
  output logic clk_core,
  output logic leg_hi_on,
  output logic leg_lo_on
);

  // A leg turns on only after its synchronized select has named it at
  // SETTLE_CYCLES falling edges in a row. The legs' views of one select
  // differ by at most 25 ns, so they never both turn on from opposite
  // values of a select that moves (rate_sel at reset release).
  localparam int SETTLE_CYCLES = 8;
  localparam int SETTLE_WIDTH = $clog2(SETTLE_CYCLES);

  logic leg_select;

  logic hi_rst_n;
  logic hi_select;
  logic hi_other_on;
  logic hi_wanted;
  logic hi_settled;
  logic [SETTLE_WIDTH-1:0] hi_settle_count;
  logic hi_enable;

  logic lo_rst_n;
  logic lo_select;
  logic lo_other_on;
  logic lo_wanted;
  logic lo_settled;
  logic [SETTLE_WIDTH-1:0] lo_settle_count;
  logic lo_enable;

  logic hi_gated_n;
  logic lo_gated_n;
  logic func_clk;
  logic test_mode_n;
  logic func_gated_n;
  logic scan_gated_n;

  // take rate_sel directly while clk_core is in reset
  assign leg_select = core_active ? select : select_reset;

  // build the clk_hi leg
  pca_reset_sync #(
    .STAGES (2),
    .FALLING(1'b1)
  ) u_hi_reset_sync (
    .clk       (clk_hi),
    .rst_n     (core_rst_n),
    .test_mode (test_mode),
    .rst_sync_n(hi_rst_n)
  );

  pca_sync #(
    .RESET_VALUE(1'b1)
  ) u_hi_select_sync (
    .clk  (clk_hi),
    .rst_n(hi_rst_n),
    .d    (leg_select),
    .q    (hi_select)
  );

  pca_sync #(
    .RESET_VALUE(1'b1)
  ) u_hi_other_sync (
    .clk  (clk_hi),
    .rst_n(hi_rst_n),
    .d    (lo_enable),
    .q    (hi_other_on)
  );

  assign hi_wanted = !hi_select;
  assign hi_settled = hi_settle_count == SETTLE_WIDTH'(SETTLE_CYCLES - 1);

  // count falling edges with the leg selected
  always_ff @(negedge clk_hi or negedge hi_rst_n) begin
    if (!hi_rst_n) begin
      hi_settle_count <= '0;
    end else if (!hi_wanted) begin
      hi_settle_count <= '0;
    end else if (!hi_settled) begin
      hi_settle_count <= hi_settle_count + 1'b1;
    end
  end

  // The enable takes the leg reset as data, not as an asynchronous clear,
  // so it falls only at a falling edge and never cuts a high phase short.
  always_ff @(negedge clk_hi) begin
    hi_enable <= hi_rst_n && hi_wanted && hi_settled && !hi_other_on;
  end

  // build the clk_lo leg
  pca_reset_sync #(
    .STAGES (2),
    .FALLING(1'b1)
  ) u_lo_reset_sync (
    .clk       (clk_lo),
    .rst_n     (core_rst_n),
    .test_mode (test_mode),
    .rst_sync_n(lo_rst_n)
  );

  pca_sync #(
    .RESET_VALUE(1'b0)
  ) u_lo_select_sync (
    .clk  (clk_lo),
    .rst_n(lo_rst_n),
    .d    (leg_select),
    .q    (lo_select)
  );

  pca_sync #(
    .RESET_VALUE(1'b1)
  ) u_lo_other_sync (
    .clk  (clk_lo),
    .rst_n(lo_rst_n),
    .d    (hi_enable),
    .q    (lo_other_on)
  );

  assign lo_wanted = lo_select;
  assign lo_settled = lo_settle_count == SETTLE_WIDTH'(SETTLE_CYCLES - 1);

  // count falling edges with the leg selected
  always_ff @(negedge clk_lo or negedge lo_rst_n) begin
    if (!lo_rst_n) begin
      lo_settle_count <= '0;
    end else if (!lo_wanted) begin
      lo_settle_count <= '0;
    end else if (!lo_settled) begin
      lo_settle_count <= lo_settle_count + 1'b1;
    end
  end

  // update the enable on falling edges only
  always_ff @(negedge clk_lo) begin
    lo_enable <= lo_rst_n && lo_wanted && lo_settled && !lo_other_on;
  end

  assign leg_hi_on = hi_enable;
  assign leg_lo_on = lo_enable;

  // gate and merge the legs
  sky130_fd_sc_hd__nand2_2 u_hi_gate (
    .A(clk_hi),
    .B(hi_enable),
    .Y(hi_gated_n)
  );

  sky130_fd_sc_hd__nand2_2 u_lo_gate (
    .A(clk_lo),
    .B(lo_enable),
    .Y(lo_gated_n)
  );

  sky130_fd_sc_hd__nand2_2 u_leg_merge (
    .A(hi_gated_n),
    .B(lo_gated_n),
    .Y(func_clk)
  );

  // pass scan_clk in test mode
  sky130_fd_sc_hd__nand2_1 u_test_invert (
    .A(test_mode),
    .B(test_mode),
    .Y(test_mode_n)
  );

  sky130_fd_sc_hd__nand2_2 u_func_gate (
    .A(func_clk),
    .B(test_mode_n),
    .Y(func_gated_n)
  );

  sky130_fd_sc_hd__nand2_2 u_scan_gate (
    .A(scan_clk),
    .B(test_mode),
    .Y(scan_gated_n)
  );

  sky130_fd_sc_hd__nand2_4 u_core_merge (
    .A(func_gated_n),
    .B(scan_gated_n),
    .Y(clk_core)
  );

endmodule
