// Clock phases during the testbench's switch case

`timescale 1ns/1ps

module switch_monitor;

  localparam int REPORTED_ERRORS = 20;

  // The bench draws its clock edges on a 1 ps grid, so clk_hi's own phases
  // at 11.111 ns are 5,555 and 5,556 ps. A phase fails below the shorter of
  // them, half the bench's +period_ns rounded down to 1 ps.
  real period_ns = 11.111;
  int min_phase_ps;

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    min_phase_ps = int'($floor(period_ns * 500.0));
    $display("phase monitor: clk_hi %0.3f ns, shortest phase allowed %0d ps", period_ns, min_phase_ps);
  end

  pca_tb tb ();

`ifdef NETLIST
  wire clk_core = tb.dut.\u_clock_mux.u_core_merge .Y;
`else
  wire clk_core = tb.dut.u_clock_mux.clk_core;
`endif

  bit armed = 1'b0;
  bit measuring = 1'b0;
  realtime last_edge = 0.0;
  int phases = 0;
  int errors = 0;
  int shortest_high = 0;
  int shortest_low = 0;
  int to_lo = 0;
  int to_hi = 0;

  // Start once clk_core runs after the power-on reset
  always @(posedge tb.core_ready) begin
    armed = 1'b1;
  end

  always @(tb.rate_ack) begin
    if (armed) begin
      if (tb.rate_ack === 1'b1) begin
        to_lo++;
      end else begin
        to_hi++;
      end
      $display("%11.3f us  phase monitor: rate_ack %b, %0d phases so far", $realtime / 1000.0, tb.rate_ack,
               phases);
    end
  end

  // Measure every high and low phase of clk_core to 1 ps
  always @(clk_core) begin
    int length_ps;
    length_ps = int'(($realtime - last_edge) * 1000.0);
    if (armed && (^clk_core) === 1'bx) begin
      errors++;
      if (errors <= REPORTED_ERRORS) begin
        $display("ERROR %0.3f ns: clk_core unknown", $realtime);
      end
    end
    if (measuring) begin
      phases++;
      if (length_ps < min_phase_ps) begin
        errors++;
        if (errors <= REPORTED_ERRORS) begin
          $display("ERROR %0.3f ns: %0s phase of %0d ps at clk_core", $realtime, clk_core ? "low" : "high",
                   length_ps);
        end
      end
      if (clk_core && (shortest_low == 0 || length_ps < shortest_low)) begin
        shortest_low = length_ps;
      end
      if (!clk_core && (shortest_high == 0 || length_ps < shortest_high)) begin
        shortest_high = length_ps;
      end
    end
    last_edge = $realtime;
    measuring = armed;
  end

  final begin
    $display("phase monitor: %0d phases, shortest high %0d ps, shortest low %0d ps, %0d switches to clk_lo, %0d to clk_hi",
             phases, shortest_high, shortest_low, to_lo, to_hi);
    if (phases == 0 || to_lo == 0 || to_hi == 0) begin
      errors++;
      $display("ERROR: the run did not switch in both directions");
    end
    if (errors == 0) begin
      $display("PASS switch phases");
    end else begin
      $display("FAIL switch phases: %0d errors", errors);
    end
  end

endmodule
