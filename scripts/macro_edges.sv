// ============================================================================
// macro_edges.sv
// SRAM macro clock edges under each rest rule
// ============================================================================

// A second top beside the bench, reading the wrapper selects of its block
module macro_edges;

  // Kernel banks, from the design's define as in the top level
`ifdef NLEQ_CUBIC_TERMS
  localparam int KERNEL_BANKS = (`NLEQ_CUBIC_TERMS + 6) / 2;
`else
  localparam int KERNEL_BANKS = 6;
`endif
  localparam int MACROS = 2 + KERNEL_BANKS;

  logic [MACROS-1:0] csb;
  logic [MACROS-1:0] sel_1;
  logic [MACROS-1:0] sel_2;
  logic              rst_core_n;
  longint            cycles;
  longint            reset_cycles;
  longint            current  [MACROS];
  longint            none     [MACROS];
  longint            one      [MACROS];
  longint            runs     [MACROS];
  realtime           first_edge;
  realtime           last_edge;

  // Wrapper selects, burst banks first
  for (genvar b = 0; b < 2; b++) begin : g_burst
    assign csb[b] = nleq_tb.dut.g_burst_bank[b].u_bank.csb;
  end

  for (genvar b = 0; b < KERNEL_BANKS; b++) begin : g_kernel
    assign csb[2 + b] = nleq_tb.dut.g_kernel_bank[b].u_bank.csb;
  end

  assign rst_core_n = nleq_tb.dut.rst_core_n;

  // Bank count of the block
  initial begin
    if (nleq_tb.dut.BANKS != KERNEL_BANKS)
      $error("macro_edges: the block holds %0d kernel banks, the count covers %0d", nleq_tb.dut.BANKS,
             KERNEL_BANKS);
  end

  initial begin
    cycles = 0;
    reset_cycles = 0;
    sel_1 = '0;
    sel_2 = '0;
    for (int m = 0; m < MACROS; m++) begin
      current[m] = 0; none[m] = 0; one[m] = 0; runs[m] = 0;
    end
  end

  // Edges by rule
  //   current  an edge in each selected cycle (the wrapper of release 1.1)
  //   none     an edge in each selected cycle and in the cycle after it
  //   one      as current, plus an edge in the second idle cycle after an access
  //   runs     access runs, the first selected cycle after an idle one
  // The cycles with the core reset asserted are counted once for all macros,
  // since they get an edge by either rule.
  always @(posedge nleq_tb.dut.clk) begin
    if (cycles == 0) first_edge = $realtime;
    last_edge = $realtime;
    cycles++;
    if (!rst_core_n) reset_cycles++;
    for (int m = 0; m < MACROS; m++) begin
      automatic bit sel = !csb[m];
      if (sel) current[m]++;
      if (sel || sel_1[m]) none[m]++;
      if (sel || (sel_2[m] && !sel_1[m])) one[m]++;
      if (sel && !sel_1[m]) runs[m]++;
    end
    sel_2 <= sel_1;
    sel_1 <= ~csb;
  end

  final begin
    $display("MACRO_EDGES cycles %0d reset_cycles %0d time_ns %0.1f", cycles, reset_cycles,
             (last_edge - first_edge));
    for (int m = 0; m < MACROS; m++)
      $display("MACRO_EDGES macro %0d current %0d none %0d one %0d runs %0d", m, current[m], none[m],
               one[m], runs[m]);
  end

endmodule
