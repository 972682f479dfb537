// Vectoring CORDIC

module pca_cordic (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               in_valid,
  input  logic               in_frame,
  input  logic signed [15:0] x,
  input  logic signed [15:0] y,
  output logic               out_valid,
  output logic               out_frame,
  output logic [15:0]        theta
);

  localparam int STAGES = 9;

  localparam logic [15:0] ANGLE [16] = '{
    16'd8192, 16'd4836, 16'd2555, 16'd1297, 16'd651, 16'd326, 16'd163, 16'd81,
    16'd41, 16'd20, 16'd10, 16'd5, 16'd3, 16'd1, 16'd1, 16'd0
  };

  logic signed [19:0] x_stage [STAGES];
  logic signed [19:0] y_stage [STAGES];
  logic [15:0]        z_stage [STAGES];

  // Stage 0: fold into the right half plane
  logic signed [19:0] x_wide;
  logic signed [19:0] y_wide;

  assign x_wide = 20'(x);
  assign y_wide = 20'(y);

  always_ff @(posedge clk) begin
    if (x_wide < 0) begin
      x_stage[0] <= -x_wide;
      y_stage[0] <= -y_wide;
      z_stage[0] <= 16'h8000;
    end else begin
      x_stage[0] <= x_wide;
      y_stage[0] <= y_wide;
      z_stage[0] <= 16'h0000;
    end
  end

  // Stages 1 to 8: two iterations each
  for (genvar s = 1; s < STAGES; s++) begin : g_stage
    logic signed [19:0] x_next;
    logic signed [19:0] y_next;
    logic [15:0]        z_next;

    always_comb begin
      logic signed [19:0] x_work;
      logic signed [19:0] y_work;
      logic [15:0]        z_work;
      x_work = x_stage[s-1];
      y_work = y_stage[s-1];
      z_work = z_stage[s-1];
      for (int k = 2 * (s - 1); k < 2 * s; k++) begin
        if (y_work >= 0) begin
          x_next = x_work + (y_work >>> k);
          y_next = y_work - (x_work >>> k);
          z_next = z_work + ANGLE[k];
        end else begin
          x_next = x_work - (y_work >>> k);
          y_next = y_work + (x_work >>> k);
          z_next = z_work - ANGLE[k];
        end
        x_work = x_next;
        y_work = y_next;
        z_work = z_next;
      end
    end

    always_ff @(posedge clk) begin
      x_stage[s] <= x_next;
      y_stage[s] <= y_next;
      z_stage[s] <= z_next;
    end
  end

  assign theta = z_stage[STAGES-1];

  // Control pipeline
  logic [STAGES-1:0] valid_pipe;
  logic [STAGES-1:0] frame_pipe;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_pipe <= '0;
      frame_pipe <= '0;
    end else begin
      valid_pipe <= {valid_pipe[STAGES-2:0], in_valid};
      frame_pipe <= {frame_pipe[STAGES-2:0], in_frame};
    end
  end

  assign out_valid = valid_pipe[STAGES-1];
  assign out_frame = frame_pipe[STAGES-1];

endmodule
