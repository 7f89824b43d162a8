// ============================================================================
// nleq_scan_shift_tb.sv
// Scan shift of every chain through a netlist
// ============================================================================

`timescale 1ns / 1ps

// ============================================================================
// Macro selects in shift
// ============================================================================

// Bound to every SRAM macro of the netlist. While the chains shift, each edge
// of clk0 and clk1 must latch a deselect. An unknown select counts apart.
module nleq_scan_macro_monitor (
  input clk0,
  input csb0,
  input clk1,
  input csb1
);

  int edges0;
  int selects0;
  int unknown0;
  int edges1;
  int selects1;
  int unknown1;

  initial begin
    edges0   = 0;
    selects0 = 0;
    unknown0 = 0;
    edges1   = 0;
    selects1 = 0;
    unknown1 = 0;
    nleq_scan_shift_tb.macros_bound++;
  end

  always @(posedge clk0) begin
    if (nleq_scan_shift_tb.shifting) begin
      edges0++;
      if (csb0 === 1'b0) selects0++;
      else if (csb0 !== 1'b1) unknown0++;
    end
  end

  always @(posedge clk1) begin
    if (nleq_scan_shift_tb.shifting) begin
      edges1++;
      if (csb1 === 1'b0) selects1++;
      else if (csb1 !== 1'b1) unknown1++;
    end
  end

  always @(nleq_scan_shift_tb.report_macros) begin
    $display("macro %m clk0 edges %0d selects %0d unknown %0d clk1 edges %0d selects %0d unknown %0d",
             edges0, selects0, unknown0, edges1, selects1, unknown1);
    nleq_scan_shift_tb.macro_selects += selects0 + unknown0 + selects1 + unknown1;
  end

endmodule

bind sky130_sram_2kbyte_1rw1r_32x512_8 nleq_scan_macro_monitor u_scan_monitor (
  .clk0 (clk0),
  .csb0 (csb0),
  .clk1 (clk1),
  .csb1 (csb1)
);

bind sky130_sram_1kbyte_1rw1r_32x256_8 nleq_scan_macro_monitor u_scan_monitor (
  .clk0 (clk0),
  .csb0 (csb0),
  .clk1 (clk1),
  .csb1 (csb1)
);

// ============================================================================
// Bench
// ============================================================================

module nleq_scan_shift_tb;

  localparam int CHAINS  = 8;
  localparam int PATTERN = 24;

  // --------------------------------------------------------------------------
  // Chain lengths from the netlist trace
  // --------------------------------------------------------------------------

  int                traced;
  int                length [CHAINS];
  int                longest;
  logic [CHAINS-1:0] invert;
  int                macros;
  int                macros_bound = 0;
  int                macro_selects;
  logic              shifting;
  event              report_macros;

  initial begin
    if (!$value$plusargs("chains=%d", traced) || traced != CHAINS)
      $fatal(1, "scan shift: the bench drives %0d chains, the netlist trace found %0d", CHAINS, traced);
    if (!$value$plusargs("macros=%d", macros))
      $fatal(1, "scan shift: no +macros given");
    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!$value$plusargs($sformatf("length%0d=%%d", chain), length[chain]))
        $fatal(1, "scan shift: no +length%0d given", chain);
      if (length[chain] > longest)
        longest = length[chain];
    end
    if (!$value$plusargs("invert=%h", invert))
      invert = '0;
  end

  // --------------------------------------------------------------------------
  // Device
  // --------------------------------------------------------------------------

  logic              scan_clock;
  logic [CHAINS-1:0] scan_in;
  wire  [CHAINS-1:0] scan_out;

  nleq dut (
    .clk           (scan_clock),
    .axi_clk       (scan_clock),
    .rst_n         (1'b1),
    .axi_rst_n     (1'b1),
    .test_mode     (1'b1),
    .scan_en       (1'b1),
    .scan_in       (scan_in),
    .scan_out      (scan_out),
    .in_valid      (1'b0),
    .in_ready      (),
    .in_i          (10'd0),
    .in_q          (10'd0),
    .in_term       (7'd0),
    .in_sob        (1'b0),
    .in_eob        (1'b0),
    .out_valid     (),
    .out_ready     (1'b0),
    .out_i         (),
    .out_q         (),
    .out_term      (),
    .out_sob       (),
    .out_eob       (),
    .s_axi_awvalid (1'b0),
    .s_axi_awready (),
    .s_axi_awaddr  (14'd0),
    .s_axi_wvalid  (1'b0),
    .s_axi_wready  (),
    .s_axi_wdata   (32'd0),
    .s_axi_wstrb   (4'd0),
    .s_axi_bvalid  (),
    .s_axi_bready  (1'b0),
    .s_axi_bresp   (),
    .s_axi_arvalid (1'b0),
    .s_axi_arready (),
    .s_axi_araddr  (14'd0),
    .s_axi_rvalid  (),
    .s_axi_rready  (1'b0),
    .s_axi_rdata   (),
    .s_axi_rresp   ()
  );

  // --------------------------------------------------------------------------
  // Pattern
  // --------------------------------------------------------------------------

  // 0011 0101, then a one at the chain's own place in a byte, then 1100 1010.
  // The middle byte differs from chain to chain, so crossed chains are seen.
  function automatic logic pattern_bit(int chain, int index);
    logic [PATTERN-1:0] bits;
    bits = {8'b0011_0101, 8'b1000_0000 >> (chain % 8), 8'b1100_1010};
    return bits[PATTERN-1-index];
  endfunction

  // --------------------------------------------------------------------------
  // Shift
  // --------------------------------------------------------------------------

  // Every flop starts at X, so the last flop of a chain of length L stays X
  // until edge L, and a defined bit there before it means a shorter chain.
  int   misses      [CHAINS];
  int   first_miss  [CHAINS];
  logic first_got   [CHAINS];
  logic first_want  [CHAINS];
  int   failed;

  task automatic note_miss(int chain, int count, logic got, logic want);
    if (misses[chain] == 0) begin
      first_miss[chain] = count;
      first_got[chain]  = got;
      first_want[chain] = want;
    end
    misses[chain]++;
  endtask

  initial begin
    scan_clock    = 1'b0;
    scan_in       = '0;
    shifting      = 1'b0;
    macro_selects = 0;
    for (int chain = 0; chain < CHAINS; chain++)
      misses[chain] = 0;

    // Lengths are read at time 0, ahead of the first edge
    #1;
    shifting = 1'b1;

    for (int count = 1; count <= longest + PATTERN; count++) begin
      for (int chain = 0; chain < CHAINS; chain++)
        scan_in[chain] = (count <= PATTERN) ? pattern_bit(chain, count - 1) : 1'b0;
      #5 scan_clock = 1'b1;
      #5 scan_clock = 1'b0;

      for (int chain = 0; chain < CHAINS; chain++) begin
        logic want;
        if (count < length[chain]) begin
          if (!$isunknown(scan_out[chain]))
            note_miss(chain, count, scan_out[chain], 1'bx);
        end else if (count < length[chain] + PATTERN) begin
          want = pattern_bit(chain, count - length[chain]) ^ invert[chain];
          if (scan_out[chain] !== want)
            note_miss(chain, count, scan_out[chain], want);
        end
      end
    end

    shifting = 1'b0;

    // ------------------------------------------------------------------------
    // Results
    // ------------------------------------------------------------------------

    -> report_macros;
    #1;
    if (macros_bound != macros)
      $error("scan shift: %0d macro monitors bound, the netlist holds %0d macros", macros_bound, macros);
    else if (macro_selects != 0)
      $error("scan shift: %0d macro edges in shift latched a select that was low or unknown", macro_selects);
    else
      $display("scan shift: no select latched by %0d macros", macros);

    failed = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (misses[chain] == 0) begin
        $display("chain %0d length %0d pass", chain, length[chain]);
      end else begin
        failed++;
        $display("chain %0d length %0d FAIL %0d misses, first at edge %0d: scan_out %b, expected %b",
                 chain, length[chain], misses[chain], first_miss[chain], first_got[chain],
                 first_want[chain]);
      end
    end
    if (failed != 0)
      $error("scan shift: %0d of %0d chains failed", failed, CHAINS);
    else
      $display("scan shift: all %0d chains passed", CHAINS);
    $finish;
  end

endmodule
