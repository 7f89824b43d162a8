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

  sky130_sram_1kbyte_1rw1r_32x256_8 u_macro (
`ifdef USE_POWER_PINS
    .vccd1  (vccd1),
    .vssd1  (vssd1),
`endif
    .clk0   (clk),
    .csb0   (csb),
    .web0   (web),
    .wmask0 (wmask),
    .addr0  (addr),
    .din0   (din),
    .dout0  (macro_dout),
    .clk1   (clk),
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

  always_ff @(posedge clk) begin
    if (read_pending)
      dout <= macro_dout;
  end

endmodule
