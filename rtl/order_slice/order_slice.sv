// Depth slice partition: merges the quads of four sources into primitive order.
module order_slice
  import quad_pkg::*;
(
  input  logic                         clk,
  input  logic                         rst_n,
  input  logic                         scan_en,
  input  logic                         test_mode,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [SLICE_SCAN_CHAINS-1:0] scan_in,      // stitched by scan insertion
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [SLICE_SCAN_CHAINS-1:0] scan_out,

  input  logic                         src0_valid,
  input  logic                         src0_end,
  input  logic [QUAD_BITS-1:0]         src0_data,
  output logic                         src0_credit,

  input  logic                         src1_valid,
  input  logic                         src1_end,
  input  logic [QUAD_BITS-1:0]         src1_data,
  output logic                         src1_credit,

  input  logic                         src2_valid,
  input  logic                         src2_end,
  input  logic [QUAD_BITS-1:0]         src2_data,
  output logic                         src2_credit,

  input  logic                         src3_valid,
  input  logic                         src3_end,
  input  logic [QUAD_BITS-1:0]         src3_data,
  output logic                         src3_credit,

  output logic                         out_valid,
  output logic [QUAD_BITS-1:0]         out_data,
  input  logic                         out_ready,

  output logic                         stat_idle,
  output logic [31:0]                  stat_issued,
  output logic [SEQ_BITS-1:0]          stat_oldest
);

  logic rst_n_port_q;
  logic rst_n_q;
  logic test_enable;

  logic [NUM_SOURCES-1:0]                         link_valid;
  logic [NUM_SOURCES-1:0]                         link_end;
  logic [NUM_SOURCES-1:0][QUAD_BITS-1:0]          link_data;
  logic [NUM_SOURCES-1:0]                         link_credit;

  logic [NUM_SOURCES-1:0]                         beat_valid;
  logic [NUM_SOURCES-1:0]                         beat_end;
  logic [NUM_SOURCES-1:0][QUAD_BITS-1:0]          beat_data;
  logic [NUM_SOURCES-1:0][SEQ_BITS-1:SOURCE_BITS] beat_seq;
  logic [NUM_SOURCES-1:0][QUEUE_ADDR:0]           write_pointer;
  logic [NUM_SOURCES-1:0][SEQ_BITS-1:SOURCE_BITS] marker;

  logic [NUM_SOURCES-1:0]                         refill_ready;
  logic [NUM_SOURCES-1:0]                         read_enable;
  logic [NUM_SOURCES-1:0]                         fill_valid;
  logic [NUM_SOURCES-1:0][QUAD_BITS-1:0]          fill_data;
  logic [NUM_SOURCES-1:0][SEQ_BITS-1:SOURCE_BITS] fill_seq;
  logic [NUM_SOURCES-1:0]                         occupancy_zero;
  logic [NUM_SOURCES-1:0]                         occupancy_one;

  logic [NUM_SOURCES-1:0]                         head_valid;
  logic [NUM_SOURCES-1:0][QUAD_BITS-1:0]          head_data;
  logic [NUM_SOURCES-1:0][SEQ_BITS-1:SOURCE_BITS] head_seq;
  logic [NUM_SOURCES-1:0]                         head_next_valid;
  logic [NUM_SOURCES-1:0][SEQ_BITS-1:SOURCE_BITS] head_next_seq;

  logic [NUM_SOURCES-1:0]                         issue;
  logic [NUM_SOURCES-1:0]                         pop;
  logic                                           room;
  logic                                           output_empty;
  logic                                           idle_q;
  logic [SEQ_BITS-1:0]                            oldest;
  logic [SEQ_BITS-1:0]                            oldest_q;

  // RESET AND TEST
  // The second flop drives the reset tree so that the port flop has a single load.
  always_ff @(posedge clk) begin
    rst_n_port_q <= rst_n;
    rst_n_q      <= rst_n_port_q;
  end

  assign test_enable = scan_en | test_mode;
  assign scan_out    = '0;

  // LINKS
  assign link_valid = {src3_valid, src2_valid, src1_valid, src0_valid};
  assign link_end   = {src3_end, src2_end, src1_end, src0_end};
  assign link_data  = {src3_data, src2_data, src1_data, src0_data};

  assign src0_credit = link_credit[0];
  assign src1_credit = link_credit[1];
  assign src2_credit = link_credit[2];
  assign src3_credit = link_credit[3];

  // PER-SOURCE QUEUES
  for (genvar s = 0; s < NUM_SOURCES; s++) begin : g_source
    write_port #(
      .SOURCE (s)
    ) u_write_port (
      .clk           (clk),
      .rst_n         (rst_n_q),
      .link_valid    (link_valid[s]),
      .link_end      (link_end[s]),
      .link_data     (link_data[s]),
      .link_credit   (link_credit[s]),
      .pop           (pop[s]),
      .beat_valid    (beat_valid[s]),
      .beat_end      (beat_end[s]),
      .beat_data     (beat_data[s]),
      .beat_seq      (beat_seq[s]),
      .write_pointer (write_pointer[s]),
      .marker        (marker[s])
    );

    reorder_queue u_reorder_queue (
      .clk            (clk),
      .rst_n          (rst_n_q),
      .test_enable    (test_enable),
      .write_enable   (beat_valid[s]),
      .write_pointer  (write_pointer[s]),
      .write_data     (beat_data[s]),
      .refill_ready   (refill_ready[s]),
      .read_enable    (read_enable[s]),
      .fill_valid     (fill_valid[s]),
      .fill_data      (fill_data[s]),
      .issue          (issue[s]),
      .occupancy_zero (occupancy_zero[s]),
      .occupancy_one  (occupancy_one[s])
    );

    head_prefetch u_head_prefetch (
      .clk             (clk),
      .rst_n           (rst_n_q),
      .test_enable     (test_enable),
      .issue           (issue[s]),
      .read_enable     (read_enable[s]),
      .fill_valid      (fill_valid[s]),
      .fill_data       (fill_data[s]),
      .refill_ready    (refill_ready[s]),
      .head_valid      (head_valid[s]),
      .head_data       (head_data[s]),
      .head_next_valid (head_next_valid[s]),
      .head_next_seq   (head_next_seq[s])
    );

    assign fill_seq[s] = fill_data[s][SEQ_MSB:SEQ_LSB+SOURCE_BITS];
    assign head_seq[s] = head_data[s][SEQ_MSB:SEQ_LSB+SOURCE_BITS];
  end

  // ORDER
  issue_select u_issue_select (
    .clk             (clk),
    .rst_n           (rst_n_q),
    .head_valid      (head_valid),
    .head_seq        (head_seq),
    .head_next_valid (head_next_valid),
    .head_next_seq   (head_next_seq),
    .fill_valid      (fill_valid),
    .fill_seq        (fill_seq),
    .beat_valid      (beat_valid),
    .beat_end        (beat_end),
    .beat_seq        (beat_seq),
    .marker          (marker),
    .occupancy_zero  (occupancy_zero),
    .occupancy_one   (occupancy_one),
    .room            (room),
    .issue           (issue),
    .pop             (pop),
    .oldest          (oldest)
  );

  // OUTPUT
  depth_output u_depth_output (
    .clk          (clk),
    .rst_n        (rst_n_q),
    .issue        (issue),
    .head_data    (head_data),
    .room         (room),
    .empty        (output_empty),
    .out_valid    (out_valid),
    .out_data     (out_data),
    .out_ready    (out_ready),
    .issued_count (stat_issued)
  );

  // STATUS
  always_ff @(posedge clk) begin
    if (!rst_n_q) begin
      idle_q <= 1'b0;
    end else begin
      idle_q <= &occupancy_zero && !(|beat_valid) && !(|beat_end) && output_empty;
    end
  end

  assign stat_idle = idle_q;

  // OLDEST BOUND TO THE CROSSBAR
  // The port flop comes after the one in issue_select, which gives the compare and the run to
  // the west pins a cycle each.
  always_ff @(posedge clk) begin
    if (!rst_n_q) begin
      oldest_q <= '0;
    end else begin
      oldest_q <= oldest;
    end
  end

  assign stat_oldest = oldest_q;

  // ASSERTIONS
  always_ff @(posedge clk) begin
    if (rst_n_q && $past(rst_n_q)) begin
      oldest_forward: assert (SEQ_BITS'(oldest_q - $past(oldest_q)) < SEQ_BITS'(1 << (SEQ_BITS - 1)));
    end
  end

endmodule
