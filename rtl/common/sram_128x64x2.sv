// 128 x 128-bit storage in two 128x64 register-file macros with gated clocks.
module sram_128x64x2 (
  input  logic         clk,
  input  logic         test_enable,
  input  logic         write_enable,
  input  logic [6:0]   write_address,
  input  logic [127:0] write_data,
  input  logic         read_enable,
  input  logic [6:0]   read_address,
  output logic [127:0] read_data
);

  localparam int WORD_BITS = 64;

  // LOW AND HIGH HALVES
  for (genvar half = 0; half < 2; half++) begin : g_half
    logic write_clk;
    logic read_clk;

    clock_gate u_write_gate (
      .clk         (clk),
      .enable      (write_enable),
      .test_enable (test_enable),
      .gated_clk   (write_clk)
    );

    clock_gate u_read_gate (
      .clk         (clk),
      .enable      (read_enable),
      .test_enable (test_enable),
      .gated_clk   (read_clk)
    );

    fakeregfile_128x64 u_macro (
      .rclk      (read_clk),
      .wclk      (write_clk),
      .ren_in    (read_enable),
      .wen_in    (write_enable),
      .raddr_in  (read_address),
      .waddr_in  (write_address),
      .wdata_in  (write_data[half*WORD_BITS +: WORD_BITS]),
      .wmask_in  ({WORD_BITS{1'b1}}),
      .rdata_out (read_data[half*WORD_BITS +: WORD_BITS])
    );
  end

endmodule
