// Top level of the quad crossbar block.
module quad_xbar
  import quad_pkg::*;
(
  input  logic                       clk,
  input  logic                       rst_n,
  input  logic                       pclk,
  input  logic                       presetn,
  input  logic                       scan_en,
  input  logic                       test_mode,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [TOP_SCAN_CHAINS-1:0] scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [TOP_SCAN_CHAINS-1:0] scan_out,

  input  logic                       re0_valid,
  input  logic                       re0_end,
  input  logic [QUAD_BITS-1:0]       re0_data,
  output logic                       re0_credit,

  input  logic                       re1_valid,
  input  logic                       re1_end,
  input  logic [QUAD_BITS-1:0]       re1_data,
  output logic                       re1_credit,

  input  logic                       re2_valid,
  input  logic                       re2_end,
  input  logic [QUAD_BITS-1:0]       re2_data,
  output logic                       re2_credit,

  input  logic                       re3_valid,
  input  logic                       re3_end,
  input  logic [QUAD_BITS-1:0]       re3_data,
  output logic                       re3_credit,

  output logic                       ds0_valid,
  output logic [QUAD_BITS-1:0]       ds0_data,
  input  logic                       ds0_ready,

  output logic                       ds1_valid,
  output logic [QUAD_BITS-1:0]       ds1_data,
  input  logic                       ds1_ready,

  output logic                       ds2_valid,
  output logic [QUAD_BITS-1:0]       ds2_data,
  input  logic                       ds2_ready,

  output logic                       ds3_valid,
  output logic [QUAD_BITS-1:0]       ds3_data,
  input  logic                       ds3_ready,

  input  logic [PT_BITS-1:0]         pt_in,
  output logic [PT_BITS-1:0]         pt_out,

  input  logic                       apb_psel,
  input  logic                       apb_penable,
  input  logic                       apb_pwrite,
  input  logic [11:0]                apb_paddr,
  input  logic [31:0]                apb_pwdata,
  output logic [31:0]                apb_prdata,
  output logic                       apb_pready,
  output logic                       apb_pslverr
);

  // RESETS
  logic core_reset_n;
  logic apb_reset_n;
  logic apb_core_reset_n;

  reset_sync u_reset_sync (
    .clk              (clk),
    .pclk             (pclk),
    .rst_n            (rst_n),
    .presetn          (presetn),
    .test_mode        (test_mode),
    .core_reset_n     (core_reset_n),
    .apb_reset_n      (apb_reset_n),
    .apb_core_reset_n (apb_core_reset_n)
  );

  // RASTER LINKS
  logic [NUM_SOURCES-1:0] raster_busy;

  logic                 xbar_re0_valid;
  logic                 xbar_re0_end;
  logic [QUAD_BITS-1:0] xbar_re0_data;
  logic                 xbar_re0_credit;

  logic                 xbar_re1_valid;
  logic                 xbar_re1_end;
  logic [QUAD_BITS-1:0] xbar_re1_data;
  logic                 xbar_re1_credit;

  logic                 xbar_re2_valid;
  logic                 xbar_re2_end;
  logic [QUAD_BITS-1:0] xbar_re2_data;
  logic                 xbar_re2_credit;

  logic                 xbar_re3_valid;
  logic                 xbar_re3_end;
  logic [QUAD_BITS-1:0] xbar_re3_data;
  logic                 xbar_re3_credit;

  raster_link u_raster_link0 (
    .clk           (clk),
    .reset_n       (core_reset_n),
    .engine_valid  (re0_valid),
    .engine_end    (re0_end),
    .engine_data   (re0_data),
    .engine_credit (re0_credit),
    .xbar_valid    (xbar_re0_valid),
    .xbar_end      (xbar_re0_end),
    .xbar_data     (xbar_re0_data),
    .xbar_credit   (xbar_re0_credit),
    .busy          (raster_busy[0])
  );

  raster_link u_raster_link1 (
    .clk           (clk),
    .reset_n       (core_reset_n),
    .engine_valid  (re1_valid),
    .engine_end    (re1_end),
    .engine_data   (re1_data),
    .engine_credit (re1_credit),
    .xbar_valid    (xbar_re1_valid),
    .xbar_end      (xbar_re1_end),
    .xbar_data     (xbar_re1_data),
    .xbar_credit   (xbar_re1_credit),
    .busy          (raster_busy[1])
  );

  raster_link u_raster_link2 (
    .clk           (clk),
    .reset_n       (core_reset_n),
    .engine_valid  (re2_valid),
    .engine_end    (re2_end),
    .engine_data   (re2_data),
    .engine_credit (re2_credit),
    .xbar_valid    (xbar_re2_valid),
    .xbar_end      (xbar_re2_end),
    .xbar_data     (xbar_re2_data),
    .xbar_credit   (xbar_re2_credit),
    .busy          (raster_busy[2])
  );

  raster_link u_raster_link3 (
    .clk           (clk),
    .reset_n       (core_reset_n),
    .engine_valid  (re3_valid),
    .engine_end    (re3_end),
    .engine_data   (re3_data),
    .engine_credit (re3_credit),
    .xbar_valid    (xbar_re3_valid),
    .xbar_end      (xbar_re3_end),
    .xbar_data     (xbar_re3_data),
    .xbar_credit   (xbar_re3_credit),
    .busy          (raster_busy[3])
  );

  // CROSSBAR TO SLICE LINKS
  logic                 link00_valid;
  logic                 link00_end;
  logic [QUAD_BITS-1:0] link00_data;
  logic                 link00_credit;

  logic                 link01_valid;
  logic                 link01_end;
  logic [QUAD_BITS-1:0] link01_data;
  logic                 link01_credit;

  logic                 link02_valid;
  logic                 link02_end;
  logic [QUAD_BITS-1:0] link02_data;
  logic                 link02_credit;

  logic                 link03_valid;
  logic                 link03_end;
  logic [QUAD_BITS-1:0] link03_data;
  logic                 link03_credit;

  logic                 link10_valid;
  logic                 link10_end;
  logic [QUAD_BITS-1:0] link10_data;
  logic                 link10_credit;

  logic                 link11_valid;
  logic                 link11_end;
  logic [QUAD_BITS-1:0] link11_data;
  logic                 link11_credit;

  logic                 link12_valid;
  logic                 link12_end;
  logic [QUAD_BITS-1:0] link12_data;
  logic                 link12_credit;

  logic                 link13_valid;
  logic                 link13_end;
  logic [QUAD_BITS-1:0] link13_data;
  logic                 link13_credit;

  logic                 link20_valid;
  logic                 link20_end;
  logic [QUAD_BITS-1:0] link20_data;
  logic                 link20_credit;

  logic                 link21_valid;
  logic                 link21_end;
  logic [QUAD_BITS-1:0] link21_data;
  logic                 link21_credit;

  logic                 link22_valid;
  logic                 link22_end;
  logic [QUAD_BITS-1:0] link22_data;
  logic                 link22_credit;

  logic                 link23_valid;
  logic                 link23_end;
  logic [QUAD_BITS-1:0] link23_data;
  logic                 link23_credit;

  logic                 link30_valid;
  logic                 link30_end;
  logic [QUAD_BITS-1:0] link30_data;
  logic                 link30_credit;

  logic                 link31_valid;
  logic                 link31_end;
  logic [QUAD_BITS-1:0] link31_data;
  logic                 link31_credit;

  logic                 link32_valid;
  logic                 link32_end;
  logic [QUAD_BITS-1:0] link32_data;
  logic                 link32_credit;

  logic                 link33_valid;
  logic                 link33_end;
  logic [QUAD_BITS-1:0] link33_data;
  logic                 link33_credit;

  // OLDEST BOUNDS OF THE SLICES
  logic [SEQ_BITS-1:0] slice0_oldest;
  logic [SEQ_BITS-1:0] slice1_oldest;
  logic [SEQ_BITS-1:0] slice2_oldest;
  logic [SEQ_BITS-1:0] slice3_oldest;

  // CROSSBAR
  logic        xbar_idle;
  logic [1:0]  cfg_tile_size;
  logic [31:0] cfg_slice_map;

  xbar u_xbar (
    .clk           (clk),
    .rst_n         (core_reset_n),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_in[19:16]),
    .scan_out      (scan_out[19:16]),
    .re0_valid     (xbar_re0_valid),
    .re0_end       (xbar_re0_end),
    .re0_data      (xbar_re0_data),
    .re0_credit    (xbar_re0_credit),
    .re1_valid     (xbar_re1_valid),
    .re1_end       (xbar_re1_end),
    .re1_data      (xbar_re1_data),
    .re1_credit    (xbar_re1_credit),
    .re2_valid     (xbar_re2_valid),
    .re2_end       (xbar_re2_end),
    .re2_data      (xbar_re2_data),
    .re2_credit    (xbar_re2_credit),
    .re3_valid     (xbar_re3_valid),
    .re3_end       (xbar_re3_end),
    .re3_data      (xbar_re3_data),
    .re3_credit    (xbar_re3_credit),
    .link00_valid  (link00_valid),
    .link00_end    (link00_end),
    .link00_data   (link00_data),
    .link00_credit (link00_credit),
    .link01_valid  (link01_valid),
    .link01_end    (link01_end),
    .link01_data   (link01_data),
    .link01_credit (link01_credit),
    .link02_valid  (link02_valid),
    .link02_end    (link02_end),
    .link02_data   (link02_data),
    .link02_credit (link02_credit),
    .link03_valid  (link03_valid),
    .link03_end    (link03_end),
    .link03_data   (link03_data),
    .link03_credit (link03_credit),
    .link10_valid  (link10_valid),
    .link10_end    (link10_end),
    .link10_data   (link10_data),
    .link10_credit (link10_credit),
    .link11_valid  (link11_valid),
    .link11_end    (link11_end),
    .link11_data   (link11_data),
    .link11_credit (link11_credit),
    .link12_valid  (link12_valid),
    .link12_end    (link12_end),
    .link12_data   (link12_data),
    .link12_credit (link12_credit),
    .link13_valid  (link13_valid),
    .link13_end    (link13_end),
    .link13_data   (link13_data),
    .link13_credit (link13_credit),
    .link20_valid  (link20_valid),
    .link20_end    (link20_end),
    .link20_data   (link20_data),
    .link20_credit (link20_credit),
    .link21_valid  (link21_valid),
    .link21_end    (link21_end),
    .link21_data   (link21_data),
    .link21_credit (link21_credit),
    .link22_valid  (link22_valid),
    .link22_end    (link22_end),
    .link22_data   (link22_data),
    .link22_credit (link22_credit),
    .link23_valid  (link23_valid),
    .link23_end    (link23_end),
    .link23_data   (link23_data),
    .link23_credit (link23_credit),
    .link30_valid  (link30_valid),
    .link30_end    (link30_end),
    .link30_data   (link30_data),
    .link30_credit (link30_credit),
    .link31_valid  (link31_valid),
    .link31_end    (link31_end),
    .link31_data   (link31_data),
    .link31_credit (link31_credit),
    .link32_valid  (link32_valid),
    .link32_end    (link32_end),
    .link32_data   (link32_data),
    .link32_credit (link32_credit),
    .link33_valid  (link33_valid),
    .link33_end    (link33_end),
    .link33_data   (link33_data),
    .link33_credit (link33_credit),
    .slice0_oldest (slice0_oldest),
    .slice1_oldest (slice1_oldest),
    .slice2_oldest (slice2_oldest),
    .slice3_oldest (slice3_oldest),
    .cfg_tile_size (cfg_tile_size),
    .cfg_slice_map (cfg_slice_map),
    .stat_idle     (xbar_idle)
  );

  // DEPTH SLICES
  logic [NUM_SLICES-1:0]       slice_idle;
  logic [NUM_SLICES-1:0][31:0] slice_issued;

  order_slice u_slice0 (
    .clk         (clk),
    .rst_n       (core_reset_n),
    .scan_en     (scan_en),
    .test_mode   (test_mode),
    .scan_in     (scan_in[3:0]),
    .scan_out    (scan_out[3:0]),
    .src0_valid  (link00_valid),
    .src0_end    (link00_end),
    .src0_data   (link00_data),
    .src0_credit (link00_credit),
    .src1_valid  (link10_valid),
    .src1_end    (link10_end),
    .src1_data   (link10_data),
    .src1_credit (link10_credit),
    .src2_valid  (link20_valid),
    .src2_end    (link20_end),
    .src2_data   (link20_data),
    .src2_credit (link20_credit),
    .src3_valid  (link30_valid),
    .src3_end    (link30_end),
    .src3_data   (link30_data),
    .src3_credit (link30_credit),
    .out_valid   (ds0_valid),
    .out_data    (ds0_data),
    .out_ready   (ds0_ready),
    .stat_idle   (slice_idle[0]),
    .stat_issued (slice_issued[0]),
    .stat_oldest (slice0_oldest)
  );

  order_slice u_slice1 (
    .clk         (clk),
    .rst_n       (core_reset_n),
    .scan_en     (scan_en),
    .test_mode   (test_mode),
    .scan_in     (scan_in[7:4]),
    .scan_out    (scan_out[7:4]),
    .src0_valid  (link01_valid),
    .src0_end    (link01_end),
    .src0_data   (link01_data),
    .src0_credit (link01_credit),
    .src1_valid  (link11_valid),
    .src1_end    (link11_end),
    .src1_data   (link11_data),
    .src1_credit (link11_credit),
    .src2_valid  (link21_valid),
    .src2_end    (link21_end),
    .src2_data   (link21_data),
    .src2_credit (link21_credit),
    .src3_valid  (link31_valid),
    .src3_end    (link31_end),
    .src3_data   (link31_data),
    .src3_credit (link31_credit),
    .out_valid   (ds1_valid),
    .out_data    (ds1_data),
    .out_ready   (ds1_ready),
    .stat_idle   (slice_idle[1]),
    .stat_issued (slice_issued[1]),
    .stat_oldest (slice1_oldest)
  );

  order_slice u_slice2 (
    .clk         (clk),
    .rst_n       (core_reset_n),
    .scan_en     (scan_en),
    .test_mode   (test_mode),
    .scan_in     (scan_in[11:8]),
    .scan_out    (scan_out[11:8]),
    .src0_valid  (link02_valid),
    .src0_end    (link02_end),
    .src0_data   (link02_data),
    .src0_credit (link02_credit),
    .src1_valid  (link12_valid),
    .src1_end    (link12_end),
    .src1_data   (link12_data),
    .src1_credit (link12_credit),
    .src2_valid  (link22_valid),
    .src2_end    (link22_end),
    .src2_data   (link22_data),
    .src2_credit (link22_credit),
    .src3_valid  (link32_valid),
    .src3_end    (link32_end),
    .src3_data   (link32_data),
    .src3_credit (link32_credit),
    .out_valid   (ds2_valid),
    .out_data    (ds2_data),
    .out_ready   (ds2_ready),
    .stat_idle   (slice_idle[2]),
    .stat_issued (slice_issued[2]),
    .stat_oldest (slice2_oldest)
  );

  order_slice u_slice3 (
    .clk         (clk),
    .rst_n       (core_reset_n),
    .scan_en     (scan_en),
    .test_mode   (test_mode),
    .scan_in     (scan_in[15:12]),
    .scan_out    (scan_out[15:12]),
    .src0_valid  (link03_valid),
    .src0_end    (link03_end),
    .src0_data   (link03_data),
    .src0_credit (link03_credit),
    .src1_valid  (link13_valid),
    .src1_end    (link13_end),
    .src1_data   (link13_data),
    .src1_credit (link13_credit),
    .src2_valid  (link23_valid),
    .src2_end    (link23_end),
    .src2_data   (link23_data),
    .src2_credit (link23_credit),
    .src3_valid  (link33_valid),
    .src3_end    (link33_end),
    .src3_data   (link33_data),
    .src3_credit (link33_credit),
    .out_valid   (ds3_valid),
    .out_data    (ds3_data),
    .out_ready   (ds3_ready),
    .stat_idle   (slice_idle[3]),
    .stat_issued (slice_issued[3]),
    .stat_oldest (slice3_oldest)
  );

  // PASS-THROUGH BUS
  pass_through u_pass_through (
    .clk    (clk),
    .pt_in  (pt_in),
    .pt_out (pt_out)
  );

  // REGISTERS
  apb_regs u_apb_regs (
    .pclk             (pclk),
    .presetn          (presetn),
    .apb_reset_n      (apb_reset_n),
    .apb_core_reset_n (apb_core_reset_n),
    .apb_psel         (apb_psel),
    .apb_penable      (apb_penable),
    .apb_pwrite       (apb_pwrite),
    .apb_paddr        (apb_paddr),
    .apb_pwdata       (apb_pwdata),
    .apb_prdata       (apb_prdata),
    .apb_pready       (apb_pready),
    .apb_pslverr      (apb_pslverr),
    .clk              (clk),
    .core_reset_n     (core_reset_n),
    .xbar_idle        (xbar_idle),
    .slice_idle       (slice_idle),
    .slice_issued     (slice_issued),
    .raster_busy      (raster_busy),
    .cfg_tile_size    (cfg_tile_size),
    .cfg_slice_map    (cfg_slice_map)
  );

  // TOP SCAN CHAINS
  // The top's own chains (two on clk, one on pclk) are stitched after placement.
  assign scan_out[22:20] = '0;

endmodule
