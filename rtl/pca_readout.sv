// Sum readout

module pca_readout (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        start,
  input  logic [63:0] header,
  input  logic [10:0] last_index,
  output logic        done,
  output logic        read,
  output logic [10:0] read_index,
  input  logic [63:0] read_data,
  input  logic        reader_active,
  input  logic [3:0]  fifo_free,
  input  logic        last_taken,
  output logic        push,
  output logic [63:0] push_data,
  output logic        push_last
);

  logic        storage_clk;
  logic [63:0] header_q;
  logic [10:0] last_index_q;
  logic        busy;
  logic        header_sent;
  logic        sent_all;
  logic [10:0] point;
  logic        point_last;
  logic [1:0]  in_flight;
  logic        issue;
  logic        p1_valid;
  logic        p1_header;
  logic        p1_last;
  logic        p2_valid;
  logic        p2_header;
  logic        p2_last;

  // Latch the run's header and length
  pca_clock_gate u_storage_gate (
    .clk        (clk),
    .enable     (start),
    .test_enable(scan_en),
    .gated_clk  (storage_clk)
  );

  always_ff @(posedge storage_clk) begin
    header_q <= header;
    last_index_q <= last_index;
  end

  // Issue a word when the FIFO has room for it and the words in flight
  assign in_flight = {1'b0, p1_valid} + {1'b0, p2_valid};
  assign issue = busy && reader_active && !sent_all && (fifo_free > {2'b00, in_flight});
  assign point_last = (point == last_index_q);
  assign read = issue && header_sent;
  assign read_index = point;

  // Step through header and points
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      busy <= 1'b0;
      header_sent <= 1'b0;
      sent_all <= 1'b0;
      point <= '0;
    end else if (start) begin
      busy <= 1'b1;
      header_sent <= 1'b0;
      sent_all <= 1'b0;
      point <= '0;
    end else if (!reader_active) begin
      header_sent <= 1'b0;
      sent_all <= 1'b0;
      point <= '0;
    end else begin
      if (done) begin
        busy <= 1'b0;
      end
      if (issue) begin
        if (!header_sent) begin
          header_sent <= 1'b1;
        end else begin
          point <= point + 11'd1;
          if (point_last) begin
            sent_all <= 1'b1;
          end
        end
      end
    end
  end

  // Track words until their data arrives
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      p1_valid <= 1'b0;
      p1_header <= 1'b0;
      p1_last <= 1'b0;
      p2_valid <= 1'b0;
      p2_header <= 1'b0;
      p2_last <= 1'b0;
    end else begin
      p1_valid <= issue;
      p1_header <= !header_sent;
      p1_last <= header_sent && point_last;
      p2_valid <= p1_valid && reader_active;
      p2_header <= p1_header;
      p2_last <= p1_last;
    end
  end

  assign push = p2_valid;
  assign push_data = p2_header ? header_q : read_data;
  assign push_last = p2_last;

  // Finish once the host has taken the last word
  assign done = busy && sent_all && last_taken && reader_active;

endmodule
