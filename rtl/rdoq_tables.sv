// ============================================================================
// rdoq_tables.sv : scale tables, per-pair operands and lane fan-out
// ============================================================================
module rdoq_tables
  import rdoq_pkg::*;
(
  input  logic                   clk,
  input  logic                   reset,
  input  logic                   test_mode,

  // Register access
  input  logic                   write_scale,
  input  logic                   write_dequant,
  input  logic [6:0]             access_index,
  input  logic [20:0]            write_data,
  input  logic                   read_request,
  output logic                   read_valid,
  output logic [36:0]            read_data,

  // TU start
  input  logic                   start_valid,
  input  logic                   start_pair,
  input  logic [6:0]             start_qp,
  input  logic [1:0]             start_size,

  // Read pipeline
  input  logic                   advance_front,
  input  logic [LANES-1:0]       advance_lane,
  input  logic                   beat_valid,
  input  logic                   beat_pair,

  // Lane operands
  output logic [LANES-1:0][15:0] lane_scale,
  output logic [LANES-1:0][1:0]  lane_size,
  output logic [LANES-1:0][15:0] lane_dequant,
  output logic [LANES-1:0][5:0]  lane_dequant_shift
);

  localparam int ENTRIES = 80;

  // ==========================================================================
  // SCALE and DEQUANT registers
  // ==========================================================================

  logic [15:0] scale_table   [ENTRIES];
  logic [20:0] dequant_table [ENTRIES];

  for (genvar i = 0; i < ENTRIES; i++) begin : g_entry
    logic        scale_clk;
    logic        dequant_clk;
    logic [15:0] scale;
    logic [20:0] dequant;

    rdoq_clock_gate u_scale_gate (
      .clk       (clk),
      .enable    (write_scale && access_index == 7'(i)),
      .test_mode (test_mode),
      .gated_clk (scale_clk)
    );

    rdoq_clock_gate u_dequant_gate (
      .clk       (clk),
      .enable    (write_dequant && access_index == 7'(i)),
      .test_mode (test_mode),
      .gated_clk (dequant_clk)
    );

    always_ff @(posedge scale_clk) begin
      scale <= write_data[15:0];
    end

    always_ff @(posedge dequant_clk) begin
      dequant <= write_data;
    end

    assign scale_table[i]   = scale;
    assign dequant_table[i] = dequant;
  end

  // ==========================================================================
  // Shared lookup
  // ==========================================================================

  // A TU start takes the lookup ahead of a register read. Starts are at
  // least two cycles apart, so a waiting read is served in the next cycle.
  logic        lookup_start;
  logic        lookup_read;
  logic        lookup_pair;
  logic [1:0]  lookup_size;
  logic [6:0]  lookup_index;
  logic        lookup_hit;
  logic        latch_valid;
  logic        latch_pair;
  logic [1:0]  latch_size;
  logic [36:0] lookup_data;

  always_ff @(posedge clk) begin
    if (reset) begin
      lookup_start <= 1'b0;
      lookup_read  <= 1'b0;
      latch_valid  <= 1'b0;
      read_valid   <= 1'b0;
    end else begin
      lookup_start <= start_valid;
      lookup_read  <= !start_valid && read_request && !lookup_read && !read_valid;
      latch_valid  <= lookup_start;
      read_valid   <= lookup_read;
    end
  end

  always_ff @(posedge clk) begin
    if (start_valid) begin
      lookup_index <= start_qp > 7'd79 ? 7'd79 : start_qp;
      lookup_pair  <= start_pair;
      lookup_size  <= start_size;
    end else begin
      lookup_index <= access_index;
    end
    latch_pair  <= lookup_pair;
    latch_size  <= lookup_size;
    lookup_data <= lookup_hit ? {dequant_table[lookup_index], scale_table[lookup_index]} : 37'd0;
  end

  assign lookup_hit = lookup_index < 7'(ENTRIES);
  assign read_data  = lookup_data;

  // ==========================================================================
  // Per-pair operands
  // ==========================================================================

  // Each pair keeps the operands of its TU from the first beat until the
  // pass has left the bank read stage, since the lanes take them there.
  logic [1:0]       pair_clk;
  logic [1:0][15:0] pair_scale;
  logic [1:0][1:0]  pair_size;
  logic [1:0][15:0] pair_dequant;
  logic [1:0][5:0]  pair_dequant_shift;

  for (genvar p = 0; p < 2; p++) begin : g_pair
    rdoq_clock_gate u_gate (
      .clk       (clk),
      .enable    (latch_valid && latch_pair == 1'(p)),
      .test_mode (test_mode),
      .gated_clk (pair_clk[p])
    );

    logic [15:0] scale;
    logic [1:0]  size;
    logic [15:0] dequant;
    logic [5:0]  dequant_shift;

    always_ff @(posedge pair_clk[p]) begin
      scale         <= lookup_data[15:0];
      size          <= latch_size;
      dequant       <= lookup_data[31:16];
      dequant_shift <= 6'(lookup_data[36:32]) + 6'(latch_size);
    end

    assign pair_scale[p]         = scale;
    assign pair_size[p]          = size;
    assign pair_dequant[p]       = dequant;
    assign pair_dequant_shift[p] = dequant_shift;
  end

  // ==========================================================================
  // Operand fan-out
  // ==========================================================================

  // Operands are chosen once, as a beat enters the lane input register, and
  // then travel beside it. Each lane copy is loaded as the beat enters the
  // lane stage that uses it.
  logic        valid_x;
  logic        valid_1;
  logic        valid_2;
  logic [2:0]  stage_clk;
  logic [15:0] scale_x;
  logic [1:0]  size_x;
  logic [15:0] dequant_x;
  logic [5:0]  dequant_shift_x;
  logic [1:0]  size_1;
  logic [15:0] dequant_1;
  logic [5:0]  dequant_shift_1;
  logic [15:0] dequant_2;
  logic [5:0]  dequant_shift_2;

  always_ff @(posedge clk) begin
    if (reset) begin
      valid_x <= 1'b0;
      valid_1 <= 1'b0;
      valid_2 <= 1'b0;
    end else if (advance_front) begin
      valid_x <= beat_valid;
      valid_1 <= valid_x;
      valid_2 <= valid_1;
    end
  end

  rdoq_clock_gate u_stage_x_gate (
    .clk       (clk),
    .enable    (advance_front && beat_valid),
    .test_mode (test_mode),
    .gated_clk (stage_clk[0])
  );

  rdoq_clock_gate u_stage_1_gate (
    .clk       (clk),
    .enable    (advance_front && valid_x),
    .test_mode (test_mode),
    .gated_clk (stage_clk[1])
  );

  rdoq_clock_gate u_stage_2_gate (
    .clk       (clk),
    .enable    (advance_front && valid_1),
    .test_mode (test_mode),
    .gated_clk (stage_clk[2])
  );

  always_ff @(posedge stage_clk[0]) begin
    scale_x         <= pair_scale[beat_pair];
    size_x          <= pair_size[beat_pair];
    dequant_x       <= pair_dequant[beat_pair];
    dequant_shift_x <= pair_dequant_shift[beat_pair];
  end

  always_ff @(posedge stage_clk[1]) begin
    size_1          <= size_x;
    dequant_1       <= dequant_x;
    dequant_shift_1 <= dequant_shift_x;
  end

  always_ff @(posedge stage_clk[2]) begin
    dequant_2       <= dequant_1;
    dequant_shift_2 <= dequant_shift_1;
  end

  // Lane copies
  for (genvar i = 0; i < LANES; i++) begin : g_lane
    logic [2:0] lane_clk;

    rdoq_clock_gate u_scale_gate (
      .clk       (clk),
      .enable    (advance_lane[i] && valid_x),
      .test_mode (test_mode),
      .gated_clk (lane_clk[0])
    );

    rdoq_clock_gate u_size_gate (
      .clk       (clk),
      .enable    (advance_lane[i] && valid_1),
      .test_mode (test_mode),
      .gated_clk (lane_clk[1])
    );

    rdoq_clock_gate u_dequant_gate (
      .clk       (clk),
      .enable    (advance_lane[i] && valid_2),
      .test_mode (test_mode),
      .gated_clk (lane_clk[2])
    );

    logic [15:0] scale;
    logic [1:0]  size;
    logic [15:0] dequant;
    logic [5:0]  dequant_shift;

    always_ff @(posedge lane_clk[0]) begin
      scale <= scale_x;
    end

    always_ff @(posedge lane_clk[1]) begin
      size <= size_1;
    end

    always_ff @(posedge lane_clk[2]) begin
      dequant       <= dequant_2;
      dequant_shift <= dequant_shift_2;
    end

    assign lane_scale[i]         = scale;
    assign lane_size[i]          = size;
    assign lane_dequant[i]       = dequant;
    assign lane_dequant_shift[i] = dequant_shift;
  end

endmodule
