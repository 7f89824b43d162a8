// ============================================================================
// nleq.sv
// Sheepberry-NLEQ top level
// ============================================================================

// CUBIC_TERMS is 6 for nleq. A derivative sets it by the macro NLEQ_CUBIC_TERMS
// (the design description's defines), so that one RTL serves every part.
module nleq #(
  parameter int CUBIC_TERMS =
`ifdef NLEQ_CUBIC_TERMS
    `NLEQ_CUBIC_TERMS
`else
    6
`endif
) (
`ifdef USE_POWER_PINS
  inout  wire         vccd1,
  inout  wire         vssd1,
`endif
  input  logic        clk,
  input  logic        axi_clk,
  input  logic        rst_n,
  input  logic        axi_rst_n,
  input  logic        test_mode,
  input  logic        scan_en,
  input  logic [7:0]  scan_in,
  output logic [7:0]  scan_out,

  // Symbol input
  input  logic        in_valid,
  output logic        in_ready,
  input  logic [9:0]  in_i,
  input  logic [9:0]  in_q,
  input  logic [6:0]  in_term,
  input  logic        in_sob,
  input  logic        in_eob,

  // Equalized output
  output logic        out_valid,
  input  logic        out_ready,
  output logic [11:0] out_i,
  output logic [11:0] out_q,
  output logic [6:0]  out_term,
  output logic        out_sob,
  output logic        out_eob,

  // AXI4-Lite slave
  input  logic        s_axi_awvalid,
  output logic        s_axi_awready,
  input  logic [13:0] s_axi_awaddr,
  input  logic        s_axi_wvalid,
  output logic        s_axi_wready,
  input  logic [31:0] s_axi_wdata,
  input  logic [3:0]  s_axi_wstrb,
  output logic        s_axi_bvalid,
  input  logic        s_axi_bready,
  output logic [1:0]  s_axi_bresp,
  input  logic        s_axi_arvalid,
  output logic        s_axi_arready,
  input  logic [13:0] s_axi_araddr,
  output logic        s_axi_rvalid,
  input  logic        s_axi_rready,
  output logic [31:0] s_axi_rdata,
  output logic [1:0]  s_axi_rresp
);

  localparam int BANKS = (CUBIC_TERMS + 6) / 2;

  // Scan chains are stitched in the layout
  assign scan_out = 8'd0;

  // ==========================================================================
  // Resets
  // ==========================================================================

  logic rst_core_n;
  logic rst_core_early_n;
  logic rst_axi_n;
  logic rst_axi_early_n;

  nleq_reset_sync u_core_reset (
    .clk         (clk),
    .rst_n       (rst_n),
    .test_mode   (test_mode),
    .rst_sync_n  (rst_core_n),
    .rst_early_n (rst_core_early_n)
  );

  nleq_reset_sync u_axi_reset (
    .clk         (axi_clk),
    .rst_n       (axi_rst_n),
    .test_mode   (test_mode),
    .rst_sync_n  (rst_axi_n),
    .rst_early_n (rst_axi_early_n)
  );

  // ==========================================================================
  // Signals between the units
  // ==========================================================================

  // Burst banks
  logic [1:0]             burst_csb;
  logic [1:0]             burst_web;
  logic [1:0][8:0]        burst_addr;
  logic [31:0]            burst_din;
  logic [1:0][31:0]       burst_dout;

  // Kernel banks
  logic [BANKS-1:0]       kernel_csb;
  logic                   kernel_web;
  logic [3:0]             kernel_wmask;
  logic [7:0]             kernel_addr;
  logic [BANKS-1:0][31:0] kernel_din;
  logic [BANKS-1:0][31:0] kernel_dout;

  // Read queue head
  logic                   head_valid;
  logic [9:0]             head_i;
  logic [9:0]             head_q;
  logic                   head_bank;
  logic [8:0]             head_index;
  logic [6:0]             head_term;
  logic                   head_known;
  logic                   head_last;
  logic                   head_carry;
  logic                   head_take;
  logic [1:0]             bank_used;
  logic [1:0][6:0]        bank_term;

  // Symbol issue
  logic                   slot_en;
  logic                   sym_valid;
  logic [9:0]             sym_i;
  logic [9:0]             sym_q;
  logic                   sym_first;
  logic                   sym_tag;
  logic                   sym_pilot;
  logic [1:0]             sym_pattern;
  logic                   sym_adapt;

  // Burst set-up
  logic [1:0]             set_ready;
  logic [1:0]             burst_done;
  logic                   copy_we;
  logic                   copy_tag;
  logic                   cfg_we;
  logic                   cfg_tag;
  logic [31:0]            cfg_control;
  logic [11:0]            cfg_r1;
  logic [11:0]            cfg_r2;
  logic [11:0]            cfg_r3;
  logic [1:0]             cfg_ready;

  // Coefficient sets
  logic                   coef_load;
  logic                   coef_load_tag;
  logic                   coef_load_odd;
  logic [BANKS*32-1:0]    coef_load_data;
  logic                   coef_rd_tag;
  logic                   coef_rd_odd;
  logic [BANKS*32-1:0]    coef_rd_data;
  logic [1:0]             loop_busy;

  // Output
  logic                   y_valid;
  logic [11:0]            y_i;
  logic [11:0]            y_q;
  logic                   tag_push;
  logic [6:0]             tag_term;
  logic                   tag_sob;
  logic                   tag_eob;
  logic [2:0]             fifo_count;

  // Configuration, from axi_clk registers
  logic [1:0]             adapt;
  logic [6:0]             pilot_len;
  logic [127:0]           pilot_pattern;
  logic [11:0]            radius16_r1;
  logic [11:0]            radius16_r2;
  logic [11:0]            radius32_r1;
  logic [11:0]            radius32_r2;
  logic [11:0]            radius32_r3;

  // Kernel window
  logic                   window_req;
  logic                   window_write;
  logic [6:0]             window_term;
  logic [3:0]             window_word;
  logic [31:0]            window_wdata;
  logic [3:0]             window_wstrb;
  logic                   window_ack;
  logic [31:0]            window_rdata;

  // Status, from clk registers
  logic                   buffer_empty;
  logic                   sequencer_empty;
  logic                   output_empty;
  logic                   core_reset;
  logic                   idle;
  logic [15:0]            bursts;
  logic [7:0]             early_starts;
  logic [7:0]             overlength;
  logic [7:0]             orphans;

  // ==========================================================================
  // Burst buffer and sequencer
  // ==========================================================================

  nleq_burst_buffer u_burst_buffer (
    .clk          (clk),
    .rst_n        (rst_core_n),
    .rst_early_n  (rst_core_early_n),
    .in_valid     (in_valid),
    .in_ready     (in_ready),
    .in_i         (in_i),
    .in_q         (in_q),
    .in_term      (in_term),
    .in_sob       (in_sob),
    .in_eob       (in_eob),
    .head_valid   (head_valid),
    .head_i       (head_i),
    .head_q       (head_q),
    .head_bank    (head_bank),
    .head_index   (head_index),
    .head_term    (head_term),
    .head_known   (head_known),
    .head_last    (head_last),
    .head_carry   (head_carry),
    .head_take    (head_take),
    .bank_used    (bank_used),
    .bank_term    (bank_term),
    .bank_csb     (burst_csb),
    .bank_web     (burst_web),
    .bank_addr    (burst_addr),
    .bank_din     (burst_din),
    .bank_dout    (burst_dout),
    .empty        (buffer_empty),
    .early_starts (early_starts),
    .overlength   (overlength),
    .orphans      (orphans)
  );

  for (genvar b = 0; b < 2; b++) begin : g_burst_bank
    nleq_sram_512x32 u_bank (
`ifdef USE_POWER_PINS
      .vccd1   (vccd1),
      .vssd1   (vssd1),
`endif
      .clk     (clk),
      .rst_n   (rst_core_n),
      .scan_en (scan_en),
      .csb     (burst_csb[b]),
      .web     (burst_web[b]),
      .wmask   (4'hF),
      .addr    (burst_addr[b]),
      .din     (burst_din),
      .dout    (burst_dout[b])
    );
  end

  nleq_sequencer u_sequencer (
    .clk           (clk),
    .rst_n         (rst_core_n),
    .scan_en       (scan_en),
    .head_valid    (head_valid),
    .head_i        (head_i),
    .head_q        (head_q),
    .head_bank     (head_bank),
    .head_index    (head_index),
    .head_term     (head_term),
    .head_known    (head_known),
    .head_last     (head_last),
    .head_carry    (head_carry),
    .head_take     (head_take),
    .set_ready     (set_ready),
    .cfg_ready     (cfg_ready),
    .loop_busy     (loop_busy),
    .burst_done    (burst_done),
    .copy_we       (copy_we),
    .copy_tag      (copy_tag),
    .adapt         (adapt),
    .pilot_len     (pilot_len),
    .pilot_pattern (pilot_pattern),
    .fifo_count    (fifo_count),
    .y_valid       (y_valid),
    .slot_en       (slot_en),
    .sym_valid     (sym_valid),
    .sym_i         (sym_i),
    .sym_q         (sym_q),
    .sym_first     (sym_first),
    .sym_tag       (sym_tag),
    .sym_pilot     (sym_pilot),
    .sym_pattern   (sym_pattern),
    .sym_adapt     (sym_adapt),
    .tag_push      (tag_push),
    .tag_term      (tag_term),
    .tag_sob       (tag_sob),
    .tag_eob       (tag_eob),
    .empty         (sequencer_empty)
  );

  // ==========================================================================
  // Kernel controller and kernel banks
  // ==========================================================================

  nleq_kernel_controller #(
    .CUBIC_TERMS (CUBIC_TERMS)
  ) u_kernel_controller (
    .clk             (clk),
    .rst_n           (rst_core_n),
    .rst_early_n     (rst_core_early_n),
    .scan_en         (scan_en),
    .bank_used       (bank_used),
    .bank_term       (bank_term),
    .burst_done      (burst_done),
    .set_ready       (set_ready),
    .copy_we         (copy_we),
    .copy_tag        (copy_tag),
    .loop_busy       (loop_busy),
    .radius16_r1     (radius16_r1),
    .radius16_r2     (radius16_r2),
    .radius32_r1     (radius32_r1),
    .radius32_r2     (radius32_r2),
    .radius32_r3     (radius32_r3),
    .cfg_we          (cfg_we),
    .cfg_tag         (cfg_tag),
    .cfg_control     (cfg_control),
    .cfg_r1          (cfg_r1),
    .cfg_r2          (cfg_r2),
    .cfg_r3          (cfg_r3),
    .coef_load       (coef_load),
    .coef_load_tag   (coef_load_tag),
    .coef_load_odd   (coef_load_odd),
    .coef_load_data  (coef_load_data),
    .coef_rd_tag     (coef_rd_tag),
    .coef_rd_odd     (coef_rd_odd),
    .coef_rd_data    (coef_rd_data),
    .window_req      (window_req),
    .window_write    (window_write),
    .window_term     (window_term),
    .window_word     (window_word),
    .window_wdata    (window_wdata),
    .window_wstrb    (window_wstrb),
    .window_ack      (window_ack),
    .window_rdata    (window_rdata),
    .kernel_csb      (kernel_csb),
    .kernel_web      (kernel_web),
    .kernel_wmask    (kernel_wmask),
    .kernel_addr     (kernel_addr),
    .kernel_din      (kernel_din),
    .kernel_dout     (kernel_dout),
    .buffer_empty    (buffer_empty),
    .sequencer_empty (sequencer_empty),
    .output_empty    (output_empty),
    .core_reset      (core_reset),
    .idle            (idle)
  );

  for (genvar b = 0; b < BANKS; b++) begin : g_kernel_bank
    nleq_sram_256x32 u_bank (
`ifdef USE_POWER_PINS
      .vccd1   (vccd1),
      .vssd1   (vssd1),
`endif
      .clk     (clk),
      .rst_n   (rst_core_n),
      .scan_en (scan_en),
      .csb     (kernel_csb[b]),
      .web     (kernel_web),
      .wmask   (kernel_wmask),
      .addr    (kernel_addr),
      .din     (kernel_din[b]),
      .dout    (kernel_dout[b])
    );
  end

  // ==========================================================================
  // Output stage
  // ==========================================================================

  nleq_output u_output (
    .clk        (clk),
    .rst_n      (rst_core_n),
    .scan_en    (scan_en),
    .tag_push   (tag_push),
    .tag_term   (tag_term),
    .tag_sob    (tag_sob),
    .tag_eob    (tag_eob),
    .y_valid    (y_valid),
    .y_i        (y_i),
    .y_q        (y_q),
    .fifo_count (fifo_count),
    .out_valid  (out_valid),
    .out_ready  (out_ready),
    .out_i      (out_i),
    .out_q      (out_q),
    .out_term   (out_term),
    .out_sob    (out_sob),
    .out_eob    (out_eob),
    .bursts     (bursts),
    .empty      (output_empty)
  );

  // ==========================================================================
  // Registers
  // ==========================================================================

  nleq_csr #(
    .CUBIC_TERMS (CUBIC_TERMS)
  ) u_csr (
    .axi_clk       (axi_clk),
    .rst_n         (rst_axi_n),
    .rst_early_n   (rst_axi_early_n),
    .scan_en       (scan_en),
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
    .s_axi_rresp   (s_axi_rresp),
    .adapt         (adapt),
    .pilot_len     (pilot_len),
    .pilot_pattern (pilot_pattern),
    .radius16_r1   (radius16_r1),
    .radius16_r2   (radius16_r2),
    .radius32_r1   (radius32_r1),
    .radius32_r2   (radius32_r2),
    .radius32_r3   (radius32_r3),
    .window_req    (window_req),
    .window_write  (window_write),
    .window_term   (window_term),
    .window_word   (window_word),
    .window_wdata  (window_wdata),
    .window_wstrb  (window_wstrb),
    .window_ack    (window_ack),
    .window_rdata  (window_rdata),
    .core_reset    (core_reset),
    .idle          (idle),
    .bursts        (bursts),
    .early_starts  (early_starts),
    .overlength    (overlength),
    .orphans       (orphans)
  );

  // ==========================================================================
  // Datapath
  // ==========================================================================

  // Datapath signals
  localparam int LOOP_TERMS = CUBIC_TERMS + 5;
  localparam int LOOP_BANK  = (LOOP_TERMS + 1) / 2;

  logic                        loop_phase;
  logic                        loop_output_valid;
  logic                        loop_update_valid;
  logic [3:0]                  loop_stage_tag;
  logic                        loop_pilot;
  logic [1:0]                  loop_pattern;
  logic                        loop_adapt;
  logic [LOOP_BANK-1:0][23:0]  loop_product_terms;
  logic [LOOP_BANK-1:0][23:0]  loop_update_terms;
  logic [LOOP_TERMS-1:0][23:0] loop_product_coefs;
  logic [7:0]                  loop_quant_re;
  logic [7:0]                  loop_quant_im;
  logic [11:0]                 loop_y_next_i;
  logic [11:0]                 loop_y_next_q;

  // Regressor
  nleq_regressor #(
    .CUBIC_TERMS (CUBIC_TERMS)
  ) u_regressor (
    .clk            (clk),
    .rst_core_n     (rst_core_n),
    .scan_en        (scan_en),
    .slot_en        (slot_en),
    .sym_valid      (sym_valid),
    .sym_i          (sym_i),
    .sym_q          (sym_q),
    .sym_first      (sym_first),
    .sym_tag        (sym_tag),
    .sym_pilot      (sym_pilot),
    .sym_pattern    (sym_pattern),
    .sym_adapt      (sym_adapt),
    .loop_busy      (loop_busy),
    .slot_phase     (loop_phase),
    .output_valid   (loop_output_valid),
    .update_valid   (loop_update_valid),
    .stage_tag      (loop_stage_tag),
    .slicer_pilot   (loop_pilot),
    .slicer_pattern (loop_pattern),
    .update_adapt   (loop_adapt),
    .product_terms  (loop_product_terms),
    .update_terms   (loop_update_terms)
  );

  // Kernel array
  nleq_kernel_array #(
    .CUBIC_TERMS (CUBIC_TERMS)
  ) u_kernel_array (
    .clk           (clk),
    .rst_core_n    (rst_core_n),
    .scan_en       (scan_en),
    .slot_en       (slot_en),
    .cfg_we        (cfg_we),
    .cfg_tag       (cfg_tag),
    .cfg_gain      (cfg_control[9:8]),
    .slot_phase    (loop_phase),
    .issue_tag     (loop_stage_tag[0]),
    .output_valid  (loop_output_valid),
    .output_tag    (loop_stage_tag[1]),
    .product_terms (loop_product_terms),
    .product_coefs (loop_product_coefs),
    .y_next_i      (loop_y_next_i),
    .y_next_q      (loop_y_next_q),
    .y_valid       (y_valid),
    .y_i           (y_i),
    .y_q           (y_q)
  );

  // Slicer
  nleq_slicer u_slicer (
    .clk            (clk),
    .rst_core_n     (rst_core_n),
    .scan_en        (scan_en),
    .slot_en        (slot_en),
    .cfg_we         (cfg_we),
    .cfg_tag        (cfg_tag),
    .cfg_mod        (cfg_control[12]),
    .cfg_r1         (cfg_r1),
    .cfg_r2         (cfg_r2),
    .cfg_r3         (cfg_r3),
    .cfg_ready      (cfg_ready),
    .slot_phase     (loop_phase),
    .decide_tag     (loop_stage_tag[2]),
    .decide_pilot   (loop_pilot),
    .decide_pattern (loop_pattern),
    .y_next_i       (loop_y_next_i),
    .y_next_q       (loop_y_next_q),
    .y_i            (y_i),
    .y_q            (y_q),
    .quant_re       (loop_quant_re),
    .quant_im       (loop_quant_im)
  );

  // LMS update and coefficient sets
  nleq_lms #(
    .CUBIC_TERMS (CUBIC_TERMS)
  ) u_lms (
    .clk            (clk),
    .scan_en        (scan_en),
    .slot_en        (slot_en),
    .cfg_we         (cfg_we),
    .cfg_tag        (cfg_tag),
    .cfg_mu_lin     (cfg_control[3:0]),
    .cfg_mu_cub     (cfg_control[7:4]),
    .coef_load      (coef_load),
    .coef_load_tag  (coef_load_tag),
    .coef_load_odd  (coef_load_odd),
    .coef_load_data (coef_load_data),
    .coef_rd_tag    (coef_rd_tag),
    .coef_rd_odd    (coef_rd_odd),
    .coef_rd_data   (coef_rd_data),
    .slot_phase     (loop_phase),
    .issue_tag      (loop_stage_tag[0]),
    .early_tag      (loop_stage_tag[2]),
    .update_valid   (loop_update_valid),
    .update_tag     (loop_stage_tag[3]),
    .update_adapt   (loop_adapt),
    .update_terms   (loop_update_terms),
    .quant_re       (loop_quant_re),
    .quant_im       (loop_quant_im),
    .product_coefs  (loop_product_coefs)
  );

endmodule
