// ============================================================================
// rdoq_settle.sv : group flags, last-group search and TU cost
// ============================================================================
module rdoq_settle
  import rdoq_pkg::*;
(
  input  logic                                  clk,
  input  logic                                  reset,
  input  logic                                  advance_settle,

  // Group results of both engines
  input  logic [1:0]                            engine_valid,
  input  logic [1:0][15:0][LEVEL_BITS-1:0]      engine_levels,
  input  logic [1:0][39:0]                      engine_difference,
  input  logic [1:0][27:0]                      engine_zero_sum,
  input  logic [1:0]                            engine_nonzero,
  input  logic [1:0][3:0]                       engine_position,
  input  logic [1:0][RATE_BITS-1:0]             engine_rate_skip,
  input  logic [1:0][RATE_BITS-1:0]             engine_rate_last,
  input  logic [1:0][5:0]                       engine_index,
  input  logic [1:0]                            engine_tu_first,
  input  logic [1:0]                            engine_tu_last,

  // Drain
  output logic                                  tu_done,

  // Groups and TU results to the output
  output logic                                  group_write,
  output logic [15:0][LEVEL_BITS-1:0]           group_levels,
  output logic                                  group_coded,
  output logic                                  group_tu_end,
  output logic                                  result_write,
  output logic                                  result_coded,
  output logic [9:0]                            result_last_pos,
  output logic [COST_BITS-1:0]                  result_cost
);

  // Sums over a 32x32 TU of 64 groups, each group below 2^38
  localparam int WIDE_BITS = 47;

  // ==========================================================================
  // Group select
  // ==========================================================================

  // Groups start in strictly increasing cycles and take the same number of
  // cycles in either engine, so they arrive in processing order and at most
  // one per cycle.
  logic                          engine;
  logic                          arrive;
  logic signed [39:0]            difference;
  logic [27:0]                   zero_sum;
  logic                          nonzero;
  logic [3:0]                    position;
  logic [RATE_BITS-1:0]          rate_skip;
  logic [RATE_BITS-1:0]          rate_last;
  logic [5:0]                    index;
  logic                          tu_first;
  logic                          tu_last;
  logic                          own_flag;

  assign engine     = engine_valid[1];
  assign arrive     = (|engine_valid) & advance_settle;
  assign difference = engine_difference[engine];
  assign zero_sum   = engine_zero_sum[engine];
  assign nonzero    = engine_nonzero[engine];
  assign position   = engine_position[engine];
  assign rate_skip  = engine_rate_skip[engine];
  assign rate_last  = engine_rate_last[engine];
  assign index      = engine_index[engine];
  assign tu_first   = engine_tu_first[engine];
  assign tu_last    = engine_tu_last[engine];

  // Own flag: some level non-zero and Jc < Js
  assign own_flag = nonzero & difference[39];

  assign group_write  = arrive;
  assign group_levels = engine_levels[engine];
  assign group_coded  = own_flag;
  assign group_tu_end = tu_last;
  assign tu_done      = arrive & tu_last;

  // ==========================================================================
  // Last-group search
  // ==========================================================================

  // With Js = Z + R[11] and Jc = Js + difference, the cost of the group is
  // C = Z + R[11] + (f ? difference : 0), and A grows by Z - C.
  logic signed [WIDE_BITS-1:0] running;
  logic [WIDE_BITS-1:0]        total;
  logic signed [WIDE_BITS-1:0] best;
  logic                        found;
  logic [9:0]                  best_pos;
  logic                        final_pending;

  logic signed [WIDE_BITS-1:0] running_in;
  logic [WIDE_BITS-1:0]        total_in;
  logic                        found_in;
  logic signed [WIDE_BITS-1:0] coded_extra;
  logic signed [WIDE_BITS-1:0] candidate;
  logic signed [WIDE_BITS-1:0] margin;
  logic                        replace;

  assign running_in  = tu_first ? '0 : running;
  assign total_in    = tu_first ? '0 : total;
  assign found_in    = tu_first ? 1'b0 : found;
  assign coded_extra = own_flag ? WIDE_BITS'(difference) : '0;
  assign candidate   = running_in + WIDE_BITS'(rate_last);

  // A candidate that equals or beats the best so far replaces it
  assign margin  = best - running_in - WIDE_BITS'(rate_last);
  assign replace = own_flag & (~found_in | ~margin[WIDE_BITS-1]);

  always_ff @(posedge clk) begin
    if (reset) begin
      final_pending <= 1'b0;
    end else if (advance_settle) begin
      final_pending <= arrive & tu_last;
    end
  end

  always_ff @(posedge clk) begin
    if (arrive) begin
      running <= running_in - WIDE_BITS'(rate_skip) - coded_extra;
      total   <= total_in + {zero_sum, 8'h00} + WIDE_BITS'(rate_skip) + coded_extra;
      found   <= found_in | replace;
      if (replace) begin
        best     <= candidate;
        best_pos <= {index, position};
      end
    end
  end

  // ==========================================================================
  // TU result
  // ==========================================================================

  logic                 tu_coded;
  logic [WIDE_BITS-1:0] cost_zero;
  logic [WIDE_BITS-1:0] cost_coded;
  logic [WIDE_BITS-1:0] cost;

  // Coded only when the best candidate is strictly below the all-zero cost
  assign tu_coded   = found & (best < running);
  assign cost_zero  = total + running;
  assign cost_coded = total + best;
  assign cost       = tu_coded ? cost_coded : cost_zero;

  assign result_write    = final_pending & advance_settle;
  assign result_coded    = tu_coded;
  assign result_last_pos = tu_coded ? best_pos : '0;
  assign result_cost     = (|cost[WIDE_BITS-1:COST_BITS]) ? '1 : cost[COST_BITS-1:0];

  // ==========================================================================
  // Order check
  // ==========================================================================

  logic       expect_first;
  logic [5:0] last_index;

  always_ff @(posedge clk) begin
    if (reset) begin
      expect_first <= 1'b1;
    end else if (arrive) begin
      assert (!(engine_valid[0] & engine_valid[1]))
        else $error("both engines delivered a group in one cycle");
      assert (tu_first == expect_first)
        else $error("group %0d out of TU order", index);
      assert (tu_first || index == last_index - 6'd1)
        else $error("group %0d follows group %0d", index, last_index);
      assert (!tu_last || index == '0)
        else $error("TU ends at group %0d", index);
      expect_first <= tu_last;
      last_index   <= index;
    end
  end

endmodule
