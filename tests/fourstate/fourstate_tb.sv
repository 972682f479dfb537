// Four-state reset testbench

`timescale 1ns/1ps

module fourstate_tb;

  localparam real LO_PERIOD_NS = 16.667;
  localparam real SCAN_PERIOD_NS = 40.0;
  localparam real SYS_PERIOD_NS = 20.0;
  localparam real INPUT_DELAY_NS = 3.0;
  localparam real RESET_NS = 700.0;
  localparam real SETTLE_NS = 400.0;
  localparam real WAIT_LIMIT_NS = 20000.0;
  localparam int FRAME_SAMPLES = 8;
  localparam int REPORTED_ERRORS = 20;

  // Ports
  logic clk_hi = 1'b0;
  logic clk_lo = 1'b0;
  logic scan_clk = 1'b0;
  logic clk_sys = 1'b0;
  logic core_rst_n = 1'b1;
  logic sys_rst_n = 1'b1;
  logic smp_valid = 1'b0;
  logic [81:0] smp_data = '0;
  logic rate_sel = 1'b0;
  wire rate_ack;
  wire core_ready;
  wire rd_valid;
  wire rd_last;
  wire [63:0] rd_data;
  logic rd_ready = 1'b1;
  logic [71:0] pt_in = '0;
  wire [71:0] pt_out;
  logic test_mode = 1'b0;
  logic scan_en = 1'b0;
  logic [15:0] scan_in = '0;
  wire [15:0] scan_out;

  mousebird_pca dut (.*);

  // Wait for a condition, and end the run if it never comes
`define WAIT_FOR(condition, what) \
  fork \
    wait (condition); \
    begin \
      #(WAIT_LIMIT_NS); \
      error($sformatf("time-out waiting for %s", what)); \
      finish_run(); \
    end \
  join_any \
  disable fork;

  real hi_period_ns = 11.111;
  int errors = 0;
  bit checking = 1'b0;
  int checks = 0;
  int words_taken = 0;
  int readouts = 0;
  logic [31:0] random_state = 32'h2545F491;

  function automatic void error(string text);
    errors++;
    if (errors <= REPORTED_ERRORS) begin
      $display("ERROR %t: %s", $time, text);
    end
  endfunction

  function automatic logic [31:0] next_random();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  // Run the clocks from different phases, clk_hi at +hi_period_ns
  initial begin
    void'($value$plusargs("hi_period_ns=%f", hi_period_ns));
    forever #(hi_period_ns / 2.0) clk_hi = !clk_hi;
  end
  initial begin
    #(2.3);
    forever #(LO_PERIOD_NS / 2.0) clk_lo = !clk_lo;
  end
  initial begin
    #(5.1);
    forever #(SCAN_PERIOD_NS / 2.0) scan_clk = !scan_clk;
  end
  initial begin
    #(3.7);
    forever #(SYS_PERIOD_NS / 2.0) clk_sys = !clk_sys;
  end

  // Check the control outputs at every edge of every clock
  task automatic check_outputs(string clock);
    if (!checking) begin
      return;
    end
    checks++;
    if ($isunknown(rd_valid)) error($sformatf("rd_valid is %b at %s", rd_valid, clock));
    if ($isunknown(rd_last)) error($sformatf("rd_last is %b at %s", rd_last, clock));
    if ($isunknown(core_ready)) error($sformatf("core_ready is %b at %s", core_ready, clock));
    if ($isunknown(rate_ack)) error($sformatf("rate_ack is %b at %s", rate_ack, clock));
    // The RTL ties scan_out low; the chains are stitched after placement
    if (scan_out !== '0) error($sformatf("scan_out is %b at %s, not low", scan_out, clock));
    if ($isunknown(pt_out)) error($sformatf("pt_out is %h at %s", pt_out, clock));
    if (rd_valid === 1'b1 && $isunknown(rd_data)) begin
      error($sformatf("rd_data is %h with rd_valid high at %s", rd_data, clock));
    end
  endtask

  always @(posedge clk_hi) check_outputs("clk_hi");
  always @(posedge clk_lo) check_outputs("clk_lo");
  always @(posedge clk_sys) check_outputs("clk_sys");

  // Take readout words
  always @(posedge clk_sys) begin
    if (checking && rd_valid === 1'b1 && rd_ready === 1'b1) begin
      words_taken++;
      if (rd_last === 1'b1) begin
        readouts++;
        $display("%t: readout %0d done after %0d words", $time, readouts, words_taken);
      end
    end
  end

  // Offer one word in the next slot of the leg in effect
  task automatic send(logic valid, logic [81:0] data);
    if (rate_ack === 1'b1) begin
      @(posedge clk_lo);
    end else begin
      @(posedge clk_hi);
    end
    #(INPUT_DELAY_NS);
    smp_valid = valid;
    smp_data = data;
  endtask

  task automatic idle(int cycles);
    repeat (cycles) begin
      send(1'b0, '0);
    end
  endtask

  function automatic logic [81:0] config_word(logic [7:0] address, logic [19:0] value);
    return {1'b1, 1'b0, 8'h00, address, 44'h0, value};
  endfunction

  function automatic logic [81:0] sample_word(logic frame_start);
    return {1'b0, frame_start, 16'(next_random()), 16'(next_random()), 16'(next_random()),
            16'(next_random()), 16'(next_random())};
  endfunction

  task automatic finish_run();
    $display("four-state: %0d checks of the control outputs, %0d readout words, %0d readouts", checks,
             words_taken, readouts);
    if (checks == 0 || readouts == 0) begin
      error("the run never reached its checks");
    end
    if (errors == 0) begin
      $display("PASS four-state");
    end else begin
      $display("FAIL four-state: %0d errors", errors);
      $error("%0d errors", errors);
    end
    $finish;
  endtask

  // Keep the pass-through bus moving
  always @(posedge clk_sys) begin
    #(4.0);
    pt_in <= {next_random(), next_random(), 8'(next_random())};
  end

  initial begin
    $timeformat(-9, 1, " ns", 12);

    // Apply both resets just after time 0, and release them apart, away from edges
    #(1.0);
    $display("four-state: before reset rd_valid %b rd_last %b core_ready %b rate_ack %b", rd_valid,
             rd_last, core_ready, rate_ack);
`ifndef FAULT_NO_CORE_RESET
    core_rst_n = 1'b0;
`endif
    sys_rst_n = 1'b0;
    $display("four-state: resets asserted");
    #(RESET_NS);
    sys_rst_n = 1'b1;
    #(37.3);
    core_rst_n = 1'b1;
    $display("%t: resets released", $time);
    #(SETTLE_NS);
    checking = 1'b1;
    $display("%t: checking the control outputs from here", $time);
    `WAIT_FOR(core_ready === 1'b1, "core_ready")
    $display("%t: core_ready high", $time);

    // Request a run of one frame of four points
    send(1'b1, config_word(8'h01, 20'd3));
    send(1'b1, config_word(8'h02, 20'd0));
    send(1'b1, config_word(8'h07, 20'd1));
    send(1'b1, sample_word(1'b1));
    idle(600);
    $display("%t: clear done, sending frames", $time);
    repeat (3) begin
      send(1'b1, sample_word(1'b1));
      repeat (FRAME_SAMPLES - 1) begin
        send(1'b1, sample_word(1'b0));
      end
    end
    idle(40);
    `WAIT_FOR(readouts != 0, "the end of the readout")

    // Switch to clk_lo and back
    rate_sel = 1'b1;
    $display("%t: switching to clk_lo", $time);
    `WAIT_FOR(rate_ack === 1'b1, "rate_ack")
    `WAIT_FOR(core_ready === 1'b1, "core_ready after the switch")
    idle(100);
    rate_sel = 1'b0;
    $display("%t: switching to clk_hi", $time);
    `WAIT_FOR(rate_ack === 1'b0, "rate_ack")
    `WAIT_FOR(core_ready === 1'b1, "core_ready after the switch")
    idle(100);
    finish_run();
  end

endmodule
