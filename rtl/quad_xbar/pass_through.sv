// Two flop stages of the pass-through bus, with data loaded only under its beat valid.
module pass_through
  import quad_pkg::*;
(
  input  logic               clk,
  input  logic               reset_n,          // synchronous, active low
  input  logic               test_enable,
  input  logic [PT_BITS-1:0] pt_in,
  output logic [PT_BITS-1:0] pt_out
);

  localparam int VALID_BIT = PT_BITS - 1;

  // NORTH STAGE
  logic                 stage1_clk;
  logic                 stage1_valid_q;
  logic [VALID_BIT-1:0] stage1_data_q;

  clock_gate u_stage1_gate (
    .clk         (clk),
    .enable      (pt_in[VALID_BIT]),
    .test_enable (test_enable),
    .gated_clk   (stage1_clk)
  );

  always_ff @(posedge clk) begin
    if (!reset_n)
      stage1_valid_q <= 1'b0;
    else
      stage1_valid_q <= pt_in[VALID_BIT];
  end

  always_ff @(posedge stage1_clk) begin
    stage1_data_q <= pt_in[VALID_BIT-1:0];
  end

  // SOUTH STAGE
  logic                 stage2_clk;
  logic                 stage2_valid_q;
  logic [VALID_BIT-1:0] stage2_data_q;

  clock_gate u_stage2_gate (
    .clk         (clk),
    .enable      (stage1_valid_q),
    .test_enable (test_enable),
    .gated_clk   (stage2_clk)
  );

  always_ff @(posedge clk) begin
    if (!reset_n)
      stage2_valid_q <= 1'b0;
    else
      stage2_valid_q <= stage1_valid_q;
  end

  always_ff @(posedge stage2_clk) begin
    stage2_data_q <= stage1_data_q;
  end

  assign pt_out = {stage2_valid_q, stage2_data_q};

endmodule
