// ============================================================================
// nleq_scan_shift_tb.sv
// Scan shift and scan test exits through a netlist
// ============================================================================

`timescale 1ns / 1ps

// ============================================================================
// Exit orders
// ============================================================================

package nleq_scan_exit_pkg;

  localparam int ORDERS = 6;
  localparam int STEPS  = 3;
  localparam int ROUNDS = 6;

  typedef enum int {SCAN_EN_LOW, TEST_MODE_LOW, RESETS_ASSERTED} step_t;

  localparam step_t ORDER [ORDERS][STEPS] = '{
    '{SCAN_EN_LOW,     TEST_MODE_LOW,   RESETS_ASSERTED},
    '{SCAN_EN_LOW,     RESETS_ASSERTED, TEST_MODE_LOW},
    '{TEST_MODE_LOW,   SCAN_EN_LOW,     RESETS_ASSERTED},
    '{TEST_MODE_LOW,   RESETS_ASSERTED, SCAN_EN_LOW},
    '{RESETS_ASSERTED, SCAN_EN_LOW,     TEST_MODE_LOW},
    '{RESETS_ASSERTED, TEST_MODE_LOW,   SCAN_EN_LOW}
  };

  // Every order is left once in each round. Up to three cycles between steps
  // put the next step inside the edges that the reset synchronizer takes
  // with test_mode low, and six cycles do not. The chains take random bits
  // ahead of the exit, or X. An X load makes every edge that the hold leaves
  // open latch an unknown select, whatever the logic would have selected.
  localparam int GAP     [ROUNDS] = '{6, 1, 6, 3, 2, 1};
  localparam bit UNKNOWN [ROUNDS] = '{1'b0, 1'b0, 1'b1, 1'b1, 1'b1, 1'b1};

  function automatic string order_name(int order);
    string name;
    name = "";
    for (int step = 0; step < STEPS; step++) begin
      if (step != 0) name = {name, ", "};
      case (ORDER[order][step])
        SCAN_EN_LOW:   name = {name, "scan_en"};
        TEST_MODE_LOW: name = {name, "test_mode"};
        default:       name = {name, "reset"};
      endcase
    end
    return name;
  endfunction

endpackage

// ============================================================================
// Macro selects in shift and scan test exits
// ============================================================================

// Bound to every SRAM macro of the netlist. While the chains shift, each edge
// of clk0 and clk1 must latch a deselect. An unknown select counts apart.
// The same is counted per exit order over the window from the first shift
// cycle of a scan test to the edge that clocks the core reset.
module nleq_scan_macro_monitor
  import nleq_scan_exit_pkg::ORDERS;
(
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

  int exit_edges0    [ORDERS];
  int exit_captures0 [ORDERS];
  int exit_selects0  [ORDERS];
  int exit_unknown0  [ORDERS];
  int exit_edges1    [ORDERS];
  int exit_selects1  [ORDERS];
  int exit_unknown1  [ORDERS];

  initial begin
    edges0   = 0;
    selects0 = 0;
    unknown0 = 0;
    edges1   = 0;
    selects1 = 0;
    unknown1 = 0;
    for (int order = 0; order < ORDERS; order++) begin
      exit_edges0[order]    = 0;
      exit_captures0[order] = 0;
      exit_selects0[order]  = 0;
      exit_unknown0[order]  = 0;
      exit_edges1[order]    = 0;
      exit_selects1[order]  = 0;
      exit_unknown1[order]  = 0;
    end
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

  always @(posedge clk0) begin
    if (nleq_scan_shift_tb.window) begin
      exit_edges0[nleq_scan_shift_tb.order]++;
      if (nleq_scan_shift_tb.scan_en !== 1'b1) exit_captures0[nleq_scan_shift_tb.order]++;
      if (csb0 !== 1'b1) nleq_scan_shift_tb.window_selects++;
      if (csb0 === 1'b0) exit_selects0[nleq_scan_shift_tb.order]++;
      else if (csb0 !== 1'b1) exit_unknown0[nleq_scan_shift_tb.order]++;
    end
  end

  always @(posedge clk1) begin
    if (nleq_scan_shift_tb.window) begin
      exit_edges1[nleq_scan_shift_tb.order]++;
      if (csb1 !== 1'b1) nleq_scan_shift_tb.window_selects++;
      if (csb1 === 1'b0) exit_selects1[nleq_scan_shift_tb.order]++;
      else if (csb1 !== 1'b1) exit_unknown1[nleq_scan_shift_tb.order]++;
    end
  end

  always @(nleq_scan_shift_tb.report_macros) begin
    $display("macro %m clk0 edges %0d selects %0d unknown %0d clk1 edges %0d selects %0d unknown %0d",
             edges0, selects0, unknown0, edges1, selects1, unknown1);
    nleq_scan_shift_tb.macro_selects += selects0 + unknown0 + selects1 + unknown1;
    for (int order = 0; order < ORDERS; order++) begin
      $display("exit order %0d macro %m clk0 edges %0d scan_en low %0d selects %0d unknown %0d clk1 edges %0d selects %0d unknown %0d",
               order, exit_edges0[order], exit_captures0[order], exit_selects0[order], exit_unknown0[order],
               exit_edges1[order], exit_selects1[order], exit_unknown1[order]);
      nleq_scan_shift_tb.exit_selects += exit_selects0[order] + exit_unknown0[order] +
                                         exit_selects1[order] + exit_unknown1[order];
    end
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

  import nleq_scan_exit_pkg::*;

  localparam int CHAINS          = 8;
  localparam int PATTERN         = 24;
  localparam int CAPTURE_CYCLES  = 2;
  localparam int BYPASS_CYCLES   = 3;
  localparam int RESET_CYCLES    = 8;
  localparam int FUNCTION_CYCLES = 20;
  localparam int WINDOW_LIMIT    = 40;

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
  int                exit_selects;
  int                window_selects;
  logic              shifting;
  logic              window;
  int                order;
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
  logic              rst_n;
  logic              axi_rst_n;
  logic              test_mode;
  logic              scan_en;
  logic [CHAINS-1:0] scan_in;
  wire  [CHAINS-1:0] scan_out;
  logic              in_valid;
  logic [9:0]        in_i;
  logic [9:0]        in_q;
  logic [6:0]        in_term;
  logic              in_sob;
  logic              in_eob;
  logic              out_ready;
  logic              s_axi_awvalid;
  logic [13:0]       s_axi_awaddr;
  logic              s_axi_wvalid;
  logic [31:0]       s_axi_wdata;
  logic [3:0]        s_axi_wstrb;
  logic              s_axi_bready;
  logic              s_axi_arvalid;
  logic [13:0]       s_axi_araddr;
  logic              s_axi_rready;

  nleq dut (
    .clk           (scan_clock),
    .axi_clk       (scan_clock),
    .rst_n         (rst_n),
    .axi_rst_n     (axi_rst_n),
    .test_mode     (test_mode),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out),
    .in_valid      (in_valid),
    .in_ready      (),
    .in_i          (in_i),
    .in_q          (in_q),
    .in_term       (in_term),
    .in_sob        (in_sob),
    .in_eob        (in_eob),
    .out_valid     (),
    .out_ready     (out_ready),
    .out_i         (),
    .out_q         (),
    .out_term      (),
    .out_sob       (),
    .out_eob       (),
    .s_axi_awvalid (s_axi_awvalid),
    .s_axi_awready (),
    .s_axi_awaddr  (s_axi_awaddr),
    .s_axi_wvalid  (s_axi_wvalid),
    .s_axi_wready  (),
    .s_axi_wdata   (s_axi_wdata),
    .s_axi_wstrb   (s_axi_wstrb),
    .s_axi_bvalid  (),
    .s_axi_bready  (s_axi_bready),
    .s_axi_bresp   (),
    .s_axi_arvalid (s_axi_arvalid),
    .s_axi_arready (),
    .s_axi_araddr  (s_axi_araddr),
    .s_axi_rvalid  (),
    .s_axi_rready  (s_axi_rready),
    .s_axi_rdata   (),
    .s_axi_rresp   ()
  );

  // --------------------------------------------------------------------------
  // Ports
  // --------------------------------------------------------------------------

  // In a scan test the block's inputs come from scan flops of the chip, so
  // from the first capture on they take random values in every cycle until
  // the core resets are released. The load and unload keeps them idle.
  logic traffic;

  task automatic quiet_ports();
    {in_valid, in_i, in_q, in_term, in_sob, in_eob, out_ready} = '0;
    {s_axi_awvalid, s_axi_awaddr, s_axi_wvalid, s_axi_wdata, s_axi_wstrb} = '0;
    {s_axi_bready, s_axi_arvalid, s_axi_araddr, s_axi_rready} = '0;
  endtask

  task automatic random_ports();
    {in_valid, in_sob, in_eob, out_ready} = 4'($urandom);
    {in_i, in_q, in_term}                 = 27'($urandom);
    {s_axi_awvalid, s_axi_wvalid, s_axi_bready, s_axi_arvalid, s_axi_rready} = 5'($urandom);
    s_axi_awaddr = 14'($urandom);
    s_axi_araddr = 14'($urandom);
    s_axi_wdata  = $urandom;
    s_axi_wstrb  = 4'($urandom);
  endtask

  // --------------------------------------------------------------------------
  // Clock and core reset
  // --------------------------------------------------------------------------

  // Both clock ports take the one clock, in function as in shift. The bench
  // keeps its own copy of the core reset synchronizer: with test_mode low the
  // reset pin reaches the wrappers three edges late, and the edge after that
  // is the one that clocks the core reset. The window of a scan test closes
  // after that edge.
  int         cycle;
  logic [2:0] reset_stages;
  int         window_start;
  int         window_end;

  task automatic clock_cycle();
    logic core_reset;
    core_reset = test_mode ? !rst_n : !reset_stages[2];
    if (traffic)
      random_ports();
    #5 scan_clock = 1'b1;
    #5 scan_clock = 1'b0;
    cycle++;
    reset_stages = {reset_stages[1:0], rst_n};
    if (window && core_reset) begin
      window     = 1'b0;
      window_end = cycle;
    end
  endtask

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
  // Scan test exits
  // --------------------------------------------------------------------------

  int exits_closed [ORDERS];

  task automatic shift_random(int count, bit unknown);
    scan_en = 1'b1;
    repeat (count) begin
      scan_in = unknown ? 'x : CHAINS'($urandom);
      clock_cycle();
    end
  endtask

  // From function: a few cycles of the reset bypass, then the first load,
  // with which the window of the scan test opens
  task automatic enter_scan(int test_order);
    test_mode = 1'b1;
    repeat (BYPASS_CYCLES) clock_cycle();
    order          = test_order;
    window_selects = 0;
    window         = 1'b1;
    window_start   = cycle + 1;
    shift_random(longest, 1'b0);
  endtask

  // Capture, a second load of random bits or X, and the three steps in the
  // order given. The resets are released once the core reset is clocked and
  // has lasted the shortest allowed time.
  task automatic leave_scan(int test_order, int round);
    int    reset_cycle;
    int    gap;
    string load;
    gap     = GAP[round];
    load    = UNKNOWN[round] ? "X" : "random";
    traffic = 1'b1;
    scan_en = 1'b0;
    repeat (CAPTURE_CYCLES) clock_cycle();
    shift_random(longest, UNKNOWN[round]);
    scan_in     = '0;
    reset_cycle = -1;
    window_end  = -1;

    for (int step = 0; step < STEPS; step++) begin
      case (ORDER[test_order][step])
        SCAN_EN_LOW:   scan_en = 1'b0;
        TEST_MODE_LOW: test_mode = 1'b0;
        default: begin
          rst_n       = 1'b0;
          axi_rst_n   = 1'b0;
          reset_cycle = cycle;
        end
      endcase
      if (step < STEPS - 1)
        repeat (gap) clock_cycle();
    end

    // A window that stays open is reported below and fails the check.
    for (int waited = 0; waited < WINDOW_LIMIT && (window || cycle - reset_cycle < RESET_CYCLES); waited++)
      clock_cycle();
    if (window) begin
      window = 1'b0;
      $display("exit order %0d gap %0d %s load: %s, window from cycle %0d not closed by a core reset in %0d cycles",
               test_order, gap, load, order_name(test_order), window_start, WINDOW_LIMIT);
    end else begin
      exits_closed[test_order]++;
      $display("exit order %0d gap %0d %s load: %s, window from cycle %0d to the core reset clocked at cycle %0d, %0d selects or unknowns",
               test_order, gap, load, order_name(test_order), window_start, window_end, window_selects);
    end

    traffic   = 1'b0;
    quiet_ports();
    rst_n     = 1'b1;
    axi_rst_n = 1'b1;
    repeat (FUNCTION_CYCLES) clock_cycle();
  endtask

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
  int   unexercised;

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
    rst_n         = 1'b1;
    axi_rst_n     = 1'b1;
    test_mode     = 1'b1;
    scan_en       = 1'b1;
    scan_in       = '0;
    traffic       = 1'b0;
    quiet_ports();
    shifting      = 1'b0;
    window        = 1'b0;
    order         = 0;
    cycle         = 0;
    reset_stages  = '1;
    macro_selects = 0;
    exit_selects  = 0;
    for (int chain = 0; chain < CHAINS; chain++)
      misses[chain] = 0;
    for (int index = 0; index < ORDERS; index++)
      exits_closed[index] = 0;

    // Lengths are read at time 0, ahead of the first edge
    #1;
    shifting       = 1'b1;
    window         = 1'b1;
    window_start   = 1;
    window_selects = 0;

    for (int count = 1; count <= longest + PATTERN; count++) begin
      for (int chain = 0; chain < CHAINS; chain++)
        scan_in[chain] = (count <= PATTERN) ? pattern_bit(chain, count - 1) : 1'b0;
      clock_cycle();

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
    // Exits, every order in each round
    // ------------------------------------------------------------------------

    // The load and unload above is the first shift of the first scan test.
    for (int round = 0; round < ROUNDS; round++) begin
      for (int index = 0; index < ORDERS; index++) begin
        if (round != 0 || index != 0)
          enter_scan(index);
        leave_scan(index, round);
      end
    end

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

    unexercised = 0;
    for (int index = 0; index < ORDERS; index++) begin
      $display("exit order %0d: %s, %0d of %0d exits closed by a core reset", index, order_name(index),
               exits_closed[index], ROUNDS);
      if (exits_closed[index] != ROUNDS)
        unexercised++;
    end
    if (unexercised != 0)
      $error("scan exit: %0d of %0d exit orders not exercised", unexercised, ORDERS);
    else if (exit_selects != 0)
      $error("scan exit: %0d macro edges before the core reset latched a select that was low or unknown",
             exit_selects);
    else
      $display("scan exit: no select latched by %0d macros in %0d exit orders", macros, ORDERS);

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
