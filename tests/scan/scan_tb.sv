// Scan shift testbench

`timescale 1ns/1ps

module scan_tb;

  localparam int CHAINS = 16;
  localparam int EXTRA_CYCLES = 160;
  localparam int MAX_LENGTH = 400;
  localparam int MAX_CYCLES = MAX_LENGTH + EXTRA_CYCLES;
  localparam real HALF_PERIOD_NS = 20.0;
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
  logic rd_ready = 1'b0;
  logic [71:0] pt_in = '0;
  wire [71:0] pt_out;
  logic test_mode = 1'b1;
  logic scan_en = 1'b1;
  logic [15:0] scan_in = '0;
  wire [15:0] scan_out;

  mousebird_pca dut (.*);

  int length [CHAINS];
  bit invert [CHAINS];
  bit pattern [CHAINS][MAX_CYCLES];
  int compared [CHAINS];
  int mismatches [CHAINS];
  int errors = 0;
  int cycles = 0;

  function automatic void error(string text);
    errors++;
    if (errors <= REPORTED_ERRORS) begin
      $display("ERROR %0t: %s", $time, text);
    end
  endfunction

  // Read the chain lengths and fill each chain's pattern
  task automatic setup();
    logic [31:0] state;
    int longest;
    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      int value;
      if (!$value$plusargs($sformatf("length%0d=%%d", chain), length[chain])) begin
        error($sformatf("no +length%0d given", chain));
      end
      if (!$value$plusargs($sformatf("invert%0d=%%d", chain), value)) begin
        error($sformatf("no +invert%0d given", chain));
      end
      invert[chain] = value != 0;
      if (length[chain] < 1 || length[chain] > MAX_LENGTH) begin
        error($sformatf("chain %0d: length %0d is out of range", chain, length[chain]));
      end
      if (length[chain] > longest) begin
        longest = length[chain];
      end
      state = 32'h9E3779B9 ^ (chain * 32'h01000193) | 32'h1;
      for (int cycle = 0; cycle < MAX_CYCLES; cycle++) begin
        state ^= state << 13;
        state ^= state >> 17;
        state ^= state << 5;
        pattern[chain][cycle] = state[31];
      end
    end
    cycles = longest + EXTRA_CYCLES;
  endtask

  // Shift on the tester clock, which drives scan_clk and clk_sys alike
  initial begin
    $timeformat(-9, 1, " ns", 10);
    setup();
    if (errors != 0) begin
      $display("FAIL scan shift: the chain lengths are missing");
      $finish;
    end
    $display("scan: test_mode and scan_en high, shifting %0d cycles of %0.1f ns", cycles,
             2.0 * HALF_PERIOD_NS);
    #(100.0);
    for (int cycle = 0; cycle < cycles; cycle++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (cycle >= length[chain]) begin
          logic wanted;
          wanted = pattern[chain][cycle - length[chain]] ^ invert[chain];
          compared[chain]++;
          if (scan_out[chain] !== wanted) begin
            mismatches[chain]++;
            error($sformatf("chain %0d cycle %0d: scan_out %b, scan_in of cycle %0d was %b", chain,
                            cycle, scan_out[chain], cycle - length[chain], wanted));
          end
        end
        scan_in[chain] = pattern[chain][cycle];
      end
      if (cycle % 100 == 0) begin
        $display("scan: cycle %0d at %t", cycle, $time);
      end
      #(HALF_PERIOD_NS);
      scan_clk = 1'b1;
      clk_sys = 1'b1;
      #(HALF_PERIOD_NS);
      scan_clk = 1'b0;
      clk_sys = 1'b0;
    end

    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("scan: chain %2d, %3d flops: %0d bits compared, %0d wrong", chain, length[chain],
               compared[chain], mismatches[chain]);
      if (compared[chain] < EXTRA_CYCLES) begin
        error($sformatf("chain %0d: only %0d bits compared", chain, compared[chain]));
      end
    end
    if (errors == 0) begin
      $display("PASS scan shift");
    end else begin
      $display("FAIL scan shift: %0d errors", errors);
    end
    $finish;
  end

endmodule
