// Servo bus pass-through

module pca_passthrough (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [71:0] pt_in,
  output logic [71:0] pt_out
);

  logic [71:0] south_q;

  // Capture pt_in at the south edge
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      south_q <= '0;
    end else begin
      south_q <= pt_in;
    end
  end

  // Drive pt_out from the north edge
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pt_out <= '0;
    end else begin
      pt_out <= south_q;
    end
  end

endmodule
