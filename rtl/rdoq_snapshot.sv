// ============================================================================
// rdoq_snapshot.sv : snapshot bank, write port and per-pair state words
// ============================================================================
module rdoq_snapshot
  import rdoq_pkg::*;
(
  input  logic        clk,
  input  logic        reset,
  input  logic        reset_early,

  // Snapshot write port
  input  logic        snap_valid,
  output logic        snap_ready,
  input  logic [7:0]  snap_addr,
  input  logic [63:0] snap_data,

  // TU start
  input  logic        start_handshake,
  input  logic        start_valid,
  input  logic        start_pair,
  input  logic [7:0]  start_snapshot,

  // State lookup
  input  logic        advance_front,
  input  logic        lookup_pair,
  input  logic [4:0]  lookup_kind,
  output logic [1:0]  lookup_state
);

  // ==========================================================================
  // Bank access
  // ==========================================================================

  // A TU-start read always takes the bank in the cycle after the first beat.
  // First beats are at least two cycles apart, so a held write goes in the
  // next cycle and lands before the read of any later TU, and no forwarding
  // path is needed. During a core reset the held write goes first, so a
  // write already taken is not lost.
  logic        pending_valid;
  logic [7:0]  pending_addr;
  logic [63:0] pending_data;
  logic        bank_read;
  logic        bank_write;
  logic        snap_taken;
  logic        pending_next;
  logic [63:0] bank_data;

  assign snap_taken   = snap_valid && snap_ready;
  assign bank_read    = start_valid && !reset;
  assign bank_write   = pending_valid && !bank_read;
  assign pending_next = snap_taken || (pending_valid && !bank_write);

  rdoq_sram_256x64 u_bank (
    .clk        (clk),
    .enable     (bank_read || bank_write),
    .write      (bank_write),
    .address    (bank_read ? start_snapshot : pending_addr),
    .write_data (pending_data),
    .read_data  (bank_data)
  );

  always_ff @(posedge clk) begin
    if (reset) begin
      pending_valid <= 1'b0;
    end else begin
      pending_valid <= pending_next;
    end
  end

  always_ff @(posedge clk) begin
    if (snap_taken) begin
      pending_addr <= snap_addr;
      pending_data <= snap_data;
    end
  end

  // Ready
  // Low for a cycle when the held write will meet the read of a first beat
  // taken in this cycle.
  always_ff @(posedge clk) begin
    if (reset_early || reset) begin
      snap_ready <= 1'b0;
    end else begin
      snap_ready <= !pending_next || !start_handshake;
    end
  end

  // ==========================================================================
  // Per-pair state words
  // ==========================================================================

  // The word of a TU is kept by its pair. The next TU of the same pair can
  // take its first beat only after the pass of this TU has left the bank
  // read stage, and every lookup of the pass is made ahead of that stage.
  logic       capture_valid;
  logic       capture_pair;
  logic [1:0][63:0] pair_word;

  always_ff @(posedge clk) begin
    if (reset) begin
      capture_valid <= 1'b0;
    end else begin
      capture_valid <= bank_read;
    end
  end

  always_ff @(posedge clk) begin
    capture_pair <= start_pair;
    if (capture_valid) begin
      pair_word[capture_pair] <= bank_data;
    end
  end

  // Field lookup
  always_ff @(posedge clk) begin
    if (advance_front) begin
      lookup_state <= pair_word[lookup_pair][2 * lookup_kind +: 2];
    end
  end

endmodule
