// Crossbar partition steering the quads of four raster engines onto sixteen slice links.
module xbar
  import quad_pkg::*;
(
  input  logic                        clk,
  input  logic                        rst_n,
  input  logic                        scan_en,
  input  logic                        test_mode,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [XBAR_SCAN_CHAINS-1:0] scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [XBAR_SCAN_CHAINS-1:0] scan_out,

  input  logic                        re0_valid,
  input  logic                        re0_end,
  input  logic [QUAD_BITS-1:0]        re0_data,
  output logic                        re0_credit,

  input  logic                        re1_valid,
  input  logic                        re1_end,
  input  logic [QUAD_BITS-1:0]        re1_data,
  output logic                        re1_credit,

  input  logic                        re2_valid,
  input  logic                        re2_end,
  input  logic [QUAD_BITS-1:0]        re2_data,
  output logic                        re2_credit,

  input  logic                        re3_valid,
  input  logic                        re3_end,
  input  logic [QUAD_BITS-1:0]        re3_data,
  output logic                        re3_credit,

  output logic                        link00_valid,
  output logic                        link00_end,
  output logic [QUAD_BITS-1:0]        link00_data,
  input  logic                        link00_credit,

  output logic                        link01_valid,
  output logic                        link01_end,
  output logic [QUAD_BITS-1:0]        link01_data,
  input  logic                        link01_credit,

  output logic                        link02_valid,
  output logic                        link02_end,
  output logic [QUAD_BITS-1:0]        link02_data,
  input  logic                        link02_credit,

  output logic                        link03_valid,
  output logic                        link03_end,
  output logic [QUAD_BITS-1:0]        link03_data,
  input  logic                        link03_credit,

  output logic                        link10_valid,
  output logic                        link10_end,
  output logic [QUAD_BITS-1:0]        link10_data,
  input  logic                        link10_credit,

  output logic                        link11_valid,
  output logic                        link11_end,
  output logic [QUAD_BITS-1:0]        link11_data,
  input  logic                        link11_credit,

  output logic                        link12_valid,
  output logic                        link12_end,
  output logic [QUAD_BITS-1:0]        link12_data,
  input  logic                        link12_credit,

  output logic                        link13_valid,
  output logic                        link13_end,
  output logic [QUAD_BITS-1:0]        link13_data,
  input  logic                        link13_credit,

  output logic                        link20_valid,
  output logic                        link20_end,
  output logic [QUAD_BITS-1:0]        link20_data,
  input  logic                        link20_credit,

  output logic                        link21_valid,
  output logic                        link21_end,
  output logic [QUAD_BITS-1:0]        link21_data,
  input  logic                        link21_credit,

  output logic                        link22_valid,
  output logic                        link22_end,
  output logic [QUAD_BITS-1:0]        link22_data,
  input  logic                        link22_credit,

  output logic                        link23_valid,
  output logic                        link23_end,
  output logic [QUAD_BITS-1:0]        link23_data,
  input  logic                        link23_credit,

  output logic                        link30_valid,
  output logic                        link30_end,
  output logic [QUAD_BITS-1:0]        link30_data,
  input  logic                        link30_credit,

  output logic                        link31_valid,
  output logic                        link31_end,
  output logic [QUAD_BITS-1:0]        link31_data,
  input  logic                        link31_credit,

  output logic                        link32_valid,
  output logic                        link32_end,
  output logic [QUAD_BITS-1:0]        link32_data,
  input  logic                        link32_credit,

  output logic                        link33_valid,
  output logic                        link33_end,
  output logic [QUAD_BITS-1:0]        link33_data,
  input  logic                        link33_credit,

  input  logic [SEQ_BITS-1:0]         slice0_oldest,
  input  logic [SEQ_BITS-1:0]         slice1_oldest,
  input  logic [SEQ_BITS-1:0]         slice2_oldest,
  input  logic [SEQ_BITS-1:0]         slice3_oldest,

  input  logic [1:0]                  cfg_tile_size,
  input  logic [31:0]                 cfg_slice_map,
  output logic                        stat_idle
);

  // RESET AND TEST
  logic reset_n_q;
  logic test_enable;

  always_ff @(posedge clk) begin
    reset_n_q <= rst_n;
  end

  assign test_enable = scan_en | test_mode;

  // Chains are stitched after placement.
  assign scan_out = '0;

  // CONFIGURATION CAPTURE
  logic [1:0]  tile_size_q;
  logic [31:0] slice_map_q;

  always_ff @(posedge clk) begin
    tile_size_q <= cfg_tile_size;
    slice_map_q <= cfg_slice_map;
  end

  // OLDEST BOUND
  // Each slice reports the oldest of its bounds, and the oldest of the four limits every skid
  // pop. Bounds never move back, so the delay of these flops only makes the limit stricter.
  logic [SEQ_BITS-1:0] slice_oldest_q [NUM_SLICES];
  logic [SEQ_BITS-1:0] pair_oldest [2];
  logic [SEQ_BITS-1:0] oldest_q;

  function automatic logic [SEQ_BITS-1:0] older_of(input logic [SEQ_BITS-1:0] a,
                                                   input logic [SEQ_BITS-1:0] b);
    logic [SEQ_BITS-1:0] difference;
    difference = b - a;
    return difference[SEQ_BITS-1] ? b : a;
  endfunction

  always_ff @(posedge clk) begin
    if (!reset_n_q) begin
      slice_oldest_q <= '{default: '0};
    end else begin
      slice_oldest_q[0] <= slice0_oldest;
      slice_oldest_q[1] <= slice1_oldest;
      slice_oldest_q[2] <= slice2_oldest;
      slice_oldest_q[3] <= slice3_oldest;
    end
  end

  assign pair_oldest[0] = older_of(slice_oldest_q[0], slice_oldest_q[1]);
  assign pair_oldest[1] = older_of(slice_oldest_q[2], slice_oldest_q[3]);

  always_ff @(posedge clk) begin
    if (!reset_n_q) begin
      oldest_q <= '0;
    end else begin
      oldest_q <= older_of(pair_oldest[0], pair_oldest[1]);
    end
  end

  // PORT ARRAYS
  logic [NUM_SOURCES-1:0] raster_valid;
  logic [NUM_SOURCES-1:0] raster_end;
  logic [QUAD_BITS-1:0]   raster_data [NUM_SOURCES];
  logic [NUM_SOURCES-1:0] raster_credit;
  logic [NUM_SLICES-1:0]  link_valid  [NUM_SOURCES];
  logic [NUM_SLICES-1:0]  link_end    [NUM_SOURCES];
  logic [QUAD_BITS-1:0]   link_data   [NUM_SOURCES][NUM_SLICES];
  logic [NUM_SLICES-1:0]  link_credit [NUM_SOURCES];

  assign raster_valid[0] = re0_valid;
  assign raster_end[0]   = re0_end;
  assign raster_data[0]  = re0_data;
  assign re0_credit       = raster_credit[0];

  assign raster_valid[1] = re1_valid;
  assign raster_end[1]   = re1_end;
  assign raster_data[1]  = re1_data;
  assign re1_credit       = raster_credit[1];

  assign raster_valid[2] = re2_valid;
  assign raster_end[2]   = re2_end;
  assign raster_data[2]  = re2_data;
  assign re2_credit       = raster_credit[2];

  assign raster_valid[3] = re3_valid;
  assign raster_end[3]   = re3_end;
  assign raster_data[3]  = re3_data;
  assign re3_credit       = raster_credit[3];

  assign link00_valid         = link_valid[0][0];
  assign link00_end           = link_end[0][0];
  assign link00_data          = link_data[0][0];
  assign link_credit[0][0] = link00_credit;

  assign link01_valid         = link_valid[0][1];
  assign link01_end           = link_end[0][1];
  assign link01_data          = link_data[0][1];
  assign link_credit[0][1] = link01_credit;

  assign link02_valid         = link_valid[0][2];
  assign link02_end           = link_end[0][2];
  assign link02_data          = link_data[0][2];
  assign link_credit[0][2] = link02_credit;

  assign link03_valid         = link_valid[0][3];
  assign link03_end           = link_end[0][3];
  assign link03_data          = link_data[0][3];
  assign link_credit[0][3] = link03_credit;

  assign link10_valid         = link_valid[1][0];
  assign link10_end           = link_end[1][0];
  assign link10_data          = link_data[1][0];
  assign link_credit[1][0] = link10_credit;

  assign link11_valid         = link_valid[1][1];
  assign link11_end           = link_end[1][1];
  assign link11_data          = link_data[1][1];
  assign link_credit[1][1] = link11_credit;

  assign link12_valid         = link_valid[1][2];
  assign link12_end           = link_end[1][2];
  assign link12_data          = link_data[1][2];
  assign link_credit[1][2] = link12_credit;

  assign link13_valid         = link_valid[1][3];
  assign link13_end           = link_end[1][3];
  assign link13_data          = link_data[1][3];
  assign link_credit[1][3] = link13_credit;

  assign link20_valid         = link_valid[2][0];
  assign link20_end           = link_end[2][0];
  assign link20_data          = link_data[2][0];
  assign link_credit[2][0] = link20_credit;

  assign link21_valid         = link_valid[2][1];
  assign link21_end           = link_end[2][1];
  assign link21_data          = link_data[2][1];
  assign link_credit[2][1] = link21_credit;

  assign link22_valid         = link_valid[2][2];
  assign link22_end           = link_end[2][2];
  assign link22_data          = link_data[2][2];
  assign link_credit[2][2] = link22_credit;

  assign link23_valid         = link_valid[2][3];
  assign link23_end           = link_end[2][3];
  assign link23_data          = link_data[2][3];
  assign link_credit[2][3] = link23_credit;

  assign link30_valid         = link_valid[3][0];
  assign link30_end           = link_end[3][0];
  assign link30_data          = link_data[3][0];
  assign link_credit[3][0] = link30_credit;

  assign link31_valid         = link_valid[3][1];
  assign link31_end           = link_end[3][1];
  assign link31_data          = link_data[3][1];
  assign link_credit[3][1] = link31_credit;

  assign link32_valid         = link_valid[3][2];
  assign link32_end           = link_end[3][2];
  assign link32_data          = link_data[3][2];
  assign link_credit[3][2] = link32_credit;

  assign link33_valid         = link_valid[3][3];
  assign link33_end           = link_end[3][3];
  assign link33_data          = link_data[3][3];
  assign link_credit[3][3] = link33_credit;

  // SOURCES AND LINKS
  logic [NUM_SOURCES-1:0] ingress_idle;
  logic [NUM_SLICES-1:0]  link_idle [NUM_SOURCES];

  for (genvar s = 0; s < NUM_SOURCES; s++) begin : g_source
    logic [NUM_SLICES-1:0] link_ready;
    logic [NUM_SLICES-1:0] send_valid;
    logic [NUM_SLICES-1:0] load_data;
    logic                  send_end;
    logic [QUAD_BITS-1:0]  send_data;

    ingress u_ingress (
      .clk           (clk),
      .reset_n       (reset_n_q),
      .test_enable   (test_enable),
      .beat_valid    (raster_valid[s]),
      .beat_end      (raster_end[s]),
      .beat_data     (raster_data[s]),
      .engine_credit (raster_credit[s]),
      .tile_size     (tile_size_q),
      .slice_map     (slice_map_q),
      .oldest        (oldest_q),
      .link_ready    (link_ready),
      .send_valid    (send_valid),
      .load_data     (load_data),
      .send_end      (send_end),
      .send_data     (send_data),
      .idle          (ingress_idle[s])
    );

    for (genvar k = 0; k < NUM_SLICES; k++) begin : g_slice
      link_out u_link_out (
        .clk              (clk),
        .reset_n          (reset_n_q),
        .send_valid       (send_valid[k]),
        .load_data        (load_data[k]),
        .send_end         (send_end),
        .send_data        (send_data),
        .credit_available (link_ready[k]),
        .link_valid       (link_valid[s][k]),
        .link_end         (link_end[s][k]),
        .link_data        (link_data[s][k]),
        .link_credit      (link_credit[s][k]),
        .idle             (link_idle[s][k])
      );
    end
  end

  // STATUS
  logic all_links_idle;
  logic stat_idle_q;

  always_comb begin
    all_links_idle = 1'b1;
    for (int s = 0; s < NUM_SOURCES; s++)
      all_links_idle = all_links_idle && (&link_idle[s]);
  end

  always_ff @(posedge clk) begin
    stat_idle_q <= (&ingress_idle) && all_links_idle;
  end

  assign stat_idle = stat_idle_q;

  // ASSERTIONS
  always_ff @(posedge clk) begin
    if (reset_n_q && $past(reset_n_q)) begin
      oldest_forward: assert (SEQ_BITS'(oldest_q - $past(oldest_q)) < SEQ_BITS'(1 << (SEQ_BITS - 1)));
    end
  end

endmodule
