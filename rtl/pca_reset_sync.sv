// Reset synchronizer

module pca_reset_sync #(
  parameter int STAGES = 3,
  parameter bit FALLING = 1'b0
) (
  input  logic clk,
  input  logic rst_n,
  input  logic test_mode,
  output logic rst_sync_n
);

  logic [STAGES-1:0] chain_q;

  // assert at once, release on the chosen edge
  if (FALLING) begin : g_falling
    always_ff @(negedge clk or negedge rst_n) begin
      if (!rst_n) begin
        chain_q <= '0;
      end else begin
        chain_q <= {chain_q[STAGES-2:0], 1'b1};
      end
    end
  end else begin : g_rising
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        chain_q <= '0;
      end else begin
        chain_q <= {chain_q[STAGES-2:0], 1'b1};
      end
    end
  end

  // bypass in test mode so scan controls the reset directly
  assign rst_sync_n = test_mode ? rst_n : chain_q[STAGES-1];

endmodule
