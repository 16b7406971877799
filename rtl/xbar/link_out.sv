// Link output flop and slice credit counter of one source and slice pair.
module link_out
  import quad_pkg::*;
(
  input  logic                 clk,
  input  logic                 reset_n,          // synchronous, active low

  input  logic                 send_valid,
  input  logic                 load_data,
  input  logic                 send_end,
  input  logic [QUAD_BITS-1:0] send_data,
  output logic                 credit_available,

  output logic                 link_valid,
  output logic                 link_end,
  output logic [QUAD_BITS-1:0] link_data,
  input  logic                 link_credit,

  output logic                 idle
);

  localparam int CREDIT_BITS = $clog2(LINK_CREDITS + 1);

  // LINK OUTPUT FLOP
  logic                 valid_q;
  logic                 end_q;
  logic [QUAD_BITS-1:0] data_q;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      valid_q <= 1'b0;
      end_q   <= 1'b0;
    end else begin
      valid_q <= send_valid;
      end_q   <= send_end;
    end
  end

  always_ff @(posedge clk) begin
    if (load_data)
      data_q <= send_data;
  end

  assign link_valid = valid_q;
  assign link_end   = end_q;
  assign link_data  = data_q;

  // SLICE CREDITS
  // The counter takes a quad off the edge after its link flop, and a credit
  // the edge after its credit flop, so its update reads registered state
  // only. The available flag allows for both and for the quad being sent
  // now, which only picks one of two precomputed values.
  logic                   credit_q;
  logic [CREDIT_BITS-1:0] count_q;
  logic [CREDIT_BITS-1:0] count_next;
  logic                   available_q;
  logic                   next_nonzero;
  logic                   next_above_one;

  always_comb begin
    if (credit_q && !valid_q)
      count_next = count_q + 1'b1;
    else if (valid_q && !credit_q)
      count_next = count_q - 1'b1;
    else
      count_next = count_q;
  end

  assign next_nonzero   = count_next != '0;
  assign next_above_one = count_next > CREDIT_BITS'(1);

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      credit_q    <= 1'b0;
      count_q     <= CREDIT_BITS'(LINK_CREDITS);
      available_q <= 1'b1;
    end else begin
      credit_q    <= link_credit;
      count_q     <= count_next;
      available_q <= send_valid ? next_above_one : next_nonzero;
    end
  end

  assign credit_available = available_q;

  assign idle = !valid_q && !end_q && count_q == CREDIT_BITS'(LINK_CREDITS);

  // ASSERTIONS
  always_ff @(posedge clk) begin
    if (reset_n) begin
      assert (count_q <= CREDIT_BITS'(LINK_CREDITS));
      assert (!(credit_q && !valid_q && count_q == CREDIT_BITS'(LINK_CREDITS)));
      assert (!(valid_q && count_q == '0));
      assert (!(send_valid && !available_q));
      assert (available_q == (count_q != CREDIT_BITS'(valid_q)));
    end
  end

endmodule
