// ============================================================================
// nleq_burst_buffer.sv
// Input register, ping-pong burst banks and read queue
// ============================================================================

module nleq_burst_buffer (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             rst_early_n,

  // Symbol input
  input  logic             in_valid,
  output logic             in_ready,
  input  logic [9:0]       in_i,
  input  logic [9:0]       in_q,
  input  logic [6:0]       in_term,
  input  logic             in_sob,
  input  logic             in_eob,

  // Read queue head
  output logic             head_valid,
  output logic [9:0]       head_i,
  output logic [9:0]       head_q,
  output logic             head_bank,
  output logic [8:0]       head_index,
  output logic [6:0]       head_term,
  output logic             head_known,
  output logic             head_last,
  output logic             head_carry,
  input  logic             head_take,

  // Bank headers
  output logic [1:0]       bank_used,
  output logic [1:0][6:0]  bank_term,

  // Bank ports
  output logic [1:0]       bank_csb,
  output logic [1:0]       bank_web,
  output logic [1:0][8:0]  bank_addr,
  output logic [31:0]      bank_din,
  input  logic [1:0][31:0] bank_dout,

  // Status
  output logic             empty,
  output logic [7:0]       early_starts,
  output logic [7:0]       overlength,
  output logic [7:0]       orphans
);

  localparam int QUEUE_DEPTH   = 4;
  localparam int CARRY_SYMBOLS = 5;

  // ==========================================================================
  // Input register and skid entry
  // ==========================================================================

  logic       accept;
  logic       consume;

  logic       main_valid;
  logic [9:0] main_i;
  logic [9:0] main_q;
  logic [6:0] main_term;
  logic       main_sob;
  logic       main_eob;

  logic       skid_valid;
  logic [9:0] skid_i;
  logic [9:0] skid_q;
  logic [6:0] skid_term;
  logic       skid_sob;
  logic       skid_eob;

  logic       main_load;
  logic       main_valid_next;
  logic       skid_valid_next;

  assign accept = in_valid & in_ready;

  always_comb begin
    main_load       = 1'b0;
    main_valid_next = main_valid;
    skid_valid_next = skid_valid;
    if (!main_valid || consume) begin
      main_load       = skid_valid | accept;
      main_valid_next = skid_valid | accept;
      skid_valid_next = 1'b0;
    end else if (accept) begin
      skid_valid_next = 1'b1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      main_valid <= 1'b0;
      skid_valid <= 1'b0;
    end else begin
      main_valid <= main_valid_next;
      skid_valid <= skid_valid_next;
    end
  end

  always_ff @(posedge clk) begin
    if (main_load) begin
      main_i    <= skid_valid ? skid_i    : in_i;
      main_q    <= skid_valid ? skid_q    : in_q;
      main_term <= skid_valid ? skid_term : in_term;
      main_sob  <= skid_valid ? skid_sob  : in_sob;
      main_eob  <= skid_valid ? skid_eob  : in_eob;
    end
  end

  always_ff @(posedge clk) begin
    if (accept && main_valid && !consume) begin
      skid_i    <= in_i;
      skid_q    <= in_q;
      skid_term <= in_term;
      skid_sob  <= in_sob;
      skid_eob  <= in_eob;
    end
  end

  // ==========================================================================
  // Bank headers and writer
  // ==========================================================================

  logic [1:0]      used;
  logic [1:0]      closed;
  logic [1:0]      read_done;
  logic [1:0][9:0] count;
  logic [1:0][6:0] term;

  logic            open;
  logic            write_bank;
  logic            phase;

  logic            read_go;
  logic            read_bank;
  logic [9:0]      read_index;

  logic            port_free;
  logic            early_start;
  logic            orphan;
  logic            start_burst;
  logic            continue_burst;
  logic            write_go;
  logic [8:0]      write_address;
  logic            write_last;
  logic            overlength_event;
  logic            release_bank;
  logic            open_next;
  logic            write_bank_next;
  logic [1:0]      used_next;
  logic            main_sob_next;
  logic            bank_needed;

  assign port_free        = phase | (read_bank != write_bank);
  assign early_start      = main_valid & main_sob & open;
  assign orphan           = main_valid & ~main_sob & ~open;
  assign start_burst      = main_valid & main_sob & ~open & ~used[write_bank] & port_free;
  assign continue_burst   = main_valid & ~main_sob & open & port_free;
  assign write_go         = start_burst | continue_burst;
  assign consume          = orphan | write_go;
  assign write_address    = start_burst ? 9'd0 : count[write_bank][8:0];
  assign write_last       = main_eob | (write_address == 9'd511);
  assign overlength_event = write_go & ~main_eob & (write_address == 9'd511);
  assign release_bank     = head_take & head_last;

  always_comb begin
    open_next       = open;
    write_bank_next = write_bank;
    if (early_start || (write_go && write_last)) begin
      open_next       = 1'b0;
      write_bank_next = ~write_bank;
    end else if (start_burst) begin
      open_next       = 1'b1;
    end
    for (int b = 0; b < 2; b++) begin
      if (release_bank && head_bank == 1'(b))
        used_next[b] = 1'b0;
      else if (write_go && write_bank == 1'(b))
        used_next[b] = 1'b1;
      else
        used_next[b] = used[b];
    end
  end

  // Bank that a start waiting in the input register will need
  assign main_sob_next = main_load ? (skid_valid ? skid_sob : in_sob) : main_sob;
  assign bank_needed   = open_next ? ~write_bank_next : write_bank_next;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      open       <= 1'b0;
      write_bank <= 1'b0;
    end else begin
      open       <= open_next;
      write_bank <= write_bank_next;
    end
  end

  for (genvar b = 0; b < 2; b++) begin : g_header
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        used[b]   <= 1'b0;
        closed[b] <= 1'b0;
        count[b]  <= 10'd0;
      end else if (release_bank && head_bank == 1'(b)) begin
        used[b]   <= 1'b0;
        closed[b] <= 1'b0;
        count[b]  <= 10'd0;
      end else if (write_bank == 1'(b)) begin
        if (write_go) begin
          used[b]   <= 1'b1;
          closed[b] <= write_last;
          count[b]  <= {1'b0, write_address} + 10'd1;
        end else if (early_start) begin
          closed[b] <= 1'b1;
        end
      end
    end

    always_ff @(posedge clk) begin
      if (start_burst && write_bank == 1'(b))
        term[b] <= main_term;
    end
  end

  assign bank_used = used;
  assign bank_term = term;

  // ==========================================================================
  // Input ready
  // ==========================================================================

  // A start that waits in the input register for a bank holds in_ready low,
  // so no second symbol is taken behind it.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      in_ready <= 1'b0;
    else
      in_ready <= ~skid_valid_next & ~(main_valid_next & main_sob_next & used_next[bank_needed]);
  end

  // ==========================================================================
  // Error counters
  // ==========================================================================

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      early_starts <= 8'd0;
      overlength   <= 8'd0;
      orphans      <= 8'd0;
    end else begin
      if (early_start && early_starts != 8'hFF)
        early_starts <= early_starts + 8'd1;
      if (overlength_event && overlength != 8'hFF)
        overlength <= overlength + 8'd1;
      if (orphan && orphans != 8'hFF)
        orphans <= orphans + 8'd1;
    end
  end

  // ==========================================================================
  // Reader
  // ==========================================================================

  // Reads are started only in cycles with phase low, and the writer leaves
  // those cycles of the read bank free whether a read comes or not. The
  // writer then never waits on the read decision.
  logic            reader_ready;
  logic            read_available;
  logic            reader_finish;
  logic [2:0]      queue_count;
  logic [3:1]      pipe_valid;
  logic [3:1]      pipe_bank;
  logic [3:1][8:0] pipe_index;
  logic [2:0]      reserved;

  assign reader_ready   = used[read_bank] & ~read_done[read_bank];
  assign read_available = reader_ready & (read_index < count[read_bank]);
  assign reader_finish  = reader_ready & closed[read_bank] & (read_index == count[read_bank]);
  assign reserved       = queue_count + 3'(pipe_valid[1]) + 3'(pipe_valid[2]) + 3'(pipe_valid[3]);
  assign read_go        = ~phase & read_available & (reserved < 3'(QUEUE_DEPTH));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      phase      <= 1'b0;
      read_bank  <= 1'b0;
      read_index <= 10'd0;
      read_done  <= 2'b00;
    end else begin
      phase <= ~phase;
      if (reader_finish) begin
        read_done[read_bank] <= 1'b1;
        read_bank            <= ~read_bank;
        read_index           <= 10'd0;
      end else if (read_go) begin
        read_index <= read_index + 10'd1;
      end
      if (release_bank)
        read_done[head_bank] <= 1'b0;
    end
  end

  // Read pipeline: port cycle, falling-edge data, capture register
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pipe_valid <= 3'b000;
    end else begin
      pipe_valid <= {pipe_valid[2:1], read_go};
    end
  end

  always_ff @(posedge clk) begin
    pipe_bank  <= {pipe_bank[2:1], read_bank};
    pipe_index <= {pipe_index[2:1], read_index[8:0]};
  end

  // ==========================================================================
  // Bank ports
  // ==========================================================================

  logic [1:0]      port_csb;
  logic [1:0]      port_web;
  logic [1:0][8:0] port_addr;
  logic [21:0]     port_din;

  for (genvar b = 0; b < 2; b++) begin : g_port
    logic reading;
    logic writing;

    assign reading = read_go & (read_bank == 1'(b));
    assign writing = write_go & (write_bank == 1'(b));

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n)
        port_csb[b] <= 1'b1;
      else
        port_csb[b] <= ~(reading | writing);
    end

    always_ff @(posedge clk) begin
      port_web[b]  <= ~writing;
      port_addr[b] <= reading ? read_index[8:0] : write_address;
    end
  end

  always_ff @(posedge clk) begin
    if (write_go)
      port_din <= {write_last, start_burst, main_i, main_q};
  end

  // Every bank is deselected in the cycle before the core reset asserts
  assign bank_csb  = port_csb | {2{~rst_early_n}};
  assign bank_web  = port_web;
  assign bank_addr = port_addr;
  assign bank_din  = {10'd0, port_din};

  // ==========================================================================
  // Read queue
  // ==========================================================================

  logic [QUEUE_DEPTH-1:0]      queue_valid;
  logic [QUEUE_DEPTH-1:0][9:0] queue_i;
  logic [QUEUE_DEPTH-1:0][9:0] queue_q;
  logic [QUEUE_DEPTH-1:0]      queue_bank;
  logic [QUEUE_DEPTH-1:0][8:0] queue_index;
  logic                        push;
  logic                        pop;
  logic [2:0]                  push_slot;
  logic [19:0]                 push_word;

  assign push      = pipe_valid[3];
  assign pop       = head_take & queue_valid[0];
  assign push_slot = queue_count - 3'(pop);
  assign push_word = bank_dout[pipe_bank[3]][19:0];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      queue_count <= 3'd0;
      queue_valid <= '0;
    end else begin
      queue_count <= push_slot + 3'(push);
      for (int k = 0; k < QUEUE_DEPTH; k++) begin
        if (push && push_slot == 3'(k))
          queue_valid[k] <= 1'b1;
        else if (pop)
          queue_valid[k] <= (k < QUEUE_DEPTH - 1) ? queue_valid[(k + 1) % QUEUE_DEPTH] : 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int k = 0; k < QUEUE_DEPTH; k++) begin
      if (push && push_slot == 3'(k)) begin
        queue_i[k]     <= push_word[19:10];
        queue_q[k]     <= push_word[9:0];
        queue_bank[k]  <= pipe_bank[3];
        queue_index[k] <= pipe_index[3];
      end else if (pop && k < QUEUE_DEPTH - 1) begin
        queue_i[k]     <= queue_i[(k + 1) % QUEUE_DEPTH];
        queue_q[k]     <= queue_q[(k + 1) % QUEUE_DEPTH];
        queue_bank[k]  <= queue_bank[(k + 1) % QUEUE_DEPTH];
        queue_index[k] <= queue_index[(k + 1) % QUEUE_DEPTH];
      end
    end
  end

  // ==========================================================================
  // Queue head and end tag
  // ==========================================================================

  // The bank is released when its last symbol is taken, so the header of
  // the head symbol is valid while it waits.
  logic [9:0] head_next;

  assign head_valid = queue_valid[0];
  assign head_i     = queue_i[0];
  assign head_q     = queue_q[0];
  assign head_bank  = queue_bank[0];
  assign head_index = queue_index[0];
  assign head_term  = term[head_bank];
  assign head_next  = {1'b0, head_index} + 10'd1;
  assign head_known = closed[head_bank] | (head_next < count[head_bank]);
  assign head_last  = closed[head_bank] & (head_next == count[head_bank]);

  // The head's burst has ended or holds at least CARRY_SYMBOLS symbols, so
  // that its first symbols can issue back to back and carry the burst before
  // it out of the loop.
  assign head_carry = closed[head_bank] | (count[head_bank] >= 10'(CARRY_SYMBOLS));

  assign empty = ~main_valid & ~skid_valid & ~|used;

  // ==========================================================================
  // Assertions
  // ==========================================================================

  assert property (@(posedge clk) disable iff (rst_n !== 1'b1) push |-> push_slot < 3'(QUEUE_DEPTH));
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1) head_take |-> head_valid && head_known);
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1) !(read_go && write_go && read_bank == write_bank));

endmodule
