// Alignment delay line

module pca_align_delay
  import pca_pkg::*;
#(
  parameter int WIDTH = 1,
  parameter int DEPTH = 1
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic [WIDTH-1:0] in_data,
  output logic [WIDTH-1:0] out_data
);

  // Check that the signal path matches the phase path
  initial begin
    assert (L_ROTATOR + L_ALIGN == L_PHASE)
      else $fatal(1, "signal path latency %0d differs from phase path latency %0d",
                  L_ROTATOR + L_ALIGN, L_PHASE);
  end

  if (DEPTH == 0) begin : g_wire
    assign out_data = in_data;
  end else begin : g_line
    logic [WIDTH-1:0] line [DEPTH];

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        for (int s = 0; s < DEPTH; s++) begin
          line[s] <= '0;
        end
      end else begin
        line[0] <= in_data;
        for (int s = 1; s < DEPTH; s++) begin
          line[s] <= line[s-1];
        end
      end
    end

    assign out_data = line[DEPTH-1];
  end

endmodule
