// ============================================================================
// nleq_model_pkg.sv
// Bit-exact burst-level reference model of nleq
// ============================================================================

`timescale 1ns / 1ps

package nleq_model_pkg;

  localparam int LINEAR_TAPS     = 5;
  localparam int MAX_CUBIC_TERMS = 10;
  localparam int MAX_TAPS        = LINEAR_TAPS + MAX_CUBIC_TERMS;
  localparam int WINDOW_WORDS    = 16;
  localparam int TERMINALS       = 128;
  localparam int BANK_SYMBOLS    = 512;
  localparam int MAX_PILOTS      = 64;
  localparam int COUNTER_LIMIT   = 255;

  // Symbol n uses the updates of symbols 0 .. n - ADAPTATION_DELAY
  localparam int ADAPTATION_DELAY = 4;

  // --------------------------------------------------------------------------
  // Register map
  // --------------------------------------------------------------------------

  localparam bit [13:0] ADDR_ID         = 14'h0000;
  localparam bit [13:0] ADDR_CTRL       = 14'h0004;
  localparam bit [13:0] ADDR_PILOT_LEN  = 14'h0008;
  localparam bit [13:0] ADDR_PILOT_PAT0 = 14'h0010;
  localparam bit [13:0] ADDR_PILOT_PAT1 = 14'h0014;
  localparam bit [13:0] ADDR_PILOT_PAT2 = 14'h0018;
  localparam bit [13:0] ADDR_PILOT_PAT3 = 14'h001C;
  localparam bit [13:0] ADDR_RADIUS16   = 14'h0020;
  localparam bit [13:0] ADDR_RADIUS32A  = 14'h0024;
  localparam bit [13:0] ADDR_RADIUS32B  = 14'h0028;
  localparam bit [13:0] ADDR_STATUS     = 14'h0030;
  localparam bit [13:0] ADDR_BURSTS     = 14'h0034;
  localparam bit [13:0] ADDR_ERRORS     = 14'h0038;
  localparam bit [13:0] ADDR_KERNEL     = 14'h2000;

  localparam bit [31:0] ID_BASE         = 32'h4E4C_0000;
  localparam bit [31:0] STATUS_RESET    = 32'h0000_0002;

  localparam bit [1:0] RESP_OKAY   = 2'd0;
  localparam bit [1:0] RESP_SLVERR = 2'd2;

  // Burst configuration copy, sampled at set-up
  typedef struct packed {
    bit [1:0]   adapt;
    bit [6:0]   pilot_length;
    bit [127:0] pilot_pattern;
    bit [11:0]  radius16_inner;
    bit [11:0]  radius16_outer;
    bit [11:0]  radius32_inner;
    bit [11:0]  radius32_middle;
    bit [11:0]  radius32_outer;
  } nleq_config_t;

  function automatic nleq_config_t config_reset();
    nleq_config_t cfg;
    cfg = '0;
    return cfg;
  endfunction

  function automatic bit is_config_register(bit [13:0] address);
    case ({address[13:2], 2'b00})
      ADDR_CTRL, ADDR_PILOT_LEN, ADDR_PILOT_PAT0, ADDR_PILOT_PAT1,
      ADDR_PILOT_PAT2, ADDR_PILOT_PAT3, ADDR_RADIUS16, ADDR_RADIUS32A,
      ADDR_RADIUS32B: return 1'b1;
      default:        return 1'b0;
    endcase
  endfunction

  function automatic bit [31:0] config_read(nleq_config_t cfg, bit [13:0] address);
    case ({address[13:2], 2'b00})
      ADDR_CTRL:       return {30'd0, cfg.adapt};
      ADDR_PILOT_LEN:  return {25'd0, cfg.pilot_length};
      ADDR_PILOT_PAT0: return cfg.pilot_pattern[31:0];
      ADDR_PILOT_PAT1: return cfg.pilot_pattern[63:32];
      ADDR_PILOT_PAT2: return cfg.pilot_pattern[95:64];
      ADDR_PILOT_PAT3: return cfg.pilot_pattern[127:96];
      ADDR_RADIUS16:   return {4'd0, cfg.radius16_outer, 4'd0, cfg.radius16_inner};
      ADDR_RADIUS32A:  return {4'd0, cfg.radius32_middle, 4'd0, cfg.radius32_inner};
      ADDR_RADIUS32B:  return {20'd0, cfg.radius32_outer};
      default:         return 32'd0;
    endcase
  endfunction

  function automatic bit [31:0] merge_bytes(bit [31:0] old_value, bit [31:0] data,
                                             bit [3:0] strobe);
    bit [31:0] merged;
    for (int b = 0; b < 4; b++)
      merged[8*b +: 8] = strobe[b] ? data[8*b +: 8] : old_value[8*b +: 8];
    return merged;
  endfunction

  // Reserved bits are dropped and PILOT_LEN above 64 is stored as 64
  function automatic nleq_config_t config_write(nleq_config_t cfg, bit [13:0] address,
                                                bit [31:0] data, bit [3:0] strobe);
    bit [31:0] value;
    value = merge_bytes(config_read(cfg, address), data, strobe);
    case ({address[13:2], 2'b00})
      ADDR_CTRL:       cfg.adapt = value[1:0];
      ADDR_PILOT_LEN:  cfg.pilot_length = (int'(value[6:0]) > MAX_PILOTS) ? 7'(MAX_PILOTS) : value[6:0];
      ADDR_PILOT_PAT0: cfg.pilot_pattern[31:0]   = value;
      ADDR_PILOT_PAT1: cfg.pilot_pattern[63:32]  = value;
      ADDR_PILOT_PAT2: cfg.pilot_pattern[95:64]  = value;
      ADDR_PILOT_PAT3: cfg.pilot_pattern[127:96] = value;
      ADDR_RADIUS16: begin
        cfg.radius16_inner = value[11:0];
        cfg.radius16_outer = value[27:16];
      end
      ADDR_RADIUS32A: begin
        cfg.radius32_inner  = value[11:0];
        cfg.radius32_middle = value[27:16];
      end
      ADDR_RADIUS32B:  cfg.radius32_outer = value[11:0];
      default: ;
    endcase
    return cfg;
  endfunction

  // --------------------------------------------------------------------------
  // Arithmetic helpers
  // --------------------------------------------------------------------------

  function automatic longint saturate(longint value, longint low, longint high);
    if (value < low)  return low;
    if (value > high) return high;
    return value;
  endfunction

  function automatic int sat12(longint value);
    return int'(saturate(value, -2048, 2047));
  endfunction

  function automatic int sat16(longint value);
    return int'(saturate(value, -32768, 32767));
  endfunction

  function automatic int signed_part(bit [15:0] part);
    return int'($signed(part));
  endfunction

  // 0 below 16, else the sign of e times 2^(floor(log2 |e|) - 4)
  function automatic int quantize_error(int e);
    int magnitude;
    int power;
    magnitude = (e < 0) ? -e : e;
    if (magnitude < 16) return 0;
    power = 0;
    while ((magnitude >> (power + 5)) != 0) power++;
    return (e < 0) ? -(1 << power) : (1 << power);
  endfunction

  // --------------------------------------------------------------------------
  // Slicer table and decision
  // --------------------------------------------------------------------------

  typedef struct packed {
    bit        modulation32;
    bit [11:0] magnitude0;
    bit [11:0] magnitude1;
    bit [11:0] magnitude2;
    bit [11:0] magnitude3;
    bit [11:0] magnitude4;
    bit [11:0] magnitude5;
    bit [11:0] magnitude6;
    bit [11:0] magnitude7;
    bit [24:0] threshold1;
    bit [24:0] threshold2;
  } nleq_slicer_table_t;

  function automatic int scaled_radius(int radius, int cosine);
    return (radius * cosine) >>> 11;
  endfunction

  function automatic nleq_slicer_table_t slicer_table(nleq_config_t cfg, bit modulation32);
    nleq_slicer_table_t table_value;
    int r1, r2, r3;
    if (modulation32) begin
      r1 = int'(cfg.radius32_inner);
      r2 = int'(cfg.radius32_middle);
      r3 = int'(cfg.radius32_outer);
    end else begin
      r1 = int'(cfg.radius16_inner);
      r2 = int'(cfg.radius16_outer);
      r3 = 0;
    end
    table_value.modulation32 = modulation32;
    table_value.magnitude0 = 12'(scaled_radius(r1, 1448));
    table_value.magnitude1 = 12'(scaled_radius(r2, 1978));
    table_value.magnitude2 = 12'(scaled_radius(r2, 1448));
    table_value.magnitude3 = 12'(scaled_radius(r2, 530));
    table_value.magnitude4 = 12'(scaled_radius(r3, 2009));
    table_value.magnitude5 = 12'(scaled_radius(r3, 1703));
    table_value.magnitude6 = 12'(scaled_radius(r3, 1138));
    table_value.magnitude7 = 12'(scaled_radius(r3, 400));
    table_value.threshold1 = 25'(((r1 + r2) >> 1) * ((r1 + r2) >> 1));
    table_value.threshold2 = 25'(((r2 + r3) >> 1) * ((r2 + r3) >> 1));
    return table_value;
  endfunction

  function automatic int table_magnitude(nleq_slicer_table_t table_value, int index);
    case (index)
      0:       return int'(table_value.magnitude0);
      1:       return int'(table_value.magnitude1);
      2:       return int'(table_value.magnitude2);
      3:       return int'(table_value.magnitude3);
      4:       return int'(table_value.magnitude4);
      5:       return int'(table_value.magnitude5);
      6:       return int'(table_value.magnitude6);
      default: return int'(table_value.magnitude7);
    endcase
  endfunction

  // Returns the ring (1 to 3) and sets the decision point
  function automatic int slicer_decision(nleq_slicer_table_t table_value, int y_re, int y_im,
                                         output int d_re, output int d_im);
    longint a, b, power;
    int ring, sector, mag_re, mag_im;
    a = (y_re < 0) ? -longint'(y_re) : longint'(y_re);
    b = (y_im < 0) ? -longint'(y_im) : longint'(y_im);
    power = longint'(y_re) * y_re + longint'(y_im) * y_im;

    if (power < longint'(table_value.threshold1))
      ring = 1;
    else if (!table_value.modulation32 || power < longint'(table_value.threshold2))
      ring = 2;
    else
      ring = 3;

    case (ring)
      1: begin
        mag_re = table_magnitude(table_value, 0);
        mag_im = mag_re;
      end
      2: begin
        sector = int'(2048 * b >= 1182 * a) + int'(2048 * b >= 3547 * a);
        mag_re = table_magnitude(table_value, 1 + sector);
        mag_im = table_magnitude(table_value, 3 - sector);
      end
      default: begin
        sector = int'(2048 * b >= 848 * a) + int'(b >= a) + int'(2048 * b >= 4944 * a);
        mag_re = table_magnitude(table_value, 4 + sector);
        mag_im = table_magnitude(table_value, 7 - sector);
      end
    endcase

    d_re = (y_re < 0) ? -mag_re : mag_re;
    d_im = (y_im < 0) ? -mag_im : mag_im;
    return ring;
  endfunction

  // --------------------------------------------------------------------------
  // Burst model
  // --------------------------------------------------------------------------

  // One burst from its set-up to its write-back. Feed the samples in order
  // with step(), then call finish() to apply the last updates.
  class nleq_burst_model;

    int                 cubic_terms;
    int                 taps;
    nleq_config_t       cfg;
    nleq_slicer_table_t slicer;
    bit [31:0]          loaded [WINDOW_WORDS];

    int mu_linear;
    int mu_cubic;
    int gain;
    bit modulation32;
    bit adapt_pilots;
    bit adapt_decisions;

    int coef_re [MAX_TAPS];
    int coef_im [MAX_TAPS];

    // Pending updates, indexed by symbol modulo the delay
    int update_re [ADAPTATION_DELAY][MAX_TAPS];
    int update_im [ADAPTATION_DELAY][MAX_TAPS];

    // Sample and base-term history, index 0 newest
    int x_re [5];
    int x_im [5];
    int s_hist [2];
    int a_re [4];
    int a_im [4];
    int b_re [2];
    int b_im [2];
    int c_re [2];
    int c_im [2];
    int d_re [2];
    int d_im [2];

    int symbols;
    bit finished;

    // Last symbol, for reports
    int r_re [MAX_TAPS];
    int r_im [MAX_TAPS];
    int y_re;
    int y_im;
    int ref_re;
    int ref_im;
    int err_re;
    int err_im;
    int qerr_re;
    int qerr_im;
    int ring;
    bit pilot;
    bit adapted;

    function new(int cubic_terms, bit [31:0] words [WINDOW_WORDS], nleq_config_t cfg);
      bit [31:0] control;
      this.cubic_terms = cubic_terms;
      this.taps        = LINEAR_TAPS + cubic_terms;
      this.cfg         = cfg;
      for (int w = 0; w < WINDOW_WORDS; w++) loaded[w] = words[w];

      control         = words[taps];
      mu_linear       = int'(control[3:0]);
      mu_cubic        = int'(control[7:4]);
      gain            = int'(control[9:8]);
      modulation32    = control[12];
      adapt_pilots    = (cfg.adapt <= 1);
      adapt_decisions = (cfg.adapt == 0);
      slicer          = slicer_table(cfg, modulation32);

      for (int k = 0; k < MAX_TAPS; k++) begin
        coef_re[k] = (k < taps) ? signed_part(words[k][15:0])  : 0;
        coef_im[k] = (k < taps) ? signed_part(words[k][31:16]) : 0;
      end
      for (int n = 0; n < ADAPTATION_DELAY; n++)
        for (int k = 0; k < MAX_TAPS; k++) begin
          update_re[n][k] = 0;
          update_im[n][k] = 0;
        end
      for (int i = 0; i < 5; i++) begin
        x_re[i] = 0;
        x_im[i] = 0;
      end
      for (int i = 0; i < 4; i++) begin
        a_re[i] = 0;
        a_im[i] = 0;
      end
      for (int i = 0; i < 2; i++) begin
        s_hist[i] = 0;
        b_re[i] = 0;
        b_im[i] = 0;
        c_re[i] = 0;
        c_im[i] = 0;
        d_re[i] = 0;
        d_im[i] = 0;
      end
      symbols  = 0;
      finished = 1'b0;
    endfunction

    // Shift in x(n) and form the base terms of the new sample
    protected function void shift_in(int in_re, int in_im);
      int power, q_re, q_im;
      for (int i = 4; i > 0; i--) begin
        x_re[i] = x_re[i-1];
        x_im[i] = x_im[i-1];
      end
      for (int i = 3; i > 0; i--) begin
        a_re[i] = a_re[i-1];
        a_im[i] = a_im[i-1];
      end
      s_hist[1] = s_hist[0];
      b_re[1] = b_re[0];
      b_im[1] = b_im[0];
      c_re[1] = c_re[0];
      c_im[1] = c_im[0];
      d_re[1] = d_re[0];
      d_im[1] = d_im[0];

      x_re[0] = in_re;
      x_im[0] = in_im;
      power = (in_re * in_re + in_im * in_im) >>> 9;
      q_re  = (in_re * in_re - in_im * in_im) >>> 9;
      q_im  = (2 * in_re * in_im) >>> 9;
      s_hist[0] = power;

      a_re[0] = (power * in_re) >>> 9;
      a_im[0] = (power * in_im) >>> 9;
      b_re[0] = (q_re * x_re[1] + q_im * x_im[1]) >>> 9;
      b_im[0] = (q_im * x_re[1] - q_re * x_im[1]) >>> 9;
      c_re[0] = (s_hist[1] * in_re) >>> 9;
      c_im[0] = (s_hist[1] * in_im) >>> 9;
      d_re[0] = (power * x_re[1]) >>> 9;
      d_im[0] = (power * x_im[1]) >>> 9;
    endfunction

    protected function void cubic_term(int index, output int re, output int im);
      case (index)
        0: begin re = a_re[0]; im = a_im[0]; end
        1: begin re = a_re[1]; im = a_im[1]; end
        2: begin re = b_re[0]; im = b_im[0]; end
        3: begin re = c_re[0]; im = c_im[0]; end
        4: begin re = d_re[0]; im = d_im[0]; end
        5: begin re = a_re[2]; im = a_im[2]; end
        6: begin re = b_re[1]; im = b_im[1]; end
        7: begin re = c_re[1]; im = c_im[1]; end
        8: begin re = a_re[3]; im = a_im[3]; end
        default: begin re = d_re[1]; im = d_im[1]; end
      endcase
    endfunction

    protected function void apply_update(int slot);
      for (int k = 0; k < taps; k++) begin
        coef_re[k] = sat16(longint'(coef_re[k]) + longint'(update_re[slot][k]));
        coef_im[k] = sat16(longint'(coef_im[k]) + longint'(update_im[slot][k]));
        update_re[slot][k] = 0;
        update_im[slot][k] = 0;
      end
    endfunction

    // Process the next symbol of the burst; y_re and y_im hold its output
    function void step(int in_re, int in_im);
      longint acc_re, acc_im;
      int v_re, v_im, slot, mu;
      bit ref_sign_re, ref_sign_im;

      slot = symbols % ADAPTATION_DELAY;
      if (symbols >= ADAPTATION_DELAY) apply_update(slot);

      shift_in(in_re, in_im);
      for (int k = 0; k < LINEAR_TAPS; k++) begin
        r_re[k] = 4 * x_re[k];
        r_im[k] = 4 * x_im[k];
      end
      for (int t = 0; t < cubic_terms; t++)
        cubic_term(t, r_re[LINEAR_TAPS + t], r_im[LINEAR_TAPS + t]);

      // Kernel output
      acc_re = 0;
      acc_im = 0;
      for (int k = 0; k < taps; k++) begin
        v_re = coef_re[k] >>> 4;
        v_im = coef_im[k] >>> 4;
        acc_re += longint'(v_re) * r_re[k] - longint'(v_im) * r_im[k];
        acc_im += longint'(v_re) * r_im[k] + longint'(v_im) * r_re[k];
      end
      y_re = sat12(((acc_re <<< gain) + 1024) >>> 11);
      y_im = sat12(((acc_im <<< gain) + 1024) >>> 11);

      // Reference: pilot or slicer decision
      pilot = (symbols < cfg.pilot_length);
      if (pilot) begin
        ref_sign_re = cfg.pilot_pattern[2 * symbols];
        ref_sign_im = cfg.pilot_pattern[2 * symbols + 1];
        ref_re = ref_sign_re ? -int'(slicer.magnitude0) : int'(slicer.magnitude0);
        ref_im = ref_sign_im ? -int'(slicer.magnitude0) : int'(slicer.magnitude0);
        ring = 0;
      end else begin
        ring = slicer_decision(slicer, y_re, y_im, ref_re, ref_im);
      end

      err_re  = int'(saturate(longint'(ref_re) - longint'(y_re), -2047, 2047));
      err_im  = int'(saturate(longint'(ref_im) - longint'(y_im), -2047, 2047));
      qerr_re = quantize_error(err_re);
      qerr_im = quantize_error(err_im);
      adapted = pilot ? adapt_pilots : adapt_decisions;

      // Update u = (qe x conj(r)) >> mu, applied ADAPTATION_DELAY symbols later
      for (int k = 0; k < taps; k++) begin
        mu = (k < LINEAR_TAPS) ? mu_linear : mu_cubic;
        if (adapted) begin
          update_re[slot][k] = (qerr_re * r_re[k] + qerr_im * r_im[k]) >>> mu;
          update_im[slot][k] = (qerr_im * r_re[k] - qerr_re * r_im[k]) >>> mu;
        end else begin
          update_re[slot][k] = 0;
          update_im[slot][k] = 0;
        end
      end
      symbols++;
    endfunction

    // Apply the updates still pending after the last symbol
    function void finish();
      int first;
      if (finished) return;
      first = (symbols > ADAPTATION_DELAY) ? symbols - ADAPTATION_DELAY : 0;
      for (int n = first; n < symbols; n++) apply_update(n % ADAPTATION_DELAY);
      finished = 1'b1;
    endfunction

    function bit [31:0] coefficient_word(int k);
      return {coef_im[k][15:0], coef_re[k][15:0]};
    endfunction

    // Kernel words after the write-back: coefficients, then the control word
    function void written_back(output bit [31:0] words [WINDOW_WORDS]);
      for (int w = 0; w < WINDOW_WORDS; w++)
        words[w] = (w < taps) ? coefficient_word(w) : loaded[w];
    endfunction

  endclass

  // --------------------------------------------------------------------------
  // Kernel SRAM image
  // --------------------------------------------------------------------------

  // Every word of every terminal as seen through the AXI4-Lite window.
  // Words above the control word read zero and ignore writes.
  class nleq_kernel_image;

    int        cubic_terms;
    int        words_per_terminal;
    bit [31:0] word [TERMINALS][WINDOW_WORDS];
    bit        known [TERMINALS][WINDOW_WORDS];

    function new(int cubic_terms);
      this.cubic_terms        = cubic_terms;
      this.words_per_terminal = LINEAR_TAPS + cubic_terms + 1;
      for (int t = 0; t < TERMINALS; t++)
        for (int w = 0; w < WINDOW_WORDS; w++) begin
          word[t][w]  = '0;
          known[t][w] = (w >= words_per_terminal);
        end
    endfunction

    function bit stored(int w);
      return w < words_per_terminal;
    endfunction

    function bit [31:0] read(int t, int w);
      return stored(w) ? word[t][w] : 32'd0;
    endfunction

    function void write(int t, int w, bit [31:0] data, bit [3:0] strobe);
      if (!stored(w)) return;
      word[t][w] = merge_bytes(word[t][w], data, strobe);
      if (strobe == 4'hF) known[t][w] = 1'b1;
    endfunction

    function bit terminal_known(int t);
      for (int w = 0; w < words_per_terminal; w++)
        if (!known[t][w]) return 1'b0;
      return 1'b1;
    endfunction

    function void load(int t, output bit [31:0] words [WINDOW_WORDS]);
      for (int w = 0; w < WINDOW_WORDS; w++) words[w] = read(t, w);
    endfunction

    function void write_back(int t, nleq_burst_model model);
      for (int k = 0; k < model.taps; k++) word[t][k] = model.coefficient_word(k);
    endfunction

  endclass

  // --------------------------------------------------------------------------
  // Burst framing of the input link
  // --------------------------------------------------------------------------

  typedef enum int {
    SYMBOL_STORED,
    SYMBOL_DROPPED
  } nleq_symbol_fate_t;

  // Splits the input symbol stream into bursts by the start and end tags
  class nleq_burst_framer;

    bit open;
    int length;
    int terminal;
    int early_starts;
    int overlength;
    int orphans;

    // Outputs of the last accept()
    bit closed_previous;
    bit closed_current;
    int index;

    function new();
      clear();
    endfunction

    function void clear();
      open         = 1'b0;
      length       = 0;
      terminal     = 0;
      early_starts = 0;
      overlength   = 0;
      orphans      = 0;
    endfunction

    protected function int count_up(int value);
      return (value < COUNTER_LIMIT) ? value + 1 : value;
    endfunction

    function nleq_symbol_fate_t accept(bit sob, bit eob, int term);
      closed_previous = 1'b0;
      closed_current  = 1'b0;
      index           = -1;

      if (sob) begin
        if (open) begin
          closed_previous = 1'b1;
          early_starts    = count_up(early_starts);
        end
        open     = 1'b1;
        length   = 0;
        terminal = term;
      end else if (!open) begin
        orphans = count_up(orphans);
        return SYMBOL_DROPPED;
      end

      index = length;
      length++;
      if (eob) begin
        closed_current = 1'b1;
        open           = 1'b0;
      end else if (length == BANK_SYMBOLS) begin
        closed_current = 1'b1;
        open           = 1'b0;
        overlength     = count_up(overlength);
      end
      return SYMBOL_STORED;
    endfunction

    function bit [31:0] errors_register();
      return {8'd0, 8'(orphans), 8'(overlength), 8'(early_starts)};
    endfunction

  endclass

endpackage
