// Two plain flop stages of the pass-through bus, neither gated nor reset.
module pass_through
  import quad_pkg::*;
(
  input  logic               clk,
  input  logic [PT_BITS-1:0] pt_in,
  output logic [PT_BITS-1:0] pt_out
);

  logic [PT_BITS-1:0] stage1_data_q;   // north channel
  logic [PT_BITS-1:0] stage2_data_q;   // south channel

  always_ff @(posedge clk) begin
    stage1_data_q <= pt_in;
    stage2_data_q <= stage1_data_q;
  end

  assign pt_out = stage2_data_q;

endmodule
