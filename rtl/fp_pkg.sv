// Sizes shared by the lane and the top.
package fp_pkg;

  localparam int EXP_LANES = 1;         // energy samples a cycle, 1 or 2
  localparam int LANES = 8;
  localparam int LANE_SCAN_CHAINS = 4;
  localparam int TOP_SCAN_CHAINS = 6;
  localparam int SCAN_CHAINS = LANES * LANE_SCAN_CHAINS + TOP_SCAN_CHAINS;

  localparam int RAY_WIDTH = 128;
  localparam int TILE_ADDR_WIDTH = 16;
  localparam int TILE_DATA_WIDTH = 64;
  localparam int LANE_TILE_ADDR_WIDTH = 12;
  localparam int RESULT_WIDTH = 128;
  localparam int LANE_RESULT_WIDTH = 113;

endpackage
