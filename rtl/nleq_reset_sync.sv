// ============================================================================
// nleq_reset_sync.sv
// Reset synchronizer with early warning and test bypass
// ============================================================================

module nleq_reset_sync (
  input  logic clk,
  input  logic rst_n,
  input  logic test_mode,
  output logic rst_sync_n,
  output logic rst_early_n
);

  logic stage1_n;
  logic stage2_n;
  logic stage3_n;

  // Both edges are synchronized, so the flops carry no reset. The early output
  // is taken after the second flop, because the first one may be metastable.
  always_ff @(posedge clk) begin
    stage1_n <= rst_n;
    stage2_n <= stage1_n;
    stage3_n <= stage2_n;
  end

  assign rst_early_n = test_mode ? rst_n : stage2_n;
  assign rst_sync_n  = test_mode ? rst_n : stage3_n;

endmodule
