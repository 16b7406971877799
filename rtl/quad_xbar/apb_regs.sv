// APB3 registers, with a request and acknowledge crossing to the core's active registers.
module apb_regs
  import quad_pkg::*;
(
  input  logic                        pclk,
  input  logic                        presetn,          // APB reset port, for the outputs only
  input  logic                        apb_reset_n,      // synchronous, active low
  input  logic                        apb_core_reset_n, // synchronous, low while the core is in reset
  input  logic                        apb_psel,
  input  logic                        apb_penable,
  input  logic                        apb_pwrite,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [11:0]                 apb_paddr,        // byte address, [1:0] ignored
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [31:0]                 apb_pwdata,
  output logic [31:0]                 apb_prdata,
  output logic                        apb_pready,
  output logic                        apb_pslverr,

  input  logic                        clk,
  input  logic                        core_reset_n,     // synchronous, active low
  input  logic                        xbar_idle,
  input  logic [NUM_SLICES-1:0]       slice_idle,
  input  logic [NUM_SLICES-1:0][31:0] slice_issued,
  input  logic [NUM_SOURCES-1:0]      raster_busy,
  output logic [1:0]                  cfg_tile_size,
  output logic [31:0]                 cfg_slice_map
);

  localparam logic [31:0] BLOCK_ID = 32'h5158_0100;

  // REGISTER INDEX (paddr[11:2])
  localparam int         OP_BITS              = 4;
  localparam logic [9:0] REG_ID               = 10'd0;
  localparam logic [9:0] REG_SCRATCH          = 10'd1;
  localparam logic [9:0] REG_TILE_SIZE        = 10'd2;
  localparam logic [9:0] REG_SLICE_MAP        = 10'd3;
  localparam logic [9:0] REG_COPY             = 10'd4;
  localparam logic [9:0] REG_STATUS           = 10'd5;
  localparam logic [9:0] REG_ACTIVE_TILE_SIZE = 10'd6;
  localparam logic [9:0] REG_ACTIVE_SLICE_MAP = 10'd7;
  localparam logic [9:0] REG_ISSUED           = 10'd8;
  localparam logic [9:0] REG_COUNT            = REG_ISSUED + 10'(NUM_SLICES);

  localparam logic [OP_BITS-1:0] OP_COPY             = REG_COPY[OP_BITS-1:0];
  localparam logic [OP_BITS-1:0] OP_STATUS           = REG_STATUS[OP_BITS-1:0];
  localparam logic [OP_BITS-1:0] OP_ACTIVE_TILE_SIZE = REG_ACTIVE_TILE_SIZE[OP_BITS-1:0];
  localparam logic [OP_BITS-1:0] OP_ACTIVE_SLICE_MAP = REG_ACTIVE_SLICE_MAP[OP_BITS-1:0];

  // Crossing registers of both sides, declared ahead of their use
  logic               request_q;
  logic [OP_BITS-1:0] operation_q;
  logic [1:0]         tile_size_q;
  logic [31:0]        slice_map_q;
  logic               ack_q;
  logic [31:0]        read_holding_q;

  // APB SIDE

  // ACKNOWLEDGE SYNCHRONIZER
  // Not reset by presetn, so the acknowledge stays true through an APB reset alone.
  logic ack_sync;
  logic core_in_reset;

  sync_2ff u_ack_sync (
    .clk      (pclk),
    .rst_n    (1'b1),
    .async_in (ack_q),
    .sync_out (ack_sync)
  );

  assign core_in_reset = !apb_core_reset_n;

  // ADDRESS DECODE
  logic [9:0] register_index;
  logic       mapped;
  logic       core_read;
  logic       copy_write;
  logic       core_access;
  logic       holding_write;

  assign register_index = apb_paddr[11:2];
  assign mapped         = register_index < REG_COUNT;
  assign core_read      = !apb_pwrite && register_index >= REG_STATUS && mapped;
  assign copy_write     = apb_pwrite && register_index == REG_COPY;
  assign core_access    = core_read || copy_write;
  assign holding_write  = apb_pwrite && (register_index == REG_TILE_SIZE || register_index == REG_SLICE_MAP);

  // TRANSFER CONTROL
  logic        pready_q;
  logic        pslverr_q;
  logic [31:0] prdata_q;
  logic        waiting_q;
  logic        active;
  logic        copy_busy;
  logic        respond_error;
  logic        respond_local;
  logic        respond_core;
  logic        respond;
  logic        start_request;
  logic        complete;

  assign active        = apb_reset_n && apb_psel && !pready_q;
  assign copy_busy     = request_q && operation_q == OP_COPY;
  assign respond_error = active && (!mapped || ((core_access || holding_write) && core_in_reset));
  assign respond_local = active && mapped && !core_access && !(holding_write && (copy_busy || core_in_reset));
  assign respond_core  = active && core_access && !core_in_reset && waiting_q && request_q && ack_sync;
  assign respond       = respond_error || respond_local || respond_core;
  assign start_request = active && core_access && !core_in_reset && !waiting_q && !request_q && !ack_sync;
  assign complete      = apb_psel && apb_penable && pready_q;

  // A write takes effect at the edge that completes it, one edge after the
  // edge that decided it, and only if that decision was not a refusal: the
  // core-reset flag can fall between the two edges.
  logic write_accepted;

  assign write_accepted = complete && apb_pwrite && !pslverr_q;

  // READ DATA
  logic [31:0] scratch_q;
  logic [31:0] local_read_data;
  logic [31:0] response_data;

  always_comb begin
    case (register_index)
      REG_ID:        local_read_data = BLOCK_ID;
      REG_SCRATCH:   local_read_data = scratch_q;
      REG_TILE_SIZE: local_read_data = 32'(tile_size_q);
      REG_SLICE_MAP: local_read_data = slice_map_q;
      default:       local_read_data = '0;
    endcase
  end

  // The core holding register is stable while the acknowledge is seen high.
  always_comb begin
    if (apb_pwrite)
      response_data = '0;
    else if (respond_core)
      response_data = read_holding_q;
    else if (respond_local)
      response_data = local_read_data;
    else
      response_data = '0;
  end

  // APB STATE
  always_ff @(posedge pclk) begin
    if (!apb_reset_n) begin
      pready_q  <= 1'b0;
      pslverr_q <= 1'b0;
      prdata_q  <= '0;
      waiting_q <= 1'b0;
    end else begin
      pready_q  <= respond;
      pslverr_q <= respond_error;
      prdata_q  <= response_data;
      if (start_request)
        waiting_q <= 1'b1;
      else if (respond)
        waiting_q <= 1'b0;
    end
  end

  always_ff @(posedge pclk) begin
    if (!apb_reset_n)
      scratch_q <= '0;
    else if (write_accepted && register_index == REG_SCRATCH)
      scratch_q <= apb_pwdata;
  end

  // REQUEST AND HOLDING REGISTERS
  // These are reset by the core-reset flag and not by presetn, so a copy
  // that was requested before an APB reset completes with the written table.
  // A request left over from such a reset is dropped when its acknowledge
  // arrives, whether or not a transfer still waits for it.
  always_ff @(posedge pclk) begin
    if (core_in_reset) begin
      request_q   <= 1'b0;
      operation_q <= '0;
      tile_size_q <= DEFAULT_TILE_SIZE;
      slice_map_q <= DEFAULT_SLICE_MAP;
    end else begin
      if (start_request) begin
        request_q   <= 1'b1;
        operation_q <= register_index[OP_BITS-1:0];
      end else if (request_q && ack_sync) begin
        request_q <= 1'b0;
      end
      if (write_accepted && register_index == REG_TILE_SIZE)
        tile_size_q <= apb_pwdata[1:0];
      if (write_accepted && register_index == REG_SLICE_MAP)
        slice_map_q <= apb_pwdata;
    end
  end

  // OUTPUTS
  // Gated by presetn itself, so they fall with it at once and not at the
  // pclk edges that the registers need before they see the reset.
  logic apb_outputs_on;

  assign apb_outputs_on = presetn && apb_reset_n;
  assign apb_pready     = pready_q && apb_outputs_on;
  assign apb_pslverr    = pslverr_q && apb_outputs_on;
  assign apb_prdata     = apb_outputs_on ? prdata_q : '0;

  // CORE SIDE

  // STATUS CAPTURE
  // The partitions' idle flags are two cycles old here, so the raster link
  // flops must have been empty for the same two cycles as well.
  logic                  xbar_idle_q;
  logic [NUM_SLICES-1:0] slice_idle_q;
  logic                  raster_quiet;
  logic                  raster_quiet_q;
  logic                  raster_quiet_qq;
  logic                  core_idle;

  assign raster_quiet = !(|raster_busy);

  always_ff @(posedge clk) begin
    xbar_idle_q     <= xbar_idle;
    slice_idle_q    <= slice_idle;
    raster_quiet_q  <= raster_quiet;
    raster_quiet_qq <= raster_quiet_q;
  end

  assign core_idle = xbar_idle_q && (&slice_idle_q) && raster_quiet && raster_quiet_q && raster_quiet_qq;

  // REQUEST SYNCHRONIZER
  logic request_sync;

  sync_2ff u_request_sync (
    .clk      (clk),
    .rst_n    (1'b1),
    .async_in (request_q),
    .sync_out (request_sync)
  );

  // CORE-RESET FLAG
  // The pclk side takes up the core reset one pclk edge late, so a request
  // can still rise at that edge and reach a core side that has already left
  // a short reset. The core side therefore waits to see the pclk side's flag
  // rise and fall, which clears any such request, before it serves again.
  logic flag_clear_sync;
  logic flag_seen_q;
  logic flag_done;

  sync_2ff u_flag_sync (
    .clk      (clk),
    .rst_n    (1'b1),
    .async_in (apb_core_reset_n),
    .sync_out (flag_clear_sync)
  );

  always_ff @(posedge clk) begin
    if (!core_reset_n)
      flag_seen_q <= 1'b0;
    else if (!flag_clear_sync)
      flag_seen_q <= 1'b1;
  end

  assign flag_done = flag_seen_q && flag_clear_sync;

  // ACKNOWLEDGE
  // After a core reset a request is served only once it has been seen low
  // after the flag, so a request raised before the reset or at the flag's
  // first edge is never carried out after it.
  logic armed_q;
  logic copy_operation;
  logic serve;

  assign copy_operation = operation_q == OP_COPY;
  assign serve          = request_sync && armed_q && !ack_q && (!copy_operation || core_idle);

  always_ff @(posedge clk) begin
    if (!core_reset_n) begin
      armed_q <= 1'b0;
      ack_q   <= 1'b0;
    end else if (!request_sync) begin
      armed_q <= armed_q || flag_done;
      ack_q   <= 1'b0;
    end else if (serve) begin
      ack_q <= 1'b1;
    end
  end

  // ACTIVE REGISTERS
  logic [1:0]  active_tile_size_q;
  logic [31:0] active_slice_map_q;

  always_ff @(posedge clk) begin
    if (!core_reset_n) begin
      active_tile_size_q <= DEFAULT_TILE_SIZE;
      active_slice_map_q <= DEFAULT_SLICE_MAP;
    end else if (serve && copy_operation) begin
      active_tile_size_q <= tile_size_q;
      active_slice_map_q <= slice_map_q;
    end
  end

  assign cfg_tile_size = active_tile_size_q;
  assign cfg_slice_map = active_slice_map_q;

  // CORE READS
  logic [31:0] core_read_data;

  always_comb begin
    case (operation_q)
      OP_STATUS:           core_read_data = 32'({core_idle, slice_idle_q, xbar_idle_q});
      OP_ACTIVE_TILE_SIZE: core_read_data = 32'(active_tile_size_q);
      OP_ACTIVE_SLICE_MAP: core_read_data = active_slice_map_q;
      default:             core_read_data = slice_issued[operation_q[1:0]];   // ISSUED_0 to ISSUED_3
    endcase
  end

  always_ff @(posedge clk) begin
    if (serve && !copy_operation)
      read_holding_q <= core_read_data;
  end

endmodule
