// Mousebird-PCA top

module mousebird_pca
  import pca_pkg::*;
(
  input  logic        clk_hi,
  input  logic        clk_lo,
  input  logic        scan_clk,
  input  logic        clk_sys,
  input  logic        core_rst_n,
  input  logic        sys_rst_n,
  input  logic        smp_valid,
  input  logic [81:0] smp_data,
  input  logic        rate_sel,
  output logic        rate_ack,
  output logic        core_ready,
  output logic        rd_valid,
  output logic        rd_last,
  output logic [63:0] rd_data,
  input  logic        rd_ready,
  input  logic [71:0] pt_in,
  output logic [71:0] pt_out,
  input  logic        test_mode,
  input  logic        scan_en,
  input  logic [15:0] scan_in,
  output logic [15:0] scan_out
);

  localparam int SIDE_WIDTH = 25;
  localparam int SIGNAL_WIDTH = 38;

  logic        clk_core;
  logic        core_rst_sync_n;
  logic        sys_rst_sync_n;
  logic        leg_hi_on;
  logic        leg_lo_on;
  logic        select;
  logic        tracker_restart;

  logic        ingress_valid;
  logic        ingress_frame;
  logic [15:0] ingress_sig_i;
  logic [15:0] ingress_sig_q;
  logic [11:0] ingress_b1_i;
  logic [11:0] ingress_b1_q;
  logic [11:0] ingress_b2_i;
  logic [11:0] ingress_b2_q;
  logic        ingress_cfg_valid;
  logic [2:0]  ingress_cfg_addr;
  logic [19:0] ingress_cfg_data;
  logic        ingress_drop;

  logic        mixer_valid;
  logic        mixer_frame;
  logic [15:0] mix_i;
  logic [15:0] mix_q;
  logic        cordic_valid;
  logic        cordic_frame;
  logic [15:0] theta;
  logic [SIDE_WIDTH-1:0] side_in;
  logic [SIDE_WIDTH-1:0] side_out;

  logic        tracker_valid;
  logic [19:0] step;
  logic        clamped;
  logic        tracker_cfg_valid;
  logic [2:0]  tracker_cfg_addr;
  logic [19:0] tracker_cfg_data;
  logic        tracker_drop;

  logic        rotator_valid;
  logic        rotator_frame;
  logic [17:0] rot_i;
  logic [17:0] rot_q;
  logic [SIGNAL_WIDTH-1:0] signal_in;
  logic [SIGNAL_WIDTH-1:0] signal_out;
  logic        aligned_valid;
  logic        aligned_frame;
  logic [17:0] aligned_i;
  logic [17:0] aligned_q;

  logic        point_valid;
  logic        point_frame;
  logic [11:0] point_index;
  logic [19:0] point_i;
  logic [19:0] point_q;
  logic        sample_valid;
  logic        sample_clamped;
  logic        point_cfg_valid;
  logic [2:0]  point_cfg_addr;
  logic [19:0] point_cfg_data;
  logic        point_drop;

  logic        readout_start;
  logic [63:0] readout_header;
  logic [10:0] readout_last_index;
  logic        readout_done;
  logic        readout_read;
  logic [10:0] readout_index;
  logic [63:0] readout_data;
  logic        reader_active;
  logic [3:0]  fifo_free;
  logic        last_taken;
  logic        push;
  logic [63:0] push_data;
  logic        push_last;

  // Clock mux and rate control
  pca_clock_mux u_clock_mux (
    .clk_hi      (clk_hi),
    .clk_lo      (clk_lo),
    .scan_clk    (scan_clk),
    .test_mode   (test_mode),
    .core_rst_n  (core_rst_n),
    .select      (select),
    .select_reset(rate_sel),
    .core_active (core_rst_sync_n),
    .clk_core    (clk_core),
    .leg_hi_on   (leg_hi_on),
    .leg_lo_on   (leg_lo_on)
  );

  pca_rate_control u_rate_control (
    .clk            (clk_core),
    .rst_n          (core_rst_sync_n),
    .rate_sel       (rate_sel),
    .smp_valid      (smp_valid),
    .leg_hi_on      (leg_hi_on),
    .leg_lo_on      (leg_lo_on),
    .select         (select),
    .rate_ack       (rate_ack),
    .core_ready     (core_ready),
    .tracker_restart(tracker_restart)
  );

  // Reset synchronizers
  pca_reset_sync #(
    .STAGES (3),
    .FALLING(1'b0)
  ) u_core_reset_sync (
    .clk       (clk_core),
    .rst_n     (core_rst_n),
    .test_mode (test_mode),
    .rst_sync_n(core_rst_sync_n)
  );

  pca_reset_sync #(
    .STAGES (3),
    .FALLING(1'b0)
  ) u_sys_reset_sync (
    .clk       (clk_sys),
    .rst_n     (sys_rst_n),
    .test_mode (test_mode),
    .rst_sync_n(sys_rst_sync_n)
  );

  // Ingress
  pca_ingress u_ingress (
    .clk         (clk_core),
    .rst_n       (core_rst_sync_n),
    .accept      (core_ready),
    .smp_valid   (smp_valid),
    .smp_data    (smp_data),
    .sample_valid(ingress_valid),
    .frame_start (ingress_frame),
    .sig_i       (ingress_sig_i),
    .sig_q       (ingress_sig_q),
    .b1_i        (ingress_b1_i),
    .b1_q        (ingress_b1_q),
    .b2_i        (ingress_b2_i),
    .b2_q        (ingress_b2_q),
    .cfg_valid   (ingress_cfg_valid),
    .cfg_addr    (ingress_cfg_addr),
    .cfg_data    (ingress_cfg_data),
    .drop        (ingress_drop)
  );

  // Phase path
  pca_ref_mixer u_ref_mixer (
    .clk      (clk_core),
    .rst_n    (core_rst_sync_n),
    .in_valid (ingress_valid),
    .in_frame (ingress_frame),
    .b1_i     (ingress_b1_i),
    .b1_q     (ingress_b1_q),
    .b2_i     (ingress_b2_i),
    .b2_q     (ingress_b2_q),
    .out_valid(mixer_valid),
    .out_frame(mixer_frame),
    .mix_i    (mix_i),
    .mix_q    (mix_q)
  );

  pca_cordic u_cordic (
    .clk      (clk_core),
    .rst_n    (core_rst_sync_n),
    .in_valid (mixer_valid),
    .in_frame (mixer_frame),
    .x        (mix_i),
    .y        (mix_q),
    .out_valid(cordic_valid),
    .out_frame(cordic_frame),
    .theta    (theta)
  );

  // Carry the side band beside the mixer and CORDIC
  assign side_in = {ingress_cfg_valid, ingress_cfg_addr, ingress_cfg_data, ingress_drop};

  pca_align_delay #(
    .WIDTH(SIDE_WIDTH),
    .DEPTH(L_MIXER + L_CORDIC)
  ) u_side_delay (
    .clk     (clk_core),
    .rst_n   (core_rst_sync_n),
    .in_data (side_in),
    .out_data(side_out)
  );

  pca_phase_tracker u_phase_tracker (
    .clk          (clk_core),
    .rst_n        (core_rst_sync_n),
    .restart      (tracker_restart),
    .in_valid     (cordic_valid),
    .in_frame     (cordic_frame),
    .theta        (theta),
    .cfg_valid    (side_out[24]),
    .cfg_addr     (side_out[23:21]),
    .cfg_data     (side_out[20:1]),
    .drop         (side_out[0]),
    .out_valid    (tracker_valid),
    .out_frame    (),
    .step         (step),
    .clamped      (clamped),
    .out_cfg_valid(tracker_cfg_valid),
    .out_cfg_addr (tracker_cfg_addr),
    .out_cfg_data (tracker_cfg_data),
    .out_drop     (tracker_drop)
  );

  // Signal path
  pca_rotator u_rotator (
    .clk      (clk_core),
    .rst_n    (core_rst_sync_n),
    .in_valid (ingress_valid),
    .in_frame (ingress_frame),
    .sig_i    (ingress_sig_i),
    .sig_q    (ingress_sig_q),
    .b1_i     (ingress_b1_i),
    .b1_q     (ingress_b1_q),
    .out_valid(rotator_valid),
    .out_frame(rotator_frame),
    .rot_i    (rot_i),
    .rot_q    (rot_q)
  );

  assign signal_in = {rotator_valid, rotator_frame, rot_i, rot_q};

  pca_align_delay #(
    .WIDTH(SIGNAL_WIDTH),
    .DEPTH(L_ALIGN)
  ) u_align_delay (
    .clk     (clk_core),
    .rst_n   (core_rst_sync_n),
    .in_data (signal_in),
    .out_data(signal_out)
  );

  assign {aligned_valid, aligned_frame, aligned_i, aligned_q} = signal_out;

  // Resampler
  pca_resampler u_resampler (
    .clk           (clk_core),
    .rst_n         (core_rst_sync_n),
    .in_valid      (aligned_valid),
    .in_frame      (aligned_frame),
    .rot_i         (aligned_i),
    .rot_q         (aligned_q),
    .step          (step),
    .clamped       (clamped),
    .step_valid    (tracker_valid),
    .cfg_valid     (tracker_cfg_valid),
    .cfg_addr      (tracker_cfg_addr),
    .cfg_data      (tracker_cfg_data),
    .drop          (tracker_drop),
    .point_valid   (point_valid),
    .point_frame   (point_frame),
    .point_index   (point_index),
    .point_i       (point_i),
    .point_q       (point_q),
    .sample_valid  (sample_valid),
    .sample_clamped(sample_clamped),
    .out_cfg_valid (point_cfg_valid),
    .out_cfg_addr  (point_cfg_addr),
    .out_cfg_data  (point_cfg_data),
    .out_drop      (point_drop)
  );

  // Averager and SRAM field
  pca_averager u_averager (
    .clk               (clk_core),
    .rst_n             (core_rst_sync_n),
    .scan_en           (scan_en),
    .point_valid       (point_valid),
    .point_frame       (point_frame),
    .point_index       (point_index),
    .point_i           (point_i),
    .point_q           (point_q),
    .sample_valid      (sample_valid),
    .sample_clamped    (sample_clamped),
    .cfg_valid         (point_cfg_valid),
    .cfg_addr          (point_cfg_addr),
    .cfg_data          (point_cfg_data),
    .drop              (point_drop),
    .readout_start     (readout_start),
    .readout_header    (readout_header),
    .readout_last_index(readout_last_index),
    .readout_done      (readout_done),
    .readout_read      (readout_read),
    .readout_index     (readout_index),
    .readout_data      (readout_data)
  );

  // Readout
  pca_readout u_readout (
    .clk          (clk_core),
    .rst_n        (core_rst_sync_n),
    .scan_en      (scan_en),
    .start        (readout_start),
    .header       (readout_header),
    .last_index   (readout_last_index),
    .done         (readout_done),
    .read         (readout_read),
    .read_index   (readout_index),
    .read_data    (readout_data),
    .reader_active(reader_active),
    .fifo_free    (fifo_free),
    .last_taken   (last_taken),
    .push         (push),
    .push_data    (push_data),
    .push_last    (push_last)
  );

  pca_async_fifo u_async_fifo (
    .test_mode    (test_mode),
    .scan_en      (scan_en),
    .core_clk     (clk_core),
    .core_rst_n   (core_rst_sync_n),
    .push         (push),
    .push_data    (push_data),
    .push_last    (push_last),
    .free         (fifo_free),
    .reader_active(reader_active),
    .last_taken   (last_taken),
    .sys_clk      (clk_sys),
    .sys_rst_n    (sys_rst_sync_n),
    .rd_valid     (rd_valid),
    .rd_data      (rd_data),
    .rd_last      (rd_last),
    .rd_ready     (rd_ready)
  );

  // Pass-through
  pca_passthrough u_passthrough (
    .clk   (clk_sys),
    .rst_n (sys_rst_sync_n),
    .pt_in (pt_in),
    .pt_out(pt_out)
  );

  // Scan chains are stitched after placement
  assign scan_out = '0;

endmodule
