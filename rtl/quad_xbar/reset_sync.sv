// Core and APB reset synchronizers with the core reset pipeline flop.
module reset_sync (
  input  logic clk,
  input  logic pclk,
  input  logic rst_n,
  input  logic presetn,
  input  logic test_mode,
  output logic core_reset_n,
  output logic apb_reset_n
);

  // SYNCHRONIZERS
  logic core_sync_n;
  logic apb_sync_n;

  reset_sync_2ff u_core_sync (
    .clk           (clk),
    .async_reset_n (rst_n),
    .sync_reset_n  (core_sync_n)
  );

  reset_sync_2ff u_apb_sync (
    .clk           (pclk),
    .async_reset_n (presetn),
    .sync_reset_n  (apb_sync_n)
  );

  // TEST BYPASS
  logic core_selected_n;

  assign core_selected_n = test_mode ? rst_n : core_sync_n;
  assign apb_reset_n     = test_mode ? presetn : apb_sync_n;

  // CORE RESET PIPELINE
  // The partitions and the top's core logic take the reset from this flop
  // and use it synchronously, so it must see a running clock to assert.
  logic core_reset_n_q;

  always_ff @(posedge clk) begin
    core_reset_n_q <= core_selected_n;
  end

  assign core_reset_n = core_reset_n_q;

endmodule
