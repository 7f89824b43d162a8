// ============================================================================
// nleq_reset_xcheck_tb.sv
// Control outputs known after each reset, from power-up
// ============================================================================

`timescale 1ns / 1ps

module nleq_reset_xcheck_tb;

  localparam int RESET_CYCLES = 8;
  localparam int IDLE_CYCLES  = 300;
  localparam int AFTER_CYCLES = 150;
  localparam int OUTPUTS      = 8;

  // --------------------------------------------------------------------------
  // Clocks
  // --------------------------------------------------------------------------

  // axi_clk is clk divided by 2, both from this one process, rising together.
  logic clk;
  logic axi_clk;
  int   cycle;

  initial begin
    clk     = 1'b0;
    axi_clk = 1'b0;
    cycle   = 0;
    forever begin
      #5;
      clk     = 1'b1;
      axi_clk = ~axi_clk;
      cycle++;
      #5;
      clk     = 1'b0;
    end
  end

  // --------------------------------------------------------------------------
  // Device with idle inputs
  // --------------------------------------------------------------------------

  logic        rst_n;
  logic        axi_rst_n;
  wire         in_ready;
  wire         out_valid;
  wire         s_axi_awready;
  wire         s_axi_wready;
  wire         s_axi_bvalid;
  wire         s_axi_arready;
  wire         s_axi_rvalid;
  wire  [7:0]  scan_out;

  nleq dut (
    .clk           (clk),
    .axi_clk       (axi_clk),
    .rst_n         (rst_n),
    .axi_rst_n     (axi_rst_n),
    .test_mode     (1'b0),
    .scan_en       (1'b0),
    .scan_in       (8'd0),
    .scan_out      (scan_out),
    .in_valid      (1'b0),
    .in_ready      (in_ready),
    .in_i          (10'd0),
    .in_q          (10'd0),
    .in_term       (7'd0),
    .in_sob        (1'b0),
    .in_eob        (1'b0),
    .out_valid     (out_valid),
    .out_ready     (1'b1),
    .out_i         (),
    .out_q         (),
    .out_term      (),
    .out_sob       (),
    .out_eob       (),
    .s_axi_awvalid (1'b0),
    .s_axi_awready (s_axi_awready),
    .s_axi_awaddr  (14'd0),
    .s_axi_wvalid  (1'b0),
    .s_axi_wready  (s_axi_wready),
    .s_axi_wdata   (32'd0),
    .s_axi_wstrb   (4'd0),
    .s_axi_bvalid  (s_axi_bvalid),
    .s_axi_bready  (1'b1),
    .s_axi_bresp   (),
    .s_axi_arvalid (1'b0),
    .s_axi_arready (s_axi_arready),
    .s_axi_araddr  (14'd0),
    .s_axi_rvalid  (s_axi_rvalid),
    .s_axi_rready  (1'b1),
    .s_axi_rdata   (),
    .s_axi_rresp   ()
  );

  // --------------------------------------------------------------------------
  // Unknown control outputs
  // --------------------------------------------------------------------------

  string names [OUTPUTS] = '{"in_ready     ", "out_valid    ", "s_axi_awready", "s_axi_wready ",
                             "s_axi_bvalid ", "s_axi_arready", "s_axi_rvalid ", "scan_out     "};
  int    unknown_count [OUTPUTS];
  int    first_unknown [OUTPUTS];
  int    checked;
  int    first_known;

  function automatic logic [OUTPUTS-1:0] unknown();
    return {$isunknown(scan_out), $isunknown(s_axi_rvalid), $isunknown(s_axi_arready),
            $isunknown(s_axi_bvalid), $isunknown(s_axi_wready), $isunknown(s_axi_awready),
            $isunknown(out_valid), $isunknown(in_ready)};
  endfunction

  // Outputs are sampled at the falling clk edge, ahead of any input change.
  task automatic run(int count, bit check);
    logic [OUTPUTS-1:0] now;
    repeat (count) begin
      @(negedge clk);
      now = unknown();
      if (now == '0 && first_known < 0)
        first_known = cycle;
      if (check) begin
        checked++;
        for (int index = 0; index < OUTPUTS; index++) begin
          if (now[index]) begin
            if (unknown_count[index] == 0)
              first_unknown[index] = cycle;
            unknown_count[index]++;
          end
        end
      end
    end
  endtask

  // --------------------------------------------------------------------------
  // Reset sequence
  // --------------------------------------------------------------------------

  int failed;

  initial begin
    checked     = 0;
    first_known = -1;
    for (int index = 0; index < OUTPUTS; index++)
      unknown_count[index] = 0;

    // Power-up: every flop is X, both resets low for the shortest allowed time
    rst_n     = 1'b0;
    axi_rst_n = 1'b0;
    run(RESET_CYCLES - 1, 0);
    run(1, 1);
    rst_n     = 1'b1;
    axi_rst_n = 1'b1;
    if (first_known < 0)
      $display("reset xcheck: power-up reset released at cycle %0d, control outputs still unknown", cycle);
    else
      $display("reset xcheck: power-up reset released at cycle %0d, control outputs known from cycle %0d",
               cycle, first_known);
    run(IDLE_CYCLES, 1);

    // Core reset alone
    rst_n = 1'b0;
    run(RESET_CYCLES, 1);
    rst_n = 1'b1;
    $display("reset xcheck: core reset released at cycle %0d", cycle);
    run(AFTER_CYCLES, 1);

    // AXI4-Lite reset alone, from the falling clk edge before a rising axi_clk
    while (axi_clk !== 1'b0)
      run(1, 1);
    axi_rst_n = 1'b0;
    run(RESET_CYCLES, 1);
    axi_rst_n = 1'b1;
    $display("reset xcheck: AXI4-Lite reset released at cycle %0d", cycle);
    run(AFTER_CYCLES, 1);

    // ------------------------------------------------------------------------
    // Results
    // ------------------------------------------------------------------------

    failed = 0;
    for (int index = 0; index < OUTPUTS; index++) begin
      if (unknown_count[index] == 0) begin
        $display("%s  pass", names[index]);
      end else begin
        failed++;
        $display("%s  FAIL unknown in %0d cycles, first at cycle %0d", names[index],
                 unknown_count[index], first_unknown[index]);
      end
    end
    if (failed != 0)
      $error("reset xcheck: %0d control outputs unknown after reset", failed);
    else
      $display("reset xcheck: pass, %0d cycles checked", checked);
    $finish;
  end

endmodule
