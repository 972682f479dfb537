// Readout pace test

`timescale 1ns / 1ps

module readout_pace_tb;

  localparam int POINTS = 2048;
  localparam int WORDS = POINTS + 1;
  localparam realtime RESET_LENGTH = 400.0;
  localparam int WAIT_LIMIT = 2000;

  logic        core_clk = 1'b0;
  logic        sys_clk = 1'b0;
  logic        core_rst_n = 1'b0;
  logic        sys_rst_n = 1'b0;
  logic        start = 1'b0;
  logic [63:0] header = '0;
  logic [10:0] last_index = '0;
  logic        done;
  logic        read;
  logic [10:0] read_index;
  logic [63:0] read_data;
  logic        reader_active;
  logic [3:0]  fifo_free;
  logic        last_taken;
  logic        push;
  logic [63:0] push_data;
  logic        push_last;
  logic        rd_valid;
  logic [63:0] rd_data;
  logic        rd_last;
  logic        rd_ready = 1'b0;

  pca_readout u_readout (
    .clk          (core_clk),
    .rst_n        (core_rst_n),
    .scan_en      (1'b0),
    .start        (start),
    .header       (header),
    .last_index   (last_index),
    .done         (done),
    .read         (read),
    .read_index   (read_index),
    .read_data    (read_data),
    .reader_active(reader_active),
    .fifo_free    (fifo_free),
    .last_taken   (last_taken),
    .push         (push),
    .push_data    (push_data),
    .push_last    (push_last)
  );

  pca_async_fifo u_async_fifo (
    .test_mode    (1'b0),
    .scan_en      (1'b0),
    .core_clk     (core_clk),
    .core_rst_n   (core_rst_n),
    .push         (push),
    .push_data    (push_data),
    .push_last    (push_last),
    .free         (fifo_free),
    .reader_active(reader_active),
    .last_taken   (last_taken),
    .sys_clk      (sys_clk),
    .sys_rst_n    (sys_rst_n),
    .rd_valid     (rd_valid),
    .rd_data      (rd_data),
    .rd_last      (rd_last),
    .rd_ready     (rd_ready)
  );

  // Words
  int readout = 0;

  function automatic logic [63:0] header_word(input int number);
    return {16'hc3c3, 16'(number), 21'h0, 11'(POINTS - 1)};
  endfunction

  function automatic logic [63:0] point_word(input int number, input int point);
    return {8'h5a, 8'(number), 16'(point), 32'(point * 32'h9e3779b9)};
  endfunction

  function automatic logic [63:0] word_of(input int number, input int index);
    return index == 0 ? header_word(number) : point_word(number, index - 1);
  endfunction

  // Sums memory
  // The address is taken at the edge that ends a cycle with read high, and
  // the word is registered beside the memory at the next edge, as in
  // pca_sram.
  logic [10:0] read_address;
  logic        read_pending = 1'b0;

  always @(posedge core_clk) begin
    read_pending <= read;
    if (read) begin
      read_address <= read_index;
    end
    if (read_pending) begin
      read_data <= point_word(readout, read_address);
    end
  end

  // Clocks
  // Each period is split on the 1 ps grid, and clk_sys first rises phase
  // ps after clk_core. A stopped clock finishes its period low.
  logic clocks_on = 1'b0;
  int   core_high_ps;
  int   core_low_ps;
  int   sys_high_ps;
  int   sys_low_ps;

  task automatic start_clocks(input int core_ps, input int sys_ps, input int phase_ps);
    core_high_ps = core_ps / 2;
    core_low_ps = core_ps - core_high_ps;
    sys_high_ps = sys_ps / 2;
    sys_low_ps = sys_ps - sys_high_ps;
    clocks_on = 1'b1;
    fork
      while (clocks_on) begin
        core_clk = 1'b1;
        #(core_high_ps / 1000.0);
        core_clk = 1'b0;
        #(core_low_ps / 1000.0);
      end
      begin
        #(phase_ps / 1000.0);
        while (clocks_on) begin
          sys_clk = 1'b1;
          #(sys_high_ps / 1000.0);
          sys_clk = 1'b0;
          #(sys_low_ps / 1000.0);
        end
      end
    join_none
  endtask

  task automatic stop_clocks();
    clocks_on = 1'b0;
    #100;
  endtask

  // Host
  // rd_ready stays high through the whole readout. Every clk_sys edge
  // between the header's transfer and the last word's transfer must
  // carry a word.
  string  case_name;
  real    phase_ns;
  logic   watching = 1'b0;
  int     taken;
  int     empty;
  int     wrong;
  int     after_last;

  always @(posedge sys_clk) begin
    if (watching && sys_rst_n) begin
      if (rd_valid === 1'b1 && rd_ready) begin
        if (taken >= WORDS) begin
          after_last++;
          $display("ERROR readout %s: phase %.3f ns, word %h taken after the last word", case_name, phase_ns, rd_data);
        end else if (rd_data !== word_of(readout, taken) || rd_last !== (taken == WORDS - 1)) begin
          wrong++;
          $display("ERROR readout %s: phase %.3f ns, word %0d is %h with rd_last %b, where %h with rd_last %b is due",
                   case_name, phase_ns, taken, rd_data, rd_last, word_of(readout, taken), taken == WORDS - 1);
        end
        taken++;
      end else if (taken > 0 && taken < WORDS) begin
        empty++;
        $display("ERROR readout %s: phase %.3f ns, rd_valid %b with rd_ready high before word %0d (point %0d)",
                 case_name, phase_ns, rd_valid, taken, taken - 1);
      end
    end
  end

  // Reset both sides and release them with the clocks running
  int timeouts = 0;

  task automatic restart(input int core_ps, input int sys_ps, input int phase_ps);
    int cycles = 0;
    core_rst_n = 1'b0;
    sys_rst_n = 1'b0;
    rd_ready = 1'b0;
    stop_clocks();
    start_clocks(core_ps, sys_ps, phase_ps);
    #(RESET_LENGTH);
    @(posedge sys_clk);
    #1 sys_rst_n = 1'b1;
    @(posedge core_clk);
    #1 core_rst_n = 1'b1;

    while (!(reader_active && fifo_free == 4'd8 && !rd_valid) && cycles < WAIT_LIMIT) begin
      @(posedge core_clk);
      cycles++;
    end
    if (cycles == WAIT_LIMIT) begin
      $display("ERROR readout %s: the FIFO was not ready %0d clk_core cycles after the resets", case_name, cycles);
      timeouts++;
    end
    repeat (4) @(posedge sys_clk);
  endtask

  // Run one readout and wait until the readout reports it done
  task automatic run_readout();
    int cycles = 0;
    readout++;
    taken = 0;
    empty = 0;
    wrong = 0;
    after_last = 0;
    watching = 1'b1;
    rd_ready = 1'b1;
    repeat (2) @(posedge sys_clk);

    @(negedge core_clk);
    start = 1'b1;
    header = header_word(readout);
    last_index = 11'(POINTS - 1);
    @(negedge core_clk);
    start = 1'b0;
    header = 'x;
    last_index = 'x;

    while (taken < WORDS && cycles < 4 * WORDS) begin
      @(posedge sys_clk);
      cycles++;
    end
    cycles = 0;
    while (done !== 1'b1 && cycles < WAIT_LIMIT) begin
      @(posedge core_clk);
      cycles++;
    end
    if (done !== 1'b1) begin
      $display("ERROR readout %s: phase %.3f ns, not done %0d clk_core cycles after the last transfer (%0d of %0d words taken)",
               case_name, phase_ns, cycles, taken, WORDS);
      timeouts++;
    end
    repeat (20) @(posedge sys_clk);
    watching = 1'b0;
    rd_ready = 1'b0;
  endtask

  // One case: a readout at each of phases starting phases, spread over one
  // clk_sys period
  int failed_cases = 0;

  task automatic run_case(input int core_ps, input int sys_ps, input int phases);
    int    words_in_order = 0;
    int    case_empty = 0;
    int    case_wrong = 0;
    int    case_timeouts = timeouts;
    string counts = "";
    real   first_phase;
    case_name = $sformatf("clk_core %.3f ns, clk_sys %.3f ns", core_ps / 1000.0, sys_ps / 1000.0);
    for (int slot = 0; slot < phases; slot++) begin
      int phase_ps = ((2 * slot + 1) * sys_ps) / (2 * phases);
      phase_ns = phase_ps / 1000.0;
      if (slot == 0) begin
        first_phase = phase_ns;
      end
      restart(core_ps, sys_ps, phase_ps);
      run_readout();
      $display("readout: %s, phase %.3f ns, %0d of %0d words taken, %0d wrong, %0d empty clk_sys cycles", case_name,
               phase_ns, taken, WORDS, wrong + after_last, empty);
      case_empty += empty;
      case_wrong += wrong + after_last + (WORDS > taken ? WORDS - taken : 0);
      words_in_order += taken - wrong - after_last;
      counts = {counts, $sformatf(" %0d", empty)};
    end
    case_timeouts = timeouts - case_timeouts;
    if (case_empty == 0 && case_wrong == 0 && case_timeouts == 0) begin
      $display("PASS readout %s: %0d phases from %.3f ns in steps of %.3f ns, %0d words in order, 0 empty clk_sys cycles",
               case_name, phases, first_phase, sys_ps / 1000.0 / phases, words_in_order);
    end else begin
      $display("FAIL readout %s: %0d phases from %.3f ns in steps of %.3f ns, %0d empty clk_sys cycles (by phase%s), %0d words wrong or missing, %0d waits timed out",
               case_name, phases, first_phase, sys_ps / 1000.0 / phases, case_empty, counts, case_wrong, case_timeouts);
      failed_cases++;
    end
  endtask

  initial begin
    run_case(16667, 19980, 8);
    run_case(16667, 19990, 8);
    run_case(16749, 20008, 8);
    run_case(16667, 20000, 20);
    run_case(18000, 19980, 8);
    run_case(11111, 19980, 8);

    if (failed_cases != 0) begin
      $fatal(1, "readout: %0d cases failed", failed_cases);
    end
    $display("readout: all cases passed");
    $finish;
  end

  // Bound the run
  initial begin
    #10ms;
    $fatal(1, "readout: the run did not end within 10 ms");
  end

endmodule
