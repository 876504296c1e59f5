// ============================================================================
// rdoq_pkg.sv : sizes and shared types of the quantizer
// ============================================================================
`ifndef RDOQ_LANES
`define RDOQ_LANES 4
`endif

package rdoq_pkg;

  // Build options
  localparam int LANES = `RDOQ_LANES;

  // Formats
  localparam int COEF_BITS  = 16;
  localparam int LEVEL_BITS = 12;
  localparam int MAG_BITS   = 11;
  localparam int DIST_BITS  = 24;
  localparam int RATE_BITS  = 16;
  localparam int COST_BITS  = 32;

  // Lane result: sign, clipped level magnitude, three distortions
  localparam int RESULT_BITS = 1 + MAG_BITS + 3 * DIST_BITS;

endpackage
