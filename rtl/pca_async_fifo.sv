// Readout FIFO

module pca_async_fifo (
  input  logic        test_mode,
  input  logic        scan_en,
  input  logic        core_clk,
  input  logic        core_rst_n,
  input  logic        push,
  input  logic [63:0] push_data,
  input  logic        push_last,
  output logic [3:0]  free,
  output logic        reader_active,
  output logic        last_taken,
  input  logic        sys_clk,
  input  logic        sys_rst_n,
  output logic        rd_valid,
  output logic [63:0] rd_data,
  output logic        rd_last,
  input  logic        rd_ready
);

  logic        storage_clk;
  logic [64:0] storage [8];
  logic        push_enable;
  logic        clear_hold;
  logic        write_clear;
  logic [3:0]  write_pointer;
  logic [3:0]  write_pointer_next;
  logic [3:0]  write_pointer_gray;
  logic [3:0]  read_pointer_copy;
  logic [3:0]  read_pointer_copy_binary;
  logic [3:0]  fill;
  logic        last_rst_n;
  logic        last_toggle_sync;
  logic        last_toggle_seen;

  logic        writer_active;
  logic        read_clear;
  logic [3:0]  write_pointer_copy;
  logic [3:0]  read_pointer;
  logic [3:0]  read_pointer_next;
  logic [3:0]  read_pointer_gray;
  logic        empty;
  logic        load;
  logic        last_toggle;

  // Watch the sys reset
  pca_sync #(
    .WIDTH      (1),
    .STAGES     (2),
    .RESET_VALUE(1'b0)
  ) u_reader_sync (
    .clk  (core_clk),
    .rst_n(core_rst_n),
    .d    (sys_rst_n),
    .q    (reader_active)
  );

  // Hold the clear until the write pointer and the copy of the read
  // pointer are both zero, so no fill is formed from a half-cleared pair.
  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      clear_hold <= 1'b1;
    end else if (!reader_active) begin
      clear_hold <= 1'b1;
    end else if ((write_pointer == 4'd0) && (read_pointer_copy == 4'd0)) begin
      clear_hold <= 1'b0;
    end
  end

  assign write_clear = !reader_active || clear_hold;

  // Copy the read pointer, flushed to zero while clearing. A sys reset
  // clears the pointer at once, so the copy takes one stage more than
  // u_reader_sync and the reset is always seen before the cleared pointer.
  pca_sync #(
    .WIDTH      (4),
    .STAGES     (3),
    .RESET_VALUE(4'd0)
  ) u_read_pointer_sync (
    .clk  (core_clk),
    .rst_n(core_rst_n),
    .d    (read_pointer_gray & {4{!write_clear}}),
    .q    (read_pointer_copy)
  );

  assign read_pointer_copy_binary = {read_pointer_copy[3],
                                     ^read_pointer_copy[3:2],
                                     ^read_pointer_copy[3:1],
                                     ^read_pointer_copy[3:0]};
  assign fill = write_pointer - read_pointer_copy_binary;
  assign free = write_clear ? 4'd0 : 4'd8 - fill;

  // Write a word
  assign push_enable = push && !write_clear;
  assign write_pointer_next = write_pointer + 4'd1;

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      write_pointer <= '0;
      write_pointer_gray <= '0;
    end else if (write_clear) begin
      write_pointer <= '0;
      write_pointer_gray <= '0;
    end else if (push_enable) begin
      write_pointer <= write_pointer_next;
      write_pointer_gray <= write_pointer_next ^ (write_pointer_next >> 1);
    end
  end

  pca_clock_gate u_storage_gate (
    .clk        (core_clk),
    .enable     (push_enable),
    .test_enable(scan_en),
    .gated_clk  (storage_clk)
  );

  always_ff @(posedge storage_clk) begin
    if (push_enable) begin
      storage[write_pointer[2:0]] <= {push_last, push_data};
    end
  end

  // Hold the toggle synchronizer and its edge detector in reset while the
  // sys reset is seen. The toggle takes one stage more than that reset, so
  // a toggle cleared by the sys reset never reads as a taken word.
  assign last_rst_n = core_rst_n && (reader_active || test_mode);

  pca_sync #(
    .WIDTH      (1),
    .STAGES     (3),
    .RESET_VALUE(1'b0)
  ) u_last_sync (
    .clk  (core_clk),
    .rst_n(last_rst_n),
    .d    (last_toggle),
    .q    (last_toggle_sync)
  );

  always_ff @(posedge core_clk or negedge last_rst_n) begin
    if (!last_rst_n) begin
      last_toggle_seen <= 1'b0;
    end else begin
      last_toggle_seen <= last_toggle_sync;
    end
  end

  assign last_taken = reader_active && (last_toggle_sync != last_toggle_seen);

  // Watch the core reset
  pca_sync #(
    .WIDTH      (1),
    .STAGES     (2),
    .RESET_VALUE(1'b0)
  ) u_writer_sync (
    .clk  (sys_clk),
    .rst_n(sys_rst_n),
    .d    (core_rst_n),
    .q    (writer_active)
  );

  assign read_clear = !writer_active;

  // Copy the write pointer, one stage more than u_writer_sync, so a core
  // reset is seen before its cleared pointer
  pca_sync #(
    .WIDTH      (4),
    .STAGES     (3),
    .RESET_VALUE(4'd0)
  ) u_write_pointer_sync (
    .clk  (sys_clk),
    .rst_n(sys_rst_n),
    .d    (write_pointer_gray & {4{!read_clear}}),
    .q    (write_pointer_copy)
  );

  // Load the output register
  assign empty = (read_pointer_gray == write_pointer_copy);
  assign load = !empty && (!rd_valid || rd_ready);
  assign read_pointer_next = read_pointer + 4'd1;

  always_ff @(posedge sys_clk or negedge sys_rst_n) begin
    if (!sys_rst_n) begin
      rd_valid <= 1'b0;
      rd_last <= 1'b0;
      rd_data <= '0;
      read_pointer <= '0;
      read_pointer_gray <= '0;
      last_toggle <= 1'b0;
    end else if (read_clear) begin
      rd_valid <= 1'b0;
      rd_last <= 1'b0;
      read_pointer <= '0;
      read_pointer_gray <= '0;
      last_toggle <= 1'b0;
    end else begin
      if (rd_valid && rd_ready && rd_last) begin
        last_toggle <= !last_toggle;
      end
      if (load) begin
        rd_valid <= 1'b1;
        rd_last <= storage[read_pointer[2:0]][64];
        rd_data <= storage[read_pointer[2:0]][63:0];
        read_pointer <= read_pointer_next;
        read_pointer_gray <= read_pointer_next ^ (read_pointer_next >> 1);
      end else if (rd_ready) begin
        rd_valid <= 1'b0;
      end
    end
  end

endmodule
