// ============================================================================
// rdoq_engine.sv : two-thread level decision and group sums
// ============================================================================
module rdoq_engine
  import rdoq_pkg::*;
(
  input  logic                             clk,
  input  logic                             reset,
  input  logic                             test_mode,
  input  logic                             advance_engine,

  // Rate word request from the network
  input  logic                             rate_request,
  input  logic [5:0]                       rate_group_address,

  // First-stage pair
  input  logic                             read_a_valid,
  input  logic                             read_a_first,
  input  logic                             read_a_thread,
  input  logic [1:0]                       read_a_step,
  input  logic [1:0][RESULT_BITS-1:0]      read_a_data,
  input  logic [1:0]                       read_a_state,
  input  logic [5:0]                       read_a_index,
  input  logic                             read_a_tu_first,
  input  logic                             read_a_tu_last,

  // Second-stage pair
  input  logic                             read_b_valid,
  input  logic                             read_b_thread,
  input  logic [1:0]                       read_b_step,
  input  logic [1:0][RESULT_BITS-1:0]      read_b_data,

  // Rate table macro
  output logic                             rate_enable,
  output logic                             rate_write,
  output logic [5:0]                       rate_address,
  output logic [255:0]                     rate_write_data,
  input  logic [255:0]                     rate_read_data,

  // Table commands
  input  logic                             table_write,
  input  logic                             table_fetch,
  input  logic [5:0]                       table_addr,
  input  logic [255:0]                     table_wdata,
  output logic [255:0]                     table_rdata,
  output logic                             table_rdata_valid,

  // Group result
  output logic                             group_valid,
  output logic [15:0][LEVEL_BITS-1:0]      group_levels,
  output logic [39:0]                      group_difference,
  output logic [27:0]                      group_zero_sum,
  output logic                             group_nonzero,
  output logic [3:0]                       group_position,
  output logic [RATE_BITS-1:0]             group_rate_skip,
  output logic [RATE_BITS-1:0]             group_rate_last,
  output logic [5:0]                       group_index,
  output logic                             group_tu_first,
  output logic                             group_tu_last
);

  localparam int DELTA_BITS = 34;
  localparam int SUM_BITS   = 40;

  // Side 0 is the first pipeline stage of a step, side 1 the second
  localparam int SIDES = 2;

  function automatic logic [3:0] msb_index(input logic [MAG_BITS-1:0] value);
    logic [3:0] index;
    index = '0;
    for (int bit_index = 0; bit_index < MAG_BITS; bit_index++) begin
      if (value[bit_index]) begin
        index = 4'(bit_index);
      end
    end
    return index;
  endfunction

  function automatic logic [RATE_BITS-1:0] rate_entry(input logic [255:0] word, input int entry);
    return word[RATE_BITS * entry +: RATE_BITS];
  endfunction

  // ==========================================================================
  // Rate table port
  // ==========================================================================

  logic table_access;
  logic read_pending;
  logic fetch_pending;

  assign table_access    = table_write | table_fetch;
  assign rate_enable     = rate_request | table_access;
  assign rate_write      = table_write;
  assign rate_address    = table_access ? table_addr : rate_group_address;
  assign rate_write_data = table_wdata;

  // Read data is valid for one cycle only, so the staging word is loaded in
  // that cycle whether or not the pipeline advances.
  always_ff @(posedge clk) begin
    if (reset) begin
      read_pending      <= 1'b0;
      fetch_pending     <= 1'b0;
      table_rdata_valid <= 1'b0;
    end else begin
      read_pending      <= rate_request | table_fetch;
      fetch_pending     <= table_fetch;
      table_rdata_valid <= fetch_pending;
    end
  end

  logic [255:0] staging_word;
  logic         staging_clk;

  rdoq_clock_gate u_staging_gate (
    .clk       (clk),
    .enable    (read_pending),
    .test_mode (test_mode),
    .gated_clk (staging_clk)
  );

  always_ff @(posedge staging_clk) begin
    staging_word <= rate_read_data;
  end

  assign table_rdata = staging_word;

  // ==========================================================================
  // Read stage
  // ==========================================================================

  typedef struct packed {
    logic                      sign;
    logic [MAG_BITS-1:0]       level;
    logic [DIST_BITS-1:0]      dist_level;
    logic [DIST_BITS-1:0]      dist_lower;
    logic [DIST_BITS-1:0]      dist_zero;
    logic [3:0]                upper_class;
    logic [3:0]                lower_class;
  } read_position_t;

  logic [SIDES-1:0]                          read_valid;
  logic [SIDES-1:0]                          read_thread;
  logic [SIDES-1:0][1:0]                     read_step;
  logic [SIDES-1:0][1:0][RESULT_BITS-1:0]    read_data;
  read_position_t [SIDES-1:0][1:0]           read_position;

  assign read_valid  = {read_b_valid, read_a_valid};
  assign read_thread = {read_b_thread, read_a_thread};
  assign read_step   = {read_b_step, read_a_step};
  assign read_data   = {read_b_data, read_a_data};

  // Exp-Golomb classes of the level and the level below it
  for (genvar side = 0; side < SIDES; side++) begin : g_read_side
    for (genvar slot = 0; slot < 2; slot++) begin : g_read_slot
      logic [MAG_BITS-1:0] level;

      assign level = read_data[side][slot][RESULT_BITS-2 -: MAG_BITS];

      assign read_position[side][slot].sign        = read_data[side][slot][RESULT_BITS-1];
      assign read_position[side][slot].level       = level;
      assign read_position[side][slot].dist_level  = read_data[side][slot][3*DIST_BITS-1 -: DIST_BITS];
      assign read_position[side][slot].dist_lower  = read_data[side][slot][2*DIST_BITS-1 -: DIST_BITS];
      assign read_position[side][slot].dist_zero   = read_data[side][slot][DIST_BITS-1:0];
      assign read_position[side][slot].upper_class = msb_index(level - MAG_BITS'(1));
      assign read_position[side][slot].lower_class = msb_index(level - MAG_BITS'(2));
    end
  end

  logic [SIDES-1:0]                r_valid;
  logic [SIDES-1:0]                r_thread;
  logic [SIDES-1:0][1:0]           r_step;
  logic                            r_first;
  logic [1:0]                      r_state;
  logic [5:0]                      r_index;
  logic                            r_tu_first;
  logic                            r_tu_last;
  read_position_t [SIDES-1:0][1:0] r_position;

  always_ff @(posedge clk) begin
    if (reset) begin
      r_valid <= '0;
    end else if (advance_engine) begin
      r_valid <= read_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (advance_engine) begin
      r_thread   <= read_thread;
      r_step     <= read_step;
      r_first    <= read_a_first;
      r_state    <= read_a_state;
      r_index    <= read_a_index;
      r_tu_first <= read_a_tu_first;
      r_tu_last  <= read_a_tu_last;
      r_position <= read_position;
    end
  end

  // ==========================================================================
  // Thread rate words
  // ==========================================================================

  // A thread's word is loaded from the staging word while its first pair is
  // in the cost stage, after its previous group has made its last decision.
  logic [1:0][255:0] thread_word;
  logic              load_word;

  assign load_word = advance_engine & r_valid[0] & r_first;

  for (genvar thread = 0; thread < 2; thread++) begin : g_thread_word
    logic gated_clk;

    rdoq_clock_gate u_gate (
      .clk       (clk),
      .enable    (load_word & (r_thread[0] == 1'(thread))),
      .test_mode (test_mode),
      .gated_clk (gated_clk)
    );

    logic [255:0] word;

    always_ff @(posedge gated_clk) begin
      word <= staging_word;
    end

    assign thread_word[thread] = word;
  end

  // ==========================================================================
  // Cost stage
  // ==========================================================================

  // Differences of J against the zero level, and of the rounded level against
  // the level below it, without the state-dependent rates:
  //   upper_zero = 256 (d(L0) - d(0)) + escape(L0)
  //   lower_zero = 256 (d(L1) - d(0)) + escape(L1)
  //   upper_lower = 256 (d(L0) - d(L1)) + escape(L0) - escape(L1)
  typedef struct packed {
    logic                         sign;
    logic [MAG_BITS-1:0]          level;
    logic signed [DELTA_BITS-1:0] upper_zero;
    logic signed [DELTA_BITS-1:0] lower_zero;
    logic signed [DELTA_BITS-1:0] upper_lower;
  } cost_position_t;

  cost_position_t [SIDES-1:0][1:0] cost_position;
  logic [SIDES-1:0][DIST_BITS:0]   cost_zero_pair;

  for (genvar side = 0; side < SIDES; side++) begin : g_cost_side
    logic [RATE_BITS-1:0] escape_rate;

    assign escape_rate = (side == 0 && r_first) ? rate_entry(staging_word, 3) : rate_entry(thread_word[r_thread[side]], 3);

    assign cost_zero_pair[side] = r_position[side][0].dist_zero + r_position[side][1].dist_zero;

    for (genvar slot = 0; slot < 2; slot++) begin : g_cost_slot
      read_position_t             position;
      logic                       upper_escaped;
      logic                       lower_escaped;
      logic [DELTA_BITS-1:0]      upper_term [5];
      logic [DELTA_BITS-1:0]      lower_term [5];
      logic [DELTA_BITS-1:0]      single_escape;
      logic [DELTA_BITS-1:0]      double_escape;
      logic [DELTA_BITS-1:0]      dist_level;
      logic [DELTA_BITS-1:0]      dist_lower;
      logic [DELTA_BITS-1:0]      dist_zero;

      assign position      = r_position[side][slot];
      assign upper_escaped = (position.level >= MAG_BITS'(2));
      assign lower_escaped = (position.level >= MAG_BITS'(3));
      assign dist_level    = {2'b00, position.dist_level, 8'h00};
      assign dist_lower    = {2'b00, position.dist_lower, 8'h00};
      assign dist_zero     = {2'b00, position.dist_zero, 8'h00};

      // Escape rate R[3] (2m + 1) as five partial products
      assign upper_term[0] = upper_escaped ? DELTA_BITS'(escape_rate) : '0;
      assign lower_term[0] = lower_escaped ? DELTA_BITS'(escape_rate) : '0;
      for (genvar term = 1; term < 5; term++) begin : g_term
        assign upper_term[term] = (upper_escaped & position.upper_class[term-1]) ? DELTA_BITS'(escape_rate) << term : '0;
        assign lower_term[term] = (lower_escaped & position.lower_class[term-1]) ? DELTA_BITS'(escape_rate) << term : '0;
      end

      // Escape difference: R[3] at L0 = 2, 2 R[3] when L0 - 1 is a power of two
      assign single_escape = (position.level == MAG_BITS'(2)) ? DELTA_BITS'(escape_rate) : '0;
      assign double_escape = (lower_escaped & (position.upper_class != position.lower_class)) ? DELTA_BITS'(escape_rate) << 1 : '0;

      assign cost_position[side][slot].sign        = position.sign;
      assign cost_position[side][slot].level       = position.level;
      assign cost_position[side][slot].upper_zero  = dist_level - dist_zero + upper_term[0] + upper_term[1] + upper_term[2] + upper_term[3] + upper_term[4];
      assign cost_position[side][slot].lower_zero  = dist_lower - dist_zero + lower_term[0] + lower_term[1] + lower_term[2] + lower_term[3] + lower_term[4];
      assign cost_position[side][slot].upper_lower = dist_level - dist_lower + single_escape + double_escape;
    end
  end

  logic [SIDES-1:0]                c_valid;
  logic [SIDES-1:0]                c_thread;
  logic [SIDES-1:0][1:0]           c_step;
  logic                            c_first;
  logic [1:0]                      c_state;
  logic [5:0]                      c_index;
  logic                            c_tu_first;
  logic                            c_tu_last;
  cost_position_t [SIDES-1:0][1:0] c_position;
  logic [SIDES-1:0][DIST_BITS:0]   c_zero_pair;

  always_ff @(posedge clk) begin
    if (reset) begin
      c_valid <= '0;
    end else if (advance_engine) begin
      c_valid <= r_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (advance_engine) begin
      c_thread    <= r_thread;
      c_step      <= r_step;
      c_first     <= r_first;
      c_state     <= r_state;
      c_index     <= r_index;
      c_tu_first  <= r_tu_first;
      c_tu_last   <= r_tu_last;
      c_position  <= cost_position;
      c_zero_pair <= cost_zero_pair;
    end
  end

  // ==========================================================================
  // Decision stage
  // ==========================================================================

  // For every incoming state the choice and the next state are formed from
  // the stage's own rates, and the chain of two positions only selects. The
  // state of a thread passes from side 0 to side 1 and back every cycle.
  typedef struct packed {
    logic [LEVEL_BITS-1:0]        level;
    logic                         nonzero;
    logic signed [DELTA_BITS-1:0] delta;
    logic [RATE_BITS-1:0]         rate;
  } chosen_t;

  chosen_t [SIDES-1:0][1:0] chosen;
  logic [SIDES-1:0][1:0]    state_out;
  logic [SIDES-1:0][1:0]    d_state;

  // Differences are clamped to 18 bits before the rates are added. Outside
  // that range no rate difference can change the sign, so the comparison
  // stays exact.
  localparam logic signed [DELTA_BITS-1:0] WINDOW_HIGH = 131071;
  localparam logic signed [DELTA_BITS-1:0] WINDOW_LOW  = -131072;

  function automatic logic signed [19:0] window(input logic signed [DELTA_BITS-1:0] value);
    if (value > WINDOW_HIGH) begin
      return 20'(WINDOW_HIGH);
    end else if (value < WINDOW_LOW) begin
      return 20'(WINDOW_LOW);
    end else begin
      return value[19:0];
    end
  endfunction

  for (genvar side = 0; side < SIDES; side++) begin : g_decide_side
    logic [3:0][RATE_BITS-1:0] rate_zero;
    logic [3:0][RATE_BITS-1:0] rate_one;
    logic [3:0][RATE_BITS-1:0] rate_base;
    logic [1:0]                state_in;
    logic [2:0][1:0]           state_chain;

    for (genvar q = 0; q < 4; q++) begin : g_rate
      assign rate_zero[q] = rate_entry(thread_word[c_thread[side]], 4 * q);
      assign rate_one[q]  = rate_entry(thread_word[c_thread[side]], 4 * q + 1);
      assign rate_base[q] = rate_entry(thread_word[c_thread[side]], 4 * q + 2);
    end

    if (side == 0) begin : g_state_first
      assign state_in = c_first ? c_state : d_state[1];
    end else begin : g_state_second
      assign state_in = d_state[0];
    end

    assign state_chain[0] = state_in;

    for (genvar slot = 0; slot < 2; slot++) begin : g_decide_slot
      cost_position_t           position;
      logic signed [19:0]       upper_zero;
      logic signed [19:0]       lower_zero;
      logic signed [19:0]       upper_lower;
      logic                     level_one;
      logic                     level_two;
      logic [3:0]               pick_upper;
      logic [3:0]               pick_lower;
      logic [3:0][1:0]          next_state;
      chosen_t [3:0]            choice;
      logic [MAG_BITS-1:0]      lower_level;

      assign position    = c_position[side][slot];
      assign upper_zero  = window(position.upper_zero);
      assign lower_zero  = window(position.lower_zero);
      assign upper_lower = window(position.upper_lower);
      assign level_one   = (position.level == MAG_BITS'(1));
      assign level_two   = (position.level == MAG_BITS'(2));
      assign lower_level = position.level - MAG_BITS'(1);

      for (genvar q = 0; q < 4; q++) begin : g_state
        logic [RATE_BITS-1:0] upper_rate;
        logic [RATE_BITS-1:0] lower_rate;
        logic signed [19:0]   upper_vs_zero;
        logic signed [19:0]   lower_vs_zero;
        logic signed [19:0]   upper_vs_lower;
        logic                 upper_wins_zero;
        logic                 lower_wins_zero;
        logic                 upper_wins_lower;
        logic [1:0]           class_chosen;

        assign upper_rate = level_one ? rate_one[q] : rate_base[q];
        assign lower_rate = level_two ? rate_one[q] : rate_base[q];

        // J(a, q) - J(b, q), exact within the window
        assign upper_vs_zero  = upper_zero + 20'(upper_rate) - 20'(rate_zero[q]);
        assign lower_vs_zero  = lower_zero + 20'(lower_rate) - 20'(rate_zero[q]);
        assign upper_vs_lower = upper_lower + 20'(upper_rate) - 20'(lower_rate);

        assign upper_wins_zero  = upper_vs_zero[19];
        assign lower_wins_zero  = lower_vs_zero[19];
        assign upper_wins_lower = upper_vs_lower[19];

        // Ties keep the smaller level
        always_comb begin
          pick_upper[q] = 1'b0;
          pick_lower[q] = 1'b0;
          if (position.level == '0) begin
            pick_upper[q] = 1'b0;
          end else if (level_one) begin
            pick_upper[q] = upper_wins_zero;
          end else begin
            pick_upper[q] = upper_wins_zero & upper_wins_lower;
            pick_lower[q] = lower_wins_zero & ~upper_wins_lower;
          end
        end

        always_comb begin
          if (pick_upper[q]) begin
            class_chosen = level_one ? 2'd1 : 2'd2;
          end else if (pick_lower[q]) begin
            class_chosen = level_two ? 2'd1 : 2'd2;
          end else begin
            class_chosen = 2'd0;
          end
        end

        always_comb begin
          case (class_chosen)
            2'd0:    next_state[q] = (q >= 2) ? 2'd1 : 2'd0;
            2'd1:    next_state[q] = 2'd2;
            default: next_state[q] = 2'd3;
          endcase
        end

        always_comb begin
          if (pick_upper[q]) begin
            choice[q].level   = position.sign ? -LEVEL_BITS'(position.level) : LEVEL_BITS'(position.level);
            choice[q].nonzero = 1'b1;
            choice[q].delta   = position.upper_zero;
            choice[q].rate    = upper_rate;
          end else if (pick_lower[q]) begin
            choice[q].level   = position.sign ? -LEVEL_BITS'(lower_level) : LEVEL_BITS'(lower_level);
            choice[q].nonzero = 1'b1;
            choice[q].delta   = position.lower_zero;
            choice[q].rate    = lower_rate;
          end else begin
            choice[q].level   = '0;
            choice[q].nonzero = 1'b0;
            choice[q].delta   = '0;
            choice[q].rate    = rate_zero[q];
          end
        end
      end

      assign chosen[side][slot]      = choice[state_chain[slot]];
      assign state_chain[slot + 1]   = next_state[state_chain[slot]];
    end

    assign state_out[side] = state_chain[2];
  end

  logic [SIDES-1:0]                 d_valid;
  logic [SIDES-1:0]                 d_thread;
  logic [SIDES-1:0][1:0]            d_step;
  logic                             d_first;
  logic [5:0]                       d_index;
  logic                             d_tu_first;
  logic                             d_tu_last;
  chosen_t [SIDES-1:0][1:0]         d_chosen;
  logic [SIDES-1:0][DIST_BITS:0]    d_zero_pair;

  always_ff @(posedge clk) begin
    if (reset) begin
      d_valid <= '0;
    end else if (advance_engine) begin
      d_valid <= c_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (advance_engine) begin
      d_thread    <= c_thread;
      d_step      <= c_step;
      d_first     <= c_first;
      d_index     <= c_index;
      d_tu_first  <= c_tu_first;
      d_tu_last   <= c_tu_last;
      d_chosen    <= chosen;
      d_zero_pair <= c_zero_pair;
      d_state     <= state_out;
    end
  end

  // ==========================================================================
  // Thread levels
  // ==========================================================================

  logic [1:0][15:0][LEVEL_BITS-1:0] thread_levels;

  for (genvar thread = 0; thread < 2; thread++) begin : g_levels_thread
    for (genvar side = 0; side < SIDES; side++) begin : g_levels_side
      for (genvar step_index = 0; step_index < 4; step_index++) begin : g_levels_step
        localparam int HIGH = 15 - 2 * side - 4 * step_index;
        logic gated_clk;

        rdoq_clock_gate u_gate (
          .clk       (clk),
          .enable    (advance_engine & d_valid[side] & (d_thread[side] == 1'(thread)) & (d_step[side] == 2'(step_index))),
          .test_mode (test_mode),
          .gated_clk (gated_clk)
        );

        logic [1:0][LEVEL_BITS-1:0] pair;

        always_ff @(posedge gated_clk) begin
          pair[1] <= d_chosen[side][0].level;
          pair[0] <= d_chosen[side][1].level;
        end

        assign thread_levels[thread][HIGH -: 2] = pair;
      end
    end
  end

  // ==========================================================================
  // Sum stage
  // ==========================================================================

  // The running sums of a thread pass between the two sides like its state.
  // The sum starts at R[7] - R[11], so that it ends at Jc - Js.
  typedef struct packed {
    logic                         last;
    logic                         thread;
    logic signed [SUM_BITS-1:0]   difference;
    logic [27:0]                  zero_sum;
    logic                         nonzero;
    logic [3:0]                   position;
    logic [RATE_BITS-1:0]         rate_skip;
    logic [RATE_BITS-1:0]         rate_last;
    logic [5:0]                   index;
    logic                         tu_first;
    logic                         tu_last;
  } sum_t;

  sum_t [SIDES-1:0] sum_next;
  sum_t [SIDES-1:0] s_sum;
  logic [SIDES-1:0] s_valid;

  for (genvar side = 0; side < SIDES; side++) begin : g_sum_side
    sum_t                        sum_in;
    logic                        first;
    logic [255:0]                word;
    logic signed [SUM_BITS-1:0]  start_rate;
    logic signed [SUM_BITS-1:0]  skip_rate;
    logic [3:0]                  high;

    assign first = (side == 0) && d_first;
    assign word  = thread_word[d_thread[side]];
    assign high  = 4'(15 - 2 * side) - {d_step[side], 2'b00};

    always_comb begin
      if (first) begin
        sum_in.difference = '0;
        sum_in.zero_sum   = '0;
        sum_in.nonzero    = 1'b0;
        sum_in.position   = '0;
        sum_in.rate_skip  = rate_entry(word, 11);
        sum_in.rate_last  = rate_entry(word, 15);
        sum_in.index      = d_index;
        sum_in.tu_first   = d_tu_first;
        sum_in.tu_last    = d_tu_last;
        start_rate        = SUM_BITS'(rate_entry(word, 7));
        skip_rate         = SUM_BITS'(rate_entry(word, 11));
      end else begin
        sum_in            = s_sum[1 - side];
        start_rate        = '0;
        skip_rate         = '0;
      end
      sum_in.last   = (side == 1) && (d_step[side] == 2'd3);
      sum_in.thread = d_thread[side];
    end

    always_comb begin
      sum_next[side]            = sum_in;
      sum_next[side].difference = sum_in.difference + start_rate - skip_rate
                                + SUM_BITS'(d_chosen[side][0].delta) + SUM_BITS'(d_chosen[side][0].rate)
                                + SUM_BITS'(d_chosen[side][1].delta) + SUM_BITS'(d_chosen[side][1].rate);
      sum_next[side].zero_sum   = sum_in.zero_sum + 28'(d_zero_pair[side]);
      if (!sum_in.nonzero && d_chosen[side][0].nonzero) begin
        sum_next[side].nonzero  = 1'b1;
        sum_next[side].position = high;
      end else if (!sum_in.nonzero && d_chosen[side][1].nonzero) begin
        sum_next[side].nonzero  = 1'b1;
        sum_next[side].position = high - 4'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      s_valid <= '0;
    end else if (advance_engine) begin
      s_valid <= d_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (advance_engine) begin
      s_sum <= sum_next;
    end
  end

  // ==========================================================================
  // Group result
  // ==========================================================================

  assign group_valid      = s_valid[1] & s_sum[1].last;
  assign group_levels     = thread_levels[s_sum[1].thread];
  assign group_difference = s_sum[1].difference;
  assign group_zero_sum   = s_sum[1].zero_sum;
  assign group_nonzero    = s_sum[1].nonzero;
  assign group_position   = s_sum[1].position;
  assign group_rate_skip  = s_sum[1].rate_skip;
  assign group_rate_last  = s_sum[1].rate_last;
  assign group_index      = s_sum[1].index;
  assign group_tu_first   = s_sum[1].tu_first;
  assign group_tu_last    = s_sum[1].tu_last;

endmodule
