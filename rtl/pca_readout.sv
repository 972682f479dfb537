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
  logic        storage_enable;
  logic [63:0] header_q;
  logic [10:0] last_index_q;
  logic        busy;
  logic        header_sent;
  logic        sent_all;
  logic [10:0] point;
  logic        point_last;
  logic [1:0]  in_flight;
  logic [2:0]  reserved;
  logic        issue;
  logic        p1_valid;
  logic        p1_header;
  logic        p1_last;
  logic        p2_valid;
  logic        p2_header;
  logic        p2_last;
  logic [64:0] queue [2];
  logic [1:0]  queue_count;
  logic        queue_write;
  logic        queue_read;

  // Latch the run's header and length, and queue arriving words
  assign storage_enable = start || p2_valid;

  pca_clock_gate u_storage_gate (
    .clk        (clk),
    .enable     (storage_enable),
    .test_enable(scan_en),
    .gated_clk  (storage_clk)
  );

  always_ff @(posedge storage_clk) begin
    if (start) begin
      header_q <= header;
      last_index_q <= last_index;
    end
    if (p2_valid) begin
      queue[queue_write] <= {p2_last, p2_header ? header_q : read_data};
    end
  end

  // Issue a word while the FIFO's room and the queue's two places exceed
  // the words in flight and queued. At clk_lo the room seen here comes back
  // up to nine clk_sys cycles after the host frees a slot, more than the
  // FIFO's eight words, so reads run two words ahead and wait in the queue.
  assign in_flight = {1'b0, p1_valid} + {1'b0, p2_valid};
  assign reserved = {1'b0, in_flight} + {1'b0, queue_count};
  assign issue = busy && reader_active && !sent_all && ({1'b0, fifo_free} + 5'd2 > {2'b00, reserved});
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

  // Push the oldest queued word while the FIFO has room
  assign push = (queue_count != 2'd0) && (fifo_free != 4'd0);
  assign {push_last, push_data} = queue[queue_read];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      queue_count <= '0;
      queue_write <= 1'b0;
      queue_read <= 1'b0;
    end else if (!reader_active) begin
      queue_count <= '0;
      queue_write <= 1'b0;
      queue_read <= 1'b0;
    end else begin
      if (p2_valid) begin
        queue_write <= !queue_write;
      end
      if (push) begin
        queue_read <= !queue_read;
      end
      queue_count <= queue_count + {1'b0, p2_valid} - {1'b0, push};
    end
  end

  // Finish once the host has taken the last word
  assign done = busy && sent_all && last_taken && reader_active;

endmodule
