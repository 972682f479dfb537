// Rate controller

module pca_rate_control (
  input  logic clk,
  input  logic rst_n,
  input  logic rate_sel,
  input  logic smp_valid,
  input  logic leg_hi_on,
  input  logic leg_lo_on,
  output logic select,
  output logic rate_ack,
  output logic core_ready,
  output logic tracker_restart
);

  localparam int QUIET_CYCLES = 64;
  localparam int QUIET_WIDTH = $clog2(QUIET_CYCLES);

  typedef enum logic [1:0] {
    READY,
    DRAIN,
    SWITCH
  } state_t;

  state_t state;
  logic rate_request;
  logic hi_on;
  logic lo_on;
  logic valid_q;
  logic [QUIET_WIDTH-1:0] quiet_count;
  logic pending;
  logic flip;
  logic new_leg_on;
  logic old_leg_on;
  logic leg_agrees;
  logic complete;

  // The synchronizers have no reset because they must run while the core
  // reset synchronizer releases. Their two stages settle within the three
  // edges that the core reset takes to release.
  pca_sync u_rate_sync (
    .clk  (clk),
    .rst_n(1'b1),
    .d    (rate_sel),
    .q    (rate_request)
  );

  pca_sync #(
    .WIDTH(2)
  ) u_leg_sync (
    .clk  (clk),
    .rst_n(1'b1),
    .d    ({leg_lo_on, leg_hi_on}),
    .q    ({lo_on, hi_on})
  );

  // register the stream valid
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_q <= 1'b0;
    end else begin
      valid_q <= smp_valid;
    end
  end

  assign pending = rate_request != rate_ack;
  assign flip = state == DRAIN && pending && !valid_q
      && quiet_count == QUIET_WIDTH'(QUIET_CYCLES - 1);
  assign new_leg_on = select ? lo_on : hi_on;
  assign old_leg_on = select ? hi_on : lo_on;
  assign leg_agrees = new_leg_on && !old_leg_on;
  assign complete = state == SWITCH && leg_agrees;

  // Load select and rate_ack from rate_sel while in reset instead of
  // clearing them, so clk_core does not switch back at release.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      select <= rate_request;
      rate_ack <= rate_request;
    end else begin
      if (flip) begin
        select <= !select;
      end
      if (complete) begin
        rate_ack <= select;
      end
    end
  end

  // sequence the switch
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= READY;
      quiet_count <= '0;
      core_ready <= 1'b0;
      tracker_restart <= 1'b0;
    end else begin
      tracker_restart <= 1'b0;
      case (state)
        // hold core_ready low until clk_core runs on the selected leg,
        // which after reset differs only if rate_sel moved at release
        READY: begin
          core_ready <= !pending && leg_agrees;
          quiet_count <= '0;
          if (pending) begin
            state <= DRAIN;
          end
        end
        DRAIN: begin
          if (!pending) begin
            state <= READY;
            core_ready <= 1'b1;
          end else if (valid_q) begin
            quiet_count <= '0;
          end else if (flip) begin
            state <= SWITCH;
          end else begin
            quiet_count <= quiet_count + 1'b1;
          end
        end
        SWITCH: begin
          if (complete) begin
            state <= READY;
            core_ready <= rate_request == select;
            tracker_restart <= 1'b1;
          end
        end
        default: begin
          state <= READY;
        end
      endcase
    end
  end

endmodule
