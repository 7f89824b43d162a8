// ============================================================================
// nleq_slicer.sv
// Slicer tables, ring and sector decision, quantized error
// ============================================================================

module nleq_slicer (
  input  logic        clk,
  input  logic        rst_core_n,
  input  logic        scan_en,
  input  logic        slot_en,

  input  logic        cfg_we,
  input  logic        cfg_tag,
  input  logic        cfg_mod,
  input  logic [11:0] cfg_r1,
  input  logic [11:0] cfg_r2,
  input  logic [11:0] cfg_r3,
  output logic [1:0]  cfg_ready,

  input  logic        slot_phase,
  input  logic        decide_tag,
  input  logic        decide_pilot,
  input  logic [1:0]  decide_pattern,
  input  logic [11:0] y_next_i,
  input  logic [11:0] y_next_q,
  input  logic [11:0] y_i,
  input  logic [11:0] y_q,

  output logic [7:0]  quant_re,
  output logic [7:0]  quant_im
);

  // --------------------------------------------------------------------------
  // Slicer tables
  // --------------------------------------------------------------------------

  localparam int STEPS = 10;

  logic [11:0] magnitude [2][8];
  logic [23:0] threshold [2][2];
  logic        modulation [2];

  for (genvar tag = 0; tag < 2; tag++) begin : g_table
    logic        config_clk;
    logic        start;
    logic        busy;
    logic        ready;
    logic [3:0]  step;
    logic [11:0] radius1;
    logic [11:0] radius2;
    logic [11:0] radius3;
    logic [11:0] mean12;
    logic [11:0] mean23;
    logic [11:0] factor_a;
    logic [11:0] factor_b;
    logic [23:0] product;
    logic        modulation_bit;

    assign start = cfg_we & (cfg_tag == tag[0]);

    nleq_clock_gate u_gate_config (
      .clk         (clk),
      .enable      (start),
      .test_enable (scan_en),
      .gated_clk   (config_clk)
    );

    always_ff @(posedge config_clk) begin
      radius1         <= cfg_r1;
      radius2         <= cfg_r2;
      radius3         <= cfg_r3;
      modulation_bit  <= cfg_mod;
    end

    assign modulation[tag] = modulation_bit;

    always_ff @(posedge clk or negedge rst_core_n) begin
      if (!rst_core_n) begin
        busy  <= 1'b0;
        ready <= 1'b0;
        step  <= '0;
      end else if (start) begin
        busy  <= 1'b1;
        ready <= 1'b0;
        step  <= '0;
      end else if (busy) begin
        busy  <= step != 4'(STEPS - 1);
        ready <= step == 4'(STEPS - 1);
        step  <= step + 4'd1;
      end
    end

    assign cfg_ready[tag] = ready;

    // One product per cycle: t0 to t7, then T1SQ and T2SQ
    assign mean12 = 12'(({1'b0, radius1} + {1'b0, radius2}) >> 1);
    assign mean23 = 12'(({1'b0, radius2} + {1'b0, radius3}) >> 1);

    always_comb begin
      case (step)
        4'd0:    factor_a = radius1;
        4'd1:    factor_a = radius2;
        4'd2:    factor_a = radius2;
        4'd3:    factor_a = radius2;
        4'd8:    factor_a = mean12;
        4'd9:    factor_a = mean23;
        default: factor_a = radius3;
      endcase
      case (step)
        4'd0:    factor_b = 12'd1448;
        4'd1:    factor_b = 12'd1978;
        4'd2:    factor_b = 12'd1448;
        4'd3:    factor_b = 12'd530;
        4'd4:    factor_b = 12'd2009;
        4'd5:    factor_b = 12'd1703;
        4'd6:    factor_b = 12'd1138;
        4'd7:    factor_b = 12'd400;
        4'd8:    factor_b = mean12;
        default: factor_b = mean23;
      endcase
    end

    assign product = factor_a * factor_b;

    for (genvar entry = 0; entry < STEPS; entry++) begin : g_entry
      logic entry_clk;

      nleq_clock_gate u_gate_entry (
        .clk         (clk),
        .enable      (busy & (step == 4'(entry))),
        .test_enable (scan_en),
        .gated_clk   (entry_clk)
      );

      if (entry < 8) begin : g_magnitude
        logic [11:0] value;

        always_ff @(posedge entry_clk) begin
          value <= product[22:11];
        end

        assign magnitude[tag][entry] = value;
      end else begin : g_threshold
        logic [23:0] value;

        always_ff @(posedge entry_clk) begin
          value <= product;
        end

        assign threshold[tag][entry-8] = value;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Clock gate
  // --------------------------------------------------------------------------

  logic first_clk;

  nleq_clock_gate u_gate_first (
    .clk         (clk),
    .enable      (slot_en & ~slot_phase),
    .test_enable (scan_en),
    .gated_clk   (first_clk)
  );

  // --------------------------------------------------------------------------
  // Sector comparisons, in the cycle that forms y
  // --------------------------------------------------------------------------

  logic signed [11:0] next_re;
  logic signed [11:0] next_im;
  logic [11:0]        next_abs_re;
  logic [11:0]        next_abs_im;
  logic [23:0]        scaled_b;
  logic [4:0]         sector_now;
  logic [4:0]         sector;

  assign next_re     = signed'(y_next_i);
  assign next_im     = signed'(y_next_q);
  assign next_abs_re = next_re[11] ? 12'(-next_re) : 12'(next_re);
  assign next_abs_im = next_im[11] ? 12'(-next_im) : 12'(next_im);

  assign scaled_b      = {1'b0, next_abs_im, 11'b0};
  assign sector_now[0] = scaled_b >= 24'(next_abs_re * 24'd1182);
  assign sector_now[1] = scaled_b >= 24'(next_abs_re * 24'd3547);
  assign sector_now[2] = scaled_b >= 24'(next_abs_re * 24'd848);
  assign sector_now[3] = next_abs_im >= next_abs_re;
  assign sector_now[4] = scaled_b >= 24'(next_abs_re * 24'd4944);

  always_ff @(posedge first_clk) begin
    sector <= sector_now;
  end

  // --------------------------------------------------------------------------
  // Ring, decision and quantized error
  // --------------------------------------------------------------------------

  logic signed [11:0] y_re;
  logic signed [11:0] y_im;
  logic [23:0]        power;
  logic               inner;
  logic               outer;
  logic [1:0]         middle_index;
  logic [1:0]         outer_index;
  logic [11:0]        middle_re;
  logic [11:0]        middle_im;
  logic [11:0]        outer_re;
  logic [11:0]        outer_im;
  logic [11:0]        inner_mag;
  logic [7:0]         pilot_re;
  logic [7:0]         pilot_im;
  logic [7:0]         inner_re;
  logic [7:0]         inner_im;
  logic [7:0]         ring2_re;
  logic [7:0]         ring2_im;
  logic [7:0]         ring3_re;
  logic [7:0]         ring3_im;

  assign y_re  = signed'(y_i);
  assign y_im  = signed'(y_q);
  assign power = 24'(y_re * y_re) + 24'(y_im * y_im);

  assign inner = power < threshold[decide_tag][0];
  assign outer = modulation[decide_tag] & ~(power < threshold[decide_tag][1]);

  assign middle_index = 2'(sector[0]) + 2'(sector[1]);
  assign outer_index  = 2'(sector[2]) + 2'(sector[3]) + 2'(sector[4]);
  assign inner_mag    = magnitude[decide_tag][0];
  assign middle_re    = magnitude[decide_tag][3'd1 + 3'(middle_index)];
  assign middle_im    = magnitude[decide_tag][3'd3 - 3'(middle_index)];
  assign outer_re     = magnitude[decide_tag][3'd4 + 3'(outer_index)];
  assign outer_im     = magnitude[decide_tag][3'd7 - 3'(outer_index)];

  // Quantized error as a sign and a one-hot exponent, all zero below 16
  function automatic logic [7:0] quantize(input logic [11:0] point, input logic negative, input logic signed [11:0] y);
    logic signed [13:0] decision;
    logic signed [13:0] error;
    logic [10:0]        size;
    logic [2:0]         exponent;
    decision = negative ? -signed'({2'b00, point}) : signed'({2'b00, point});
    error = decision - 14'(y);
    if (error > 14'sd2047) begin
      error = 14'sd2047;
    end else if (error < -14'sd2047) begin
      error = -14'sd2047;
    end
    size = error[13] ? 11'(-error) : 11'(error);
    exponent = 3'd0;
    for (int bit_index = 5; bit_index <= 10; bit_index++) begin
      if (size[bit_index]) begin
        exponent = 3'(bit_index - 4);
      end
    end
    if (size < 11'd16) begin
      return {error[13], 7'd0};
    end
    return {error[13], 7'b1 << exponent};
  endfunction

  // Every candidate is quantized while the ring is being resolved
  assign pilot_re = quantize(inner_mag, decide_pattern[0], y_re);
  assign pilot_im = quantize(inner_mag, decide_pattern[1], y_im);
  assign inner_re = quantize(inner_mag, y_re[11], y_re);
  assign inner_im = quantize(inner_mag, y_im[11], y_im);
  assign ring2_re = quantize(middle_re, y_re[11], y_re);
  assign ring2_im = quantize(middle_im, y_im[11], y_im);
  assign ring3_re = quantize(outer_re, y_re[11], y_re);
  assign ring3_im = quantize(outer_im, y_im[11], y_im);

  // The quantized error is registered in the update lanes, one copy each
  always_comb begin
    if (decide_pilot) begin
      quant_re = pilot_re;
      quant_im = pilot_im;
    end else if (inner) begin
      quant_re = inner_re;
      quant_im = inner_im;
    end else if (outer) begin
      quant_re = ring3_re;
      quant_im = ring3_im;
    end else begin
      quant_re = ring2_re;
      quant_im = ring2_im;
    end
  end

endmodule
