// Readout path against its mutant

module readout_path_miter (
  input        core_clk,
  input        core_rst_n,
  input        start,
  input [63:0] header,
  input [10:0] last_index,
  input [63:0] read_data,
  input        sys_clk,
  input        sys_rst_n,
  input        rd_ready
);

  wire        gold_done, mutant_done;
  wire        gold_read, mutant_read;
  wire [10:0] gold_read_index, mutant_read_index;
  wire        gold_rd_valid, mutant_rd_valid;
  wire [63:0] gold_rd_data, mutant_rd_data;
  wire        gold_rd_last, mutant_rd_last;

  // Hold test_mode and scan_en, which the interface gives as static
  (* anyconst *) wire test_mode;
  (* anyconst *) wire scan_en;

  readout_path gold (
    .test_mode, .scan_en, .core_clk, .core_rst_n, .start, .header, .last_index,
    .done(gold_done), .read(gold_read), .read_index(gold_read_index), .read_data,
    .sys_clk, .sys_rst_n, .rd_valid(gold_rd_valid), .rd_data(gold_rd_data), .rd_last(gold_rd_last), .rd_ready
  );

  readout_path_mutant mutant (
    .test_mode, .scan_en, .core_clk, .core_rst_n, .start, .header, .last_index,
    .done(mutant_done), .read(mutant_read), .read_index(mutant_read_index), .read_data,
    .sys_clk, .sys_rst_n, .rd_valid(mutant_rd_valid), .rd_data(mutant_rd_data), .rd_last(mutant_rd_last), .rd_ready
  );

  // Start in reset
  reg [1:0] step = 2'd0;
  always @($global_clock)
    if (step != 2'd3)
      step <= step + 2'd1;

  always @*
    if (step < 2'd2)
      assume (!core_rst_n && !sys_rst_n);

  // Hold each reset until the other side has seen it
  // The interface's 400 ns minimum covers four cycles of the clock on the
  // far side of each synchronizer. A reset of the far side itself, asserted
  // meanwhile, also clears that side, so it ends the wait as well.
  reg       core_clk_q = 1'b0;
  reg       sys_clk_q = 1'b0;
  reg       core_rst_n_q = 1'b0;
  reg       sys_rst_n_q = 1'b0;
  reg [2:0] core_edges = 3'd0;
  reg [2:0] sys_edges = 3'd0;
  reg       core_reset_meanwhile = 1'b0;
  reg       sys_reset_meanwhile = 1'b0;
  always @($global_clock) begin
    core_clk_q <= core_clk;
    sys_clk_q <= sys_clk;
    core_rst_n_q <= core_rst_n;
    sys_rst_n_q <= sys_rst_n;
    if (sys_rst_n) begin
      core_edges <= 3'd0;
      core_reset_meanwhile <= 1'b0;
    end else begin
      if (core_clk && !core_clk_q && core_edges != 3'd4)
        core_edges <= core_edges + 3'd1;
      if (!core_rst_n)
        core_reset_meanwhile <= 1'b1;
    end
    if (core_rst_n) begin
      sys_edges <= 3'd0;
      sys_reset_meanwhile <= 1'b0;
    end else begin
      if (sys_clk && !sys_clk_q && sys_edges != 3'd4)
        sys_edges <= sys_edges + 3'd1;
      if (!sys_rst_n)
        sys_reset_meanwhile <= 1'b1;
    end
  end

  always @* begin
    if (step != 2'd0 && !sys_rst_n_q && sys_rst_n)
      assume (core_edges == 3'd4 || core_reset_meanwhile);
    if (step != 2'd0 && !core_rst_n_q && core_rst_n)
      assume (sys_edges == 3'd4 || sys_reset_meanwhile);
  end

  // Registers inside both copies, connected by readout_path_probes.ys
  wire [3:0]  gold_fifo_write_pointer, gold_fifo_write_pointer_gray, gold_fifo_read_pointer, gold_fifo_read_pointer_gray;
  wire [11:0] gold_fifo_read_copy_stages, gold_fifo_write_copy_stages;
  wire [1:0]  gold_fifo_reader_stages, gold_fifo_writer_stages;
  wire [2:0]  gold_fifo_last_stages;
  wire        gold_fifo_clear_hold, gold_fifo_last_toggle_seen, gold_fifo_rd_valid, gold_fifo_last_toggle, gold_fifo_rd_last;
  wire [63:0] gold_readout_header_q;
  wire [10:0] gold_readout_last_index_q, gold_readout_point;
  wire        gold_readout_busy, gold_readout_header_sent, gold_readout_sent_all, gold_readout_gate_enable;
  wire        gold_readout_p1_valid, gold_readout_p1_header, gold_readout_p1_last;
  wire        gold_readout_p2_valid, gold_readout_p2_header, gold_readout_p2_last;
  wire [64:0] gold_storage_0, gold_storage_1, gold_storage_2, gold_storage_3;
  wire [64:0] gold_storage_4, gold_storage_5, gold_storage_6, gold_storage_7;

  wire [3:0]  mutant_fifo_write_pointer, mutant_fifo_write_pointer_gray, mutant_fifo_read_pointer, mutant_fifo_read_pointer_gray;
  wire [11:0] mutant_fifo_read_copy_stages, mutant_fifo_write_copy_stages;
  wire [1:0]  mutant_fifo_reader_stages, mutant_fifo_writer_stages;
  wire [2:0]  mutant_fifo_last_stages;
  wire        mutant_fifo_clear_hold, mutant_fifo_last_toggle_seen, mutant_fifo_rd_valid, mutant_fifo_last_toggle, mutant_fifo_rd_last;
  wire [63:0] mutant_readout_header_q;
  wire [10:0] mutant_readout_last_index_q, mutant_readout_point;
  wire        mutant_readout_busy, mutant_readout_header_sent, mutant_readout_sent_all, mutant_readout_gate_enable;
  wire        mutant_readout_p1_valid, mutant_readout_p1_header, mutant_readout_p1_last;
  wire        mutant_readout_p2_valid, mutant_readout_p2_header, mutant_readout_p2_last;
  wire [64:0] mutant_storage_0, mutant_storage_1, mutant_storage_2, mutant_storage_3;
  wire [64:0] mutant_storage_4, mutant_storage_5, mutant_storage_6, mutant_storage_7;

  wire [1:0] gold_queue_count, mutant_queue_count;
  wire gold_queue_write, mutant_queue_write, gold_queue_read, mutant_queue_read;
  wire [64:0] gold_queue_0, gold_queue_1, mutant_queue_0, mutant_queue_1;

  // Everything but the FIFO storage and its clock gate
  wire [147:0] gold_control = {
    gold_fifo_write_pointer, gold_fifo_write_pointer_gray, gold_fifo_clear_hold, gold_fifo_reader_stages,
    gold_fifo_read_copy_stages, gold_fifo_last_stages, gold_fifo_last_toggle_seen, gold_fifo_writer_stages,
    gold_fifo_write_copy_stages, gold_fifo_read_pointer, gold_fifo_read_pointer_gray, gold_fifo_rd_valid,
    gold_fifo_last_toggle, gold_fifo_rd_last, gold_readout_header_q, gold_readout_last_index_q, gold_readout_busy,
    gold_readout_header_sent, gold_readout_sent_all, gold_readout_point, gold_readout_p1_valid, gold_readout_p1_header,
    gold_readout_p1_last, gold_readout_p2_valid, gold_readout_p2_header, gold_readout_p2_last, gold_readout_gate_enable
  };
  wire [147:0] mutant_control = {
    mutant_fifo_write_pointer, mutant_fifo_write_pointer_gray, mutant_fifo_clear_hold, mutant_fifo_reader_stages,
    mutant_fifo_read_copy_stages, mutant_fifo_last_stages, mutant_fifo_last_toggle_seen, mutant_fifo_writer_stages,
    mutant_fifo_write_copy_stages, mutant_fifo_read_pointer, mutant_fifo_read_pointer_gray, mutant_fifo_rd_valid,
    mutant_fifo_last_toggle, mutant_fifo_rd_last, mutant_readout_header_q, mutant_readout_last_index_q, mutant_readout_busy,
    mutant_readout_header_sent, mutant_readout_sent_all, mutant_readout_point, mutant_readout_p1_valid, mutant_readout_p1_header,
    mutant_readout_p1_last, mutant_readout_p2_valid, mutant_readout_p2_header, mutant_readout_p2_last, mutant_readout_gate_enable
  };
  wire [519:0] gold_storage = {
    gold_storage_7, gold_storage_6, gold_storage_5, gold_storage_4, gold_storage_3, gold_storage_2, gold_storage_1, gold_storage_0
  };
  wire [519:0] mutant_storage = {
    mutant_storage_7, mutant_storage_6, mutant_storage_5, mutant_storage_4, mutant_storage_3, mutant_storage_2, mutant_storage_1,
    mutant_storage_0
  };

  // Hold both copies' whole state equal. The readout pushes only while the
  // FIFO shows room, and free is zero while the write side clears, so the
  // guard that the mutant drops never acts.
  always @* begin
    assert (gold_control == mutant_control);
    assert (gold_storage == mutant_storage);
    assert ({gold_queue_count, gold_queue_write, gold_queue_read, gold_queue_0, gold_queue_1}
            == {mutant_queue_count, mutant_queue_write, mutant_queue_read, mutant_queue_0, mutant_queue_1});
  end

  // Compare every output in every step
  always @*
    assert ({gold_done, gold_read, gold_read_index, gold_rd_valid, gold_rd_data, gold_rd_last}
            == {mutant_done, mutant_read, mutant_read_index, mutant_rd_valid, mutant_rd_data, mutant_rd_last});

endmodule
