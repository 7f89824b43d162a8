// ============================================================================
// macro_edges.sv
// Counts, per SRAM macro, the clock edges that each select rest rule gives on
// the bench's workload. A second top beside the bench; it reads the wrapper
// ports of the design and prints one MACRO_EDGES line per macro at the end.
//
//   current : an edge in each selected cycle (the wrapper of release 1.1)
//   none    : an edge in each selected cycle and in the cycle after it
//   one     : as current, plus an edge in the second idle cycle after an access
//   reset   : cycles with the core reset asserted, which get an edge by either rule
// ============================================================================

module macro_edges;

  localparam int MACROS = 8;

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

  assign csb[0] = nleq_tb.dut.g_burst_bank[0].u_bank.csb;
  assign csb[1] = nleq_tb.dut.g_burst_bank[1].u_bank.csb;
  assign csb[2] = nleq_tb.dut.g_kernel_bank[0].u_bank.csb;
  assign csb[3] = nleq_tb.dut.g_kernel_bank[1].u_bank.csb;
  assign csb[4] = nleq_tb.dut.g_kernel_bank[2].u_bank.csb;
  assign csb[5] = nleq_tb.dut.g_kernel_bank[3].u_bank.csb;
  assign csb[6] = nleq_tb.dut.g_kernel_bank[4].u_bank.csb;
  assign csb[7] = nleq_tb.dut.g_kernel_bank[5].u_bank.csb;
  assign rst_core_n = nleq_tb.dut.rst_core_n;

  initial begin
    cycles = 0;
    reset_cycles = 0;
    sel_1 = '0;
    sel_2 = '0;
    for (int m = 0; m < MACROS; m++) begin
      current[m] = 0; none[m] = 0; one[m] = 0; runs[m] = 0;
    end
  end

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
