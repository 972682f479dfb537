// Configuration field

module pca_config #(
  parameter logic [2:0] ADDR = 3'd1,
  parameter int WIDTH = 20,
  parameter logic [WIDTH-1:0] RESET_VALUE = '0
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             cfg_valid,
  input  logic [2:0]       cfg_addr,
  input  logic [19:0]      cfg_data,
  input  logic             apply,
  output logic [WIDTH-1:0] active,
  output logic             written
);

  logic [WIDTH-1:0] shadow;
  logic             write;

  assign write = cfg_valid && (cfg_addr == ADDR);

  // Write shadow, copy on frame start
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      shadow <= RESET_VALUE;
      active <= RESET_VALUE;
      written <= 1'b0;
    end else begin
      if (write) begin
        shadow <= cfg_data[WIDTH-1:0];
      end
      if (apply) begin
        active <= shadow;
      end
      if (write) begin
        written <= 1'b1;
      end else if (apply) begin
        written <= 1'b0;
      end
    end
  end

endmodule
