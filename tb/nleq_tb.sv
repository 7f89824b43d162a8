// ============================================================================
// nleq_tb.sv
// Self-checking top-level testbench of nleq
// ============================================================================

`timescale 1ns / 1ps

module nleq_tb;

  import nleq_model_pkg::*;
  import nleq_scoreboard_pkg::*;

  // --------------------------------------------------------------------------
  // Clocks, resets and DUT
  // --------------------------------------------------------------------------

  real    period_ns;
  logic   clk;
  logic   axi_clk;
  logic   rst_n;
  logic   axi_rst_n;
  logic   test_mode;
  longint cycle;
  longint watchdog_cycles;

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
  logic [7:0]  scan_in;
  logic [7:0]  scan_out;

  nleq dut (
    .clk           (clk),
    .axi_clk       (axi_clk),
    .rst_n         (rst_n),
    .axi_rst_n     (axi_rst_n),
    .test_mode     (test_mode),
    .scan_en       (1'b0),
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

  // axi_clk rises with every other clk rising edge. Both clocks change in
  // this one process, so no delta cycle separates their edges. The half
  // period comes from a plusarg, so it cannot be checked to be nonzero.
  // verilator lint_off ZERODLY
  initial begin : clock_generator
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 12.5786;
    clk     = 1'b0;
    axi_clk = 1'b0;
    cycle   = 0;
    forever begin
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
  // verilator lint_on ZERODLY

  // --------------------------------------------------------------------------
  // Bench state
  // --------------------------------------------------------------------------

  typedef struct packed {
    int         gap;
    bit         sob;
    bit         eob;
    bit [6:0]   term;
    bit [9:0]   re;
    bit [9:0]   im;
  } stimulus_t;

  nleq_scoreboard sb;
  string          test_name;
  int             seed;
  int             failures;

  stimulus_t input_queue [$];
  bit        head_started;
  int        gap_left;
  bit        input_hold;
  int        out_ready_percent;
  bit        in_pending;
  bit        out_pending;
  longint    inputs_accepted;
  longint    last_input_cycle;
  int        bursts_queued;

  int        core_reset_request;
  int        axi_reset_request;
  int        core_reset_left;
  int        axi_reset_left;
  longint    core_reset_fall;
  longint    core_reset_rise;
  longint    axi_reset_fall;
  longint    axi_reset_rise;
  bit        bench_live;

  logic        held_valid;
  logic [11:0] held_i;
  logic [11:0] held_q;
  logic [6:0]  held_term;
  logic        held_sob;
  logic        held_eob;

  bit        write_busy;
  bit        read_busy;
  bit        write_busy_last;
  bit        read_busy_last;

  // Bench constellation radii, 1.0 = 1024 at the output
  localparam int RADIUS16_INNER  = 300;
  localparam int RADIUS16_OUTER  = 760;
  localparam int RADIUS32_INNER  = 180;
  localparam int RADIUS32_MIDDLE = 470;
  localparam int RADIUS32_OUTER  = 860;
  localparam real PI = 3.14159265358979;

  bit  terminal_modulation32 [TERMINALS];
  int  terminal_gain [TERMINALS];
  real channel_re [TERMINALS];
  real channel_im [TERMINALS];

  task automatic set_defaults();
    in_valid           = 1'b0;
    in_i               = '0;
    in_q               = '0;
    in_term            = '0;
    in_sob             = 1'b0;
    in_eob             = 1'b0;
    out_ready          = 1'b0;
    rst_n              = 1'b0;
    axi_rst_n          = 1'b0;
    test_mode          = 1'b0;
    scan_in            = '0;
    s_axi_awvalid      = 1'b0;
    s_axi_awaddr       = '0;
    s_axi_wvalid       = 1'b0;
    s_axi_wdata        = '0;
    s_axi_wstrb        = '0;
    s_axi_bready       = 1'b0;
    s_axi_arvalid      = 1'b0;
    s_axi_araddr       = '0;
    s_axi_rready       = 1'b0;
    head_started       = 1'b0;
    gap_left           = 0;
    input_hold         = 1'b0;
    out_ready_percent  = 100;
    in_pending         = 1'b0;
    out_pending        = 1'b0;
    inputs_accepted    = 0;
    last_input_cycle   = 0;
    bursts_queued      = 0;
    core_reset_request = 0;
    axi_reset_request  = 0;
    core_reset_left    = 0;
    axi_reset_left     = 0;
    core_reset_fall    = 0;
    core_reset_rise    = 0;
    axi_reset_fall     = 0;
    axi_reset_rise     = 0;
    bench_live         = 1'b0;
    held_valid         = 1'b0;
    held_i             = '0;
    held_q             = '0;
    held_term          = '0;
    held_sob           = 1'b0;
    held_eob           = 1'b0;
    write_busy         = 1'b0;
    read_busy          = 1'b0;
    write_busy_last    = 1'b0;
    read_busy_last     = 1'b0;
    failures           = 0;
    watchdog_cycles    = 400000;
    for (int t = 0; t < TERMINALS; t++) begin
      terminal_modulation32[t] = 1'b0;
      terminal_gain[t]         = 0;
      channel_re[t]            = 0.0;
      channel_im[t]            = 0.0;
    end
  endtask

  function automatic void bench_fail(string text);
    failures++;
    $display("FAIL cycle %0d: %s", cycle, text);
  endfunction

  function automatic int total_failures();
    return failures + ((sb == null) ? 0 : sb.failures);
  endfunction

  task automatic finish_run();
    if (total_failures() == 0) $display("BENCH PASS");
    else $display("BENCH FAIL (%0d failures)", total_failures());
    $finish;
  endtask

  // --------------------------------------------------------------------------
  // Links and resets
  // --------------------------------------------------------------------------

  // Everything is driven and sampled on the falling edge of clk. The DUT
  // ports are registered, so a handshake that will take place on the next
  // rising edge is known here, and no edge of clk races the bench.
  always @(negedge clk) begin : link
    bit hold_expected;

    // Transfers on the rising edge just passed
    if (in_pending) begin
      stimulus_t head;
      head = input_queue.pop_front();
      head_started = 1'b0;
      inputs_accepted++;
      last_input_cycle = cycle;
      if (sb != null && bench_live)
        sb.record_input(cycle, head.sob, head.eob, int'(head.term),
                        int'($signed(head.re)), int'($signed(head.im)));
      in_pending = 1'b0;
    end
    hold_expected = 1'b0;
    if (held_valid && !out_pending && rst_n && core_reset_left == 0 &&
        cycle > core_reset_rise + 4) hold_expected = 1'b1;
    if (out_pending) begin
      if (sb != null && bench_live && rst_n)
        sb.record_output(cycle, int'(held_term), held_sob, held_eob,
                         int'($signed(held_i)), int'($signed(held_q)));
      out_pending = 1'b0;
    end
    if (hold_expected &&
        (out_valid !== 1'b1 || out_i !== held_i || out_q !== held_q ||
         out_term !== held_term || out_sob !== held_sob || out_eob !== held_eob))
      bench_fail("output changed while out_ready was low");

    // Reset countdown, then new requests
    if (core_reset_left > 0) begin
      core_reset_left--;
      if (core_reset_left == 0) begin
        rst_n = 1'b1;
        core_reset_rise = cycle;
      end
    end
    if (axi_reset_left > 0) begin
      axi_reset_left--;
      if (axi_reset_left == 0) begin
        axi_rst_n = 1'b1;
        axi_reset_rise = cycle;
      end
    end
    if (core_reset_request > 0 && core_reset_left == 0 &&
        (axi_reset_request == 0 || axi_clk == 1'b0)) begin
      core_reset_left    = core_reset_request;
      core_reset_request = 0;
      rst_n              = 1'b0;
      core_reset_fall    = cycle;
      input_queue.delete();
      head_started = 1'b0;
      if (sb != null) begin
        sb.core_reset(cycle);
        bursts_queued = sb.bursts.size();
      end
    end
    if (axi_reset_request > 0 && axi_reset_left == 0 && axi_clk == 1'b0) begin
      axi_reset_left    = axi_reset_request;
      axi_reset_request = 0;
      axi_rst_n         = 1'b0;
      axi_reset_fall    = cycle;
      if (sb != null) sb.axi_reset(cycle);
    end

    // Outputs held low inside a reset, once the synchronizer has passed it
    if (bench_live && !rst_n && cycle >= core_reset_fall + 6 &&
        (in_ready !== 1'b0 || out_valid !== 1'b0))
      bench_fail("in_ready or out_valid high during the core reset");
    if (bench_live && !axi_rst_n && cycle >= axi_reset_fall + 10 &&
        (s_axi_awready !== 1'b0 || s_axi_wready !== 1'b0 || s_axi_arready !== 1'b0 ||
         s_axi_bvalid !== 1'b0 || s_axi_rvalid !== 1'b0))
      bench_fail("AXI4-Lite ready or valid high during the AXI4-Lite reset");

    // Input link
    if (rst_n && !input_hold && input_queue.size() != 0) begin
      if (!head_started) begin
        head_started = 1'b1;
        gap_left     = input_queue[0].gap;
      end
    end
    if (!rst_n || input_hold || input_queue.size() == 0 || gap_left > 0) begin
      if (rst_n && !input_hold && input_queue.size() != 0) gap_left--;
      in_valid = 1'b0;
    end else begin
      in_valid = 1'b1;
      in_sob   = input_queue[0].sob;
      in_eob   = input_queue[0].eob;
      in_term  = input_queue[0].term;
      in_i     = input_queue[0].re;
      in_q     = input_queue[0].im;
    end
    in_pending = in_valid && in_ready === 1'b1;

    // Output link
    if (out_ready_percent >= 100) out_ready = 1'b1;
    else if (out_ready_percent <= 0) out_ready = 1'b0;
    else out_ready = ($urandom_range(99) < out_ready_percent);
    out_pending = bench_live && rst_n && out_valid === 1'b1 && out_ready;
    if (out_valid === 1'b1 && (^{out_i, out_q, out_term, out_sob, out_eob} === 1'bx) &&
        bench_live && rst_n)
      bench_fail("out_valid high with unknown output data");
    held_valid = (out_valid === 1'b1) && !out_ready;
    held_i     = out_i;
    held_q     = out_q;
    held_term  = out_term;
    held_sob   = out_sob;
    held_eob   = out_eob;
  end

  // Responses only for accesses that the bench has outstanding
  always @(negedge clk) begin : axi_response_check
    bit near_reset;
    near_reset = !axi_rst_n || cycle <= axi_reset_rise + 10 || cycle <= axi_reset_fall + 10;
    if (bench_live && !near_reset) begin
      if (s_axi_bvalid === 1'b1 && !write_busy && !write_busy_last)
        bench_fail("s_axi_bvalid with no write outstanding");
      if (s_axi_rvalid === 1'b1 && !read_busy && !read_busy_last)
        bench_fail("s_axi_rvalid with no read outstanding");
    end
    write_busy_last = write_busy;
    read_busy_last  = read_busy;
  end

  always @(negedge clk) begin : watchdog
    if (cycle > watchdog_cycles) begin
      bench_fail($sformatf("watchdog after %0d cycles", cycle));
      finish_run();
    end
    if (total_failures() >= 20) finish_run();
  end

  task automatic wait_cycles(int count);
    repeat (count) @(negedge clk);
  endtask

  // Reset lengths are in clk cycles; the AXI4-Lite reset starts with an
  // axi_clk cycle, so 8 cycles are exactly 4 axi_clk cycles
  task automatic core_reset(int length = 8);
    core_reset_request = length;
    do @(negedge clk); while (core_reset_request != 0);
  endtask

  task automatic axi_reset(int length = 8);
    axi_reset_request = length;
    do @(negedge clk); while (axi_reset_request != 0);
  endtask

  task automatic both_resets(int length = 8);
    core_reset_request = length;
    axi_reset_request  = length;
    do @(negedge clk); while (core_reset_request != 0 || axi_reset_request != 0);
  endtask

  task automatic wait_resets_done();
    while (!rst_n || !axi_rst_n || core_reset_request != 0 || axi_reset_request != 0)
      @(negedge clk);
  endtask

  // --------------------------------------------------------------------------
  // AXI4-Lite master
  // --------------------------------------------------------------------------

  // Falling clk edge just before a rising axi_clk edge
  task automatic axi_slot();
    do @(negedge clk); while (axi_clk !== 1'b0);
  endtask

  task automatic axi_write(input bit [13:0] address, input bit [31:0] data,
                           input bit [3:0] strobe, output bit [1:0] response,
                           output bit answered, output int event_id,
                           input int address_delay = 0, input int data_delay = 0,
                           input int ready_delay = 0);
    bit     address_done;
    bit     data_done;
    bit     taken;
    bit     seen_valid;
    logic [1:0] seen_response;
    int     slots;

    // One write at a time; several threads may ask
    while (write_busy) @(negedge clk);
    write_busy    = 1'b1;
    address_done  = 1'b0;
    data_done     = 1'b0;
    taken         = 1'b0;
    seen_valid    = 1'b0;
    seen_response = 2'b00;
    answered      = 1'b0;
    response      = 2'b11;
    event_id      = -1;
    slots         = 0;
    axi_slot();
    forever begin
      if (axi_rst_n !== 1'b1) break;
      if (seen_valid && (s_axi_bvalid !== 1'b1 || s_axi_bresp !== seen_response))
        bench_fail("s_axi_bvalid or s_axi_bresp changed before s_axi_bready");

      s_axi_awaddr  = address;
      s_axi_awvalid = !address_done && address_delay == 0;
      s_axi_wdata   = data;
      s_axi_wstrb   = strobe;
      s_axi_wvalid  = !data_done && data_delay == 0;
      if (address_delay > 0) address_delay--;
      if (data_delay > 0) data_delay--;
      if (s_axi_bvalid === 1'b1 && ready_delay > 0) begin
        ready_delay--;
        s_axi_bready = 1'b0;
      end else begin
        s_axi_bready = (ready_delay == 0);
      end

      if (s_axi_awvalid && s_axi_awready === 1'b1) address_done = 1'b1;
      if (s_axi_wvalid && s_axi_wready === 1'b1) data_done = 1'b1;
      if (address_done && data_done && !taken) begin
        taken = 1'b1;
        if (sb != null) event_id = sb.write_taken(cycle + 1, address, data, strobe);
      end
      if (s_axi_bready && s_axi_bvalid === 1'b1) begin
        if (!taken) bench_fail("write response before the write was taken");
        response = s_axi_bresp;
        answered = 1'b1;
        if (sb != null) sb.write_answered(event_id, cycle + 1, response);
        axi_slot();
        break;
      end
      seen_valid    = (s_axi_bvalid === 1'b1);
      seen_response = s_axi_bresp;
      slots++;
      if (slots > 6000) begin
        bench_fail($sformatf("write to %04h hangs", address));
        break;
      end
      axi_slot();
    end
    s_axi_awvalid = 1'b0;
    s_axi_wvalid  = 1'b0;
    s_axi_bready  = 1'b0;
    write_busy    = 1'b0;
  endtask

  task automatic axi_read(input bit [13:0] address, output bit [31:0] data,
                          output bit [1:0] response, output bit answered,
                          input int ready_delay = 0);
    bit      address_done;
    bit      seen_valid;
    logic [31:0] seen_data;
    longint  requested;
    int      slots;

    while (read_busy) @(negedge clk);
    read_busy    = 1'b1;
    address_done = 1'b0;
    seen_valid   = 1'b0;
    seen_data    = '0;
    answered     = 1'b0;
    response     = 2'b11;
    data         = '0;
    requested    = 0;
    slots        = 0;
    axi_slot();
    forever begin
      if (axi_rst_n !== 1'b1) break;
      if (seen_valid && (s_axi_rvalid !== 1'b1 || s_axi_rdata !== seen_data))
        bench_fail("s_axi_rvalid or s_axi_rdata changed before s_axi_rready");

      s_axi_araddr  = address;
      s_axi_arvalid = !address_done;
      if (s_axi_rvalid === 1'b1 && ready_delay > 0) begin
        ready_delay--;
        s_axi_rready = 1'b0;
      end else begin
        s_axi_rready = (ready_delay == 0);
      end

      if (s_axi_arvalid && s_axi_arready === 1'b1) begin
        address_done = 1'b1;
        requested    = cycle + 1;
      end
      if (s_axi_rready && s_axi_rvalid === 1'b1) begin
        if (!address_done) bench_fail("read data before the read address was taken");
        data     = s_axi_rdata;
        response = s_axi_rresp;
        answered = 1'b1;
        if ($isunknown(s_axi_rdata) && response == RESP_OKAY)
          bench_fail($sformatf("read of %04h returns unknown bits", address));
        if (sb != null && response == RESP_OKAY && nleq_scoreboard::is_window(address))
          sb.window_read(address, data, requested, cycle + 1);
        axi_slot();
        break;
      end
      seen_valid = (s_axi_rvalid === 1'b1);
      seen_data  = s_axi_rdata;
      slots++;
      if (slots > 6000) begin
        bench_fail($sformatf("read of %04h hangs", address));
        break;
      end
      axi_slot();
    end
    s_axi_arvalid = 1'b0;
    s_axi_rready  = 1'b0;
    read_busy     = 1'b0;
  endtask

  task automatic write_word(bit [13:0] address, bit [31:0] data, bit [3:0] strobe = 4'hF);
    bit [1:0] response;
    bit       answered;
    int       event_id;
    axi_write(address, data, strobe, response, answered, event_id,
              $urandom_range(1), $urandom_range(1), 0);
    if (!answered || response != RESP_OKAY)
      bench_fail($sformatf("write to %04h: response %0d, answered %0d", address, response, answered));
  endtask

  task automatic read_word(bit [13:0] address, output bit [31:0] data);
    bit [1:0] response;
    bit       answered;
    axi_read(address, data, response, answered, $urandom_range(1));
    if (!answered || response != RESP_OKAY)
      bench_fail($sformatf("read of %04h: response %0d, answered %0d", address, response, answered));
  endtask

  task automatic expect_register(bit [13:0] address, bit [31:0] value, bit [31:0] mask = '1);
    bit [31:0] data;
    read_word(address, data);
    if ((data & mask) !== (value & mask))
      bench_fail($sformatf("register %04h reads %08h, expected %08h (mask %08h)",
                           address, data, value, mask));
  endtask

  function automatic bit [13:0] window_address(int terminal, int word);
    return ADDR_KERNEL + 14'(64 * terminal + 4 * word);
  endfunction

  // --------------------------------------------------------------------------
  // Stimulus
  // --------------------------------------------------------------------------

  function automatic bit [31:0] control_word(int mu_linear, int mu_cubic, int gain,
                                             bit modulation32);
    return {19'd0, modulation32, 2'd0, 2'(gain), 4'(mu_cubic), 4'(mu_linear)};
  endfunction

  function automatic bit [31:0] coefficient(int re, int im);
    return {16'(im), 16'(re)};
  endfunction

  function automatic int random_signed(int magnitude);
    return int'($urandom_range(2 * magnitude)) - magnitude;
  endfunction

  // Unit linear tap at the gain, small random other taps
  task automatic init_terminal(int terminal, bit modulation32, int gain = 0,
                               int mu_linear = 9, int mu_cubic = 11);
    terminal_modulation32[terminal] = modulation32;
    terminal_gain[terminal]         = gain;
    write_word(window_address(terminal, 0), coefficient(16384 >>> gain, random_signed(300)));
    for (int k = 1; k < sb.taps; k++)
      write_word(window_address(terminal, k),
                 coefficient(random_signed(k < LINEAR_TAPS ? 400 : 600),
                             random_signed(k < LINEAR_TAPS ? 400 : 600)));
    write_word(window_address(terminal, sb.taps),
               control_word(mu_linear, mu_cubic, gain, modulation32) |
               (32'($urandom_range(7)) << 13));
  endtask

  task automatic configure(int adapt, int pilot_length, bit [127:0] pattern);
    write_word(ADDR_CTRL, 32'(adapt));
    write_word(ADDR_PILOT_LEN, 32'(pilot_length));
    write_word(ADDR_PILOT_PAT0, pattern[31:0]);
    write_word(ADDR_PILOT_PAT1, pattern[63:32]);
    write_word(ADDR_PILOT_PAT2, pattern[95:64]);
    write_word(ADDR_PILOT_PAT3, pattern[127:96]);
    write_word(ADDR_RADIUS16, {4'd0, 12'(RADIUS16_OUTER), 4'd0, 12'(RADIUS16_INNER)});
    write_word(ADDR_RADIUS32A, {4'd0, 12'(RADIUS32_MIDDLE), 4'd0, 12'(RADIUS32_INNER)});
    write_word(ADDR_RADIUS32B, 32'(RADIUS32_OUTER));
  endtask

  function automatic bit [127:0] random_pattern();
    return {$urandom, $urandom, $urandom, $urandom};
  endfunction

  // Constellation point in output units, then an amplifier with AM/AM and
  // AM/PM compression and a short memory, at half scale on the input
  function automatic void channel_sample(int terminal, real point_re, real point_im,
                                         output int sample_re, output int sample_im);
    real re, im, level, amplitude, phase, rotated_re, rotated_im;
    re = 0.5 * point_re + 0.10 * channel_re[terminal];
    im = 0.5 * point_im + 0.10 * channel_im[terminal];
    channel_re[terminal] = 0.5 * point_re;
    channel_im[terminal] = 0.5 * point_im;
    level      = (re * re + im * im) / (450.0 * 450.0);
    amplitude  = 1.0 - 0.12 * level;
    phase      = 0.20 * level;
    rotated_re = amplitude * (re * $cos(phase) - im * $sin(phase));
    rotated_im = amplitude * (re * $sin(phase) + im * $cos(phase));
    sample_re  = int'($floor(rotated_re + 0.5)) + random_signed(3);
    sample_im  = int'($floor(rotated_im + 0.5)) + random_signed(3);
    sample_re  = (sample_re > 511) ? 511 : (sample_re < -512) ? -512 : sample_re;
    sample_im  = (sample_im > 511) ? 511 : (sample_im < -512) ? -512 : sample_im;
  endfunction

  function automatic void random_point(bit modulation32, output real re, output real im);
    int  ring_pick;
    real radius, angle;
    ring_pick = $urandom_range(modulation32 ? 31 : 15);
    if (ring_pick < 4) begin
      radius = modulation32 ? RADIUS32_INNER : RADIUS16_INNER;
      angle  = (2 * ring_pick + 1) * PI / 4.0;
    end else if (ring_pick < 16) begin
      radius = modulation32 ? RADIUS32_MIDDLE : RADIUS16_OUTER;
      angle  = (2 * (ring_pick - 4) + 1) * PI / 12.0;
    end else begin
      radius = RADIUS32_OUTER;
      angle  = (2 * (ring_pick - 16) + 1) * PI / 16.0;
    end
    re = radius * $cos(angle);
    im = radius * $sin(angle);
  endfunction

  typedef enum int {
    SAMPLES_CHANNEL,
    SAMPLES_FULL_SCALE
  } sample_style_t;

  // Queue one burst; returns the index that the scoreboard will give it.
  // gap_percent of the symbols wait 1 to max_gap cycles.
  function automatic int queue_burst(int terminal, int length, bit with_eob = 1'b1,
                                     int gap_percent = 0, int max_gap = 0,
                                     int first_gap = 0,
                                     sample_style_t style = SAMPLES_CHANNEL);
    int        pilots;
    bit        modulation32;
    stimulus_t entry;
    modulation32 = terminal_modulation32[terminal];
    pilots = int'(sb.config_shadow.pilot_length);
    for (int n = 0; n < length; n++) begin
      real re, im;
      int  sample_re, sample_im;
      if (style == SAMPLES_FULL_SCALE) begin
        sample_re = ($urandom_range(1) == 0) ? 511 : -512;
        sample_im = ($urandom_range(1) == 0) ? 511 : -512;
        if ($urandom_range(3) == 0) sample_re = random_signed(511);
      end else begin
        if (n < pilots) begin
          re = (modulation32 ? RADIUS32_INNER : RADIUS16_INNER) * 0.7071;
          im = re;
          if (sb.config_shadow.pilot_pattern[2 * n]) re = -re;
          if (sb.config_shadow.pilot_pattern[2 * n + 1]) im = -im;
        end else begin
          random_point(modulation32, re, im);
        end
        channel_sample(terminal, re, im, sample_re, sample_im);
      end
      entry.gap  = (n == 0) ? first_gap :
                   (int'($urandom_range(99)) < gap_percent) ? int'($urandom_range(max_gap, 1)) : 0;
      entry.sob  = (n == 0);
      entry.eob  = with_eob && (n == length - 1);
      entry.term = 7'(terminal);
      entry.re   = 10'(sample_re);
      entry.im   = 10'(sample_im);
      input_queue.push_back(entry);
    end
    bursts_queued++;
    return bursts_queued - 1;
  endfunction

  function automatic void queue_symbol(bit sob, bit eob, int terminal, int gap = 0);
    stimulus_t entry;
    entry.gap  = gap;
    entry.sob  = sob;
    entry.eob  = eob;
    entry.term = 7'(terminal);
    entry.re   = 10'(random_signed(200));
    entry.im   = 10'(random_signed(200));
    input_queue.push_back(entry);
    if (sob) bursts_queued++;
  endfunction

  // --------------------------------------------------------------------------
  // Waits and checks
  // --------------------------------------------------------------------------

  task automatic wait_until_stored(int burst, int limit = 20000);
    int waited;
    waited = 0;
    while (sb.bursts.size() <= burst) begin
      @(negedge clk);
      if (++waited > limit) begin
        bench_fail($sformatf("burst %0d never entered", burst));
        return;
      end
    end
  endtask

  task automatic wait_until_started(int burst, int limit = 20000);
    int waited;
    waited = 0;
    wait_until_stored(burst, limit);
    while (!sb.bursts[burst].evaluated && !sb.bursts[burst].lost) begin
      @(negedge clk);
      if (++waited > limit) begin
        bench_fail($sformatf("burst %0d never left", burst));
        return;
      end
    end
  endtask

  task automatic wait_until_done(int burst, int limit = 20000);
    int waited;
    waited = 0;
    wait_until_stored(burst, limit);
    while (!sb.bursts[burst].resolved) begin
      @(negedge clk);
      if (++waited > limit) begin
        bench_fail($sformatf("burst %0d never completed", burst));
        return;
      end
    end
  endtask

  task automatic wait_outputs(int limit = 40000);
    int waited;
    waited = 0;
    while (input_queue.size() != 0 || sb.pending_bursts()) begin
      @(negedge clk);
      if (++waited > limit) begin
        bench_fail($sformatf("%0d symbols still queued and %0d outputs missing",
                             input_queue.size(), sb.expected.size()));
        return;
      end
    end
  endtask

  // Every output is in; STATUS must then read idle, which also means that
  // every set has been written back
  task automatic wait_idle();
    bit [31:0] status;
    bit [1:0]  response;
    bit        answered;
    int        polls;
    wait_outputs();
    polls = 0;
    do begin
      axi_read(ADDR_STATUS, status, response, answered);
      polls++;
      if (polls > 200) begin
        bench_fail($sformatf("STATUS stays at %08h after the last output", status));
        return;
      end
    end while (!status[1]);
    if (status !== STATUS_RESET)
      bench_fail($sformatf("STATUS reads %08h when idle", status));
    sb.idle_seen(cycle);
  endtask

  task automatic check_terminal(int terminal);
    bit [31:0] data;
    for (int w = 0; w < WINDOW_WORDS; w++) read_word(window_address(terminal, w), data);
  endtask

  task automatic check_counters();
    expect_register(ADDR_BURSTS, 32'(sb.bursts_sent));
    expect_register(ADDR_ERRORS, sb.framer.errors_register());
  endtask

  task automatic check_config_registers();
    expect_register(ADDR_CTRL, config_read(sb.config_shadow, ADDR_CTRL));
    expect_register(ADDR_PILOT_LEN, config_read(sb.config_shadow, ADDR_PILOT_LEN));
    expect_register(ADDR_PILOT_PAT0, config_read(sb.config_shadow, ADDR_PILOT_PAT0));
    expect_register(ADDR_PILOT_PAT1, config_read(sb.config_shadow, ADDR_PILOT_PAT1));
    expect_register(ADDR_PILOT_PAT2, config_read(sb.config_shadow, ADDR_PILOT_PAT2));
    expect_register(ADDR_PILOT_PAT3, config_read(sb.config_shadow, ADDR_PILOT_PAT3));
    expect_register(ADDR_RADIUS16, config_read(sb.config_shadow, ADDR_RADIUS16));
    expect_register(ADDR_RADIUS32A, config_read(sb.config_shadow, ADDR_RADIUS32A));
    expect_register(ADDR_RADIUS32B, config_read(sb.config_shadow, ADDR_RADIUS32B));
  endtask

  // Wait for idle, then read back every used terminal and the counters
  task automatic final_checks(int terminals [$]);
    wait_idle();
    foreach (terminals[i]) check_terminal(terminals[i]);
    check_counters();
    check_config_registers();
  endtask

  // --------------------------------------------------------------------------
  // Start of every run
  // --------------------------------------------------------------------------

  task automatic start_run();
    bit [31:0] id;
    int        cubic_terms;

    // Both resets from time zero; nothing is judged before they end
    core_reset_left = 10;
    axi_reset_left  = 10;
    rst_n           = 1'b0;
    axi_rst_n       = 1'b0;
    wait_resets_done();
    wait_cycles(4);
    bench_live = 1'b1;

    read_word(ADDR_ID, id);
    cubic_terms = int'(id[7:0]);
    if (id[31:8] !== ID_BASE[31:8] || cubic_terms < 4 || cubic_terms > MAX_CUBIC_TERMS ||
        cubic_terms % 2 != 0) begin
      bench_fail($sformatf("ID reads %08h", id));
      cubic_terms = 6;
    end
    sb = new(cubic_terms);
    $display("nleq: CUBIC_TERMS %0d, test %s, seed %0d, period %0.4f ns",
             cubic_terms, test_name, seed, period_ns);
  endtask

  // --------------------------------------------------------------------------
  // Workload
  // --------------------------------------------------------------------------

  task automatic test_workload();
    int terminals [$] = '{3, 18, 27, 40, 51, 66, 77, 85, 99, 104, 117, 126};
    int lengths [$]   = '{32, 512, 48, 256, 512, 32, 96, 200, 64, 384, 40, 128, 300, 32,
                          512, 72, 160, 33, 450, 90, 36, 288, 512, 44};
    int order;
    int previous;
    int figure;
    longint span;

    watchdog_cycles = 60000;
    configure(0, 16, random_pattern());
    foreach (terminals[i])
      init_terminal(terminals[i], 1'(i % 2), 0, 8 + i % 3, 10 + i % 3);

    previous = -1;
    foreach (lengths[b]) begin
      order = (5 * b + b / 4) % terminals.size();
      if (terminals[order] == previous) order = (order + 1) % terminals.size();
      void'(queue_burst(terminals[order], lengths[b]));
      previous = terminals[order];
    end
    final_checks(terminals);

    span   = sb.last_output_cycle - sb.first_output_cycle;
    figure = int'((100 * span + sb.output_count - 2) / (sb.output_count - 1));
    $display("workload: %0d symbols in %0d bursts, outputs from cycle %0d to %0d",
             sb.output_count, lengths.size(), sb.first_output_cycle, sb.last_output_cycle);
    $display("FIGURE cycles_per_symbol_x100 %0d", figure);
    if (figure > 200) bench_fail($sformatf("cycles_per_symbol_x100 is %0d, above 200", figure));
  endtask

  // --------------------------------------------------------------------------
  // Back-pressure and input gaps
  // --------------------------------------------------------------------------

  task automatic test_backpressure();
    int terminals [$] = '{2, 9, 33, 47, 60, 71, 88, 120};
    int symbols;
    int length;
    int pick;

    watchdog_cycles = 80000;
    configure(0, 8 * $urandom_range(4), random_pattern());
    foreach (terminals[i])
      init_terminal(terminals[i], 1'($urandom_range(1)), $urandom_range(1), 8 + $urandom_range(3),
                    10 + $urandom_range(3));

    symbols = 0;
    while (symbols < 2600) begin
      pick = $urandom_range(99);
      length = (pick < 15) ? 1 + $urandom_range(7) :
               (pick < 80) ? 8 + $urandom_range(120) : 129 + $urandom_range(383);
      void'(queue_burst(terminals[$urandom_range(terminals.size() - 1)], length, 1'b1,
                        40, 1 + $urandom_range(12), $urandom_range(30)));
      symbols += length;
      out_ready_percent = 30 + $urandom_range(60);
      while (input_queue.size() > 300) @(negedge clk);
    end

    // One terminal back to back while the output stalls
    for (int i = 0; i < 16; i++) begin
      void'(queue_burst(terminals[i % 2], 2 + $urandom_range(12), 1'b1, 0, 0, $urandom_range(4)));
      void'(queue_burst(terminals[i % 2], 2 + $urandom_range(12), 1'b1, 0, 0, $urandom_range(4)));
      out_ready_percent = 20 + 10 * (i % 4);
    end
    final_checks(terminals);
  endtask

  // --------------------------------------------------------------------------
  // Short bursts
  // --------------------------------------------------------------------------

  task automatic check_rate_bound(int first, int last);
    int qualified;
    qualified = 0;
    for (int b = first; b < last; b++) begin
      nleq_burst current, next;
      int        bound;
      longint    spacing;
      current = sb.bursts[b];
      next    = sb.bursts[b + 1];
      if (current.lost || next.lost) continue;
      if (next.last_in + 16 > current.last_out) continue;
      bound   = 2 * current.outputs + ((current.terminal == next.terminal) ? 60 : 40);
      spacing = next.first_out - current.first_out;
      qualified++;
      if (spacing > longint'(bound))
        bench_fail($sformatf("burst %0d (%0d symbols, terminal %0d) to burst %0d (terminal %0d): %0d cycles, bound %0d",
                             b, current.outputs, current.terminal, b + 1, next.terminal,
                             spacing, bound));
    end
    $display("short: rate bound checked on %0d of %0d burst pairs", qualified, last - first);
    if (qualified < (last - first) / 4)
      bench_fail("too few burst pairs were fully buffered to check the rate bound");
  endtask

  task automatic test_short();
    int terminals [$] = '{5, 12, 21, 34, 55, 89, 110};
    int lengths [$]   = '{1, 2, 3, 4, 5, 512};
    int first;
    int last;
    int previous;
    int terminal;
    int gaps [$] = '{0, 1, 2, 3, 5, 8, 13, 21, 40, 80, 0, 0};

    watchdog_cycles = 60000;
    configure(0, 4, random_pattern());
    foreach (terminals[i]) init_terminal(terminals[i], 1'(i % 2), 0, 7 + i % 4, 9 + i % 4);

    // One burst at a time, each followed by a read-back of its set
    foreach (lengths[i]) begin
      void'(queue_burst(terminals[i], lengths[i]));
      wait_idle();
      check_terminal(terminals[i]);
    end

    // Back-to-back short bursts at full input rate
    out_ready_percent = 100;
    previous = -1;
    first = bursts_queued;
    for (int b = 0; b < 60; b++) begin
      terminal = terminals[$urandom_range(terminals.size() - 1)];
      if (terminal == previous && b % 7 != 0)
        terminal = terminals[(b + 3) % terminals.size()];
      last = queue_burst(terminal, 1 + $urandom_range(30));
      previous = terminal;
    end
    wait_idle();
    check_rate_bound(first, last);

    // One terminal back to back, with a growing gap before each start
    foreach (gaps[i]) void'(queue_burst(89, 1 + $urandom_range(39), 1'b1, 0, 0, gaps[i]));
    for (int i = 0; i < 6; i++) void'(queue_burst(110, 1 + $urandom_range(5)));

    // One terminal, each burst closed by the start of the next
    for (int i = 0; i < 10; i++)
      void'(queue_burst(34, 1 + $urandom_range(30), 1'b0, 0, 0, (i % 3) * 7));
    void'(queue_burst(34, 5));
    final_checks(terminals);
  endtask

  // --------------------------------------------------------------------------
  // Register map and kernel window
  // --------------------------------------------------------------------------

  task automatic check_register_map();
    bit [13:0] unlisted [$] = '{14'h000C, 14'h002C, 14'h003C, 14'h0040, 14'h0100,
                                14'h1000, 14'h1FFC};
    bit [13:0] writable [$] = '{ADDR_CTRL, ADDR_PILOT_LEN, ADDR_PILOT_PAT0, ADDR_PILOT_PAT1,
                                ADDR_PILOT_PAT2, ADDR_PILOT_PAT3, ADDR_RADIUS16,
                                ADDR_RADIUS32A, ADDR_RADIUS32B};

    // Reset values
    expect_register(ADDR_ID, ID_BASE | 32'(sb.cubic_terms));
    foreach (writable[i]) expect_register(writable[i], 32'd0);
    expect_register(ADDR_STATUS, STATUS_RESET);
    expect_register(ADDR_BURSTS, 32'd0);
    expect_register(ADDR_ERRORS, 32'd0);
    foreach (unlisted[i]) expect_register(unlisted[i], 32'd0);

    // Reserved bits are not stored, read-only registers ignore writes
    foreach (writable[i]) write_word(writable[i], 32'hFFFF_FFFF);
    check_config_registers();
    expect_register(ADDR_PILOT_LEN, 32'd64);
    write_word(ADDR_PILOT_LEN, 32'h0000_0041);
    expect_register(ADDR_PILOT_LEN, 32'd64);
    write_word(ADDR_PILOT_LEN, 32'h0000_0040);
    expect_register(ADDR_PILOT_LEN, 32'd64);
    write_word(ADDR_PILOT_LEN, 32'h0000_003F);
    expect_register(ADDR_PILOT_LEN, 32'd63);
    foreach (unlisted[i]) write_word(unlisted[i], 32'hFFFF_FFFF);
    foreach (unlisted[i]) expect_register(unlisted[i], 32'd0);
    write_word(ADDR_ID, 32'h0);
    write_word(ADDR_STATUS, 32'hFFFF_FFFF);
    write_word(ADDR_BURSTS, 32'hFFFF_FFFF);
    write_word(ADDR_ERRORS, 32'hFFFF_FFFF);
    expect_register(ADDR_ID, ID_BASE | 32'(sb.cubic_terms));
    expect_register(ADDR_STATUS, STATUS_RESET);
    expect_register(ADDR_BURSTS, 32'd0);
    expect_register(ADDR_ERRORS, 32'd0);

    // Byte strobes on registers
    write_word(ADDR_PILOT_PAT0, 32'h0000_0000);
    write_word(ADDR_PILOT_PAT0, 32'h1122_3344, 4'b0101);
    expect_register(ADDR_PILOT_PAT0, 32'h0022_0044);
    write_word(ADDR_PILOT_PAT0, 32'hAABB_CCDD, 4'b1000);
    expect_register(ADDR_PILOT_PAT0, 32'hAA22_0044);
    write_word(ADDR_RADIUS16, 32'h0ABC_0DEF, 4'b0011);
    expect_register(ADDR_RADIUS16, 32'h0FFF_0DEF);
    write_word(ADDR_RADIUS32A, 32'h0123_0456, 4'b1100);
    expect_register(ADDR_RADIUS32A, 32'h0123_0FFF);
    write_word(ADDR_CTRL, 32'h0000_0002, 4'b0000);
    expect_register(ADDR_CTRL, 32'h0000_0003);
    check_config_registers();
  endtask

  task automatic check_window_words();
    bit [31:0] data;
    bit [1:0]  response;
    bit        answered;
    int        event_id;

    // Words above the control word read zero and take no writes
    init_terminal(100, 1'b0);
    for (int w = sb.taps + 1; w < WINDOW_WORDS; w++) begin
      axi_write(window_address(100, w), 32'hDEAD_BEEF, 4'hF, response, answered, event_id);
      if (response != RESP_OKAY) bench_fail($sformatf("write to unused word %0d: SLVERR", w));
    end
    wait_idle();
    check_terminal(100);

    // Byte strobes on kernel words
    init_terminal(101, 1'b1);
    write_word(window_address(101, 3), 32'h1122_3344);
    write_word(window_address(101, 3), 32'hAAAA_AAAA, 4'b0001);
    write_word(window_address(101, 3), 32'hBBBB_BBBB, 4'b0110);
    write_word(window_address(101, 3), 32'hCCCC_CCCC, 4'b0000);
    write_word(window_address(101, sb.taps), 32'h0000_1FFF);
    write_word(window_address(101, sb.taps), 32'h5500_00A5, 4'b1001);
    wait_idle();
    read_word(window_address(101, 3), data);
    if (data !== 32'h11BB_BBAA) bench_fail($sformatf("strobed kernel word reads %08h", data));
    read_word(window_address(101, sb.taps), data);
    if (data !== 32'h5500_1FA5) bench_fail($sformatf("strobed control word reads %08h", data));

    // A read and a complete write offered together: the write is served first
    fork
      begin
        bit [1:0] write_response;
        bit       write_answered;
        int       write_event;
        axi_write(window_address(101, 4), 32'h7654_3210, 4'hF, write_response, write_answered,
                  write_event);
      end
      begin
        bit [31:0] value;
        bit [1:0]  read_response;
        bit        read_answered;
        axi_read(window_address(101, 4), value, read_response, read_answered);
        if (value !== 32'h7654_3210)
          bench_fail($sformatf("read offered with a write returns %08h, not the new word", value));
      end
    join
    wait_idle();
  endtask

  // One window write, then a read of the same word, from another thread
  task automatic window_access_at(longint when, int terminal, int word, bit [31:0] data,
                                  bit [3:0] strobe);
    bit [31:0] value;
    while (cycle < when) @(negedge clk);
    write_word(window_address(terminal, word), data, strobe);
    read_word(window_address(terminal, word), value);
  endtask

  // Writes and reads to the active, the next and the retiring terminal in
  // every phase of a burst
  task automatic check_window_phases();
    int offsets [$] = '{-6, 0, 2, 5, 9, 14, 20, 40, 70, 100, 118, 126, 132, 140, 150, 170,
                       200, 240};
    int active;
    int next;
    int first;
    int target;
    int word;
    bit [31:0] data;

    foreach (offsets[i]) begin
      active = 60 + 2 * (i % 4);
      next   = active + 1;
      target = (i % 3 == 1) ? next : active;
      word   = (i % 4 == 3) ? sb.taps : 1 + (i % sb.taps);
      data   = (word == sb.taps) ? control_word(6 + i % 5, 8 + i % 4, 0, terminal_modulation32[target]) :
                                   coefficient(random_signed(12000), random_signed(12000));
      first = queue_burst(active, 64, 1'b1, 0, 0, 8);
      void'(queue_burst(next, 48));
      void'(queue_burst(active, 24));
      wait_until_stored(first);
      fork
        window_access_at(sb.bursts[first].first_in + longint'(offsets[i]), target, word, data,
                         (i % 5 == 4) ? 4'b0011 : 4'b1111);
        begin
          bit [31:0] value;
          wait_until_started(first);
          wait_cycles(20 + 3 * i);
          read_word(window_address(active, 0), value);
        end
      join
      if (i % 6 == 5) wait_idle();
    end
    wait_idle();
  endtask

  task automatic test_window();
    int terminals [$] = '{0, 60, 61, 62, 63, 64, 65, 66, 67, 100, 101};

    watchdog_cycles = 80000;
    check_register_map();
    configure(0, 12, random_pattern());

    // The first burst after a core reset is of terminal 0
    foreach (terminals[i]) if (terminals[i] < 100) init_terminal(terminals[i], 1'(i % 2));
    void'(queue_burst(0, 40));
    wait_idle();
    check_terminal(0);
    check_counters();

    check_window_words();
    check_window_phases();

    core_reset();
    wait_resets_done();
    void'(queue_burst(0, 40));
    void'(queue_burst(60, 20));
    final_checks(terminals);
  endtask

  // --------------------------------------------------------------------------
  // Resets
  // --------------------------------------------------------------------------

  // After a core reset: unchanged words, or for a terminal whose burst was
  // cut, its words before the burst or its written-back set
  task automatic read_back_after_core_reset(int terminals [$]);
    bit [31:0] data;
    bit [1:0]  response;
    bit        answered;
    wait_idle();
    foreach (terminals[i]) begin
      int terminal;
      terminal = terminals[i];
      for (int w = 0; w < WINDOW_WORDS; w++) begin
        axi_read(window_address(terminal, w), data, response, answered);
        if (response != RESP_OKAY) bench_fail("window read after a core reset: SLVERR");
        if (sb.uncertain[terminal]) sb.adopt(terminal, w, data, cycle);
      end
      if (sb.uncertain[terminal]) sb.adopted(terminal);
    end
    check_counters();
    expect_register(ADDR_STATUS, STATUS_RESET);
  endtask

  // A window write while a reset is asserted at a chosen cycle of it
  task automatic window_write_under_reset(int terminal, int word, int delay, bit axi_side,
                                          bit both);
    bit [31:0] old_value;
    bit [31:0] new_value;
    bit [31:0] value;
    bit [1:0]  response;
    bit        answered;
    int        event_id;

    old_value = sb.expected_word(terminal, word);
    new_value = coefficient(random_signed(30000), random_signed(30000));
    fork
      axi_write(window_address(terminal, word), new_value, 4'hF, response, answered, event_id);
      begin
        axi_slot();
        wait_cycles(delay);
        if (both) both_resets();
        else if (axi_side) axi_reset();
        else core_reset();
      end
    join
    wait_resets_done();
    wait_cycles(2);
    if (axi_side && !answered) begin
      // Applied completely or not at all, with no response
      read_word(window_address(terminal, word), value);
      if (event_id < 0 && value !== old_value)
        bench_fail($sformatf("write cut by the AXI4-Lite reset before it was taken left %08h",
                             value));
      else if (value !== old_value && value !== new_value)
        bench_fail($sformatf("write cut by the AXI4-Lite reset left %08h (old %08h, new %08h)",
                             value, old_value, new_value));
      sb.settle_aborted(event_id, value === new_value);
    end else if (!answered) begin
      bench_fail($sformatf("window write with the core reset %0d cycles in gets no response", delay));
    end
    if (both || axi_side) configure(0, 8, random_pattern());
    wait_idle();
    read_word(window_address(terminal, word), value);
    if (answered && response == RESP_OKAY && value !== new_value)
      bench_fail($sformatf("write answered OKAY under reset did not land (%08h)", value));
    if (answered && response == RESP_SLVERR && value !== old_value)
      bench_fail($sformatf("write answered SLVERR under reset changed the word (%08h)", value));
  endtask

  task automatic window_read_under_reset(int terminal, int word, int delay, bit axi_side);
    bit [31:0] value;
    bit [1:0]  response;
    bit        answered;
    fork
      axi_read(window_address(terminal, word), value, response, answered);
      begin
        axi_slot();
        wait_cycles(delay);
        if (axi_side) axi_reset();
        else core_reset();
      end
    join
    wait_resets_done();
    if (!axi_side && !answered)
      bench_fail($sformatf("window read with the core reset %0d cycles in gets no response", delay));
    if (axi_side) configure(0, 8, random_pattern());
    wait_idle();
  endtask

  // Cycles from a reset pin edge to the first sample of that side's ready
  // at its reset level and back, with nothing offered on either link
  task automatic reset_edges(bit axi_side, output int fall_cycles, output int rise_cycles);
    logic ready;
    wait_idle();
    if (axi_side) axi_reset();
    else core_reset();
    fall_cycles = -1;
    rise_cycles = -1;
    for (int i = 0; i < 40; i++) begin
      ready = axi_side ? s_axi_arready : in_ready;
      if (fall_cycles < 0 && ready === 1'b0)
        fall_cycles = int'(cycle - (axi_side ? axi_reset_fall : core_reset_fall));
      if ((axi_side ? axi_rst_n : rst_n) && ready === 1'b1) begin
        rise_cycles = int'(cycle - (axi_side ? axi_reset_rise : core_reset_rise));
        break;
      end
      @(negedge clk);
    end
    wait_resets_done();
  endtask

  // With test_mode high and scan_en low, each reset reaches its flops
  // straight from the pin. Readies are low on the first sample after the
  // fall, and return one synchronizer (three edges of the own clock) sooner.
  task automatic check_reset_bypass();
    int core_fall [2];
    int core_rise [2];
    int axi_fall [2];
    int axi_rise [2];
    bit [31:0] value;

    for (int mode = 0; mode < 2; mode++) begin
      test_mode = 1'(mode);
      wait_cycles(4);
      reset_edges(1'b0, core_fall[mode], core_rise[mode]);
      reset_edges(1'b1, axi_fall[mode], axi_rise[mode]);
      if (mode == 1) begin
        write_word(ADDR_PILOT_LEN, 32'd12);
        expect_register(ADDR_PILOT_LEN, 32'd12);
        read_word(window_address(21, 0), value);
      end
    end
    test_mode = 1'b0;
    wait_cycles(4);
    $display("reset edges, functional: core %0d/%0d, AXI4-Lite %0d/%0d; bypass: core %0d/%0d, AXI4-Lite %0d/%0d",
             core_fall[0], core_rise[0], axi_fall[0], axi_rise[0],
             core_fall[1], core_rise[1], axi_fall[1], axi_rise[1]);

    if (core_fall[1] != 1 || axi_fall[1] != 1)
      bench_fail($sformatf("test_mode: readies low %0d (in_ready) and %0d (s_axi_arready) cycles after the reset pin falls",
                           core_fall[1], axi_fall[1]));
    if (core_rise[0] < 0 || core_rise[1] != core_rise[0] - 3)
      bench_fail($sformatf("test_mode: in_ready returns %0d cycles after rst_n rises, %0d without",
                           core_rise[1], core_rise[0]));
    if (axi_rise[0] < 0 || axi_rise[1] != axi_rise[0] - 6)
      bench_fail($sformatf("test_mode: s_axi_arready returns %0d cycles after axi_rst_n rises, %0d without",
                           axi_rise[1], axi_rise[0]));
  endtask

  task automatic test_resets();
    int terminals [$] = '{10, 11, 12, 13, 20, 21};
    int offsets [$]   = '{3, 17, 40, 75, 110, 150};
    int burst;
    bit [31:0] value;
    bit [1:0]  response;
    bit        answered;
    int        event_id;

    watchdog_cycles = 120000;
    configure(0, 8, random_pattern());
    foreach (terminals[i]) init_terminal(terminals[i], 1'(i % 2));
    wait_idle();

    // Core reset alone in mid-traffic, at several points of a burst pair;
    // the next burst is offered from the first cycle after the reset
    foreach (offsets[i]) begin
      burst = queue_burst(10 + i % 2, 60);
      void'(queue_burst(12, 40));
      wait_until_stored(burst);
      wait_cycles(offsets[i]);
      core_reset();
      void'(queue_burst(13, 30));
      wait_resets_done();
      wait_outputs();
      read_back_after_core_reset(terminals);
    end

    // A long core reset: registers answer, the window gives SLVERR
    void'(queue_burst(10, 100));
    wait_cycles(90);
    core_reset_request = 400;
    do @(negedge clk); while (core_reset_request != 0);
    wait_cycles(10);
    expect_register(ADDR_STATUS, 32'h2, 32'h2);
    expect_register(ADDR_BURSTS, 32'd0);
    expect_register(ADDR_ERRORS, 32'd0);
    expect_register(ADDR_CTRL, config_read(sb.config_shadow, ADDR_CTRL));
    axi_write(window_address(20, 2), 32'h1234_5678, 4'hF, response, answered, event_id);
    if (!answered || response != RESP_SLVERR)
      bench_fail($sformatf("window write during the core reset: response %0d", response));
    axi_read(window_address(20, 2), value, response, answered);
    if (!answered || response != RESP_SLVERR)
      bench_fail($sformatf("window read during the core reset: response %0d", response));
    wait_resets_done();
    read_back_after_core_reset(terminals);

    // A window write offered as the core reset ends
    core_reset();
    while (!rst_n) @(negedge clk);
    value = coefficient(random_signed(30000), random_signed(30000));
    axi_write(window_address(20, 5), value, 4'hF, response, answered, event_id);
    if (!answered) bench_fail("window write after the core reset gets no response");
    if (response != RESP_OKAY)
      $display("window write offered as the core reset ends: SLVERR");
    wait_idle();
    check_terminal(20);

    // Core reset, AXI4-Lite reset and both, in each cycle of a window write
    for (int delay = 0; delay < 14; delay++)
      window_write_under_reset(20, delay % (sb.taps + 1), delay, 1'b0, 1'b0);
    for (int delay = 0; delay < 14; delay += 2)
      window_write_under_reset(21, delay % (sb.taps + 1), delay, 1'b1, 1'b0);
    for (int delay = 0; delay < 8; delay += 2)
      window_write_under_reset(20, 3, delay, 1'b1, 1'b1);
    for (int delay = 0; delay < 10; delay += 3) window_read_under_reset(21, 1, delay, 1'b0);
    for (int delay = 0; delay < 10; delay += 4) window_read_under_reset(21, 2, delay, 1'b1);
    read_back_after_core_reset(terminals);

    // AXI4-Lite reset alone: a burst already set up completes bit-exactly
    burst = queue_burst(10, 200);
    void'(queue_burst(11, 50));
    wait_until_started(burst);
    wait_cycles(30);
    axi_reset();
    wait_resets_done();

    // First access in the first cycle after the reset
    write_word(window_address(21, 0), coefficient(16384, 0));
    check_config_registers();
    configure(0, 8, random_pattern());
    wait_idle();
    check_terminal(10);

    check_reset_bypass();
    configure(0, 8, random_pattern());

    // Both resets in mid-traffic
    burst = queue_burst(12, 120);
    void'(queue_burst(13, 60));
    wait_until_started(burst);
    wait_cycles(50);
    both_resets();
    void'(queue_burst(10, 30));
    wait_resets_done();
    check_config_registers();
    configure(0, 8, random_pattern());
    read_back_after_core_reset(terminals);

    void'(queue_burst(11, 80));
    void'(queue_burst(12, 40));
    final_checks(terminals);
  endtask

  // --------------------------------------------------------------------------
  // Limits
  // --------------------------------------------------------------------------

  task automatic test_limits();
    int terminals [$] = '{30, 31, 32, 33, 34, 35, 36};
    int burst;
    longint stored;
    bit [31:0] status;

    watchdog_cycles = 100000;
    configure(0, 64, '1);

    // Full-scale 32APSK with large coefficients and large radii
    terminal_modulation32[30] = 1'b1;
    terminal_gain[30]         = 3;
    write_word(window_address(30, 0), coefficient(32767, 32767));
    for (int k = 1; k < sb.taps; k++)
      write_word(window_address(30, k), coefficient((k % 2 != 0) ? -32768 : 32767, 30000 - 5000 * (k % 3)));
    write_word(window_address(30, sb.taps), control_word(1, 0, 3, 1'b1));
    terminal_modulation32[31] = 1'b1;
    write_word(window_address(31, 0), coefficient(-32768, -32768));
    for (int k = 1; k < sb.taps; k++)
      write_word(window_address(31, k), coefficient(random_signed(32767), random_signed(32767)));
    write_word(window_address(31, sb.taps), control_word(0, 2, 2, 1'b1));
    write_word(ADDR_RADIUS32A, {4'd0, 12'hFFF, 4'd0, 12'hFFF});
    write_word(ADDR_RADIUS32B, 32'hFFF);
    void'(queue_burst(30, 300, 1'b1, 0, 0, 0, SAMPLES_FULL_SCALE));
    void'(queue_burst(31, 200, 1'b1, 0, 0, 0, SAMPLES_FULL_SCALE));
    wait_idle();
    check_terminal(30);
    check_terminal(31);

    configure(0, 16, random_pattern());
    for (int t = 32; t <= 36; t++) init_terminal(t, 1'(t % 2));

    // 512 symbols with no end tag, then a 513th (orphan)
    void'(queue_burst(32, 512, 1'b0));
    queue_symbol(1'b0, 1'b1, 32);
    wait_idle();
    check_counters();

    // A start inside an open burst
    void'(queue_burst(33, 30, 1'b0));
    void'(queue_burst(34, 20));
    wait_idle();
    check_counters();

    // A burst with no end tag keeps its last symbol until the next start.
    // The loop holds with it, so the two symbols issued before it stay in
    // the stages up to c4 and may not leave either.
    burst = queue_burst(35, 20, 1'b0);
    wait_until_stored(burst);
    wait_cycles(400);
    if (sb.bursts[burst].outputs < 17 || sb.bursts[burst].outputs > 19)
      bench_fail($sformatf("open burst without its end tag: %0d of 20 symbols left",
                           sb.bursts[burst].outputs));
    read_word(ADDR_STATUS, status);
    if (status[1]) bench_fail("STATUS reads idle with a symbol stored");
    void'(queue_burst(36, 10));
    wait_idle();
    check_counters();

    // Four symbols with no end tag after an idle loop: the first three issue,
    // so exactly one output leaves while the burst waits
    burst = queue_burst(35, 4, 1'b0);
    wait_until_stored(burst);
    wait_cycles(400);
    if (sb.bursts[burst].outputs != 1)
      bench_fail($sformatf("open burst of four symbols after an idle loop: %0d left, expected 1",
                           sb.bursts[burst].outputs));
    void'(queue_burst(36, 10));
    wait_idle();
    check_counters();

    // Both banks full: the input stops until a bank is free
    out_ready_percent = 0;
    stored = inputs_accepted;
    void'(queue_burst(32, 512));
    void'(queue_burst(33, 512));
    void'(queue_burst(34, 100));
    wait_cycles(2600);
    if (inputs_accepted - stored < 1024 || inputs_accepted - stored > 1025)
      bench_fail($sformatf("%0d symbols accepted with out_ready low", inputs_accepted - stored));
    if (last_input_cycle > cycle - 400)
      bench_fail("symbols accepted with both banks full");
    out_ready_percent = 100;
    wait_idle();
    check_counters();

    // Orphans and early starts stop at 255
    for (int n = 0; n < 260; n++) queue_symbol(1'b0, 1'(n % 2), 32);
    for (int n = 0; n < 258; n++) queue_symbol(1'b1, 1'b0, 33 + n % 3, n % 3);
    queue_symbol(1'b1, 1'b1, 36);
    final_checks(terminals);
  endtask

  // --------------------------------------------------------------------------
  // Adaptation modes, modulations, pilots and gains
  // --------------------------------------------------------------------------

  task automatic test_modes();
    int terminals [$] = '{70, 71, 72, 73, 74, 75, 76, 77};
    int adapts [$]    = '{0, 0, 1, 1, 2, 3, 1, 0};
    int pilots [$]    = '{0, 64, 0, 64, 16, 64, 100, 1};
    int last;

    watchdog_cycles = 80000;
    configure(0, 0, random_pattern());
    foreach (terminals[i])
      init_terminal(terminals[i], 1'(i % 2), i / 2, 6 + i % 3, 8 + i % 4);

    last = -1;
    foreach (adapts[m]) begin
      // Registers change only between two set-ups that the bench can see
      if (last >= 0) wait_until_started(last);
      write_word(ADDR_CTRL, 32'(adapts[m]));
      write_word(ADDR_PILOT_LEN, 32'(pilots[m]));
      write_word(ADDR_PILOT_PAT0 + 14'(4 * (m % 4)), $urandom);
      wait_cycles(8);
      foreach (terminals[i])
        last = queue_burst(terminals[(i + m) % terminals.size()], 50 + $urandom_range(40));
    end

    // Registers written while a burst runs apply from the next set-up
    write_word(ADDR_CTRL, 32'd0);
    write_word(ADDR_PILOT_LEN, 32'd20);
    wait_cycles(8);
    for (int i = 0; i < 2; i++) begin
      last = queue_burst(terminals[i], 300);
      wait_until_started(last);
      wait_cycles(40);
      write_word(ADDR_CTRL, 32'(2 - 2 * i));
      write_word(ADDR_PILOT_LEN, 32'(64 - 44 * i));
      write_word(ADDR_PILOT_PAT1, $urandom);
      write_word(ADDR_RADIUS16, {4'd0, 12'(RADIUS16_OUTER + 60), 4'd0, 12'(RADIUS16_INNER - 40)});
      write_word(ADDR_RADIUS32A, {4'd0, 12'(RADIUS32_MIDDLE - 50), 4'd0, 12'(RADIUS32_INNER + 30)});
      write_word(ADDR_RADIUS32B, 32'(RADIUS32_OUTER - 70));
      wait_cycles(8);
      void'(queue_burst(terminals[i + 2], 60));
    end
    final_checks(terminals);
  endtask

  // --------------------------------------------------------------------------
  // Random mix
  // --------------------------------------------------------------------------

  task automatic test_random();
    int terminals [$] = '{1, 8, 15, 22, 43, 64, 79, 91, 106, 127};
    int symbols;
    int length;
    longint next_register;
    longint next_window;

    watchdog_cycles = 80000;
    configure($urandom_range(1), $urandom_range(32), random_pattern());
    foreach (terminals[i])
      init_terminal(terminals[i], 1'($urandom_range(1)), $urandom_range(2), 7 + $urandom_range(4),
                    9 + $urandom_range(4));

    symbols = 0;
    next_register = cycle + 600;
    next_window   = cycle + 300;
    fork
      while (symbols < 1500) begin
        length = ($urandom_range(3) == 0) ? 1 + $urandom_range(300) : 1 + $urandom_range(40);
        void'(queue_burst(terminals[$urandom_range(terminals.size() - 1)], length,
                          ($urandom_range(7) != 0), 20, 6, $urandom_range(10)));
        symbols += length;
        out_ready_percent = ($urandom_range(2) == 0) ? 100 : 40 + $urandom_range(50);
        while (input_queue.size() > 200) @(negedge clk);
      end
      while (symbols < 1500) begin
        int terminal;
        int word;
        int delay;
        @(negedge clk);
        if (cycle >= next_register) begin
          case ($urandom_range(3))
            0: write_word(ADDR_CTRL, $urandom_range(3));
            1: write_word(ADDR_PILOT_LEN, $urandom_range(70));
            2: write_word(ADDR_PILOT_PAT0 + 14'(4 * $urandom_range(3)), $urandom);
            default: write_word(ADDR_RADIUS16, {4'd0, 12'(RADIUS16_OUTER + random_signed(40)),
                                                4'd0, 12'(RADIUS16_INNER + random_signed(20))});
          endcase
          delay = 500 + int'($urandom_range(400));
          next_register = cycle + longint'(delay);
        end
        if (cycle >= next_window) begin
          bit [31:0] value;
          terminal = terminals[$urandom_range(terminals.size() - 1)];
          word     = $urandom_range(sb.taps - 1);
          write_word(window_address(terminal, word),
                     coefficient(random_signed(3000), random_signed(3000)), 4'($urandom_range(15)));
          read_word(window_address(terminals[$urandom_range(terminals.size() - 1)],
                                   $urandom_range(WINDOW_WORDS - 1)), value);
          delay = 200 + int'($urandom_range(300));
          next_window = cycle + longint'(delay);
        end
      end
    join
    // Close a burst left open by a missing end tag
    queue_symbol(1'b1, 1'b1, terminals[0]);
    final_checks(terminals);
  endtask

  // --------------------------------------------------------------------------
  // Run
  // --------------------------------------------------------------------------

  initial begin : main
    set_defaults();
    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    void'($urandom(seed));
    start_run();
    sb.verbose = $test$plusargs("verbose");
    case (test_name)
      "workload":     test_workload();
      "backpressure": test_backpressure();
      "short":        test_short();
      "window":       test_window();
      "resets":       test_resets();
      "limits":       test_limits();
      "modes":        test_modes();
      "random":       test_random();
      default:        bench_fail($sformatf("unknown test %s", test_name));
    endcase
    $display("%s: %0d outputs checked, %0d bursts, %0d cycles", test_name,
             sb.outputs_checked, sb.bursts.size(), cycle);
    finish_run();
  end

endmodule
