// ============================================================================
// nleq_loop_tb.sv
// Adaptation loop length from regressor to coefficient set
// ============================================================================

`timescale 1ns / 1ps

// ============================================================================
// Loop length monitor
// ============================================================================

// Instantiated beside a bench instance named u_bench that holds the block as
// dut, which the references below find upwards.
//
// A symbol starts at the first-cycle edge of u_regressor that loads it into
// the sample line. A write is an edge that clocks both parities of the words
// of one set without a load of that set. Each tag's updates are written in
// issue order, one write for every adapting symbol, so writes are paired with
// the symbols of their tag in that order. The pairing is then tied to the
// data: the lane of coefficient 0 must have formed the written word, at the
// last hold edge before the write, from the symbol's own term 4 x(n).
module nleq_loop_monitor;

  localparam int LIMIT = 8;

  typedef struct {
    longint      load_enabled;
    longint      load_cycle;
    longint      load_flushes;
    logic [23:0] term;
  } symbol_t;

  symbol_t pending [2][$];

  longint enabled;
  longint loaded;
  longint adapting;
  longint written;
  longint dropped;
  longint flushes;
  longint held;
  longint flushed;
  longint cycles_min;
  longint cycles_max;
  int     violations;
  int     shown;

  function automatic void report(string text);
    violations++;
    if (shown < 5)
      $error("nleq_loop: %s", text);
    shown++;
  endfunction

  // --------------------------------------------------------------------------
  // Gated clock edges
  // --------------------------------------------------------------------------

  // Rises of the register clocks are counted as they happen and read at the
  // next falling edge of clk, with the values sampled at the rising edge.
  longint first_rises;
  longint hold_rises;
  longint set_rises [2][2];
  longint first_seen;
  longint hold_seen;
  longint set_seen [2][2];

  always @(posedge u_bench.dut.u_regressor.first_clk) first_rises++;
  always @(posedge u_bench.dut.u_lms.hold_clk) hold_rises++;

  for (genvar tag = 0; tag < 2; tag++) begin : g_set
    for (genvar parity = 0; parity < 2; parity++) begin : g_parity
      always @(posedge u_bench.dut.u_lms.g_set[tag].g_parity[parity].set_clk)
        set_rises[tag][parity]++;
    end
  end

  // --------------------------------------------------------------------------
  // Values before the rising edge
  // --------------------------------------------------------------------------

  logic        live;
  logic        slot;
  logic        sym_valid;
  logic        sym_tag;
  logic        sym_adapt;
  logic [23:0] sym_term;
  logic        load;
  logic        load_tag;
  logic [23:0] lane_term;
  longint      edge_cycle;

  always @(posedge u_bench.dut.clk) begin
    live       = u_bench.dut.rst_core_n === 1'b1 && u_bench.dut.scan_en === 1'b0;
    slot       = u_bench.dut.slot_en === 1'b1;
    sym_valid  = u_bench.dut.u_regressor.sym_valid;
    sym_tag    = u_bench.dut.u_regressor.sym_tag;
    sym_adapt  = u_bench.dut.u_regressor.sym_adapt;
    sym_term   = {u_bench.dut.u_regressor.sym_q, 2'b00, u_bench.dut.u_regressor.sym_i, 2'b00};
    load       = u_bench.dut.u_lms.coef_load;
    load_tag   = u_bench.dut.u_lms.coef_load_tag;
    lane_term  = u_bench.dut.u_lms.update_terms[0];
    edge_cycle = u_bench.cycle;
  end

  // --------------------------------------------------------------------------
  // Symbols and updates
  // --------------------------------------------------------------------------

  logic [23:0] hold_term;
  logic        hold_known;

  initial begin
    enabled     = 0;
    loaded      = 0;
    adapting    = 0;
    written     = 0;
    dropped     = 0;
    flushes     = 0;
    held        = 0;
    flushed     = 0;
    cycles_min  = 0;
    cycles_max  = 0;
    violations  = 0;
    shown       = 0;
    first_rises = 0;
    hold_rises  = 0;
    first_seen  = 0;
    hold_seen   = 0;
    hold_known  = 1'b0;
    live        = 1'b0;
    for (int tag = 0; tag < 2; tag++)
      for (int parity = 0; parity < 2; parity++) begin
        set_rises[tag][parity] = 0;
        set_seen[tag][parity]  = 0;
      end
  end

  always @(negedge u_bench.dut.clk) begin
    logic    first_edge;
    logic    hold_edge;
    logic    set_edge [2][2];
    symbol_t symbol;
    longint  cycles;

    first_edge = first_rises != first_seen;
    hold_edge  = hold_rises != hold_seen;
    first_seen = first_rises;
    hold_seen  = hold_rises;
    for (int tag = 0; tag < 2; tag++)
      for (int parity = 0; parity < 2; parity++) begin
        set_edge[tag][parity] = set_rises[tag][parity] != set_seen[tag][parity];
        set_seen[tag][parity] = set_rises[tag][parity];
      end

    // A core reset or scan test empties the loop, so its symbols never write
    if (!live) begin
      dropped    += pending[0].size() + pending[1].size();
      pending[0].delete();
      pending[1].delete();
      hold_known = 1'b0;
    end else begin
      if (slot) enabled++;

      // Set loads and update writes
      for (int tag = 0; tag < 2; tag++) begin
        if (set_edge[tag][0] || set_edge[tag][1]) begin
          if (load === 1'b1 && load_tag === 1'(tag)) begin
            for (int i = 0; i < pending[tag].size(); i++)
              report($sformatf("set %0d loaded at cycle %0d before the update of the symbol loaded at cycle %0d was written",
                               tag, edge_cycle, pending[tag][i].load_cycle));
            pending[tag].delete();
          end else if ($isunknown(load) || (load === 1'b1 && $isunknown(load_tag))) begin
            report($sformatf("set %0d clocked at cycle %0d with an unknown load select", tag, edge_cycle));
          end else if (!(set_edge[tag][0] && set_edge[tag][1])) begin
            report($sformatf("only the %s words of set %0d written at cycle %0d",
                             set_edge[tag][0] ? "even" : "odd", tag, edge_cycle));
          end else if (pending[tag].size() == 0) begin
            report($sformatf("set %0d written at cycle %0d with no adapting symbol of its tag in the loop",
                             tag, edge_cycle));
          end else begin
            symbol = pending[tag].pop_front();
            cycles = enabled - symbol.load_enabled;
            written++;
            if (edge_cycle - symbol.load_cycle > cycles) held++;
            if (flushes != symbol.load_flushes) flushed++;
            if (written == 1 || cycles < cycles_min) cycles_min = cycles;
            if (written == 1 || cycles > cycles_max) cycles_max = cycles;
            if (cycles > LIMIT)
              report($sformatf("the update of the symbol loaded at cycle %0d was written into set %0d at cycle %0d, %0d enabled cycles later, over the limit of %0d",
                               symbol.load_cycle, tag, edge_cycle, cycles, LIMIT));
            if (!hold_known || hold_term !== symbol.term)
              report($sformatf("the update written into set %0d at cycle %0d for the symbol loaded at cycle %0d was formed from regressor term %h, not the symbol's own %h",
                               tag, edge_cycle, symbol.load_cycle, hold_term, symbol.term));
          end
        end
      end

      // The lane of coefficient 0 forms its word at the hold edge
      if (hold_edge) begin
        hold_term  = lane_term;
        hold_known = 1'b1;
      end

      // Regressor loads and flush slots
      if (first_edge && sym_valid === 1'b0) flushes++;
      if (first_edge && sym_valid !== 1'b0) begin
        if (sym_valid !== 1'b1 || $isunknown({sym_tag, sym_adapt})) begin
          report($sformatf("symbol loaded at cycle %0d with an unknown valid, tag or adapt flag", edge_cycle));
        end else begin
          loaded++;
          if (sym_adapt) begin
            adapting++;
            symbol.load_enabled = enabled;
            symbol.load_cycle   = edge_cycle;
            symbol.load_flushes = flushes;
            symbol.term         = sym_term;
            pending[sym_tag].push_back(symbol);
          end
        end
      end
    end
  end

  // --------------------------------------------------------------------------
  // Totals
  // --------------------------------------------------------------------------

  // The last line is the monitor's verdict, after the bench's own. Errors of
  // the end are shown even when those of the run filled the quota.
  final begin
    shown = 0;
    if (written == 0)
      report("no update was written, so the run did not reach the rule");
    for (int tag = 0; tag < 2; tag++)
      for (int i = 0; i < pending[tag].size(); i++)
        report($sformatf("the update of the symbol loaded at cycle %0d into set %0d was never written",
                         pending[tag][i].load_cycle, tag));
    $display("nleq_loop: CUBIC_TERMS %0d, %0d symbols loaded, %0d adapting, %0d updates written, %0d dropped by a core reset or scan test, %0d flush slots",
             u_bench.dut.CUBIC_TERMS, loaded, adapting, written, dropped, flushes);
    $display("nleq_loop: %0d updates written across a hold of the loop, %0d across a flush slot", held, flushed);
    $display("nleq_loop: symbols %0d, cycles min %0d max %0d", written, cycles_min, cycles_max);
    if (violations == 0)
      $display("nleq_loop: PASS");
    else
      $display("nleq_loop: FAIL, %0d violations", violations);
  end

endmodule

// ============================================================================
// Bench around the testbench's runs
// ============================================================================

module nleq_loop_tb;

  nleq_tb u_bench ();

  nleq_loop_monitor u_loop ();

endmodule
