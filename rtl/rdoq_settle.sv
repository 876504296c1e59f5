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
  // one per cycle. The selected group is registered beside the search, since
  // the engines' results come from across the center.
  logic                          engine;
  logic                          arrive;
  logic                          nonzero;
  logic [RATE_BITS-1:0]          rate_skip;
  logic                          tu_first;
  logic                          tu_last;
  logic                          own_flag;

  logic                          g_arrive;
  logic [15:0][LEVEL_BITS-1:0]   g_levels;
  logic signed [39:0]            g_difference;
  logic [27:0]                   g_zero_sum;
  logic                          g_nonzero;
  logic [3:0]                    g_position;
  logic [RATE_BITS-1:0]          g_rate_skip;
  logic [RATE_BITS-1:0]          g_rate_last;
  logic [5:0]                    g_index;
  logic                          g_tu_first;
  logic                          g_tu_last;

  assign engine = engine_valid[1];

  always_ff @(posedge clk) begin
    if (reset) begin
      g_arrive <= 1'b0;
    end else if (advance_settle) begin
      g_arrive <= |engine_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (advance_settle & (|engine_valid)) begin
      g_levels     <= engine_levels[engine];
      g_difference <= engine_difference[engine];
      g_zero_sum   <= engine_zero_sum[engine];
      g_nonzero    <= engine_nonzero[engine];
      g_position   <= engine_position[engine];
      g_rate_skip  <= engine_rate_skip[engine];
      g_rate_last  <= engine_rate_last[engine];
      g_index      <= engine_index[engine];
      g_tu_first   <= engine_tu_first[engine];
      g_tu_last    <= engine_tu_last[engine];
    end
  end

  assign arrive    = g_arrive & advance_settle;
  assign nonzero   = g_nonzero;
  assign rate_skip = g_rate_skip;
  assign tu_first  = g_tu_first;
  assign tu_last   = g_tu_last;

  // Own flag: some level non-zero and Jc < Js
  assign own_flag = nonzero & g_difference[39];

  assign tu_done = arrive & tu_last;

  // Group output register, one cycle ahead of the TU result
  logic                        o_write;
  logic [15:0][LEVEL_BITS-1:0] o_levels;
  logic                        o_coded;
  logic                        o_tu_end;

  always_ff @(posedge clk) begin
    if (reset) begin
      o_write <= 1'b0;
    end else if (advance_settle) begin
      o_write <= g_arrive;
    end
  end

  always_ff @(posedge clk) begin
    if (arrive) begin
      o_levels <= g_levels;
      o_coded  <= own_flag;
      o_tu_end <= tu_last;
    end
  end

  assign group_write  = o_write & advance_settle;
  assign group_levels = o_levels;
  assign group_coded  = o_coded;
  assign group_tu_end = o_tu_end;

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
  assign coded_extra = own_flag ? WIDE_BITS'(g_difference) : '0;
  assign candidate   = running_in + WIDE_BITS'(g_rate_last);

  // A candidate that equals or beats the best so far replaces it
  assign margin  = best - running_in - WIDE_BITS'(g_rate_last);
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
      total   <= total_in + {g_zero_sum, 8'h00} + WIDE_BITS'(rate_skip) + coded_extra;
      found   <= found_in | replace;
      if (replace) begin
        best     <= candidate;
        best_pos <= {g_index, g_position};
      end
    end
  end

  // ==========================================================================
  // TU result
  // ==========================================================================

  // The result is registered, and reaches the output one cycle after the
  // TU's last group as the output expects.
  logic                 tu_coded;
  logic [WIDE_BITS-1:0] cost_zero;
  logic [WIDE_BITS-1:0] cost_coded;
  logic [WIDE_BITS-1:0] cost;
  logic                 result_pending;

  // Coded only when the best candidate is strictly below the all-zero cost
  assign tu_coded   = found & (best < running);
  assign cost_zero  = total + running;
  assign cost_coded = total + best;
  assign cost       = tu_coded ? cost_coded : cost_zero;

  always_ff @(posedge clk) begin
    if (reset) begin
      result_pending <= 1'b0;
    end else if (advance_settle) begin
      result_pending <= final_pending;
    end
  end

  always_ff @(posedge clk) begin
    if (advance_settle & final_pending) begin
      result_coded    <= tu_coded;
      result_last_pos <= tu_coded ? best_pos : '0;
      result_cost     <= (|cost[WIDE_BITS-1:COST_BITS]) ? '1 : cost[COST_BITS-1:0];
    end
  end

  assign result_write = result_pending & advance_settle;

  // ==========================================================================
  // Order check
  // ==========================================================================

  logic       expect_first;
  logic [5:0] last_index;

  always_ff @(posedge clk) begin
    if (!reset && advance_settle) begin
      assert (!(engine_valid[0] & engine_valid[1]))
        else $error("both engines delivered a group in one cycle");
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      expect_first <= 1'b1;
    end else if (arrive) begin
      assert (tu_first == expect_first)
        else $error("group %0d out of TU order", g_index);
      assert (tu_first || g_index == last_index - 6'd1)
        else $error("group %0d follows group %0d", g_index, last_index);
      assert (!tu_last || g_index == '0)
        else $error("TU ends at group %0d", g_index);
      expect_first <= tu_last;
      last_index   <= g_index;
    end
  end

endmodule
