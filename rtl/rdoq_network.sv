// ============================================================================
// rdoq_network.sv : thread buffers in scan order, pair reads
// ============================================================================
module rdoq_network
  import rdoq_pkg::*;
(
  input  logic                                    clk,
  input  logic                                    reset,
  input  logic                                    test_mode,
  input  logic                                    advance_network,

  // Lane beat bus
  input  logic                                    lane_valid,
  input  logic [LANES-1:0][RESULT_BITS-1:0]       lane_result,
  input  logic [1:0]                              lane_beat,
  input  logic                                    lane_swap,
  input  logic [5:0]                              grp_index,
  input  logic [1:0]                              grp_size,
  input  logic                                    grp_chroma,
  input  logic [2:0]                              grp_class,
  input  logic [1:0]                              grp_state,
  input  logic                                    grp_tu_first,
  input  logic                                    grp_tu_last,

  // Rate word requests
  output logic [1:0]                              rate_request,
  output logic [5:0]                              rate_group_address,

  // First-stage pair reads
  output logic [1:0]                              read_a_valid,
  output logic [1:0]                              read_a_first,
  output logic [1:0]                              read_a_thread,
  output logic [1:0][1:0]                         read_a_step,
  output logic [1:0][1:0][RESULT_BITS-1:0]        read_a_data,
  output logic [1:0][1:0]                         read_a_state,
  output logic [1:0][5:0]                         read_a_index,
  output logic [1:0]                              read_a_tu_first,
  output logic [1:0]                              read_a_tu_last,

  // Second-stage pair reads
  output logic [1:0]                              read_b_valid,
  output logic [1:0]                              read_b_thread,
  output logic [1:0][1:0]                         read_b_step,
  output logic [1:0][1:0][RESULT_BITS-1:0]        read_b_data
);

  localparam int BEATS      = 16 / LANES;
  localparam int START_BEAT = (LANES == 8) ? 0 : 1;
  localparam int META_BITS  = 10;

  // In-group scan position of column x, row y, at index 4 * y + x
  localparam logic [63:0] SCAN_POSITION = {
    4'd15, 4'd14, 4'd10, 4'd9,
    4'd13, 4'd11, 4'd8,  4'd3,
    4'd12, 4'd7,  4'd4,  4'd2,
    4'd6,  4'd5,  4'd1,  4'd0
  };

  // ==========================================================================
  // Thread turn and phase
  // ==========================================================================

  // Buffer b belongs to engine b[0], thread b[1], so groups go to the
  // engines in turn and to the threads of each engine in turn.
  logic [1:0] turn;
  logic       phase;
  logic       take;
  logic       take_last;

  assign take      = lane_valid & advance_network;
  assign take_last = take & (lane_beat == 2'(BEATS - 1));

  always_ff @(posedge clk) begin
    if (reset) begin
      turn  <= '0;
      phase <= 1'b0;
    end else if (advance_network) begin
      phase <= ~phase;
      if (take_last) begin
        turn <= turn + 2'd1;
      end
    end
  end

  // ==========================================================================
  // Write side: lane-half swap and scan slots
  // ==========================================================================

  logic [3:0][RESULT_BITS-1:0] row_even;
  logic [3:0][RESULT_BITS-1:0] row_odd;
  logic [15:0][RESULT_BITS-1:0] slot_data;

  for (genvar x = 0; x < 4; x++) begin : g_swap
    if (LANES == 8) begin : g_eight
      assign row_even[x] = lane_swap ? lane_result[4 + x] : lane_result[x];
      assign row_odd[x]  = lane_swap ? lane_result[x]     : lane_result[4 + x];
    end else begin : g_four
      assign row_even[x] = lane_result[x];
      assign row_odd[x]  = lane_result[x];
    end
  end

  for (genvar y = 0; y < 4; y++) begin : g_slot_row
    for (genvar x = 0; x < 4; x++) begin : g_slot_column
      localparam int POSITION = SCAN_POSITION[4 * (4 * y + x) +: 4];
      assign slot_data[POSITION] = (y % 2 == 0) ? row_even[x] : row_odd[x];
    end
  end

  // Beat that carries each slot
  function automatic int slot_beat(input int position);
    int beat;
    beat = 0;
    for (int y = 0; y < 4; y++) begin
      for (int x = 0; x < 4; x++) begin
        if (SCAN_POSITION[4 * (4 * y + x) +: 4] == 4'(position)) begin
          beat = (LANES == 8) ? ((y >= 2) ? 0 : 1) : (3 - y);
        end
      end
    end
    return beat;
  endfunction

  // ==========================================================================
  // Thread buffers
  // ==========================================================================

  logic [3:0][15:0][RESULT_BITS-1:0] buffer;
  logic [3:0][META_BITS-1:0]         meta;

  for (genvar b = 0; b < 4; b++) begin : g_buffer
    for (genvar beat = 0; beat < BEATS; beat++) begin : g_beat
      logic write_enable;
      logic gated_clk;

      assign write_enable = take & (turn == 2'(b)) & (lane_beat == 2'(beat));

      rdoq_clock_gate u_gate (
        .clk       (clk),
        .enable    (write_enable),
        .test_mode (test_mode),
        .gated_clk (gated_clk)
      );

      for (genvar position = 0; position < 16; position++) begin : g_position
        if (slot_beat(position) == beat) begin : g_written
          logic [RESULT_BITS-1:0] value;

          always_ff @(posedge gated_clk) begin
            value <= slot_data[position];
          end

          assign buffer[b][position] = value;
        end
      end

      if (beat == 0) begin : g_meta
        logic [META_BITS-1:0] value;

        always_ff @(posedge gated_clk) begin
          value <= {grp_state, grp_index, grp_tu_first, grp_tu_last};
        end

        assign meta[b] = value;
      end
    end
  end

  // ==========================================================================
  // Read schedule
  // ==========================================================================

  // A thread reads its first pair in the first cycle of its phase after the
  // start beat has landed and its previous group has read its last pair,
  // then one pair per cycle for eight cycles.
  logic [3:0]      queued;
  logic [3:0]      active;
  logic [3:0]      second_half;
  logic [3:0][1:0] step;
  logic            start;

  assign start = take & (lane_beat == 2'(START_BEAT));

  logic [1:0] a_buffer [2];
  logic [1:0] b_buffer [2];
  logic [3:0] read_a;
  logic [3:0] read_b;

  for (genvar e = 0; e < 2; e++) begin : g_select
    assign a_buffer[e] = {phase, 1'(e)};
    assign b_buffer[e] = {~phase, 1'(e)};
  end

  for (genvar b = 0; b < 4; b++) begin : g_read_flag
    assign read_a[b] = (b / 2 == int'(phase)) & (active[b] ? ~second_half[b] : queued[b]);
    assign read_b[b] = (b / 2 != int'(phase)) & active[b] & second_half[b];
  end

  for (genvar b = 0; b < 4; b++) begin : g_schedule
    always_ff @(posedge clk) begin
      if (reset) begin
        queued[b]      <= 1'b0;
        active[b]      <= 1'b0;
        second_half[b] <= 1'b0;
        step[b]        <= '0;
      end else if (advance_network) begin
        if (read_a[b]) begin
          active[b]      <= 1'b1;
          queued[b]      <= 1'b0;
          second_half[b] <= 1'b1;
        end
        if (read_b[b]) begin
          second_half[b] <= 1'b0;
          step[b]        <= step[b] + 2'd1;
          if (step[b] == 2'd3) begin
            active[b] <= 1'b0;
          end
        end
        if (start & (turn == 2'(b))) begin
          queued[b] <= 1'b1;
        end
      end
    end
  end

  // ==========================================================================
  // Pair reads
  // ==========================================================================

  for (genvar e = 0; e < 2; e++) begin : g_read
    logic [1:0] a_step;
    logic [1:0] b_step;
    logic [3:0] a_high;
    logic [3:0] b_high;

    assign a_step = step[a_buffer[e]];
    assign b_step = step[b_buffer[e]];
    assign a_high = 4'd15 - {a_step, 2'b00};
    assign b_high = 4'd13 - {b_step, 2'b00};

    assign read_a_valid[e]    = read_a[a_buffer[e]];
    assign read_a_first[e]    = (a_step == 2'd0);
    assign read_a_thread[e]   = phase;
    assign read_a_step[e]     = a_step;
    assign read_a_data[e][0]  = buffer[a_buffer[e]][a_high];
    assign read_a_data[e][1]  = buffer[a_buffer[e]][a_high - 4'd1];
    assign read_a_state[e]    = meta[a_buffer[e]][9:8];
    assign read_a_index[e]    = meta[a_buffer[e]][7:2];
    assign read_a_tu_first[e] = meta[a_buffer[e]][1];
    assign read_a_tu_last[e]  = meta[a_buffer[e]][0];

    assign read_b_valid[e]    = read_b[b_buffer[e]];
    assign read_b_thread[e]   = ~phase;
    assign read_b_step[e]     = b_step;
    assign read_b_data[e][0]  = buffer[b_buffer[e]][b_high];
    assign read_b_data[e][1]  = buffer[b_buffer[e]][b_high - 4'd1];

    // Rate word of a new group, read on its first beat
    assign rate_request[e] = take & (lane_beat == 2'd0) & (turn[0] == 1'(e));
  end

  assign rate_group_address = {grp_size, grp_chroma, grp_class};

  // ==========================================================================
  // Slot overwrite check
  // ==========================================================================

  // A slot holds a group from its write until the read of its pair. Every
  // write must find the slot read, and every read must find it written.
  logic [3:0][15:0] unread;
  logic [3:0][15:0] slot_read;
  logic [3:0][15:0] slot_written;

  always_comb begin
    slot_read    = '0;
    slot_written = '0;
    for (int b = 0; b < 4; b++) begin
      for (int position = 0; position < 16; position++) begin
        if (take & (turn == 2'(b)) & (lane_beat == 2'(slot_beat(position)))) begin
          slot_written[b][position] = 1'b1;
        end
      end
      if (read_a[b]) begin
        slot_read[b][15 - 4 * step[b]] = 1'b1;
        slot_read[b][14 - 4 * step[b]] = 1'b1;
      end
      if (read_b[b]) begin
        slot_read[b][13 - 4 * step[b]] = 1'b1;
        slot_read[b][12 - 4 * step[b]] = 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      unread <= '0;
    end else if (advance_network) begin
      assert (!start || !queued[turn])
        else $error("thread buffer %0d queued twice", turn);
      for (int b = 0; b < 4; b++) begin
        for (int position = 0; position < 16; position++) begin
          assert (!slot_written[b][position] || !unread[b][position] || slot_read[b][position])
            else $error("thread buffer %0d slot %0d overwritten before its read", b, position);
          assert (!slot_read[b][position] || unread[b][position])
            else $error("thread buffer %0d slot %0d read before its write", b, position);
          if (slot_written[b][position]) begin
            unread[b][position] <= 1'b1;
          end else if (slot_read[b][position]) begin
            unread[b][position] <= 1'b0;
          end
        end
      end
    end
  end

endmodule
