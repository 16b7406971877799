// Head-prefetch file of one source, shifting toward entry 0 on each issue.
module head_prefetch
  import quad_pkg::*;
(
  input  logic                          clk,
  input  logic                          rst_n,
  input  logic                          test_enable,

  input  logic                          issue,            // late in the cycle
  input  logic                          read_enable,
  input  logic                          fill_valid,
  input  logic [QUAD_BITS-1:0]          fill_data,
  output logic                          refill_ready,

  output logic                          head_valid,
  output logic [QUAD_BITS-1:0]          head_data,
  output logic                          head_next_valid,
  output logic [SEQ_BITS-1:SOURCE_BITS] head_next_seq
);

  logic [HEAD_DEPTH-1:0] valid_q;                 // filled from entry 0 up
  logic [HEAD_DEPTH-1:0] valid_above;
  logic [HEAD_DEPTH-1:0] valid_below;
  logic [HEAD_DEPTH-1:0] valid_shifted;
  logic [HEAD_DEPTH-1:0] valid_kept;
  logic [HEAD_DEPTH-1:0] fill_slot;
  logic [HEAD_DEPTH-1:0] entry_load;
  logic [QUAD_BITS-1:0]  entry [HEAD_DEPTH];

  // SLOT STATE
  // After an issue the fill lands in the last slot that stays valid, otherwise in the first free one.
  assign valid_above    = {1'b0, valid_q[HEAD_DEPTH-1:1]};
  assign valid_below    = {valid_q[HEAD_DEPTH-2:0], 1'b1};
  assign valid_shifted  = valid_above | (valid_q & {HEAD_DEPTH{fill_valid}});
  assign valid_kept     = valid_q | (valid_below & {HEAD_DEPTH{fill_valid}});
  assign fill_slot      = valid_below & ~valid_q & {HEAD_DEPTH{fill_valid}};
  assign entry_load     = issue ? valid_shifted : fill_slot;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_q <= '0;
    end else if (issue) begin
      valid_q <= valid_shifted;
    end else begin
      valid_q <= valid_kept;
    end
  end

  // ENTRIES
  for (genvar i = 0; i < HEAD_DEPTH; i++) begin : g_entry
    logic                 entry_clk;
    logic [QUAD_BITS-1:0] entry_d;
    logic [QUAD_BITS-1:0] entry_q;

    if (i == HEAD_DEPTH - 1) begin : g_top
      assign entry_d = fill_data;
    end else begin : g_shift
      assign entry_d = valid_above[i] ? entry[i+1] : fill_data;
    end

    clock_gate u_gate (
      .clk         (clk),
      .enable      (entry_load[i]),
      .test_enable (test_enable),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry_q <= entry_d;
    end

    assign entry[i] = entry_q;
  end

  // REFILL
  // A read may start while the entries and the reads in flight leave a slot free.
  always_comb begin
    case ({read_enable, fill_valid})
      2'b00:   refill_ready = !valid_q[HEAD_DEPTH-1];
      2'b11:   refill_ready = !valid_q[HEAD_DEPTH-3];
      default: refill_ready = !valid_q[HEAD_DEPTH-2];
    endcase
  end

  assign head_valid      = valid_q[0];
  assign head_data       = entry[0];
  assign head_next_valid = valid_q[1];
  assign head_next_seq   = entry[1][SEQ_MSB:SEQ_LSB+SOURCE_BITS];

  // ASSERTIONS
  always_ff @(posedge clk) begin
    if (rst_n) begin
      slots_in_order: assert ((valid_q & (valid_q + 1'b1)) == '0);
      issue_of_entry: assert (!issue || valid_q[0]);
      fill_has_slot: assert (!fill_valid || issue || !valid_q[HEAD_DEPTH-1]);
    end
  end

endmodule
