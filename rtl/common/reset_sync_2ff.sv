// Two-flop reset synchronizer, asserted asynchronously and released on the clock.
module reset_sync_2ff (
  input  logic clk,
  input  logic async_reset_n,
  output logic sync_reset_n
);

  logic stage1_q;
  logic stage2_q;

  always_ff @(posedge clk or negedge async_reset_n) begin
    if (!async_reset_n) begin
      stage1_q <= 1'b0;
      stage2_q <= 1'b0;
    end else begin
      stage1_q <= 1'b1;
      stage2_q <= stage1_q;
    end
  end

  assign sync_reset_n = stage2_q;

endmodule
