// Reset synchronizers of both clock domains, each followed by its pipeline flop.
module reset_sync (
  input  logic clk,
  input  logic pclk,
  input  logic rst_n,
  input  logic presetn,
  input  logic test_mode,
  output logic core_reset_n,       // clk, synchronous, active low
  output logic apb_reset_n,        // pclk, synchronous, active low
  output logic apb_core_reset_n    // pclk, low while the core is in reset
);

  // SYNCHRONIZERS
  // The core reset has a second synchronizer on pclk. Its asynchronous clear
  // catches an rst_n pulse that falls between two pclk edges, which a plain
  // two-flop synchronizer of rst_n could miss.
  logic core_sync_n;
  logic apb_sync_n;
  logic apb_core_sync_n;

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

  reset_sync_2ff u_apb_core_sync (
    .clk           (pclk),
    .async_reset_n (rst_n),
    .sync_reset_n  (apb_core_sync_n)
  );

  // TEST BYPASS
  logic core_selected_n;
  logic apb_selected_n;
  logic apb_core_selected_n;

  assign core_selected_n     = test_mode ? rst_n : core_sync_n;
  assign apb_selected_n      = test_mode ? presetn : apb_sync_n;
  assign apb_core_selected_n = test_mode ? rst_n : apb_core_sync_n;

  // PIPELINE FLOPS
  // Every register of a domain takes its reset from one of these flops and
  // uses it synchronously, so the last synchronizer flop drives nothing else.
  // A reset therefore needs a running clock to assert.
  logic core_reset_n_q;
  logic apb_reset_n_q;
  logic apb_core_reset_n_q;

  always_ff @(posedge clk) begin
    core_reset_n_q <= core_selected_n;
  end

  always_ff @(posedge pclk) begin
    apb_reset_n_q      <= apb_selected_n;
    apb_core_reset_n_q <= apb_core_selected_n;
  end

  assign core_reset_n     = core_reset_n_q;
  assign apb_reset_n      = apb_reset_n_q;
  assign apb_core_reset_n = apb_core_reset_n_q;

endmodule
