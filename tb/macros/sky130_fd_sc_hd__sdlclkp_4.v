// ============================================================================
// sky130_fd_sc_hd__sdlclkp_4.v
// Behavioral model of the scan clock gate cell
// ============================================================================

module sky130_fd_sc_hd__sdlclkp_4 (
  input  CLK,
  input  GATE,
  input  SCE,
  output GCLK
);

  reg enable_latch;

  // Latch open while the clock is low
  always @(CLK or GATE or SCE)
    if (!CLK)
      enable_latch = GATE | SCE;

  assign GCLK = CLK & enable_latch;

endmodule
