// Bounds, eligibility and pop across the four sources of a slice.
module issue_select
  import quad_pkg::*;
(
  input  logic                                           clk,
  input  logic                                           rst_n,

  input  logic [NUM_SOURCES-1:0]                         head_valid,
  input  logic [NUM_SOURCES-1:0][SEQ_BITS-1:SOURCE_BITS] head_seq,
  input  logic [NUM_SOURCES-1:0]                         head_next_valid,
  input  logic [NUM_SOURCES-1:0][SEQ_BITS-1:SOURCE_BITS] head_next_seq,
  input  logic [NUM_SOURCES-1:0]                         fill_valid,
  input  logic [NUM_SOURCES-1:0][SEQ_BITS-1:SOURCE_BITS] fill_seq,
  input  logic [NUM_SOURCES-1:0]                         beat_valid,
  input  logic [NUM_SOURCES-1:0]                         beat_end,
  input  logic [NUM_SOURCES-1:0][SEQ_BITS-1:SOURCE_BITS] beat_seq,
  input  logic [NUM_SOURCES-1:0][SEQ_BITS-1:SOURCE_BITS] marker,
  input  logic [NUM_SOURCES-1:0]                         occupancy_zero,
  input  logic [NUM_SOURCES-1:0]                         occupancy_one,

  input  logic                                           room,
  output logic [NUM_SOURCES-1:0]                         issue,
  output logic [NUM_SOURCES-1:0]                         pop,
  output logic [SEQ_BITS-1:0]                            oldest
);

  logic [NUM_SOURCES-1:0][SEQ_BITS-1:SOURCE_BITS] bound_q;   // seq[1:0] of a bound is its source
  logic [NUM_SOURCES-1:0][SEQ_BITS-1:0]           bound;
  logic [NUM_SOURCES-1:0]                         oldest_source;
  logic [NUM_SOURCES-1:0]                         eligible;
  logic [NUM_SOURCES-1:0]                         pop_q;
  logic [SEQ_BITS-1:0]                            oldest_bound;
  logic [SEQ_BITS-1:0]                            oldest_q;

  function automatic logic older(input logic [SEQ_BITS-1:0] a, input logic [SEQ_BITS-1:0] b);
    logic [SEQ_BITS-1:0] difference;
    difference = a - b;
    return difference[SEQ_BITS-1];
  endfunction

  for (genvar u = 0; u < NUM_SOURCES; u++) begin : g_full_bound
    assign bound[u] = {bound_q[u], SOURCE_BITS'(u)};
  end

  // ELIGIBILITY
  // Bounds of two sources differ in seq[1:0] and span less than half the sequence space, so one
  // comparison per pair decides which of the two is older, and exactly one bound is the oldest.
  always_comb begin
    oldest_source = '1;
    for (int s = 0; s < NUM_SOURCES; s++) begin
      for (int u = s + 1; u < NUM_SOURCES; u++) begin
        if (older(bound[s], bound[u])) begin
          oldest_source[u] = 1'b0;
        end else begin
          oldest_source[s] = 1'b0;
        end
      end
    end
  end

  assign eligible = head_valid & oldest_source;
  assign issue    = eligible & {NUM_SOURCES{room}};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pop_q <= '0;
    end else begin
      pop_q <= issue;
    end
  end

  assign pop = pop_q;

  // OLDEST BOUND
  // The crossbar holds its skid heads against this status, so it is taken from the bound
  // registers themselves, and a cycle of delay only makes it older.
  always_comb begin
    oldest_bound = '0;
    for (int s = 0; s < NUM_SOURCES; s++) begin
      if (oldest_source[s]) begin
        oldest_bound = oldest_bound | bound[s];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      oldest_q <= '0;
    end else begin
      oldest_q <= oldest_bound;
    end
  end

  assign oldest = oldest_q;

  // BOUNDS
  // The bound also serves as the floor: while the head file is empty it holds the last issued seq,
  // or the seq of the quad that was counted into an empty queue.
  for (genvar u = 0; u < NUM_SOURCES; u++) begin : g_bound
    logic [SEQ_BITS-1:SOURCE_BITS] marker_next;
    logic [SEQ_BITS-1:SOURCE_BITS] bound_kept;
    logic [SEQ_BITS-1:SOURCE_BITS] bound_issued;

    assign marker_next = beat_end[u] ? beat_seq[u] : marker[u];

    always_comb begin
      if (occupancy_zero[u] && !beat_valid[u]) begin
        bound_kept = marker_next + 1'b1;
      end else if (occupancy_zero[u]) begin
        bound_kept = beat_seq[u];
      end else if (fill_valid[u] && !head_valid[u]) begin
        bound_kept = fill_seq[u];
      end else begin
        bound_kept = bound_q[u];
      end
    end

    always_comb begin
      if (occupancy_one[u] && !beat_valid[u]) begin
        bound_issued = marker_next + 1'b1;
      end else if (occupancy_one[u]) begin
        bound_issued = beat_seq[u];
      end else if (head_next_valid[u]) begin
        bound_issued = head_next_seq[u];
      end else if (fill_valid[u]) begin
        bound_issued = fill_seq[u];
      end else begin
        bound_issued = bound_q[u];
      end
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        bound_q[u] <= '0;
      end else if (issue[u]) begin
        bound_q[u] <= bound_issued;
      end else begin
        bound_q[u] <= bound_kept;
      end
    end

    // ASSERTIONS
    always_ff @(posedge clk) begin
      if (rst_n) begin
        head_bound: assert (!head_valid[u] || bound_q[u] == head_seq[u]);
        fill_bound: assert (!fill_valid[u] || !older({fill_seq[u], SOURCE_BITS'(u)}, bound[u]));
        beat_bound: assert (!beat_valid[u] || !older({beat_seq[u], SOURCE_BITS'(u)}, bound[u]));
      end
      if (rst_n && $past(rst_n)) begin
        // At the span limit the first marker after an issue moves the bound by exactly half the
        // sequence space, which the wrapped comparison alone would call a step back.
        bound_forward: assert (SEQ_BITS'(bound[u] - $past(bound[u])) <= SEQ_BITS'(1 << (SEQ_BITS - 1)));
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst_n) begin
      single_issue: assert ($onehot0(eligible));
      single_oldest: assert ($onehot(oldest_source));
    end
  end

endmodule
