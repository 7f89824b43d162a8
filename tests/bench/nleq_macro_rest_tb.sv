// ============================================================================
// nleq_macro_rest_tb.sv
// Select rest monitor at the SRAM macro pins
// ============================================================================

`timescale 1ns / 1ps

// ============================================================================
// Monitor of one macro
// ============================================================================

module nleq_macro_rest_monitor #(
  parameter string BANK  = "g_burst_bank",
  parameter int    INDEX = 0
) (
  input  logic        clk,
  input  logic        rst_core_n,
  input  logic        test_active,
  input  longint      cycle,
  input  logic        clk0,
  input  logic        csb0,
  input  logic        clk1,
  input  logic        csb1,
  output logic        deselected0,
  output logic [31:0] junk
);

  logic    select0;
  logic    select1;
  logic    known0;
  logic    known1;
  longint  clk0_rises;
  longint  clk1_rises;
  realtime edge_time;

  longint  clk0_seen;
  longint  clk1_seen;
  logic    rose0;
  logic    rose1;
  logic    armed;
  logic    reported;
  logic    reset_open;
  logic    reset_deselect0;
  logic    reset_deselect1;

  initial begin
    clk0_rises      = 0;
    clk1_rises      = 0;
    clk0_seen       = 0;
    clk1_seen       = 0;
    known0          = 1'b0;
    known1          = 1'b0;
    armed           = 1'b0;
    reported        = 1'b0;
    reset_open      = 1'b0;
    reset_deselect0 = 1'b0;
    reset_deselect1 = 1'b0;
    junk            = 32'h9e37_79b9 ^ 32'(INDEX);
  end

  function automatic string macro_name();
    return $sformatf("%s[%0d].u_bank.u_macro", BANK, INDEX);
  endfunction

  // Xorshift, so that the bench's own random numbers are left alone
  function automatic logic [31:0] next_junk(logic [31:0] value);
    value ^= value << 13;
    value ^= value >> 17;
    value ^= value << 5;
    return value;
  endfunction

  // --------------------------------------------------------------------------
  // Selects latched at the pins
  // --------------------------------------------------------------------------

  // The state is unknown before the first core reset, and from test until
  // the port's next edge
  always @(posedge clk0 or posedge test_active) begin
    if (test_active) begin
      select0 <= 1'bx;
      known0  <= 1'b0;
    end else begin
      select0    <= !csb0;
      known0     <= armed;
      clk0_rises <= clk0_rises + 1;
      if (csb0 === 1'b1) junk <= next_junk(junk);
    end
  end

  always @(posedge clk1 or posedge test_active) begin
    if (test_active) begin
      select1 <= 1'bx;
      known1  <= 1'b0;
    end else begin
      select1    <= !csb1;
      known1     <= armed;
      clk1_rises <= clk1_rises + 1;
    end
  end

  assign deselected0 = known0 && select0 === 1'b0;

  always @(posedge clk) edge_time <= $realtime;

  // --------------------------------------------------------------------------
  // Checks
  // --------------------------------------------------------------------------

  // Everything is sampled on the falling edge of clk, when the gated clocks
  // and the select registers of the last rising edge have settled. An edge of
  // clk0 counts for the rising edge of clk just before.
  always @(negedge clk) begin
    rose0     = clk0_rises != clk0_seen;
    rose1     = clk1_rises != clk1_seen;
    clk0_seen = clk0_rises;
    clk1_seen = clk1_rises;
    if (rose0) reported = 1'b0;

    if (test_active) begin
      reset_open = 1'b0;
    end else begin

      // No rest with a select (rule 2)
      if (armed && !rose0 && !reported &&
          ((known0 && select0 !== 1'b0) || (known1 && select1 !== 1'b0))) begin
        $error("nleq_macro_rest: %s gets no edge at %0.3f ns, cycle %0d, and rests with a select latched (port 0 select %b, port 1 select %b)",
               macro_name(), edge_time, cycle, select0, select1);
        reported = 1'b1;
      end

      // Deselect edges in the core reset (rule 1)
      if (reset_open) begin
        if (rose0 && known0 && select0 === 1'b0) reset_deselect0 = 1'b1;
        if (rose1 && known1 && select1 === 1'b0) reset_deselect1 = 1'b1;
      end
      if (reset_open && rst_core_n === 1'b1) begin
        if (!reset_deselect0 || !reset_deselect1)
          $error("nleq_macro_rest: %s got no deselect edge on port%s during the core reset released at %0.3f ns, cycle %0d",
                 macro_name(), !reset_deselect0 && !reset_deselect1 ? "s 0 and 1" : !reset_deselect0 ? " 0" : " 1",
                 edge_time, cycle);
        reset_open = 1'b0;
      end
      if (!reset_open && rst_core_n === 1'b0) begin
        reset_open      = 1'b1;
        reset_deselect0 = 1'b0;
        reset_deselect1 = 1'b0;
        armed           = 1'b1;
      end
    end
  end

endmodule

// ============================================================================
// Read capture of one wrapper
// ============================================================================

// The wrapper's dout may change only on the edge after a read, since the
// capture register loads in that cycle alone and holds the word until the
// next read.
module nleq_capture_hold_monitor #(
  parameter string BANK  = "g_burst_bank",
  parameter int    INDEX = 0
) (
  input  logic        clk,
  input  logic        rst_core_n,
  input  logic        test_active,
  input  longint      cycle,
  input  logic        csb,
  input  logic        web,
  input  logic [31:0] dout
);

  logic        read_1;
  logic        read_2;
  logic        armed;
  logic [31:0] held;

  initial armed = 1'b0;

  always @(posedge clk) begin
    read_1 <= !csb && web;
    read_2 <= read_1;
  end

  always @(negedge clk) begin
    if (test_active) begin
      armed = 1'b0;
    end else begin
      if (armed && dout !== held && read_2 !== 1'b1)
        $error("nleq_macro_rest: %s[%0d].u_bank.dout changed at cycle %0d without a read in the cycle before",
               BANK, INDEX, cycle);
      if (rst_core_n === 1'b1) armed = 1'b1;
    end
    held = dout;
  end

endmodule

// ============================================================================
// Bench
// ============================================================================

module nleq_macro_rest_tb;

  nleq_tb u_bench ();

  // Shift and capture
  logic test_active;
  assign test_active = u_bench.dut.test_mode !== 1'b0 || u_bench.dut.scan_en !== 1'b0;

  // --------------------------------------------------------------------------
  // Monitors
  // --------------------------------------------------------------------------

  // After an edge that latched the deselect, the kit's macro switches its sense
  // amplifiers off and dout0 is no longer held. The model holds it, so it is
  // overwritten here on the falling edge. A later read drives it again.
  for (genvar b = 0; b < 2; b++) begin : g_burst_monitor
    logic        deselected0;
    logic [31:0] junk;

    nleq_macro_rest_monitor #(.BANK("g_burst_bank"), .INDEX(b)) u_monitor (
      .clk         (u_bench.dut.clk),
      .rst_core_n  (u_bench.dut.rst_core_n),
      .test_active (test_active),
      .cycle       (u_bench.cycle),
      .clk0        (u_bench.dut.g_burst_bank[b].u_bank.u_macro.clk0),
      .csb0        (u_bench.dut.g_burst_bank[b].u_bank.u_macro.csb0),
      .clk1        (u_bench.dut.g_burst_bank[b].u_bank.u_macro.clk1),
      .csb1        (u_bench.dut.g_burst_bank[b].u_bank.u_macro.csb1),
      .deselected0 (deselected0),
      .junk        (junk)
    );

    always @(negedge u_bench.dut.g_burst_bank[b].u_bank.u_macro.clk0)
      if (deselected0) u_bench.dut.g_burst_bank[b].u_bank.u_macro.dout0 <= junk;

    nleq_capture_hold_monitor #(.BANK("g_burst_bank"), .INDEX(b)) u_capture (
      .clk         (u_bench.dut.clk),
      .rst_core_n  (u_bench.dut.rst_core_n),
      .test_active (test_active),
      .cycle       (u_bench.cycle),
      .csb         (u_bench.dut.g_burst_bank[b].u_bank.csb),
      .web         (u_bench.dut.g_burst_bank[b].u_bank.web),
      .dout        (u_bench.dut.g_burst_bank[b].u_bank.dout)
    );
  end

  for (genvar b = 0; b < 6; b++) begin : g_kernel_monitor
    logic        deselected0;
    logic [31:0] junk;

    nleq_macro_rest_monitor #(.BANK("g_kernel_bank"), .INDEX(b)) u_monitor (
      .clk         (u_bench.dut.clk),
      .rst_core_n  (u_bench.dut.rst_core_n),
      .test_active (test_active),
      .cycle       (u_bench.cycle),
      .clk0        (u_bench.dut.g_kernel_bank[b].u_bank.u_macro.clk0),
      .csb0        (u_bench.dut.g_kernel_bank[b].u_bank.u_macro.csb0),
      .clk1        (u_bench.dut.g_kernel_bank[b].u_bank.u_macro.clk1),
      .csb1        (u_bench.dut.g_kernel_bank[b].u_bank.u_macro.csb1),
      .deselected0 (deselected0),
      .junk        (junk)
    );

    always @(negedge u_bench.dut.g_kernel_bank[b].u_bank.u_macro.clk0)
      if (deselected0) u_bench.dut.g_kernel_bank[b].u_bank.u_macro.dout0 <= junk;

    nleq_capture_hold_monitor #(.BANK("g_kernel_bank"), .INDEX(b)) u_capture (
      .clk         (u_bench.dut.clk),
      .rst_core_n  (u_bench.dut.rst_core_n),
      .test_active (test_active),
      .cycle       (u_bench.cycle),
      .csb         (u_bench.dut.g_kernel_bank[b].u_bank.csb),
      .web         (u_bench.dut.g_kernel_bank[b].u_bank.web),
      .dout        (u_bench.dut.g_kernel_bank[b].u_bank.dout)
    );
  end

endmodule
