// Resampler

module pca_resampler
  import pca_pkg::*;
(
  input  logic               clk,
  input  logic               rst_n,
  input  logic               in_valid,
  input  logic               in_frame,
  input  logic signed [17:0] rot_i,
  input  logic signed [17:0] rot_q,
  input  logic [19:0]        step,
  input  logic               clamped,
  input  logic               step_valid,
  input  logic               cfg_valid,
  input  logic [2:0]         cfg_addr,
  input  logic [19:0]        cfg_data,
  input  logic               drop,
  output logic               point_valid,
  output logic               point_frame,
  output logic [11:0]        point_index,
  output logic signed [19:0] point_i,
  output logic signed [19:0] point_q,
  output logic               sample_valid,
  output logic               sample_clamped,
  output logic               out_cfg_valid,
  output logic [2:0]         out_cfg_addr,
  output logic [19:0]        out_cfg_data,
  output logic               out_drop
);

  `include "pca_coef_table.svh"

  localparam int STAGES = L_RESAMPLER;
  localparam logic [11:0] INDEX_BEYOND = 12'(POINTS_MAX);

  // Check table size
  initial begin
    assert ($size(COEF_I, 2) == TAPS && $size(COEF_Q, 2) == TAPS)
      else $fatal(1, "coefficient table does not match TAPS = %0d", TAPS);
  end

  // Step arrives with its sample
  assert property (@(posedge clk) disable iff (!rst_n) step_valid == in_valid)
    else $error("step valid %b differs from sample valid %b", step_valid, in_valid);

  // Stage 1: position accumulator
  // An emitting position is below one interval, so only its low 16 bits are
  // added to the step less one interval, which keeps the loop to one adder.
  logic [19:0] position;
  logic [19:0] step_less;
  logic [19:0] advanced;
  logic        emit;
  logic [4:0]  phase;

  assign step_less = step - 20'h10000;
  assign advanced = step_less + {4'd0, position[15:0]};
  assign emit = in_frame || (position[19:16] == 4'd0);
  assign phase = in_frame ? 5'd0 : position[15:11];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      position <= '0;
    end else if (in_valid) begin
      if (in_frame) begin
        position <= step_less;
      end else if (emit) begin
        position <= advanced;
      end else begin
        position <= {position[19:16] - 4'd1, position[15:0]};
      end
    end
  end

  // Stage 1: point index
  logic [11:0] next_index;
  logic [11:0] index;

  assign index = in_frame ? 12'd0 : next_index;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      next_index <= INDEX_BEYOND;
    end else if (in_valid && emit) begin
      next_index <= (index == INDEX_BEYOND) ? INDEX_BEYOND : index + 12'd1;
    end
  end

  // Stage 1: tap line
  logic signed [17:0] tap_i [TAPS];
  logic signed [17:0] tap_q [TAPS];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int j = 0; j < TAPS; j++) begin
        tap_i[j] <= '0;
        tap_q[j] <= '0;
      end
    end else if (in_valid) begin
      tap_i[0] <= rot_i;
      tap_q[0] <= rot_q;
      for (int j = 1; j < TAPS; j++) begin
        tap_i[j] <= tap_i[j-1];
        tap_q[j] <= tap_q[j-1];
      end
    end
  end

  // Stage 1: coefficient lookup
  logic signed [11:0] coef_i [TAPS];
  logic signed [11:0] coef_q [TAPS];

  always_ff @(posedge clk) begin
    for (int j = 0; j < TAPS; j++) begin
      coef_i[j] <= COEF_I[phase][j];
      coef_q[j] <= COEF_Q[phase][j];
    end
  end

  // Stage 2: partial products on coefficient halves
  logic signed [23:0] ii_high [TAPS];
  logic signed [23:0] ii_low [TAPS];
  logic signed [23:0] qq_high [TAPS];
  logic signed [23:0] qq_low [TAPS];
  logic signed [23:0] iq_high [TAPS];
  logic signed [23:0] iq_low [TAPS];
  logic signed [23:0] qi_high [TAPS];
  logic signed [23:0] qi_low [TAPS];

  for (genvar j = 0; j < TAPS; j++) begin : g_product
    logic signed [5:0] i_high;
    logic signed [6:0] i_low;
    logic signed [5:0] q_high;
    logic signed [6:0] q_low;

    assign i_high = coef_i[j][11:6];
    assign i_low = $signed({1'b0, coef_i[j][5:0]});
    assign q_high = coef_q[j][11:6];
    assign q_low = $signed({1'b0, coef_q[j][5:0]});

    always_ff @(posedge clk) begin
      ii_high[j] <= tap_i[j] * i_high;
      ii_low[j] <= tap_i[j] * i_low;
      qq_high[j] <= tap_q[j] * q_high;
      qq_low[j] <= tap_q[j] * q_low;
      iq_high[j] <= tap_q[j] * i_high;
      iq_low[j] <= tap_q[j] * i_low;
      qi_high[j] <= tap_i[j] * q_high;
      qi_low[j] <= tap_i[j] * q_low;
    end
  end

  // Stage 3: complex product of each tap
  logic signed [30:0] term_i [TAPS];
  logic signed [30:0] term_q [TAPS];

  always_ff @(posedge clk) begin
    for (int j = 0; j < TAPS; j++) begin
      term_i[j] <= (31'(ii_high[j]) <<< 6) + 31'(ii_low[j])
                 - (31'(qq_high[j]) <<< 6) - 31'(qq_low[j]);
      term_q[j] <= (31'(iq_high[j]) <<< 6) + 31'(iq_low[j])
                 + (31'(qi_high[j]) <<< 6) + 31'(qi_low[j]);
    end
  end

  // Stage 4: sum over taps and round
  logic signed [33:0] sum_i;
  logic signed [33:0] sum_q;
  logic signed [23:0] round_i;
  logic signed [23:0] round_q;

  always_comb begin
    sum_i = 34'sd512;
    sum_q = 34'sd512;
    for (int j = 0; j < TAPS; j++) begin
      sum_i = sum_i + 34'(term_i[j]);
      sum_q = sum_q + 34'(term_q[j]);
    end
  end

  always_ff @(posedge clk) begin
    round_i <= 24'(sum_i >>> 10);
    round_q <= 24'(sum_q >>> 10);
  end

  // Stage 5: saturate, then delay to the output
  function automatic logic signed [19:0] saturate(input logic signed [23:0] value);
    if (value > 24'sh07ffff) begin
      return 20'sh7ffff;
    end
    if (value < -24'sh080000) begin
      return 20'sh80000;
    end
    return value[19:0];
  endfunction

  logic signed [19:0] point_stage_i [STAGES-4];
  logic signed [19:0] point_stage_q [STAGES-4];

  always_ff @(posedge clk) begin
    point_stage_i[0] <= saturate(round_i);
    point_stage_q[0] <= saturate(round_q);
    for (int s = 1; s < STAGES - 4; s++) begin
      point_stage_i[s] <= point_stage_i[s-1];
      point_stage_q[s] <= point_stage_q[s-1];
    end
  end

  assign point_i = point_stage_i[STAGES-5];
  assign point_q = point_stage_q[STAGES-5];

  // Control and side band pipeline
  typedef struct packed {
    logic        sample;
    logic        point;
    logic        frame;
    logic [11:0] index;
    logic        clamped;
    logic        cfg_valid;
    logic [2:0]  cfg_addr;
    logic [19:0] cfg_data;
    logic        drop;
  } control_t;

  control_t control_in;
  control_t control [STAGES];

  always_comb begin
    control_in.sample = in_valid;
    control_in.point = in_valid && emit;
    control_in.frame = in_valid && in_frame;
    control_in.index = index;
    control_in.clamped = in_valid && clamped;
    control_in.cfg_valid = cfg_valid;
    control_in.cfg_addr = cfg_addr;
    control_in.cfg_data = cfg_data;
    control_in.drop = drop;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int s = 0; s < STAGES; s++) begin
        control[s] <= '0;
      end
    end else begin
      control[0] <= control_in;
      for (int s = 1; s < STAGES; s++) begin
        control[s] <= control[s-1];
      end
    end
  end

  assign sample_valid = control[STAGES-1].sample;
  assign point_valid = control[STAGES-1].point;
  assign point_frame = control[STAGES-1].frame;
  assign point_index = control[STAGES-1].index;
  assign sample_clamped = control[STAGES-1].clamped;
  assign out_cfg_valid = control[STAGES-1].cfg_valid;
  assign out_cfg_addr = control[STAGES-1].cfg_addr;
  assign out_cfg_data = control[STAGES-1].cfg_data;
  assign out_drop = control[STAGES-1].drop;

endmodule
