// ============================================================================
// nleq_survivor_tb.sv
// Allowed clock edges, response hold and bypass capture
// ============================================================================

`timescale 1ns / 1ps

// ============================================================================
// Totals and loop gates
// ============================================================================

package nleq_survivor_pkg;

  int violations = 0;

  // Rules reached, so that a run that never meets a rule cannot pass
  longint response_holds     = 0;
  longint table_setups [2]   = '{0, 0};
  longint slot_edges         = 0;
  longint capture_edges      = 0;
  longint capture_slot_off   = 0;
  longint port1_reset_edges  = 0;
  longint port0_access_edges = 0;
  longint read_captures      = 0;

  // Every gate whose enable holds the slot enable, and the cycles of a slot in
  // which it opens: 0 both, 1 the first, 2 the second
  localparam int LOOP_GATES = 10;

  function automatic string loop_gate_name(int gate);
    case (gate)
      0:       return "u_regressor.slot_clk";
      1:       return "u_regressor.first_clk";
      2:       return "u_regressor.second_clk";
      3:       return "u_kernel_array.slot_clk";
      4:       return "u_kernel_array.first_clk";
      5:       return "u_kernel_array.second_clk";
      6:       return "u_slicer.first_clk";
      7:       return "u_lms.update_clk";
      8:       return "u_lms.hold_clk";
      default: return "u_lms.error_clk";
    endcase
  endfunction

  function automatic int loop_gate_kind(int gate);
    case (gate)
      1, 4, 6, 8: return 1;
      2, 5, 9:    return 2;
      default:    return 0;
    endcase
  endfunction

  function automatic void report(string text, ref int shown);
    violations++;
    if (shown < 3)
      $error("nleq_survivor: %s", text);
    shown++;
  endfunction

endpackage

// ============================================================================
// Response fields held with no access pending
// ============================================================================

// s_axi_rdata, s_axi_rresp and s_axi_bresp may change only on an edge at which
// an access has been taken and not yet answered. An access counts as taken on
// the edge of its address handshake (read) or of the later of its address and
// data handshakes (write).
module nleq_response_hold_monitor (
  input  logic        axi_clk,
  input  logic        axi_rst_n,
  input  logic        rst_axi_n,
  input  logic        scan_en,
  input  longint      cycle,
  input  logic        awvalid,
  input  logic        awready,
  input  logic        wvalid,
  input  logic        wready,
  input  logic        bvalid,
  input  logic        bready,
  input  logic [1:0]  bresp,
  input  logic        arvalid,
  input  logic        arready,
  input  logic        rvalid,
  input  logic        rready,
  input  logic [31:0] rdata,
  input  logic [1:0]  rresp
);

  logic        armed;
  logic        disturbed;
  logic        was_pending;
  logic [35:0] fields;
  logic [35:0] last_fields;
  longint      reads_taken;
  longint      reads_answered;
  longint      addresses_taken;
  longint      data_taken;
  longint      writes_answered;
  int          shown;

  initial begin
    armed     = 1'b0;
    disturbed = 1'b0;
    shown     = 0;
  end

  function automatic longint pending();
    longint writes;
    writes = addresses_taken < data_taken ? addresses_taken : data_taken;
    return (reads_taken - reads_answered) + (writes - writes_answered);
  endfunction

  // A scan test leaves the slave's registers in any state, so the rule is
  // taken up again only after an AXI4-Lite reset outside shift.
  always @(posedge axi_clk) begin
    fields = {rdata, rresp, bresp};
    if (scan_en !== 1'b0) disturbed = 1'b1;

    if (axi_rst_n !== 1'b1 || rst_axi_n !== 1'b1 || disturbed) begin
      armed           = 1'b0;
      reads_taken     = 0;
      reads_answered  = 0;
      addresses_taken = 0;
      data_taken      = 0;
      writes_answered = 0;
      if (rst_axi_n === 1'b0 && scan_en === 1'b0) disturbed = 1'b0;
    end else begin
      if (armed && !was_pending && fields !== last_fields)
        nleq_survivor_pkg::report($sformatf(
          "s_axi_rdata, s_axi_rresp or s_axi_bresp changed to %h/%0d/%0d from %h/%0d/%0d with no access pending, cycle %0d",
          fields[35:4], fields[3:2], fields[1:0], last_fields[35:4], last_fields[3:2], last_fields[1:0], cycle), shown);
      else if (armed && !was_pending)
        nleq_survivor_pkg::response_holds++;

      armed       = 1'b1;
      was_pending = pending() != 0;
      if (arvalid === 1'b1 && arready === 1'b1) reads_taken++;
      if (awvalid === 1'b1 && awready === 1'b1) addresses_taken++;
      if (wvalid === 1'b1 && wready === 1'b1) data_taken++;
      if (rvalid === 1'b1 && rready === 1'b1) reads_answered++;
      if (bvalid === 1'b1 && bready === 1'b1) writes_answered++;
    end
    last_fields = fields;
  end

endmodule

// ============================================================================
// Slicer table entry edges
// ============================================================================

// A set-up of table TAG computes its ten entries in the ten cycles after the
// set-up edge, one a cycle in table order, and each entry register is clocked
// in its own cycle alone. A new set-up or a core reset ends the computation.
module nleq_table_edge_monitor #(
  parameter int TAG = 0
) (
  input  logic       clk,
  input  logic       rst_core_n,
  input  logic       scan_en,
  input  longint     cycle,
  input  logic       cfg_we,
  input  logic       cfg_tag,
  input  logic [9:0] entry_clk
);

  localparam int ENTRIES = 10;

  logic   hold;
  logic   checked;
  int     age;
  int     due;
  int     shown;
  longint rises [ENTRIES];
  longint seen  [ENTRIES];

  initial begin
    hold    = 1'b0;
    checked = 1'b0;
    age     = -1;
    due     = -1;
    shown   = 0;
    rises   = '{default: 0};
    seen    = '{default: 0};
  end

  for (genvar entry = 0; entry < ENTRIES; entry++) begin : g_count
    always @(posedge entry_clk[entry]) rises[entry]++;
  end

  // Shift opens every gate and capture starts from the chains' state, so the
  // schedule holds again only from a core reset clocked after the test.
  always @(posedge clk) begin
    hold    = scan_en === 1'b1 || (hold && rst_core_n === 1'b1);
    checked = !hold && rst_core_n === 1'b1;
    if (rst_core_n !== 1'b1 || hold) begin
      age = -1;
      due = -1;
    end else begin
      if (age >= 0) age++;
      due = age >= 1 && age <= ENTRIES ? age - 1 : -1;
      if (cfg_we === 1'b1 && cfg_tag === 1'(TAG)) begin
        age = 0;
        nleq_survivor_pkg::table_setups[TAG]++;
      end
    end
  end

  always @(negedge clk) begin
    for (int entry = 0; entry < ENTRIES; entry++) begin
      if (checked && (rises[entry] != seen[entry]) != (entry == due))
        nleq_survivor_pkg::report($sformatf(
          "u_slicer.g_table[%0d].g_entry[%0d] %s at cycle %0d, %s", TAG, entry,
          rises[entry] != seen[entry] ? "gets an edge" : "gets no edge", cycle,
          due < 0 ? "with no table computed" : $sformatf("in the cycle of entry %0d", due)), shown);
      seen[entry] = rises[entry];
    end
  end

endmodule

// ============================================================================
// Loop register gates
// ============================================================================

// With scan_en low, no loop register is clocked on an edge without the slot
// enable, in function and in scan capture alike. In function, gates of the
// first cycle of a slot open in that cycle alone, gates of the second in the
// second alone, and the others in both.
module nleq_loop_edge_monitor #(
  parameter int GATE = 0
) (
  input  logic   clk,
  input  logic   gated_clk,
  input  longint cycle,
  input  logic   checked,
  input  logic   capture,
  input  logic   slot,
  input  logic   second
);

  longint rises;
  longint seen;
  logic   expected;
  int     shown;

  initial begin
    rises = 0;
    seen  = 0;
    shown = 0;
  end

  always @(posedge gated_clk) rises++;

  always @(negedge clk) begin
    case (nleq_survivor_pkg::loop_gate_kind(GATE))
      1:       expected = slot && !second;
      2:       expected = slot && second;
      default: expected = slot;
    endcase
    if (rises != seen && (checked || capture) && !slot)
      nleq_survivor_pkg::report($sformatf("%s gets an edge without the slot enable at cycle %0d%s",
                                          nleq_survivor_pkg::loop_gate_name(GATE), cycle,
                                          capture ? ", in scan capture" : ""), shown);
    else if (checked && (rises != seen) != expected)
      nleq_survivor_pkg::report($sformatf("%s %s in the %s cycle of a slot at cycle %0d",
                                          nleq_survivor_pkg::loop_gate_name(GATE),
                                          rises != seen ? "gets an edge" : "gets no edge",
                                          second ? "second" : "first", cycle), shown);
    seen = rises;
  end

endmodule

// ============================================================================
// Macro clock pins
// ============================================================================

// Port 0 is clocked in the cycles that select it, in the cycle after each of
// them, and in the core reset and the first cycle after it, and in no other
// cycle of function. Port 1 is clocked in the core reset and the first cycle
// after it alone, in every mode.
module nleq_macro_edge_monitor #(
  parameter string BANK  = "g_burst_bank",
  parameter int    INDEX = 0
) (
  input  logic   clk,
  input  logic   rst_core_n,
  input  logic   scan_en,
  input  longint cycle,
  input  logic   clk0,
  input  logic   csb0,
  input  logic   clk1
);

  logic   armed;
  logic   hold;
  logic   reset_last;
  logic   select_last;
  logic   due;
  logic   allowed0;
  logic   function_edge;
  longint rises0;
  longint rises1;
  longint seen0;
  longint seen1;
  int     shown0;
  int     shown1;

  initial begin
    armed       = 1'b0;
    hold        = 1'b0;
    reset_last  = 1'b0;
    select_last = 1'b0;
    rises0      = 0;
    rises1      = 0;
    seen0       = 0;
    seen1       = 0;
    shown0      = 0;
    shown1      = 0;
  end

  function automatic string macro_name();
    return $sformatf("%s[%0d].u_macro", BANK, INDEX);
  endfunction

  always @(posedge clk0) rises0++;
  always @(posedge clk1) rises1++;

  // Pins and resets as the rising edge of clk finds them. hold follows the
  // wrapper's scan_seen, set by shift and cleared by a clocked core reset.
  always @(posedge clk) begin
    logic reset_now;
    logic select_now;
    reset_now     = rst_core_n !== 1'b1;
    select_now    = csb0 === 1'b0;
    due           = reset_now || reset_last;
    allowed0      = select_now || select_last || due;
    function_edge = !hold && scan_en === 1'b0;
    hold          = scan_en === 1'b1 || (hold && !reset_now);
    reset_last    = reset_now;
    select_last   = select_now;
    if (rst_core_n === 1'b0) armed = 1'b1;
  end

  always @(negedge clk) begin
    logic rose0;
    logic rose1;
    rose0 = rises0 != seen0;
    rose1 = rises1 != seen1;
    seen0 = rises0;
    seen1 = rises1;
    if (armed) begin
      if (rose1 != due)
        nleq_survivor_pkg::report($sformatf("%s %s at cycle %0d", macro_name(),
                                            rose1 ? "gets a port 1 edge outside the core reset and the cycle after it"
                                                  : "gets no port 1 edge in the core reset or the cycle after it",
                                            cycle), shown1);
      else if (rose1)
        nleq_survivor_pkg::port1_reset_edges++;
      if (function_edge && rose0 != allowed0)
        nleq_survivor_pkg::report($sformatf("%s %s at cycle %0d", macro_name(),
                                            rose0 ? "gets a port 0 edge outside a select, the cycle after it and the core reset"
                                                  : "gets no port 0 edge in a select, the cycle after it or the core reset",
                                            cycle), shown0);
      else if (function_edge && rose0 && !due)
        nleq_survivor_pkg::port0_access_edges++;
    end
  end

endmodule

// ============================================================================
// Read capture clocks
// ============================================================================

// The capture register of a bank wrapper is clocked on the edge after a read
// (csb low and web high at the wrapper) and on every edge with scan_en high,
// and on no other edge. The read flag follows csb before the scan test hold,
// so capture after a shift still counts its reads. The first capture edge
// after a shift takes the flag that the chain left, so either outcome is
// allowed there, as after a cycle whose csb or web is unknown.
module nleq_capture_edge_monitor #(
  parameter string BANK  = "g_burst_bank",
  parameter int    INDEX = 0
) (
  input  logic   clk,
  input  logic   rst_core_n,
  input  logic   scan_en,
  input  longint cycle,
  input  logic   csb,
  input  logic   web,
  input  logic   capture_clk
);

  logic   armed;
  logic   checked;
  logic   shift_now;
  logic   shift_last;
  logic   read_last;
  logic   known_last;
  logic   due;
  longint rises;
  longint seen;
  int     shown;

  initial begin
    armed      = 1'b0;
    checked    = 1'b0;
    shift_last = 1'b0;
    read_last  = 1'b0;
    known_last = 1'b0;
    rises      = 0;
    seen       = 0;
    shown      = 0;
  end

  always @(posedge capture_clk) rises++;

  // Checks start on the edge after the first one that finds the core reset
  // asserted, because the read flag has no reset.
  always @(posedge clk) begin
    shift_now  = scan_en === 1'b1;
    due        = shift_now || read_last;
    checked    = armed && (shift_now || (known_last && !shift_last));
    shift_last = shift_now;
    known_last = !$isunknown({csb, web});
    read_last  = csb === 1'b0 && web === 1'b1;
    if (rst_core_n === 1'b0) armed = 1'b1;
  end

  always @(negedge clk) begin
    logic rose;
    rose = rises != seen;
    seen = rises;
    if (checked && rose != due)
      nleq_survivor_pkg::report($sformatf("%s[%0d].u_bank.capture_clk %s at cycle %0d", BANK, INDEX,
                                          rose ? "gets an edge with no read in the cycle before and scan_en low"
                                               : shift_now ? "gets no edge with scan_en high"
                                                           : "gets no edge after a read",
                                          cycle), shown);
    else if (checked && rose && !shift_now)
      nleq_survivor_pkg::read_captures++;
  end

endmodule

// ============================================================================
// Monitors of the block
// ============================================================================

// Instantiated beside a bench instance named u_bench that holds the block as
// dut, which the references below find upwards.
module nleq_survivor_monitors;

`ifdef NLEQ_CUBIC_TERMS
  localparam int CUBIC_TERMS = `NLEQ_CUBIC_TERMS;
`else
  localparam int CUBIC_TERMS = 6;
`endif
  localparam int KERNEL_BANKS = (CUBIC_TERMS + 6) / 2;

  initial
    if (u_bench.dut.CUBIC_TERMS != CUBIC_TERMS)
      $error("nleq_survivor: the block has CUBIC_TERMS %0d and the monitors %0d", u_bench.dut.CUBIC_TERMS, CUBIC_TERMS);

  // --------------------------------------------------------------------------
  // AXI4-Lite responses
  // --------------------------------------------------------------------------

  nleq_response_hold_monitor u_response (
    .axi_clk   (u_bench.dut.axi_clk),
    .axi_rst_n (u_bench.dut.axi_rst_n),
    .rst_axi_n (u_bench.dut.rst_axi_n),
    .scan_en   (u_bench.dut.scan_en),
    .cycle     (u_bench.cycle),
    .awvalid   (u_bench.dut.s_axi_awvalid),
    .awready   (u_bench.dut.s_axi_awready),
    .wvalid    (u_bench.dut.s_axi_wvalid),
    .wready    (u_bench.dut.s_axi_wready),
    .bvalid    (u_bench.dut.s_axi_bvalid),
    .bready    (u_bench.dut.s_axi_bready),
    .bresp     (u_bench.dut.s_axi_bresp),
    .arvalid   (u_bench.dut.s_axi_arvalid),
    .arready   (u_bench.dut.s_axi_arready),
    .rvalid    (u_bench.dut.s_axi_rvalid),
    .rready    (u_bench.dut.s_axi_rready),
    .rdata     (u_bench.dut.s_axi_rdata),
    .rresp     (u_bench.dut.s_axi_rresp)
  );

  // --------------------------------------------------------------------------
  // Slicer tables
  // --------------------------------------------------------------------------

  for (genvar tag = 0; tag < 2; tag++) begin : g_table
    logic [9:0] entry_clk;

    for (genvar entry = 0; entry < 10; entry++) begin : g_entry
      assign entry_clk[entry] = u_bench.dut.u_slicer.g_table[tag].g_entry[entry].entry_clk;
    end

    nleq_table_edge_monitor #(.TAG(tag)) u_monitor (
      .clk        (u_bench.dut.clk),
      .rst_core_n (u_bench.dut.rst_core_n),
      .scan_en    (u_bench.dut.scan_en),
      .cycle      (u_bench.cycle),
      .cfg_we     (u_bench.dut.u_slicer.cfg_we),
      .cfg_tag    (u_bench.dut.u_slicer.cfg_tag),
      .entry_clk  (entry_clk)
    );
  end

  // --------------------------------------------------------------------------
  // Loop gates
  // --------------------------------------------------------------------------

  // Slot cycles as the bench counts them: the slot enable is high for both
  // cycles of every slot, and slots follow each other with no gap.
  logic slot_armed;
  logic slot_hold;
  logic slot_checked;
  logic slot_capture;
  logic slot_now;
  logic slot_second;
  logic second_next;

  initial begin
    slot_armed  = 1'b0;
    slot_hold   = 1'b0;
    second_next = 1'b0;
  end

  always @(posedge u_bench.dut.clk) begin
    if (u_bench.dut.rst_core_n === 1'b0) slot_armed = 1'b1;
    slot_now     = u_bench.dut.slot_en === 1'b1;
    slot_second  = slot_now && second_next;
    slot_checked = slot_armed && !slot_hold && u_bench.dut.scan_en === 1'b0 && u_bench.dut.rst_core_n === 1'b1;
    slot_capture = slot_armed && slot_hold && u_bench.dut.scan_en === 1'b0;
    second_next  = slot_now && !second_next && u_bench.dut.rst_core_n === 1'b1;
    slot_hold    = u_bench.dut.scan_en === 1'b1 || (slot_hold && u_bench.dut.rst_core_n === 1'b1);
    if (slot_checked && slot_now) nleq_survivor_pkg::slot_edges++;
    if (slot_capture) begin
      nleq_survivor_pkg::capture_edges++;
      if (!slot_now && u_bench.dut.u_regressor.phase === 1'b1) nleq_survivor_pkg::capture_slot_off++;
    end
  end

  logic [nleq_survivor_pkg::LOOP_GATES-1:0] loop_clk;

  assign loop_clk[0] = u_bench.dut.u_regressor.slot_clk;
  assign loop_clk[1] = u_bench.dut.u_regressor.first_clk;
  assign loop_clk[2] = u_bench.dut.u_regressor.second_clk;
  assign loop_clk[3] = u_bench.dut.u_kernel_array.slot_clk;
  assign loop_clk[4] = u_bench.dut.u_kernel_array.first_clk;
  assign loop_clk[5] = u_bench.dut.u_kernel_array.second_clk;
  assign loop_clk[6] = u_bench.dut.u_slicer.first_clk;
  assign loop_clk[7] = u_bench.dut.u_lms.update_clk;
  assign loop_clk[8] = u_bench.dut.u_lms.hold_clk;
  assign loop_clk[9] = u_bench.dut.u_lms.error_clk;

  for (genvar gate = 0; gate < nleq_survivor_pkg::LOOP_GATES; gate++) begin : g_loop_gate
    nleq_loop_edge_monitor #(.GATE(gate)) u_monitor (
      .clk       (u_bench.dut.clk),
      .gated_clk (loop_clk[gate]),
      .cycle     (u_bench.cycle),
      .checked   (slot_checked),
      .capture   (slot_capture),
      .slot      (slot_now),
      .second    (slot_second)
    );
  end

  // --------------------------------------------------------------------------
  // Macros
  // --------------------------------------------------------------------------

  for (genvar b = 0; b < 2; b++) begin : g_burst_bank
    nleq_macro_edge_monitor #(.BANK("g_burst_bank"), .INDEX(b)) u_monitor (
      .clk        (u_bench.dut.clk),
      .rst_core_n (u_bench.dut.rst_core_n),
      .scan_en    (u_bench.dut.scan_en),
      .cycle      (u_bench.cycle),
      .clk0       (u_bench.dut.g_burst_bank[b].u_bank.u_macro.clk0),
      .csb0       (u_bench.dut.g_burst_bank[b].u_bank.u_macro.csb0),
      .clk1       (u_bench.dut.g_burst_bank[b].u_bank.u_macro.clk1)
    );

    nleq_capture_edge_monitor #(.BANK("g_burst_bank"), .INDEX(b)) u_capture (
      .clk         (u_bench.dut.clk),
      .rst_core_n  (u_bench.dut.rst_core_n),
      .scan_en     (u_bench.dut.g_burst_bank[b].u_bank.scan_en),
      .cycle       (u_bench.cycle),
      .csb         (u_bench.dut.g_burst_bank[b].u_bank.csb),
      .web         (u_bench.dut.g_burst_bank[b].u_bank.web),
      .capture_clk (u_bench.dut.g_burst_bank[b].u_bank.capture_clk)
    );
  end

  for (genvar b = 0; b < KERNEL_BANKS; b++) begin : g_kernel_bank
    nleq_macro_edge_monitor #(.BANK("g_kernel_bank"), .INDEX(b)) u_monitor (
      .clk        (u_bench.dut.clk),
      .rst_core_n (u_bench.dut.rst_core_n),
      .scan_en    (u_bench.dut.scan_en),
      .cycle      (u_bench.cycle),
      .clk0       (u_bench.dut.g_kernel_bank[b].u_bank.u_macro.clk0),
      .csb0       (u_bench.dut.g_kernel_bank[b].u_bank.u_macro.csb0),
      .clk1       (u_bench.dut.g_kernel_bank[b].u_bank.u_macro.clk1)
    );

    nleq_capture_edge_monitor #(.BANK("g_kernel_bank"), .INDEX(b)) u_capture (
      .clk         (u_bench.dut.clk),
      .rst_core_n  (u_bench.dut.rst_core_n),
      .scan_en     (u_bench.dut.g_kernel_bank[b].u_bank.scan_en),
      .cycle       (u_bench.cycle),
      .csb         (u_bench.dut.g_kernel_bank[b].u_bank.csb),
      .web         (u_bench.dut.g_kernel_bank[b].u_bank.web),
      .capture_clk (u_bench.dut.g_kernel_bank[b].u_bank.capture_clk)
    );
  end

  // --------------------------------------------------------------------------
  // Totals
  // --------------------------------------------------------------------------

  // The last line is the monitors' verdict, after the bench's own
  final begin
    int missing;
    $display("nleq_survivor: CUBIC_TERMS %0d, %0d macros; %0d cycles of held responses, %0d and %0d table set-ups, %0d slot edges, %0d capture edges (%0d with the slot enable low and the phase high), %0d port 1 reset edges, %0d port 0 access edges, %0d read capture edges, %0d violations",
             CUBIC_TERMS, 2 + KERNEL_BANKS, nleq_survivor_pkg::response_holds, nleq_survivor_pkg::table_setups[0],
             nleq_survivor_pkg::table_setups[1], nleq_survivor_pkg::slot_edges, nleq_survivor_pkg::capture_edges,
             nleq_survivor_pkg::capture_slot_off, nleq_survivor_pkg::port1_reset_edges,
             nleq_survivor_pkg::port0_access_edges, nleq_survivor_pkg::read_captures, nleq_survivor_pkg::violations);
    missing = 0;
    if (nleq_survivor_pkg::response_holds == 0) begin
      $error("nleq_survivor: no response was held, so the run did not reach the response rule");
      missing++;
    end
    if (nleq_survivor_pkg::table_setups[0] == 0 || nleq_survivor_pkg::table_setups[1] == 0) begin
      $error("nleq_survivor: a slicer table was never set up, so the run did not reach the table rule");
      missing++;
    end
    if (nleq_survivor_pkg::slot_edges == 0) begin
      $error("nleq_survivor: no slot was issued, so the run did not reach the loop rule");
      missing++;
    end
    if (nleq_survivor_pkg::port1_reset_edges == 0 || nleq_survivor_pkg::port0_access_edges == 0) begin
      $error("nleq_survivor: no macro was reset or accessed, so the run did not reach the macro rule");
      missing++;
    end
    if (nleq_survivor_pkg::read_captures == 0) begin
      $error("nleq_survivor: no bank was read, so the run did not reach the read capture rule");
      missing++;
    end
    if (nleq_survivor_pkg::violations == 0 && missing == 0)
      $display("nleq_survivor: PASS");
    else
      $display("nleq_survivor: FAIL");
  end

endmodule

// ============================================================================
// Bench around the testbench's runs
// ============================================================================

module nleq_survivor_tb;

  nleq_tb u_bench ();

  nleq_survivor_monitors u_monitors ();

endmodule

// ============================================================================
// Scan test driver
// ============================================================================

module nleq_survivor_scan_bench;

  import nleq_model_pkg::ADDR_CTRL;
  import nleq_model_pkg::ADDR_ID;
  import nleq_model_pkg::ADDR_KERNEL;

`ifdef NLEQ_CUBIC_TERMS
  localparam int CUBIC_TERMS = `NLEQ_CUBIC_TERMS;
`else
  localparam int CUBIC_TERMS = 6;
`endif

  localparam logic [31:0] ID_WORD       = {24'h4E4C00, 8'(CUBIC_TERMS)};
  localparam int          SCAN_TESTS    = 4;
  localparam int          PATTERNS      = 4;
  localparam int          RESUME_CYCLES = 600;
  localparam real         SCAN_PERIOD   = 40.0;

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

  // axi_clk is clk divided by 2 in function. In a scan test both clocks take
  // the scan clock. The mode is chosen once per axi_clk period, with both low.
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
  // Scan chain contents
  // --------------------------------------------------------------------------

  // The RTL has no chains. After every shift edge the loop phase takes a
  // random value, as the chain may leave it. The slot enable is a flop of
  // another unit, so capture may start with the phase high and the slot enable
  // low, which function never reaches. The register is forced and released at
  // once and keeps the value until its next load. The sequencer's own slot
  // registers are left to the logic, whose assertions hold them in step.
  logic shift_edge;

  initial shift_edge = 1'b0;

  always @(posedge clk) shift_edge = scan_en === 1'b1;

  always @(negedge clk) begin
    logic value;
    if (shift_edge) begin
      value = 1'($urandom);
      force dut.u_regressor.phase = value;
      release dut.u_regressor.phase;
    end
  end

  // A read of ID left pending in the slave with nothing else held, as the
  // chain of axi_clk flops may leave it after a shift
  task automatic load_pending_read();
    force dut.u_csr.ar_held = 1'b1;
    release dut.u_csr.ar_held;
    force dut.u_csr.aw_held = 1'b0;
    release dut.u_csr.aw_held;
    force dut.u_csr.w_held = 1'b0;
    release dut.u_csr.w_held;
    force dut.u_csr.read_address = ADDR_ID[13:2];
    release dut.u_csr.read_address;
  endtask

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

  // Every wait is bounded, so that a reset in mid-transfer cannot stop the run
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
    s_axi_wstrb   = 4'(1 + $urandom_range(14));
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

  // Bursts of eight terminals, window writes and reads of the same terminals
  // and a random out_ready, in threads that stop_traffic ends
  task automatic start_traffic();
    fork
      forever send_burst($urandom_range(7), 12 + $urandom_range(60));
      forever begin
        wait_cycles($urandom_range(40));
        if ($urandom_range(1))
          axi_write(window_address($urandom_range(7), $urandom_range(11)), $urandom);
        else
          axi_read(window_address($urandom_range(7), $urandom_range(11)));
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

  task automatic release_resets();
    rst_n     = 1'b1;
    axi_rst_n = 1'b1;
    wait_cycles(8);
    axi_write(ADDR_CTRL, 32'd1);
  endtask

  // --------------------------------------------------------------------------
  // Scan tests
  // --------------------------------------------------------------------------

  longint symbols_out;
  int     stalls;
  int     bypass_captures [2];
  int     bypass_shown;

  initial begin
    symbols_out     = 0;
    stalls          = 0;
    bypass_captures = '{0, 0};
    bypass_shown    = 0;
  end

  always @(posedge clk)
    if (out_valid === 1'b1 && out_ready === 1'b1) symbols_out++;

  // Even patterns hold axi_rst_n low through the start of their shift and
  // release it one or two shift edges before the capture, after which the
  // chains leave a read pending. test_mode bypasses the synchronizer, so the
  // capture edge must start that read as it would long after the release.
  task automatic shift_and_capture(int test, int pattern);
    bit bypass_capture;
    int release_edges;
    int shift_cycles;
    bypass_capture = pattern % 2 == 0;
    release_edges  = 1 + (test + pattern / 2) % 2;
    shift_cycles   = 30 + $urandom_range(40);

    for (int index = 0; index < shift_cycles; index++) begin
      random_ports();
      if (bypass_capture) axi_rst_n = index >= shift_cycles - release_edges;
      @(negedge clk);
    end
    if (bypass_capture) load_pending_read();

    scan_en = 1'b0;
    random_ports();
    @(negedge clk);
    if (bypass_capture) begin
      if (s_axi_rvalid === 1'b1 && s_axi_rdata === ID_WORD && s_axi_rresp === 2'b00)
        bypass_captures[release_edges - 1]++;
      else
        nleq_survivor_pkg::report($sformatf(
          "the capture %0d shift edge%s after axi_rst_n rose left s_axi_rvalid %b, s_axi_rdata %h, s_axi_rresp %0d for the pending read of ID, cycle %0d",
          release_edges, release_edges == 1 ? "" : "s", s_axi_rvalid, s_axi_rdata, s_axi_rresp, cycle), bypass_shown);
    end
    repeat ($urandom_range(2)) begin
      random_ports();
      @(negedge clk);
    end
    scan_en = 1'b1;
  endtask

  // test_mode rises in mid-traffic. The test ends with both resets asserted
  // ahead of the fall of test_mode, and function must then move symbols.
  task automatic scan_test(int test);
    longint symbols_before;
    start_traffic();
    wait_cycles(100 + $urandom_range(300));
    test_mode = 1'b1;
    wait_cycles(1 + $urandom_range(3));
    stop_traffic();
    scan_en     = 1'b1;
    scan_clocks = 1'b1;
    for (int pattern = 0; pattern < PATTERNS; pattern++)
      shift_and_capture(test, pattern);
    repeat (20 + $urandom_range(40)) begin
      random_ports();
      @(negedge clk);
    end

    scan_en   = 1'b0;
    rst_n     = 1'b0;
    axi_rst_n = 1'b0;
    quiet_ports();
    wait_cycles(4);
    test_mode   = 1'b0;
    scan_clocks = 1'b0;
    wait_cycles(12);
    release_resets();
    symbols_before = symbols_out;
    run_traffic(RESUME_CYCLES);
    if (symbols_out == symbols_before) begin
      stalls++;
      $error("nleq_survivor: no symbol left the block in %0d cycles after scan test %0d", RESUME_CYCLES, test);
    end
  endtask

  // --------------------------------------------------------------------------
  // Run
  // --------------------------------------------------------------------------

  int seed;

  initial begin
    if ($value$plusargs("seed=%d", seed)) void'($urandom(seed));
    scan_clocks = 1'b0;
    test_mode   = 1'b0;
    scan_en     = 1'b0;
    rst_n       = 1'b0;
    axi_rst_n   = 1'b0;
    quiet_ports();
    wait_cycles(12);
    release_resets();
    run_traffic(800);

    for (int test = 0; test < SCAN_TESTS; test++) scan_test(test);
    run_traffic(300);

    $display("nleq_survivor_scan: %0d cycles, %0d scan tests, %0d and %0d bypass captures one and two shift edges after axi_rst_n rose, %0d capture edges with the slot enable low and the phase high, %0d violations",
             cycle, SCAN_TESTS, bypass_captures[0], bypass_captures[1], nleq_survivor_pkg::capture_slot_off,
             nleq_survivor_pkg::violations);
    if (nleq_survivor_pkg::violations != 0)
      $display("BENCH FAIL: %0d rule violations", nleq_survivor_pkg::violations);
    else if (bypass_captures[0] == 0 || bypass_captures[1] == 0)
      $display("BENCH FAIL: the bypass capture was not reached one and two edges after the release");
    else if (nleq_survivor_pkg::capture_slot_off == 0)
      $display("BENCH FAIL: no capture edge had the slot enable low and the phase high");
    else if (stalls != 0)
      $display("BENCH FAIL: no symbol left the block after %0d scan tests", stalls);
    else
      $display("BENCH PASS");
    $finish;
  end

endmodule

// ============================================================================
// Bench of the scan test
// ============================================================================

module nleq_survivor_scan_tb;

  nleq_survivor_scan_bench u_bench ();

  nleq_survivor_monitors u_monitors ();

endmodule
