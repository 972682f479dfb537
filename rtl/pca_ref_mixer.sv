// Reference mixer

module pca_ref_mixer (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               in_valid,
  input  logic               in_frame,
  input  logic signed [11:0] b1_i,
  input  logic signed [11:0] b1_q,
  input  logic signed [11:0] b2_i,
  input  logic signed [11:0] b2_q,
  output logic               out_valid,
  output logic               out_frame,
  output logic signed [15:0] mix_i,
  output logic signed [15:0] mix_q
);

  // Split beat note 2 into high and low halves
  logic signed [5:0]  b2_i_high;
  logic signed [5:0]  b2_q_high;
  logic signed [6:0]  b2_i_low;
  logic signed [6:0]  b2_q_low;

  assign b2_i_high = b2_i[11:6];
  assign b2_q_high = b2_q[11:6];
  assign b2_i_low = $signed({1'b0, b2_i[5:0]});
  assign b2_q_low = $signed({1'b0, b2_q[5:0]});

  // Stage 1: partial products
  logic signed [17:0] ii_high;
  logic signed [18:0] ii_low;
  logic signed [17:0] qq_high;
  logic signed [18:0] qq_low;
  logic signed [17:0] qi_high;
  logic signed [18:0] qi_low;
  logic signed [17:0] iq_high;
  logic signed [18:0] iq_low;

  always_ff @(posedge clk) begin
    ii_high <= b1_i * b2_i_high;
    ii_low <= b1_i * b2_i_low;
    qq_high <= b1_q * b2_q_high;
    qq_low <= b1_q * b2_q_low;
    qi_high <= b1_q * b2_i_high;
    qi_low <= b1_q * b2_i_low;
    iq_high <= b1_i * b2_q_high;
    iq_low <= b1_i * b2_q_low;
  end

  // Stage 2: sum and round
  logic signed [24:0] sum_i;
  logic signed [24:0] sum_q;
  logic signed [16:0] round_i;
  logic signed [16:0] round_q;

  assign sum_i = (25'(ii_high) <<< 6) + 25'(ii_low) + (25'(qq_high) <<< 6) + 25'(qq_low)
               + 25'sd128;
  assign sum_q = (25'(qi_high) <<< 6) + 25'(qi_low) - (25'(iq_high) <<< 6) - 25'(iq_low)
               + 25'sd128;

  always_ff @(posedge clk) begin
    round_i <= 17'(sum_i >>> 8);
    round_q <= 17'(sum_q >>> 8);
  end

  // Stage 3: saturate
  function automatic logic signed [15:0] saturate(input logic signed [16:0] value);
    if (value[16] != value[15]) begin
      return value[16] ? 16'sh8000 : 16'sh7fff;
    end
    return value[15:0];
  endfunction

  always_ff @(posedge clk) begin
    mix_i <= saturate(round_i);
    mix_q <= saturate(round_q);
  end

  // Control pipeline
  logic [2:0] valid_pipe;
  logic [2:0] frame_pipe;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_pipe <= '0;
      frame_pipe <= '0;
    end else begin
      valid_pipe <= {valid_pipe[1:0], in_valid};
      frame_pipe <= {frame_pipe[1:0], in_frame};
    end
  end

  assign out_valid = valid_pipe[2];
  assign out_frame = frame_pipe[2];

endmodule
