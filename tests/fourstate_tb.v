// ============================================================================
// fourstate_tb.v : known control outputs of rdoq after reset
// ============================================================================
`timescale 1ns/1ps

module fourstate_tb;

  // Core cycles counted from time zero
  localparam integer RESET_CYCLES = 32;
  localparam integer ACTED_CYCLES = 24;
  localparam integer OPEN_CYCLES  = 5;
  localparam integer IDLE_CYCLES  = 32;
  localparam integer MAX_REPORTS  = 20;

  // ==========================================================================
  // Clocks and inputs
  // ==========================================================================

  reg clk       = 1'b0;
  reg cfg_clk   = 1'b0;
  reg rst_n     = 1'b0;
  reg cfg_rst_n = 1'b0;

  always #0.5 clk     = ~clk;
  always #2.0 cfg_clk = ~cfg_clk;

  reg          coef_valid  = 1'b0;
  reg  [127:0] coef_data   = 128'd0;
  reg          coef_first  = 1'b0;
  reg  [1:0]   tu_size     = 2'd0;
  reg  [6:0]   tu_qp       = 7'd0;
  reg          tu_chroma   = 1'b0;
  reg  [7:0]   tu_snapshot = 8'd0;
  reg          lvl_ready   = 1'b0;
  reg          snap_valid  = 1'b0;
  reg  [7:0]   snap_addr   = 8'd0;
  reg  [63:0]  snap_data   = 64'd0;
  reg          reg_req     = 1'b0;
  reg          reg_write   = 1'b0;
  reg  [11:0]  reg_addr    = 12'd0;
  reg  [31:0]  reg_wdata   = 32'd0;
  reg          scan_en     = 1'b0;
  reg          test_mode   = 1'b0;
  reg  [15:0]  scan_in     = 16'd0;

  wire         coef_ready;
  wire         lvl_valid;
  wire [95:0]  lvl_data;
  wire         lvl_group_end;
  wire         lvl_group_coded;
  wire         lvl_tu_end;
  wire         lvl_tu_coded;
  wire [9:0]   lvl_last_pos;
  wire [31:0]  lvl_cost;
  wire         snap_ready;
  wire         reg_ack;
  wire [31:0]  reg_rdata;
  wire [15:0]  scan_out;

  rdoq dut (
    .clk             (clk),
    .rst_n           (rst_n),
    .cfg_clk         (cfg_clk),
    .cfg_rst_n       (cfg_rst_n),
    .coef_valid      (coef_valid),
    .coef_ready      (coef_ready),
    .coef_data       (coef_data),
    .coef_first      (coef_first),
    .tu_size         (tu_size),
    .tu_qp           (tu_qp),
    .tu_chroma       (tu_chroma),
    .tu_snapshot     (tu_snapshot),
    .lvl_valid       (lvl_valid),
    .lvl_ready       (lvl_ready),
    .lvl_data        (lvl_data),
    .lvl_group_end   (lvl_group_end),
    .lvl_group_coded (lvl_group_coded),
    .lvl_tu_end      (lvl_tu_end),
    .lvl_tu_coded    (lvl_tu_coded),
    .lvl_last_pos    (lvl_last_pos),
    .lvl_cost        (lvl_cost),
    .snap_valid      (snap_valid),
    .snap_ready      (snap_ready),
    .snap_addr       (snap_addr),
    .snap_data       (snap_data),
    .reg_req         (reg_req),
    .reg_write       (reg_write),
    .reg_addr        (reg_addr),
    .reg_wdata       (reg_wdata),
    .reg_ack         (reg_ack),
    .reg_rdata       (reg_rdata),
    .scan_en         (scan_en),
    .test_mode       (test_mode),
    .scan_in         (scan_in),
    .scan_out        (scan_out)
  );

  // ==========================================================================
  // Checks
  // ==========================================================================

  integer cycle    = 0;
  integer samples  = 0;
  integer failures = 0;
  integer opened   = -1;
  integer scan_out_unknown = 0;
  reg     scan_out_unreset = 1'b0;

  initial scan_out_unreset = $test$plusargs("scan_out_unreset");

  task fail;
    input [8*64-1:0] message;
    begin
      failures = failures + 1;
      if (failures <= MAX_REPORTS) begin
        $display("FOURSTATE FAIL cycle %0d: %0s", cycle, message);
      end
    end
  endtask

  task known;
    input [8*24-1:0] name;
    input            value;
    begin
      if (value !== 1'b0 && value !== 1'b1) begin
        fail({name, " is unknown"});
      end
    end
  endtask

  // Outputs are sampled in the middle of each core cycle
  always @(negedge clk) begin
    cycle = cycle + 1;

    if (cycle == RESET_CYCLES) begin
      rst_n     = 1'b1;
      cfg_rst_n = 1'b1;
    end

    if (cycle > ACTED_CYCLES) begin
      samples = samples + 1;

      // Every control output known
      known("coef_ready",      coef_ready);
      known("snap_ready",      snap_ready);
      known("lvl_valid",       lvl_valid);
      known("lvl_group_end",   lvl_group_end);
      known("lvl_group_coded", lvl_group_coded);
      known("lvl_tu_end",      lvl_tu_end);
      known("lvl_tu_coded",    lvl_tu_coded);
      known("reg_ack",         reg_ack);
      // On a stitched netlist each scan_out bit is the last flop of a
      // chain, which has no reset (no scan flop of the kit has one): with
      // +scan_out_unreset its unknown samples are counted and printed, not
      // failed. scan_out is a test output, not a control output.
      if (^scan_out === 1'bx) begin
        if (scan_out_unreset) begin
          scan_out_unknown = scan_out_unknown + 1;
        end else begin
          fail("scan_out is unknown");
          if (failures <= MAX_REPORTS) begin
            $display("  scan_out = %b", scan_out);
          end
        end
      end

      // Ports closed in reset, nothing offered while idle
      if (cycle <= RESET_CYCLES && coef_ready !== 1'b0) begin
        fail("coef_ready is not low in reset");
      end
      if (cycle <= RESET_CYCLES && snap_ready !== 1'b0) begin
        fail("snap_ready is not low in reset");
      end
      if (lvl_valid !== 1'b0) begin
        fail("lvl_valid is not low");
      end
      if (reg_ack !== 1'b0) begin
        fail("reg_ack is not low");
      end

      // Ports open after reset
      if (opened < 0 && cycle > RESET_CYCLES && coef_ready === 1'b1 && snap_ready === 1'b1) begin
        opened = cycle - RESET_CYCLES;
      end
      if (cycle >= RESET_CYCLES + OPEN_CYCLES && coef_ready !== 1'b1) begin
        fail("coef_ready is not high after reset");
      end
      if (cycle >= RESET_CYCLES + OPEN_CYCLES && snap_ready !== 1'b1) begin
        fail("snap_ready is not high after reset");
      end
    end

    if (cycle == RESET_CYCLES + IDLE_CYCLES) begin
      $display("FOURSTATE samples %0d, ports open %0d cycles after reset", samples, opened);
      if (scan_out_unreset) begin
        $display("FOURSTATE NOTE scan_out unknown in %0d of %0d samples (chain-end flops without reset, not judged)",
                 scan_out_unknown, samples);
      end
      if (failures == 0 && samples > 0) begin
        $display("FOURSTATE PASS");
      end else begin
        $display("FOURSTATE FAIL %0d failures", failures);
      end
      $finish;
    end
  end

endmodule
