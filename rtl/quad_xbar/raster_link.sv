// Top-level flops of one raster engine link, both directions.
module raster_link
  import quad_pkg::*;
(
  input  logic                 clk,
  input  logic                 reset_n,          // synchronous, active low

  input  logic                 engine_valid,
  input  logic                 engine_end,
  input  logic [QUAD_BITS-1:0] engine_data,
  output logic                 engine_credit,

  output logic                 xbar_valid,
  output logic                 xbar_end,
  output logic [QUAD_BITS-1:0] xbar_data,
  input  logic                 xbar_credit,

  output logic                 busy
);

  logic                 valid_q;
  logic                 end_q;
  logic [QUAD_BITS-1:0] data_q;
  logic                 credit_q;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      valid_q  <= 1'b0;
      end_q    <= 1'b0;
      credit_q <= 1'b0;
    end else begin
      valid_q  <= engine_valid;
      end_q    <= engine_end;
      credit_q <= xbar_credit;
    end
  end

  always_ff @(posedge clk) begin
    data_q <= engine_data;
  end

  assign xbar_valid    = valid_q;
  assign xbar_end      = end_q;
  assign xbar_data     = data_q;
  assign engine_credit = credit_q;

  assign busy = valid_q || end_q;

endmodule
