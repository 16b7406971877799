// Link input flop, queue write pointer, marker and credit return of one source.
module write_port
  import quad_pkg::*;
#(
  parameter int SOURCE = 0
) (
  input  logic                          clk,
  input  logic                          rst_n,

  input  logic                          link_valid,
  input  logic                          link_end,
  input  logic [QUAD_BITS-1:0]          link_data,
  output logic                          link_credit,

  input  logic                          pop,
  output logic                          beat_valid,
  output logic                          beat_end,
  output logic [QUAD_BITS-1:0]          beat_data,
  output logic [SEQ_BITS-1:SOURCE_BITS] beat_seq,
  output logic [QUEUE_ADDR:0]           write_pointer,
  output logic [SEQ_BITS-1:SOURCE_BITS] marker
);

  logic                          valid_q;
  logic                          end_q;
  logic [QUAD_BITS-1:0]          data_q;
  logic [QUEUE_ADDR:0]           write_pointer_q;   // extra bit tells a full queue from an empty one
  logic [SEQ_BITS-1:SOURCE_BITS] marker_q;
  logic                          credit_q;

  // LINK INPUT
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_q <= 1'b0;
      end_q   <= 1'b0;
    end else begin
      valid_q <= link_valid;
      end_q   <= link_end;
    end
  end

  always_ff @(posedge clk) begin
    data_q <= link_data;
  end

  assign beat_valid = valid_q;
  assign beat_end   = end_q;
  assign beat_data  = data_q;
  assign beat_seq   = data_q[SEQ_MSB:SEQ_LSB+SOURCE_BITS];

  // QUEUE WRITE POINTER
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer_q <= '0;
    end else if (valid_q) begin
      write_pointer_q <= write_pointer_q + 1'b1;
    end
  end

  assign write_pointer = write_pointer_q;

  // MARKER
  // Reset is one primitive before the first of this source, so marker + 4 is the source number.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      marker_q <= '1;
    end else if (end_q) begin
      marker_q <= beat_seq;
    end
  end

  assign marker = marker_q;

  // CREDIT RETURN
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credit_q <= 1'b0;
    end else begin
      credit_q <= pop;
    end
  end

  assign link_credit = credit_q;

  // ASSERTIONS
  always_ff @(posedge clk) begin
    if (rst_n && (valid_q || end_q)) begin
      source_bits: assert (data_q[SEQ_LSB +: SOURCE_BITS] == SOURCE_BITS'(SOURCE));
    end
    if (rst_n && $past(rst_n)) begin
      marker_taken: assert (!$past(end_q) || marker_q == $past(beat_seq));
      beat_written: assert (!$past(valid_q) || write_pointer_q == $past(write_pointer_q) + 1'b1);
      credit_returned: assert (credit_q == $past(pop));
    end
  end

endmodule
