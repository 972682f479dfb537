// SRAM port clock monitor

`timescale 1ns/1ps

module port_clock_monitor;

  localparam int SRAMS = 8;
  localparam int PORTS = 2 * SRAMS;
  localparam int LONG_OFF_EDGES = 1000;
  localparam int REPORTED = 20;
  localparam int LAST_ADDRESS = 511;
  localparam real PAUSE_NS = 25.0;

`ifdef GATED_BENCH
  pca_gated_tb tb ();
`else
  pca_tb tb ();
`endif

  // Port k is port k % 2 of SRAM k / 2, in the order i0 to i3, q0 to q3
  wire       reference [PORTS];
  wire       port_clock [PORTS];
  wire       select_n [PORTS];
  wire [8:0] address [PORTS];

  function automatic string sram_name(input int sram);
    return $sformatf("%s%0d", sram < 4 ? "i" : "q", sram % 4);
  endfunction

  function automatic string port_role(input int port);
    if (port == 0)
      return "write";
    return "read ";
  endfunction

`ifdef NETLIST
  // Take each gate cell's CLK pin as the ungated clock of its port
  assign reference[0] = tb.dut.\u_averager.u_sram_i0.u_write_gate.u_cell .CLK;
  assign reference[1] = tb.dut.\u_averager.u_sram_i0.u_read_gate.u_cell .CLK;
  assign reference[2] = tb.dut.\u_averager.u_sram_i1.u_write_gate.u_cell .CLK;
  assign reference[3] = tb.dut.\u_averager.u_sram_i1.u_read_gate.u_cell .CLK;
  assign reference[4] = tb.dut.\u_averager.u_sram_i2.u_write_gate.u_cell .CLK;
  assign reference[5] = tb.dut.\u_averager.u_sram_i2.u_read_gate.u_cell .CLK;
  assign reference[6] = tb.dut.\u_averager.u_sram_i3.u_write_gate.u_cell .CLK;
  assign reference[7] = tb.dut.\u_averager.u_sram_i3.u_read_gate.u_cell .CLK;
  assign reference[8] = tb.dut.\u_averager.u_sram_q0.u_write_gate.u_cell .CLK;
  assign reference[9] = tb.dut.\u_averager.u_sram_q0.u_read_gate.u_cell .CLK;
  assign reference[10] = tb.dut.\u_averager.u_sram_q1.u_write_gate.u_cell .CLK;
  assign reference[11] = tb.dut.\u_averager.u_sram_q1.u_read_gate.u_cell .CLK;
  assign reference[12] = tb.dut.\u_averager.u_sram_q2.u_write_gate.u_cell .CLK;
  assign reference[13] = tb.dut.\u_averager.u_sram_q2.u_read_gate.u_cell .CLK;
  assign reference[14] = tb.dut.\u_averager.u_sram_q3.u_write_gate.u_cell .CLK;
  assign reference[15] = tb.dut.\u_averager.u_sram_q3.u_read_gate.u_cell .CLK;

  // The space ahead of each pin ends the escaped instance name
  `define MACRO_PORTS(first, macro) \
    assign port_clock[first] = macro .clk0; \
    assign select_n[first] = macro .csb0; \
    assign address[first] = macro .addr0; \
    assign port_clock[first + 1] = macro .clk1; \
    assign select_n[first + 1] = macro .csb1; \
    assign address[first + 1] = macro .addr1;

  `MACRO_PORTS(0, tb.dut.\u_averager.u_sram_i0.u_macro )
  `MACRO_PORTS(2, tb.dut.\u_averager.u_sram_i1.u_macro )
  `MACRO_PORTS(4, tb.dut.\u_averager.u_sram_i2.u_macro )
  `MACRO_PORTS(6, tb.dut.\u_averager.u_sram_i3.u_macro )
  `MACRO_PORTS(8, tb.dut.\u_averager.u_sram_q0.u_macro )
  `MACRO_PORTS(10, tb.dut.\u_averager.u_sram_q1.u_macro )
  `MACRO_PORTS(12, tb.dut.\u_averager.u_sram_q2.u_macro )
  `MACRO_PORTS(14, tb.dut.\u_averager.u_sram_q3.u_macro )
`else
  // Take the wrapper's clock as the ungated clock of both ports
  `define WRAPPER_PORTS(first, wrapper) \
    assign reference[first] = wrapper.clk; \
    assign port_clock[first] = wrapper.u_macro.clk0; \
    assign select_n[first] = wrapper.u_macro.csb0; \
    assign address[first] = wrapper.u_macro.addr0; \
    assign reference[first + 1] = wrapper.clk; \
    assign port_clock[first + 1] = wrapper.u_macro.clk1; \
    assign select_n[first + 1] = wrapper.u_macro.csb1; \
    assign address[first + 1] = wrapper.u_macro.addr1;

  `WRAPPER_PORTS(0, tb.dut.u_averager.u_sram_i0)
  `WRAPPER_PORTS(2, tb.dut.u_averager.u_sram_i1)
  `WRAPPER_PORTS(4, tb.dut.u_averager.u_sram_i2)
  `WRAPPER_PORTS(6, tb.dut.u_averager.u_sram_i3)
  `WRAPPER_PORTS(8, tb.dut.u_averager.u_sram_q0)
  `WRAPPER_PORTS(10, tb.dut.u_averager.u_sram_q1)
  `WRAPPER_PORTS(12, tb.dut.u_averager.u_sram_q2)
  `WRAPPER_PORTS(14, tb.dut.u_averager.u_sram_q3)
`endif

  // Judge from the first core_ready, once reset has acted from any start state
  bit armed = 1'b0;
  int violations = 0;
  int glitches = 0;
  int unknowns = 0;

  always @(posedge tb.core_ready) begin
    if (!armed)
      $display("%11.3f us  port clock monitor: armed", $realtime / 1000.0);
    armed = 1'b1;
  end

  // Per-port counts
  longint passed [PORTS];
  longint stopped [PORTS];
  longint accesses [PORTS];
  longint long_off_accesses [PORTS];
  longint longest_off [PORTS];
  longint crossings [PORTS];
  longint stops [PORTS];
  longint paused [PORTS];
  realtime last_address_time [PORTS];

  initial begin
    for (int k = 0; k < PORTS; k++) begin
      passed[k] = 0;
      stopped[k] = 0;
      accesses[k] = 0;
      long_off_accesses[k] = 0;
      longest_off[k] = 0;
      crossings[k] = 0;
      stops[k] = 0;
      paused[k] = 0;
      last_address_time[k] = -1.0;
    end
  end

  for (genvar k = 0; k < PORTS; k++) begin : watch
    localparam int SRAM = k / 2;
    localparam int PORT = k % 2;
    localparam int PREVIOUS = 2 * ((SRAM & 4) | ((SRAM + 3) & 3)) + PORT;

    // Values at the start of the time step, which the macro latches
    // A pin that changes in the same time step as the port clock's edge has
    // changed after the edge, because every such change comes from a flop
    // on that edge or from logic behind it.
    logic select_now;
    logic select_before;
    realtime select_stamp = -1.0;
    logic [8:0] address_now;
    logic [8:0] address_before;
    realtime address_stamp = -1.0;

    always @(select_n[k]) begin
      if ($realtime != select_stamp) begin
        select_before = select_now;
        select_stamp = $realtime;
      end
      select_now = select_n[k];
    end

    always @(address[k]) begin
      if ($realtime != address_stamp) begin
        address_before = address_now;
        address_stamp = $realtime;
      end
      address_now = address[k];
    end

    // Record each edge of the port clock
    logic latched_select = 1'bx;
    logic [8:0] latched_address = '0;
    realtime port_edge = -1.0;
    int port_edges = 0;

    always @(posedge port_clock[k]) begin
      latched_select = $realtime == select_stamp ? select_before : select_now;
      latched_address = $realtime == address_stamp ? address_before : address_now;
      port_edge = $realtime;
      port_edges++;
    end

    // Record each rising edge of the ungated clock
    realtime reference_edge = -1.0;
    realtime reference_before = -1.0;

    // Count accesses that the ungated clock stops after, in a switch or a reset
    bit judged_access = 1'b0;

    always @(posedge reference[k]) begin
      if (armed && judged_access && reference_edge >= 0.0 && $realtime - reference_edge > PAUSE_NS)
        paused[k]++;
      reference_before = reference_edge;
      reference_edge = $realtime;
    end

    // Judge the edge at the falling edge of the ungated clock
    // The gate's latch holds while its clock is high, so the port clock can
    // rise only with the ungated clock, and both edges have passed by now.
    longint off_edges = 0;
    bit stop_reported = 1'b0;

    always @(negedge reference[k]) begin
      bit rose;
      string last_edge_text;
      rose = port_edge == reference_edge;
      judged_access = rose && latched_select === 1'b0;
      if (armed) begin
        if (port_edges > 1 || (port_edges == 1 && !rose)) begin
          glitches++;
          if (glitches <= REPORTED)
            $error("port clock monitor: SRAM %s port %0d clock rose away from the ungated clock's edge at %0.3f ns",
                   sram_name(SRAM), PORT, port_edge);
        end
        if ($isunknown({reference[k], port_clock[k]})) begin
          unknowns++;
          if (unknowns <= REPORTED)
            $error("port clock monitor: SRAM %s port %0d clock unknown at %0.3f ns", sram_name(SRAM), PORT, $realtime);
        end
      end

      if (rose) begin
        if (armed) begin
          passed[k]++;
          if (latched_select === 1'b0) begin
            accesses[k]++;
            if (off_edges >= LONG_OFF_EDGES)
              long_off_accesses[k]++;
            if (off_edges > longest_off[k])
              longest_off[k] = off_edges;
            if (latched_address == 9'd0 && last_address_time[PREVIOUS] == reference_before && reference_before >= 0.0)
              crossings[k]++;
          end
        end
        if (latched_select === 1'b0 && latched_address == 9'(LAST_ADDRESS))
          last_address_time[k] = reference_edge;
        off_edges = 0;
        stop_reported = 1'b0;
      end else begin
        off_edges++;
        if (armed) begin
          stopped[k]++;

          // Count each stop once, at its first judged edge
          if (latched_select !== 1'b1 && !stop_reported) begin
            stop_reported = 1'b1;
            stops[k]++;
            violations++;
            if (violations <= REPORTED) begin
              if (port_edge < 0.0)
                last_edge_text = "before any edge of its own";
              else
                last_edge_text = $sformatf("after its edge of %0.3f ns latched csb%0d = %b", port_edge, PORT,
                                           latched_select);
              $error("DR-16: SRAM %s port %0d clock stopped at the ungated edge of %0.3f ns %s", sram_name(SRAM), PORT,
                     reference_edge, last_edge_text);
            end
          end
        end
      end
      port_edges = 0;
    end
  end

  // Summary
  final begin
    longint all_passed;
    longint all_stopped;
    all_passed = 0;
    all_stopped = 0;
    $display({"port clock monitor: SRAM port  edges passed  edges stopped  DR-16 stops  accesses  ",
              $sformatf("after >= %0d off  longest off  crossings  paused", LONG_OFF_EDGES)});
    for (int k = 0; k < PORTS; k++) begin
      $display("port clock monitor: %s   %s %12d  %13d  %11d  %8d  %15d  %11d  %9d  %6d", sram_name(k / 2),
               port_role(k % 2), passed[k], stopped[k], stops[k], accesses[k], long_off_accesses[k],
               longest_off[k], crossings[k], paused[k]);
      all_passed += passed[k];
      all_stopped += stopped[k];
    end
    if (!armed || all_passed == 0) begin
      $display("FAIL port clocks: no edge was judged");
    end else if (violations != 0 || glitches != 0 || unknowns != 0) begin
      $display("FAIL port clocks: %0d DR-16 violations, %0d stray edges, %0d unknown clocks", violations, glitches,
               unknowns);
    end else begin
      $display("PASS port clocks: %0d edges passed and %0d stopped over %0d ports", all_passed, all_stopped, PORTS);
    end
  end

endmodule
