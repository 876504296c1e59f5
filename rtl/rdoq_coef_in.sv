// ============================================================================
// rdoq_coef_in.sv : coefficient port, bank ping-pong and read pass
// ============================================================================
module rdoq_coef_in
  import rdoq_pkg::*;
(
  input  logic                  clk,
  input  logic                  reset,
  input  logic                  reset_early,
  input  logic                  test_mode,

  // Coefficient port
  input  logic                  coef_valid,
  output logic                  coef_ready,
  input  logic [127:0]          coef_data,
  input  logic                  coef_first,
  input  logic [1:0]            tu_size,
  input  logic [6:0]            tu_qp,
  input  logic                  tu_chroma,
  input  logic [7:0]            tu_snapshot,

  // Input close and drain
  input  logic                  input_close,
  output logic                  input_drained,
  input  logic                  tu_done,

  // TU start
  output logic                  start_handshake,
  output logic                  start_valid,
  output logic                  start_pair,
  output logic [6:0]            start_qp,
  output logic [1:0]            start_size,
  output logic [7:0]            start_snapshot,

  // Coefficient banks, in the order a0, a1, b0, b1
  output logic [3:0]            bank_enable,
  output logic [3:0]            bank_write,
  output logic [3:0][6:0]       bank_address,
  output logic [3:0][63:0]      bank_write_data,

  // Bank read stage
  input  logic                  advance_front,
  output logic                  beat_valid,
  output logic                  beat_pair,
  output logic                  beat_bank,

  // State lookup
  output logic                  lookup_pair,
  output logic [4:0]            lookup_kind,
  input  logic [1:0]            lookup_state,

  // Lane beat metadata, registered beside the lane results
  output logic                  lane_valid,
  output logic [1:0]            lane_beat,
  output logic                  lane_swap,
  output logic [5:0]            grp_index,
  output logic [1:0]            grp_size,
  output logic                  grp_chroma,
  output logic [2:0]            grp_class,
  output logic [1:0]            grp_state,
  output logic                  grp_tu_first,
  output logic                  grp_tu_last
);

  localparam int BEATS       = LANES == 8 ? 2 : 4;
  localparam int META_STAGES = 10;

  // Group order
  // Entry {size, index} holds {gx, gy} of the group with that zigzag index
  // in a TU of 4 << size coefficients a side.
  function automatic logic [1535:0] zigzag_table();
    logic [1535:0] table_bits;
    int            side;
    int            count;
    int            low;
    int            high;
    int            x;
    table_bits = '0;
    for (int size = 0; size < 4; size++) begin
      side  = 1 << size;
      count = 0;
      for (int d = 0; d <= 2 * side - 2; d++) begin
        low  = d - side + 1 < 0 ? 0 : d - side + 1;
        high = d < side - 1 ? d : side - 1;
        for (int j = 0; j <= high - low; j++) begin
          x = d % 2 == 0 ? low + j : high - j;
          table_bits[6 * (64 * size + count) +: 6] = {3'(x), 3'(d - x)};
          count++;
        end
      end
    end
    return table_bits;
  endfunction

  localparam logic [1535:0] ZIGZAG = zigzag_table();

  function automatic logic [6:0] last_beat_index(logic [1:0] size);
    return 7'((8'd2 << (2 * size)) - 8'd1);
  endfunction

  // ==========================================================================
  // Coefficient port
  // ==========================================================================

  logic            in_tu;
  logic [6:0]      beat_count;
  logic [1:0]      receive_size;
  logic            write_pair;
  logic [1:0]      pair_busy;
  logic [1:0]      pair_written;
  logic [1:0][1:0] pair_size;
  logic [1:0]      pair_chroma;
  logic [4:0]      tu_count;
  logic            close_seen;
  logic            pass_end;
  logic            pass_tail;

  logic            handshake;
  logic            first_beat;
  logic            last_beat;
  logic [1:0]      beat_size;
  logic [6:0]      beat_number;
  logic            in_tu_next;
  logic [6:0]      beat_count_next;
  logic [1:0]      receive_size_next;
  logic            write_pair_next;
  logic [1:0]      pair_busy_next;
  logic            next_first;
  logic            next_last;
  logic            first_open;
  logic            last_open;

  assign handshake   = coef_valid && coef_ready;
  assign first_beat  = handshake && coef_first;
  assign beat_size   = coef_first ? tu_size : receive_size;
  assign beat_number = coef_first ? 7'd0 : beat_count;
  assign last_beat   = handshake && beat_number == last_beat_index(beat_size);

  assign start_handshake = first_beat;

  // Next state of the port
  assign in_tu_next        = handshake ? !last_beat : in_tu;
  assign beat_count_next   = handshake ? beat_number + 7'd1 : beat_count;
  assign receive_size_next = first_beat ? tu_size : receive_size;
  assign write_pair_next   = last_beat ? !write_pair : write_pair;

  for (genvar p = 0; p < 2; p++) begin : g_busy
    assign pair_busy_next[p] = (pair_busy[p] || (first_beat && write_pair == 1'(p))) && !(pass_end && beat_pair == 1'(p));
  end

  // Ready
  // A first beat needs a free pair and an open input. At four lanes a last
  // beat also waits until the pass ahead is within two reads of its end.
  assign next_first = !in_tu_next;
  assign next_last  = in_tu_next && beat_count_next == last_beat_index(receive_size_next);
  assign first_open = !pair_busy_next[write_pair_next] && !input_close;
  assign last_open  = LANES == 8 || pass_tail;

  always_ff @(posedge clk) begin
    if (reset_early || reset) begin
      coef_ready <= 1'b0;
    end else if (next_first) begin
      coef_ready <= first_open;
    end else if (next_last) begin
      coef_ready <= last_open;
    end else begin
      coef_ready <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      in_tu      <= 1'b0;
      write_pair <= 1'b0;
      pair_busy  <= 2'b00;
      tu_count   <= 5'd0;
      close_seen <= 1'b0;
    end else begin
      in_tu      <= in_tu_next;
      write_pair <= write_pair_next;
      pair_busy  <= pair_busy_next;
      tu_count   <= tu_count + 5'(first_beat) - 5'(tu_done);
      close_seen <= input_close;
    end
  end

  always_ff @(posedge clk) begin
    beat_count   <= beat_count_next;
    receive_size <= receive_size_next;
    if (first_beat) begin
      pair_size[write_pair]   <= tu_size;
      pair_chroma[write_pair] <= tu_chroma;
    end
  end

  // Drain
  // The input counts as drained once the closed state has reached the ready
  // flop, no TU is half received and every accepted TU has left the engines.
  always_ff @(posedge clk) begin
    if (reset) begin
      input_drained <= 1'b0;
    end else begin
      input_drained <= input_close && close_seen && !in_tu && tu_count == 5'd0;
    end
  end

  // ==========================================================================
  // Bank writes
  // ==========================================================================

  logic [4:0]       row;
  logic [1:0]       column;
  logic [6:0]       write_address0;
  logic [6:0]       write_address1;
  logic             write_swap;

  logic             write_clk;
  logic             write_valid;
  logic             write_last;
  logic             write_beat_pair;
  logic [1:0][6:0]  write_address;
  logic [1:0][63:0] write_data;

  // A 4x4 beat holds an even row in its low half and an odd row in its high
  // half. A wider beat holds one row of group columns 2k and 2k + 1, and
  // its halves swap when the row is odd.
  assign row            = beat_size == 2'd0 ? {3'd0, beat_number[0], 1'b0} : 5'(beat_number >> (beat_size - 2'd1));
  assign column         = beat_size <= 2'd1 ? 2'd0 : 2'(beat_number & ((7'd1 << (beat_size - 2'd1)) - 7'd1));
  assign write_address0 = {row, column};
  assign write_address1 = beat_size == 2'd0 ? {row | 5'd1, column} : {row, column};
  assign write_swap     = beat_size != 2'd0 && row[0];

  rdoq_clock_gate u_write_gate (
    .clk       (clk),
    .enable    (handshake),
    .test_mode (test_mode),
    .gated_clk (write_clk)
  );

  always_ff @(posedge clk) begin
    if (reset) begin
      write_valid <= 1'b0;
      start_valid <= 1'b0;
    end else begin
      write_valid <= handshake;
      start_valid <= first_beat;
    end
  end

  always_ff @(posedge write_clk) begin
    write_last       <= last_beat;
    write_beat_pair  <= write_pair;
    write_address[0] <= write_address0;
    write_address[1] <= write_address1;
    write_data[0]    <= write_swap ? coef_data[127:64] : coef_data[63:0];
    write_data[1]    <= write_swap ? coef_data[63:0] : coef_data[127:64];
    if (coef_first) begin
      start_pair     <= write_pair;
      start_qp       <= tu_qp;
      start_size     <= tu_size;
      start_snapshot <= tu_snapshot;
    end
  end

  // ==========================================================================
  // Read pass
  // ==========================================================================

  typedef struct packed {
    logic       tu_first;
    logic       tu_last;
    logic [5:0] index;
    logic [1:0] size;
    logic       chroma;
    logic [2:0] group_class;
    logic [1:0] beat;
    logic       swap;
    logic [1:0] state;
  } group_t;

  // Sequencer register
  logic            read_valid;
  logic            read_pair;
  logic            read_bank;
  logic            read_last;
  logic [1:0]      read_enable;
  logic [1:0][6:0] read_address;
  group_t          read_group;
  logic            next_pass_pair;

  // Bank read stage
  logic            beat_last;
  logic [1:0]      beat_enable;
  logic [1:0][6:0] beat_address;
  group_t          beat_group;

  // Next beat
  logic            pass_continue;
  logic            pass_start;
  logic [1:0]      pass_ready;
  logic            next_valid;
  logic            next_pair;
  logic [1:0]      next_size;
  logic            next_chroma;
  logic [5:0]      next_index;
  logic [1:0]      next_beat;
  logic [5:0]      next_cell;
  logic [2:0]      next_gx;
  logic [2:0]      next_gy;
  logic [3:0]      next_diagonal;
  logic [4:0]      next_row;
  logic [4:0]      next_row_bank0;
  logic [4:0]      next_row_bank1;
  logic            next_bank;
  group_t          next_group;

  for (genvar p = 0; p < 2; p++) begin : g_ready
    assign pass_ready[p] = pair_written[p] || (write_valid && write_last && write_beat_pair == 1'(p));
  end

  assign pass_continue = read_valid && !read_last;
  assign pass_start    = !pass_continue && pass_ready[next_pass_pair];
  assign next_valid    = pass_continue || pass_start;
  assign next_pair     = pass_continue ? read_pair : next_pass_pair;
  assign next_size     = pass_continue ? read_group.size : pair_size[next_pass_pair];
  assign next_chroma   = pass_continue ? read_group.chroma : pair_chroma[next_pass_pair];

  always_comb begin
    if (!pass_continue) begin
      next_index = 6'((7'd1 << (2 * next_size)) - 7'd1);
      next_beat  = 2'd0;
    end else if (read_group.beat == 2'(BEATS - 1)) begin
      next_index = read_group.index - 6'd1;
      next_beat  = 2'd0;
    end else begin
      next_index = read_group.index;
      next_beat  = read_group.beat + 2'd1;
    end
  end

  assign next_cell     = ZIGZAG[6 * {next_size, next_index} +: 6];
  assign next_gx       = next_cell[5:3];
  assign next_gy       = next_cell[2:0];
  assign next_diagonal = 4'(next_gx) + 4'(next_gy);

  // Rows of the beat
  // At eight lanes beat 0 reads rows 2 and 3 of the group and beat 1 rows 0
  // and 1, and the even row sits in bank gx[0]. At four lanes beat b reads
  // row 3 - b alone.
  assign next_row       = {next_gy, 2'(3 - next_beat)};
  assign next_row_bank0 = {next_gy, next_beat == 2'd0 ? 1'b1 : 1'b0, next_gx[0]};
  assign next_row_bank1 = {next_gy, next_beat == 2'd0 ? 1'b1 : 1'b0, !next_gx[0]};
  assign next_bank      = next_row[0] ^ next_gx[0];

  always_comb begin
    next_group             = '0;
    next_group.tu_first    = next_index == 6'((7'd1 << (2 * next_size)) - 7'd1);
    next_group.tu_last     = next_index == 6'd0;
    next_group.index       = next_index;
    next_group.size        = next_size;
    next_group.chroma      = next_chroma;
    next_group.group_class = next_diagonal > 4'd7 ? 3'd7 : next_diagonal[2:0];
    next_group.beat        = next_beat;
    next_group.swap        = LANES == 8 ? next_gx[0] : 1'b0;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      read_valid     <= 1'b0;
      next_pass_pair <= 1'b0;
      pair_written   <= 2'b00;
    end else begin
      for (int p = 0; p < 2; p++) begin
        if (write_valid && write_last && write_beat_pair == 1'(p)) begin
          pair_written[p] <= 1'b1;
        end
        if (advance_front && pass_start && next_pass_pair == 1'(p)) begin
          pair_written[p] <= 1'b0;
        end
      end
      if (advance_front) begin
        read_valid <= next_valid;
        if (pass_start) begin
          next_pass_pair <= !next_pass_pair;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (advance_front) begin
      read_pair  <= next_pair;
      read_group <= next_group;
      read_last  <= next_index == 6'd0 && next_beat == 2'(BEATS - 1);
      if (LANES == 8) begin
        read_bank       <= 1'b0;
        read_enable     <= 2'b11;
        read_address[0] <= {next_row_bank0, next_gx[2:1]};
        read_address[1] <= {next_row_bank1, next_gx[2:1]};
      end else begin
        read_bank       <= next_bank;
        read_enable     <= next_bank ? 2'b10 : 2'b01;
        read_address[0] <= {next_row, next_gx[2:1]};
        read_address[1] <= {next_row, next_gx[2:1]};
      end
    end
  end

  // Four-lane tail of the pass ahead
  assign pass_tail = pair_written == 2'b00 && (!read_valid || (read_group.index == 6'd0 && 3'(read_group.beat) + 3'd2 >= 3'(BEATS)));

  // State lookup, registered beside the bank read stage
  assign lookup_pair = read_pair;
  assign lookup_kind = {read_group.chroma, read_group.size, read_group.group_class[2:1]};

  // Bank read stage
  // While the read side is held, the banks read the address of this stage
  // again, so their output stays that of the beat held here.
  always_ff @(posedge clk) begin
    if (reset) begin
      beat_valid <= 1'b0;
    end else if (advance_front) begin
      beat_valid <= read_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (advance_front) begin
      beat_pair    <= read_pair;
      beat_bank    <= read_bank;
      beat_last    <= read_last;
      beat_enable  <= read_enable;
      beat_address <= read_address;
      beat_group   <= read_group;
    end
  end

  // The pair is free once the last beat of its pass has left this stage.
  assign pass_end = advance_front && beat_valid && beat_last;

  // Bank pins
  for (genvar m = 0; m < 4; m++) begin : g_bank
    logic write_here;
    logic read_here;

    assign write_here = write_valid && write_beat_pair == 1'(m / 2);
    assign read_here  = advance_front ? read_valid && read_pair == 1'(m / 2) && read_enable[m % 2]
                                      : beat_valid && beat_pair == 1'(m / 2) && beat_enable[m % 2];

    assign bank_enable[m]     = write_here || read_here;
    assign bank_write[m]      = write_here;
    assign bank_address[m]    = write_here ? write_address[m % 2] : advance_front ? read_address[m % 2] : beat_address[m % 2];
    assign bank_write_data[m] = write_data[m % 2];
  end

  // ==========================================================================
  // Metadata pipeline
  // ==========================================================================

  // Stage 0 sits beside the lane input register and the last stage beside
  // the lane result register.
  logic [META_STAGES-1:0] meta_valid;
  logic [META_STAGES-1:0] meta_clk;
  group_t                 meta [META_STAGES];
  group_t                 meta_input;

  always_comb begin
    meta_input       = beat_group;
    meta_input.state = lookup_state;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      meta_valid <= '0;
    end else if (advance_front) begin
      meta_valid <= {meta_valid[META_STAGES-2:0], beat_valid};
    end
  end

  for (genvar s = 0; s < META_STAGES; s++) begin : g_meta
    rdoq_clock_gate u_gate (
      .clk       (clk),
      .enable    (advance_front && (s == 0 ? beat_valid : meta_valid[s == 0 ? 0 : s - 1])),
      .test_mode (test_mode),
      .gated_clk (meta_clk[s])
    );

    group_t group;

    always_ff @(posedge meta_clk[s]) begin
      group <= s == 0 ? meta_input : meta[s == 0 ? 0 : s - 1];
    end

    assign meta[s] = group;
  end

  assign lane_valid   = meta_valid[META_STAGES-1];
  assign lane_beat    = meta[META_STAGES-1].beat;
  assign lane_swap    = meta[META_STAGES-1].swap;
  assign grp_index    = meta[META_STAGES-1].index;
  assign grp_size     = meta[META_STAGES-1].size;
  assign grp_chroma   = meta[META_STAGES-1].chroma;
  assign grp_class    = meta[META_STAGES-1].group_class;
  assign grp_state    = meta[META_STAGES-1].state;
  assign grp_tu_first = meta[META_STAGES-1].tu_first;
  assign grp_tu_last  = meta[META_STAGES-1].tu_last;

endmodule
