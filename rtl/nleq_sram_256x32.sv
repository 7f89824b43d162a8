// ============================================================================
// nleq_sram_256x32.sv
// Kernel bank wrapper with read capture register
// ============================================================================

module nleq_sram_256x32 (
`ifdef USE_POWER_PINS
  inout  wire         vccd1,
  inout  wire         vssd1,
`endif
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        csb,
  input  logic        web,
  input  logic [3:0]  wmask,
  input  logic [7:0]  addr,
  input  logic [31:0] din,
  output logic [31:0] dout
);

  logic [31:0] macro_dout;
  logic [31:0] unused_dout;
  logic        read_pending;
  logic        selected;
  logic        macro_clk;
  logic        capture_clk;

  // Macro clock
  // Port 0 is clocked in the cycles that select it and in the cycle after,
  // whose edge latches the deselect, so that no word line stays on while the
  // clock rests low. The core reset sets the select flag, which clocks the
  // macro in every reset cycle with both selects high. The test enable stays
  // low because the macro is in no scan chain. Port 1 is unused, and its
  // clock follows port 0's, since a clock pin tied low would leave the timing
  // checks of its tied inputs without a clock.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      selected <= 1'b1;
    else
      selected <= ~csb;
  end

  nleq_clock_gate u_gate_macro (
    .clk         (clk),
    .enable      (~csb | selected),
    .test_enable (1'b0),
    .gated_clk   (macro_clk)
  );

  sky130_sram_1kbyte_1rw1r_32x256_8 u_macro (
`ifdef USE_POWER_PINS
    .vccd1  (vccd1),
    .vssd1  (vssd1),
`endif
    .clk0   (macro_clk),
    .csb0   (csb),
    .web0   (web),
    .wmask0 (wmask),
    .addr0  (addr),
    .din0   (din),
    .dout0  (macro_dout),
    .clk1   (macro_clk),
    .csb1   (1'b1),
    .addr1  (8'd0),
    .dout1  (unused_dout)
  );

  // Read capture
  // The macro drives dout0 after the falling edge, so the word is taken on
  // the next rising edge and held until the next read.
  always_ff @(posedge clk) begin
    read_pending <= ~csb & web;
  end

  nleq_clock_gate u_gate_capture (
    .clk         (clk),
    .enable      (read_pending),
    .test_enable (scan_en),
    .gated_clk   (capture_clk)
  );

  always_ff @(posedge capture_clk) begin
    dout <= macro_dout;
  end

endmodule
