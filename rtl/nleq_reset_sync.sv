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

  // Both edges are synchronized, so the flops carry no reset
  always_ff @(posedge clk) begin
    stage1_n <= rst_n;
    stage2_n <= stage1_n;
  end

  // The early output leads the internal reset by one cycle
  assign rst_sync_n  = test_mode ? rst_n : stage2_n;
  assign rst_early_n = test_mode ? rst_n : stage1_n;

endmodule
