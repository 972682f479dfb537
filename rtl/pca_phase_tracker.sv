// Phase tracker

module pca_phase_tracker
  import pca_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        restart,
  input  logic        in_valid,
  input  logic        in_frame,
  input  logic [15:0] theta,
  input  logic        cfg_valid,
  input  logic [2:0]  cfg_addr,
  input  logic [19:0] cfg_data,
  input  logic        drop,
  output logic        out_valid,
  output logic        out_frame,
  output logic [19:0] step,
  output logic        clamped,
  output logic        out_cfg_valid,
  output logic [2:0]  out_cfg_addr,
  output logic [19:0] out_cfg_data,
  output logic        out_drop
);

  localparam int STAGES = 4;
  localparam int K_MAX = 12;

  // Side band and control pipeline
  logic            frame_in;
  logic [STAGES:1] valid_pipe;
  logic [STAGES:1] frame_pipe;
  logic [STAGES:1] cfg_valid_pipe;
  logic [STAGES:1] drop_pipe;
  logic [2:0]      cfg_addr_pipe [1:STAGES];
  logic [19:0]     cfg_data_pipe [1:STAGES];

  assign frame_in = in_valid && in_frame;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_pipe <= '0;
      frame_pipe <= '0;
      cfg_valid_pipe <= '0;
      drop_pipe <= '0;
      for (int s = 1; s <= STAGES; s++) begin
        cfg_addr_pipe[s] <= '0;
        cfg_data_pipe[s] <= '0;
      end
    end else begin
      valid_pipe <= {valid_pipe[STAGES-1:1], in_valid};
      frame_pipe <= {frame_pipe[STAGES-1:1], frame_in};
      cfg_valid_pipe <= {cfg_valid_pipe[STAGES-1:1], cfg_valid};
      drop_pipe <= {drop_pipe[STAGES-1:1], drop};
      cfg_addr_pipe[1] <= cfg_addr;
      cfg_data_pipe[1] <= cfg_data;
      for (int s = 2; s <= STAGES; s++) begin
        cfg_addr_pipe[s] <= cfg_addr_pipe[s-1];
        cfg_data_pipe[s] <= cfg_data_pipe[s-1];
      end
    end
  end

  assign out_valid = valid_pipe[STAGES];
  assign out_frame = frame_pipe[STAGES];
  assign out_cfg_valid = cfg_valid_pipe[STAGES];
  assign out_drop = drop_pipe[STAGES];
  assign out_cfg_addr = cfg_addr_pipe[STAGES];
  assign out_cfg_data = cfg_data_pipe[STAGES];

  // Configuration fields
  // A field's active copy changes as the frame start enters the register that
  // feeds the field's user, so it always matches the sample in that register.
  logic [3:0]  shift_field;
  logic [15:0] start_field;
  logic        start_written;
  logic [15:0] gain_field;
  logic [19:0] step_field;

  pca_config #(
    .ADDR(ADDR_DRIFT_SHIFT[2:0]),
    .WIDTH(4),
    .RESET_VALUE(4'd4)
  ) u_drift_shift (
    .clk,
    .rst_n,
    .cfg_valid(cfg_valid),
    .cfg_addr(cfg_addr),
    .cfg_data(cfg_data),
    .apply(frame_in),
    .active(shift_field),
    .written()
  );

  pca_config #(
    .ADDR(ADDR_DRIFT_START[2:0]),
    .WIDTH(16),
    .RESET_VALUE(16'd0)
  ) u_drift_start (
    .clk,
    .rst_n,
    .cfg_valid(cfg_valid),
    .cfg_addr(cfg_addr),
    .cfg_data(cfg_data),
    .apply(frame_in),
    .active(start_field),
    .written(start_written)
  );

  pca_config #(
    .ADDR(ADDR_DRIFT_GAIN[2:0]),
    .WIDTH(16),
    .RESET_VALUE(16'd0)
  ) u_drift_gain (
    .clk,
    .rst_n,
    .cfg_valid(cfg_valid_pipe[1]),
    .cfg_addr(cfg_addr_pipe[1]),
    .cfg_data(cfg_data_pipe[1]),
    .apply(frame_pipe[1]),
    .active(gain_field),
    .written()
  );

  pca_config #(
    .ADDR(ADDR_STEP[2:0]),
    .WIDTH(20),
    .RESET_VALUE(20'h10000)
  ) u_step (
    .clk,
    .rst_n,
    .cfg_valid(cfg_valid_pipe[2]),
    .cfg_addr(cfg_addr_pipe[2]),
    .cfg_data(cfg_data_pipe[2]),
    .apply(frame_pipe[2]),
    .active(step_field),
    .written()
  );

  // Stage 1: phase increment
  logic [15:0]        theta_last;
  logic               primed;
  logic signed [15:0] increment;
  logic               reload;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      theta_last <= '0;
      primed <= 1'b0;
      reload <= 1'b0;
    end else begin
      if (restart) begin
        primed <= 1'b0;
      end else if (in_valid) begin
        theta_last <= theta;
        primed <= 1'b1;
      end
      reload <= frame_in && start_written;
    end
  end

  always_ff @(posedge clk) begin
    increment <= primed ? $signed(theta - theta_last) : 16'sd0;
  end

  // Stage 2: drift loop
  logic [3:0]         shift;
  logic signed [27:0] target;
  logic signed [27:0] start;
  logic signed [27:0] drift;
  logic signed [27:0] drift_next;
  logic signed [27:0] drift_reload;

  assign shift = (shift_field > 4'(K_MAX)) ? 4'(K_MAX) : shift_field;
  assign target = {increment, 12'd0};
  assign start = {start_field, 12'd0};

  // Round by adding the last bit shifted out, so the loop is subtract, shift, add
  function automatic logic signed [27:0] update(input logic signed [27:0] value,
                                                input logic signed [27:0] goal,
                                                input logic [3:0] amount);
    logic signed [28:0] error;
    logic signed [29:0] shifted;
    error = 29'(goal) - 29'(value);
    shifted = $signed({error, 1'b0}) >>> amount;
    return 28'(29'(value) + shifted[29:1] + 29'(shifted[0]));
  endfunction

  assign drift_next = update(drift, target, shift);
  assign drift_reload = update(start, target, shift);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      drift <= '0;
    end else if (restart) begin
      drift <= start;
    end else if (valid_pipe[1]) begin
      drift <= reload ? drift_reload : drift_next;
    end
  end

  // Stage 3: drift times gain, split into bytes of the gain
  logic signed [7:0]  gain_high;
  logic signed [8:0]  gain_low;
  logic signed [35:0] product_high;
  logic signed [35:0] product_low;

  assign gain_high = gain_field[15:8];
  assign gain_low = $signed({1'b0, gain_field[7:0]});

  always_ff @(posedge clk) begin
    product_high <= drift * gain_high;
    product_low <= drift * gain_low;
  end

  // Stage 4: add nominal step and clamp
  // STEP sits above the 20 bits that the rounding drops, so one sum with the
  // rounding half gives STEP + round_20(drift * gain).
  logic signed [44:0] total;
  logic signed [24:0] raw;
  logic               below;
  logic               above;

  assign total = (45'(product_high) <<< 8) + 45'(product_low)
               + $signed({5'd0, step_field, 20'h80000});
  assign raw = 25'(total >>> 20);
  assign below = raw < 25'sh10000;
  assign above = raw > 25'shfffff;

  always_ff @(posedge clk) begin
    if (below) begin
      step <= 20'h10000;
    end else if (above) begin
      step <= 20'hfffff;
    end else begin
      step <= raw[19:0];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      clamped <= 1'b0;
    end else begin
      clamped <= valid_pipe[3] && (below || above);
    end
  end

endmodule
