// Point averager

module pca_averager
  import pca_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        point_valid,
  input  logic        point_frame,
  input  logic [11:0] point_index,
  input  logic [19:0] point_i,
  input  logic [19:0] point_q,
  input  logic        sample_valid,
  input  logic        sample_clamped,
  input  logic        cfg_valid,
  input  logic [2:0]  cfg_addr,
  input  logic [19:0] cfg_data,
  input  logic        drop,
  output logic        readout_start,
  output logic [63:0] readout_header,
  output logic [10:0] readout_last_index,
  input  logic        readout_done,
  input  logic        readout_read,
  input  logic [10:0] readout_index,
  output logic [63:0] readout_data
);

  localparam logic [2:0] STATE_IDLE = 3'd0;
  localparam logic [2:0] STATE_CLEAR = 3'd1;
  localparam logic [2:0] STATE_ARMED = 3'd2;
  localparam logic [2:0] STATE_RUN = 3'd3;
  localparam logic [2:0] STATE_DRAIN = 3'd4;
  localparam logic [2:0] STATE_READOUT = 3'd5;

  logic [2:0]  state;
  logic        frame_start;
  logic [10:0] frame_points;
  logic [11:0] run_frames;
  logic        run_control_written;
  logic        run_request;
  logic        request_waiting;
  logic [8:0]  clear_address;
  logic        clearing;

  logic [12:0] frame_count;
  logic [11:0] frame_written;
  logic        last_accept;
  logic [10:0] last_index;
  logic        run_begin;
  logic        run_complete;
  logic        frame_end_limit;
  logic        run_end;
  logic        run_slot;
  logic        in_frame;
  logic        accept;
  logic        frame_short;

  logic [6:0]  short_frames;
  logic [11:0] short_length;
  logic [7:0]  dropped;
  logic [11:0] clamped;
  logic [10:0] end_frame_points;
  logic [11:0] end_run_frames;

  logic        pipeline_clk;
  logic        pipeline_enable;
  logic        conflict;
  logic        point_read;
  logic        s1_valid;
  logic [10:0] s1_index;
  logic [19:0] s1_i;
  logic [19:0] s1_q;
  logic        s2_valid;
  logic [10:0] s2_index;
  logic [19:0] s2_i;
  logic [19:0] s2_q;
  logic        s2_forward_1;
  logic        s2_forward_2;
  logic        w1_valid;
  logic [10:0] w1_index;
  logic [31:0] w1_sum_i;
  logic [31:0] w1_sum_q;
  logic [31:0] w2_sum_i;
  logic [31:0] w2_sum_q;
  logic [31:0] base_i;
  logic [31:0] base_q;
  logic [31:0] sum_i;
  logic [31:0] sum_q;

  logic [1:0]  read_bank;
  logic [8:0]  read_address;
  logic [1:0]  read_bank_1;
  logic [1:0]  read_bank_2;
  logic [3:0]  read_enable;
  logic [3:0]  write_enable;
  logic [8:0]  write_address;
  logic [31:0] write_data_i;
  logic [31:0] write_data_q;
  logic [31:0] bank_data_i [4];
  logic [31:0] bank_data_q [4];
  logic [31:0] read_data_i;
  logic [31:0] read_data_q;

  assign frame_start = point_valid && point_frame;

  // Hold the owned fields
  pca_config #(
    .ADDR       (ADDR_FRAME_POINTS[2:0]),
    .WIDTH      (11),
    .RESET_VALUE(11'd2047)
  ) u_frame_points (
    .clk      (clk),
    .rst_n    (rst_n),
    .cfg_valid(cfg_valid),
    .cfg_addr (cfg_addr),
    .cfg_data (cfg_data),
    .apply    (frame_start),
    .active   (frame_points),
    .written  ()
  );

  pca_config #(
    .ADDR       (ADDR_RUN_FRAMES[2:0]),
    .WIDTH      (12),
    .RESET_VALUE(12'd0)
  ) u_run_frames (
    .clk      (clk),
    .rst_n    (rst_n),
    .cfg_valid(cfg_valid),
    .cfg_addr (cfg_addr),
    .cfg_data (cfg_data),
    .apply    (frame_start),
    .active   (run_frames),
    .written  ()
  );

  // Only a write of 1 reaches the shadow, so a later write of 0 cannot
  // cancel a request and the written flag alone marks one.
  pca_config #(
    .ADDR       (ADDR_RUN_CONTROL[2:0]),
    .WIDTH      (1),
    .RESET_VALUE(1'b0)
  ) u_run_control (
    .clk      (clk),
    .rst_n    (rst_n),
    .cfg_valid(cfg_valid && cfg_data[0]),
    .cfg_addr (cfg_addr),
    .cfg_data (cfg_data),
    .apply    (frame_start),
    .active   (),
    .written  (run_control_written)
  );

  assign run_request = frame_start && run_control_written;

  // Judge the slot against the run rules
  assign run_begin = (state == STATE_ARMED) && frame_start;
  assign run_complete = (state == STATE_RUN) && last_accept && (last_index == frame_points) &&
                        (frame_count > {1'b0, run_frames});
  assign frame_end_limit = (state == STATE_RUN) && frame_start && (frame_count > {1'b0, run_frames});
  assign run_end = run_complete || frame_end_limit;
  assign run_slot = run_begin || ((state == STATE_RUN) && !run_end);
  assign in_frame = !point_index[11] && (point_index[10:0] <= frame_points);
  assign accept = run_slot && point_valid && in_frame;
  assign frame_short = frame_written <= {1'b0, frame_points};

  // Step the run state
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= STATE_IDLE;
      request_waiting <= 1'b0;
      end_frame_points <= '0;
      end_run_frames <= '0;
    end else begin
      if (run_request && (state != STATE_CLEAR)) begin
        request_waiting <= 1'b1;
      end
      case (state)
        STATE_IDLE: begin
          if (request_waiting) begin
            request_waiting <= 1'b0;
            state <= STATE_CLEAR;
          end
        end
        STATE_CLEAR: begin
          if (clear_address == 9'(CLEAR_CYCLES - 1)) begin
            state <= STATE_ARMED;
          end
        end
        STATE_ARMED: begin
          if (run_begin) begin
            state <= STATE_RUN;
          end
        end
        STATE_RUN: begin
          if (run_end) begin
            end_frame_points <= frame_points;
            end_run_frames <= run_frames;
            state <= STATE_DRAIN;
          end
        end
        STATE_DRAIN: begin
          if (!s1_valid && !s2_valid) begin
            state <= STATE_READOUT;
          end
        end
        STATE_READOUT: begin
          if (readout_done) begin
            state <= STATE_IDLE;
          end
        end
        default: begin
          state <= STATE_IDLE;
        end
      endcase
    end
  end

  assign clearing = (state == STATE_CLEAR);
  assign readout_start = (state == STATE_DRAIN) && !s1_valid && !s2_valid;

  // Count frames and points
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      frame_count <= '0;
      frame_written <= '0;
      last_accept <= 1'b0;
      last_index <= '0;
    end else begin
      last_accept <= accept;
      if (accept) begin
        last_index <= point_index[10:0];
      end
      if (run_begin) begin
        frame_count <= 13'd1;
      end else if (run_slot && frame_start) begin
        frame_count <= frame_count + 13'd1;
      end
      if (run_slot && frame_start) begin
        frame_written <= {11'd0, accept};
      end else if (accept) begin
        frame_written <= frame_written + 12'd1;
      end
    end
  end

  // Count the run status
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      short_frames <= '0;
      short_length <= '0;
      dropped <= '0;
      clamped <= '0;
    end else begin
      if (run_begin) begin
        short_frames <= '0;
        short_length <= '0;
      end else if ((state == STATE_RUN) && frame_start && !run_complete && frame_short) begin
        if (short_frames != 7'h7F) begin
          short_frames <= short_frames + 7'd1;
        end
        short_length <= frame_written;
      end
      if (run_begin) begin
        dropped <= '0;
      end else if (run_slot && drop && (dropped != 8'hFF)) begin
        dropped <= dropped + 8'd1;
      end
      if (run_begin) begin
        clamped <= {11'd0, sample_valid && sample_clamped};
      end else if (run_slot && sample_valid && sample_clamped && (clamped != 12'hFFF)) begin
        clamped <= clamped + 12'd1;
      end
    end
  end

  assign readout_header = {clamped, dropped, short_length, short_frames,
                           {1'b0, end_run_frames} + 13'd1, {1'b0, end_frame_points} + 12'd1};
  assign readout_last_index = end_frame_points;

  // Skip a read whose address is written in the same cycle, because the
  // write's sum is forwarded to it anyway.
  assign conflict = s2_valid && (s2_index == point_index[10:0]);
  assign point_read = accept && !conflict;

  // Gate the pipeline and clear registers
  assign pipeline_enable = point_valid || s1_valid || s2_valid || w1_valid || clearing;

  pca_clock_gate u_pipeline_gate (
    .clk        (clk),
    .enable     (pipeline_enable),
    .test_enable(scan_en),
    .gated_clk  (pipeline_clk)
  );

  // Advance valid bits
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s1_valid <= 1'b0;
      s2_valid <= 1'b0;
      w1_valid <= 1'b0;
    end else begin
      s1_valid <= accept;
      s2_valid <= s1_valid;
      w1_valid <= s2_valid;
    end
  end

  // Step the clear address
  always_ff @(posedge pipeline_clk or negedge rst_n) begin
    if (!rst_n) begin
      clear_address <= '0;
    end else if (clearing) begin
      clear_address <= clear_address + 9'd1;
    end
  end

  // Hold the point during the read
  always_ff @(posedge pipeline_clk) begin
    s1_index <= point_index[10:0];
    s1_i <= point_i;
    s1_q <= point_q;
  end

  // Mark sums to forward
  always_ff @(posedge pipeline_clk) begin
    s2_index <= s1_index;
    s2_i <= s1_i;
    s2_q <= s1_q;
    s2_forward_1 <= s2_valid && (s2_index == s1_index);
    s2_forward_2 <= w1_valid && (w1_index == s1_index);
  end

  // Select the newest sum
  always_comb begin
    if (s2_forward_1) begin
      base_i = w1_sum_i;
      base_q = w1_sum_q;
    end else if (s2_forward_2) begin
      base_i = w2_sum_i;
      base_q = w2_sum_q;
    end else begin
      base_i = read_data_i;
      base_q = read_data_q;
    end
  end

  assign sum_i = base_i + {{12{s2_i[19]}}, s2_i};
  assign sum_q = base_q + {{12{s2_q[19]}}, s2_q};

  // Keep sums in flight
  always_ff @(posedge pipeline_clk) begin
    w1_index <= s2_index;
    w1_sum_i <= sum_i;
    w1_sum_q <= sum_q;
    w2_sum_i <= w1_sum_i;
    w2_sum_q <= w1_sum_q;
  end

  // Route port 1 requests
  assign read_bank = accept ? point_index[10:9] : readout_index[10:9];
  assign read_address = accept ? point_index[8:0] : readout_index[8:0];

  always_comb begin
    for (int bank = 0; bank < 4; bank++) begin
      read_enable[bank] = (point_read || readout_read) && (read_bank == bank[1:0]);
      write_enable[bank] = clearing || (s2_valid && (s2_index[10:9] == bank[1:0]));
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_bank_1 <= '0;
      read_bank_2 <= '0;
    end else begin
      read_bank_1 <= read_bank;
      read_bank_2 <= read_bank_1;
    end
  end

  // Route port 0 requests
  assign write_address = clearing ? clear_address : s2_index[8:0];
  assign write_data_i = clearing ? '0 : sum_i;
  assign write_data_q = clearing ? '0 : sum_q;

  // Instantiate the I and Q banks
  pca_sram u_sram_i0 (
    .clk          (clk),
    .rst_n        (rst_n),
    .read_enable  (read_enable[0]),
    .read_address (read_address),
    .read_data    (bank_data_i[0]),
    .write_enable (write_enable[0]),
    .write_address(write_address),
    .write_data   (write_data_i)
  );

  pca_sram u_sram_i1 (
    .clk          (clk),
    .rst_n        (rst_n),
    .read_enable  (read_enable[1]),
    .read_address (read_address),
    .read_data    (bank_data_i[1]),
    .write_enable (write_enable[1]),
    .write_address(write_address),
    .write_data   (write_data_i)
  );

  pca_sram u_sram_i2 (
    .clk          (clk),
    .rst_n        (rst_n),
    .read_enable  (read_enable[2]),
    .read_address (read_address),
    .read_data    (bank_data_i[2]),
    .write_enable (write_enable[2]),
    .write_address(write_address),
    .write_data   (write_data_i)
  );

  pca_sram u_sram_i3 (
    .clk          (clk),
    .rst_n        (rst_n),
    .read_enable  (read_enable[3]),
    .read_address (read_address),
    .read_data    (bank_data_i[3]),
    .write_enable (write_enable[3]),
    .write_address(write_address),
    .write_data   (write_data_i)
  );

  pca_sram u_sram_q0 (
    .clk          (clk),
    .rst_n        (rst_n),
    .read_enable  (read_enable[0]),
    .read_address (read_address),
    .read_data    (bank_data_q[0]),
    .write_enable (write_enable[0]),
    .write_address(write_address),
    .write_data   (write_data_q)
  );

  pca_sram u_sram_q1 (
    .clk          (clk),
    .rst_n        (rst_n),
    .read_enable  (read_enable[1]),
    .read_address (read_address),
    .read_data    (bank_data_q[1]),
    .write_enable (write_enable[1]),
    .write_address(write_address),
    .write_data   (write_data_q)
  );

  pca_sram u_sram_q2 (
    .clk          (clk),
    .rst_n        (rst_n),
    .read_enable  (read_enable[2]),
    .read_address (read_address),
    .read_data    (bank_data_q[2]),
    .write_enable (write_enable[2]),
    .write_address(write_address),
    .write_data   (write_data_q)
  );

  pca_sram u_sram_q3 (
    .clk          (clk),
    .rst_n        (rst_n),
    .read_enable  (read_enable[3]),
    .read_address (read_address),
    .read_data    (bank_data_q[3]),
    .write_enable (write_enable[3]),
    .write_address(write_address),
    .write_data   (write_data_q)
  );

  // Select the bank read two cycles ago
  assign read_data_i = bank_data_i[read_bank_2];
  assign read_data_q = bank_data_q[read_bank_2];
  assign readout_data = {read_data_q, read_data_i};

endmodule
