SRAM port clock gating: the functional change of release 1.5, applied by make to a copy of rtl/ (eco/gate.mk)

--- a/pca_averager.sv
+++ b/pca_averager.sv
@@ -94,6 +94,7 @@
   logic [1:0]  read_bank_2;
   logic [3:0]  read_enable;
   logic [3:0]  write_enable;
+  logic [3:0]  write_hold;
   logic [8:0]  write_address;
   logic [31:0] write_data_i;
   logic [31:0] write_data_q;
@@ -379,6 +380,16 @@
     end
   end
 
+  // Keep each bank's port 0 clock running in the cycle after a write. A
+  // stream write to a bank in the last cycle stands in w1_valid and
+  // w1_index, and the clear's last write in the armed state, which only
+  // the clear enters. In core reset the hold stands for every bank.
+  always_comb begin
+    for (int bank = 0; bank < 4; bank++) begin
+      write_hold[bank] = (w1_valid && (w1_index[10:9] == bank[1:0])) || (state == STATE_ARMED) || !rst_n;
+    end
+  end
+
   // Route port 0 requests
   assign write_address = clearing ? clear_address : s2_index[8:0];
   assign write_data_i = clearing ? '0 : sum_i;
@@ -388,89 +399,105 @@
   pca_sram u_sram_i0 (
     .clk          (clk),
     .rst_n        (rst_n),
+    .scan_en      (scan_en),
     .read_enable  (read_enable[0]),
     .read_address (read_address),
     .read_data    (bank_data_i[0]),
     .write_enable (write_enable[0]),
     .write_address(write_address),
-    .write_data   (write_data_i)
+    .write_data   (write_data_i),
+    .write_hold   (write_hold[0])
   );
 
   pca_sram u_sram_i1 (
     .clk          (clk),
     .rst_n        (rst_n),
+    .scan_en      (scan_en),
     .read_enable  (read_enable[1]),
     .read_address (read_address),
     .read_data    (bank_data_i[1]),
     .write_enable (write_enable[1]),
     .write_address(write_address),
-    .write_data   (write_data_i)
+    .write_data   (write_data_i),
+    .write_hold   (write_hold[1])
   );
 
   pca_sram u_sram_i2 (
     .clk          (clk),
     .rst_n        (rst_n),
+    .scan_en      (scan_en),
     .read_enable  (read_enable[2]),
     .read_address (read_address),
     .read_data    (bank_data_i[2]),
     .write_enable (write_enable[2]),
     .write_address(write_address),
-    .write_data   (write_data_i)
+    .write_data   (write_data_i),
+    .write_hold   (write_hold[2])
   );
 
   pca_sram u_sram_i3 (
     .clk          (clk),
     .rst_n        (rst_n),
+    .scan_en      (scan_en),
     .read_enable  (read_enable[3]),
     .read_address (read_address),
     .read_data    (bank_data_i[3]),
     .write_enable (write_enable[3]),
     .write_address(write_address),
-    .write_data   (write_data_i)
+    .write_data   (write_data_i),
+    .write_hold   (write_hold[3])
   );
 
   pca_sram u_sram_q0 (
     .clk          (clk),
     .rst_n        (rst_n),
+    .scan_en      (scan_en),
     .read_enable  (read_enable[0]),
     .read_address (read_address),
     .read_data    (bank_data_q[0]),
     .write_enable (write_enable[0]),
     .write_address(write_address),
-    .write_data   (write_data_q)
+    .write_data   (write_data_q),
+    .write_hold   (write_hold[0])
   );
 
   pca_sram u_sram_q1 (
     .clk          (clk),
     .rst_n        (rst_n),
+    .scan_en      (scan_en),
     .read_enable  (read_enable[1]),
     .read_address (read_address),
     .read_data    (bank_data_q[1]),
     .write_enable (write_enable[1]),
     .write_address(write_address),
-    .write_data   (write_data_q)
+    .write_data   (write_data_q),
+    .write_hold   (write_hold[1])
   );
 
   pca_sram u_sram_q2 (
     .clk          (clk),
     .rst_n        (rst_n),
+    .scan_en      (scan_en),
     .read_enable  (read_enable[2]),
     .read_address (read_address),
     .read_data    (bank_data_q[2]),
     .write_enable (write_enable[2]),
     .write_address(write_address),
-    .write_data   (write_data_q)
+    .write_data   (write_data_q),
+    .write_hold   (write_hold[2])
   );
 
   pca_sram u_sram_q3 (
     .clk          (clk),
     .rst_n        (rst_n),
+    .scan_en      (scan_en),
     .read_enable  (read_enable[3]),
     .read_address (read_address),
     .read_data    (bank_data_q[3]),
     .write_enable (write_enable[3]),
     .write_address(write_address),
-    .write_data   (write_data_q)
+    .write_data   (write_data_q),
+    .write_hold   (write_hold[3])
   );
 
   // Select the bank read two cycles ago
--- a/pca_sram.sv
+++ b/pca_sram.sv
@@ -3,28 +3,58 @@
 module pca_sram (
   input  logic        clk,
   input  logic        rst_n,
+  input  logic        scan_en,
   input  logic        read_enable,
   input  logic [8:0]  read_address,
   output logic [31:0] read_data,
   input  logic        write_enable,
   input  logic [8:0]  write_address,
-  input  logic [31:0] write_data
+  input  logic [31:0] write_data,
+  input  logic        write_hold
 );
 
   logic [31:0] macro_data;
   logic [31:0] unused_data;
   logic        read_pending;
+  logic        write_clock_enable;
+  logic        read_clock_enable;
+  logic        write_clk;
+  logic        read_clk;
+
+  // Run each port's clock in the cycles that access the port and in the
+  // cycle after each access, so that the macro latches its chip select
+  // high before the clock stops: the macro runs an access while its clock
+  // is low. read_pending holds the last cycle's read, and write_hold the
+  // averager's record of the last cycle's write to this bank. Core reset
+  // clears read_pending, so rst_n opens the read gate in reset, and
+  // write_hold stands in reset.
+  assign write_clock_enable = write_enable || write_hold;
+  assign read_clock_enable = read_enable || read_pending || !rst_n;
+
+  pca_clock_gate u_write_gate (
+    .clk        (clk),
+    .enable     (write_clock_enable),
+    .test_enable(scan_en),
+    .gated_clk  (write_clk)
+  );
+
+  pca_clock_gate u_read_gate (
+    .clk        (clk),
+    .enable     (read_clock_enable),
+    .test_enable(scan_en),
+    .gated_clk  (read_clk)
+  );
 
   // Port 0 writes, port 1 reads
   sky130_sram_2kbyte_1rw1r_32x512_8 u_macro (
-    .clk0  (clk),
+    .clk0  (write_clk),
     .csb0  (!write_enable),
     .web0  (1'b0),
     .wmask0(4'hF),
     .addr0 (write_address),
     .din0  (write_data),
     .dout0 (unused_data),
-    .clk1  (clk),
+    .clk1  (read_clk),
     .csb1  (!read_enable),
     .addr1 (read_address),
     .dout1 (macro_data)
