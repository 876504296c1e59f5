// ============================================================================
// rdoq_ref_pkg.sv : bit-exact quantizer model for the testbench
// ============================================================================
`timescale 1ns/1ps

package rdoq_ref_pkg;

  // ==========================================================================
  // Sizes and formats
  // ==========================================================================

  localparam int     QP_COUNT       = 80;
  localparam int     QP_MAX         = 79;
  localparam int     RATE_WORDS     = 64;
  localparam int     SNAPSHOT_WORDS = 256;
  localparam int     LEVEL_MAX      = 2047;
  localparam longint ERROR_MAX      = 32767;
  localparam longint COST_MAX       = 64'h0000_0000_FFFF_FFFF;

  typedef logic [255:0] rate_word_t;

  typedef struct packed {
    logic [95:0] data;
    logic        group_end;
    logic        group_coded;
    logic        tu_end;
    logic        tu_coded;
    logic [9:0]  last_pos;
    logic [31:0] cost;
  } beat_t;

  // ==========================================================================
  // Statistics of the decisions met, counted on request
  // ==========================================================================

  int level_ties;
  int flag_ties;
  int last_ties;
  int uncoded_ties;
  int clipped_levels;
  int saturated_costs;
  int coded_tus;
  int uncoded_tus;

  // ==========================================================================
  // Pseudo-random numbers, independent of the simulator's generator
  // ==========================================================================

  class rdoq_random;
    longint unsigned state;

    function new(longint unsigned seed);
      state = seed * 64'h9E37_79B9_7F4A_7C15 + 64'h2545_F491_4F6C_DD1D;
      if (state == 0) state = 1;
    endfunction

    function int unsigned next();
      longint unsigned product;
      state = state ^ (state >> 12);
      state = state ^ (state << 25);
      state = state ^ (state >> 27);
      product = state * 64'h2545_F491_4F6C_DD1D;
      return product[63:32];
    endfunction

    function int below(int limit);
      return int'(next() % limit);
    endfunction

    function int range(int low, int high);
      return low + below(high - low + 1);
    endfunction

    function bit percent(int chance);
      return below(100) < chance;
    endfunction
  endclass

  // ==========================================================================
  // Tables held behind the register port
  // ==========================================================================

  class rdoq_tables;
    logic [15:0] scale   [QP_COUNT];
    logic [20:0] dequant [QP_COUNT];
    rate_word_t  rate    [RATE_WORDS];

    function new();
      foreach (scale[qp]) scale[qp] = '0;
      foreach (dequant[qp]) dequant[qp] = '0;
      foreach (rate[address]) rate[address] = '0;
    endfunction

    function rdoq_tables copy();
      rdoq_tables other = new();
      other.scale   = scale;
      other.dequant = dequant;
      other.rate    = rate;
      return other;
    endfunction

    function bit same(rdoq_tables other);
      foreach (scale[qp]) begin
        if (scale[qp] != other.scale[qp] || dequant[qp] != other.dequant[qp]) return 0;
      end
      foreach (rate[address]) begin
        if (rate[address] != other.rate[address]) return 0;
      end
      return 1;
    endfunction
  endclass

  // ==========================================================================
  // Transform unit and its input beats
  // ==========================================================================

  class rdoq_tu;
    int         size;
    int         qp;
    bit         chroma;
    logic [7:0] snapshot;
    int         coef [];

    function new(int size_code);
      size = size_code;
      coef = new[side() * side()];
      foreach (coef[i]) coef[i] = 0;
    endfunction

    function int side();
      return 4 << size;
    endfunction

    function int beat_count();
      return side() * side() / 8;
    endfunction

    // Column x of the beat's first slot and the row of each slot
    function int slot_index(int beat, int slot);
      int beats_per_row;
      if (size == 0) begin
        return (2 * beat + slot / 4) * 4 + (slot % 4);
      end
      beats_per_row = side() / 8;
      return (beat / beats_per_row) * side() + 8 * (beat % beats_per_row) + slot;
    endfunction

    function logic [127:0] beat_data(int beat);
      logic [127:0] data;
      for (int slot = 0; slot < 8; slot++) begin
        data[16 * slot +: 16] = 16'(coef[slot_index(beat, slot)]);
      end
      return data;
    endfunction

    function void set_beat(int beat, logic [127:0] data);
      for (int slot = 0; slot < 8; slot++) begin
        coef[slot_index(beat, slot)] = int'($signed(data[16 * slot +: 16]));
      end
    endfunction

    function string describe();
      return $sformatf("%0dx%0d qp %0d chroma %0d snapshot %0d", side(), side(), qp, chroma, snapshot);
    endfunction
  endclass

  class beat_list;
    beat_t beats [$];
  endclass

  // ==========================================================================
  // Scan order
  // ==========================================================================

  function automatic int diagonal_low(int n, int d);
    return (d > n - 1) ? d - (n - 1) : 0;
  endfunction

  function automatic int diagonal_high(int n, int d);
    return (d < n - 1) ? d : n - 1;
  endfunction

  // Zigzag index of cell (x, y) in an n x n grid
  function automatic int zigzag_index(int n, int x, int y);
    int d;
    int index;
    d = x + y;
    index = 0;
    for (int k = 0; k < d; k++) begin
      index += diagonal_high(n, k) - diagonal_low(n, k) + 1;
    end
    if (d % 2 == 1) begin
      index += diagonal_high(n, d) - x;
    end else begin
      index += x - diagonal_low(n, d);
    end
    return index;
  endfunction

  function automatic int group_class(int gx, int gy);
    return (gx + gy > 7) ? 7 : gx + gy;
  endfunction

  function automatic int rate_address(int size, bit chroma, int class_code);
    return size * 16 + int'(chroma) * 8 + class_code;
  endfunction

  function automatic int snapshot_field(int size, bit chroma, int class_code);
    return int'(chroma) * 16 + size * 4 + class_code / 2;
  endfunction

  // ==========================================================================
  // Quantization, distortion and rate
  // ==========================================================================

  function automatic longint rounded_level(longint magnitude, longint scale, int shift, bit count);
    longint level;
    level = (magnitude * scale + (64'd1 << (shift - 1))) >> shift;
    if (level > LEVEL_MAX) begin
      if (count) clipped_levels++;
      level = LEVEL_MAX;
    end
    return level;
  endfunction

  function automatic longint distortion(longint magnitude, longint level, longint inverse, int shift);
    longint recon;
    longint error;
    recon = (level * inverse + ((64'd1 << shift) >> 1)) >> shift;
    error = magnitude - recon;
    if (error < 0) error = -error;
    if (error > ERROR_MAX) error = ERROR_MAX;
    return (error * error) >> 6;
  endfunction

  function automatic longint rate_entry(rate_word_t word, int k);
    return longint'(word[16 * k +: 16]);
  endfunction

  function automatic longint level_rate(rate_word_t word, longint level, int state);
    int log2_floor;
    if (level == 0) return rate_entry(word, 4 * state);
    if (level == 1) return rate_entry(word, 4 * state + 1);
    log2_floor = 0;
    while (((level - 1) >> (log2_floor + 1)) != 0) log2_floor++;
    return rate_entry(word, 4 * state + 2) + rate_entry(word, 3) * (2 * log2_floor + 1);
  endfunction

  function automatic int next_state(longint level, int state);
    if (level == 0) return (state <= 1) ? 0 : 1;
    if (level == 1) return 2;
    return 3;
  endfunction

  // ==========================================================================
  // Whole-TU prediction in output beat order
  // ==========================================================================

  function automatic beat_list predict(rdoq_tu tu, rdoq_tables tables, logic [63:0] snapshot_word, bit count);
    beat_list   result;
    int         side;
    int         log2_side;
    int         groups_per_row;
    int         group_count;
    int         qp;
    longint     scale;
    longint     inverse;
    int         forward_shift;
    int         recon_shift;
    int         group_x [64];
    int         group_y [64];
    int         position_x [16];
    int         position_y [16];
    logic [11:0] signed_level [64][16];
    bit         own_flag [64];
    longint     zero_cost [64];
    longint     chosen_cost [64];
    int         last_in_group [64];
    longint     last_rate [64];
    rate_word_t word;
    int         class_code;
    int         state;
    longint     sum_j;
    longint     sum_zero;
    bit         any_level;
    longint     coded_cost;
    longint     skip_cost;
    longint     running;
    longint     total;
    longint     best;
    bit         have_best;
    int         best_group;
    longint     cost;
    bit         tu_coded;
    int         last_position;
    beat_t      beat;

    result = new();
    side = tu.side();
    log2_side = tu.size + 2;
    groups_per_row = side / 4;
    group_count = groups_per_row * groups_per_row;
    qp = (tu.qp > QP_MAX) ? QP_MAX : tu.qp;
    scale = longint'(tables.scale[qp]);
    inverse = longint'(tables.dequant[qp][15:0]);
    forward_shift = 22 - log2_side;
    recon_shift = int'(tables.dequant[qp][20:16]) + log2_side - 2;

    // Scan order tables
    for (int gy = 0; gy < groups_per_row; gy++) begin
      for (int gx = 0; gx < groups_per_row; gx++) begin
        group_x[zigzag_index(groups_per_row, gx, gy)] = gx;
        group_y[zigzag_index(groups_per_row, gx, gy)] = gy;
      end
    end
    for (int py = 0; py < 4; py++) begin
      for (int px = 0; px < 4; px++) begin
        position_x[zigzag_index(4, px, py)] = px;
        position_y[zigzag_index(4, px, py)] = py;
      end
    end

    // Level decisions, group by group in processing order
    for (int g = group_count - 1; g >= 0; g--) begin
      class_code = group_class(group_x[g], group_y[g]);
      word = tables.rate[rate_address(tu.size, tu.chroma, class_code)];
      state = int'(snapshot_word[2 * snapshot_field(tu.size, tu.chroma, class_code) +: 2]);
      sum_j = 0;
      sum_zero = 0;
      any_level = 0;
      last_in_group[g] = 0;
      last_rate[g] = rate_entry(word, 15);

      for (int position = 15; position >= 0; position--) begin
        int     value;
        longint magnitude;
        longint level0;
        longint level1;
        longint best_level;
        longint best_j;
        longint j;
        longint dist_zero;

        value = tu.coef[(4 * group_y[g] + position_y[position]) * side + 4 * group_x[g] + position_x[position]];
        magnitude = (value < 0) ? -longint'(value) : longint'(value);
        level0 = rounded_level(magnitude, scale, forward_shift, count);
        level1 = (level0 > 0) ? level0 - 1 : 0;
        dist_zero = distortion(magnitude, 0, inverse, recon_shift);

        // Candidates in rising order, a tie keeps the smaller level
        best_level = 0;
        best_j = 256 * dist_zero + level_rate(word, 0, state);
        if (level1 > 0) begin
          j = 256 * distortion(magnitude, level1, inverse, recon_shift) + level_rate(word, level1, state);
          if (j < best_j) begin
            best_level = level1;
            best_j = j;
          end else if (j == best_j && count) begin
            level_ties++;
          end
        end
        if (level0 > level1) begin
          j = 256 * distortion(magnitude, level0, inverse, recon_shift) + level_rate(word, level0, state);
          if (j < best_j) begin
            best_level = level0;
            best_j = j;
          end else if (j == best_j && count) begin
            level_ties++;
          end
        end

        sum_j += best_j;
        sum_zero += dist_zero;
        if (best_level != 0 && !any_level) begin
          last_in_group[g] = position;
        end
        if (best_level != 0) any_level = 1;
        signed_level[g][position] = (value < 0) ? 12'(-best_level) : 12'(best_level);
        state = next_state(best_level, state);
      end

      // Group flag
      coded_cost = sum_j + rate_entry(word, 7);
      skip_cost = 256 * sum_zero + rate_entry(word, 11);
      own_flag[g] = any_level && (coded_cost < skip_cost);
      if (count && any_level && coded_cost == skip_cost) flag_ties++;
      zero_cost[g] = 256 * sum_zero;
      chosen_cost[g] = own_flag[g] ? coded_cost : skip_cost;
    end

    // Last group and TU cost
    running = 0;
    total = 0;
    have_best = 0;
    best = 0;
    best_group = 0;
    for (int g = group_count - 1; g >= 0; g--) begin
      if (own_flag[g]) begin
        longint value;
        value = running + last_rate[g];
        if (have_best && value == best && count) last_ties++;
        if (!have_best || value <= best) begin
          best = value;
          best_group = g;
          have_best = 1;
        end
      end
      running += zero_cost[g] - chosen_cost[g];
      total += chosen_cost[g];
    end

    if (have_best && running == best && count) uncoded_ties++;
    if (!have_best || running <= best) begin
      cost = total + running;
      tu_coded = 0;
      last_position = 0;
    end else begin
      cost = total + best;
      tu_coded = 1;
      last_position = 16 * best_group + last_in_group[best_group];
    end
    if (cost < 0) $fatal(1, "reference model: negative TU cost");
    if (cost > COST_MAX) begin
      if (count) saturated_costs++;
      cost = COST_MAX;
    end
    if (count) begin
      if (tu_coded) coded_tus++;
      else uncoded_tus++;
    end

    // Output beats, two per group
    for (int g = group_count - 1; g >= 0; g--) begin
      beat = '0;
      for (int i = 0; i < 8; i++) beat.data[12 * i +: 12] = signed_level[g][8 + i];
      result.beats.push_back(beat);

      beat = '0;
      for (int i = 0; i < 8; i++) beat.data[12 * i +: 12] = signed_level[g][i];
      beat.group_end = 1'b1;
      beat.group_coded = own_flag[g];
      if (g == 0) begin
        beat.tu_end = 1'b1;
        beat.tu_coded = tu_coded;
        beat.last_pos = 10'(last_position);
        beat.cost = 32'(cost);
      end
      result.beats.push_back(beat);
    end
    return result;
  endfunction

  function automatic bit same_beats(beat_list first, beat_list second);
    if (first.beats.size() != second.beats.size()) return 0;
    foreach (first.beats[i]) begin
      if (first.beats[i] != second.beats[i]) return 0;
    end
    return 1;
  endfunction

  function automatic string describe_beat(beat_t beat);
    return $sformatf("data %h group_end %0d group_coded %0d tu_end %0d tu_coded %0d last_pos %0d cost %h",
                     beat.data, beat.group_end, beat.group_coded, beat.tu_end, beat.tu_coded,
                     beat.last_pos, beat.cost);
  endfunction

endpackage
