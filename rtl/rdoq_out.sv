// ============================================================================
// rdoq_out.sv : skid FIFO, level port and stall tree
// ============================================================================
module rdoq_out
  import rdoq_pkg::*;
(
  input  logic                              clk,
  input  logic                              reset,
  input  logic                              reset_early,
  input  logic                              test_mode,

  // Level port
  output logic                              lvl_valid,
  input  logic                              lvl_ready,
  output logic [8*LEVEL_BITS-1:0]           lvl_data,
  output logic                              lvl_group_end,
  output logic                              lvl_group_coded,
  output logic                              lvl_tu_end,
  output logic                              lvl_tu_coded,
  output logic [9:0]                        lvl_last_pos,
  output logic [COST_BITS-1:0]              lvl_cost,

  // Groups and TU results from the settle unit
  input  logic                              group_write,
  input  logic [15:0][LEVEL_BITS-1:0]       group_levels,
  input  logic                              group_coded,
  input  logic                              group_tu_end,
  input  logic                              result_write,
  input  logic                              result_coded,
  input  logic [9:0]                        result_last_pos,
  input  logic [COST_BITS-1:0]              result_cost,

  // Stall tree leaves
  output logic                              advance_front,
  output logic [LANES-1:0]                  advance_lane,
  output logic                              advance_network,
  output logic [1:0]                        advance_engine,
  output logic                              advance_settle
);

  // The read side runs in the cycles in which lvl_ready was high three
  // cycles before. Groups reach the FIFO at most one per cycle and at most
  // two in any three cycles, and the port drains one beat per cycle, so the
  // backlog stays within four groups.
  localparam int DEPTH       = 4;
  localparam int INDEX_BITS  = $clog2(DEPTH);
  localparam int TREE_COPIES = 3;

  // ==========================================================================
  // Stall tree
  // ==========================================================================

  logic                   ready_registered;
  logic [TREE_COPIES-1:0] ready_tree;

  always_ff @(posedge clk) begin
    ready_registered <= lvl_ready;
    ready_tree       <= {TREE_COPIES{ready_registered}};
  end

  // West lanes, center, east lanes
  always_ff @(posedge clk) begin
    for (int lane = 0; lane < LANES; lane++) begin
      advance_lane[lane] <= (lane < LANES / 2) ? ready_tree[0] : ready_tree[2];
    end
    advance_front     <= ready_tree[1];
    advance_network   <= ready_tree[1];
    advance_engine[0] <= ready_tree[1];
    advance_engine[1] <= ready_tree[1];
    advance_settle    <= ready_tree[1];
  end

  // ==========================================================================
  // Group entries
  // ==========================================================================

  logic [DEPTH-1:0][15:0][LEVEL_BITS-1:0] entry_levels;
  logic [DEPTH-1:0]                       entry_coded;
  logic [DEPTH-1:0]                       entry_tu_end;
  logic [DEPTH-1:0]                       entry_tu_coded;
  logic [DEPTH-1:0][9:0]                  entry_last_pos;
  logic [DEPTH-1:0][COST_BITS-1:0]        entry_cost;
  logic [DEPTH-1:0]                       entry_full;
  logic [DEPTH-1:0]                       entry_complete;

  logic [INDEX_BITS-1:0]                  write_index;
  logic [INDEX_BITS-1:0]                  result_index;
  logic [INDEX_BITS-1:0]                  read_index;
  logic                                   read_second;

  for (genvar entry = 0; entry < DEPTH; entry++) begin : g_entry
    logic group_clk;
    logic result_clk;

    rdoq_clock_gate u_group_gate (
      .clk       (clk),
      .enable    (group_write & (write_index == INDEX_BITS'(entry))),
      .test_mode (test_mode),
      .gated_clk (group_clk)
    );

    rdoq_clock_gate u_result_gate (
      .clk       (clk),
      .enable    (result_write & (result_index == INDEX_BITS'(entry))),
      .test_mode (test_mode),
      .gated_clk (result_clk)
    );

    logic [15:0][LEVEL_BITS-1:0] levels;
    logic                        coded;
    logic                        tu_end;
    logic                        tu_coded;
    logic [9:0]                  last_pos;
    logic [COST_BITS-1:0]        cost;

    always_ff @(posedge group_clk) begin
      levels <= group_levels;
      coded  <= group_coded;
      tu_end <= group_tu_end;
    end

    always_ff @(posedge result_clk) begin
      tu_coded <= result_coded;
      last_pos <= result_last_pos;
      cost     <= result_cost;
    end

    assign entry_levels[entry]   = levels;
    assign entry_coded[entry]    = coded;
    assign entry_tu_end[entry]   = tu_end;
    assign entry_tu_coded[entry] = tu_coded;
    assign entry_last_pos[entry] = last_pos;
    assign entry_cost[entry]     = cost;
  end

  // ==========================================================================
  // Entry state
  // ==========================================================================

  // The TU result arrives one cycle after its last group, for the entry
  // written last.
  logic take_beat;
  logic beat_ready;
  logic release_entry;

  assign beat_ready    = entry_full[read_index] & (~read_second | entry_complete[read_index]);
  assign take_beat     = beat_ready & (~lvl_valid | lvl_ready);
  assign release_entry = take_beat & read_second;

  always_ff @(posedge clk) begin
    if (reset) begin
      entry_full     <= '0;
      entry_complete <= '0;
      write_index    <= '0;
      result_index   <= '0;
      read_index     <= '0;
      read_second    <= 1'b0;
    end else begin
      if (release_entry) begin
        entry_full[read_index] <= 1'b0;
        read_index             <= read_index + INDEX_BITS'(1);
      end
      if (take_beat) begin
        read_second <= ~read_second;
      end
      if (group_write) begin
        entry_full[write_index]     <= 1'b1;
        entry_complete[write_index] <= ~group_tu_end;
        result_index                <= write_index;
        write_index                 <= write_index + INDEX_BITS'(1);
      end
      if (result_write) begin
        entry_complete[result_index] <= 1'b1;
      end
    end
  end

  // ==========================================================================
  // Output register
  // ==========================================================================

  logic last_beat;

  assign last_beat = read_second & entry_tu_end[read_index];

  always_ff @(posedge clk) begin
    if (reset_early || reset) begin
      lvl_valid       <= 1'b0;
      lvl_group_end   <= 1'b0;
      lvl_group_coded <= 1'b0;
      lvl_tu_end      <= 1'b0;
      lvl_tu_coded    <= 1'b0;
      lvl_last_pos    <= '0;
      lvl_cost        <= '0;
    end else if (take_beat) begin
      lvl_valid       <= 1'b1;
      lvl_group_end   <= read_second;
      lvl_group_coded <= read_second & entry_coded[read_index];
      lvl_tu_end      <= last_beat;
      lvl_tu_coded    <= last_beat & entry_tu_coded[read_index];
      lvl_last_pos    <= last_beat ? entry_last_pos[read_index] : '0;
      lvl_cost        <= last_beat ? entry_cost[read_index] : '0;
    end else if (lvl_ready) begin
      lvl_valid       <= 1'b0;
    end
  end

  // Positions 8 to 15 on the first beat, 0 to 7 on the second
  always_ff @(posedge clk) begin
    if (take_beat) begin
      lvl_data <= read_second ? entry_levels[read_index][7:0] : entry_levels[read_index][15:8];
    end
  end

  // ==========================================================================
  // Overflow check
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (!reset && group_write) begin
      assert (!entry_full[write_index] || (release_entry && read_index == write_index))
        else $error("skid FIFO overflow");
    end
  end

endmodule
