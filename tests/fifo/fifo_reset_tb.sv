// Readout FIFO reset test

`timescale 1ns / 1ps

module fifo_reset_tb;

  localparam int DEPTH = 8;
  localparam int READOUT_WORDS = 11;
  localparam int STREAM_WORDS = 16;
  localparam int RATE_WORDS = 64;
  localparam realtime SYS_PERIOD = 20.0;
  localparam realtime RESET_LENGTH = 400.0;
  localparam int WAIT_LIMIT = 2000;

  logic        core_clk = 1'b0;
  logic        sys_clk = 1'b0;
  logic        core_rst_n = 1'b0;
  logic        sys_rst_n = 1'b0;
  logic        push = 1'b0;
  logic [63:0] push_data = '0;
  logic        push_last = 1'b0;
  logic [3:0]  free;
  logic        reader_active;
  logic        last_taken;
  logic        rd_valid;
  logic [63:0] rd_data;
  logic        rd_last;
  logic        rd_ready = 1'b0;

  pca_async_fifo dut (
    .test_mode    (1'b0),
    .scan_en      (1'b0),
    .core_clk     (core_clk),
    .core_rst_n   (core_rst_n),
    .push         (push),
    .push_data    (push_data),
    .push_last    (push_last),
    .free         (free),
    .reader_active(reader_active),
    .last_taken   (last_taken),
    .sys_clk      (sys_clk),
    .sys_rst_n    (sys_rst_n),
    .rd_valid     (rd_valid),
    .rd_data      (rd_data),
    .rd_last      (rd_last),
    .rd_ready     (rd_ready)
  );

  // Clocks
  // The 1 ps grid splits clk_core into phases of 5,556 and 5,555 ps, so
  // that its period stays 11.111 ns.
  always begin
    #5.556 core_clk = 1'b1;
    #5.555 core_clk = 1'b0;
  end

  always #(SYS_PERIOD / 2) sys_clk = !sys_clk;

  realtime core_rise = 0.0;
  realtime sys_rise = 0.0;

  always @(posedge core_clk) core_rise = $realtime;
  always @(posedge sys_clk) sys_rise = $realtime;

  // Late resets at the other side's watchers
  // The first stage of each watcher samples its reset skew ns late, while
  // the FIFO's own registers take it at once. The force is put on that
  // stage rather than on the watcher's d input, because the simulator
  // merges the port with the reset net and would delay the whole net.
  realtime skew = 0.0;
  logic    core_rst_late = 1'b0;
  logic    sys_rst_late = 1'b0;
  logic    core_watch_first;
  logic    sys_watch_first;

  always @(core_rst_n) core_rst_late <= #(skew) core_rst_n;
  always @(sys_rst_n) sys_rst_late <= #(skew) sys_rst_n;

  always @(posedge sys_clk or negedge sys_rst_n) begin
    if (!sys_rst_n) begin
      core_watch_first <= 1'b0;
    end else begin
      core_watch_first <= core_rst_late;
    end
  end

  always @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      sys_watch_first <= 1'b0;
    end else begin
      sys_watch_first <= sys_rst_late;
    end
  end

  initial begin
    force dut.u_writer_sync.stage_q[0] = core_watch_first;
    force dut.u_reader_sync.stage_q[0] = sys_watch_first;
  end

  // Words
  function automatic logic [63:0] word_of(input int readout, input int index);
    return {8'ha5, 24'(readout), 16'h0000, 16'(index)};
  endfunction

  function automatic string word_name(input logic [63:0] word);
    if ($isunknown(word) || word[63:56] != 8'ha5) begin
      return $sformatf("the unknown word %h", word);
    end
    return $sformatf("word %0d of readout %0d", word[15:0], word[55:32]);
  endfunction

  // Host
  int     expect_readout;
  int     expect_index;
  int     expect_count;
  int     point_taken;
  int     taken_after_reset;
  int     strays;
  string  first_stray;
  logic   reset_applied = 1'b0;
  longint sys_cycle = 0;
  longint first_transfer_cycle;
  longint last_transfer_cycle;

  always @(posedge sys_clk) begin
    sys_cycle++;
    if (sys_rst_n && rd_valid && rd_ready) begin
      point_taken++;
      if (reset_applied) begin
        taken_after_reset++;
      end
      if (expect_index < expect_count && rd_data === word_of(expect_readout, expect_index)
          && rd_last === (expect_index == expect_count - 1)) begin
        if (expect_index == 0) begin
          first_transfer_cycle = sys_cycle;
        end
        last_transfer_cycle = sys_cycle;
        expect_index++;
      end else begin
        if (strays == 0) begin
          if (expect_index < expect_count) begin
            first_stray = $sformatf("took %s (rd_last %b) where word %0d of readout %0d was due",
                                    word_name(rd_data), rd_last, expect_index, expect_readout);
          end else begin
            first_stray = $sformatf("took %s (rd_last %b) after the last word of readout %0d",
                                    word_name(rd_data), rd_last, expect_readout);
          end
        end
        strays++;
      end
    end
  end

  // Core side
  // A push is decided at the falling edge of clk_core from that cycle's
  // free count and taken at the next rising edge. In the window after a
  // sys reset, free must never exceed the room left by the words written
  // and the words that had left the storage before the reset.
  int    pushed;
  int    loaded_at_reset;
  logic  free_window = 1'b0;
  int    free_faults;
  int    free_checks;
  string first_free_fault;
  int    free_over_eight = 0;

  always @(posedge core_clk) begin
    if (core_rst_n && ($isunknown(free) || free > 4'd8)) begin
      free_over_eight++;
    end
    if (free_window) begin
      if (!reader_active) begin
        free_window <= 1'b0;
      end
      free_checks++;
      if ($isunknown(free) || int'(free) > DEPTH - (pushed - loaded_at_reset)) begin
        if (free_faults == 0) begin
          first_free_fault = $sformatf("free %0d with %0d words written and %0d read before the reset",
                                       free, pushed, loaded_at_reset);
        end
        free_faults++;
      end
    end
    if (core_rst_n && push && free != 4'd0) begin
      pushed++;
    end
  end

  // Push a readout, and stop when either reset is seen
  task automatic push_readout(input int readout, input int count, input int gap);
    int index = 0;
    int idle = gap;
    while (index < count) begin
      @(negedge core_clk);
      if (!core_rst_n || !reader_active) begin
        break;
      end
      if (free != 4'd0 && idle >= gap) begin
        push = 1'b1;
        push_data = word_of(readout, index);
        push_last = (index == count - 1);
        index++;
        idle = 0;
      end else begin
        push = 1'b0;
        idle++;
      end
    end
    @(negedge core_clk);
    push = 1'b0;
    push_last = 1'b0;
  endtask

  // Start a sweep point on an empty FIFO
  int next_readout = 1;

  task automatic begin_point(input int count);
    @(negedge core_clk);
    expect_readout = next_readout;
    expect_index = 0;
    expect_count = count;
    point_taken = 0;
    taken_after_reset = 0;
    strays = 0;
    pushed = 0;
    free_faults = 0;
    reset_applied = 1'b0;
    rd_ready = 1'b1;
    next_readout++;
  endtask

  int timeouts = 0;

  task automatic wait_taken(input int words, input string what);
    int cycles = 0;
    while (point_taken < words && cycles < WAIT_LIMIT) begin
      @(posedge sys_clk);
      cycles++;
    end
    if (point_taken < words) begin
      $display("ERROR fifo %s: %0d of %0d words taken after %0d clk_sys cycles", what, point_taken, words, cycles);
      timeouts++;
    end
  endtask

  // Wait until both sides are out of reset and the FIFO is empty
  task automatic wait_ready(input string what);
    int cycles = 0;
    while (!(core_rst_n && reader_active && free == 4'd8 && !rd_valid) && cycles < WAIT_LIMIT) begin
      @(posedge core_clk);
      cycles++;
    end
    if (cycles == WAIT_LIMIT) begin
      $display("ERROR fifo %s: the FIFO was not ready after %0d clk_core cycles", what, cycles);
      timeouts++;
    end
    repeat (6) @(posedge sys_clk);
  endtask

  // Release a reset as its synchronizer does, just after a clock edge
  task automatic release_core();
    @(posedge core_clk);
    #1 core_rst_n = 1'b1;
  endtask

  task automatic release_sys();
    @(posedge sys_clk);
    #1 sys_rst_n = 1'b1;
  endtask

  // Assert the core reset and note its phase against clk_core
  int core_bins[12];

  task automatic assert_core_reset();
    core_bins[int'($floor($realtime - core_rise)) % 12]++;
    reset_applied = 1'b1;
    core_rst_n = 1'b0;
  endtask

  function automatic int bins_hit(input int counts[]);
    int hit = 0;
    foreach (counts[i]) begin
      hit += int'(counts[i] != 0);
    end
    return hit;
  endfunction

  // Sweep settings
  // Each reset is held for the interface's minimum. The skew runs up to
  // just under one period of the watching clock, which is what one extra
  // stage on the pointer copies covers.
  real core_skew_max = 19.0;
  real sys_skew_max = 11.0;
  int  failed_cases = 0;

  // Core reset after a finished readout
  task automatic core_idle_case();
    int points = 0;
    int taken = 0;
    int failed = 0;
    realtime phase;
    core_bins = '{default: 0};
    for (int step = 0; step <= int'($floor(core_skew_max)); step++) begin
      skew = step;
      $display("fifo: core reset after a finished readout, skew %.1f ns", skew);
      for (int slot = 0; slot < 20; slot++) begin
        phase = 0.5 + slot * SYS_PERIOD / 20;
        begin_point(READOUT_WORDS);
        push_readout(expect_readout, READOUT_WORDS, 0);
        wait_taken(READOUT_WORDS, "core idle");
        repeat (6) @(posedge sys_clk);
        if (rd_valid || free != 4'd8 || expect_index != READOUT_WORDS) begin
          $display("ERROR fifo core idle: not idle before the reset (rd_valid %b, free %0d, %0d words in order)",
                   rd_valid, free, expect_index);
          timeouts++;
        end

        @(posedge sys_clk);
        #(phase);
        assert_core_reset();
        #(RESET_LENGTH);
        release_core();
        wait_ready("core idle");

        points++;
        taken += point_taken;
        if (strays != 0) begin
          failed++;
          $display("ERROR fifo core idle: skew %.1f ns, reset %.1f ns after clk_sys rose: %s", skew, phase, first_stray);
        end
      end
    end
    if (points != 0 && failed == 0) begin
      $display("PASS fifo core idle: %0d sweep points, %0d of 12 clk_core phase bins, %0d words taken, none after a finished readout",
               points, bins_hit(core_bins), taken);
    end else begin
      $display("FAIL fifo core idle: %0d of %0d sweep points took a word after the finished readout, %0d words taken",
               failed, points, taken);
      failed_cases++;
    end
  endtask

  // Core reset in the middle of a readout
  // Pushes every third clk_core cycle keep the FIFO nearly empty, so a
  // cleared pointer copy would load a word that was already sent.
  task automatic core_readout_case();
    int points = 0;
    int taken = 0;
    int after = 0;
    int failed = 0;
    realtime phase;
    core_bins = '{default: 0};
    for (int step = 0; step <= int'($floor(core_skew_max)); step++) begin
      skew = step;
      $display("fifo: core reset in mid-readout, skew %.1f ns", skew);
      for (int gap = 0; gap <= 2; gap += 2) begin
        for (int words = 1; words < READOUT_WORDS - 1; words += 2) begin
          for (int slot = 0; slot < 8; slot++) begin
            phase = 0.5 + slot * SYS_PERIOD / 8;
            begin_point(READOUT_WORDS);
            fork
              push_readout(expect_readout, READOUT_WORDS, gap);
              begin
                wait_taken(words, "core readout");
                @(posedge sys_clk);
                #(phase);
                assert_core_reset();
              end
            join
            #(RESET_LENGTH);
            release_core();
            wait_ready("core readout");

            points++;
            taken += point_taken;
            after += taken_after_reset;
            if (strays != 0) begin
              failed++;
              $display("ERROR fifo core readout: skew %.1f ns, gap %0d, reset with %0d words taken, %.1f ns after clk_sys rose: %s",
                       skew, gap, words, phase, first_stray);
            end
          end
        end
      end
    end
    if (points != 0 && failed == 0) begin
      $display("PASS fifo core readout: %0d sweep points, %0d of 12 clk_core phase bins, %0d words taken, %0d of them after the reset, all in order",
               points, bins_hit(core_bins), taken, after);
    end else begin
      $display("FAIL fifo core readout: %0d of %0d sweep points took a word out of order, %0d words taken",
               failed, points, taken);
      failed_cases++;
    end
  endtask

  // Sys reset with words in the FIFO and the core side pushing
  task automatic sys_case();
    int points = 0;
    int taken = 0;
    int checks = 0;
    int failed = 0;
    int sys_bins[20] = '{default: 0};
    int written_counts[4] = '{6, 9, 11, 13};
    realtime phase;
    for (int step = 0; step <= int'($floor(sys_skew_max)); step++) begin
      skew = step;
      $display("fifo: sys reset with the core side pushing, skew %.1f ns", skew);
      foreach (written_counts[index]) begin
        for (int slot = 0; slot < 11; slot++) begin
          phase = 0.5 + slot;
          begin_point(STREAM_WORDS);
          fork
            push_readout(expect_readout, STREAM_WORDS, 0);
            begin
              int cycles = 0;
              while (pushed < written_counts[index] && cycles < WAIT_LIMIT) begin
                @(posedge core_clk);
                cycles++;
              end
              if (pushed < written_counts[index]) begin
                $display("ERROR fifo sys: %0d of %0d words written after %0d clk_core cycles", pushed,
                         written_counts[index], cycles);
                timeouts++;
              end
              #(phase);

              // Step off a clk_sys edge, so that the words read are counted
              if ($realtime - sys_rise < 0.01 || $realtime - sys_rise > SYS_PERIOD - 0.01) begin
                #0.1;
              end
              sys_bins[int'($floor($realtime - sys_rise)) % 20]++;
              loaded_at_reset = point_taken + int'(rd_valid);
              free_checks = 0;
              free_window = 1'b1;
              reset_applied = 1'b1;
              sys_rst_n = 1'b0;
            end
          join
          #(RESET_LENGTH);
          release_sys();
          wait_ready("sys");
          free_window = 1'b0;

          points++;
          taken += point_taken;
          checks += free_checks;
          if (free_faults != 0 || strays != 0) begin
            failed++;
            $display("ERROR fifo sys: skew %.1f ns, reset after %0d words written, %.1f ns after clk_core rose: %s",
                     skew, written_counts[index], phase, free_faults != 0 ? first_free_fault : first_stray);
          end
        end
      end
    end
    if (points != 0 && failed == 0 && free_over_eight == 0) begin
      $display("PASS fifo sys: %0d sweep points, %0d of 20 clk_sys phase bins, %0d words taken, free within its bound at %0d clk_core edges",
               points, bins_hit(sys_bins), taken, checks);
    end else begin
      $display("FAIL fifo sys: %0d of %0d sweep points showed more room than the FIFO had, free above 8 at %0d clk_core edges of the run",
               failed, points, free_over_eight);
      failed_cases++;
    end
  endtask

  // Readout rate with rd_ready held high
  task automatic rate_case();
    longint cycles;
    skew = 0.0;
    $display("fifo: readout rate over %0d words", RATE_WORDS);
    begin_point(RATE_WORDS);
    push_readout(expect_readout, RATE_WORDS, 0);
    wait_taken(RATE_WORDS, "rate");
    cycles = last_transfer_cycle - first_transfer_cycle + 1;
    if (strays == 0 && expect_index == RATE_WORDS && cycles == RATE_WORDS) begin
      $display("PASS fifo rate: %0d words in %0d clk_sys cycles from the first, %.3f words a cycle", RATE_WORDS, cycles,
               real'(RATE_WORDS) / cycles);
    end else begin
      $display("FAIL fifo rate: %0d words in order in %0d clk_sys cycles, where %0d are due", expect_index, cycles,
               RATE_WORDS);
      failed_cases++;
    end
  endtask

  initial begin
    void'($value$plusargs("core_skew_max_ns=%f", core_skew_max));
    void'($value$plusargs("sys_skew_max_ns=%f", sys_skew_max));

    // Reset both sides
    #(RESET_LENGTH);
    release_sys();
    release_core();
    wait_ready("start");

    rate_case();
    core_idle_case();
    core_readout_case();
    sys_case();

    if (timeouts != 0) begin
      $display("FAIL fifo: %0d waits timed out or found the FIFO in the wrong state", timeouts);
      failed_cases++;
    end
    if (failed_cases != 0) begin
      $fatal(1, "fifo: %0d cases failed", failed_cases);
    end
    $display("fifo: all cases passed");
    $finish;
  end

  // Bound the run
  initial begin
    #20ms;
    $fatal(1, "fifo: the run did not end within 20 ms");
  end

endmodule
