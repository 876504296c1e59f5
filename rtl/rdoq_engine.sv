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

  localparam int DELTA_BITS  = 34;
  localparam int CHOICE_BITS = 35;
  localparam int ESCAPE_BITS = 21;
  localparam int SUM_BITS    = 40;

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

  logic [255:0]      staging_word;
  logic              staging_clk;
  logic [1:0][255:0] thread_word;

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
  // Cost stage
  // ==========================================================================

  // Distortion differences and escape rates of the two non-zero candidates:
  //   upper_zero  = 256 (d(L0) - d(0)) + escape(L0)
  //   lower_zero  = 256 (d(L1) - d(0)) + escape(L1)
  //   upper_lower = 256 (d(L0) - d(L1)) + escape(L0) - escape(L1)
  // The three 256 d terms and escape terms are added in the pick stage.
  typedef struct packed {
    logic                            sign;
    logic                            level_zero;
    logic                            level_one;
    logic                            level_two;
    logic [LEVEL_BITS-1:0]           upper_level;
    logic [LEVEL_BITS-1:0]           lower_level;
    logic signed [DIST_BITS:0]       dist_upper_zero;
    logic signed [DIST_BITS:0]       dist_lower_zero;
    logic signed [DIST_BITS:0]       dist_upper_lower;
    logic [ESCAPE_BITS-1:0]          escape_upper;
    logic [ESCAPE_BITS-1:0]          escape_lower;
    logic [RATE_BITS+1:0]            escape_difference;
  } cost_position_t;

  cost_position_t [SIDES-1:0][1:0] cost_position;
  logic [SIDES-1:0][DIST_BITS:0]   cost_zero_pair;

  // The first step of a group reads the staging word on both sides, since
  // its thread word is loaded only at the end of the first pair's pick stage.
  for (genvar side = 0; side < SIDES; side++) begin : g_cost_side
    logic                 first;
    logic [RATE_BITS-1:0] escape_rate;

    assign first       = (side == 0) ? r_first : (r_step[1] == 2'd0);
    assign escape_rate = first ? rate_entry(staging_word, 3) : rate_entry(thread_word[r_thread[side]], 3);

    assign cost_zero_pair[side] = r_position[side][0].dist_zero + r_position[side][1].dist_zero;

    for (genvar slot = 0; slot < 2; slot++) begin : g_cost_slot
      read_position_t             position;
      logic                       upper_escaped;
      logic                       lower_escaped;
      logic [ESCAPE_BITS-1:0]     upper_term [5];
      logic [ESCAPE_BITS-1:0]     lower_term [5];
      logic [MAG_BITS-1:0]        lower_level;
      logic [RATE_BITS+1:0]       escape_difference;

      assign position      = r_position[side][slot];
      assign upper_escaped = (position.level >= MAG_BITS'(2));
      assign lower_escaped = (position.level >= MAG_BITS'(3));
      assign lower_level   = position.level - MAG_BITS'(1);

      // Escape rate R[3] (2m + 1) as five partial products
      assign upper_term[0] = upper_escaped ? ESCAPE_BITS'(escape_rate) : '0;
      assign lower_term[0] = lower_escaped ? ESCAPE_BITS'(escape_rate) : '0;
      for (genvar term = 1; term < 5; term++) begin : g_term
        assign upper_term[term] = (upper_escaped & position.upper_class[term-1]) ? ESCAPE_BITS'(escape_rate) << term : '0;
        assign lower_term[term] = (lower_escaped & position.lower_class[term-1]) ? ESCAPE_BITS'(escape_rate) << term : '0;
      end

      assign cost_position[side][slot].sign             = position.sign;
      assign cost_position[side][slot].level_zero       = (position.level == '0);
      assign cost_position[side][slot].level_one        = (position.level == MAG_BITS'(1));
      assign cost_position[side][slot].level_two        = (position.level == MAG_BITS'(2));
      assign cost_position[side][slot].upper_level      = position.sign ? -LEVEL_BITS'(position.level) : LEVEL_BITS'(position.level);
      assign cost_position[side][slot].lower_level      = position.sign ? -LEVEL_BITS'(lower_level) : LEVEL_BITS'(lower_level);
      assign cost_position[side][slot].dist_upper_zero  = $signed({1'b0, position.dist_level}) - $signed({1'b0, position.dist_zero});
      assign cost_position[side][slot].dist_lower_zero  = $signed({1'b0, position.dist_lower}) - $signed({1'b0, position.dist_zero});
      assign cost_position[side][slot].dist_upper_lower = $signed({1'b0, position.dist_level}) - $signed({1'b0, position.dist_lower});
      assign cost_position[side][slot].escape_upper     = upper_term[0] + upper_term[1] + upper_term[2] + upper_term[3] + upper_term[4];
      assign cost_position[side][slot].escape_lower     = lower_term[0] + lower_term[1] + lower_term[2] + lower_term[3] + lower_term[4];

      // Escape difference: R[3] at L0 = 2, 2 R[3] when L0 - 1 is a power of two
      always_comb begin
        if (position.level == MAG_BITS'(2)) begin
          escape_difference = (RATE_BITS + 2)'(escape_rate);
        end else if (lower_escaped & (position.upper_class != position.lower_class)) begin
          escape_difference = (RATE_BITS + 2)'(escape_rate) << 1;
        end else begin
          escape_difference = '0;
        end
      end

      assign cost_position[side][slot].escape_difference = escape_difference;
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
  // Thread rate words
  // ==========================================================================

  // A thread's word is loaded from the staging word while its first pair is
  // in the pick stage, in the same cycle as the last decision of its previous
  // group. Until then the first pair reads the staging word.
  logic load_word;

  assign load_word = advance_engine & c_valid[0] & c_first;

  for (genvar thread = 0; thread < 2; thread++) begin : g_thread_word
    logic gated_clk;

    rdoq_clock_gate u_gate (
      .clk       (clk),
      .enable    (load_word & (c_thread[0] == 1'(thread))),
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
  // Pick stage
  // ==========================================================================

  // The choice in each of the four incoming states depends only on the
  // position and the rate word, so it is formed and registered here, and the
  // decision stage only runs the state chain. Each comparison takes the sign
  // of the exact difference of J.
  typedef struct packed {
    logic                         level_one;
    logic                         level_two;
    logic [LEVEL_BITS-1:0]        upper_level;
    logic [LEVEL_BITS-1:0]        lower_level;
    logic signed [DELTA_BITS-1:0] upper_zero;
    logic signed [DELTA_BITS-1:0] lower_zero;
    logic [3:0]                   pick_upper;
    logic [3:0]                   pick_lower;
  } pick_position_t;

  pick_position_t [SIDES-1:0][1:0] pick_position;

  for (genvar side = 0; side < SIDES; side++) begin : g_pick_side
    logic [255:0] word;

    assign word = (side == 0 && c_first) ? staging_word : thread_word[c_thread[side]];

    for (genvar slot = 0; slot < 2; slot++) begin : g_pick_slot
      cost_position_t               position;
      logic signed [DELTA_BITS:0]   upper_zero_base;
      logic signed [DELTA_BITS:0]   lower_zero_base;
      logic signed [DELTA_BITS:0]   upper_lower_base;
      logic [3:0]                   pick_upper;
      logic [3:0]                   pick_lower;

      assign position         = c_position[side][slot];
      assign upper_zero_base  = $signed({position.dist_upper_zero, 8'h00}) + $signed({1'b0, position.escape_upper});
      assign lower_zero_base  = $signed({position.dist_lower_zero, 8'h00}) + $signed({1'b0, position.escape_lower});
      assign upper_lower_base = $signed({position.dist_upper_lower, 8'h00}) + $signed({1'b0, position.escape_difference});

      for (genvar q = 0; q < 4; q++) begin : g_state
        logic [RATE_BITS-1:0]       rate_zero;
        logic [RATE_BITS-1:0]       upper_rate;
        logic [RATE_BITS-1:0]       lower_rate;
        logic signed [DELTA_BITS:0] upper_vs_zero;
        logic signed [DELTA_BITS:0] lower_vs_zero;
        logic signed [DELTA_BITS:0] upper_vs_lower;
        logic                       upper_wins_zero;
        logic                       lower_wins_zero;
        logic                       upper_wins_lower;

        assign rate_zero  = rate_entry(word, 4 * q);
        assign upper_rate = position.level_one ? rate_entry(word, 4 * q + 1) : rate_entry(word, 4 * q + 2);
        assign lower_rate = position.level_two ? rate_entry(word, 4 * q + 1) : rate_entry(word, 4 * q + 2);

        // J(a, q) - J(b, q)
        assign upper_vs_zero  = upper_zero_base + $signed({1'b0, upper_rate}) - $signed({1'b0, rate_zero});
        assign lower_vs_zero  = lower_zero_base + $signed({1'b0, lower_rate}) - $signed({1'b0, rate_zero});
        assign upper_vs_lower = upper_lower_base + $signed({1'b0, upper_rate}) - $signed({1'b0, lower_rate});

        assign upper_wins_zero  = upper_vs_zero[DELTA_BITS];
        assign lower_wins_zero  = lower_vs_zero[DELTA_BITS];
        assign upper_wins_lower = upper_vs_lower[DELTA_BITS];

        // Ties keep the smaller level
        always_comb begin
          pick_upper[q] = 1'b0;
          pick_lower[q] = 1'b0;
          if (position.level_zero) begin
            pick_upper[q] = 1'b0;
          end else if (position.level_one) begin
            pick_upper[q] = upper_wins_zero;
          end else begin
            pick_upper[q] = upper_wins_zero & upper_wins_lower;
            pick_lower[q] = lower_wins_zero & ~upper_wins_lower;
          end
        end
      end

      assign pick_position[side][slot].level_one   = position.level_one;
      assign pick_position[side][slot].level_two   = position.level_two;
      assign pick_position[side][slot].upper_level = position.upper_level;
      assign pick_position[side][slot].lower_level = position.lower_level;
      assign pick_position[side][slot].upper_zero  = upper_zero_base[DELTA_BITS-1:0];
      assign pick_position[side][slot].lower_zero  = lower_zero_base[DELTA_BITS-1:0];
      assign pick_position[side][slot].pick_upper  = pick_upper;
      assign pick_position[side][slot].pick_lower  = pick_lower;
    end
  end

  logic [SIDES-1:0]                p_valid;
  logic [SIDES-1:0]                p_thread;
  logic [SIDES-1:0][1:0]           p_step;
  logic                            p_first;
  logic [1:0]                      p_state;
  logic [5:0]                      p_index;
  logic                            p_tu_first;
  logic                            p_tu_last;
  pick_position_t [SIDES-1:0][1:0] p_position;
  logic [SIDES-1:0][DIST_BITS:0]   p_zero_pair;

  always_ff @(posedge clk) begin
    if (reset) begin
      p_valid <= '0;
    end else if (advance_engine) begin
      p_valid <= c_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (advance_engine) begin
      p_thread    <= c_thread;
      p_step      <= c_step;
      p_first     <= c_first;
      p_state     <= c_state;
      p_index     <= c_index;
      p_tu_first  <= c_tu_first;
      p_tu_last   <= c_tu_last;
      p_position  <= pick_position;
      p_zero_pair <= c_zero_pair;
    end
  end

  // ==========================================================================
  // Decision stage
  // ==========================================================================

  // The chain of two positions selects among the registered choices, and the
  // chosen J difference against the zero level is formed beside it. The state
  // of a thread passes from side 0 to side 1 and back every cycle.
  typedef struct packed {
    logic [LEVEL_BITS-1:0]         level;
    logic                          nonzero;
    logic signed [CHOICE_BITS-1:0] cost;
  } chosen_t;

  chosen_t [SIDES-1:0][1:0]            chosen;
  logic [SIDES-1:0][1:0]               state_out;
  logic [SIDES-1:0][1:0]               d_state;
  logic signed [RATE_BITS:0]           start_rate;

  // Coded minus skipped flag rate, R[7] - R[11], starts the group's sum
  assign start_rate = $signed({1'b0, rate_entry(thread_word[p_thread[0]], 7)}) - $signed({1'b0, rate_entry(thread_word[p_thread[0]], 11)});

  for (genvar side = 0; side < SIDES; side++) begin : g_decide_side
    logic [1:0]      state_in;
    logic [2:0][1:0] state_chain;

    if (side == 0) begin : g_state_first
      assign state_in = p_first ? p_state : d_state[1];
    end else begin : g_state_second
      assign state_in = d_state[0];
    end

    assign state_chain[0] = state_in;

    // Each position's choice is formed for all four incoming states and the
    // state chain only selects among them, so the rate select and the cost
    // addition stay off the chain of two positions (route record R7: the
    // chain in series missed setup by 13 ps at SS on logic alone).
    for (genvar slot = 0; slot < 2; slot++) begin : g_decide_slot
      pick_position_t        position;
      chosen_t [3:0]         choice;
      logic [3:0][1:0]       choice_next;

      assign position = p_position[side][slot];

      for (genvar q = 0; q < 4; q++) begin : g_state
        logic                         upper;
        logic                         lower;
        logic [RATE_BITS-1:0]         rate_zero;
        logic [RATE_BITS-1:0]         rate_one;
        logic [RATE_BITS-1:0]         rate_base;
        logic [RATE_BITS-1:0]         rate;
        logic signed [DELTA_BITS-1:0] delta;
        logic [LEVEL_BITS-1:0]        level;
        logic                         nonzero;
        logic [1:0]                   next_state;

        assign upper = position.pick_upper[q];
        assign lower = position.pick_lower[q];

        assign rate_zero = rate_entry(thread_word[p_thread[side]], 4 * q);
        assign rate_one  = rate_entry(thread_word[p_thread[side]], 4 * q + 1);
        assign rate_base = rate_entry(thread_word[p_thread[side]], 4 * q + 2);

        always_comb begin
          if (upper) begin
            level      = position.upper_level;
            nonzero    = 1'b1;
            delta      = position.upper_zero;
            rate       = position.level_one ? rate_one : rate_base;
            next_state = position.level_one ? 2'd2 : 2'd3;
          end else if (lower) begin
            level      = position.lower_level;
            nonzero    = 1'b1;
            delta      = position.lower_zero;
            rate       = position.level_two ? rate_one : rate_base;
            next_state = position.level_two ? 2'd2 : 2'd3;
          end else begin
            level      = '0;
            nonzero    = 1'b0;
            delta      = '0;
            rate       = rate_zero;
            next_state = {1'b0, 1'(q / 2)};
          end
        end

        assign choice[q].level   = level;
        assign choice[q].nonzero = nonzero;
        assign choice[q].cost    = CHOICE_BITS'(delta) + $signed({1'b0, rate});
        assign choice_next[q]    = next_state;
      end

      assign chosen[side][slot]    = choice[state_chain[slot]];
      assign state_chain[slot + 1] = choice_next[state_chain[slot]];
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
  logic signed [RATE_BITS:0]        d_start_rate;

  always_ff @(posedge clk) begin
    if (reset) begin
      d_valid <= '0;
    end else if (advance_engine) begin
      d_valid <= p_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (advance_engine) begin
      d_thread     <= p_thread;
      d_step       <= p_step;
      d_first      <= p_first;
      d_index      <= p_index;
      d_tu_first   <= p_tu_first;
      d_tu_last    <= p_tu_last;
      d_chosen     <= chosen;
      d_zero_pair  <= p_zero_pair;
      d_state      <= state_out;
      d_start_rate <= start_rate;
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
    logic [3:0]                  high;

    assign first = (side == 0) && d_first;
    assign word  = thread_word[d_thread[side]];
    assign high  = 4'(15 - 2 * side) - {d_step[side], 2'b00};

    always_comb begin
      if (first) begin
        sum_in.difference = SUM_BITS'(d_start_rate);
        sum_in.zero_sum   = '0;
        sum_in.nonzero    = 1'b0;
        sum_in.position   = '0;
        sum_in.rate_skip  = rate_entry(word, 11);
        sum_in.rate_last  = rate_entry(word, 15);
        sum_in.index      = d_index;
        sum_in.tu_first   = d_tu_first;
        sum_in.tu_last    = d_tu_last;
      end else begin
        sum_in            = s_sum[1 - side];
      end
      sum_in.last   = (side == 1) && (d_step[side] == 2'd3);
      sum_in.thread = d_thread[side];
    end

    always_comb begin
      sum_next[side]            = sum_in;
      sum_next[side].difference = sum_in.difference + SUM_BITS'(d_chosen[side][0].cost) + SUM_BITS'(d_chosen[side][1].cost);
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
