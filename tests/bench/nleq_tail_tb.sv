// ============================================================================
// nleq_tail_tb.sv
// Burst tail held by the next burst's pause
// ============================================================================

`timescale 1ns / 1ps

module nleq_tail_tb;

  import nleq_model_pkg::*;

  // --------------------------------------------------------------------------
  // Case and bounds
  // --------------------------------------------------------------------------

  localparam int TERMINAL_A   = 20;
  localparam int TERMINAL_B   = 21;
  localparam int LENGTH_A     = 20;
  localparam int PAUSE        = 4000;
  localparam int WRITE_AFTER  = 100;
  localparam int RESET_AFTER  = 500;
  localparam int RESET_LENGTH = 8;
  localparam int WRITE_WORD   = 3;

  // Last output after the last input. The last symbol issues at most
  // 2 + 1 + 15 + 1 + 2 (L - 1) cycles after the first input (stored, set-up
  // decision, load and slicer table, slot phase, one symbol a slot), and its
  // output leaves 5 + 2 cycles after its issue (c4, FIFO and output
  // register). The last input comes at least L - 1 cycles after the first.
  localparam int OUTPUT_DERIVED = 2 + 1 + 15 + 1 + 5 + 2 + (LENGTH_A - 1);
  localparam int OUTPUT_BOUND   = OUTPUT_DERIVED + 15;

  // Window write from its offer to its response. Address and data taken in
  // two axi_clk cycles, the request crossing, the rest of A's write-back
  // (12 cycles from its last issue), a load and a write-back ahead on the
  // port, the bank write, the acknowledge crossing and the response register.
  localparam int WRITE_DERIVED = 4 + 2 + 12 + (5 + 3) + 2 + 2 + 2;
  localparam int WRITE_BOUND   = WRITE_DERIVED + 16;

  // STATUS read offered behind the write, from its offer to its response
  localparam int READ_PATH    = 2 + 2 + 1 + 2 + 2;
  localparam int STATUS_BOUND = WRITE_BOUND + READ_PATH + 7;

  // Written back 12 cycles after the last issue, which comes ahead of the
  // last output, so a window read offered 20 cycles after it sees the set
  localparam int WRITTEN_BACK_AFTER = 20;

  localparam int PILOT_LENGTH = 4;
  localparam bit [127:0] PILOT_PATTERN = 128'h3C96_5AA5_0FF0_C33C_1E2D_4B78_9A5C_E1D2;
  localparam int RADIUS_INNER = 300;
  localparam int RADIUS_OUTER = 760;
  localparam real PI = 3.14159265358979;

  // --------------------------------------------------------------------------
  // Clocks and DUT
  // --------------------------------------------------------------------------

  real    period_ns;
  logic   clk;
  logic   axi_clk;
  logic   rst_n;
  logic   axi_rst_n;
  longint cycle;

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
  logic [7:0]  scan_out;

  nleq dut (
    .clk           (clk),
    .axi_clk       (axi_clk),
    .rst_n         (rst_n),
    .axi_rst_n     (axi_rst_n),
    .test_mode     (1'b0),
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

  // Both clocks change in one process, so their rising edges share a time
  // step with no delta cycle between them.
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

  // --------------------------------------------------------------------------
  // Bench state
  // --------------------------------------------------------------------------

  typedef struct packed {
    bit       sob;
    bit       eob;
    bit [6:0] term;
    bit [9:0] re;
    bit [9:0] im;
  } symbol_t;

  typedef struct {
    int     length;
    longint output_cycles;
    longint write_cycles;
    longint status_cycles;
    bit     written_back;
    bit     kept;
  } result_t;

  int        cubic_terms;
  int        taps;
  int        first_length;
  int        last_length;
  int        failures;
  longint    watchdog_cycles;

  symbol_t   input_queue [$];
  bit        in_pending;
  symbol_t   burst_a [LENGTH_A];
  symbol_t   burst_b [$];
  int        expected_re [LENGTH_A];
  int        expected_im [LENGTH_A];

  bit [31:0] words_before [WINDOW_WORDS];
  bit [31:0] words_control [WINDOW_WORDS];
  bit [31:0] words_model [WINDOW_WORDS];
  int        changed_word;
  longint    control_delay;

  // Per run, from the links
  longint    a_first_input;
  longint    a_last_input;
  longint    b_last_input;
  longint    a_last_output;
  int        a_outputs;
  int        b_outputs;
  int        b_inputs;

  bit        write_taken;
  int        b_outputs_in_pause;

  // Check counters
  int        control_reached;
  int        output_reached;
  int        write_reached;
  int        status_reached;
  int        written_back_reached;
  int        reset_reached;
  int        pause_reached;

  result_t   results [$];

  function automatic void fail(string text);
    failures++;
    $error("nleq_tail: %s", text);
  endfunction

  always @(negedge clk) begin : watchdog
    if (cycle > watchdog_cycles) begin
      fail($sformatf("watchdog after %0d cycles", cycle));
      $display("nleq_tail: FAIL");
      $display("BENCH FAIL");
      $finish;
    end
  end

  // --------------------------------------------------------------------------
  // Links
  // --------------------------------------------------------------------------

  // Driven and sampled on the falling edge of clk. Every port is registered,
  // so a handshake seen here takes place on the next rising edge.
  always @(negedge clk) begin : input_link
    if (in_pending) begin
      symbol_t head;
      head = input_queue.pop_front();
      if (head.term == 7'(TERMINAL_A)) begin
        if (head.sob) a_first_input = cycle;
        if (head.eob) a_last_input = cycle;
      end else begin
        b_inputs++;
        b_last_input = cycle;
      end
      in_pending = 1'b0;
    end
    if (rst_n && input_queue.size() != 0) begin
      in_valid = 1'b1;
      in_sob   = input_queue[0].sob;
      in_eob   = input_queue[0].eob;
      in_term  = input_queue[0].term;
      in_i     = input_queue[0].re;
      in_q     = input_queue[0].im;
    end else begin
      in_valid = 1'b0;
    end
    in_pending = in_valid && in_ready === 1'b1;
  end

  always @(negedge clk) begin : output_link
    if (rst_n && out_valid === 1'b1 && out_ready) begin
      if (out_term === 7'(TERMINAL_A)) begin
        if (a_outputs >= LENGTH_A) begin
          fail($sformatf("output %0d of terminal %0d, burst A has %0d symbols",
                         a_outputs, TERMINAL_A, LENGTH_A));
        end else begin
          if (out_sob !== (a_outputs == 0) || out_eob !== (a_outputs == LENGTH_A - 1))
            fail($sformatf("A's output %0d has tags sob %b eob %b", a_outputs, out_sob, out_eob));
          if (int'($signed(out_i)) != expected_re[a_outputs] ||
              int'($signed(out_q)) != expected_im[a_outputs])
            fail($sformatf("A's output %0d is (%0d, %0d), the model gives (%0d, %0d)", a_outputs,
                           $signed(out_i), $signed(out_q), expected_re[a_outputs],
                           expected_im[a_outputs]));
          if (out_eob === 1'b1) a_last_output = cycle + 1;
        end
        a_outputs++;
      end else if (out_term === 7'(TERMINAL_B)) begin
        if (out_sob !== (b_outputs == 0))
          fail($sformatf("B's output %0d has sob %b", b_outputs, out_sob));
        b_outputs++;
      end else begin
        fail($sformatf("output of terminal %0d", out_term));
      end
    end
  end

  // --------------------------------------------------------------------------
  // AXI4-Lite master
  // --------------------------------------------------------------------------

  // Falling clk edge just before a rising axi_clk edge
  task automatic axi_slot();
    do @(negedge clk); while (axi_clk !== 1'b0);
  endtask

  // Offered and replied are the clk edges of the first valid and of the
  // response handshake. The access is given up after limit cycles.
  task automatic axi_write(input bit [13:0] address, input bit [31:0] data, input longint limit,
                           output bit answered, output bit [1:0] response,
                           output longint offered, output longint replied);
    bit address_done;
    bit data_done;
    answered     = 1'b0;
    response     = 2'b11;
    replied      = -1;
    address_done = 1'b0;
    data_done    = 1'b0;
    write_taken  = 1'b0;
    axi_slot();
    offered       = cycle + 1;
    s_axi_awaddr  = address;
    s_axi_wdata   = data;
    s_axi_wstrb   = 4'hF;
    s_axi_awvalid = 1'b1;
    s_axi_wvalid  = 1'b1;
    s_axi_bready  = 1'b1;
    forever begin
      if (s_axi_awvalid && s_axi_awready === 1'b1) address_done = 1'b1;
      if (s_axi_wvalid && s_axi_wready === 1'b1) data_done = 1'b1;
      if (s_axi_bvalid === 1'b1) begin
        answered = 1'b1;
        response = s_axi_bresp;
        replied  = cycle + 1;
        axi_slot();
        break;
      end
      if (cycle + 1 - offered > limit) break;
      axi_slot();
      if (address_done) s_axi_awvalid = 1'b0;
      if (data_done) s_axi_wvalid = 1'b0;
      if (address_done && data_done) write_taken = 1'b1;
    end
    s_axi_awvalid = 1'b0;
    s_axi_wvalid  = 1'b0;
    s_axi_bready  = 1'b0;
  endtask

  task automatic axi_read(input bit [13:0] address, input longint limit,
                          output bit answered, output bit [1:0] response, output bit [31:0] data,
                          output longint offered, output longint replied);
    bit address_done;
    answered     = 1'b0;
    response     = 2'b11;
    data         = '0;
    replied      = -1;
    address_done = 1'b0;
    axi_slot();
    offered       = cycle + 1;
    s_axi_araddr  = address;
    s_axi_arvalid = 1'b1;
    s_axi_rready  = 1'b1;
    forever begin
      if (s_axi_arvalid && s_axi_arready === 1'b1) address_done = 1'b1;
      if (s_axi_rvalid === 1'b1) begin
        answered = 1'b1;
        response = s_axi_rresp;
        data     = s_axi_rdata;
        replied  = cycle + 1;
        axi_slot();
        break;
      end
      if (cycle + 1 - offered > limit) break;
      axi_slot();
      if (address_done) s_axi_arvalid = 1'b0;
    end
    s_axi_arvalid = 1'b0;
    s_axi_rready  = 1'b0;
  endtask

  task automatic write_register(bit [13:0] address, bit [31:0] data);
    bit       answered;
    bit [1:0] response;
    longint   offered;
    longint   replied;
    axi_write(address, data, 400, answered, response, offered, replied);
    if (!answered || response != RESP_OKAY)
      fail($sformatf("write to %04h: answered %0d, response %0d", address, answered, response));
  endtask

  task automatic read_register(bit [13:0] address, output bit [31:0] data);
    bit       answered;
    bit [1:0] response;
    longint   offered;
    longint   replied;
    axi_read(address, 400, answered, response, data, offered, replied);
    if (!answered || response != RESP_OKAY)
      fail($sformatf("read of %04h: answered %0d, response %0d", address, answered, response));
  endtask

  function automatic bit [13:0] window_address(int terminal, int word);
    return ADDR_KERNEL + 14'(64 * terminal + 4 * word);
  endfunction

  task automatic read_terminal(int terminal, output bit [31:0] words [WINDOW_WORDS]);
    for (int w = 0; w < WINDOW_WORDS; w++) words[w] = '0;
    for (int w = 0; w <= taps; w++) read_register(window_address(terminal, w), words[w]);
  endtask

  // --------------------------------------------------------------------------
  // Stimulus
  // --------------------------------------------------------------------------

  int unsigned random_state = 32'h2545_F491;

  function automatic int unsigned next_random();
    random_state = random_state * 32'd1664525 + 32'd1013904223;
    return random_state >> 8;
  endfunction

  function automatic bit [31:0] initial_word(int terminal, int word);
    int re;
    int im;
    if (word == taps) return {19'd0, 1'b0, 2'd0, 2'd0, 4'd11, 4'd9};
    re = (word * 37 + terminal * 11) % 601 - 300;
    im = (word * 53 + terminal * 7) % 601 - 300;
    if (word == 0) re = 16384;
    return {16'(im), 16'(re)};
  endfunction

  // 16APSK at 0.46 of the output scale on the input, so that a unit linear
  // tap leaves every decision an error of about 8%
  function automatic void make_symbol(int index, bit sob, bit eob, int terminal, output symbol_t entry);
    real radius;
    real angle;
    int  point;
    if (index < PILOT_LENGTH) begin
      radius = RADIUS_INNER;
      point  = {PILOT_PATTERN[2 * index + 1], PILOT_PATTERN[2 * index]};
      angle  = (point == 0) ? PI / 4 : (point == 1) ? 3 * PI / 4 :
               (point == 2) ? -PI / 4 : -3 * PI / 4;
    end else begin
      point = int'(next_random() % 16);
      if (point < 4) begin
        radius = RADIUS_INNER;
        angle  = (2 * point + 1) * PI / 4;
      end else begin
        radius = RADIUS_OUTER;
        angle  = (2 * (point - 4) + 1) * PI / 12;
      end
    end
    entry.sob  = sob;
    entry.eob  = eob;
    entry.term = 7'(terminal);
    entry.re   = 10'(int'($floor(0.46 * radius * $cos(angle) + 0.5)));
    entry.im   = 10'(int'($floor(0.46 * radius * $sin(angle) + 0.5)));
  endfunction

  task automatic build_stimulus();
    nleq_config_t     cfg;
    nleq_burst_model  model;
    bit [31:0]        loaded [WINDOW_WORDS];

    for (int n = 0; n < LENGTH_A; n++)
      make_symbol(n, n == 0, n == LENGTH_A - 1, TERMINAL_A, burst_a[n]);
    burst_b.delete();
    for (int n = 0; n <= last_length; n++) begin
      symbol_t entry;
      make_symbol(n, n == 0, 1'b0, TERMINAL_B, entry);
      burst_b.push_back(entry);
    end

    cfg = config_reset();
    cfg.adapt           = 2'd0;
    cfg.pilot_length    = 7'(PILOT_LENGTH);
    cfg.pilot_pattern   = PILOT_PATTERN;
    cfg.radius16_inner  = 12'(RADIUS_INNER);
    cfg.radius16_outer  = 12'(RADIUS_OUTER);
    cfg.radius32_inner  = 12'(RADIUS_INNER);
    cfg.radius32_middle = 12'(RADIUS_OUTER);
    cfg.radius32_outer  = 12'(RADIUS_OUTER);
    for (int w = 0; w < WINDOW_WORDS; w++)
      loaded[w] = (w <= taps) ? initial_word(TERMINAL_A, w) : '0;
    model = new(cubic_terms, loaded, cfg);
    for (int n = 0; n < LENGTH_A; n++) begin
      model.step(int'($signed(burst_a[n].re)), int'($signed(burst_a[n].im)));
      expected_re[n] = model.y_re;
      expected_im[n] = model.y_im;
    end
    model.finish();
    model.written_back(words_model);
  endtask

  task automatic configure();
    write_register(ADDR_CTRL, 32'd0);
    write_register(ADDR_PILOT_LEN, 32'(PILOT_LENGTH));
    write_register(ADDR_PILOT_PAT0, PILOT_PATTERN[31:0]);
    write_register(ADDR_PILOT_PAT1, PILOT_PATTERN[63:32]);
    write_register(ADDR_PILOT_PAT2, PILOT_PATTERN[95:64]);
    write_register(ADDR_PILOT_PAT3, PILOT_PATTERN[127:96]);
    write_register(ADDR_RADIUS16, {4'd0, 12'(RADIUS_OUTER), 4'd0, 12'(RADIUS_INNER)});
    write_register(ADDR_RADIUS32A, {4'd0, 12'(RADIUS_OUTER), 4'd0, 12'(RADIUS_INNER)});
    write_register(ADDR_RADIUS32B, 32'(RADIUS_OUTER));
  endtask

  // --------------------------------------------------------------------------
  // Runs
  // --------------------------------------------------------------------------

  task automatic core_reset();
    @(negedge clk);
    rst_n = 1'b0;
    input_queue.delete();
    repeat (RESET_LENGTH) @(negedge clk);
    rst_n = 1'b1;
    repeat (8) @(negedge clk);
  endtask

  // Every run starts from a core reset with both terminals loaded anew, so
  // that burst A always starts from the same set
  task automatic begin_run();
    bit [31:0] words [WINDOW_WORDS];
    core_reset();
    for (int w = 0; w <= taps; w++) begin
      write_register(window_address(TERMINAL_A, w), initial_word(TERMINAL_A, w));
      write_register(window_address(TERMINAL_B, w), initial_word(TERMINAL_B, w));
    end
    read_terminal(TERMINAL_A, words);
    for (int w = 0; w <= taps; w++)
      if (words[w] !== initial_word(TERMINAL_A, w))
        fail($sformatf("terminal %0d word %0d reads %08h after loading %08h", TERMINAL_A, w,
                       words[w], initial_word(TERMINAL_A, w)));
    words_before = words;
    a_first_input = -1;
    a_last_input  = -1;
    b_last_input  = -1;
    a_last_output = -1;
    a_outputs     = 0;
    b_outputs     = 0;
    b_inputs      = 0;
    repeat (4) @(negedge clk);
  endtask

  task automatic wait_until(longint target);
    while (cycle < target) @(negedge clk);
  endtask

  task automatic wait_a_input(string run);
    longint limit;
    limit = cycle + 2000;
    while (a_last_input < 0 && cycle < limit) @(negedge clk);
    if (a_last_input < 0) fail($sformatf("%s: burst A was never taken", run));
  endtask

  task automatic wait_idle(string run, int outputs_b);
    bit [31:0] status;
    longint    limit;
    limit = cycle + 3000;
    while ((a_outputs < LENGTH_A || b_outputs < outputs_b) && cycle < limit) @(negedge clk);
    if (a_outputs < LENGTH_A || b_outputs < outputs_b)
      fail($sformatf("%s: %0d of A's %0d and %0d of B's %0d outputs", run, a_outputs, LENGTH_A,
                     b_outputs, outputs_b));
    for (int poll = 0; poll < 50; poll++) begin
      read_register(ADDR_STATUS, status);
      if (status == STATUS_RESET) return;
    end
    fail($sformatf("%s: STATUS stays at %08h after the last output", run, status));
  endtask

  // The set that burst A leaves with no burst behind it
  task automatic control_run();
    bit differs;
    begin_run();
    foreach (burst_a[n]) input_queue.push_back(burst_a[n]);
    wait_a_input("control run");
    wait_idle("control run", 0);
    read_terminal(TERMINAL_A, words_control);
    control_reached++;
    differs = 1'b0;
    changed_word = -1;
    for (int w = 0; w <= taps; w++) begin
      if (words_control[w] !== words_model[w])
        fail($sformatf("control run: terminal %0d word %0d reads %08h, the model writes back %08h",
                       TERMINAL_A, w, words_control[w], words_model[w]));
      if (words_control[w] !== words_before[w] && changed_word < 0) changed_word = w;
    end
    if (changed_word < 0) begin
      fail("control run: burst A leaves every word of its terminal as it was");
      changed_word = 0;
    end
    control_delay = a_last_output - a_last_input;
    $display("nleq_tail: control run, A taken in %0d cycles, last output %0d cycles after the last input, word %0d %08h to %08h",
             a_last_input - a_first_input + 1, control_delay, changed_word, words_before[changed_word],
             words_control[changed_word]);
  endtask

  task automatic queue_bursts(int length);
    foreach (burst_a[n]) input_queue.push_back(burst_a[n]);
    for (int n = 0; n < length; n++) input_queue.push_back(burst_b[n]);
  endtask

  task automatic wait_pause(string run, int length, output longint pause_start);
    longint limit;
    limit = cycle + 2000;
    while ((a_last_input < 0 || b_inputs < length) && cycle < limit) @(negedge clk);
    if (b_inputs < length) fail($sformatf("%s: B's source sent %0d of %0d symbols", run, b_inputs, length));
    pause_start = (b_last_input < 0) ? cycle : b_last_input;
  endtask

  // Check 1, at the bound after A's last input. Returns the cycle from which
  // the next step is timed: A's last output, or where the control run had it.
  task automatic check_output(string run, int length, output longint reference);
    longint deadline;
    deadline = a_last_input + OUTPUT_BOUND;
    while (a_last_output < 0 && cycle < deadline) @(negedge clk);
    output_reached++;
    if (a_last_output < 0 || a_last_output - a_last_input > OUTPUT_BOUND) begin
      fail($sformatf("check 1, N %0d, %s: A's last output (out_eob, terminal %0d) has not left %0d cycles after its last input, %0d of %0d outputs",
                     length, run, TERMINAL_A, OUTPUT_BOUND, a_outputs, LENGTH_A));
      reference = a_last_input + control_delay;
    end else begin
      reference = a_last_output;
    end
  endtask

  // Window write to terminal A with a STATUS read offered behind it, then
  // B's source sends its last symbol after the pause
  task automatic write_run(int length, inout result_t result);
    string    run;
    longint   pause_start;
    longint   reference;
    bit       write_answered;
    bit [1:0] write_response;
    longint   write_offered;
    longint   write_replied;
    bit       status_answered;
    bit [1:0] status_response;
    bit [31:0] status;
    longint   status_offered;
    longint   status_replied;
    bit [31:0] data;
    bit [31:0] word;
    symbol_t  last;

    run = "write run";
    begin_run();
    queue_bursts(length);
    wait_pause(run, length, pause_start);
    word = 32'h5A5A_0000 | 32'(length);

    fork
      begin : window_thread
        longint limit;
        check_output(run, length, reference);
        wait_until(reference + WRITE_AFTER);
        limit = pause_start + PAUSE + 2000 - cycle;
        write_taken = 1'b0;
        fork
          axi_write(window_address(TERMINAL_A, WRITE_WORD), word, limit, write_answered,
                    write_response, write_offered, write_replied);
          begin
            while (!write_taken && cycle < pause_start + PAUSE + 2000) @(negedge clk);
            axi_read(ADDR_STATUS, limit + 200, status_answered, status_response, status,
                     status_offered, status_replied);
          end
        join
      end
      begin : source_thread
        wait_until(pause_start + PAUSE);
        b_outputs_in_pause = b_outputs;
        check_pause_outputs(run, length);
        last = burst_b[length];
        last.eob = 1'b1;
        input_queue.push_back(last);
      end
    join

    write_reached++;
    result.write_cycles = write_answered ? write_replied - write_offered : -1;
    if (!write_answered || write_replied - write_offered > WRITE_BOUND)
      fail($sformatf("check 2, N %0d: the window write to terminal %0d word %0d has no response %0d cycles after its offer (%s)",
                     length, TERMINAL_A, WRITE_WORD, WRITE_BOUND,
                     write_answered ? $sformatf("answered after %0d", write_replied - write_offered)
                                    : "never answered"));
    else if (write_response != RESP_OKAY)
      fail($sformatf("check 2, N %0d: the window write ends with response %0d", length, write_response));
    status_reached++;
    result.status_cycles = status_answered ? status_replied - status_offered : -1;
    if (!status_answered || status_replied - status_offered > STATUS_BOUND)
      fail($sformatf("check 2, N %0d: the STATUS read behind the write has no response %0d cycles after its offer (%s)",
                     length, STATUS_BOUND,
                     status_answered ? $sformatf("answered after %0d", status_replied - status_offered)
                                     : "never answered"));
    // B is stored and holds its set, so STATUS reads neither idle nor reset
    else if (status_response != RESP_OKAY || status !== 32'd0)
      fail($sformatf("check 2, N %0d: STATUS reads %08h with response %0d", length, status,
                     status_response));

    wait_idle(run, length + 1);
    result.output_cycles = (a_last_output < 0) ? -1 : a_last_output - a_last_input;
    read_register(window_address(TERMINAL_A, WRITE_WORD), data);
    if (write_answered && data !== word)
      fail($sformatf("check 2, N %0d: terminal %0d word %0d reads %08h after the write of %08h",
                     length, TERMINAL_A, WRITE_WORD, data, word));
    $display("nleq_tail: N %0d, %s: last output %0s, write response %0s, STATUS response %0s (%08h), %0d of B's outputs in the pause",
             length, run, delay_text(result.output_cycles, OUTPUT_BOUND),
             delay_text(result.write_cycles, WRITE_BOUND), delay_text(result.status_cycles, STATUS_BOUND),
             status, b_outputs_in_pause);
  endtask

  function automatic string delay_text(longint cycles, int bound);
    if (cycles < 0) return $sformatf("none (bound %0d)", bound);
    return $sformatf("%0d (bound %0d)", cycles, bound);
  endfunction

  // Core reset in the pause, then terminal A read back
  task automatic reset_run(int length, inout result_t result);
    string     run;
    longint    pause_start;
    longint    reference;
    bit [31:0] data;
    bit [31:0] words [WINDOW_WORDS];
    bit        changed;

    run = "reset run";
    begin_run();
    queue_bursts(length);
    wait_pause(run, length, pause_start);

    check_output(run, length, reference);
    wait_until(reference + WRITTEN_BACK_AFTER);
    read_register(window_address(TERMINAL_A, changed_word), data);
    written_back_reached++;
    result.written_back = (data === words_control[changed_word]);
    if (!result.written_back)
      fail($sformatf("check 3, N %0d: terminal %0d word %0d reads %08h %0d cycles after A's last output, A's set holds %08h",
                     length, TERMINAL_A, changed_word, data, WRITTEN_BACK_AFTER,
                     words_control[changed_word]));

    wait_until(pause_start + RESET_AFTER);
    b_outputs_in_pause = b_outputs;
    check_pause_outputs(run, length);
    core_reset();
    read_terminal(TERMINAL_A, words);
    reset_reached++;
    result.kept = 1'b1;
    changed = 1'b0;
    for (int w = 0; w <= taps; w++) begin
      if (words[w] !== words_control[w]) result.kept = 1'b0;
      if (words[w] !== words_before[w]) changed = 1'b1;
    end
    if (!changed)
      fail($sformatf("check 3, N %0d: after the core reset terminal %0d holds its words from before burst A",
                     length, TERMINAL_A));
    else if (!result.kept)
      fail($sformatf("check 3, N %0d: after the core reset terminal %0d holds words that burst A alone does not leave",
                     length, TERMINAL_A));
    $display("nleq_tail: N %0d, %s: last output %0s, written back at +%0d %0s, after the reset %0s, %0d of B's outputs in the pause",
             length, run, delay_text((a_last_output < 0) ? -1 : a_last_output - a_last_input, OUTPUT_BOUND),
             WRITTEN_BACK_AFTER, result.written_back ? "yes" : "no",
             result.kept ? "kept" : (changed ? "other" : "lost"), b_outputs_in_pause);
  endtask

  // --------------------------------------------------------------------------
  // Main
  // --------------------------------------------------------------------------

  // B's own symbols held by its pause: with L stored, max(L - 3, 0) leave
  function automatic void check_pause_outputs(string run, int length);
    int expected;
    expected = (length > 3) ? length - 3 : 0;
    pause_reached++;
    if (b_outputs_in_pause != expected)
      fail($sformatf("check 4, N %0d, %s: %0d of B's outputs left in the pause, expected %0d",
                     length, run, b_outputs_in_pause, expected));
  endfunction

  function automatic void expect_count(string name, int count, int expected);
    if (count != expected) fail($sformatf("%s reached %0d of %0d times", name, count, expected));
  endfunction

  initial begin : main
    bit [31:0] id;
    int        lengths;

    first_length = 1;
    if (!$value$plusargs("last_length=%d", last_length)) last_length = 6;
    watchdog_cycles = 400000;
    failures        = 0;
    in_valid        = 1'b0;
    in_i            = '0;
    in_q            = '0;
    in_term         = '0;
    in_sob          = 1'b0;
    in_eob          = 1'b0;
    in_pending      = 1'b0;
    out_ready       = 1'b1;
    s_axi_awvalid   = 1'b0;
    s_axi_awaddr    = '0;
    s_axi_wvalid    = 1'b0;
    s_axi_wdata     = '0;
    s_axi_wstrb     = '0;
    s_axi_bready    = 1'b0;
    s_axi_arvalid   = 1'b0;
    s_axi_araddr    = '0;
    s_axi_rready    = 1'b0;
    a_outputs       = 0;
    b_outputs       = 0;
    b_inputs        = 0;

    // Both resets from time zero
    rst_n     = 1'b0;
    axi_rst_n = 1'b0;
    repeat (10) @(negedge clk);
    rst_n     = 1'b1;
    axi_rst_n = 1'b1;
    repeat (8) @(negedge clk);

    read_register(ADDR_ID, id);
    cubic_terms = int'(id[7:0]);
    if (id[31:8] !== ID_BASE[31:8] || cubic_terms < 4 || cubic_terms > MAX_CUBIC_TERMS ||
        cubic_terms % 2 != 0) begin
      fail($sformatf("ID reads %08h", id));
      cubic_terms = 6;
    end
    taps = LINEAR_TAPS + cubic_terms;
    if (last_length < 6) begin
      fail($sformatf("N up to %0d leaves out part of 1 to 6", last_length));
      last_length = 6;
    end
    $display("nleq_tail: CUBIC_TERMS %0d, period %0.4f ns, N %0d to %0d, pause %0d cycles",
             cubic_terms, period_ns, first_length, last_length, PAUSE);
    $display("nleq_tail: bounds: last output %0d after the last input, write response %0d, STATUS response %0d, write-back seen %0d after the last output",
             OUTPUT_BOUND, WRITE_BOUND, STATUS_BOUND, WRITTEN_BACK_AFTER);

    build_stimulus();
    configure();
    control_run();

    for (int length = first_length; length <= last_length; length++) begin
      result_t result;
      result = '{length: length, output_cycles: -1, write_cycles: -1, status_cycles: -1,
                 written_back: 1'b0, kept: 1'b0};
      write_run(length, result);
      reset_run(length, result);
      results.push_back(result);
    end

    // Every check must have been reached for every length
    lengths = last_length - first_length + 1;
    expect_count("the control run", control_reached, 1);
    expect_count("check 1", output_reached, 2 * lengths);
    expect_count("check 2 (write)", write_reached, lengths);
    expect_count("check 2 (STATUS)", status_reached, lengths);
    expect_count("check 3 (write-back)", written_back_reached, lengths);
    expect_count("check 3 (reset)", reset_reached, lengths);
    expect_count("check 4", pause_reached, 2 * lengths);

    foreach (results[i])
      $display("nleq_tail: result terms %0d period %0.4f N %0d output %0d write %0d status %0d written_back %0s reset %0s",
               cubic_terms, period_ns, results[i].length, results[i].output_cycles,
               results[i].write_cycles, results[i].status_cycles,
               results[i].written_back ? "yes" : "no", results[i].kept ? "kept" : "lost");
    $display("nleq_tail: %0d cycles", cycle);
    if (failures == 0) begin
      $display("nleq_tail: PASS");
      $display("BENCH PASS");
    end else begin
      $display("nleq_tail: FAIL");
      $display("BENCH FAIL");
    end
    $finish;
  end

endmodule
