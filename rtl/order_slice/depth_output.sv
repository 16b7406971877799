// Two-entry output buffer toward the depth slice, with its transfer count.
module depth_output
  import quad_pkg::*;
(
  input  logic                                  clk,
  input  logic                                  rst_n,

  input  logic [NUM_SOURCES-1:0]                issue,
  input  logic [NUM_SOURCES-1:0][QUAD_BITS-1:0] head_data,
  output logic                                  room,
  output logic                                  empty,

  output logic                                  out_valid,
  output logic [QUAD_BITS-1:0]                  out_data,
  input  logic                                  out_ready,
  output logic [31:0]                           issued_count
);

  logic [QUAD_BITS-1:0] issue_data;
  logic                 issued;
  logic                 output_load;
  logic                 skid_load;
  logic                 output_valid_q;
  logic [QUAD_BITS-1:0] output_data_q;
  logic                 skid_valid_q;
  logic [QUAD_BITS-1:0] skid_data_q;
  logic                 transfer_q;
  logic [31:0]          issued_count_q;

  // ISSUE MUX
  always_comb begin
    issue_data = '0;
    for (int s = 0; s < NUM_SOURCES; s++) begin
      issue_data = issue_data | (head_data[s] & {QUAD_BITS{issue[s]}});
    end
  end

  assign issued = |issue;

  // OUTPUT AND SKID REGISTERS
  // The skid register takes an issued quad while the output register waits for ready.
  assign output_load = !output_valid_q || out_ready;
  assign skid_load   = output_valid_q && !out_ready && !skid_valid_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      output_valid_q <= 1'b0;
    end else if (output_load) begin
      output_valid_q <= skid_valid_q || issued;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      skid_valid_q <= 1'b0;
    end else if (output_valid_q && !out_ready) begin
      skid_valid_q <= skid_valid_q || issued;
    end else begin
      skid_valid_q <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (output_load) begin
      output_data_q <= skid_valid_q ? skid_data_q : issue_data;
    end
  end

  always_ff @(posedge clk) begin
    if (skid_load) begin
      skid_data_q <= issue_data;
    end
  end

  assign room      = !skid_valid_q;
  assign empty     = !output_valid_q;
  assign out_valid = output_valid_q;
  assign out_data  = output_data_q;

  // TRANSFER COUNT
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      transfer_q     <= 1'b0;
      issued_count_q <= '0;
    end else begin
      transfer_q <= output_valid_q && out_ready;
      if (transfer_q) begin
        issued_count_q <= issued_count_q + 1'b1;
      end
    end
  end

  assign issued_count = issued_count_q;

  // ASSERTIONS
  always_ff @(posedge clk) begin
    if (rst_n) begin
      issue_has_room: assert (!issued || !skid_valid_q);
      skid_behind_output: assert (!skid_valid_q || output_valid_q);
    end
  end

endmodule
