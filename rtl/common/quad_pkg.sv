// Sizes and record fields shared by every level of the quad crossbar.
package quad_pkg;

  // SIZES
  localparam int NUM_SOURCES  = 4;
  localparam int NUM_SLICES   = 4;
  localparam int QUAD_BITS    = 128;
  localparam int SEQ_BITS     = 12;
  localparam int SOURCE_BITS  = 2;             // seq[1:0] is the source engine
  localparam int QUEUE_DEPTH  = 128;
  localparam int QUEUE_ADDR   = 7;
  localparam int HEAD_DEPTH   = 6;
  localparam int SKID_DEPTH   = 8;
  localparam int LINK_CREDITS = 128;
  localparam int PT_BITS      = 576;
  localparam int SPAN_LIMIT   = 2044;          // skid pop at most this far past the oldest bound

  // SCAN CHAINS
  localparam int SLICE_SCAN_CHAINS = 4;
  localparam int XBAR_SCAN_CHAINS  = 4;
  localparam int TOP_CORE_CHAINS   = 2;
  localparam int TOP_APB_CHAINS    = 1;
  localparam int TOP_SCAN_CHAINS   = NUM_SLICES * SLICE_SCAN_CHAINS + XBAR_SCAN_CHAINS
                                     + TOP_CORE_CHAINS + TOP_APB_CHAINS;

  // QUAD RECORD FIELDS
  localparam int SEQ_MSB    = 127;
  localparam int SEQ_LSB    = 116;
  localparam int TARGET_MSB = 115;
  localparam int TARGET_LSB = 112;
  localparam int QUAD_Y_MSB = 111;
  localparam int QUAD_Y_LSB = 100;
  localparam int QUAD_X_MSB = 99;
  localparam int QUAD_X_LSB = 88;

  // STEERING DEFAULTS
  localparam logic [1:0]  DEFAULT_TILE_SIZE = 2'd0;
  localparam logic [31:0] DEFAULT_SLICE_MAP = 32'h934E_39E4;

endpackage
