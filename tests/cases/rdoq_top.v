// ============================================================================
// rdoq_top.v : top with one rdoq, for the view load test
// ============================================================================

module rdoq_top (
  clk, cfg_clk, rst_n, cfg_rst_n,
  coef_valid_next, coef_first, coef_data, coef_ready,
  tu_size, tu_qp, tu_chroma, tu_snapshot,
  snap_valid, snap_addr, snap_data, snap_ready,
  lvl_valid_seen, lvl_ready, lvl_data, lvl_group_end, lvl_group_coded,
  lvl_tu_end, lvl_tu_coded, lvl_last_pos, lvl_cost,
  reg_req_next, reg_write, reg_addr, reg_wdata, reg_ack_seen, reg_rdata,
  scan_en, test_mode, scan_in, scan_out
);
  input          clk;
  input          cfg_clk;
  input          rst_n;
  input          cfg_rst_n;
  input          coef_valid_next;
  input          coef_first;
  input  [127:0] coef_data;
  output         coef_ready;
  input  [1:0]   tu_size;
  input  [6:0]   tu_qp;
  input          tu_chroma;
  input  [7:0]   tu_snapshot;
  input          snap_valid;
  input  [7:0]   snap_addr;
  input  [63:0]  snap_data;
  output         snap_ready;
  output         lvl_valid_seen;
  input          lvl_ready;
  output [95:0]  lvl_data;
  output         lvl_group_end;
  output         lvl_group_coded;
  output         lvl_tu_end;
  output         lvl_tu_coded;
  output [9:0]   lvl_last_pos;
  output [31:0]  lvl_cost;
  input          reg_req_next;
  input          reg_write;
  input  [11:0]  reg_addr;
  input  [31:0]  reg_wdata;
  output         reg_ack_seen;
  output [31:0]  reg_rdata;
  input          scan_en;
  input          test_mode;
  input  [15:0]  scan_in;
  output [15:0]  scan_out;

  wire coef_valid;
  wire lvl_valid;
  wire reg_req;
  wire reg_ack;

  // Top registers on one handshake of each clock
  DFFHQx4_ASAP7_75t_R u_coef_valid (.CLK(clk),     .D(coef_valid_next), .Q(coef_valid));
  DFFHQx4_ASAP7_75t_R u_lvl_valid  (.CLK(clk),     .D(lvl_valid),       .Q(lvl_valid_seen));
  DFFHQx4_ASAP7_75t_R u_reg_req    (.CLK(cfg_clk), .D(reg_req_next),    .Q(reg_req));
  DFFHQx4_ASAP7_75t_R u_reg_ack    (.CLK(cfg_clk), .D(reg_ack),         .Q(reg_ack_seen));

  rdoq u_rdoq (
    .clk(clk),
    .cfg_clk(cfg_clk),
    .rst_n(rst_n),
    .cfg_rst_n(cfg_rst_n),
    .coef_valid(coef_valid),
    .coef_first(coef_first),
    .coef_data(coef_data),
    .coef_ready(coef_ready),
    .tu_size(tu_size),
    .tu_qp(tu_qp),
    .tu_chroma(tu_chroma),
    .tu_snapshot(tu_snapshot),
    .snap_valid(snap_valid),
    .snap_addr(snap_addr),
    .snap_data(snap_data),
    .snap_ready(snap_ready),
    .lvl_valid(lvl_valid),
    .lvl_ready(lvl_ready),
    .lvl_data(lvl_data),
    .lvl_group_end(lvl_group_end),
    .lvl_group_coded(lvl_group_coded),
    .lvl_tu_end(lvl_tu_end),
    .lvl_tu_coded(lvl_tu_coded),
    .lvl_last_pos(lvl_last_pos),
    .lvl_cost(lvl_cost),
    .reg_req(reg_req),
    .reg_write(reg_write),
    .reg_addr(reg_addr),
    .reg_wdata(reg_wdata),
    .reg_ack(reg_ack),
    .reg_rdata(reg_rdata),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );
endmodule
