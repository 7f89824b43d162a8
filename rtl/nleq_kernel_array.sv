// ============================================================================
// nleq_kernel_array.sv
// Complex product bank, accumulator and output scaling
// ============================================================================

module nleq_kernel_array #(
  parameter  int CUBIC_TERMS = 6,
  localparam int TERMS       = CUBIC_TERMS + 5,
  localparam int BANK        = (TERMS + 1) / 2
) (
  input  logic                   clk,
  input  logic                   rst_core_n,
  input  logic                   scan_en,
  input  logic                   slot_en,

  input  logic                   cfg_we,
  input  logic                   cfg_tag,
  input  logic [1:0]             cfg_gain,

  input  logic                   slot_phase,
  input  logic                   issue_tag,
  input  logic                   output_valid,
  input  logic                   output_tag,
  input  logic [BANK-1:0][23:0]  product_terms,
  input  logic [TERMS-1:0][23:0] product_coefs,

  output logic [11:0]            y_next_i,
  output logic [11:0]            y_next_q,
  output logic                   y_valid,
  output logic [11:0]            y_i,
  output logic [11:0]            y_q
);

  // --------------------------------------------------------------------------
  // Term table
  // --------------------------------------------------------------------------

  function automatic bit term_fresh(input int k);
    return k == 5 || k == 7 || k == 8 || k == 9;
  endfunction

  // Same assignment of terms to bank slots as in the regressor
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

  // --------------------------------------------------------------------------
  // Clock gates
  // --------------------------------------------------------------------------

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
    .enable      (slot_en & ~slot_phase),
    .test_enable (scan_en),
    .gated_clk   (first_clk)
  );

  nleq_clock_gate u_gate_second (
    .clk         (clk),
    .enable      (slot_en & slot_phase),
    .test_enable (scan_en),
    .gated_clk   (second_clk)
  );

  // --------------------------------------------------------------------------
  // Gain by tag
  // --------------------------------------------------------------------------

  logic [1:0] gain [2];

  for (genvar tag = 0; tag < 2; tag++) begin : g_config
    logic       config_clk;
    logic [1:0] gain_word;

    nleq_clock_gate u_gate_config (
      .clk         (clk),
      .enable      (cfg_we & (cfg_tag == tag[0])),
      .test_enable (scan_en),
      .gated_clk   (config_clk)
    );

    always_ff @(posedge config_clk) begin
      gain_word <= cfg_gain;
    end

    assign gain[tag] = gain_word;
  end

  // --------------------------------------------------------------------------
  // Coefficient copies
  // --------------------------------------------------------------------------

  // Both halves take their coefficients at the second-cycle edge after the
  // symbol's regressor is loaded, which is the last edge before the update of
  // the symbol three earlier is written. The second half is then moved into
  // the bank registers one cycle later.
  logic [BANK-1:0][23:0] bank_coefs;
  logic [BANK-1:0][23:0] held_coefs;

  for (genvar slot = 0; slot < BANK; slot++) begin : g_coef
    localparam int TERM0 = bank_term(0, slot);
    localparam int TERM1 = bank_term(1, slot);

    if (TERM1 < 0) begin : g_idle
      assign held_coefs[slot] = '0;
    end else begin : g_held
      always_ff @(posedge second_clk) begin
        held_coefs[slot] <= product_coefs[TERM1];
      end
    end

    always_ff @(posedge slot_clk) begin
      bank_coefs[slot] <= slot_phase ? product_coefs[TERM0] : held_coefs[slot];
    end
  end

  // --------------------------------------------------------------------------
  // Product bank and accumulator
  // --------------------------------------------------------------------------

  logic signed [29:0] acc_re;
  logic signed [29:0] acc_im;
  logic signed [29:0] addend_re;
  logic signed [29:0] addend_im;
  logic signed [29:0] sum_re;
  logic signed [29:0] sum_im;
  logic signed [29:0] round_term;
  logic [1:0]         issue_gain;

  // The first half starts from the rounding constant, added ahead of the gain
  // shift as 2^(10-g), and the second half adds to it
  assign issue_gain = gain[issue_tag];
  assign round_term = 30'sd1 <<< (4'd10 - {2'b00, issue_gain});
  assign addend_re  = slot_phase ? acc_re : round_term;
  assign addend_im  = slot_phase ? acc_im : round_term;

  always_comb begin
    sum_re = addend_re;
    sum_im = addend_im;
    for (int slot = 0; slot < BANK; slot++) begin
      sum_re = sum_re + signed'(bank_coefs[slot][11:0]) * signed'(product_terms[slot][11:0]);
      sum_re = sum_re - signed'(bank_coefs[slot][23:12]) * signed'(product_terms[slot][23:12]);
      sum_im = sum_im + signed'(bank_coefs[slot][11:0]) * signed'(product_terms[slot][23:12]);
      sum_im = sum_im + signed'(bank_coefs[slot][23:12]) * signed'(product_terms[slot][11:0]);
    end
  end

  always_ff @(posedge slot_clk) begin
    acc_re <= sum_re;
    acc_im <= sum_im;
  end

  // --------------------------------------------------------------------------
  // Gain, round and saturate
  // --------------------------------------------------------------------------

  function automatic logic [11:0] scale(input logic signed [29:0] acc, input logic [1:0] shift);
    logic signed [29:0] scaled;
    scaled = acc >>> (5'd11 - {3'b000, shift});
    if (scaled > 30'sd2047) begin
      return 12'h7ff;
    end else if (scaled < -30'sd2048) begin
      return 12'h800;
    end
    return scaled[11:0];
  endfunction

  logic [1:0] output_gain;

  // The slicer compares sectors on y in the cycle that forms it
  assign output_gain = gain[output_tag];
  assign y_next_i    = scale(acc_re, output_gain);
  assign y_next_q    = scale(acc_im, output_gain);

  always_ff @(posedge first_clk) begin
    y_i <= y_next_i;
    y_q <= y_next_q;
  end

  always_ff @(posedge slot_clk or negedge rst_core_n) begin
    if (!rst_core_n) begin
      y_valid <= 1'b0;
    end else begin
      y_valid <= output_valid & ~slot_phase;
    end
  end

endmodule
