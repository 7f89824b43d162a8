// ============================================================================
// nleq_reset_xcheck_tb.sv
// Control outputs and macro selects known after each reset
// ============================================================================

`timescale 1ns / 1ps

// ============================================================================
// Macro selects
// ============================================================================

// Bound to every SRAM macro. From the first clocked core reset on, csb0 must
// be known at every falling clk edge, and in the access phase the block's
// selects must reach the pin.
module nleq_reset_macro_monitor (
  input clk0,
  input csb0
);

  int unknown;
  int first_unknown;
  int selects;

  initial begin
    unknown = 0;
    selects = 0;
    nleq_reset_xcheck_tb.macros_bound++;
  end

  always @(negedge nleq_reset_xcheck_tb.clk) begin
    if (nleq_reset_xcheck_tb.core_reset_seen && csb0 !== 1'b0 && csb0 !== 1'b1) begin
      if (unknown == 0)
        first_unknown = nleq_reset_xcheck_tb.cycle;
      unknown++;
    end
  end

  always @(posedge clk0) begin
    if (nleq_reset_xcheck_tb.accessing && csb0 === 1'b0)
      selects++;
  end

  always @(nleq_reset_xcheck_tb.report) begin
    if (unknown != 0) begin
      $display("csb0 %m  FAIL unknown in %0d cycles, first at cycle %0d", unknown, first_unknown);
      nleq_reset_xcheck_tb.failed++;
    end else if (selects == 0) begin
      $display("csb0 %m  FAIL no select reached the pin in the access phase");
      nleq_reset_xcheck_tb.failed++;
    end else begin
      $display("csb0 %m  pass, %0d selects in the access phase", selects);
    end
  end

endmodule

bind sky130_sram_2kbyte_1rw1r_32x512_8 nleq_reset_macro_monitor u_reset_monitor (
  .clk0 (clk0),
  .csb0 (csb0)
);

bind sky130_sram_1kbyte_1rw1r_32x256_8 nleq_reset_macro_monitor u_reset_monitor (
  .clk0 (clk0),
  .csb0 (csb0)
);

// ============================================================================
// Bench
// ============================================================================

module nleq_reset_xcheck_tb;

  // Kernel banks, from the design's define as in the top level
`ifdef NLEQ_CUBIC_TERMS
  localparam int KERNEL_BANKS  = (`NLEQ_CUBIC_TERMS + 6) / 2;
`else
  localparam int KERNEL_BANKS  = 6;
`endif

  localparam int RESET_CYCLES  = 8;
  localparam int IDLE_CYCLES   = 300;
  localparam int AFTER_CYCLES  = 150;
  localparam int ACCESS_CYCLES = 1500;
  localparam int OUTPUTS       = 8;
  localparam int BANKS         = 2 + KERNEL_BANKS;
  localparam int MACROS        = BANKS;
  localparam int WORDS         = 2 * KERNEL_BANKS;
  localparam int WAIT_LIMIT    = 200;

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
  // Device
  // --------------------------------------------------------------------------

  // test_mode stays at its plusarg from power-up. At 1 with scan_en low the
  // reset synchronizers are bypassed and the block runs as in function.
  logic        test_mode;
  logic        rst_n;
  logic        axi_rst_n;
  logic        in_valid;
  logic [9:0]  in_i;
  logic [9:0]  in_q;
  logic [6:0]  in_term;
  logic        in_sob;
  logic        in_eob;
  logic        s_axi_awvalid;
  logic [13:0] s_axi_awaddr;
  logic        s_axi_wvalid;
  logic [31:0] s_axi_wdata;
  logic        s_axi_arvalid;
  logic [13:0] s_axi_araddr;
  wire  [1:0]  s_axi_bresp;
  wire  [31:0] s_axi_rdata;
  wire  [1:0]  s_axi_rresp;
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
    .test_mode     (test_mode),
    .scan_en       (1'b0),
    .scan_in       (8'd0),
    .scan_out      (scan_out),
    .in_valid      (in_valid),
    .in_ready      (in_ready),
    .in_i          (in_i),
    .in_q          (in_q),
    .in_term       (in_term),
    .in_sob        (in_sob),
    .in_eob        (in_eob),
    .out_valid     (out_valid),
    .out_ready     (1'b1),
    .out_i         (),
    .out_q         (),
    .out_term      (),
    .out_sob       (),
    .out_eob       (),
    .s_axi_awvalid (s_axi_awvalid),
    .s_axi_awready (s_axi_awready),
    .s_axi_awaddr  (s_axi_awaddr),
    .s_axi_wvalid  (s_axi_wvalid),
    .s_axi_wready  (s_axi_wready),
    .s_axi_wdata   (s_axi_wdata),
    .s_axi_wstrb   (4'hF),
    .s_axi_bvalid  (s_axi_bvalid),
    .s_axi_bready  (1'b1),
    .s_axi_bresp   (s_axi_bresp),
    .s_axi_arvalid (s_axi_arvalid),
    .s_axi_arready (s_axi_arready),
    .s_axi_araddr  (s_axi_araddr),
    .s_axi_rvalid  (s_axi_rvalid),
    .s_axi_rready  (1'b1),
    .s_axi_rdata   (s_axi_rdata),
    .s_axi_rresp   (s_axi_rresp)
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
  // Core reset at the wrappers
  // --------------------------------------------------------------------------

  // The bench keeps its own copy of the core reset synchronizer. The first
  // rising clk edge with the core reset asserted at the wrappers must clear
  // scan_seen, and from the falling edge after it scan_seen and every csb0
  // must be known.
  logic [2:0] reset_stages;
  logic       core_reset_seen;
  int         core_reset_cycle;

  initial begin
    reset_stages     = 'x;
    core_reset_seen  = 1'b0;
    core_reset_cycle = -1;
  end

  always @(posedge clk) begin
    if (!core_reset_seen && (test_mode ? rst_n === 1'b0 : reset_stages[2] === 1'b0)) begin
      core_reset_seen  <= 1'b1;
      core_reset_cycle = cycle;
    end
    reset_stages <= {reset_stages[1:0], rst_n};
  end

  // --------------------------------------------------------------------------
  // scan_seen of every wrapper
  // --------------------------------------------------------------------------

  // nleq_reset_probes is written by the check script. It takes each wrapper's
  // scan_seen from the RTL register or from the netlist's flop.
  nleq_reset_probes #(.BANKS(BANKS)) u_probes ();

  int seen_unknown [BANKS];
  int seen_first   [BANKS];
  int powered_up_unknown;

  initial begin
    for (int bank = 0; bank < BANKS; bank++)
      seen_unknown[bank] = 0;
    #1;
    powered_up_unknown = 0;
    for (int bank = 0; bank < BANKS; bank++)
      if ($isunknown(u_probes.scan_seen[bank]))
        powered_up_unknown++;
  end

  always @(negedge clk) begin
    if (core_reset_seen) begin
      for (int bank = 0; bank < BANKS; bank++) begin
        if ($isunknown(u_probes.scan_seen[bank])) begin
          if (seen_unknown[bank] == 0)
            seen_first[bank] = cycle;
          seen_unknown[bank]++;
        end
      end
    end
  end

  // --------------------------------------------------------------------------
  // Access phase
  // --------------------------------------------------------------------------

  // Window writes and reads of terminal 0 reach every kernel bank, and two
  // bursts on the input link take the burst banks in turn. Each wait is
  // bounded, and a wait that runs out is counted.
  logic        accessing;
  int          macros_bound = 0;
  int          timeouts;
  int          bad_responses;
  int          read_errors;
  event        report;

  function automatic logic [13:0] window_address(int terminal, int word);
    return 14'h2000 + 14'(64 * terminal + 4 * word);
  endfunction

  function automatic logic [31:0] window_word(int word);
    return 32'h5A00_0000 ^ (32'(word) * 32'h0101_1337);
  endfunction

  // Falling clk edge ahead of a rising axi_clk, every cycle checked
  task automatic axi_align();
    run(1, 1);
    while (axi_clk !== 1'b0)
      run(1, 1);
  endtask

  task automatic axi_write(logic [13:0] address, logic [31:0] data);
    bit address_done;
    bit data_done;
    bit responded;
    axi_align();
    address_done  = 1'b0;
    data_done     = 1'b0;
    responded     = 1'b0;
    s_axi_awaddr  = address;
    s_axi_wdata   = data;
    s_axi_awvalid = 1'b1;
    s_axi_wvalid  = 1'b1;
    for (int waited = 0; waited < WAIT_LIMIT && !(address_done && data_done); waited++) begin
      if (s_axi_awready === 1'b1) address_done = 1'b1;
      if (s_axi_wready === 1'b1) data_done = 1'b1;
      run(2, 1);
      s_axi_awvalid = !address_done;
      s_axi_wvalid  = !data_done;
    end
    s_axi_awvalid = 1'b0;
    s_axi_wvalid  = 1'b0;
    for (int waited = 0; waited < WAIT_LIMIT && !responded; waited++) begin
      if (s_axi_bvalid === 1'b1) begin
        responded = 1'b1;
        if (s_axi_bresp !== 2'b00) bad_responses++;
      end
      run(2, 1);
    end
    if (!(address_done && data_done && responded)) timeouts++;
  endtask

  task automatic axi_read(logic [13:0] address, output logic [31:0] data);
    bit address_done;
    bit responded;
    axi_align();
    address_done  = 1'b0;
    responded     = 1'b0;
    data          = 'x;
    s_axi_araddr  = address;
    s_axi_arvalid = 1'b1;
    for (int waited = 0; waited < WAIT_LIMIT && !address_done; waited++) begin
      if (s_axi_arready === 1'b1) address_done = 1'b1;
      run(2, 1);
      s_axi_arvalid = !address_done;
    end
    s_axi_arvalid = 1'b0;
    for (int waited = 0; waited < WAIT_LIMIT && !responded; waited++) begin
      if (s_axi_rvalid === 1'b1) begin
        responded = 1'b1;
        data      = s_axi_rdata;
        if (s_axi_rresp !== 2'b00) bad_responses++;
      end
      run(2, 1);
    end
    if (!(address_done && responded)) timeouts++;
  endtask

  task automatic send_burst(int terminal, int length);
    int waited;
    for (int index = 0; index < length; index++) begin
      in_valid = 1'b1;
      in_i     = 10'(37 * index + 5);
      in_q     = 10'(101 * index + 11);
      in_term  = 7'(terminal);
      in_sob   = index == 0;
      in_eob   = index == length - 1;
      for (waited = 0; waited < WAIT_LIMIT && in_ready !== 1'b1; waited++)
        run(1, 1);
      if (waited == WAIT_LIMIT) timeouts++;
      run(1, 1);
    end
    {in_valid, in_i, in_q, in_term, in_sob, in_eob} = '0;
  endtask

  task automatic access_banks();
    logic [31:0] data;
    accessing = 1'b1;
    for (int word = 0; word < WORDS; word++)
      axi_write(window_address(0, word), window_word(word));
    for (int word = 0; word < WORDS; word++) begin
      axi_read(window_address(0, word), data);
      if (data !== window_word(word)) read_errors++;
    end
    send_burst(0, 24);
    send_burst(0, 24);
    run(ACCESS_CYCLES, 1);
    accessing = 1'b0;
  endtask

  // --------------------------------------------------------------------------
  // Reset sequence
  // --------------------------------------------------------------------------

  int failed;

  initial begin
    if (!$value$plusargs("test_mode=%d", test_mode))
      test_mode = 1'b0;
    {in_valid, in_i, in_q, in_term, in_sob, in_eob} = '0;
    {s_axi_awvalid, s_axi_awaddr, s_axi_wvalid, s_axi_wdata, s_axi_arvalid, s_axi_araddr} = '0;
    accessing     = 1'b0;
    timeouts      = 0;
    bad_responses = 0;
    read_errors   = 0;
    checked       = 0;
    first_known   = -1;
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

    // Window accesses and bursts
    access_banks();
    $display("reset xcheck: access phase ended at cycle %0d, test_mode %0d", cycle, test_mode);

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

    if (core_reset_cycle < 0) begin
      failed++;
      $display("reset xcheck: FAIL, no core reset was clocked");
    end else begin
      $display("reset xcheck: first core reset clocked at cycle %0d", core_reset_cycle);
    end
    if (powered_up_unknown != BANKS) begin
      failed++;
      $display("reset xcheck: FAIL, %0d of %0d scan_seen registers unknown at power-up", powered_up_unknown, BANKS);
    end
    for (int bank = 0; bank < BANKS; bank++) begin
      if (seen_unknown[bank] == 0) begin
        $display("scan_seen %s  pass", u_probes.names[bank]);
      end else begin
        failed++;
        $display("scan_seen %s  FAIL unknown in %0d cycles, first at cycle %0d", u_probes.names[bank],
                 seen_unknown[bank], seen_first[bank]);
      end
    end

    -> report;
    #1;
    if (macros_bound != MACROS) begin
      failed++;
      $display("reset xcheck: FAIL, %0d macro monitors bound, expected %0d", macros_bound, MACROS);
    end
    if (timeouts != 0 || bad_responses != 0 || read_errors != 0) begin
      failed++;
      $display("window  FAIL %0d waits ran out, %0d responses not OKAY, %0d of %0d reads differ",
               timeouts, bad_responses, read_errors, WORDS);
    end else begin
      $display("window  pass, %0d writes and %0d reads of terminal 0, two bursts", WORDS, WORDS);
    end

    if (failed != 0)
      $error("reset xcheck: %0d checks failed after reset", failed);
    else
      $display("reset xcheck: pass, %0d cycles checked", checked);
    $finish;
  end

endmodule
