// Mousebird-PCA parameters

package pca_pkg;

  // resampler size
  localparam int TAPS = 6;

  // unit latencies in clk_core cycles
  localparam int L_INGRESS = 1;
  localparam int L_MIXER = 3;
  localparam int L_CORDIC = 9;
  localparam int L_TRACKER = 4;
  localparam int L_ROTATOR = 3;
  localparam int L_PHASE = L_MIXER + L_CORDIC + L_TRACKER;
  localparam int L_ALIGN = L_PHASE - L_ROTATOR;
  localparam int L_RESAMPLER = 7;

  // configuration map
  localparam logic [7:0] ADDR_FRAME_POINTS = 8'h01;
  localparam logic [7:0] ADDR_RUN_FRAMES = 8'h02;
  localparam logic [7:0] ADDR_STEP = 8'h03;
  localparam logic [7:0] ADDR_DRIFT_SHIFT = 8'h04;
  localparam logic [7:0] ADDR_DRIFT_GAIN = 8'h05;
  localparam logic [7:0] ADDR_DRIFT_START = 8'h06;
  localparam logic [7:0] ADDR_RUN_CONTROL = 8'h07;

  // sizes
  localparam int POINTS_MAX = 2048;
  localparam int CLEAR_CYCLES = 512;
  localparam int DRAIN_CYCLES = 64;
  localparam int SCAN_CHAINS = 16;

endpackage
