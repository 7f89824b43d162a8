// ============================================================================
// nleq_regressor.sv
// Sample delay line, cubic base terms and symbol control
// ============================================================================

module nleq_regressor #(
  parameter  int CUBIC_TERMS = 6,
  localparam int TERMS       = CUBIC_TERMS + 5,
  localparam int BANK        = (TERMS + 1) / 2
) (
  input  logic                   clk,
  input  logic                   rst_core_n,
  input  logic                   scan_en,

  input  logic                   slot_en,
  input  logic                   sym_valid,
  input  logic [9:0]             sym_i,
  input  logic [9:0]             sym_q,
  input  logic                   sym_first,
  input  logic                   sym_tag,
  input  logic                   sym_pilot,
  input  logic [1:0]             sym_pattern,
  input  logic                   sym_adapt,

  output logic [1:0]             loop_busy,
  output logic                   slot_phase,
  output logic                   output_valid,
  output logic                   update_valid,
  output logic [3:0]             stage_tag,
  output logic                   slicer_pilot,
  output logic [1:0]             slicer_pattern,
  output logic                   update_adapt,
  output logic [BANK-1:0][23:0]  product_terms,
  output logic [BANK-1:0][23:0]  update_terms
);

  // --------------------------------------------------------------------------
  // Term table
  // --------------------------------------------------------------------------

  // Source of term k: 0 sample, 1 A, 2 B, 3 C, 4 D
  function automatic int term_type(input int k);
    case (k)
      5, 6, 10, 13: return 1;
      7, 11:        return 2;
      8, 12:        return 3;
      9, 14:        return 4;
      default:      return 0;
    endcase
  endfunction

  function automatic int term_lag(input int k);
    case (k)
      0, 5, 7, 8, 9:    return 0;
      1, 6, 11, 12, 14: return 1;
      2, 10:            return 2;
      3, 13:            return 3;
      default:          return 4;
    endcase
  endfunction

  function automatic bit term_fresh(input int k);
    return term_type(k) != 0 && term_lag(k) == 0;
  endfunction

  // Half 0 takes the oldest terms, half 1 the fresh base terms and the rest
  function automatic int bank_term(input int half, input int slot);
    int fresh_total;
    int fresh_seen;
    int old_seen;
    int result;
    fresh_total = 0;
    fresh_seen = 0;
    old_seen = 0;
    result = -1;
    for (int k = 0; k < TERMS; k++) begin
      if (term_fresh(k)) begin
        fresh_total++;
      end
    end
    for (int k = 0; k < TERMS; k++) begin
      if (term_fresh(k)) begin
        if (half == 1 && fresh_seen == slot) begin
          result = k;
        end
        fresh_seen++;
      end else begin
        if (half == 0 && old_seen == slot) begin
          result = k;
        end
        if (half == 1 && slot >= fresh_total && old_seen == BANK + slot - fresh_total) begin
          result = k;
        end
        old_seen++;
      end
    end
    return result;
  endfunction

  // Deepest base line entry read, for base type 1..4
  function automatic int base_depth(input int base);
    int depth;
    depth = 0;
    for (int k = 0; k < TERMS; k++) begin
      if (term_type(k) == base && term_lag(k) + 2 > depth) begin
        depth = term_lag(k) + 2;
      end
    end
    return depth;
  endfunction

  localparam int SAMPLE_DEPTH = 7;
  localparam int BASE_DEPTH   = base_depth(1);

  // --------------------------------------------------------------------------
  // Slot phase and clock gates
  // --------------------------------------------------------------------------

  logic phase;
  logic slot_clk;
  logic first_clk;
  logic second_clk;

  nleq_clock_gate u_gate_slot (
    .clk         (clk),
    .enable      (slot_en),
    .test_enable (scan_en),
    .gated_clk   (slot_clk)
  );

  nleq_clock_gate u_gate_first (
    .clk         (clk),
    .enable      (slot_en & ~phase),
    .test_enable (scan_en),
    .gated_clk   (first_clk)
  );

  nleq_clock_gate u_gate_second (
    .clk         (clk),
    .enable      (slot_en & phase),
    .test_enable (scan_en),
    .gated_clk   (second_clk)
  );

  always_ff @(posedge slot_clk or negedge rst_core_n) begin
    if (!rst_core_n) begin
      phase <= 1'b0;
    end else begin
      phase <= ~phase;
    end
  end

  assign slot_phase = phase;

  // --------------------------------------------------------------------------
  // Symbol control, one entry per slot
  // --------------------------------------------------------------------------

  logic [3:0] ctl_valid;
  logic [3:0] ctl_tag;
  logic [2:0] ctl_pilot;
  logic [1:0] ctl_pattern [3];
  logic [3:0] ctl_adapt;
  logic [2:0] ctl_depth   [4];
  logic [2:0] depth_new;

  // Depth counts the earlier symbols of the burst, saturating at 4
  assign depth_new = sym_first ? 3'd0 : (ctl_depth[0] == 3'd4 ? 3'd4 : ctl_depth[0] + 3'd1);

  always_ff @(posedge first_clk or negedge rst_core_n) begin
    if (!rst_core_n) begin
      ctl_valid <= '0;
    end else begin
      ctl_valid <= {ctl_valid[2:0], sym_valid};
    end
  end

  always_ff @(posedge first_clk) begin
    ctl_tag        <= {ctl_tag[2:0], sym_tag};
    ctl_pilot      <= {ctl_pilot[1:0], sym_pilot};
    ctl_pattern[0] <= sym_pattern;
    ctl_pattern[1] <= ctl_pattern[0];
    ctl_pattern[2] <= ctl_pattern[1];
    ctl_adapt      <= {ctl_adapt[2:0], sym_adapt};
    ctl_depth[0]   <= depth_new;
    ctl_depth[1]   <= ctl_depth[0];
    ctl_depth[2]   <= ctl_depth[1];
    ctl_depth[3]   <= ctl_depth[2];
  end

  assign output_valid   = ctl_valid[1];
  assign update_valid   = ctl_valid[3];
  assign stage_tag      = ctl_tag;
  assign slicer_pilot   = ctl_pilot[2];
  assign slicer_pattern = ctl_pattern[2];
  assign update_adapt   = ctl_adapt[3];

  // The last stage is busy only until its update is written, at the end of
  // the second cycle of its slot.
  for (genvar tag = 0; tag < 2; tag++) begin : g_busy
    logic       presented;
    logic [3:0] held;

    assign presented = sym_valid & slot_en & (sym_tag == tag[0]);
    assign held[0] = ctl_valid[0] & (ctl_tag[0] == tag[0]);
    assign held[1] = ctl_valid[1] & (ctl_tag[1] == tag[0]);
    assign held[2] = ctl_valid[2] & (ctl_tag[2] == tag[0]);
    assign held[3] = ctl_valid[3] & phase & (ctl_tag[3] == tag[0]);
    assign loop_busy[tag] = presented | (|held);
  end

  // --------------------------------------------------------------------------
  // Sample delay line
  // --------------------------------------------------------------------------

  // Both lines shift once per slot, flush slots included, so every stage
  // finds its symbol's terms at fixed places. This holds because the
  // sequencer issues no flush slot inside a burst.
  logic [19:0] sample_line [SAMPLE_DEPTH];

  always_ff @(posedge first_clk) begin
    sample_line[0] <= {sym_q, sym_i};
    for (int position = 1; position < SAMPLE_DEPTH; position++) begin
      sample_line[position] <= sample_line[position-1];
    end
  end

  // --------------------------------------------------------------------------
  // Power and square of the new sample
  // --------------------------------------------------------------------------

  logic signed [9:0]  new_i;
  logic signed [9:0]  new_q;
  logic signed [9:0]  prev_i;
  logic signed [9:0]  prev_q;
  logic               has_prev;
  logic signed [20:0] power_full;
  logic signed [20:0] square_re_full;
  logic signed [20:0] square_im_full;
  logic [10:0]        power_now;
  logic [10:0]        power_last;
  logic signed [10:0] square_re;
  logic signed [11:0] square_im;

  assign has_prev = ctl_depth[0] != 3'd0;
  assign new_i    = sample_line[0][9:0];
  assign new_q    = sample_line[0][19:10];

  assign power_full     = new_i * new_i + new_q * new_q;
  assign square_re_full = new_i * new_i - new_q * new_q;
  assign square_im_full = 21'sd2 * new_i * new_q;

  // The previous sample and its power read zero for the first symbol
  always_ff @(posedge second_clk) begin
    power_now  <= 11'(power_full >>> 9);
    power_last <= has_prev ? power_now : 11'd0;
    prev_i     <= has_prev ? sample_line[1][9:0] : 10'sd0;
    prev_q     <= has_prev ? sample_line[1][19:10] : 10'sd0;
    square_re  <= 11'(square_re_full >>> 9);
    square_im  <= 12'(square_im_full >>> 9);
  end

  // --------------------------------------------------------------------------
  // Base terms A, B, C, D of the new sample
  // --------------------------------------------------------------------------

  logic signed [11:0] power_signed;
  logic signed [11:0] power_prev;
  logic signed [21:0] term_a_re;
  logic signed [21:0] term_a_im;
  logic signed [23:0] term_b_re;
  logic signed [23:0] term_b_im;
  logic signed [21:0] term_c_re;
  logic signed [21:0] term_c_im;
  logic signed [21:0] term_d_re;
  logic signed [21:0] term_d_im;
  logic [23:0]        base_new [4];

  assign power_signed = signed'({1'b0, power_now});
  assign power_prev   = signed'({1'b0, power_last});

  assign term_a_re = power_signed * new_i;
  assign term_a_im = power_signed * new_q;
  assign term_b_re = square_re * prev_i + square_im * prev_q;
  assign term_b_im = square_im * prev_i - square_re * prev_q;
  assign term_c_re = power_prev * new_i;
  assign term_c_im = power_prev * new_q;
  assign term_d_re = power_signed * prev_i;
  assign term_d_im = power_signed * prev_q;

  assign base_new[0] = {12'(term_a_im >>> 9), 12'(term_a_re >>> 9)};
  assign base_new[1] = {12'(term_b_im >>> 9), 12'(term_b_re >>> 9)};
  assign base_new[2] = {12'(term_c_im >>> 9), 12'(term_c_re >>> 9)};
  assign base_new[3] = {12'(term_d_im >>> 9), 12'(term_d_re >>> 9)};

  // --------------------------------------------------------------------------
  // Base term lines
  // --------------------------------------------------------------------------

  // Entry 0 is loaded one slot after the sample line, so a base term of lag j
  // sits one place earlier than a sample of lag j. Entries that no term reads
  // are removed by synthesis.
  logic [23:0] base_line [4][BASE_DEPTH];

  always_ff @(posedge first_clk) begin
    for (int base = 0; base < 4; base++) begin
      base_line[base][0] <= base_new[base];
      for (int position = 1; position < BASE_DEPTH; position++) begin
        base_line[base][position] <= base_line[base][position-1];
      end
    end
  end

  // --------------------------------------------------------------------------
  // Bank operands
  // --------------------------------------------------------------------------

  // Operands are registered for the cycle in which the bank uses them. Half 0
  // is loaded at the second-cycle edge after the regressor, half 1 at the
  // next edge together with the fresh base terms.
  for (genvar slot = 0; slot < BANK; slot++) begin : g_product
    localparam int TERM0 = bank_term(0, slot);
    localparam int TERM1 = bank_term(1, slot);
    logic [23:0] operand0;
    logic [23:0] operand1;

    if (term_type(TERM0) == 0) begin : g_sample0
      assign operand0 = {sample_line[term_lag(TERM0)][19:10], 2'b00, sample_line[term_lag(TERM0)][9:0], 2'b00};
    end else begin : g_base0
      assign operand0 = base_line[term_type(TERM0)-1][term_lag(TERM0)-1];
    end

    if (TERM1 < 0) begin : g_idle1
      assign operand1 = '0;
    end else if (term_type(TERM1) == 0) begin : g_sample1
      assign operand1 = {sample_line[term_lag(TERM1)][19:10], 2'b00, sample_line[term_lag(TERM1)][9:0], 2'b00};
    end else if (term_lag(TERM1) == 0) begin : g_fresh1
      assign operand1 = base_new[term_type(TERM1)-1];
    end else begin : g_base1
      assign operand1 = base_line[term_type(TERM1)-1][term_lag(TERM1)-1];
    end

    always_ff @(posedge slot_clk) begin
      if (phase) begin
        product_terms[slot] <= (ctl_depth[0] >= 3'(term_lag(TERM0))) ? operand0 : '0;
      end else begin
        product_terms[slot] <= (TERM1 >= 0 && ctl_depth[0] >= 3'(term_lag(TERM1))) ? operand1 : '0;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Regressor of the symbol being updated
  // --------------------------------------------------------------------------

  // Lane j updates coefficient j in the first cycle of the symbol's last slot
  // and coefficient BANK + j in the second. Both operands are registered one
  // cycle ahead, from the same line positions.
  for (genvar lane = 0; lane < BANK; lane++) begin : g_update
    localparam int TERM0 = lane;
    localparam int TERM1 = BANK + lane;
    logic [23:0] operand0;
    logic [23:0] operand1;

    if (term_type(TERM0) == 0) begin : g_sample0
      assign operand0 = {sample_line[term_lag(TERM0)+2][19:10], 2'b00, sample_line[term_lag(TERM0)+2][9:0], 2'b00};
    end else begin : g_base0
      assign operand0 = base_line[term_type(TERM0)-1][term_lag(TERM0)+1];
    end

    if (TERM1 >= TERMS) begin : g_idle1
      assign operand1 = '0;
    end else if (term_type(TERM1) == 0) begin : g_sample1
      assign operand1 = {sample_line[term_lag(TERM1)+2][19:10], 2'b00, sample_line[term_lag(TERM1)+2][9:0], 2'b00};
    end else begin : g_base1
      assign operand1 = base_line[term_type(TERM1)-1][term_lag(TERM1)+1];
    end

    always_ff @(posedge slot_clk) begin
      if (phase) begin
        update_terms[lane] <= (ctl_depth[2] >= 3'(term_lag(TERM0))) ? operand0 : '0;
      end else begin
        update_terms[lane] <= (TERM1 < TERMS && ctl_depth[2] >= 3'(term_lag(TERM1))) ? operand1 : '0;
      end
    end
  end

endmodule
