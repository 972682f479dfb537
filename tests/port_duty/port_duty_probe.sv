// SRAM port activity probe

module port_duty_probe (
  input logic clk,
  input logic write_clk,
  input logic read_clk,
  input logic write_clock_enable,
  input logic read_clock_enable,
  input logic write_select_n,
  input logic read_select_n
);

  longint unsigned clock_edges = 0;
  longint unsigned write_edges = 0;
  longint unsigned read_edges = 0;
  longint unsigned write_enabled = 0;
  longint unsigned read_enabled = 0;
  longint unsigned write_accesses = 0;
  longint unsigned read_accesses = 0;
  longint unsigned write_stopped = 0;
  longint unsigned read_stopped = 0;
  logic sampled = 1'b0;
  logic write_enable_sample;
  logic read_enable_sample;
  logic write_select_sample;
  logic read_select_sample;

  // Sample the enables and chip selects mid-cycle, clear of the rising
  // edge that the gates and the macro act on, so that no race of the
  // zero-delay run decides which cycle a value counts in
  always @(negedge clk) begin
    sampled <= 1'b1;
    write_enable_sample <= write_clock_enable;
    read_enable_sample <= read_clock_enable;
    write_select_sample <= write_select_n;
    read_select_sample <= read_select_n;
  end

  // Count cycles, open gates and accesses on the ungated clock
  always @(posedge clk) begin
    clock_edges <= clock_edges + 1;
    if (sampled) begin
      write_enabled <= write_enabled + longint'(write_enable_sample);
      read_enabled <= read_enabled + longint'(read_enable_sample);
      write_accesses <= write_accesses + longint'(!write_select_sample);
      read_accesses <= read_accesses + longint'(!read_select_sample);
      write_stopped <= write_stopped + longint'(!write_select_sample && !write_enable_sample);
      read_stopped <= read_stopped + longint'(!read_select_sample && !read_enable_sample);
    end
  end

  // Count the edges at the macro's clock pins
  always @(posedge write_clk) write_edges <= write_edges + 1;
  always @(posedge read_clk) read_edges <= read_edges + 1;

  final begin
    $display("PORT_DUTY %m time_ns=%0.3f clock=%0d port0_edges=%0d port0_enabled=%0d port0_accesses=%0d %s",
             $realtime, clock_edges, write_edges, write_enabled, write_accesses,
             $sformatf("port0_stopped=%0d port1_edges=%0d port1_enabled=%0d port1_accesses=%0d port1_stopped=%0d",
                       write_stopped, read_edges, read_enabled, read_accesses, read_stopped));
  end

endmodule

bind pca_sram port_duty_probe port_duty_probe (
  .clk               (clk),
  .write_clk         (u_macro.clk0),
  .read_clk          (u_macro.clk1),
  .write_clock_enable(write_clock_enable),
  .read_clock_enable (read_clock_enable),
  .write_select_n    (u_macro.csb0),
  .read_select_n     (u_macro.csb1)
);
