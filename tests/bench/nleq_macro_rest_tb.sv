// ============================================================================
// nleq_macro_rest_tb.sv
// Select rest monitors at the SRAM macro pins
// ============================================================================

`timescale 1ns / 1ps

// ============================================================================
// Totals of the scan run
// ============================================================================

package nleq_macro_rest_pkg;

  // Kernel banks, from the design's define as in the top level
`ifdef NLEQ_CUBIC_TERMS
  localparam int KERNEL_BANKS = (`NLEQ_CUBIC_TERMS + 6) / 2;
`else
  localparam int KERNEL_BANKS = 6;
`endif
  localparam int MACROS = 2 + KERNEL_BANKS;

  int monitors   = 0;
  int violations = 0;
  bit finished   = 1'b0;

  // Selects that reached each macro's pins in function, burst banks first
  int pin_selects [MACROS];

endpackage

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
  logic    port1_armed;
  logic    port1_due;
  logic    reset_before;
  logic    reset_before_last;
  int      port1_shown;

  initial begin
    clk0_rises        = 0;
    clk1_rises        = 0;
    clk0_seen         = 0;
    clk1_seen         = 0;
    known0            = 1'b0;
    known1            = 1'b0;
    armed             = 1'b0;
    reported          = 1'b0;
    reset_open        = 1'b0;
    reset_deselect0   = 1'b0;
    reset_deselect1   = 1'b0;
    port1_armed       = 1'b0;
    reset_before      = 1'b0;
    reset_before_last = 1'b0;
    port1_shown       = 0;
    junk              = 32'h9e37_79b9 ^ 32'(INDEX);
  end

  function automatic string macro_name();
    return $sformatf("%s[%0d].u_bank.u_macro", BANK, INDEX);
  endfunction

  // Every port 1 violation fails the run, but only the first few are shown
  function automatic void port1_violation(string what, string where);
    nleq_macro_rest_pkg::violations++;
    port1_shown++;
    if (port1_shown <= 3)
      $error("nleq_macro_rest: %s %s at %0.3f ns, cycle %0d%s%s", macro_name(), what, edge_time, cycle,
             where == "" ? "" : ", ", where);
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
      reset_open        = 1'b0;
      port1_armed       = 1'b0;
      reset_before      = 1'b0;
      reset_before_last = 1'b0;
    end else begin

      // No rest with a select (rule 2)
      if (armed && !rose0 && !reported &&
          ((known0 && select0 !== 1'b0) || (known1 && select1 !== 1'b0))) begin
        $error("nleq_macro_rest: %s gets no edge at %0.3f ns, cycle %0d, and rests with a select latched (port 0 select %b, port 1 select %b)",
               macro_name(), edge_time, cycle, select0, select1);
        nleq_macro_rest_pkg::violations++;
        reported = 1'b1;
      end

      // Deselect edges in the core reset (rule 1)
      if (reset_open) begin
        if (rose0 && known0 && select0 === 1'b0) reset_deselect0 = 1'b1;
        if (rose1 && known1 && select1 === 1'b0) reset_deselect1 = 1'b1;
      end
      if (reset_open && rst_core_n === 1'b1) begin
        if (!reset_deselect0 || !reset_deselect1) begin
          $error("nleq_macro_rest: %s got no deselect edge on port%s during the core reset released at %0.3f ns, cycle %0d",
                 macro_name(), !reset_deselect0 && !reset_deselect1 ? "s 0 and 1" : !reset_deselect0 ? " 0" : " 1",
                 edge_time, cycle);
          nleq_macro_rest_pkg::violations++;
        end
        reset_open = 1'b0;
      end
      if (!reset_open && rst_core_n === 1'b0) begin
        reset_open      = 1'b1;
        reset_deselect0 = 1'b0;
        reset_deselect1 = 1'b0;
        armed           = 1'b1;
      end

      // Port 1 edges
      // The core reset asserts and deasserts on rising edges of clk, so an
      // edge of this cycle is due when the reset was seen on either of the
      // two falling edges before: every reset cycle and the first one after.
      if (port1_armed) begin
        port1_due = reset_before || reset_before_last;
        if (port1_due && !rose1)
          port1_violation("gets no port 1 edge", "in the core reset or the cycle after it");
        if (!port1_due && rose1)
          port1_violation("gets a port 1 edge", "outside the core reset and the cycle after it");
        if (rose1 && select1 !== 1'b0)
          port1_violation($sformatf("latches a port 1 select %b", select1), "");
      end
      reset_before_last = reset_before;
      reset_before      = rst_core_n === 1'b0;
      if (rst_core_n === 1'b0) port1_armed = 1'b1;
    end
  end

endmodule

// ============================================================================
// Scan test monitor of one macro
// ============================================================================

// From the first shift edge of a scan test until the wrapper's core reset is
// clocked, every edge of clk0 must latch a deselect, in whichever order
// scan_en, test_mode and the resets leave the test. Outside this hold and
// with scan_en low, the pin must take the wrapper's select unchanged, in the
// reset bypass and in function alike.
module nleq_macro_scan_monitor #(
  parameter string BANK  = "g_burst_bank",
  parameter int    INDEX = 0,
  parameter int    SLOT  = 0
) (
  input  logic   clk,
  input  logic   rst_n,
  input  logic   test_mode,
  input  logic   scan_en,
  input  longint cycle,
  input  logic   csb,
  input  logic   clk0,
  input  logic   csb0,
  input  logic   clk1,
  input  logic   csb1
);

  localparam int SHOWN = 3;

  logic   hold;
  logic   armed;
  logic   latched0;
  logic   latched_at_fall;
  longint deselect_edges;
  longint selects;
  longint held_off;
  longint rests;
  longint entered;
  longint port1_edges;
  longint port1_selects;
  longint bypass_selects;
  longint bypass_changes;
  longint function_selects;
  longint function_changes;
  int     shown;

  initial begin
    hold             = 1'b0;
    armed            = 1'b0;
    latched0         = 1'bx;
    latched_at_fall  = 1'bx;
    deselect_edges   = 0;
    selects          = 0;
    held_off         = 0;
    rests            = 0;
    entered          = 0;
    port1_edges      = 0;
    port1_selects    = 0;
    bypass_selects   = 0;
    bypass_changes   = 0;
    function_selects = 0;
    function_changes = 0;
    shown            = 0;
    nleq_macro_rest_pkg::monitors++;
  end

  function automatic string macro_name();
    return $sformatf("%s[%0d].u_bank.u_macro", BANK, INDEX);
  endfunction

  function automatic bit shift_cycle();
    return test_mode === 1'b1 && scan_en === 1'b1;
  endfunction

  function automatic bit held();
    return hold === 1'b1 || shift_cycle();
  endfunction

  function automatic void violation(string text);
    nleq_macro_rest_pkg::violations++;
    if (shown < SHOWN)
      $error("nleq_macro_rest: %s %s at %0.3f ns, cycle %0d", macro_name(), text, $realtime, cycle);
    shown++;
  endfunction

  // --------------------------------------------------------------------------
  // Scan test hold
  // --------------------------------------------------------------------------

  // Both registers load with nonblocking assignments, so that an edge of clk0
  // on this edge of clk still sees the hold from before it. The hold thus
  // takes in the first shift edge and the edge that clocks the core reset.
  always @(posedge clk) begin
    if (shift_cycle()) begin
      if (hold !== 1'b1 && latched_at_fall === 1'b0) entered++;
      hold <= 1'b1;
    end else if (rst_n === 1'b0) begin
      hold <= 1'b0;
    end
    if (rst_n === 1'b0) armed <= 1'b1;
  end

  // --------------------------------------------------------------------------
  // Edges
  // --------------------------------------------------------------------------

  always @(posedge clk0) begin
    if (held()) begin
      if (csb0 === 1'b1) begin
        deselect_edges++;
      end else begin
        selects++;
        violation($sformatf("latches select csb0 = %b in a scan test", csb0));
      end
      if (csb !== 1'b1) held_off++;
    end else if (armed === 1'b1 && scan_en === 1'b0 && test_mode === 1'b1) begin
      if (csb0 !== csb) begin
        bypass_changes++;
        violation($sformatf("takes csb0 = %b for the wrapper's select %b in the reset bypass", csb0, csb));
      end else if (csb0 === 1'b0) begin
        bypass_selects++;
      end
    end else if (armed === 1'b1 && scan_en === 1'b0) begin
      if (csb0 !== csb) begin
        function_changes++;
        violation($sformatf("takes csb0 = %b for the wrapper's select %b in function", csb0, csb));
      end else if (csb0 === 1'b0) begin
        function_selects++;
        nleq_macro_rest_pkg::pin_selects[SLOT]++;
      end
    end
    latched0 = csb0;
  end

  always @(posedge clk1) begin
    if (held()) begin
      port1_edges++;
      if (csb1 !== 1'b1) begin
        port1_selects++;
        violation($sformatf("latches port 1 select csb1 = %b in a scan test", csb1));
      end
    end
  end

  // From the first shift edge on, the last edge of clk0 must have latched a
  // deselect, also when the macro was selected just before the scan test
  always @(negedge clk) begin
    if (hold === 1'b1 && latched0 !== 1'b1) begin
      rests++;
      violation($sformatf("rests with csb0 = %b latched in a scan test", latched0));
    end
    latched_at_fall = latched0;
  end

  // --------------------------------------------------------------------------
  // Totals of the scan run
  // --------------------------------------------------------------------------

  initial begin
    wait (nleq_macro_rest_pkg::finished);
    $display("nleq_macro_scan: %s: %0d deselect edges, %0d wrapper selects held off, %0d selects, %0d rests with a select, %0d scan tests entered selected; port 1: %0d edges, %0d selects; bypass: %0d selects, %0d changed; function: %0d selects, %0d changed",
             macro_name(), deselect_edges, held_off, selects, rests, entered, port1_edges, port1_selects,
             bypass_selects, bypass_changes, function_selects, function_changes);
    if (deselect_edges == 0) begin
      nleq_macro_rest_pkg::violations++;
      $error("nleq_macro_rest: %s got no deselect edge in the scan tests", macro_name());
    end
    if (held_off == 0) begin
      nleq_macro_rest_pkg::violations++;
      $error("nleq_macro_rest: %s saw no select from its wrapper at a scan test edge, so the run did not reach the rule",
             macro_name());
    end
    if (bypass_selects == 0) begin
      nleq_macro_rest_pkg::violations++;
      $error("nleq_macro_rest: %s was never selected in the reset bypass", macro_name());
    end
    if (function_selects == 0) begin
      nleq_macro_rest_pkg::violations++;
      $error("nleq_macro_rest: %s was never selected in function", macro_name());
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
      if (armed && dout !== held && read_2 !== 1'b1) begin
        $error("nleq_macro_rest: %s[%0d].u_bank.dout changed at cycle %0d without a read in the cycle before",
               BANK, INDEX, cycle);
        nleq_macro_rest_pkg::violations++;
      end
      if (rst_core_n === 1'b1) armed = 1'b1;
    end
    held = dout;
  end

endmodule

// ============================================================================
// Monitors of every wrapper
// ============================================================================

// Instantiated beside a bench instance named u_bench that holds the block as
// dut, which the references below find upwards.
module nleq_macro_monitors;

  import nleq_macro_rest_pkg::KERNEL_BANKS;

  // Bank count of the block
  initial begin
    if (u_bench.dut.BANKS != KERNEL_BANKS) begin
      nleq_macro_rest_pkg::violations++;
      $error("nleq_macro_rest: the block holds %0d kernel banks, the monitors cover %0d", u_bench.dut.BANKS,
             KERNEL_BANKS);
    end
  end

  // Shift, capture and reset bypass
  logic test_active;
  assign test_active = u_bench.dut.test_mode !== 1'b0 || u_bench.dut.scan_en !== 1'b0;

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

    nleq_macro_scan_monitor #(.BANK("g_burst_bank"), .INDEX(b), .SLOT(b)) u_scan (
      .clk       (u_bench.dut.clk),
      .rst_n     (u_bench.dut.rst_core_n),
      .test_mode (u_bench.dut.test_mode),
      .scan_en   (u_bench.dut.scan_en),
      .cycle     (u_bench.cycle),
      .csb       (u_bench.dut.g_burst_bank[b].u_bank.csb),
      .clk0      (u_bench.dut.g_burst_bank[b].u_bank.u_macro.clk0),
      .csb0      (u_bench.dut.g_burst_bank[b].u_bank.u_macro.csb0),
      .clk1      (u_bench.dut.g_burst_bank[b].u_bank.u_macro.clk1),
      .csb1      (u_bench.dut.g_burst_bank[b].u_bank.u_macro.csb1)
    );
  end

  for (genvar b = 0; b < KERNEL_BANKS; b++) begin : g_kernel_monitor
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

    nleq_macro_scan_monitor #(.BANK("g_kernel_bank"), .INDEX(b), .SLOT(2 + b)) u_scan (
      .clk       (u_bench.dut.clk),
      .rst_n     (u_bench.dut.rst_core_n),
      .test_mode (u_bench.dut.test_mode),
      .scan_en   (u_bench.dut.scan_en),
      .cycle     (u_bench.cycle),
      .csb       (u_bench.dut.g_kernel_bank[b].u_bank.csb),
      .clk0      (u_bench.dut.g_kernel_bank[b].u_bank.u_macro.clk0),
      .csb0      (u_bench.dut.g_kernel_bank[b].u_bank.u_macro.csb0),
      .clk1      (u_bench.dut.g_kernel_bank[b].u_bank.u_macro.clk1),
      .csb1      (u_bench.dut.g_kernel_bank[b].u_bank.u_macro.csb1)
    );
  end

endmodule

// ============================================================================
// Bench around the testbench's runs
// ============================================================================

module nleq_macro_rest_tb;

  nleq_tb u_bench ();

  nleq_macro_monitors u_monitors ();

endmodule

// ============================================================================
// Scan test driver
// ============================================================================

module nleq_macro_scan_bench;

  import nleq_model_pkg::ADDR_CTRL;
  import nleq_model_pkg::ADDR_KERNEL;
  import nleq_macro_rest_pkg::KERNEL_BANKS;
  import nleq_macro_rest_pkg::MACROS;

  localparam int  SCAN_TESTS    = 3;
  localparam int  EXIT_ORDERS   = 6;
  localparam int  PATTERNS      = 4;
  localparam int  RESUME_CYCLES = 600;
  localparam real SCAN_PERIOD   = 40.0;
  localparam int  WINDOW_WORDS  = 2 * KERNEL_BANKS;

  // --------------------------------------------------------------------------
  // Clocks and device
  // --------------------------------------------------------------------------

  real    period_ns;
  logic   scan_clocks;
  logic   clk;
  logic   axi_clk;
  longint cycle;

  logic        rst_n;
  logic        axi_rst_n;
  logic        test_mode;
  logic        scan_en;
  logic [7:0]  scan_in;
  logic [7:0]  scan_out;
  logic        in_valid;
  logic        in_ready;
  logic [9:0]  in_i;
  logic [9:0]  in_q;
  logic [6:0]  in_term;
  logic        in_sob;
  logic        in_eob;
  logic        out_valid;
  logic        out_ready;
  logic [11:0] out_i;
  logic [11:0] out_q;
  logic [6:0]  out_term;
  logic        out_sob;
  logic        out_eob;
  logic        s_axi_awvalid;
  logic        s_axi_awready;
  logic [13:0] s_axi_awaddr;
  logic        s_axi_wvalid;
  logic        s_axi_wready;
  logic [31:0] s_axi_wdata;
  logic [3:0]  s_axi_wstrb;
  logic        s_axi_bvalid;
  logic        s_axi_bready;
  logic [1:0]  s_axi_bresp;
  logic        s_axi_arvalid;
  logic        s_axi_arready;
  logic [13:0] s_axi_araddr;
  logic        s_axi_rvalid;
  logic        s_axi_rready;
  logic [31:0] s_axi_rdata;
  logic [1:0]  s_axi_rresp;

  nleq dut (
    .clk           (clk),
    .axi_clk       (axi_clk),
    .rst_n         (rst_n),
    .axi_rst_n     (axi_rst_n),
    .test_mode     (test_mode),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out),
    .in_valid      (in_valid),
    .in_ready      (in_ready),
    .in_i          (in_i),
    .in_q          (in_q),
    .in_term       (in_term),
    .in_sob        (in_sob),
    .in_eob        (in_eob),
    .out_valid     (out_valid),
    .out_ready     (out_ready),
    .out_i         (out_i),
    .out_q         (out_q),
    .out_term      (out_term),
    .out_sob       (out_sob),
    .out_eob       (out_eob),
    .s_axi_awvalid (s_axi_awvalid),
    .s_axi_awready (s_axi_awready),
    .s_axi_awaddr  (s_axi_awaddr),
    .s_axi_wvalid  (s_axi_wvalid),
    .s_axi_wready  (s_axi_wready),
    .s_axi_wdata   (s_axi_wdata),
    .s_axi_wstrb   (s_axi_wstrb),
    .s_axi_bvalid  (s_axi_bvalid),
    .s_axi_bready  (s_axi_bready),
    .s_axi_bresp   (s_axi_bresp),
    .s_axi_arvalid (s_axi_arvalid),
    .s_axi_arready (s_axi_arready),
    .s_axi_araddr  (s_axi_araddr),
    .s_axi_rvalid  (s_axi_rvalid),
    .s_axi_rready  (s_axi_rready),
    .s_axi_rdata   (s_axi_rdata),
    .s_axi_rresp   (s_axi_rresp)
  );

  // In function axi_clk is clk divided by 2, in a scan test both take the
  // scan clock. The choice is made once per axi_clk period, with both low.
  // verilator lint_off ZERODLY
  initial begin : clock_generator
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 12.5786;
    clk     = 1'b0;
    axi_clk = 1'b0;
    cycle   = 0;
    forever begin
      if (scan_clocks === 1'b1) begin
        #(SCAN_PERIOD / 2.0);
        clk     = 1'b1;
        axi_clk = 1'b1;
        cycle   = cycle + 1;
        #(SCAN_PERIOD / 2.0);
        clk     = 1'b0;
        axi_clk = 1'b0;
      end else begin
        #(period_ns / 2.0);
        clk     = 1'b1;
        axi_clk = 1'b1;
        cycle   = cycle + 1;
        #(period_ns / 2.0);
        clk     = 1'b0;
        #(period_ns / 2.0);
        clk     = 1'b1;
        axi_clk = 1'b0;
        cycle   = cycle + 1;
        #(period_ns / 2.0);
        clk     = 1'b0;
      end
    end
  end
  // verilator lint_on ZERODLY

  // --------------------------------------------------------------------------
  // Scan chains
  // --------------------------------------------------------------------------

  // The RTL holds no scan chains. After every shift edge the registers that
  // the chains pass through in the layout, and that decide the macro pins,
  // take random values here: both banks' select registers and each wrapper's
  // selected and read_pending. scan_seen is in no chain and is left alone.
  // A register is forced and released at once, so it keeps the value until
  // its next load. The scan muxes follow scan_en alone, so the chains also
  // shift after test_mode has fallen ahead of scan_en.
  logic shift_edge;

  initial shift_edge = 1'b0;

  always @(posedge clk) shift_edge = scan_en === 1'b1;

  always @(negedge clk) begin
    logic [1:0]              burst_select;
    logic [KERNEL_BANKS-1:0] kernel_select;
    if (shift_edge) begin
      burst_select  = 2'($urandom);
      kernel_select = KERNEL_BANKS'($urandom);
      force dut.u_burst_buffer.port_csb = burst_select;
      release dut.u_burst_buffer.port_csb;
      force dut.u_kernel_controller.port_csb = kernel_select;
      release dut.u_kernel_controller.port_csb;
    end
  end

  for (genvar b = 0; b < 2; b++) begin : g_burst_chain
    always @(negedge clk) begin
      logic [1:0] value;
      if (shift_edge) begin
        value = 2'($urandom);
        force dut.g_burst_bank[b].u_bank.selected = value[0];
        release dut.g_burst_bank[b].u_bank.selected;
        force dut.g_burst_bank[b].u_bank.read_pending = value[1];
        release dut.g_burst_bank[b].u_bank.read_pending;
      end
    end
  end

  for (genvar b = 0; b < KERNEL_BANKS; b++) begin : g_kernel_chain
    always @(negedge clk) begin
      logic [1:0] value;
      if (shift_edge) begin
        value = 2'($urandom);
        force dut.g_kernel_bank[b].u_bank.selected = value[0];
        release dut.g_kernel_bank[b].u_bank.selected;
        force dut.g_kernel_bank[b].u_bank.read_pending = value[1];
        release dut.g_kernel_bank[b].u_bank.read_pending;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Ports
  // --------------------------------------------------------------------------

  task automatic quiet_ports();
    in_valid      = 1'b0;
    in_i          = '0;
    in_q          = '0;
    in_term       = '0;
    in_sob        = 1'b0;
    in_eob        = 1'b0;
    out_ready     = 1'b1;
    s_axi_awvalid = 1'b0;
    s_axi_awaddr  = '0;
    s_axi_wvalid  = 1'b0;
    s_axi_wdata   = '0;
    s_axi_wstrb   = '0;
    s_axi_bready  = 1'b1;
    s_axi_arvalid = 1'b0;
    s_axi_araddr  = '0;
    s_axi_rready  = 1'b1;
    scan_in       = '0;
  endtask

  task automatic random_ports();
    {in_valid, in_sob, in_eob, out_ready} = 4'($urandom);
    {in_i, in_q, in_term}                 = 27'($urandom);
    {s_axi_awvalid, s_axi_wvalid, s_axi_bready, s_axi_arvalid, s_axi_rready} = 5'($urandom);
    s_axi_awaddr = 14'($urandom);
    s_axi_araddr = 14'($urandom);
    s_axi_wdata  = $urandom;
    s_axi_wstrb  = 4'($urandom);
    scan_in      = 8'($urandom);
  endtask

  task automatic wait_cycles(int count);
    repeat (count) @(negedge clk);
  endtask

  // --------------------------------------------------------------------------
  // Functional traffic
  // --------------------------------------------------------------------------

  // Each wait ends after a bounded number of cycles, so that a reset in the
  // middle of a transfer cannot stop the run.
  task automatic send_burst(int terminal, int length);
    int waited;
    for (int index = 0; index < length; index++) begin
      while ($urandom_range(99) < 15) @(negedge clk);
      in_valid = 1'b1;
      in_i     = 10'($urandom);
      in_q     = 10'($urandom);
      in_term  = 7'(terminal);
      in_sob   = index == 0;
      in_eob   = index == length - 1;
      waited   = 0;
      do begin
        @(posedge clk);
        waited++;
      end while (in_ready !== 1'b1 && waited < 600);
      @(negedge clk);
      in_valid = 1'b0;
    end
  endtask

  task automatic axi_write(logic [13:0] address, logic [31:0] data);
    bit address_done;
    bit data_done;
    address_done  = 1'b0;
    data_done     = 1'b0;
    s_axi_awaddr  = address;
    s_axi_wdata   = data;
    s_axi_wstrb   = 4'hF;
    s_axi_bready  = 1'b1;
    s_axi_awvalid = 1'b1;
    s_axi_wvalid  = 1'b1;
    for (int waited = 0; waited < 200 && !(address_done && data_done); waited++) begin
      @(posedge axi_clk);
      if (s_axi_awready === 1'b1) address_done = 1'b1;
      if (s_axi_wready === 1'b1) data_done = 1'b1;
      @(negedge clk);
      s_axi_awvalid = !address_done;
      s_axi_wvalid  = !data_done;
    end
    s_axi_awvalid = 1'b0;
    s_axi_wvalid  = 1'b0;
    for (int waited = 0; waited < 200; waited++) begin
      @(posedge axi_clk);
      if (s_axi_bvalid === 1'b1) break;
    end
    @(negedge clk);
  endtask

  task automatic axi_read(logic [13:0] address);
    s_axi_araddr  = address;
    s_axi_rready  = 1'b1;
    s_axi_arvalid = 1'b1;
    for (int waited = 0; waited < 200; waited++) begin
      @(posedge axi_clk);
      if (s_axi_arready === 1'b1) break;
    end
    @(negedge clk);
    s_axi_arvalid = 1'b0;
    for (int waited = 0; waited < 200; waited++) begin
      @(posedge axi_clk);
      if (s_axi_rvalid === 1'b1) break;
    end
    @(negedge clk);
  endtask

  function automatic logic [13:0] window_address(int terminal, int word);
    return ADDR_KERNEL + 14'(64 * terminal + 4 * word);
  endfunction

  // Bursts of eight terminals on the input link, window writes and reads of
  // the same terminals, and a random out_ready. The threads belong to the
  // caller, which ends them with stop_traffic.
  task automatic start_traffic();
    fork
      forever send_burst($urandom_range(7), 12 + $urandom_range(60));
      forever begin
        wait_cycles($urandom_range(40));
        if ($urandom_range(1))
          axi_write(window_address($urandom_range(7), $urandom_range(WINDOW_WORDS - 1)), $urandom);
        else
          axi_read(window_address($urandom_range(7), $urandom_range(WINDOW_WORDS - 1)));
      end
      forever begin
        @(negedge clk);
        out_ready = $urandom_range(99) < 90;
      end
    join_none
  endtask

  task automatic stop_traffic();
    disable fork;
  endtask

  task automatic run_traffic(int count);
    start_traffic();
    wait_cycles(count);
    stop_traffic();
    quiet_ports();
  endtask

  // Both resets through the synchronizers, as in function
  task automatic release_resets();
    rst_n     = 1'b1;
    axi_rst_n = 1'b1;
    wait_cycles(8);
    axi_write(ADDR_CTRL, 32'd1);
  endtask

  task automatic functional_reset();
    rst_n     = 1'b0;
    axi_rst_n = 1'b0;
    wait_cycles(12);
    release_resets();
  endtask

  // --------------------------------------------------------------------------
  // Scan test
  // --------------------------------------------------------------------------

  // test_mode rises lead cycles before the first shift, in mid-traffic
  task automatic enter_scan_test(int lead);
    start_traffic();
    wait_cycles(200 + $urandom_range(400));
    test_mode = 1'b1;
    wait_cycles(lead);
    stop_traffic();
    scan_en     = 1'b1;
    scan_clocks = 1'b1;
  endtask

  // Shift phases alternate with one to three capture cycles, and the last
  // shift phase is left to the caller's exit. The capture of reset_pattern
  // pulses the core reset through the bypass, over the whole capture or in
  // its first cycle alone, with one to three capture cycles after the pulse.
  task automatic shift_patterns(int reset_pattern, bit pulse_alone);
    for (int pattern = 0; pattern <= PATTERNS; pattern++) begin
      repeat (40 + $urandom_range(120)) begin
        random_ports();
        @(negedge clk);
      end
      if (pattern == PATTERNS) break;
      scan_en = 1'b0;
      if (pattern == reset_pattern) rst_n = 1'b0;
      if (pattern == reset_pattern && pulse_alone) begin
        random_ports();
        @(negedge clk);
        rst_n = 1'b1;
      end
      repeat (1 + $urandom_range(2)) begin
        random_ports();
        @(negedge clk);
      end
      rst_n   = 1'b1;
      scan_en = 1'b1;
    end
  endtask

  // The capture of the third pattern pulses the core reset. The test ends
  // with both resets asserted ahead of the fall of test_mode.
  task automatic scan_test(int lead);
    enter_scan_test(lead);
    shift_patterns(2, 1'b0);
    scan_en   = 1'b0;
    rst_n     = 1'b0;
    axi_rst_n = 1'b0;
    quiet_ports();
    wait_cycles(4);
    test_mode   = 1'b0;
    scan_clocks = 1'b0;
    wait_cycles(12);
    release_resets();
  endtask

  // --------------------------------------------------------------------------
  // Exit orders
  // --------------------------------------------------------------------------

  localparam int STEP_SCAN_EN   = 0;
  localparam int STEP_TEST_MODE = 1;
  localparam int STEP_RESETS    = 2;

  int exit_violations [EXIT_ORDERS][2];
  bit exit_exercised  [EXIT_ORDERS][2];
  int stalls;

  function automatic int exit_step(int order, int position);
    int steps [EXIT_ORDERS][3] = '{'{0, 1, 2}, '{0, 2, 1}, '{1, 0, 2}, '{1, 2, 0}, '{2, 0, 1}, '{2, 1, 0}};
    return steps[order][position];
  endfunction

  function automatic string step_name(int step);
    case (step)
      STEP_SCAN_EN:   return "scan_en low";
      STEP_TEST_MODE: return "test_mode low";
      default:        return "resets asserted";
    endcase
  endfunction

  function automatic string exit_name(int order, bit reset_pulse);
    return $sformatf("%s, %s, %s, %s capture reset", step_name(exit_step(order, 0)),
                     step_name(exit_step(order, 1)), step_name(exit_step(order, 2)),
                     reset_pulse ? "with" : "without");
  endfunction

  function automatic string macro_name(int slot);
    return slot < 2 ? $sformatf("g_burst_bank[%0d].u_bank.u_macro", slot)
                    : $sformatf("g_kernel_bank[%0d].u_bank.u_macro", slot - 2);
  endfunction

  // Steps as the edges of clk see them: the first edge after the last shift
  // at which each step has been taken, the first edge after it that clocks
  // the core reset outside shift, and the capture resets that a shift edge
  // follows
  bit      leaving;
  realtime step_time [3];
  realtime core_reset_time;
  int      capture_resets;
  bit      capture_reset_open;
  longint  symbols_out;

  initial begin
    leaving            = 1'b0;
    capture_resets     = 0;
    capture_reset_open = 1'b0;
    symbols_out        = 0;
    stalls             = 0;
  end

  always @(posedge clk) begin
    if (out_valid === 1'b1 && out_ready === 1'b1) symbols_out++;
    if (test_mode === 1'b1 && scan_en === 1'b1) begin
      if (capture_reset_open) capture_resets++;
      capture_reset_open = 1'b0;
    end else if (test_mode === 1'b1 && rst_n === 1'b0 && !leaving) begin
      capture_reset_open = 1'b1;
    end
    if (leaving) begin
      if (scan_en === 1'b0 && step_time[STEP_SCAN_EN] < 0.0) step_time[STEP_SCAN_EN] = $realtime;
      if (test_mode === 1'b0 && step_time[STEP_TEST_MODE] < 0.0) step_time[STEP_TEST_MODE] = $realtime;
      if (rst_n === 1'b0 && axi_rst_n === 1'b0 && step_time[STEP_RESETS] < 0.0) step_time[STEP_RESETS] = $realtime;
      if (dut.rst_core_n === 1'b0 && !(test_mode === 1'b1 && scan_en === 1'b1) && core_reset_time < 0.0)
        core_reset_time = $realtime;
    end
  end

  // Random ports while test_mode or scan_en is high, traffic in function, and
  // quiet ports while function waits in the core reset
  task automatic exit_gap(int count);
    if (test_mode === 1'b1 || scan_en === 1'b1) begin
      repeat (count) begin
        random_ports();
        @(negedge clk);
      end
    end else begin
      quiet_ports();
      if (rst_n === 1'b1) run_traffic(count);
      else wait_cycles(count);
    end
  endtask

  // Every macro must take selects at its pins again, and symbols must leave
  // the block
  task automatic resume_function(string name);
    int     selects_before [MACROS];
    longint symbols_before;
    selects_before = nleq_macro_rest_pkg::pin_selects;
    symbols_before = symbols_out;
    run_traffic(RESUME_CYCLES);
    for (int slot = 0; slot < MACROS; slot++) begin
      if (nleq_macro_rest_pkg::pin_selects[slot] == selects_before[slot]) begin
        nleq_macro_rest_pkg::violations++;
        $error("nleq_macro_rest: %s got no select at its pins in %0d cycles of function after exit %s",
               macro_name(slot), RESUME_CYCLES, name);
      end
    end
    if (symbols_out == symbols_before) begin
      stalls++;
      $error("nleq_macro_scan: no symbol left the block in %0d cycles of function after exit %s",
             RESUME_CYCLES, name);
    end
  endtask

  // The test is left in the given order of its three steps, three to twelve
  // cycles apart, and the resets are released 12 to 19 cycles after the
  // last step. With reset_pulse, one capture cycle inside the test pulses
  // the core reset.
  task automatic exit_test(int order, bit reset_pulse);
    int violations_before;
    bit ordered;
    violations_before  = nleq_macro_rest_pkg::violations;
    capture_resets     = 0;
    capture_reset_open = 1'b0;
    enter_scan_test($urandom_range(3));
    shift_patterns(reset_pulse ? $urandom_range(PATTERNS - 1) : -1, 1'b1);

    step_time       = '{default: -1.0};
    core_reset_time = -1.0;
    leaving         = 1'b1;
    for (int position = 0; position < 3; position++) begin
      if (position > 0) exit_gap(3 + $urandom_range(9));
      case (exit_step(order, position))
        STEP_SCAN_EN: begin
          scan_en = 1'b0;
        end
        STEP_TEST_MODE: begin
          test_mode   = 1'b0;
          scan_clocks = 1'b0;
        end
        default: begin
          rst_n     = 1'b0;
          axi_rst_n = 1'b0;
        end
      endcase
    end
    exit_gap(12 + $urandom_range(7));
    leaving = 1'b0;
    quiet_ports();
    release_resets();
    resume_function(exit_name(order, reset_pulse));

    // The exit counts only if the edges saw its steps in order and a core
    // reset clocked after them, and a capture reset exactly when one was asked
    ordered = step_time[exit_step(order, 0)] >= 0.0 &&
              step_time[exit_step(order, 0)] < step_time[exit_step(order, 1)] &&
              step_time[exit_step(order, 1)] < step_time[exit_step(order, 2)] &&
              core_reset_time >= 0.0;
    exit_exercised[order][reset_pulse]  = ordered && (reset_pulse ? capture_resets > 0 : capture_resets == 0);
    exit_violations[order][reset_pulse] = nleq_macro_rest_pkg::violations - violations_before;
  endtask

  // test_mode high with scan_en low, and a core reset through the bypass in
  // mid-traffic: the macros must be accessed as in function
  task automatic reset_bypass();
    test_mode = 1'b1;
    start_traffic();
    wait_cycles(500);
    rst_n = 1'b0;
    wait_cycles(10);
    rst_n = 1'b1;
    wait_cycles(1500);
    stop_traffic();
    quiet_ports();
    wait_cycles(20);
    test_mode = 1'b0;
  endtask

  // --------------------------------------------------------------------------
  // Run
  // --------------------------------------------------------------------------

  int seed;
  int exits [2 * EXIT_ORDERS];
  int missing;

  initial begin
    if ($value$plusargs("seed=%d", seed)) void'($urandom(seed));
    scan_clocks = 1'b0;
    test_mode   = 1'b0;
    scan_en     = 1'b0;
    rst_n       = 1'b0;
    axi_rst_n   = 1'b0;
    quiet_ports();
    wait_cycles(1);
    functional_reset();
    run_traffic(800);

    for (int test = 0; test < SCAN_TESTS; test++)
      scan_test(test == 0 ? 0 : 2 * test - 1);

    // Every exit order with and without a capture reset, shuffled
    for (int index = 0; index < 2 * EXIT_ORDERS; index++) exits[index] = index;
    for (int index = 2 * EXIT_ORDERS - 1; index > 0; index--) begin
      int other;
      int value;
      other        = $urandom_range(index);
      value        = exits[index];
      exits[index] = exits[other];
      exits[other] = value;
    end
    foreach (exits[index]) exit_test(exits[index] / 2, 1'(exits[index] % 2));

    run_traffic(300);
    reset_bypass();
    run_traffic(300);

    nleq_macro_rest_pkg::finished = 1'b1;
    #1;
    missing = 0;
    for (int order = 0; order < EXIT_ORDERS; order++) begin
      for (int reset_pulse = 0; reset_pulse < 2; reset_pulse++) begin
        $display("nleq_macro_scan: exit %s: %s, %0d violations", exit_name(order, 1'(reset_pulse)),
                 exit_exercised[order][reset_pulse] ? "exercised" : "NOT exercised",
                 exit_violations[order][reset_pulse]);
        if (!exit_exercised[order][reset_pulse]) missing++;
      end
    end
    $display("nleq_macro_scan: %0d cycles, %0d scan tests, %0d exits exercised, %0d macro monitors, %0d violations",
             cycle, SCAN_TESTS + 2 * EXIT_ORDERS, 2 * EXIT_ORDERS - missing, nleq_macro_rest_pkg::monitors,
             nleq_macro_rest_pkg::violations);
    if (nleq_macro_rest_pkg::monitors != MACROS)
      $display("BENCH FAIL: %0d macro monitors, expected %0d", nleq_macro_rest_pkg::monitors, MACROS);
    else if (nleq_macro_rest_pkg::violations != 0)
      $display("BENCH FAIL: %0d rule violations", nleq_macro_rest_pkg::violations);
    else if (missing != 0)
      $display("BENCH FAIL: %0d of %0d exits not exercised", missing, 2 * EXIT_ORDERS);
    else if (stalls != 0)
      $display("BENCH FAIL: no symbol left the block after %0d exits", stalls);
    else
      $display("BENCH PASS");
    $finish;
  end

endmodule

// ============================================================================
// Bench of the scan test
// ============================================================================

module nleq_macro_scan_tb;

  nleq_macro_scan_bench u_bench ();

  nleq_macro_monitors u_monitors ();

endmodule
