// ============================================================================
// nleq_sram_512x32.sv
// Burst bank wrapper with read capture register
// ============================================================================

module nleq_sram_512x32 (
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
  input  logic [8:0]  addr,
  input  logic [31:0] din,
  output logic [31:0] dout
);

  logic [31:0] macro_dout;
  logic [31:0] unused_dout;
  logic        scan_seen;
  logic        macro_csb;
  logic        read_pending;
  logic        selected;
  logic        port1_edges;
  logic        macro_clk;
  logic        port1_clk;
  logic        capture_clk;

  // Scan test seen
  // test_mode alone also bypasses the reset synchronizers with the block
  // running as in function, and the window then reads and writes the banks.
  // A scan test is told apart by its shift cycles: from the first one until
  // a core reset is clocked, this register holds 1, whatever the order in
  // which scan_en, test_mode and the resets leave the test. It is in no scan
  // chain, so that neither shift nor capture can clear it, and the core reset
  // that starts a bypass session or function clears its power-up value.
  always_ff @(posedge clk) begin
    scan_seen <= scan_en | (scan_seen & rst_n);
  end

  // Select at the macro pin
  // Every shift cycle, and every capture cycle after one, holds the macro
  // deselected whatever the scan flops hold, so that a scan test writes no
  // bank and every edge that the macro gets latches a deselect.
  assign macro_csb = csb | scan_en | scan_seen;

  // Port 0 clock
  // Port 0 is clocked in the cycles that select it and in the cycle after,
  // whose edge latches the deselect, so that no word line stays on while the
  // clock rests low. The core reset sets the select flag, which clocks the
  // macro in every reset cycle with both selects high. The flag follows the
  // select before the scan test hold, so that scan capture still reaches it.
  // The test enable stays low because the macro is in no scan chain.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      selected <= 1'b1;
    else
      selected <= ~csb;
  end

  nleq_clock_gate u_gate_macro (
    .clk         (clk),
    .enable      (~macro_csb | selected),
    .test_enable (1'b0),
    .gated_clk   (macro_clk)
  );

  // Port 1 clock
  // Port 1 is never selected: csb1 is tied high, so its clock is needed only
  // to latch that deselect once after power-up. It gets an edge in every
  // cycle of the core reset and in the first cycle after it, and none later.
  // The enable register is in no scan chain.
  // A clock pin tied low would leave the timing checks of the tied inputs
  // without a clock, so the pin keeps a gated clock of its own, which the
  // layout leaves out of the clock tree's balancing.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      port1_edges <= 1'b1;
    else
      port1_edges <= 1'b0;
  end

  nleq_clock_gate u_gate_port1 (
    .clk         (clk),
    .enable      (port1_edges),
    .test_enable (1'b0),
    .gated_clk   (port1_clk)
  );

  sky130_sram_2kbyte_1rw1r_32x512_8 u_macro (
`ifdef USE_POWER_PINS
    .vccd1  (vccd1),
    .vssd1  (vssd1),
`endif
    .clk0   (macro_clk),
    .csb0   (macro_csb),
    .web0   (web),
    .wmask0 (wmask),
    .addr0  (addr),
    .din0   (din),
    .dout0  (macro_dout),
    .clk1   (port1_clk),
    .csb1   (1'b1),
    .addr1  (9'd0),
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
