// ============================================================================
// nleq_sequencer.sv
// Symbol issue, slot enable, flush slots and pilots
// ============================================================================

module nleq_sequencer (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  // Read queue head
  input  logic         head_valid,
  input  logic [9:0]   head_i,
  input  logic [9:0]   head_q,
  input  logic         head_bank,
  input  logic [8:0]   head_index,
  input  logic [6:0]   head_term,
  input  logic         head_known,
  input  logic         head_last,
  input  logic         head_carry,
  output logic         head_take,

  // Set state
  input  logic [1:0]   set_ready,
  input  logic [1:0]   cfg_ready,
  input  logic [1:0]   loop_busy,
  output logic [1:0]   burst_done,

  // Configuration copy at set-up
  input  logic         copy_we,
  input  logic         copy_tag,
  input  logic [1:0]   adapt,
  input  logic [6:0]   pilot_len,
  input  logic [127:0] pilot_pattern,

  // Output credit
  input  logic [2:0]   fifo_count,
  input  logic         y_valid,

  // Symbol issue
  output logic         slot_en,
  output logic         sym_valid,
  output logic [9:0]   sym_i,
  output logic [9:0]   sym_q,
  output logic         sym_first,
  output logic         sym_tag,
  output logic         sym_pilot,
  output logic [1:0]   sym_pattern,
  output logic         sym_adapt,

  // Tags for the output stage
  output logic         tag_push,
  output logic [6:0]   tag_term,
  output logic         tag_sob,
  output logic         tag_eob,

  output logic         empty
);

  localparam int FIFO_DEPTH = 4;

  // ==========================================================================
  // Configuration copies
  // ==========================================================================

  logic [1:0][1:0]   adapt_copy;
  logic [1:0][6:0]   pilot_len_copy;
  logic [1:0][127:0] pattern_copy;

  for (genvar tag = 0; tag < 2; tag++) begin : g_copy
    logic copy_clk;

    nleq_clock_gate u_gate_copy (
      .clk         (clk),
      .enable      (copy_we & (copy_tag == tag[0])),
      .test_enable (scan_en),
      .gated_clk   (copy_clk)
    );

    always_ff @(posedge copy_clk) begin
      adapt_copy[tag]     <= adapt;
      pilot_len_copy[tag] <= pilot_len;
      pattern_copy[tag]   <= pilot_pattern;
    end
  end

  // ==========================================================================
  // Issue decision
  // ==========================================================================

  // A slot starts in any cycle that is not the first of a slot, so the
  // decision is made one cycle ahead and every output leaves a register.
  logic       slot_first;
  logic [2:0] in_flight;
  logic       credit;
  logic       issue;
  logic       flush;
  logic       decide;
  logic       hold_first;
  logic       pilot;
  logic [1:0] pattern;
  logic [1:0] adapt_mode;

  assign decide = ~(slot_en & slot_first);
  assign credit = ({1'b0, fifo_count} + {1'b0, in_flight}) < 4'(FIFO_DEPTH);

  // The first symbol of a burst waits while the burst before it is in the
  // loop, unless its own burst has ended or holds its first five symbols, so
  // that its next three symbols are known and can follow it to carry the
  // earlier burst out. Otherwise flush slots carry that burst out, and a
  // burst that has issued its last symbol never waits in the loop for a
  // later burst's input.
  assign hold_first = (head_index == 9'd0) & loop_busy[~head_bank] & ~head_carry;

  assign issue  = decide & head_valid & head_known & ~hold_first & set_ready[head_bank] & cfg_ready[head_bank] & credit;

  // Flush only when every symbol in the loop belongs to a burst that has
  // issued its last symbol. A stalled burst in the loop is never advanced.
  assign flush = decide & ~issue & |(loop_busy & burst_done) & ~|(loop_busy & ~burst_done);

  assign head_take = issue;

  assign adapt_mode = adapt_copy[head_bank];
  assign pilot      = {2'b00, head_index} < {4'd0, pilot_len_copy[head_bank]};
  assign pattern    = pattern_copy[head_bank][{head_index[5:0], 1'b0} +: 2];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slot_en    <= 1'b0;
      slot_first <= 1'b0;
      sym_valid  <= 1'b0;
    end else if (slot_en && slot_first) begin
      slot_first <= 1'b0;
      sym_valid  <= 1'b0;
    end else begin
      slot_en    <= issue | flush;
      slot_first <= issue | flush;
      sym_valid  <= issue;
    end
  end

  always_ff @(posedge clk) begin
    if (issue) begin
      sym_i       <= head_i;
      sym_q       <= head_q;
      sym_first   <= head_index == 9'd0;
      sym_tag     <= head_bank;
      sym_pilot   <= pilot;
      sym_pattern <= pilot ? pattern : 2'b00;
      sym_adapt   <= (adapt_mode == 2'd0) | ((adapt_mode == 2'd1) & pilot);
    end
  end

  // ==========================================================================
  // Burst state and credit
  // ==========================================================================

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      burst_done <= 2'b00;
    end else begin
      for (int t = 0; t < 2; t++) begin
        if (copy_we && copy_tag == 1'(t))
          burst_done[t] <= 1'b0;
        else if (issue && head_last && head_bank == 1'(t))
          burst_done[t] <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      in_flight <= 3'd0;
    else
      in_flight <= in_flight + 3'(issue) - 3'(y_valid);
  end

  assign tag_push = issue;
  assign tag_term = head_term;
  assign tag_sob  = head_index == 9'd0;
  assign tag_eob  = head_last;

  assign empty = ~slot_en & (in_flight == 3'd0) & ~|loop_busy;

  // ==========================================================================
  // Assertions
  // ==========================================================================

  assert property (@(posedge clk) disable iff (rst_n !== 1'b1) sym_valid |-> slot_en && slot_first);
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1) slot_en && slot_first |=> slot_en && !slot_first);
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1) ({1'b0, fifo_count} + {1'b0, in_flight}) <= 4'(FIFO_DEPTH));

endmodule
