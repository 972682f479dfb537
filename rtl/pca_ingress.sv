// Ingress registers

module pca_ingress (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        accept,
  input  logic        smp_valid,
  input  logic [81:0] smp_data,
  output logic        sample_valid,
  output logic        frame_start,
  output logic [15:0] sig_i,
  output logic [15:0] sig_q,
  output logic [11:0] b1_i,
  output logic [11:0] b1_q,
  output logic [11:0] b2_i,
  output logic [11:0] b2_q,
  output logic        cfg_valid,
  output logic [2:0]  cfg_addr,
  output logic [19:0] cfg_data,
  output logic        drop
);

  logic        taken;
  logic        is_config;
  logic        known_address;
  logic [79:0] word;

  // Decode word kind
  assign taken = smp_valid && accept;
  assign is_config = smp_data[81];
  assign known_address = (smp_data[71:67] == 5'd0) && (smp_data[66:64] != 3'd0);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sample_valid <= 1'b0;
      frame_start <= 1'b0;
      cfg_valid <= 1'b0;
      drop <= 1'b0;
    end else begin
      sample_valid <= taken && !is_config;
      frame_start <= taken && !is_config && smp_data[80];
      cfg_valid <= taken && is_config && known_address;
      drop <= smp_valid && !accept;
    end
  end

  // Register word body
  always_ff @(posedge clk) begin
    word <= smp_data[79:0];
  end

  assign sig_i = word[15:0];
  assign sig_q = word[31:16];
  assign b1_i = word[43:32];
  assign b1_q = word[55:44];
  assign b2_i = word[67:56];
  assign b2_q = word[79:68];
  assign cfg_addr = word[66:64];
  assign cfg_data = word[19:0];

endmodule
