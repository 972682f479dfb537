// Clock switchover testbench

`timescale 100fs / 100fs

`ifndef DUT_MODULE
`define DUT_MODULE switchover_harness
`endif
`ifndef CLK_CORE_PROBE
`define CLK_CORE_PROBE u_dut.u_clock_mux.clk_core
`endif
`ifndef LEG_HI_PROBE
`define LEG_HI_PROBE u_dut.u_clock_mux.leg_hi_on
`endif
`ifndef LEG_LO_PROBE
`define LEG_LO_PROBE u_dut.u_clock_mux.leg_lo_on
`endif
`ifndef RESTART_PROBE
`define RESTART_PROBE u_dut.u_rate_control.tracker_restart
`endif
`ifndef MUX_PATH
`define MUX_PATH u_dut.u_clock_mux
`endif

module switchover_tb;

  // time in units of 100 fs
  localparam longint NS = 10_000;
  localparam longint LO_HALF = 83_335;
  localparam longint SCAN_HALF = 200_000;
  localparam longint SYS_HALF = 100_000;
  localparam longint INPUT_DELAY = 20_000;
  localparam longint RESET_LENGTH = 400 * NS;
  localparam longint SWITCH_TIMEOUT = 5_000 * NS;
  localparam longint RUN_TIMEOUT = 3_000_000 * NS;
  localparam int QUIET_CYCLES = 64;
  localparam int REPORTED_ERRORS = 20;

  // top ports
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

  `DUT_MODULE u_dut (.*);

  // internal probes
  wire clk_core = `CLK_CORE_PROBE;
  wire leg_hi = `LEG_HI_PROBE;
  wire leg_lo = `LEG_LO_PROBE;
`ifndef NO_RESTART_PROBE
  wire restart = `RESTART_PROBE;
`endif

  // run state
  int seed = 1;
  int first_seed;
  int rounds = 6;
  int errors = 0;
  bit checking = 1'b0;
  bit streaming = 1'b0;
  int blind_words = 0;
  bit rule_suspended = 1'b0;
  longint hi_stretch = 0;
  longint lo_stretch = 0;

  // clk_hi from +hi_period_ns, and the shortest phase allowed at clk_core,
  // half of it to 1 ps
  real hi_period_ns = 11.111;
  longint hi_half = 55_555;
  int min_phase_ps = 5556;

  // figures
  int phases = 0;
  longint shortest_high = 0;
  longint shortest_low = 0;
  longint longest_stop = 0;
  int switch_starts = 0;
  int restarts = 0;
  int race_stops = 0;

  function automatic int unsigned random_below(int unsigned limit);
    return $unsigned($random(seed)) % limit;
  endfunction

  function automatic void error(string message);
    errors++;
    if (errors <= REPORTED_ERRORS) begin
      $display("ERROR %t: %s", $time, message);
    end
  endfunction

  function automatic int to_ps(longint units);
    return int'((units + 5) / 10);
  endfunction

  task automatic finish_run();
    $display("phases %0d, shortest high %0d ps, shortest low %0d ps, longest stop %0d ps",
             phases, to_ps(shortest_high), to_ps(shortest_low), to_ps(longest_stop));
    $display("switches started %0d, tracker restarts %0d", switch_starts, restarts);
    $display("clk_core stops after core_ready with rule 2 broken: %0d", race_stops);
    if (errors == 0) begin
      $display("PASS switchover seed %0d", first_seed);
    end else begin
      $display("FAIL switchover seed %0d: %0d errors", first_seed, errors);
    end
    $finish(0);
  endtask

  // generate the clocks
  task automatic run_clk_hi(longint start);
    #(start);
    forever begin
      clk_hi = 1'b1;
      #(hi_half);
      clk_hi = 1'b0;
      #(hi_half + hi_stretch);
      hi_stretch = 0;
    end
  endtask

  task automatic run_clk_lo(longint start);
    #(start);
    forever begin
      clk_lo = 1'b1;
      #(LO_HALF);
      clk_lo = 1'b0;
      #(LO_HALF + lo_stretch);
      lo_stretch = 0;
    end
  endtask

  initial begin
    forever begin
      #(SCAN_HALF);
      scan_clk = !scan_clk;
    end
  end

  initial begin
    forever begin
      #(SYS_HALF);
      clk_sys = !clk_sys;
    end
  end

  // measure every phase of clk_core
  longint last_edge = 0;
  bit phase_armed = 1'b0;
  bit reset_in_phase = 1'b0;

  always @(negedge core_rst_n) begin
    reset_in_phase = 1'b1;
  end

  always @(clk_core) begin
    longint length;
    int length_ps;
    length = $time - last_edge;
    length_ps = to_ps(length);
    if (checking && (^clk_core) === 1'bx) begin
      error("clk_core unknown");
    end
    if (checking && phase_armed) begin
      phases++;
      if (length_ps < min_phase_ps) begin
        error($sformatf("%0s phase of %0d ps at clk_core", clk_core ? "low" : "high", length_ps));
      end
      if (clk_core && (shortest_low == 0 || length < shortest_low)) begin
        shortest_low = length;
      end
      if (!clk_core && (shortest_high == 0 || length < shortest_high)) begin
        shortest_high = length;
      end
      if (!reset_in_phase && core_rst_n && length > longest_stop) begin
        longest_stop = length;
      end
    end
    last_edge = $time;
    phase_armed = checking;
    reset_in_phase = !core_rst_n;
  end

  // check the interlock
  always @(leg_hi or leg_lo) begin
    if (checking) begin
      if (leg_hi === 1'b1 && leg_lo === 1'b1) begin
        error("both legs on");
      end
      if ((^{leg_hi, leg_lo}) === 1'bx) begin
        error($sformatf("leg enable unknown (hi %b lo %b)", leg_hi, leg_lo));
      end
    end
  end

  // note when clk_core logic has left reset
  bit core_up = 1'b0;

  always @(negedge core_rst_n) begin
    core_up = 1'b0;
  end

  always @(posedge core_ready) begin
    core_up = 1'b1;
  end

  // count quiet cycles before each switch
  int quiet = 0;

  always @(posedge clk_core) begin
    quiet = smp_valid ? 0 : quiet + 1;
  end

  always @(negedge leg_hi or negedge leg_lo) begin
    if (checking && core_up && !test_mode) begin
      switch_starts++;
      if (quiet >= QUIET_CYCLES) begin
        $display("%t: old leg stops after %0d quiet cycles", $time, quiet);
      end else if (rule_suspended) begin
        race_stops++;
        $display("%t: note: leg stopped %0d cycles after core_ready rose, rule 2 broken", $time,
                 quiet);
      end else begin
        error($sformatf("switch started after %0d quiet cycles", quiet));
      end
    end
  end

  // check that rate_sel holds from core reset until core_ready (rule 2)
  bit reset_window = 1'b0;

  always @(negedge core_rst_n) begin
    reset_window = 1'b1;
  end

  always @(posedge core_ready) begin
    reset_window = 1'b0;
  end

  always @(rate_sel) begin
    if (reset_window && !rule_suspended) begin
      error("rate_sel changed between core reset and core_ready");
    end
  end

`ifndef NO_RESTART_PROBE
  // check one restart pulse with each rate_ack change
  bit restart_armed = 1'b0;
  logic ack_before = 1'b0;
  logic restart_before = 1'b0;

  always @(posedge clk_core) begin
    #1;
    if (restart_armed && core_up) begin
      if (restart === 1'b1) begin
        restarts++;
      end
      if (restart !== (rate_ack !== ack_before)) begin
        error("tracker restart without a rate_ack change, or the reverse");
      end
      if (restart === 1'b1 && restart_before === 1'b1) begin
        error("tracker restart longer than one cycle");
      end
    end
    restart_armed = core_up;
    ack_before = rate_ack;
    restart_before = restart;
  end
`endif

  // drive the stream, and words while core_ready is low on request
  always @(posedge clk_core) begin
    #(INPUT_DELAY);
    if (streaming && core_ready === 1'b1 && rate_ack === rate_sel) begin
      smp_valid = random_below(4) != 0;
    end else if (blind_words > 0) begin
      smp_valid = 1'b1;
      blind_words--;
    end else begin
      smp_valid = 1'b0;
    end
    smp_data = {2'b00, smp_valid ? 80'(random_below(1 << 30)) : 80'd0};
  end

  // wait for the engine to run on a rate, then check the leg and period
  task automatic wait_settled(bit rate, string what, bit ready = 1'b1);
    longint start;
    longint rise;
    longint period;
    start = $time;
    while (!((core_ready === 1'b1 || !ready) && rate_ack === rate)) begin
      #(NS);
      if ($time - start > SWITCH_TIMEOUT) begin
        error($sformatf("%s to rate %0d did not complete", what, rate));
        return;
      end
    end
    if (rate == 1'b0 && !(leg_hi === 1'b1 && leg_lo === 1'b0)) begin
      error($sformatf("%s: rate_ack 0 but legs hi %b lo %b", what, leg_hi, leg_lo));
    end
    if (rate == 1'b1 && !(leg_hi === 1'b0 && leg_lo === 1'b1)) begin
      error($sformatf("%s: rate_ack 1 but legs hi %b lo %b", what, leg_hi, leg_lo));
    end
    @(posedge clk_core);
    rise = $time;
    @(posedge clk_core);
    period = $time - rise;
    if (period != 2 * (rate ? LO_HALF : hi_half)) begin
      error($sformatf("%s: clk_core period %0d ps on rate %0d", what, to_ps(period), rate));
    end
    $display("%t: %s to rate %0d done after %0d ns", $time, what, rate, (($time - start) / NS));
  endtask

  task automatic wait_core_cycles(int cycles);
    repeat (cycles) begin
      @(posedge clk_core);
    end
  endtask

  task automatic wait_leg_off(bit rate);
    longint start;
    start = $time;
    while ((rate ? leg_lo : leg_hi) !== 1'b0) begin
      #(NS);
      if ($time - start > SWITCH_TIMEOUT) begin
        error($sformatf("leg of rate %0d never turned off", rate));
        return;
      end
    end
  endtask

  // reset the core on the given rate in mid-stream
  task automatic core_reset(bit rate);
    $display("%t: core reset on rate %0d", $time, rate);
    rate_sel = rate;
    #(random_below(50) * NS);
    core_rst_n = 1'b0;
    #(RESET_LENGTH + random_below(200) * NS);
    core_rst_n = 1'b1;
    wait_settled(rate, "core reset");
  endtask

  // switch to the other rate, with words offered while pending if asked
  task automatic switch_rate(int dropped);
    bit target;
    target = !rate_ack;
    $display("%t: switch %0d -> %0d, words offered while pending: %0d", $time, rate_ack, target,
             dropped);
    rate_sel = target;
    if (dropped > 0) begin
      wait_core_cycles(5 + random_below(40));
      blind_words = dropped;
    end
    wait_settled(target, "switch");
  endtask

  // give up a switch before it starts
  task automatic abandon_switch();
    bit rate;
    int starts;
    rate = rate_ack;
    starts = switch_starts;
    $display("%t: rate_sel %0d -> %0d and back before the switch starts", $time, rate, !rate);
    rate_sel = !rate;
    wait_core_cycles(3 + random_below(40));
    rate_sel = rate;
    wait_settled(rate, "abandoned switch");
    if (switch_starts != starts) begin
      error("a switch started although rate_sel returned within the quiet count");
    end
  endtask

  // reverse rate_sel while a switch is in progress
  task automatic reverse_switch();
    bit rate;
    longint delay;
    rate = rate_ack;
    delay = random_below(150) * NS;
    $display("%t: rate_sel %0d -> %0d, back %0d ns after the old leg stops", $time, rate, !rate,
             delay / NS);
    rate_sel = !rate;
    wait_leg_off(rate);
    #(delay);
    rate_sel = rate;
    wait_settled(!rate, "reversed switch, first leg", 1'b0);
    wait_settled(rate, "reversed switch, way back");
  endtask

  // reset the core in the middle of a switch
  task automatic reset_in_switch();
    bit rate;
    longint delay;
    rate = rate_ack;
    delay = random_below(100) * NS;
    $display("%t: rate_sel %0d -> %0d, core reset %0d ns after the old leg stops", $time, rate,
             !rate, delay / NS);
    rate_sel = !rate;
    wait_leg_off(rate);
    #(delay);
    core_rst_n = 1'b0;
    #(RESET_LENGTH + random_below(200) * NS);
    core_rst_n = 1'b1;
    wait_settled(!rate, "core reset during a switch");
  endtask

  // Break rule 2 on purpose by moving rate_sel just after the core reset
  // is released, when the two legs may sample it on opposite sides.
  task automatic release_race();
    bit rate;
    longint offset;
    rate = rate_ack;
    offset = random_below(int'((random_below(2) ? 60 : 300) * NS));
    $display("%t: core reset on rate %0d, rate_sel moved %0d ps after release", $time, rate,
             to_ps(offset));
    core_rst_n = 1'b0;
    #(RESET_LENGTH);
    rule_suspended = 1'b1;
    core_rst_n = 1'b1;
    #(offset);
    rate_sel = !rate;
    wait_settled(!rate, "release race");
    rule_suspended = 1'b0;
  endtask

  // move the clocks against each other
  task automatic shift_phases();
    hi_stretch = random_below(int'(2 * hi_half));
    lo_stretch = random_below(int'(2 * LO_HALF));
    #(50 * NS);
  endtask

  task automatic stream(int cycles);
    streaming = 1'b1;
    wait_core_cycles(cycles);
    streaming = 1'b0;
  endtask

  // check that scan_clk reaches clk_core in test mode
  task automatic check_test_mode();
    longint rise;
    $display("%t: test mode", $time);
    checking = 1'b0;
    test_mode = 1'b1;
    #(100 * NS);
    checking = 1'b1;
    repeat (10) begin
      @(posedge clk_core);
      rise = $time;
      @(posedge clk_core);
      if ($time - rise != 2 * SCAN_HALF) begin
        error($sformatf("clk_core period %0d ps in test mode", to_ps($time - rise)));
      end
      if (clk_core !== scan_clk) begin
        error("clk_core does not follow scan_clk in test mode");
      end
    end
    checking = 1'b0;
    test_mode = 1'b0;
  endtask

`ifdef FAULT_NO_INTERLOCK
  // remove the interlock and the settle count
  initial begin
    force `MUX_PATH.hi_other_on = 1'b0;
    force `MUX_PATH.lo_other_on = 1'b0;
    force `MUX_PATH.hi_settled = 1'b1;
    force `MUX_PATH.lo_settled = 1'b1;
  end
`endif

`ifdef FAULT_NO_SETTLE
  // remove the settle count alone
  initial begin
    force `MUX_PATH.hi_settled = 1'b1;
    force `MUX_PATH.lo_settled = 1'b1;
  end
`endif

  initial begin
    #(RUN_TIMEOUT);
    error("time-out");
    finish_run();
  end

  initial begin
    longint hi_start;
    longint lo_start;
    bit rate;

    $timeformat(-9, 3, " ns", 12);
    void'($value$plusargs("seed=%d", seed));
    first_seed = seed;
    void'($value$plusargs("rounds=%d", rounds));
    void'($value$plusargs("hi_period_ns=%f", hi_period_ns));
    hi_half = longint'(hi_period_ns * NS / 2.0);
    min_phase_ps = to_ps(hi_half);
    $display("switchover: clk_hi %0.3f ns, shortest phase allowed %0d ps", hi_period_ns, min_phase_ps);
    hi_start = random_below(int'(2 * hi_half));
    lo_start = random_below(int'(2 * LO_HALF));
    $display("switchover: seed %0d, %0d rounds, clk_hi from %0d ps, clk_lo from %0d ps", first_seed,
             rounds, to_ps(hi_start), to_ps(lo_start));
`ifdef FAULT_NO_INTERLOCK
    $display("switchover: interlock removed, this run must fail");
`endif
`ifdef FAULT_NO_SETTLE
    $display("switchover: settle count removed, this run must fail");
`endif
    fork
      run_clk_hi(hi_start);
      run_clk_lo(lo_start);
    join_none

    // start in reset, with an edge for every simulator
    rate_sel = random_below(2);
    #1;
    core_rst_n = 1'b0;
    sys_rst_n = 1'b0;
    #(200 * NS);
    checking = 1'b1;
    #(RESET_LENGTH);
    sys_rst_n = 1'b1;
    core_rst_n = 1'b1;
    wait_settled(rate_sel, "first reset");

    for (int round = 1; round <= rounds; round++) begin
      $display("%t: round %0d", $time, round);
      shift_phases();
      stream(100 + random_below(200));
      core_reset(rate_ack);
      stream(50 + random_below(100));
      switch_rate(random_below(2) ? 1 + random_below(4) : 0);
      stream(50 + random_below(100));
      core_reset(rate_ack);
      stream(50 + random_below(100));
      switch_rate(0);
      shift_phases();
      stream(50 + random_below(100));
      abandon_switch();
      stream(50 + random_below(100));
      reverse_switch();
      stream(50 + random_below(100));
      reset_in_switch();
      stream(50 + random_below(100));
      rate = rate_ack;
      core_reset(!rate);
      repeat (4) begin
        shift_phases();
        release_race();
      end
    end

    check_test_mode();
    finish_run();
  end

endmodule
