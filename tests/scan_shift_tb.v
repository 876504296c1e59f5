// ============================================================================
// scan_shift_tb.v : shift through every scan chain of rdoq
// ============================================================================
`timescale 1ns/1ps

module scan_shift_tb;

  localparam integer CHAINS      = 16;
  localparam integer DEPTH       = 8192;
  localparam integer COMPARED    = 200;
  localparam integer MAX_REPORTS = 4;

  // Chain lengths and polarities traced from the netlist
  integer length [0:CHAINS-1];
  integer parity [0:CHAINS-1];

  initial begin
`include "scan_shift_chains.vh"
  end

  // ==========================================================================
  // Shift clock and inputs
  // ==========================================================================

  // Both clock ports carry the 100 MHz shift clock
  reg shift_clock = 1'b0;
  always #5.0 shift_clock = ~shift_clock;

  reg  [15:0] scan_in = 16'd0;
  wire [15:0] scan_out;

  rdoq dut (
    .clk             (shift_clock),
    .rst_n           (1'b0),
    .cfg_clk         (shift_clock),
    .cfg_rst_n       (1'b0),
    .coef_valid      (1'b0),
    .coef_ready      (),
    .coef_data       (128'd0),
    .coef_first      (1'b0),
    .tu_size         (2'd0),
    .tu_qp           (7'd0),
    .tu_chroma       (1'b0),
    .tu_snapshot     (8'd0),
    .lvl_valid       (),
    .lvl_ready       (1'b0),
    .lvl_data        (),
    .lvl_group_end   (),
    .lvl_group_coded (),
    .lvl_tu_end      (),
    .lvl_tu_coded    (),
    .lvl_last_pos    (),
    .lvl_cost        (),
    .snap_valid      (1'b0),
    .snap_ready      (),
    .snap_addr       (8'd0),
    .snap_data       (64'd0),
    .reg_req         (1'b0),
    .reg_write       (1'b0),
    .reg_addr        (12'd0),
    .reg_wdata       (32'd0),
    .reg_ack         (),
    .reg_rdata       (),
    .scan_en         (1'b1),
    .test_mode       (1'b1),
    .scan_in         (scan_in),
    .scan_out        (scan_out)
  );

  // ==========================================================================
  // Shift and compare
  // ==========================================================================

  reg     shifted [0:CHAINS*DEPTH-1];
  integer compared   [0:CHAINS-1];
  integer mismatches [0:CHAINS-1];
  integer cycle    = 0;
  integer cycles   = 0;
  integer failures = 0;
  integer seed     = 1;
  integer chain;
  reg     expected;
  reg     bit_in;

  initial begin
    #1;
    for (chain = 0; chain < CHAINS; chain = chain + 1) begin
      compared[chain]   = 0;
      mismatches[chain] = 0;
      if (length[chain] < 1 || length[chain] + COMPARED > DEPTH) begin
        $display("SCAN_SHIFT FAIL chain %0d: length %0d out of range", chain, length[chain]);
        $finish;
      end
      if (length[chain] + COMPARED > cycles) begin
        cycles = length[chain] + COMPARED;
      end
    end
  end

  // The bit shifted in at cycle t leaves the chain at cycle t + length
  always @(negedge shift_clock) begin
    for (chain = 0; chain < CHAINS; chain = chain + 1) begin
      if (cycle >= length[chain]) begin
        expected = shifted[chain*DEPTH + cycle - length[chain]] ^ (parity[chain] != 0);
        compared[chain] = compared[chain] + 1;
        if (scan_out[chain] !== expected) begin
          mismatches[chain] = mismatches[chain] + 1;
          if (mismatches[chain] <= MAX_REPORTS) begin
            $display("SCAN_SHIFT FAIL chain %0d cycle %0d: scan_out %b, expected %b",
                     chain, cycle, scan_out[chain], expected);
          end
        end
      end
      bit_in = $random(seed);
      shifted[chain*DEPTH + cycle] = bit_in;
      scan_in[chain] = bit_in;
    end
    cycle = cycle + 1;
    if (cycle % 500 == 0) begin
      $display("Shift cycle %0d of %0d at %0t", cycle, cycles, $time);
    end

    if (cycle == cycles) begin
      for (chain = 0; chain < CHAINS; chain = chain + 1) begin
        $display("SCAN_SHIFT chain %0d: %0d flops, %0s, %0d bits compared, %0d mismatches",
                 chain, length[chain], parity[chain] ? "inverting" : "non-inverting",
                 compared[chain], mismatches[chain]);
        if (mismatches[chain] != 0 || compared[chain] < COMPARED) begin
          failures = failures + 1;
        end
      end
      if (failures == 0) begin
        $display("SCAN_SHIFT PASS");
      end else begin
        $display("SCAN_SHIFT FAIL %0d chains", failures);
      end
      $finish;
    end
  end

endmodule
