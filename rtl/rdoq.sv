// ============================================================================
// rdoq.sv : rate-distortion-optimized quantizer, top level
// ============================================================================
module rdoq
  import rdoq_pkg::*;
(
  // Clocks and resets
  input  logic         clk,
  input  logic         rst_n,
  input  logic         cfg_clk,
  input  logic         cfg_rst_n,

  // Coefficient input and TU header
  input  logic         coef_valid,
  output logic         coef_ready,
  input  logic [127:0] coef_data,
  input  logic         coef_first,
  input  logic [1:0]   tu_size,
  input  logic [6:0]   tu_qp,
  input  logic         tu_chroma,
  input  logic [7:0]   tu_snapshot,

  // Levels and cost
  output logic         lvl_valid,
  input  logic         lvl_ready,
  output logic [95:0]  lvl_data,
  output logic         lvl_group_end,
  output logic         lvl_group_coded,
  output logic         lvl_tu_end,
  output logic         lvl_tu_coded,
  output logic [9:0]   lvl_last_pos,
  output logic [31:0]  lvl_cost,

  // Snapshot writes
  input  logic         snap_valid,
  output logic         snap_ready,
  input  logic [7:0]   snap_addr,
  input  logic [63:0]  snap_data,

  // Register port
  input  logic         reg_req,
  input  logic         reg_write,
  input  logic [11:0]  reg_addr,
  input  logic [31:0]  reg_wdata,
  output logic         reg_ack,
  output logic [31:0]  reg_rdata,

  // Scan
  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [15:0]  scan_in,
  output logic [15:0]  scan_out
);

endmodule
