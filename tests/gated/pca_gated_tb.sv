// Mousebird-PCA port clock gating testbench

`timescale 1ns/1ps

module pca_gated_tb;

  // Case files
  localparam int STIM_DEPTH = 65536;
  localparam int EXPECT_DEPTH = 32768;
  localparam logic [127:0] STIM_UNREAD = {8'hFF, 120'd0};
  localparam logic [67:0] EXPECT_END = {68{1'b1}};
  localparam logic [67:0] EXPECT_UNREAD = {4'hA, 64'd0};

  // Item codes of model/pca_model.py
  localparam logic [7:0] OP_STOP = 8'h00;
  localparam logic [7:0] OP_WORD = 8'h01;
  localparam logic [7:0] OP_IDLE = 8'h02;
  localparam logic [7:0] OP_RATE = 8'h04;
  localparam logic [7:0] OP_SETTLE = 8'h06;
  localparam logic [7:0] OP_CORE_RESET = 8'h07;
  localparam logic [7:0] OP_SYS_RESET = 8'h08;
  localparam logic [7:0] OP_BOTH_RESET = 8'h09;
  localparam logic [7:0] OP_READY = 8'h0A;
  localparam logic [7:0] OP_WAIT_WORDS = 8'h0B;
  localparam logic [7:0] OP_WAIT_READOUTS = 8'h0C;
  localparam logic [7:0] OP_WAIT_NS = 8'h0D;
  localparam logic [7:0] OP_MARK_START = 8'h0E;
  localparam logic [7:0] OP_MARK_END = 8'h0F;
  localparam logic [7:0] OP_END = 8'h10;

  localparam int ERROR_LIMIT = 20;
  localparam real START_RESET_NS = 600.0;
  localparam int START_IDLE_CYCLES = 32;
  localparam real EDGE_GUARD_NS = 0.1;
  localparam int SWITCH_IDLE_CYCLES = 64;
  localparam int PT_FOLLOW_EDGE = 6;
  localparam int CORE_CLEAR_EDGES = 6;
  localparam int SYS_CLEAR_EDGES = 2;

  // Windows that a rate switch must fall inside
  localparam int WINDOW_NONE = 0;
  localparam int WINDOW_CLEAR = 1;
  localparam int WINDOW_READOUT = 2;

  // The model ends a clear 472 to 576 cycles after the frame start that
  // serves it, so its 512 cycles cover cycles 64 to 472 whatever the
  // latency of the sample path.
  localparam int CLEAR_FIRST_CYCLE = 64;
  localparam int CLEAR_LAST_CYCLE = 472;

  // The last words of a readout can wait in the FIFO (8 words) and in
  // flight with their reads done, so a switch counts as under the reads
  // only with more than this many words still to take.
  localparam int READOUT_TAIL_WORDS = 16;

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
  logic test_mode = 1'b0;
  logic scan_en = 1'b0;
  logic [15:0] scan_in = '0;
  wire [15:0] scan_out;

  mousebird_pca dut (
    .clk_hi(clk_hi),
    .clk_lo(clk_lo),
    .scan_clk(scan_clk),
    .clk_sys(clk_sys),
    .core_rst_n(core_rst_n),
    .sys_rst_n(sys_rst_n),
    .smp_valid(smp_valid),
    .smp_data(smp_data),
    .rate_sel(rate_sel),
    .rate_ack(rate_ack),
    .core_ready(core_ready),
    .rd_valid(rd_valid),
    .rd_last(rd_last),
    .rd_data(rd_data),
    .rd_ready(rd_ready),
    .pt_in(pt_in),
    .pt_out(pt_out),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // Run settings
  string test_name = "";
  int unsigned seed = 0;
  real hi_period_ns = 11.111;
  real lo_period_ns = 16.667;
  real scan_period_ns = 40.0;
  real sys_period_ns = 20.0;
  real hi_phase_ns;
  real lo_phase_ns;
  real scan_phase_ns;
  real sys_phase_ns;
  real input_delay_ns;
  real ready_delay_ns;
  real pt_delay_ns;
  real wait_limit_ns = 500.0e3;
  real run_limit_ns = 2.0e6;
  bit setup_done = 1'b0;
  bit checks_on = 1'b0;
  bit started = 1'b0;
  logic [63:0] setup_random = 64'h1;
  logic [63:0] idle_random = 64'h2;
  logic [63:0] ready_random = 64'h3;
  logic [63:0] pt_random = 64'h4;

  // Case contents
  logic [127:0] stim [STIM_DEPTH];
  logic [67:0] expect_words [EXPECT_DEPTH];
  int expect_count = 0;
  int current_item = 0;

  // Verdict
  int error_count = 0;
  bit finished = 1'b0;
  string first_error = "";

  // Stream, host and reset state
  bit slot_free = 1'b0;
  int words_offered = 0;
  int ready_mode = 0;
  bit ready_enabled = 1'b0;
  bit word_limit_on = 1'b0;
  int word_limit = 0;
  int words_taken = 0;
  int readouts_done = 0;
  bit header_next = 1'b1;
  int idle_edges = 0;
  bit switch_excused = 1'b1;
  real core_reset_time = 0.0;
  int sys_low_edges = 0;
  int core_low_edges = 0;
  int core_release_edges = 0;
  int sys_release_edges = 0;
  bit reset_since_edge = 1'b0;
  bit hold_pending = 1'b0;
  logic [64:0] hold_word = '0;
  logic [71:0] pt_history [2];
  bit pt_tracking = 1'b0;

  // Rate switch as seen at the ports
  longint core_edges = 0;
  bit switch_watch = 1'b0;
  bit switch_dropped = 1'b0;
  bit switch_stopping = 1'b0;
  int switch_run_edges = 0;
  real switch_fall_time = 0.0;
  real switch_run_time = 0.0;
  longint switch_run_edge = 0;
  int switch_run_words = 0;

  // Window of the switches between MARK_START and MARK_END
  int window_kind = WINDOW_NONE;
  bit window_started = 1'b0;
  bit window_ended = 1'b0;
  real window_start_time = 0.0;
  real window_first_time = 0.0;
  real window_last_time = 0.0;
  real window_end_time = 0.0;
  longint window_start_edge = 0;
  int window_start_words = 0;
  int window_words = 0;
  int window_readout = 0;
  int window_switches = 0;
  real window_stop_first = 0.0;
  real window_stop_last = 0.0;
  int window_tail_words = 0;

  // Random numbers
  function automatic logic [31:0] next_random(inout logic [63:0] state);
    state ^= state << 13;
    state ^= state >> 7;
    state ^= state << 17;
    return state[63:32] ^ state[31:0];
  endfunction

  function automatic real random_ns(input real low, input real high);
    int unsigned span;
    span = int'((high - low) * 1000.0);
    return low + real'(next_random(setup_random) % span) / 1000.0;
  endfunction

  // Messages and verdict
  function automatic void note(input string text);
    if (!finished)
      $display("%11.3f us  %s", $realtime / 1000.0, text);
  endfunction

  function automatic void stop_run();
    if (finished)
      return;
    note($sformatf("summary: %0d of %0d expected words taken, %0d readouts, %0d errors, first: %s", words_taken,
                   expect_count, readouts_done, error_count, first_error));
    finished = 1'b1;
    $display("BENCH FAIL");
    $finish;
  endfunction

  function automatic void fail(input string text);
    if (finished)
      return;
    error_count++;
    if (first_error == "")
      first_error = text;
    note({"ERROR ", text});
    if (error_count >= ERROR_LIMIT)
      stop_run();
  endfunction

  final begin
    if (error_count != 0)
      $error("%0d errors, first: %s", error_count, first_error);
  end

  // Settings and case files
  task automatic read_settings();
    int unsigned name_hash;
    if (!$value$plusargs("test=%s", test_name)) begin
      fail("no +test=NAME given");
      stop_run();
    end
    void'($value$plusargs("period_ns=%f", hi_period_ns));
    name_hash = 32'h811C9DC5;
    for (int index = 0; index < test_name.len(); index++)
      name_hash = (name_hash ^ test_name[index]) * 32'h01000193;
    seed = name_hash;
    void'($value$plusargs("seed=%d", seed));
    setup_random = {seed, ~seed} | 64'h1;
    for (int index = 0; index < 8; index++)
      void'(next_random(setup_random));
    idle_random = {next_random(setup_random), next_random(setup_random)} | 64'h1;
    ready_random = {next_random(setup_random), next_random(setup_random)} | 64'h1;
    pt_random = {next_random(setup_random), next_random(setup_random)} | 64'h1;

    hi_phase_ns = random_ns(2.0, 2.0 + hi_period_ns);
    lo_phase_ns = random_ns(2.0, 2.0 + lo_period_ns);
    scan_phase_ns = random_ns(2.0, 2.0 + scan_period_ns);
    sys_phase_ns = random_ns(2.0, 2.0 + sys_period_ns);
    input_delay_ns = random_ns(1.5, 5.0);
    ready_delay_ns = random_ns(1.5, 8.5);
    pt_delay_ns = random_ns(0.5, 7.5);
    note($sformatf("test %s seed %0d clk_hi %0.3f ns, phases hi %0.3f lo %0.3f sys %0.3f ns, input delay %0.3f ns",
                   test_name, seed, hi_period_ns, hi_phase_ns, lo_phase_ns, sys_phase_ns, input_delay_ns));
  endtask

  task automatic read_case();
    string stim_file;
    string expect_file;
    int items;
    for (int index = 0; index < STIM_DEPTH; index++)
      stim[index] = STIM_UNREAD;
    for (int index = 0; index < EXPECT_DEPTH; index++)
      expect_words[index] = EXPECT_UNREAD;
    stim_file = {"tests/gated/cases/", test_name, ".stim.hex"};
    expect_file = {"tests/gated/cases/", test_name, ".expect.hex"};
    $readmemh(stim_file, stim);
    $readmemh(expect_file, expect_words);

    // Count the items and words up to their end lines
    items = 0;
    while (items < STIM_DEPTH && stim[items][127:120] != OP_STOP && stim[items] != STIM_UNREAD)
      items++;
    if (items == 0 || items == STIM_DEPTH || stim[items] == STIM_UNREAD) begin
      fail($sformatf("%s is missing, empty or has no end line", stim_file));
      stop_run();
    end
    while (expect_count < EXPECT_DEPTH && expect_words[expect_count] != EXPECT_END
           && expect_words[expect_count] != EXPECT_UNREAD)
      expect_count++;
    if (expect_count == EXPECT_DEPTH || expect_words[expect_count] == EXPECT_UNREAD) begin
      fail($sformatf("%s is missing or has no end line", expect_file));
      stop_run();
    end
    note($sformatf("case %s: %0d items, %0d expected readout words", test_name, items, expect_count));
  endtask

  // Clocks
  initial begin : hi_clock
    real edge_time;
    wait (setup_done);
    edge_time = hi_phase_ns;
    forever begin
      #(edge_time - $realtime);
      clk_hi = ~clk_hi;
      edge_time += hi_period_ns / 2.0;
    end
  end

  initial begin : lo_clock
    real edge_time;
    wait (setup_done);
    edge_time = lo_phase_ns;
    forever begin
      #(edge_time - $realtime);
      clk_lo = ~clk_lo;
      edge_time += lo_period_ns / 2.0;
    end
  end

  initial begin : scan_clock
    real edge_time;
    wait (setup_done);
    edge_time = scan_phase_ns;
    forever begin
      #(edge_time - $realtime);
      scan_clk = ~scan_clk;
      edge_time += scan_period_ns / 2.0;
    end
  end

  initial begin : sys_clock
    real edge_time;
    wait (setup_done);
    edge_time = sys_phase_ns;
    forever begin
      #(edge_time - $realtime);
      clk_sys = ~clk_sys;
      edge_time += sys_period_ns / 2.0;
    end
  end

  // Watchdog
  initial begin
    wait (setup_done);
    #(run_limit_ns);
    fail($sformatf("watchdog: the run passed %0.0f us at item %0d", run_limit_ns / 1000.0, current_item));
    stop_run();
  end

  task automatic check_wait(input real start, input string what);
    if ($realtime - start > wait_limit_ns) begin
      fail($sformatf("watchdog: item %0d (%s) waited over %0.0f us with %0d words taken", current_item, what,
                     wait_limit_ns / 1000.0, words_taken));
      stop_run();
    end
  endtask

  // Keep reset edges 0.1 ns or more away from every functional clock edge
  function automatic real edge_distance(input real phase, input real period);
    real position;
    position = ($realtime - phase) / (period / 2.0);
    position = position - $floor(position);
    return (position < 0.5 ? position : 1.0 - position) * period / 2.0;
  endfunction

  task automatic clear_of_edges();
    while (edge_distance(hi_phase_ns, hi_period_ns) < EDGE_GUARD_NS
           || edge_distance(lo_phase_ns, lo_period_ns) < EDGE_GUARD_NS
           || edge_distance(sys_phase_ns, sys_period_ns) < EDGE_GUARD_NS)
      #(2.0 * EDGE_GUARD_NS);
  endtask

  // Sample slots
  // A slot starts the input delay after a rising edge of the leg that
  // rate_ack names, idle, and an item may give it a word while it is free.
  task automatic next_slot();
    if (rate_ack === 1'b1)
      @(posedge clk_lo);
    else
      @(posedge clk_hi);
    #(input_delay_ns);
    smp_valid = 1'b0;
    smp_data = {next_random(idle_random), next_random(idle_random), next_random(idle_random)};
    slot_free = 1'b1;
  endtask

  function automatic bit stream_open();
    return core_ready === 1'b1 && rate_ack === rate_sel && core_rst_n;
  endfunction

  task automatic wait_for_open(input string what);
    real start;
    start = $realtime;
    forever begin
      if (!slot_free)
        next_slot();
      if (stream_open())
        return;
      slot_free = 1'b0;
      check_wait(start, what);
    end
  endtask

  task automatic wait_for_ready(input string what);
    real start;
    start = $realtime;
    forever begin
      if (!slot_free)
        next_slot();
      if (core_ready === 1'b1)
        return;
      slot_free = 1'b0;
      check_wait(start, what);
    end
  endtask

  // Let the last word reach its capturing edge
  task automatic finish_word();
    if (!slot_free && smp_valid)
      next_slot();
    slot_free = 1'b0;
  endtask

  task automatic do_word(input logic [81:0] data);
    wait_for_open("WORD");
    smp_valid = 1'b1;
    smp_data = data;
    slot_free = 1'b0;
    words_offered++;
  endtask

  task automatic do_idle(input int cycles);
    for (int cycle = 0; cycle < cycles; cycle++) begin
      if (!slot_free)
        next_slot();
      slot_free = 1'b0;
    end
  endtask

  // Resets
  task automatic do_core_reset(input real length_ns, input bit with_sys);
    finish_word();
    clear_of_edges();
    core_rst_n = 1'b0;
    if (with_sys)
      sys_rst_n = 1'b0;
    #(length_ns);
    clear_of_edges();
    core_rst_n = 1'b1;
    if (with_sys)
      sys_rst_n = 1'b1;
    wait_for_ready("CORE_RESET");
    note($sformatf("core_ready high again after %0.0f ns of reset", length_ns));
  endtask

  task automatic do_sys_reset(input real length_ns);
    finish_word();
    clear_of_edges();
    sys_rst_n = 1'b0;
    #(length_ns);
    clear_of_edges();
    sys_rst_n = 1'b1;
  endtask

  // Host waits
  task automatic wait_words(input int target);
    real start;
    finish_word();
    if (words_taken > target)
      fail($sformatf("WAIT_WORDS %0d: %0d words were already taken", target, words_taken));
    word_limit = target;
    word_limit_on = 1'b1;
    start = $realtime;
    while (words_taken < target) begin
      @(posedge clk_sys);
      check_wait(start, "WAIT_WORDS");
    end
  endtask

  task automatic wait_readouts(input int target);
    real start;
    finish_word();
    start = $realtime;
    while (readouts_done < target) begin
      @(posedge clk_sys);
      check_wait(start, "WAIT_READOUTS");
    end
  endtask

  task automatic end_case();
    real start;
    finish_word();
    ready_mode = 0;
    word_limit_on = 1'b0;
    start = $realtime;
    while (words_taken < expect_count) begin
      @(posedge clk_sys);
      check_wait(start, "END");
    end

    // Look for extra words
    #2000.0;
    if (words_taken != expect_count)
      fail($sformatf("%0d words taken, %0d expected", words_taken, expect_count));
    if (!header_next)
      fail("the last readout did not end with rd_last");
    note($sformatf("end: %0d words taken in %0d readouts, %0d words offered", words_taken, readouts_done,
                   words_offered));
    if (error_count != 0) begin
      stop_run();
    end else begin
      finished = 1'b1;
      $display("BENCH PASS");
      $finish;
    end
  endtask

  // Main sequence
  initial begin : stimulus
    logic [127:0] item;
    logic [7:0] op;
    logic [31:0] arg;

    read_settings();
    read_case();
    setup_done = 1'b1;

    // Apply the power-on reset just after time 0, so that it makes an edge
    #1.0;
    core_rst_n = 1'b0;
    sys_rst_n = 1'b0;
    checks_on = 1'b1;
    #(START_RESET_NS + random_ns(0.0, 200.0));
    clear_of_edges();
    sys_rst_n = 1'b1;
    #(random_ns(0.0, 100.0));
    clear_of_edges();
    core_rst_n = 1'b1;
    ready_enabled = 1'b1;
    do_idle(START_IDLE_CYCLES);
    wait_for_ready("power-on reset");
    started = 1'b1;
    note("core_ready high after the power-on reset");

    for (int index = 0; !finished; index++) begin
      current_item = index;
      item = stim[index];
      op = item[127:120];
      arg = item[119:88];
      if (op != OP_WORD && op != OP_IDLE)
        note($sformatf("item %0d op 0x%02h %0d (%0d words offered, %0d taken)", index, op, arg, words_offered,
                       words_taken));
      case (op)
        OP_WORD: do_word(item[81:0]);
        OP_IDLE: do_idle(arg);
        OP_RATE: begin
          wait_for_open("RATE");
          switch_excused = 1'b0;
          if (arg[0] !== rate_ack) begin
            switch_watch = 1'b1;
            switch_dropped = 1'b0;
            switch_stopping = 1'b0;
          end
          rate_sel = arg[0];
        end
        OP_SETTLE: wait_for_open("SETTLE");
        OP_CORE_RESET: do_core_reset(real'(arg), 1'b0);
        OP_BOTH_RESET: do_core_reset(real'(arg), 1'b1);
        OP_SYS_RESET: do_sys_reset(real'(arg));
        OP_READY: begin
          ready_mode = arg;
          word_limit_on = 1'b0;
        end
        OP_WAIT_WORDS: wait_words(arg);
        OP_WAIT_READOUTS: wait_readouts(arg);
        OP_WAIT_NS: begin
          finish_word();
          #(real'(arg));
        end
        OP_MARK_START: open_window(arg);
        OP_MARK_END: close_window();
        OP_END: end_case();
        default: begin
          fail($sformatf("item %0d has op 0x%02h, which this bench does not take", index, op));
          stop_run();
        end
      endcase
    end
  end

  // Front-end rule 3 at the capturing edge, and the idle count of a switch
  function automatic void check_offer();
    if (smp_valid && !(core_ready === 1'b1 && rate_ack === rate_sel && core_rst_n))
      fail("front-end rule 3: a word was sent while core_ready was low or rate_ack differed from rate_sel");
    idle_edges = smp_valid ? 0 : idle_edges + 1;

    // Start the clear's count at the frame start that serves it
    if (smp_valid && window_kind == WINDOW_CLEAR && !window_started && !smp_data[81] && smp_data[80]) begin
      window_started = 1'b1;
      window_start_time = $realtime;
      window_start_edge = core_edges;
      note("clear window: the run start's frame start is taken, cycle 0 of the clear's count");
    end
  endfunction

  // Count clk_core edges from the source clocks
  // From the 64th edge after core_ready falls until rate_ack changes,
  // clk_core may run on either leg, so the edges of both count there and
  // the count stays an upper bound.
  function automatic void source_edge(input bit named);
    if (named || switch_stopping) begin
      core_edges++;
      if (window_kind == WINDOW_CLEAR && window_started && core_edges - window_start_edge == CLEAR_FIRST_CYCLE)
        window_first_time = $realtime;
      if (window_kind == WINDOW_CLEAR && window_started && core_edges - window_start_edge == CLEAR_LAST_CYCLE)
        window_last_time = $realtime;
    end
    if (!named)
      return;
    check_offer();

    // The controller changes the select 64 edges after core_ready falls at the earliest
    if (switch_dropped && !switch_stopping && $realtime > switch_fall_time) begin
      switch_run_edges++;
      if (switch_run_edges == SWITCH_IDLE_CYCLES) begin
        switch_stopping = 1'b1;
        switch_run_time = $realtime;
        switch_run_edge = core_edges;
        switch_run_words = words_taken;
      end
    end
  endfunction

  always @(posedge clk_hi) begin
    if (checks_on)
      source_edge(rate_ack !== 1'b1);
  end

  always @(posedge clk_lo) begin
    if (checks_on)
      source_edge(rate_ack === 1'b1);
  end

  always @(negedge core_ready) begin
    if (switch_watch && !switch_dropped && core_rst_n) begin
      switch_dropped = 1'b1;
      switch_fall_time = $realtime;
      switch_run_edges = 0;
    end
  end

  // Switch only after the drain
  always @(rate_ack) begin
    if (started && core_rst_n && !switch_excused) begin
      if (idle_edges < SWITCH_IDLE_CYCLES)
        fail($sformatf("rate_ack changed %0d source-clock cycles after the last word", idle_edges));
      note($sformatf("rate_ack is %0b after %0d idle cycles", rate_ack, idle_edges));
    end
    if (started && core_rst_n && switch_watch)
      end_switch();
  end

  // core_ready falls with the core reset
  always @(negedge core_rst_n) begin
    switch_excused = 1'b1;
    core_reset_time = $realtime;
    switch_watch = 1'b0;
    switch_dropped = 1'b0;
    switch_stopping = 1'b0;
  end

  always @(posedge clk_hi) begin
    if (started && !core_rst_n && $realtime - core_reset_time > 1.0 && core_ready !== 1'b0)
      fail("core_ready is high while core_rst_n is asserted");
  end

  // Place each switch's stop of clk_core against the open window
  // clk_core runs up to the 64th edge after core_ready fell and again
  // before rate_ack changes, so it stopped between the two.
  function automatic void end_switch();
    longint first_cycle;
    longint last_cycle;
    switch_watch = 1'b0;
    switch_stopping = 1'b0;
    if (!switch_dropped || switch_run_edges < SWITCH_IDLE_CYCLES) begin
      fail($sformatf("rate_ack changed %0d edges after core_ready fell", switch_run_edges));
      return;
    end
    note($sformatf("rate switch to %s: core_ready fell at %0.3f us, clk_core stopped within %0.3f to %0.3f us",
                   rate_ack ? "clk_lo" : "clk_hi", switch_fall_time / 1000.0, switch_run_time / 1000.0,
                   $realtime / 1000.0));
    case (window_kind)
      WINDOW_CLEAR: begin
        first_cycle = switch_run_edge - window_start_edge;
        last_cycle = core_edges - window_start_edge;
        if (!window_started) begin
          fail("a rate switch came before the frame start of the clear's run start");
        end else if (first_cycle < CLEAR_FIRST_CYCLE || last_cycle > CLEAR_LAST_CYCLE) begin
          fail($sformatf("the clk_core stop lies within cycles %0d to %0d of the clear's count, not inside %0d to %0d",
                         first_cycle, last_cycle, CLEAR_FIRST_CYCLE, CLEAR_LAST_CYCLE));
        end else begin
          note($sformatf("rate switch inside the clear: clk_core stopped within cycles %0d to %0d of %0d to %0d",
                         first_cycle, last_cycle, CLEAR_FIRST_CYCLE, CLEAR_LAST_CYCLE));
          record_stop();
        end
      end
      WINDOW_READOUT: begin
        if (!window_started || switch_run_time <= window_start_time) begin
          fail("a rate switch began before the readout's header was taken");
        end else if (window_ended) begin
          fail($sformatf("a rate switch came after readout %0d ended", window_readout));
        end else begin
          note($sformatf("rate switch inside readout %0d: clk_core stopped %0.3f us after its header, %0d to %0d taken",
                         window_readout, (switch_run_time - window_start_time) / 1000.0,
                         switch_run_words - window_start_words, words_taken - window_start_words));
          window_tail_words = words_taken - window_start_words;
          record_stop();
        end
      end
      default: ;
    endcase
  endfunction

  function automatic void record_stop();
    if (window_switches == 0)
      window_stop_first = switch_run_time;
    window_stop_last = $realtime;
    window_switches++;
  endfunction

  task automatic open_window(input int kind);
    finish_word();
    if (kind != WINDOW_CLEAR && kind != WINDOW_READOUT) begin
      fail($sformatf("MARK_START %0d names no window", kind));
      stop_run();
    end
    if (window_kind != WINDOW_NONE)
      fail("MARK_START inside an open window");
    window_kind = kind;
    window_started = 1'b0;
    window_ended = 1'b0;
    window_first_time = 0.0;
    window_last_time = 0.0;
    window_switches = 0;
    window_tail_words = 0;
  endtask

  // Judge the window and print where its switches fell
  task automatic close_window();
    int left;
    finish_word();
    if (switch_watch)
      fail("MARK_END with a rate switch under way");
    if (window_kind == WINDOW_CLEAR) begin
      if (!window_started || window_last_time == 0.0) begin
        fail($sformatf("MARK_END before cycle %0d of the clear's count", CLEAR_LAST_CYCLE));
      end else if (window_switches == 0) begin
        fail("no rate switch fell inside the clear");
      end else begin
        note($sformatf("clear window: frame start at %0.3f us, the clear runs from %0.3f to %0.3f us at least",
                       window_start_time / 1000.0, window_first_time / 1000.0, window_last_time / 1000.0));
        note($sformatf("clear window: %0d switch stopped clk_core within %0.3f to %0.3f us", window_switches,
                       window_stop_first / 1000.0, window_stop_last / 1000.0));
      end
    end else if (window_kind == WINDOW_READOUT) begin
      left = window_words - window_tail_words;
      if (!window_started || !window_ended) begin
        fail("MARK_END before the readout's last word was taken");
      end else if (window_switches == 0) begin
        fail($sformatf("no rate switch fell inside readout %0d", window_readout));
      end else if (left <= READOUT_TAIL_WORDS) begin
        fail($sformatf("readout %0d had only %0d words left when its last switch ended", window_readout, left));
      end else begin
        note($sformatf("readout window: readout %0d of %0d words from %0.3f us (header) to %0.3f us (last word)",
                       window_readout, window_words, window_start_time / 1000.0, window_end_time / 1000.0));
        note($sformatf("readout window: %0d switches stopped clk_core within %0.3f to %0.3f us, %0d words left",
                       window_switches, window_stop_first / 1000.0, window_stop_last / 1000.0, left));
      end
    end else begin
      fail("MARK_END without MARK_START");
    end
    window_kind = WINDOW_NONE;
  endtask

  // Host ready
  function automatic bit host_ready();
    if (!ready_enabled || (word_limit_on && words_taken >= word_limit))
      return 1'b0;
    case (ready_mode)
      0: return 1'b1;
      2: return next_random(ready_random) % 2 == 0;
      3: return next_random(ready_random) % 10 == 0;
      default: return 1'b0;
    endcase
  endfunction

  always @(posedge clk_sys) begin
    #(ready_delay_ns);
    rd_ready = host_ready();
  end

  always @(posedge clk_sys) begin
    #(pt_delay_ns);
    pt_in = {next_random(pt_random), next_random(pt_random), next_random(pt_random)};
  end

  // Readout words
  task automatic take_word();
    logic [64:0] wanted;
    string place;
    place = header_next ? "header" : "point";
    if (words_taken >= expect_count) begin
      fail($sformatf("extra readout word %0d: last %0b data %016h", words_taken, rd_last, rd_data));
    end else begin
      wanted = expect_words[words_taken][64:0];
      if ({rd_last, rd_data} !== wanted)
        fail($sformatf("word %0d (%s): expected last %0b data %016h, got last %0b data %016h", words_taken, place,
                       wanted[64], wanted[63:0], rd_last, rd_data));
    end
    if (header_next)
      note($sformatf("readout header at word %0d: points %0d frames %0d", words_taken, rd_data[11:0],
                     rd_data[24:12]));

    // Open a readout window at its header
    if (header_next && window_kind == WINDOW_READOUT && !window_started) begin
      window_started = 1'b1;
      window_start_time = $realtime;
      window_start_words = words_taken;
      window_readout = readouts_done + 1;
    end
    header_next = rd_last;
    words_taken++;
    if (rd_last) begin
      readouts_done++;
      note($sformatf("readout %0d done at word %0d", readouts_done, words_taken));
      if (window_kind == WINDOW_READOUT && window_started && !window_ended) begin
        window_ended = 1'b1;
        window_end_time = $realtime;
        window_words = words_taken - window_start_words;
      end
    end
  endtask

  // A reset restarts the readout from its header
  always @(negedge sys_rst_n or negedge core_rst_n) begin
    reset_since_edge = 1'b1;
    if (checks_on && !header_next) begin
      header_next = 1'b1;
      note($sformatf("readout cut after word %0d", words_taken));
    end
  end

  // Readout port and pass-through
  always @(posedge clk_sys) begin
    if (checks_on) begin
      bit excused;
      sys_low_edges = sys_rst_n ? 0 : sys_low_edges + 1;
      core_low_edges = core_rst_n ? 0 : core_low_edges + 1;
      core_release_edges = core_rst_n ? core_release_edges + 1 : 0;
      if (sys_low_edges >= SYS_CLEAR_EDGES && rd_valid !== 1'b0)
        fail("rd_valid is high while sys_rst_n is asserted");
      if (core_low_edges >= CORE_CLEAR_EDGES && rd_valid !== 1'b0)
        fail("rd_valid is high while core_rst_n is asserted");

      // Hold each word until it is taken
      excused = reset_since_edge || !sys_rst_n || !core_rst_n || core_release_edges < CORE_CLEAR_EDGES;
      if (hold_pending && !excused && (rd_valid !== 1'b1 || {rd_last, rd_data} !== hold_word))
        fail($sformatf("rd_valid, rd_data or rd_last changed before the transfer of word %0d", words_taken));
      hold_pending = rd_valid === 1'b1 && rd_ready !== 1'b1;
      hold_word = {rd_last, rd_data};
      reset_since_edge = 1'b0;
      if (rd_valid === 1'b1 && rd_ready === 1'b1)
        take_word();

      // pt_out follows pt_in by two edges from the sixth edge after the sys reset
      if (!sys_rst_n) begin
        if (sys_low_edges >= SYS_CLEAR_EDGES && pt_out !== '0)
          fail($sformatf("pt_out is %018h while sys_rst_n is asserted", pt_out));
        pt_tracking = 1'b0;
        sys_release_edges = 0;
      end else begin
        sys_release_edges++;
        if (pt_tracking || sys_release_edges >= PT_FOLLOW_EDGE) begin
          if (pt_out !== pt_history[1])
            fail($sformatf("pt_out is %018h, pt_in two edges earlier was %018h", pt_out, pt_history[1]));
          pt_tracking = 1'b1;
        end else if (pt_out !== '0) begin
          fail($sformatf("pt_out is %018h at edge %0d after the sys reset release", pt_out, sys_release_edges));
        end
      end
    end
    pt_history[1] = pt_history[0];
    pt_history[0] = pt_in;
  end

endmodule
