// ============================================================================
// nleq_lms.sv
// Coefficient sets, load and read-back, sign-power LMS update
// ============================================================================

module nleq_lms #(
  parameter  int CUBIC_TERMS = 6,
  localparam int TERMS       = CUBIC_TERMS + 5,
  localparam int BANKS       = (CUBIC_TERMS + 6) / 2,
  localparam int LANES       = (TERMS + 1) / 2
) (
  input  logic                   clk,
  input  logic                   scan_en,
  input  logic                   slot_en,

  input  logic                   cfg_we,
  input  logic                   cfg_tag,
  input  logic [3:0]             cfg_mu_lin,
  input  logic [3:0]             cfg_mu_cub,

  input  logic                   coef_load,
  input  logic                   coef_load_tag,
  input  logic                   coef_load_odd,
  input  logic [BANKS*32-1:0]    coef_load_data,
  input  logic                   coef_rd_tag,
  input  logic                   coef_rd_odd,
  output logic [BANKS*32-1:0]    coef_rd_data,

  input  logic                   slot_phase,
  input  logic                   issue_tag,
  input  logic                   early_tag,
  input  logic                   update_valid,
  input  logic                   update_tag,
  input  logic                   update_adapt,
  input  logic [LANES-1:0][23:0] update_terms,
  input  logic [7:0]             quant_re,
  input  logic [7:0]             quant_im,

  output logic [TERMS-1:0][23:0] product_coefs
);

  // --------------------------------------------------------------------------
  // Update shifts by tag
  // --------------------------------------------------------------------------

  logic [3:0] mu_lin [2];
  logic [3:0] mu_cub [2];

  for (genvar tag = 0; tag < 2; tag++) begin : g_config
    logic       config_clk;
    logic [3:0] lin_word;
    logic [3:0] cub_word;

    nleq_clock_gate u_gate_config (
      .clk         (clk),
      .enable      (cfg_we & (cfg_tag == tag[0])),
      .test_enable (scan_en),
      .gated_clk   (config_clk)
    );

    always_ff @(posedge config_clk) begin
      lin_word <= cfg_mu_lin;
      cub_word <= cfg_mu_cub;
    end

    assign mu_lin[tag] = lin_word;
    assign mu_cub[tag] = cub_word;
  end

  // --------------------------------------------------------------------------
  // Coefficient sets
  // --------------------------------------------------------------------------

  logic [31:0] coef_set [2][TERMS];
  logic [31:0] coef_new [TERMS];
  logic        update_write;

  // Every coefficient of a symbol is written at the end of the second cycle
  // of its last slot, seven enabled cycles after its regressor was loaded
  assign update_write = slot_en & slot_phase & update_valid & update_adapt;

  for (genvar tag = 0; tag < 2; tag++) begin : g_set
    logic load;
    logic update;

    assign load   = coef_load & (coef_load_tag == tag[0]);
    assign update = update_write & (update_tag == tag[0]);

    for (genvar parity = 0; parity < 2; parity++) begin : g_parity
      logic set_clk;

      nleq_clock_gate u_gate_set (
        .clk         (clk),
        .enable      (update | (load & (coef_load_odd == parity[0]))),
        .test_enable (scan_en),
        .gated_clk   (set_clk)
      );

      for (genvar k = parity; k < TERMS; k += 2) begin : g_word
        logic [31:0] word;

        always_ff @(posedge set_clk) begin
          word <= load ? coef_load_data[32*(k/2) +: 32] : coef_new[k];
        end

        assign coef_set[tag][k] = word;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Read-back and product coefficients
  // --------------------------------------------------------------------------

  for (genvar bank = 0; bank < BANKS; bank++) begin : g_read
    if (2 * bank + 1 < TERMS) begin : g_pair
      assign coef_rd_data[32*bank +: 32] = coef_set[coef_rd_tag][2*bank + int'(coef_rd_odd)];
    end else begin : g_last
      assign coef_rd_data[32*bank +: 32] = coef_rd_odd ? 32'd0 : coef_set[coef_rd_tag][2*bank];
    end
  end

  for (genvar k = 0; k < TERMS; k++) begin : g_product
    assign product_coefs[k] = {coef_set[issue_tag][k][31:20], coef_set[issue_tag][k][15:4]};
  end

  // --------------------------------------------------------------------------
  // Update
  // --------------------------------------------------------------------------

  // Part of qe x r, exact: r shifted left by the one-hot exponent and inverted
  // for a negative error. The +1 of the negation is added by the caller.
  function automatic logic [19:0] weigh(input logic [7:0] quant, input logic negative,
                                        input logic signed [11:0] value);
    logic [19:0] shifted;
    shifted = '0;
    for (int exponent = 0; exponent < 7; exponent++) begin
      if (quant[exponent]) begin
        shifted = shifted | (20'(value) << exponent);
      end
    end
    return negative ? ~shifted : shifted;
  endfunction

  function automatic logic [15:0] update(input logic [15:0] coef, input logic [19:0] first,
                                         input logic [19:0] second, input logic [1:0] carry,
                                         input logic [3:0] mu);
    logic signed [19:0] step;
    logic signed [20:0] sum;
    step = signed'(first + second + 20'(carry[0]) + 20'(carry[1]));
    sum  = 21'(signed'(coef)) + 21'(step >>> mu);
    if (sum > 21'sd32767) begin
      return 16'h7fff;
    end else if (sum < -21'sd32768) begin
      return 16'h8000;
    end
    return sum[15:0];
  endfunction

  logic update_clk;
  logic error_clk;
  logic hold_clk;

  nleq_clock_gate u_gate_update (
    .clk         (clk),
    .enable      (slot_en),
    .test_enable (scan_en),
    .gated_clk   (update_clk)
  );

  nleq_clock_gate u_gate_error (
    .clk         (clk),
    .enable      (slot_en & slot_phase),
    .test_enable (scan_en),
    .gated_clk   (error_clk)
  );

  nleq_clock_gate u_gate_hold (
    .clk         (clk),
    .enable      (slot_en & ~slot_phase),
    .test_enable (scan_en),
    .gated_clk   (hold_clk)
  );

  // The first half of the coefficients is formed in the first cycle of the
  // symbol's last slot and held for one cycle until the write
  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    localparam int TERM0 = lane;
    localparam int TERM1 = LANES + lane;
    logic               tag;
    logic               second;
    logic [3:0]         mu;
    logic [7:0]         error_re;
    logic [7:0]         error_im;
    logic signed [11:0] term_re;
    logic signed [11:0] term_im;
    logic [31:0]        coef;
    logic [31:0]        result;
    logic [31:0]        held;

    // Per-lane copies of the selects and the quantized error keep their fanout
    // local. The tag is taken a cycle ahead, which is safe because the symbol
    // being updated sits in early_tag at both edges before its writes and a
    // tag's shifts change only at its set-up.
    always_ff @(posedge update_clk) begin
      tag    <= early_tag;
      second <= ~slot_phase;
      if (TERM0 < 5 && slot_phase) begin
        mu <= mu_lin[early_tag];
      end else begin
        mu <= mu_cub[early_tag];
      end
    end

    always_ff @(posedge error_clk) begin
      error_re <= quant_re;
      error_im <= quant_im;
    end

    assign term_re = signed'(update_terms[lane][11:0]);
    assign term_im = signed'(update_terms[lane][23:12]);

    if (TERM1 < TERMS) begin : g_pair
      assign coef = second ? coef_set[tag][TERM1] : coef_set[tag][TERM0];
    end else begin : g_single
      assign coef = coef_set[tag][TERM0];
    end

    // qe x conj(r): re = qr tr + qi ti, im = qi tr - qr ti
    assign result[15:0]  = update(coef[15:0],
                                  weigh(error_re, error_re[7], term_re),
                                  weigh(error_im, error_im[7], term_im),
                                  {error_im[7], error_re[7]}, mu);
    assign result[31:16] = update(coef[31:16],
                                  weigh(error_im, error_im[7], term_re),
                                  weigh(error_re, ~error_re[7], term_im),
                                  {~error_re[7], error_im[7]}, mu);

    always_ff @(posedge hold_clk) begin
      held <= result;
    end

    assign coef_new[TERM0] = held;

    if (TERM1 < TERMS) begin : g_second
      assign coef_new[TERM1] = result;
    end
  end

endmodule
