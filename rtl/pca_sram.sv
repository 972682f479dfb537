// Sum memory bank

module pca_sram (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        read_enable,
  input  logic [8:0]  read_address,
  output logic [31:0] read_data,
  input  logic        write_enable,
  input  logic [8:0]  write_address,
  input  logic [31:0] write_data
);

  logic [31:0] macro_data;
  logic [31:0] unused_data;
  logic        read_pending;

  // Port 0 writes, port 1 reads
  sky130_sram_2kbyte_1rw1r_32x512_8 u_macro (
    .clk0  (clk),
    .csb0  (!write_enable),
    .web0  (1'b0),
    .wmask0(4'hF),
    .addr0 (write_address),
    .din0  (write_data),
    .dout0 (unused_data),
    .clk1  (clk),
    .csb1  (!read_enable),
    .addr1 (read_address),
    .dout1 (macro_data)
  );

  // Track a read in flight
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_pending <= 1'b0;
    end else begin
      read_pending <= read_enable;
    end
  end

  // Capture read data beside the macro
  always_ff @(posedge clk) begin
    if (read_pending) begin
      read_data <= macro_data;
    end
  end

endmodule
