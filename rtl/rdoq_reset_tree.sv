// ============================================================================
// rdoq_reset_tree.sv : reset synchronizer and tree of duplicated flops
// ============================================================================
module rdoq_reset_tree #(
  parameter int LEAVES = 1
) (
  input  logic              clk,
  input  logic              reset_n,
  output logic [LEAVES-1:0] reset_early,
  output logic [LEAVES-1:0] reset
);

  logic reset_synced_n;

  // Pin synchronizer
  rdoq_sync u_sync (
    .clk      (clk),
    .data_in  (reset_n),
    .data_out (reset_synced_n)
  );

  // Branch and leaf levels
  // One branch flop and one leaf flop per floorplan region. The keep
  // attribute stops synthesis from merging the copies back into one.
  for (genvar i = 0; i < LEAVES; i++) begin : g_region
    logic branch;
    logic leaf;

    (* keep *)
    always_ff @(posedge clk) begin
      branch <= !reset_synced_n;
      leaf   <= branch;
    end

    assign reset_early[i] = branch;
    assign reset[i]       = leaf;
  end

endmodule
