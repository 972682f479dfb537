// Signal rotator

module pca_rotator (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               in_valid,
  input  logic               in_frame,
  input  logic signed [15:0] sig_i,
  input  logic signed [15:0] sig_q,
  input  logic signed [11:0] b1_i,
  input  logic signed [11:0] b1_q,
  output logic               out_valid,
  output logic               out_frame,
  output logic signed [17:0] rot_i,
  output logic signed [17:0] rot_q
);

  // Split beat note 1 into high and low halves
  logic signed [5:0] b1_i_high;
  logic signed [5:0] b1_q_high;
  logic signed [6:0] b1_i_low;
  logic signed [6:0] b1_q_low;

  assign b1_i_high = b1_i[11:6];
  assign b1_q_high = b1_q[11:6];
  assign b1_i_low = $signed({1'b0, b1_i[5:0]});
  assign b1_q_low = $signed({1'b0, b1_q[5:0]});

  // Stage 1: partial products
  logic signed [21:0] ii_high;
  logic signed [22:0] ii_low;
  logic signed [21:0] qq_high;
  logic signed [22:0] qq_low;
  logic signed [21:0] qi_high;
  logic signed [22:0] qi_low;
  logic signed [21:0] iq_high;
  logic signed [22:0] iq_low;

  always_ff @(posedge clk) begin
    ii_high <= sig_i * b1_i_high;
    ii_low <= sig_i * b1_i_low;
    qq_high <= sig_q * b1_q_high;
    qq_low <= sig_q * b1_q_low;
    qi_high <= sig_q * b1_i_high;
    qi_low <= sig_q * b1_i_low;
    iq_high <= sig_i * b1_q_high;
    iq_low <= sig_i * b1_q_low;
  end

  // Stage 2: sum and round
  logic signed [28:0] sum_i;
  logic signed [28:0] sum_q;
  logic signed [18:0] round_i;
  logic signed [18:0] round_q;

  assign sum_i = (29'(ii_high) <<< 6) + 29'(ii_low) + (29'(qq_high) <<< 6) + 29'(qq_low)
               + 29'sd512;
  assign sum_q = (29'(qi_high) <<< 6) + 29'(qi_low) - (29'(iq_high) <<< 6) - 29'(iq_low)
               + 29'sd512;

  always_ff @(posedge clk) begin
    round_i <= 19'(sum_i >>> 10);
    round_q <= 19'(sum_q >>> 10);
  end

  // Stage 3: saturate
  function automatic logic signed [17:0] saturate(input logic signed [18:0] value);
    if (value[18] != value[17]) begin
      return value[18] ? 18'sh20000 : 18'sh1ffff;
    end
    return value[17:0];
  endfunction

  always_ff @(posedge clk) begin
    rot_i <= saturate(round_i);
    rot_q <= saturate(round_q);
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
