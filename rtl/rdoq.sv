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

  // ==========================================================================
  // Resets
  // ==========================================================================

  // Core leaves by floorplan region
  localparam int WEST_END   = 0;
  localparam int WEST_LANES = 1;
  localparam int CENTER     = 2;
  localparam int EAST_LANES = 3;

  logic [3:0] core_reset_early;
  logic [3:0] core_reset;
  logic [0:0] cfg_reset_early;
  logic [0:0] cfg_reset;

  rdoq_reset_tree #(
    .LEAVES (4)
  ) u_core_reset (
    .clk         (clk),
    .reset_n     (rst_n),
    .reset_early (core_reset_early),
    .reset       (core_reset)
  );

  rdoq_reset_tree #(
    .LEAVES (1)
  ) u_cfg_reset (
    .clk         (cfg_clk),
    .reset_n     (cfg_rst_n),
    .reset_early (cfg_reset_early),
    .reset       (cfg_reset)
  );

  // ==========================================================================
  // Internal nets
  // ==========================================================================

  // Stall tree
  logic                                 advance_front;
  logic [LANES-1:0]                     advance_lane;
  logic                                 advance_network;
  logic [1:0]                           advance_engine;
  logic                                 advance_settle;

  // TU start
  logic                                 start_handshake;
  logic                                 start_valid;
  logic                                 start_pair;
  logic [6:0]                           start_qp;
  logic [1:0]                           start_size;
  logic [7:0]                           start_snapshot;

  // Coefficient banks, a0, a1, b0, b1
  logic [3:0]                           bank_enable;
  logic [3:0]                           bank_write;
  logic [3:0][6:0]                      bank_address;
  logic [3:0][63:0]                     bank_write_data;
  logic [3:0][63:0]                     bank_read_data;

  // Bank read stage and state lookup
  logic                                 beat_valid;
  logic                                 beat_pair;
  logic                                 beat_bank;
  logic                                 lookup_pair;
  logic [4:0]                           lookup_kind;
  logic [1:0]                           lookup_state;

  // Lane operands
  logic [LANES-1:0][15:0]               lane_scale;
  logic [LANES-1:0][1:0]                lane_size;
  logic [LANES-1:0][15:0]               lane_dequant;
  logic [LANES-1:0][5:0]                lane_dequant_shift;

  // Lane beat bus
  logic                                 lane_valid;
  logic [LANES-1:0][RESULT_BITS-1:0]    lane_result;
  logic [1:0]                           lane_beat;
  logic                                 lane_swap;
  logic [5:0]                           grp_index;
  logic [1:0]                           grp_size;
  logic                                 grp_chroma;
  logic [2:0]                           grp_class;
  logic [1:0]                           grp_state;
  logic                                 grp_tu_first;
  logic                                 grp_tu_last;

  // Register access
  logic                                 operand_write_scale;
  logic                                 operand_write_dequant;
  logic [6:0]                           operand_index;
  logic [20:0]                          operand_wdata;
  logic                                 operand_read;
  logic                                 operand_rdata_valid;
  logic [36:0]                          operand_rdata;
  logic                                 input_close;
  logic                                 input_drained;
  logic                                 tu_done;
  logic                                 table_write;
  logic                                 table_fetch;
  logic [5:0]                           table_addr;
  logic [255:0]                         table_wdata;
  logic [1:0][255:0]                    table_rdata;
  logic [1:0]                           table_rdata_valid;

  // Network to engines
  logic [1:0]                           rate_request;
  logic [5:0]                           rate_group_address;
  logic [1:0]                           read_a_valid;
  logic [1:0]                           read_a_first;
  logic [1:0]                           read_a_thread;
  logic [1:0][1:0]                      read_a_step;
  logic [1:0][1:0][RESULT_BITS-1:0]     read_a_data;
  logic [1:0][1:0]                      read_a_state;
  logic [1:0][5:0]                      read_a_index;
  logic [1:0]                           read_a_tu_first;
  logic [1:0]                           read_a_tu_last;
  logic [1:0]                           read_b_valid;
  logic [1:0]                           read_b_thread;
  logic [1:0][1:0]                      read_b_step;
  logic [1:0][1:0][RESULT_BITS-1:0]     read_b_data;

  // Rate tables
  logic [1:0]                           rate_enable;
  logic [1:0]                           rate_write;
  logic [1:0][5:0]                      rate_address;
  logic [1:0][255:0]                    rate_write_data;
  logic [1:0][255:0]                    rate_read_data;

  // Engines to settle
  logic [1:0]                           engine_valid;
  logic [1:0][15:0][LEVEL_BITS-1:0]     engine_levels;
  logic [1:0][39:0]                     engine_difference;
  logic [1:0][27:0]                     engine_zero_sum;
  logic [1:0]                           engine_nonzero;
  logic [1:0][3:0]                      engine_position;
  logic [1:0][RATE_BITS-1:0]            engine_rate_skip;
  logic [1:0][RATE_BITS-1:0]            engine_rate_last;
  logic [1:0][5:0]                      engine_index;
  logic [1:0]                           engine_tu_first;
  logic [1:0]                           engine_tu_last;

  // Settle to output
  logic                                 group_write;
  logic [15:0][LEVEL_BITS-1:0]          group_levels;
  logic                                 group_coded;
  logic                                 group_tu_end;
  logic                                 result_write;
  logic                                 result_coded;
  logic [9:0]                           result_last_pos;
  logic [COST_BITS-1:0]                 result_cost;

  // ==========================================================================
  // Coefficient input and banks
  // ==========================================================================

  rdoq_coef_in u_coef_in (
    .clk             (clk),
    .reset           (core_reset[CENTER]),
    .reset_early     (core_reset_early[CENTER]),
    .test_mode       (test_mode),
    .coef_valid      (coef_valid),
    .coef_ready      (coef_ready),
    .coef_data       (coef_data),
    .coef_first      (coef_first),
    .tu_size         (tu_size),
    .tu_qp           (tu_qp),
    .tu_chroma       (tu_chroma),
    .tu_snapshot     (tu_snapshot),
    .input_close     (input_close),
    .input_drained   (input_drained),
    .tu_done         (tu_done),
    .start_handshake (start_handshake),
    .start_valid     (start_valid),
    .start_pair      (start_pair),
    .start_qp        (start_qp),
    .start_size      (start_size),
    .start_snapshot  (start_snapshot),
    .bank_enable     (bank_enable),
    .bank_write      (bank_write),
    .bank_address    (bank_address),
    .bank_write_data (bank_write_data),
    .advance_front   (advance_front),
    .beat_valid      (beat_valid),
    .beat_pair       (beat_pair),
    .beat_bank       (beat_bank),
    .lookup_pair     (lookup_pair),
    .lookup_kind     (lookup_kind),
    .lookup_state    (lookup_state),
    .lane_valid      (lane_valid),
    .lane_beat       (lane_beat),
    .lane_swap       (lane_swap),
    .grp_index       (grp_index),
    .grp_size        (grp_size),
    .grp_chroma      (grp_chroma),
    .grp_class       (grp_class),
    .grp_state       (grp_state),
    .grp_tu_first    (grp_tu_first),
    .grp_tu_last     (grp_tu_last)
  );

  rdoq_sram_128x64 u_bank_a0 (
    .clk        (clk),
    .enable     (bank_enable[0]),
    .write      (bank_write[0]),
    .address    (bank_address[0]),
    .write_data (bank_write_data[0]),
    .read_data  (bank_read_data[0])
  );

  rdoq_sram_128x64 u_bank_a1 (
    .clk        (clk),
    .enable     (bank_enable[1]),
    .write      (bank_write[1]),
    .address    (bank_address[1]),
    .write_data (bank_write_data[1]),
    .read_data  (bank_read_data[1])
  );

  rdoq_sram_128x64 u_bank_b0 (
    .clk        (clk),
    .enable     (bank_enable[2]),
    .write      (bank_write[2]),
    .address    (bank_address[2]),
    .write_data (bank_write_data[2]),
    .read_data  (bank_read_data[2])
  );

  rdoq_sram_128x64 u_bank_b1 (
    .clk        (clk),
    .enable     (bank_enable[3]),
    .write      (bank_write[3]),
    .address    (bank_address[3]),
    .write_data (bank_write_data[3]),
    .read_data  (bank_read_data[3])
  );

  // ==========================================================================
  // Operand tables and lanes
  // ==========================================================================

  rdoq_tables u_tables (
    .clk                (clk),
    .reset              (core_reset[WEST_END]),
    .test_mode          (test_mode),
    .write_scale        (operand_write_scale),
    .write_dequant      (operand_write_dequant),
    .access_index       (operand_index),
    .write_data         (operand_wdata),
    .read_request       (operand_read),
    .read_valid         (operand_rdata_valid),
    .read_data          (operand_rdata),
    .start_valid        (start_valid),
    .start_pair         (start_pair),
    .start_qp           (start_qp),
    .start_size         (start_size),
    .advance_front      (advance_front),
    .advance_lane       (advance_lane),
    .beat_valid         (beat_valid),
    .beat_pair          (beat_pair),
    .lane_scale         (lane_scale),
    .lane_size          (lane_size),
    .lane_dequant       (lane_dequant),
    .lane_dequant_shift (lane_dequant_shift)
  );

  // Lane i reads slot i mod 4 of every bank word
  for (genvar i = 0; i < LANES; i++) begin : g_lane
    logic [3:0][15:0] bank_coefficient;

    for (genvar m = 0; m < 4; m++) begin : g_bank
      assign bank_coefficient[m] = bank_read_data[m][16 * (i % 4) +: 16];
    end

    rdoq_lane #(
      .INDEX (i)
    ) u_lane (
      .clk              (clk),
      .reset            (core_reset[i < LANES / 2 ? WEST_LANES : EAST_LANES]),
      .test_mode        (test_mode),
      .advance          (advance_lane[i]),
      .beat_valid       (beat_valid),
      .beat_pair        (beat_pair),
      .beat_bank        (beat_bank),
      .bank_coefficient (bank_coefficient),
      .scale            (lane_scale[i]),
      .size             (lane_size[i]),
      .dequant          (lane_dequant[i]),
      .dequant_shift    (lane_dequant_shift[i]),
      .result           (lane_result[i])
    );
  end

  // ==========================================================================
  // Network, engines and rate tables
  // ==========================================================================

  rdoq_network u_network (
    .clk                (clk),
    .reset              (core_reset[CENTER]),
    .test_mode          (test_mode),
    .advance_network    (advance_network),
    .lane_valid         (lane_valid),
    .lane_result        (lane_result),
    .lane_beat          (lane_beat),
    .lane_swap          (lane_swap),
    .grp_index          (grp_index),
    .grp_size           (grp_size),
    .grp_chroma         (grp_chroma),
    .grp_class          (grp_class),
    .grp_state          (grp_state),
    .grp_tu_first       (grp_tu_first),
    .grp_tu_last        (grp_tu_last),
    .rate_request       (rate_request),
    .rate_group_address (rate_group_address),
    .read_a_valid       (read_a_valid),
    .read_a_first       (read_a_first),
    .read_a_thread      (read_a_thread),
    .read_a_step        (read_a_step),
    .read_a_data        (read_a_data),
    .read_a_state       (read_a_state),
    .read_a_index       (read_a_index),
    .read_a_tu_first    (read_a_tu_first),
    .read_a_tu_last     (read_a_tu_last),
    .read_b_valid       (read_b_valid),
    .read_b_thread      (read_b_thread),
    .read_b_step        (read_b_step),
    .read_b_data        (read_b_data)
  );

  for (genvar i = 0; i < 2; i++) begin : g_engine
    rdoq_engine u_engine (
      .clk                (clk),
      .reset              (core_reset[CENTER]),
      .test_mode          (test_mode),
      .advance_engine     (advance_engine[i]),
      .rate_request       (rate_request[i]),
      .rate_group_address (rate_group_address),
      .read_a_valid       (read_a_valid[i]),
      .read_a_first       (read_a_first[i]),
      .read_a_thread      (read_a_thread[i]),
      .read_a_step        (read_a_step[i]),
      .read_a_data        (read_a_data[i]),
      .read_a_state       (read_a_state[i]),
      .read_a_index       (read_a_index[i]),
      .read_a_tu_first    (read_a_tu_first[i]),
      .read_a_tu_last     (read_a_tu_last[i]),
      .read_b_valid       (read_b_valid[i]),
      .read_b_thread      (read_b_thread[i]),
      .read_b_step        (read_b_step[i]),
      .read_b_data        (read_b_data[i]),
      .rate_enable        (rate_enable[i]),
      .rate_write         (rate_write[i]),
      .rate_address       (rate_address[i]),
      .rate_write_data    (rate_write_data[i]),
      .rate_read_data     (rate_read_data[i]),
      .table_write        (table_write),
      .table_fetch        (i == 0 ? table_fetch : 1'b0),
      .table_addr         (table_addr),
      .table_wdata        (table_wdata),
      .table_rdata        (table_rdata[i]),
      .table_rdata_valid  (table_rdata_valid[i]),
      .group_valid        (engine_valid[i]),
      .group_levels       (engine_levels[i]),
      .group_difference   (engine_difference[i]),
      .group_zero_sum     (engine_zero_sum[i]),
      .group_nonzero      (engine_nonzero[i]),
      .group_position     (engine_position[i]),
      .group_rate_skip    (engine_rate_skip[i]),
      .group_rate_last    (engine_rate_last[i]),
      .group_index        (engine_index[i]),
      .group_tu_first     (engine_tu_first[i]),
      .group_tu_last      (engine_tu_last[i])
    );
  end

  rdoq_sram_64x256 u_rate0 (
    .clk        (clk),
    .enable     (rate_enable[0]),
    .write      (rate_write[0]),
    .address    (rate_address[0]),
    .write_data (rate_write_data[0]),
    .read_data  (rate_read_data[0])
  );

  rdoq_sram_64x256 u_rate1 (
    .clk        (clk),
    .enable     (rate_enable[1]),
    .write      (rate_write[1]),
    .address    (rate_address[1]),
    .write_data (rate_write_data[1]),
    .read_data  (rate_read_data[1])
  );

  // ==========================================================================
  // Snapshot bank
  // ==========================================================================

  rdoq_snapshot u_snapshot (
    .clk             (clk),
    .reset           (core_reset[EAST_LANES]),
    .reset_early     (core_reset_early[EAST_LANES]),
    .snap_valid      (snap_valid),
    .snap_ready      (snap_ready),
    .snap_addr       (snap_addr),
    .snap_data       (snap_data),
    .start_handshake (start_handshake),
    .start_valid     (start_valid),
    .start_pair      (start_pair),
    .start_snapshot  (start_snapshot),
    .advance_front   (advance_front),
    .lookup_pair     (lookup_pair),
    .lookup_kind     (lookup_kind),
    .lookup_state    (lookup_state)
  );

  // ==========================================================================
  // Settle and output
  // ==========================================================================

  rdoq_settle u_settle (
    .clk               (clk),
    .reset             (core_reset[CENTER]),
    .advance_settle    (advance_settle),
    .engine_valid      (engine_valid),
    .engine_levels     (engine_levels),
    .engine_difference (engine_difference),
    .engine_zero_sum   (engine_zero_sum),
    .engine_nonzero    (engine_nonzero),
    .engine_position   (engine_position),
    .engine_rate_skip  (engine_rate_skip),
    .engine_rate_last  (engine_rate_last),
    .engine_index      (engine_index),
    .engine_tu_first   (engine_tu_first),
    .engine_tu_last    (engine_tu_last),
    .tu_done           (tu_done),
    .group_write       (group_write),
    .group_levels      (group_levels),
    .group_coded       (group_coded),
    .group_tu_end      (group_tu_end),
    .result_write      (result_write),
    .result_coded      (result_coded),
    .result_last_pos   (result_last_pos),
    .result_cost       (result_cost)
  );

  rdoq_out u_out (
    .clk             (clk),
    .reset           (core_reset[CENTER]),
    .reset_early     (core_reset_early[CENTER]),
    .test_mode       (test_mode),
    .lvl_valid       (lvl_valid),
    .lvl_ready       (lvl_ready),
    .lvl_data        (lvl_data),
    .lvl_group_end   (lvl_group_end),
    .lvl_group_coded (lvl_group_coded),
    .lvl_tu_end      (lvl_tu_end),
    .lvl_tu_coded    (lvl_tu_coded),
    .lvl_last_pos    (lvl_last_pos),
    .lvl_cost        (lvl_cost),
    .group_write     (group_write),
    .group_levels    (group_levels),
    .group_coded     (group_coded),
    .group_tu_end    (group_tu_end),
    .result_write    (result_write),
    .result_coded    (result_coded),
    .result_last_pos (result_last_pos),
    .result_cost     (result_cost),
    .advance_front   (advance_front),
    .advance_lane    (advance_lane),
    .advance_network (advance_network),
    .advance_engine  (advance_engine),
    .advance_settle  (advance_settle)
  );

  // ==========================================================================
  // Register port
  // ==========================================================================

  rdoq_regs u_regs (
    .cfg_clk               (cfg_clk),
    .cfg_reset_early       (cfg_reset_early[0]),
    .cfg_reset             (cfg_reset[0]),
    .reg_req               (reg_req),
    .reg_write             (reg_write),
    .reg_addr              (reg_addr),
    .reg_wdata             (reg_wdata),
    .reg_ack               (reg_ack),
    .reg_rdata             (reg_rdata),
    .clk                   (clk),
    .reset                 (core_reset[WEST_END]),
    .operand_write_scale   (operand_write_scale),
    .operand_write_dequant (operand_write_dequant),
    .operand_index         (operand_index),
    .operand_wdata         (operand_wdata),
    .operand_read          (operand_read),
    .operand_rdata_valid   (operand_rdata_valid),
    .operand_rdata         (operand_rdata),
    .input_close           (input_close),
    .input_drained         (input_drained),
    .table_write           (table_write),
    .table_fetch           (table_fetch),
    .table_addr            (table_addr),
    .table_wdata           (table_wdata),
    .table_rdata_valid     (table_rdata_valid[0]),
    .table_rdata           (table_rdata[0])
  );

  // ==========================================================================
  // Scan
  // ==========================================================================

  // Chains are stitched after synthesis
  assign scan_out = 16'd0;

endmodule
