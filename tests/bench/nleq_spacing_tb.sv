// ============================================================================
// nleq_spacing_tb.sv
// Spacing of first symbols in trains of bursts
// ============================================================================

`timescale 1ns / 1ps

module nleq_spacing_tb;

  import nleq_model_pkg::*;
  import nleq_scoreboard_pkg::*;

  // --------------------------------------------------------------------------
  // Trains
  // --------------------------------------------------------------------------

  localparam int TRAIN_BURSTS    = 10;
  localparam int TRAIN_CYCLES    = 20000;
  localparam int BOUND_OTHER     = 40;
  localparam int BOUND_SAME      = 60;
  localparam int FIGURE_LIMIT    = 200;
  localparam int FIGURE_MINIMUM  = 32;
  localparam int PILOT_LENGTH    = 4;
  localparam int RADIUS16_INNER  = 300;
  localparam int RADIUS16_OUTER  = 760;
  localparam int RADIUS32_INNER  = 180;
  localparam int RADIUS32_MIDDLE = 470;
  localparam int RADIUS32_OUTER  = 860;

  localparam bit [127:0] PILOT_PATTERN = 128'h9E37_79B9_7F4A_7C15_F39C_C060_5CED_C834;

  typedef struct {
    int length;
    bit same;
    int rate;
  } train_t;

  int lengths [8]              = '{1, 2, 4, 8, 12, 13, 14, 32};
  int rates [4]                = '{2, 3, 5, 12};
  int terminals [TRAIN_BURSTS] = '{6, 17, 29, 38, 44, 59, 73, 86, 101, 122};
  int same_terminal            = 63;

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
    int       gap;
    bit       sob;
    bit       eob;
    bit [6:0] term;
    bit [9:0] re;
    bit [9:0] im;
  } stimulus_t;

  nleq_scoreboard sb;
  int             cubic_terms;
  int             failures;
  longint         watchdog_cycles;

  stimulus_t input_queue [$];
  bit        head_started;
  int        gap_left;
  bit        in_pending;

  longint    first_issues [$];
  longint    last_issues [$];
  longint    outputs;
  longint    first_output;
  longint    last_output;
  string     figures [$];

  function automatic void fail(string text);
    failures++;
    $error("nleq_spacing: %s", text);
  endfunction

  always @(negedge clk) begin : watchdog
    if (cycle > watchdog_cycles) begin
      fail($sformatf("watchdog after %0d cycles", cycle));
      $display("nleq_spacing: FAIL");
      $finish;
    end
  end

  // --------------------------------------------------------------------------
  // Links and issue monitor
  // --------------------------------------------------------------------------

  // Driven and sampled on the falling edge of clk. Every port is registered,
  // so a handshake seen here takes place on the next rising edge.
  always @(negedge clk) begin : input_link
    if (in_pending) begin
      stimulus_t head;
      head = input_queue.pop_front();
      head_started = 1'b0;
      sb.record_input(cycle, head.sob, head.eob, int'(head.term),
                      int'($signed(head.re)), int'($signed(head.im)));
      in_pending = 1'b0;
    end
    if (rst_n && input_queue.size() != 0 && !head_started) begin
      head_started = 1'b1;
      gap_left     = input_queue[0].gap;
    end
    if (!rst_n || input_queue.size() == 0 || gap_left > 0) begin
      if (rst_n && input_queue.size() != 0) gap_left--;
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
  end

  always @(negedge clk) begin : output_link
    if (rst_n && out_valid === 1'b1 && out_ready) begin
      if (outputs == 0) first_output = cycle + 1;
      last_output = cycle + 1;
      outputs++;
      sb.record_output(cycle + 1, int'(out_term), out_sob, out_eob,
                       int'($signed(out_i)), int'($signed(out_q)));
    end
  end

  // A symbol is issued when the sequencer's symbol register is loaded, in the
  // first cycle of its slot. The last symbol of a burst is taken from the
  // decision one cycle earlier, so both are counted at the same edge.
  always @(negedge clk) begin : issue_monitor
    if (rst_n) begin
      if (dut.u_sequencer.sym_valid === 1'b1 && dut.u_sequencer.sym_first === 1'b1)
        first_issues.push_back(cycle);
      if (dut.u_sequencer.issue === 1'b1 && dut.u_sequencer.head_last === 1'b1)
        last_issues.push_back(cycle + 1);
    end
  end

  // --------------------------------------------------------------------------
  // AXI4-Lite master
  // --------------------------------------------------------------------------

  // Falling clk edge just before a rising axi_clk edge
  task automatic axi_slot();
    do @(negedge clk); while (axi_clk !== 1'b0);
  endtask

  task automatic write_word(bit [13:0] address, bit [31:0] data);
    bit address_done;
    bit data_done;
    bit taken;
    int event_id;
    int slots;
    address_done = 1'b0;
    data_done    = 1'b0;
    taken        = 1'b0;
    event_id     = -1;
    slots        = 0;
    axi_slot();
    s_axi_awaddr = address;
    s_axi_wdata  = data;
    s_axi_wstrb  = 4'hF;
    s_axi_bready = 1'b1;
    forever begin
      s_axi_awvalid = !address_done;
      s_axi_wvalid  = !data_done;
      if (s_axi_awvalid && s_axi_awready === 1'b1) address_done = 1'b1;
      if (s_axi_wvalid && s_axi_wready === 1'b1) data_done = 1'b1;
      if (address_done && data_done && !taken) begin
        taken    = 1'b1;
        event_id = sb.write_taken(cycle + 1, address, data, 4'hF);
      end
      if (s_axi_bvalid === 1'b1) begin
        sb.write_answered(event_id, cycle + 1, s_axi_bresp);
        if (!taken || s_axi_bresp != RESP_OKAY)
          fail($sformatf("write to %04h: taken %0d, response %0d", address, taken, s_axi_bresp));
        axi_slot();
        break;
      end
      if (++slots > 400) begin
        fail($sformatf("write to %04h hangs", address));
        break;
      end
      axi_slot();
    end
    s_axi_awvalid = 1'b0;
    s_axi_wvalid  = 1'b0;
    s_axi_bready  = 1'b0;
  endtask

  task automatic read_word(bit [13:0] address, output bit [31:0] data);
    bit     address_done;
    longint requested;
    int     slots;
    address_done = 1'b0;
    requested    = 0;
    data         = '0;
    slots        = 0;
    axi_slot();
    s_axi_araddr = address;
    s_axi_rready = 1'b1;
    forever begin
      s_axi_arvalid = !address_done;
      if (s_axi_arvalid && s_axi_arready === 1'b1) begin
        address_done = 1'b1;
        requested    = cycle + 1;
      end
      if (s_axi_rvalid === 1'b1) begin
        data = s_axi_rdata;
        if (!address_done || s_axi_rresp != RESP_OKAY)
          fail($sformatf("read of %04h: address taken %0d, response %0d", address,
                         address_done, s_axi_rresp));
        else if (nleq_scoreboard::is_window(address))
          sb.window_read(address, data, requested, cycle + 1);
        axi_slot();
        break;
      end
      if (++slots > 400) begin
        fail($sformatf("read of %04h hangs", address));
        break;
      end
      axi_slot();
    end
    s_axi_arvalid = 1'b0;
    s_axi_rready  = 1'b0;
  endtask

  function automatic bit [13:0] window_address(int terminal, int word);
    return ADDR_KERNEL + 14'(64 * terminal + 4 * word);
  endfunction

  // --------------------------------------------------------------------------
  // Set-up and stimulus
  // --------------------------------------------------------------------------

  function automatic int random_signed(int magnitude);
    return int'($urandom_range(2 * magnitude)) - magnitude;
  endfunction

  task automatic configure();
    write_word(ADDR_CTRL, 32'd0);
    write_word(ADDR_PILOT_LEN, 32'(PILOT_LENGTH));
    write_word(ADDR_PILOT_PAT0, PILOT_PATTERN[31:0]);
    write_word(ADDR_PILOT_PAT1, PILOT_PATTERN[63:32]);
    write_word(ADDR_PILOT_PAT2, PILOT_PATTERN[95:64]);
    write_word(ADDR_PILOT_PAT3, PILOT_PATTERN[127:96]);
    write_word(ADDR_RADIUS16, {4'd0, 12'(RADIUS16_OUTER), 4'd0, 12'(RADIUS16_INNER)});
    write_word(ADDR_RADIUS32A, {4'd0, 12'(RADIUS32_MIDDLE), 4'd0, 12'(RADIUS32_INNER)});
    write_word(ADDR_RADIUS32B, 32'(RADIUS32_OUTER));
  endtask

  // Unit first tap and small other taps
  task automatic init_terminal(int terminal);
    bit modulation32;
    modulation32 = 1'(terminal % 2);
    write_word(window_address(terminal, 0), {16'(random_signed(300)), 16'd16384});
    for (int k = 1; k < sb.taps; k++)
      write_word(window_address(terminal, k),
                 {16'(random_signed(500)), 16'(random_signed(500))});
    write_word(window_address(terminal, sb.taps), {19'd0, modulation32, 4'd0, 4'd11, 4'd9});
  endtask

  task automatic read_terminal(int terminal);
    bit [31:0] data;
    for (int w = 0; w < WINDOW_WORDS; w++) read_word(window_address(terminal, w), data);
  endtask

  function automatic void queue_burst(int terminal, int length, int rate);
    stimulus_t entry;
    for (int n = 0; n < length; n++) begin
      entry.gap  = (n == 0) ? 0 : rate - 1;
      entry.sob  = (n == 0);
      entry.eob  = (n == length - 1);
      entry.term = 7'(terminal);
      entry.re   = 10'(random_signed(420));
      entry.im   = 10'(random_signed(420));
      input_queue.push_back(entry);
    end
  endfunction

  // Every output is in and STATUS reads idle, so every set is written back
  task automatic wait_idle(longint limit);
    bit [31:0] status;
    int        polls;
    while (input_queue.size() != 0 || sb.pending_bursts()) begin
      @(negedge clk);
      if (cycle > limit) begin
        fail($sformatf("%0d symbols still queued and %0d outputs missing",
                       input_queue.size(), sb.expected.size()));
        return;
      end
    end
    polls = 0;
    do begin
      read_word(ADDR_STATUS, status);
      if (++polls > 200) begin
        fail($sformatf("STATUS stays at %08h after the last output", status));
        return;
      end
    end while (!status[1]);
    if (status !== STATUS_RESET) fail($sformatf("STATUS reads %08h when idle", status));
    sb.idle_seen(cycle);
  endtask

  // --------------------------------------------------------------------------
  // One train
  // --------------------------------------------------------------------------

  function automatic string padded(string text, int width);
    string result;
    result = text;
    while (result.len() < width) result = {result, " "};
    return result;
  endfunction

  // A slow train offers every second burst at one symbol every rate cycles
  // after its first, so that each slow burst starts right behind one that is
  // fully buffered
  function automatic string source_name(train_t train);
    return (train.rate == 1) ? "1/1" : $sformatf("1/1, 1/%0d", train.rate);
  endfunction

  task automatic run_train(train_t train);
    int     first;
    int     last;
    int     bound;
    int     figure;
    int     expected_outputs;
    longint started;
    string  spacing_text;
    string  gap_text;
    string  tail_text;
    string  name;

    first            = first_issues.size();
    last             = last_issues.size();
    started          = cycle;
    outputs          = 0;
    expected_outputs = TRAIN_BURSTS * train.length;
    for (int b = 0; b < TRAIN_BURSTS; b++)
      queue_burst(train.same ? same_terminal : terminals[b], train.length, (b % 2 == 1) ? train.rate : 1);
    wait_idle(started + TRAIN_CYCLES);

    name = $sformatf("%0d %s %s", train.length, train.same ? "same" : "different", source_name(train));
    if (first_issues.size() - first != TRAIN_BURSTS || last_issues.size() - last != TRAIN_BURSTS) begin
      fail($sformatf("train %s: %0d first and %0d last symbols issued, expected %0d", name,
                     first_issues.size() - first, last_issues.size() - last, TRAIN_BURSTS));
      return;
    end
    if (outputs != expected_outputs)
      fail($sformatf("train %s: %0d outputs, expected %0d", name, outputs, expected_outputs));

    // The bounds count from the first symbol of the burst before. A slow
    // burst is not fully buffered, so the time that the source takes to
    // offer it stands in for 2 x L when that is longer.
    bound        = ((train.rate > 2) ? train.rate : 2) * train.length +
                   (train.same ? BOUND_SAME : BOUND_OTHER);
    spacing_text = "";
    gap_text     = "";
    tail_text    = "";
    for (int b = 0; b < TRAIN_BURSTS - 1; b++) begin
      longint spacing;
      spacing      = first_issues[first + b + 1] - first_issues[first + b];
      spacing_text = {spacing_text, $sformatf(" %0d", spacing)};
      gap_text     = {gap_text, $sformatf(" %0d", first_issues[first + b + 1] - last_issues[last + b])};
      if (spacing > bound)
        fail($sformatf("train %s: bursts %0d and %0d are %0d cycles apart, bound %0d", name,
                       b, b + 1, spacing, bound));
    end
    $display("nleq_spacing: row %4d  %s%s%s", train.length,
             padded(train.same ? "same" : "different", 11), padded(source_name(train), 9),
             spacing_text);
    for (int b = 0; b < TRAIN_BURSTS; b++)
      tail_text = {tail_text, $sformatf(" %0d",
                   sb.bursts[sb.bursts.size() - TRAIN_BURSTS + b].last_out - last_issues[last + b])};
    $display("nleq_spacing: next first symbol after last symbol, %s:%s", name, gap_text);
    $display("nleq_spacing: last output after last symbol, %s:%s", name, tail_text);

    if (!train.same && train.rate == 1 && train.length >= FIGURE_MINIMUM) begin
      figure = int'((100 * (last_output - first_output) + outputs - 2) / (outputs - 1));
      figures.push_back($sformatf("nleq_spacing: figure %0d symbols cycles_per_symbol_x100 %0d",
                                  train.length, figure));
      if (figure > FIGURE_LIMIT)
        fail($sformatf("train %s: cycles_per_symbol_x100 is %0d, above %0d", name, figure,
                       FIGURE_LIMIT));
    end
  endtask

  // --------------------------------------------------------------------------
  // Run
  // --------------------------------------------------------------------------

  initial begin : main
    train_t    trains [$];
    bit [31:0] id;
    int        seed;

    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    void'($urandom(seed));
    failures        = 0;
    watchdog_cycles = 200000;
    head_started    = 1'b0;
    gap_left        = 0;
    in_pending      = 1'b0;
    outputs         = 0;
    first_output    = 0;
    last_output     = 0;
    in_valid        = 1'b0;
    in_i            = '0;
    in_q            = '0;
    in_term         = '0;
    in_sob          = 1'b0;
    in_eob          = 1'b0;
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

    // Resets
    rst_n     = 1'b0;
    axi_rst_n = 1'b0;
    repeat (10) @(negedge clk);
    rst_n     = 1'b1;
    axi_rst_n = 1'b1;
    repeat (4) @(negedge clk);

    read_word(ADDR_ID, id);
    cubic_terms = int'(id[7:0]);
    if (id[31:8] !== ID_BASE[31:8] || cubic_terms < 4 || cubic_terms > MAX_CUBIC_TERMS ||
        cubic_terms % 2 != 0) begin
      fail($sformatf("ID reads %08h", id));
      $display("nleq_spacing: FAIL");
      $finish;
    end
    sb = new(cubic_terms);
    $display("nleq_spacing: CUBIC_TERMS %0d, period %0.4f ns", cubic_terms, period_ns);

    configure();
    foreach (terminals[t]) init_terminal(terminals[t]);
    init_terminal(same_terminal);

    foreach (lengths[i]) trains.push_back('{lengths[i], 1'b0, 1});
    trains.push_back('{16, 1'b1, 1});
    if ($test$plusargs("slow"))
      foreach (rates[r]) begin
        trains.push_back('{8, 1'b0, rates[r]});
        trains.push_back('{32, 1'b0, rates[r]});
      end
    $display("nleq_spacing: row    L  Terminals  Source   Spacing of first symbols (cycles)");
    foreach (trains[i]) run_train(trains[i]);
    foreach (figures[i]) $display("%s", figures[i]);

    foreach (terminals[t]) read_terminal(terminals[t]);
    read_terminal(same_terminal);
    sb.idle_seen(cycle);

    $display("nleq_spacing: %0d outputs checked, %0d bursts, %0d cycles", sb.outputs_checked,
             sb.bursts.size(), cycle);
    if (failures + sb.failures == 0) $display("nleq_spacing: PASS");
    else $display("nleq_spacing: FAIL (%0d failures)", failures + sb.failures);
    $finish;
  end

endmodule
