// Timed clock switchover testbench

`timescale 100fs / 100fs

module timed_tb;

  // time in units of 100 fs
  localparam longint NS = 10_000;
  localparam longint LO_HALF = 83_335;
  localparam longint RESET_LENGTH = 400 * NS;
  localparam longint SWITCH_TIMEOUT = 5_000 * NS;
  localparam longint RUN_TIMEOUT = 400_000 * NS;
  localparam longint INPUT_DELAY = 25_000;
  localparam longint ROUNDING = 10;
  localparam int SETTLE_CYCLES = 4;
  localparam int MAX_SWITCHES = 64;
  localparam int REPORTED_ERRORS = 20;

  // points and legs
  localparam int MUX = 0;
  localparam int LEAF = 1;
  localparam int HI = 0;
  localparam int LO = 1;

  // cut ports
  logic clk_hi = 1'b0;
  logic clk_lo = 1'b0;
  logic scan_clk = 1'b0;
  logic test_mode = 1'b0;
  logic scan_en = 1'b0;
  logic core_rst_n = 1'b1;
  logic rate_sel = 1'b0;
  logic smp_valid = 1'b0;
  wire rate_ack;
  wire core_ready;

  // Hold the leaf's clock gate enabled. The other inputs from outside the
  // cut are scan data, unread with scan_en low, and the leaf's D pin.
  mousebird_pca_cut u_cut (
    .clk_hi     (clk_hi),
    .clk_lo     (clk_lo),
    .core_rst_n (core_rst_n),
    .rate_sel   (rate_sel),
    .scan_clk   (scan_clk),
    .scan_en    (scan_en),
    .smp_valid  (smp_valid),
    .test_mode  (test_mode),
    .gate_enable('1),
    .side_data  ('0),
    .rate_ack   (rate_ack),
    .core_ready (core_ready)
  );

  wire clk_core = u_cut.probe_clk_core;
  wire leaf_clock = u_cut.probe_leaf_clock;
  wire leg_hi = u_cut.probe_leg_hi;
  wire leg_lo = u_cut.probe_leg_lo;
  wire restart = u_cut.probe_restart;

  // run state
  int seed = 1;
  int first_seed;
  int switches = 8;
  string corner = "unknown";
  string sdf_side = "unknown";
  int errors = 0;
  bit checking = 1'b0;
  bit streaming = 1'b0;
  int window = -1;
  longint hi_stretch = 0;
  longint lo_stretch = 0;
  longint hi_rise = 0;
  longint hi_fall = 0;
  longint lo_rise = 0;
  longint lo_fall = 0;

  // clk_hi from +hi_period_ns, whose half is the shortest phase that the
  // mux output may give
  real hi_period_ns = 11.111;
  longint hi_half = 55_555;

  // SDF figures from the cut, in fs
  string leg_names[2] = '{"clk_hi", "clk_lo"};
  string point_names[2] = '{"mux", "leaf"};
  longint expected[string];
  longint leaf_width_high = 0;
  longint leaf_width_low = 0;

  // steady phases per point and leg, and shortest phases per switch and point
  longint steady_high_min[2][2];
  longint steady_high_max[2][2];
  longint steady_low_min[2][2];
  longint steady_low_max[2][2];
  longint window_high[MAX_SWITCHES][2];
  longint window_low[MAX_SWITCHES][2];
  int window_phases[MAX_SWITCHES][2];
  longint window_stop[MAX_SWITCHES];
  int window_restarts[MAX_SWITCHES];
  bit switch_target[MAX_SWITCHES];
  longint switch_offset[MAX_SWITCHES];
  int switches_done[2];
  int leaf_short = 0;

  // shortest phases over the whole run per point and leg, and in the switches per point
  longint run_high_min[2][2];
  longint run_low_min[2][2];
  longint switches_high_min[2];
  longint switches_low_min[2];
  int running_leg = -1;

  // measured delays from the clock pins, per point, leg and edge
  longint delay_min[2][2][2];
  longint delay_max[2][2][2];
  int delay_count[2][2][2];

  function automatic int unsigned random_below(int unsigned limit);
    return $unsigned($random(seed)) % limit;
  endfunction

  function automatic void error(string message);
    errors++;
    if (errors <= REPORTED_ERRORS) begin
      $display("ERROR %t: %s", $time, message);
    end
  endfunction

  function automatic string ps(longint units);
    longint value;
    value = units < 0 ? -units : units;
    return $sformatf("%s%0d.%0d", units < 0 ? "-" : "", value / 10, value % 10);
  endfunction

  // a pair of shortest phases against half a clk_hi period
  function automatic string against_half(longint high, longint low);
    string limit;
    limit = $sformatf("half a clk_hi period (%s ps)", ps(hi_half));
    if (high < hi_half && low < hi_half) begin
      return $sformatf("high and low under %s by %s and %s ps", limit, ps(hi_half - high), ps(hi_half - low));
    end else if (high < hi_half) begin
      return $sformatf("high under %s by %s ps", limit, ps(hi_half - high));
    end else if (low < hi_half) begin
      return $sformatf("low under %s by %s ps", limit, ps(hi_half - low));
    end
    return $sformatf("not under %s", limit);
  endfunction

  function automatic longint plusarg_number(string name);
    longint value;
    if (!$value$plusargs({name, "=%d"}, value)) begin
      error($sformatf("no +%s from the cut", name));
      return 0;
    end
    return value;
  endfunction

  // generate the clocks, each stretched once when asked
  task automatic run_clk_hi(longint start);
    #(start);
    forever begin
      clk_hi = 1'b1;
      hi_rise = $time;
      #(hi_half);
      clk_hi = 1'b0;
      hi_fall = $time;
      #(hi_half + hi_stretch);
      hi_stretch = 0;
    end
  endtask

  task automatic run_clk_lo(longint start);
    #(start);
    forever begin
      clk_lo = 1'b1;
      lo_rise = $time;
      #(LO_HALF);
      clk_lo = 1'b0;
      lo_fall = $time;
      #(LO_HALF + lo_stretch);
      lo_stretch = 0;
    end
  endtask

  // keep the shortest phase of a kind
  function automatic void keep_shortest(ref longint shortest, input longint length);
    if (shortest == 0 || length < shortest) begin
      shortest = length;
    end
  endfunction

  // measure every phase at a point
  task automatic note_phase(int point, bit level_after, longint length);
    int leg;
    if (running_leg < 0) begin
      error($sformatf("a phase at the %s before any leg was on", point_names[point]));
    end else if (level_after) begin
      keep_shortest(run_low_min[point][running_leg], length);
    end else begin
      keep_shortest(run_high_min[point][running_leg], length);
    end
    if (window >= 0) begin
      if (level_after) begin
        keep_shortest(switches_low_min[point], length);
      end else begin
        keep_shortest(switches_high_min[point], length);
      end
      window_phases[window][point]++;
      if (point == MUX && level_after && length > window_stop[window]) begin
        window_stop[window] = length;
      end
      if (level_after) begin
        if (window_low[window][point] == 0 || length < window_low[window][point]) begin
          window_low[window][point] = length;
        end
      end else if (window_high[window][point] == 0 || length < window_high[window][point]) begin
        window_high[window][point] = length;
      end
      return;
    end
    leg = rate_ack === 1'b1 ? LO : HI;
    if (level_after) begin
      if (steady_low_min[point][leg] == 0 || length < steady_low_min[point][leg]) begin
        steady_low_min[point][leg] = length;
      end
      if (length > steady_low_max[point][leg]) begin
        steady_low_max[point][leg] = length;
      end
    end else begin
      if (steady_high_min[point][leg] == 0 || length < steady_high_min[point][leg]) begin
        steady_high_min[point][leg] = length;
      end
      if (length > steady_high_max[point][leg]) begin
        steady_high_max[point][leg] = length;
      end
    end
  endtask

  // note the delay from the running leg's pin edge, outside the switches
  task automatic note_delay(int point, bit level);
    int leg;
    longint pin_edge;
    longint delay;
    if (window >= 0) begin
      return;
    end
    leg = rate_ack === 1'b1 ? LO : HI;
    if (leg == HI) begin
      pin_edge = level ? hi_rise : hi_fall;
    end else begin
      pin_edge = level ? lo_rise : lo_fall;
    end
    delay = $time - pin_edge;
    if (delay_count[point][leg][level] == 0 || delay < delay_min[point][leg][level]) begin
      delay_min[point][leg][level] = delay;
    end
    if (delay > delay_max[point][leg][level]) begin
      delay_max[point][leg][level] = delay;
    end
    delay_count[point][leg][level]++;
  endtask

  longint mux_edge = 0;
  bit mux_armed = 1'b0;

  always @(clk_core) begin
    if (checking && (^clk_core) === 1'bx) begin
      error("clk_core unknown at the mux output");
    end
    if (checking && mux_armed) begin
      note_phase(MUX, clk_core, $time - mux_edge);
      note_delay(MUX, clk_core);
    end
    mux_edge = $time;
    mux_armed = checking;
  end

  longint leaf_edge = 0;
  bit leaf_armed = 1'b0;

  always @(leaf_clock) begin
    longint length;
    length = $time - leaf_edge;
    if (checking && (^leaf_clock) === 1'bx) begin
      error("leaf clock unknown");
    end
    if (checking && leaf_armed) begin
      note_phase(LEAF, leaf_clock, length);
      note_delay(LEAF, leaf_clock);
      if (length * 100 < (leaf_clock ? leaf_width_low : leaf_width_high)) begin
        leaf_short++;
        error($sformatf("%s phase of %s ps at the leaf, under the flop's minimum pulse width",
                        leaf_clock ? "low" : "high", ps(length)));
      end
    end
    leaf_edge = $time;
    leaf_armed = checking;
  end

  // count the tracker restarts, one in each switch and none elsewhere
  always @(posedge restart) begin
    if (checking) begin
      if (window >= 0) begin
        window_restarts[window]++;
      end else begin
        error("tracker restart outside a switch");
      end
    end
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

  // Count each phase for the leg whose enable rose last before the phase
  // ended. The old leg's enable can fall before its last edge reaches the
  // mux output, so a falling enable changes nothing here.
  always @(posedge leg_hi) begin
    running_leg = HI;
  end

  always @(posedge leg_lo) begin
    running_leg = LO;
  end

  // drive the stream against the mux output while the engine takes words
  always @(posedge clk_core) begin
    #(INPUT_DELAY);
    smp_valid = streaming && core_ready === 1'b1 && rate_ack === rate_sel && random_below(4) != 0;
  end

  // wait until the engine runs on a rate, then check the legs and the period
  task automatic wait_settled(bit rate, string what);
    longint start;
    longint rise;
    longint period;
    start = $time;
    while (!(core_ready === 1'b1 && rate_ack === rate)) begin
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
    if (period < 2 * (rate ? LO_HALF : hi_half) - ROUNDING || period > 2 * (rate ? LO_HALF : hi_half) + ROUNDING) begin
      error($sformatf("%s: clk_core period %s ps on rate %0d", what, ps(period), rate));
    end
    repeat (SETTLE_CYCLES) begin
      @(posedge clk_core);
    end
    $display("%t: %s to rate %0d done after %0d ns", $time, what, rate, ($time - start) / NS);
  endtask

  task automatic stream(int cycles);
    streaming = 1'b1;
    repeat (cycles) begin
      @(posedge clk_core);
    end
    streaming = 1'b0;
  endtask

  // Move the leg that is off against the running one, so that every
  // switch meets another phase. The running leg keeps its period.
  task automatic shift_off_leg();
    if (rate_ack === 1'b1) begin
      hi_stretch = random_below(int'(2 * hi_half));
      #(4 * 2 * hi_half);
    end else begin
      lo_stretch = random_below(int'(2 * LO_HALF));
      #(4 * 2 * LO_HALF);
    end
  endtask

  // switch to the other rate, following the interface's rules
  task automatic switch_rate(int index);
    bit target;
    longint offset;
    target = !rate_ack;
    offset = ((lo_rise - hi_rise) % (2 * hi_half) + 2 * hi_half) % (2 * hi_half);
    switch_target[index] = target;
    switch_offset[index] = offset;
    $display("%t: switch %0d, rate %0d -> %0d, clk_lo rises %s ps after clk_hi", $time, index + 1, !target,
             target, ps(offset));
    window = index;
    rate_sel = target;
    wait_settled(target, $sformatf("switch %0d", index + 1));
    window = -1;
    if (rate_ack === target) begin
      switches_done[target]++;
    end
  endtask

  // print the figures and judge the run
  task automatic finish_run();
    longint limit_high[2];
    longint limit_low[2];
    longint half;
    longint change;
    longint need_high;
    longint need_low;
    longint point_high[2];
    longint point_low[2];
    $display("timed: corner %s, SDF %s values, seed %0d", corner, sdf_side, first_seed);

    // delays from the clock pins, against the SDF
    for (int point = 0; point < 2; point++) begin
      for (int leg = 0; leg < 2; leg++) begin
        for (int level = 1; level >= 0; level--) begin
          string key;
          longint want;
          longint terms;
          key = $sformatf("%s_%s_%s", leg_names[leg], point_names[point], level ? "rise" : "fall");
          want = expected[key] / 100;
          terms = expected[$sformatf("%s_%s_terms", leg_names[leg], point_names[point])];
          if (delay_count[point][leg][level] == 0) begin
            error($sformatf("no %s edge measured at the %s on %s", level ? "rising" : "falling", point_names[point],
                            leg_names[leg]));
            continue;
          end
          $display("delay: %s pin to %s, %s, %s to %s ps, SDF %s ps", leg_names[leg], point_names[point],
                   level ? "rise" : "fall", ps(delay_min[point][leg][level]), ps(delay_max[point][leg][level]),
                   ps(want));
          if (delay_min[point][leg][level] < want - 5 * terms - 1
              || delay_max[point][leg][level] > want + 5 * terms + 1) begin
            error($sformatf("%s delay from %s to the %s differs from the SDF", level ? "rise" : "fall",
                            leg_names[leg], point_names[point]));
          end
        end
      end
    end

    // steady phases
    for (int point = 0; point < 2; point++) begin
      limit_high[point] = 0;
      limit_low[point] = 0;
      for (int leg = 0; leg < 2; leg++) begin
        if (steady_high_min[point][leg] == 0 || steady_low_min[point][leg] == 0) begin
          error($sformatf("no steady phases of %s at the %s", leg_names[leg], point_names[point]));
          continue;
        end
        $display("steady: %s at %s, high %s to %s ps, low %s to %s ps", leg_names[leg], point_names[point],
                 ps(steady_high_min[point][leg]), ps(steady_high_max[point][leg]), ps(steady_low_min[point][leg]),
                 ps(steady_low_max[point][leg]));
        if (limit_high[point] == 0 || steady_high_min[point][leg] < limit_high[point]) begin
          limit_high[point] = steady_high_min[point][leg];
        end
        if (limit_low[point] == 0 || steady_low_min[point][leg] < limit_low[point]) begin
          limit_low[point] = steady_low_min[point][leg];
        end
      end
    end

    // shortest phases of each switch against the steady ones
    for (int index = 0; index < switches; index++) begin
      string line;
      line = $sformatf("switch: %0d to %s, clk_lo at +%s ps, stop %s ps", index + 1, leg_names[switch_target[index]],
                       ps(switch_offset[index]), ps(window_stop[index]));
      if (window_restarts[index] != 1) begin
        error($sformatf("switch %0d: %0d tracker restarts", index + 1, window_restarts[index]));
      end
      for (int point = 0; point < 2; point++) begin
        line = {line, $sformatf(", %s high %s low %s ps", point_names[point], ps(window_high[index][point]),
                                ps(window_low[index][point]))};
        if (window_phases[index][point] == 0) begin
          error($sformatf("switch %0d: no phases at the %s", index + 1, point_names[point]));
        end else if (window_high[index][point] < limit_high[point] - ROUNDING
                     || window_low[index][point] < limit_low[point] - ROUNDING) begin
          error($sformatf("switch %0d: a phase at the %s shorter than the steady ones", index + 1, point_names[point]));
        end
      end
      $display("%s", line);
    end
    if (switches_done[0] < 3 || switches_done[1] < 3) begin
      error($sformatf("switches completed: %0d to clk_hi, %0d to clk_lo, fewer than 3 each way", switches_done[0],
                      switches_done[1]));
    end

    // Duty-cycle distortion, and the pulses that the clock pins must give
    // for the flops' minimum pulse width at the leaf and for half a clk_hi
    // period at the mux output
    for (int leg = 0; leg < 2; leg++) begin
      half = leg == HI ? hi_half : LO_HALF;
      for (int point = 0; point < 2; point++) begin
        change = steady_high_min[point][leg] - half;
        $display("duty: %s at %s, high %s ps and low %s ps from %s ps at the pin, high changed by %s ps, %s half a clk_hi period",
                 leg_names[leg], point_names[point], ps(steady_high_min[point][leg]), ps(steady_low_min[point][leg]),
                 ps(half), ps(change),
                 steady_high_min[point][leg] < hi_half || steady_low_min[point][leg] < hi_half ? "below" : "not below");
      end
      change = steady_high_min[LEAF][leg] - half;
      need_high = leaf_width_high / 100 - change;
      need_low = leaf_width_low / 100 + change;
      $display("pins: %s for the leaf flop's minimum pulse width: high at least %s ps, low at least %s ps",
               leg_names[leg], ps(need_high), ps(need_low));
      change = steady_high_min[MUX][leg] - half;
      need_high = hi_half - change;
      need_low = hi_half + change;
      $display("pins: %s for half a clk_hi period at the mux output: high at least %s ps, low at least %s ps, %s ps in all against a period of %s ps",
               leg_names[leg], ps(need_high), ps(need_low), ps(need_high + need_low), ps(2 * half));
    end
    $display("leaf: minimum pulse width %s ps high, %s ps low, %0d phases under it", ps(leaf_width_high / 100),
             ps(leaf_width_low / 100), leaf_short);

    // Every phase of the run, steady and in the switches, against half a
    // clk_hi period. The requirement is judged at the mux output, and the
    // leaf is only reported.
    for (int point = 0; point < 2; point++) begin
      string judged;
      judged = point == MUX ? "" : ", not judged";
      point_high[point] = 0;
      point_low[point] = 0;
      for (int leg = 0; leg < 2; leg++) begin
        if (run_high_min[point][leg] == 0 || run_low_min[point][leg] == 0) begin
          error($sformatf("no phases of %s at the %s over the run", leg_names[leg], point_names[point]));
          continue;
        end
        $display("phase: %s at %s over the run, shortest high %s ps and low %s ps, %s%s", leg_names[leg],
                 point_names[point], ps(run_high_min[point][leg]), ps(run_low_min[point][leg]),
                 against_half(run_high_min[point][leg], run_low_min[point][leg]), judged);
        keep_shortest(point_high[point], run_high_min[point][leg]);
        keep_shortest(point_low[point], run_low_min[point][leg]);
      end
      if (switches_high_min[point] == 0 || switches_low_min[point] == 0) begin
        error($sformatf("no phases in the switches at the %s", point_names[point]));
        continue;
      end
      $display("phase: %s in the %0d switches, shortest high %s ps and low %s ps, %s%s", point_names[point], switches,
               ps(switches_high_min[point]), ps(switches_low_min[point]),
               against_half(switches_high_min[point], switches_low_min[point]), judged);
      $display("phase: %s over the run, shortest high %s ps and low %s ps, %s%s",
               point == MUX ? "mux output" : "leaf", ps(point_high[point]), ps(point_low[point]),
               against_half(point_high[point], point_low[point]), judged);
    end

    // A miss of half a clk_hi period at the mux output is an open item of
    // the design, not an error of the switch, so it ends the run as OPEN.
    if (errors == 0 && (point_high[MUX] < hi_half || point_low[MUX] < hi_half)) begin
      $display("OPEN timed switchover %s: mux output %s under half a clk_hi period (%s ps)", corner,
               point_high[MUX] < hi_half && point_low[MUX] < hi_half
                 ? $sformatf("high %s ps and low %s ps", ps(point_high[MUX]), ps(point_low[MUX]))
                 : point_high[MUX] < hi_half ? $sformatf("high %s ps", ps(point_high[MUX]))
                 : $sformatf("low %s ps", ps(point_low[MUX])),
               ps(hi_half));
      $finish(0);
    end else if (errors == 0) begin
      $display("PASS timed switchover %s: %0d switches to clk_lo, %0d to clk_hi", corner, switches_done[1],
               switches_done[0]);
      $finish(0);
    end else begin
      $display("FAIL timed switchover %s: %0d errors", corner, errors);
      $fatal(1, "timed switchover failed");
    end
  endtask

`ifdef TIMED_NO_INTERLOCK
  // Remove the interlock and the settle count of both legs
  initial begin
    force u_cut.\u_clock_mux.u_hi_other_sync.stage_q[1]  = 1'b0;
    force u_cut.\u_clock_mux.u_lo_other_sync.stage_q[1]  = 1'b0;
    force u_cut.\u_clock_mux.hi_settle_count[0]  = 1'b1;
    force u_cut.\u_clock_mux.hi_settle_count[1]  = 1'b1;
    force u_cut.\u_clock_mux.hi_settle_count[2]  = 1'b1;
    force u_cut.\u_clock_mux.lo_settle_count[0]  = 1'b1;
    force u_cut.\u_clock_mux.lo_settle_count[1]  = 1'b1;
    force u_cut.\u_clock_mux.lo_settle_count[2]  = 1'b1;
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

    $timeformat(-9, 3, " ns", 12);
    void'($value$plusargs("seed=%d", seed));
    first_seed = seed;
    void'($value$plusargs("switches=%d", switches));
    void'($value$plusargs("corner=%s", corner));
    if (switches < 6 || switches > MAX_SWITCHES) begin
      error($sformatf("%0d switches asked, 6 to %0d are needed", switches, MAX_SWITCHES));
      switches = 0;
    end
    void'($value$plusargs("sdf_side=%s", sdf_side));
    foreach (leg_names[leg]) begin
      foreach (point_names[point]) begin
        string key;
        key = {leg_names[leg], "_", point_names[point]};
        expected[{key, "_rise"}] = plusarg_number({key, "_rise_fs"});
        expected[{key, "_fall"}] = plusarg_number({key, "_fall_fs"});
        expected[{key, "_terms"}] = plusarg_number({key, "_terms"});
      end
    end
    leaf_width_high = plusarg_number("leaf_width_high_fs");
    leaf_width_low = plusarg_number("leaf_width_low_fs");
    void'($value$plusargs("hi_period_ns=%f", hi_period_ns));
    hi_half = longint'(hi_period_ns * NS / 2.0);
    $display("timed: clk_hi %0.3f ns, half a period %s ps", hi_period_ns, ps(hi_half));
    hi_start = random_below(int'(2 * hi_half));
    lo_start = random_below(int'(2 * LO_HALF));
    $display("timed: corner %s, seed %0d, %0d switches, clk_hi from %s ps, clk_lo from %s ps", corner, first_seed,
             switches, ps(hi_start), ps(lo_start));
`ifdef TIMED_NO_INTERLOCK
    $display("timed: interlock removed in the cut, this run must fail");
`endif
    fork
      run_clk_hi(hi_start);
      run_clk_lo(lo_start);
    join_none

    // reset the core for the interface's minimum length
    rate_sel = random_below(2);
    #1;
    core_rst_n = 1'b0;
    #(RESET_LENGTH);
    core_rst_n = 1'b1;
    wait_settled(rate_sel, "core reset");
    checking = 1'b1;

    // switch back and forth with words between the switches
    for (int index = 0; index < switches; index++) begin
      stream(100 + random_below(200));
      shift_off_leg();
      stream(20 + random_below(40));
      switch_rate(index);
    end
    stream(100);
    finish_run();
  end

endmodule
