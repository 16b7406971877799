// Ingress flop, tile steering and skid FIFO of one raster engine.
module ingress
  import quad_pkg::*;
(
  input  logic                  clk,
  input  logic                  reset_n,          // synchronous, active low
  input  logic                  test_enable,

  input  logic                  beat_valid,
  input  logic                  beat_end,
  input  logic [QUAD_BITS-1:0]  beat_data,
  output logic                  engine_credit,

  input  logic [1:0]            tile_size,
  input  logic [31:0]           slice_map,
  input  logic [SEQ_BITS-1:0]   oldest,           // registered oldest bound over all slices

  input  logic [NUM_SLICES-1:0] link_ready,       // registered credit-available flag per slice
  output logic [NUM_SLICES-1:0] send_valid,
  output logic [NUM_SLICES-1:0] load_data,
  output logic                  send_end,
  output logic [QUAD_BITS-1:0]  send_data,

  output logic                  idle
);

  localparam int SKID_ADDR  = $clog2(SKID_DEPTH);
  localparam int SLICE_BITS = $clog2(NUM_SLICES);

  typedef struct packed {
    logic [SLICE_BITS-1:0] dest;
    logic                  valid;
    logic                  last;
  } skid_control_t;

  typedef struct packed {
    skid_control_t        control;
    logic [QUAD_BITS-1:0] data;
  } skid_entry_t;

  // INGRESS FLOP
  logic                 ingress_valid_q;
  logic                 ingress_end_q;
  logic [QUAD_BITS-1:0] ingress_data_q;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      ingress_valid_q <= 1'b0;
      ingress_end_q   <= 1'b0;
    end else begin
      ingress_valid_q <= beat_valid;
      ingress_end_q   <= beat_end;
    end
  end

  always_ff @(posedge clk) begin
    ingress_data_q <= beat_data;
  end

  // TILE STEERING
  logic [7:3]            quad_x;          // the pixel bits that can select a tile
  logic [7:3]            quad_y;
  logic [1:0]            tile_x;
  logic [1:0]            tile_y;
  logic [3:0]            tile_index;
  logic [SLICE_BITS-1:0] dest;

  assign quad_x = ingress_data_q[QUAD_X_LSB+7:QUAD_X_LSB+3];
  assign quad_y = ingress_data_q[QUAD_Y_LSB+7:QUAD_Y_LSB+3];

  always_comb begin
    case (tile_size)
      2'd0: begin
        tile_x = quad_x[4:3];
        tile_y = quad_y[4:3];
      end
      2'd1: begin
        tile_x = quad_x[5:4];
        tile_y = quad_y[5:4];
      end
      2'd2: begin
        tile_x = quad_x[6:5];
        tile_y = quad_y[6:5];
      end
      default: begin
        tile_x = quad_x[7:6];
        tile_y = quad_y[7:6];
      end
    endcase
  end

  assign tile_index = {tile_y, tile_x};
  assign dest       = slice_map[2*tile_index +: SLICE_BITS];

  // SKID FIFO
  // Both pointers are one-hot, so the head is read through a flat AND-OR
  // and each entry's clock gate takes one bit of the write pointer.
  logic                  write;
  logic                  pop;
  logic [SKID_DEPTH-1:0] write_select_q;
  logic [SKID_DEPTH-1:0] read_select_q;
  logic [SKID_DEPTH-1:0] next_select;
  logic [SKID_ADDR:0]    count_q;
  skid_entry_t           write_entry;
  skid_entry_t           entry [SKID_DEPTH];

  assign write = ingress_valid_q | ingress_end_q;

  assign write_entry.control.dest  = dest;
  assign write_entry.control.valid = ingress_valid_q;
  assign write_entry.control.last  = ingress_end_q;
  assign write_entry.data          = ingress_data_q;

  for (genvar i = 0; i < SKID_DEPTH; i++) begin : g_entry
    logic        entry_clk;
    skid_entry_t entry_q;

    clock_gate u_clock_gate (
      .clk         (clk),
      .enable      (write && write_select_q[i]),
      .test_enable (test_enable),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry_q <= write_entry;
    end

    assign entry[i] = entry_q;
  end

  assign next_select = {read_select_q[SKID_DEPTH-2:0], read_select_q[SKID_DEPTH-1]};

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      write_select_q <= SKID_DEPTH'(1);
      read_select_q  <= SKID_DEPTH'(1);
      count_q        <= '0;
    end else begin
      if (write)
        write_select_q <= {write_select_q[SKID_DEPTH-2:0], write_select_q[SKID_DEPTH-1]};
      if (pop)
        read_select_q <= next_select;
      if (write && !pop)
        count_q <= count_q + 1'b1;
      else if (pop && !write)
        count_q <= count_q - 1'b1;
    end
  end

  // HEAD CONTROL
  // The head's destination and beat bits are kept in flops of their own,
  // loaded ahead from the entry after the head or from the beat being
  // written, so the pop reads them with no mux behind.
  logic                  head_present_q;
  skid_control_t         head_control_q;
  skid_control_t         following_control;
  skid_control_t         stay_control;
  skid_control_t         advance_control;
  logic                  more_than_one;
  logic [QUAD_BITS-1:0]  head_data;

  always_comb begin
    following_control = '0;
    for (int i = 0; i < SKID_DEPTH; i++)
      if (next_select[i])
        following_control = following_control | entry[i].control;
  end

  assign more_than_one   = count_q > (SKID_ADDR+1)'(1);
  assign stay_control    = head_present_q ? head_control_q : write_entry.control;
  assign advance_control = more_than_one ? following_control : write_entry.control;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      head_present_q <= 1'b0;
      head_control_q <= '0;
    end else if (pop) begin
      head_present_q <= more_than_one || write;
      head_control_q <= advance_control;
    end else begin
      head_present_q <= head_present_q || write;
      head_control_q <= stay_control;
    end
  end

  always_comb begin
    head_data = '0;
    for (int i = 0; i < SKID_DEPTH; i++)
      if (read_select_q[i])
        head_data = head_data | entry[i].data;
  end

  // SPAN HOLD
  // A head more than SPAN_LIMIT past the oldest bound stays in the FIFO, quad or
  // marker alike. The flag is worked out a cycle ahead for the seq that the head
  // will have, from flops loaded like the control bits, so the pop reads one flop.
  logic [SEQ_BITS-1:0] head_seq_q;
  logic [SEQ_BITS-1:0] write_seq;
  logic [SEQ_BITS-1:0] following_seq;
  logic [SEQ_BITS-1:0] stay_seq;
  logic [SEQ_BITS-1:0] advance_seq;
  logic                span_hold_q;

  function automatic logic beyond_span(input logic [SEQ_BITS-1:0] seq,
                                       input logic [SEQ_BITS-1:0] base);
    logic [SEQ_BITS-1:0] distance;
    distance = seq - base;
    return distance > SEQ_BITS'(SPAN_LIMIT);
  endfunction

  assign write_seq = ingress_data_q[SEQ_MSB:SEQ_LSB];

  always_comb begin
    following_seq = '0;
    for (int i = 0; i < SKID_DEPTH; i++)
      if (next_select[i])
        following_seq = following_seq | entry[i].data[SEQ_MSB:SEQ_LSB];
  end

  assign stay_seq    = head_present_q ? head_seq_q : write_seq;
  assign advance_seq = more_than_one ? following_seq : write_seq;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      head_seq_q  <= '0;
      span_hold_q <= 1'b0;
    end else if (pop) begin
      head_seq_q  <= advance_seq;
      span_hold_q <= beyond_span(advance_seq, oldest);
    end else begin
      head_seq_q  <= stay_seq;
      span_hold_q <= beyond_span(stay_seq, oldest);
    end
  end

  // POP TO THE LINKS
  // A quad needs the credit of its own link only, and marker-only beats go
  // out on every link with no credit.
  assign pop = head_present_q && !span_hold_q
               && (!head_control_q.valid || link_ready[head_control_q.dest]);

  always_comb begin
    send_valid = '0;
    if (pop && head_control_q.valid)
      send_valid[head_control_q.dest] = 1'b1;
  end

  assign send_end  = pop && head_control_q.last;
  assign send_data = head_data;

  // A link's data flop loads whenever the head is meant for it, popped or
  // not, because the link carries data only in the cycle of its beat. This
  // keeps the pop off the data enables.
  always_comb begin
    load_data = '0;
    if (head_present_q && head_control_q.last)
      load_data = '1;
    else if (head_present_q)
      load_data[head_control_q.dest] = 1'b1;
  end

  // ENGINE CREDITS
  // After reset the engine is owed one credit for every skid entry, paid one
  // a cycle. A pop pays its credit the cycle after it, and while older credits
  // are still owed it takes the place of one of them.
  logic               pop_q;
  logic [SKID_ADDR:0] owed_credits_q;
  logic               credit_q;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      pop_q          <= 1'b0;
      owed_credits_q <= (SKID_ADDR+1)'(SKID_DEPTH);
      credit_q       <= 1'b0;
    end else begin
      pop_q    <= pop;
      credit_q <= pop_q || owed_credits_q != '0;
      if (owed_credits_q != '0 && !pop_q)
        owed_credits_q <= owed_credits_q - 1'b1;
    end
  end

  assign engine_credit = credit_q;

  assign idle = !write && count_q == '0;

  // ASSERTIONS
  always_ff @(posedge clk) begin
    if (reset_n) begin
      assert (!(write && count_q == (SKID_ADDR+1)'(SKID_DEPTH)));
      assert (count_q <= (SKID_ADDR+1)'(SKID_DEPTH));
      assert (head_present_q == (count_q != '0));
      head_seq_kept: assert (!head_present_q || head_seq_q == head_data[SEQ_MSB:SEQ_LSB]);
      span_kept: assert (!pop || !beyond_span(head_data[SEQ_MSB:SEQ_LSB], oldest));
    end
  end

endmodule
