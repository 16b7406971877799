// Reorder queue of one source: macro storage, refill read pointer and occupancy.
module reorder_queue
  import quad_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 test_enable,

  input  logic                 write_enable,
  input  logic [QUEUE_ADDR:0]  write_pointer,
  input  logic [QUAD_BITS-1:0] write_data,

  input  logic                 refill_ready,
  output logic                 read_enable,
  output logic                 fill_valid,
  output logic [QUAD_BITS-1:0] fill_data,

  input  logic                 issue,
  output logic                 occupancy_zero,
  output logic                 occupancy_one
);

  logic [QUEUE_ADDR:0]   read_pointer_q;
  logic [QUEUE_ADDR-1:0] read_address_q;
  logic                  read_enable_q;
  logic                  fill_valid_q;
  logic                  read_request;
  logic [QUEUE_ADDR:0]   occupancy_q;         // 0 to QUEUE_DEPTH
  logic [QUEUE_ADDR:0]   occupancy_counted;

  // REFILL READ
  // The quad in the link input flop counts as stored: its read is sampled one edge after its write.
  assign read_request = refill_ready && (write_pointer != read_pointer_q || write_enable);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_pointer_q <= '0;
      read_enable_q  <= 1'b0;
      fill_valid_q   <= 1'b0;
    end else begin
      if (read_request) begin
        read_pointer_q <= read_pointer_q + 1'b1;
      end
      read_enable_q <= read_request;
      fill_valid_q  <= read_enable_q;
    end
  end

  always_ff @(posedge clk) begin
    read_address_q <= read_pointer_q[QUEUE_ADDR-1:0];
  end

  assign read_enable = read_enable_q;
  assign fill_valid  = fill_valid_q;

  // STORAGE
  sram_128x64x2 u_sram (
    .clk           (clk),
    .test_enable   (test_enable),
    .write_enable  (write_enable),
    .write_address (write_pointer[QUEUE_ADDR-1:0]),
    .write_data    (write_data),
    .read_enable   (read_enable_q),
    .read_address  (read_address_q),
    .read_data     (fill_data)
  );

  // OCCUPANCY
  assign occupancy_counted = occupancy_q + write_enable;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      occupancy_q <= '0;
    end else if (issue) begin
      occupancy_q <= occupancy_counted - 1'b1;
    end else begin
      occupancy_q <= occupancy_counted;
    end
  end

  assign occupancy_zero = occupancy_q == '0;
  assign occupancy_one  = occupancy_q == (QUEUE_ADDR+1)'(1);

  // ASSERTIONS
  always_ff @(posedge clk) begin
    if (rst_n) begin
      occupancy_limit: assert (occupancy_q <= (QUEUE_ADDR+1)'(QUEUE_DEPTH));
      issue_held: assert (!(issue && occupancy_zero));
      no_collision: assert (!(read_enable_q && write_enable && read_address_q == write_pointer[QUEUE_ADDR-1:0]));
    end
    if (rst_n && $past(rst_n)) begin
      beat_counted: assert (occupancy_q == $past(occupancy_q) + $past(write_enable) - $past(issue));
    end
  end

endmodule
