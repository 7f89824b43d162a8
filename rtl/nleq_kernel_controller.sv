// ============================================================================
// nleq_kernel_controller.sv
// Set load, write-back and kernel window
// ============================================================================

module nleq_kernel_controller #(
  parameter int CUBIC_TERMS = 6,
  parameter int BANKS       = (CUBIC_TERMS + 6) / 2
) (
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   rst_early_n,
  input  logic                   scan_en,

  // Bursts in the burst banks
  input  logic [1:0]             bank_used,
  input  logic [1:0][6:0]        bank_term,

  // Sequencer
  input  logic [1:0]             burst_done,
  output logic [1:0]             set_ready,
  output logic                   copy_we,
  output logic                   copy_tag,

  // Loop state
  input  logic [1:0]             loop_busy,

  // Radii from the registers
  input  logic [11:0]            radius16_r1,
  input  logic [11:0]            radius16_r2,
  input  logic [11:0]            radius32_r1,
  input  logic [11:0]            radius32_r2,
  input  logic [11:0]            radius32_r3,

  // Burst configuration
  output logic                   cfg_we,
  output logic                   cfg_tag,
  output logic [31:0]            cfg_control,
  output logic [11:0]            cfg_r1,
  output logic [11:0]            cfg_r2,
  output logic [11:0]            cfg_r3,

  // Coefficient load
  output logic                   coef_load,
  output logic                   coef_load_tag,
  output logic                   coef_load_odd,
  output logic [BANKS*32-1:0]    coef_load_data,

  // Coefficient write-back
  output logic                   coef_rd_tag,
  output logic                   coef_rd_odd,
  input  logic [BANKS*32-1:0]    coef_rd_data,

  // Kernel window, from axi_clk registers
  input  logic                   window_req,
  input  logic                   window_write,
  input  logic [6:0]             window_term,
  input  logic [3:0]             window_word,
  input  logic [31:0]            window_wdata,
  input  logic [3:0]             window_wstrb,
  output logic                   window_ack,
  output logic [31:0]            window_rdata,

  // Kernel bank ports
  output logic [BANKS-1:0]       kernel_csb,
  output logic                   kernel_web,
  output logic [3:0]             kernel_wmask,
  output logic [7:0]             kernel_addr,
  output logic [BANKS-1:0][31:0] kernel_din,
  input  logic [BANKS-1:0][31:0] kernel_dout,

  // Status
  input  logic                   buffer_empty,
  input  logic                   sequencer_empty,
  input  logic                   output_empty,
  output logic                   core_reset,
  output logic                   idle
);

  typedef enum logic [1:0] {
    PORT_IDLE,
    PORT_LOAD,
    PORT_WRITEBACK,
    PORT_WINDOW
  } port_state_t;

  typedef enum logic [1:0] {
    WINDOW_IDLE,
    WINDOW_PENDING,
    WINDOW_ACK
  } window_state_t;

  port_state_t     port_state;
  window_state_t   window_state;
  logic [1:0]      step;
  logic            operation_tag;
  logic [6:0]      operation_term;

  logic [1:0]      set_busy;
  logic [1:0][6:0] set_term;
  logic [1:0]      burst_setup;
  logic            setup_tag;

  // ==========================================================================
  // Window request capture
  // ==========================================================================

  // The request is first seen on a clk edge between two axi_clk edges, which
  // gives the axi_clk phase. A write is committed so that its acknowledge
  // meets an axi_clk edge at once, and a core reset cannot clear it unseen.
  // After a reset the request must be seen low before it is served.
  logic        request;
  logic        armed;
  logic        window_phase;
  logic        held_write;
  logic        window_go;
  logic        window_done;
  logic        access_write;
  logic [6:0]  access_term;
  logic [3:0]  access_word;
  logic [31:0] access_wdata;
  logic [3:0]  access_wstrb;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      request      <= 1'b0;
      armed        <= 1'b0;
      window_phase <= 1'b0;
    end else begin
      request      <= window_req;
      armed        <= armed | ~window_req;
      window_phase <= (window_req & ~request) ? 1'b0 : ~window_phase;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      window_state <= WINDOW_IDLE;
      window_ack   <= 1'b0;
    end else begin
      case (window_state)
        WINDOW_IDLE: begin
          if (request && armed)
            window_state <= WINDOW_PENDING;
        end
        WINDOW_PENDING: begin
          if (window_done && rst_early_n) begin
            window_state <= WINDOW_ACK;
            window_ack   <= 1'b1;
          end else if (!request && port_state != PORT_WINDOW) begin
            window_state <= WINDOW_IDLE;
          end
        end
        WINDOW_ACK: begin
          if (!request) begin
            window_state <= WINDOW_IDLE;
            window_ack   <= 1'b0;
          end
        end
        default: begin
          window_state <= WINDOW_IDLE;
          window_ack   <= 1'b0;
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (window_state == WINDOW_IDLE) begin
      access_write <= window_write;
      access_term  <= window_term;
      access_word  <= window_word;
      access_wdata <= window_wdata;
      access_wstrb <= window_wstrb;
    end
  end

  // Writes to a terminal whose set is held wait for its write-back
  always_comb begin
    held_write = 1'b0;
    for (int t = 0; t < 2; t++) begin
      if (set_busy[t] && set_term[t] == access_term)
        held_write = access_write;
    end
  end

  // ==========================================================================
  // Port scheduling
  // ==========================================================================

  logic [1:0] writeback_ready;
  logic       writeback_go;
  logic       writeback_tag;
  logic [6:0] setup_term;
  logic       setup_wait;
  logic       setup_go;
  logic       port_free;

  assign port_free       = port_state == PORT_IDLE;
  assign writeback_ready = set_busy & burst_done & ~loop_busy;
  assign writeback_go    = port_free & |writeback_ready;
  assign writeback_tag   = ~writeback_ready[0];

  // A burst of the terminal held by the previous set waits for its
  // write-back, and a pending window write to its terminal goes first.
  assign setup_term = bank_term[setup_tag];
  assign setup_wait = (set_busy[~setup_tag] & (set_term[~setup_tag] == setup_term))
                    | ((window_state == WINDOW_PENDING) & access_write & (access_term == setup_term));
  assign setup_go   = port_free & ~writeback_go & bank_used[setup_tag] & ~burst_setup[setup_tag]
                    & ~set_busy[setup_tag] & ~setup_wait;

  assign window_go  = port_free & ~writeback_go & ~setup_go & (window_state == WINDOW_PENDING)
                    & request & ~held_write & (~access_write | ~window_phase);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      port_state <= PORT_IDLE;
      step       <= 2'd0;
    end else begin
      case (port_state)
        PORT_IDLE: begin
          step <= 2'd0;
          if (writeback_go)
            port_state <= PORT_WRITEBACK;
          else if (setup_go)
            port_state <= PORT_LOAD;
          else if (window_go)
            port_state <= PORT_WINDOW;
        end
        PORT_LOAD: begin
          step <= step + 2'd1;
          if (step == 2'd3)
            port_state <= PORT_IDLE;
        end
        PORT_WRITEBACK: begin
          step <= step + 2'd1;
          if (step == 2'd1)
            port_state <= PORT_IDLE;
        end
        PORT_WINDOW: begin
          step <= step + 2'd1;
          if (access_write || step == 2'd2)
            port_state <= PORT_IDLE;
        end
        default: begin
          port_state <= PORT_IDLE;
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (writeback_go) begin
      operation_tag  <= writeback_tag;
      operation_term <= set_term[writeback_tag];
    end else if (setup_go) begin
      operation_tag  <= setup_tag;
      operation_term <= setup_term;
    end
  end

  assign window_done = (port_state == PORT_WINDOW) & (access_write ? step == 2'd0 : step == 2'd2);

  // ==========================================================================
  // Set state
  // ==========================================================================

  logic load_last;
  logic writeback_last;

  assign load_last      = (port_state == PORT_LOAD) & (step == 2'd3);
  assign writeback_last = (port_state == PORT_WRITEBACK) & (step == 2'd1);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      setup_tag   <= 1'b0;
      set_busy    <= 2'b00;
      burst_setup <= 2'b00;
      set_ready   <= 2'b00;
    end else begin
      if (setup_go)
        setup_tag <= ~setup_tag;
      for (int t = 0; t < 2; t++) begin
        if (setup_go && setup_tag == 1'(t))
          set_busy[t] <= 1'b1;
        else if (writeback_last && operation_tag == 1'(t))
          set_busy[t] <= 1'b0;

        if (setup_go && setup_tag == 1'(t))
          burst_setup[t] <= 1'b1;
        else if (burst_done[t])
          burst_setup[t] <= 1'b0;

        if (load_last && operation_tag == 1'(t))
          set_ready[t] <= 1'b1;
        else if (burst_done[t])
          set_ready[t] <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int t = 0; t < 2; t++) begin
      if (setup_go && setup_tag == 1'(t))
        set_term[t] <= setup_term;
    end
  end

  // ==========================================================================
  // Configuration copy
  // ==========================================================================

  logic [11:0] copy16_r1;
  logic [11:0] copy16_r2;
  logic [11:0] copy32_r1;
  logic [11:0] copy32_r2;
  logic [11:0] copy32_r3;

  assign copy_we  = setup_go;
  assign copy_tag = setup_tag;

  logic copy_clk;

  nleq_clock_gate u_gate_copy (
    .clk         (clk),
    .enable      (setup_go),
    .test_enable (scan_en),
    .gated_clk   (copy_clk)
  );

  always_ff @(posedge copy_clk) begin
    copy16_r1 <= radius16_r1;
    copy16_r2 <= radius16_r2;
    copy32_r1 <= radius32_r1;
    copy32_r2 <= radius32_r2;
    copy32_r3 <= radius32_r3;
  end

  // ==========================================================================
  // Kernel bank ports
  // ==========================================================================

  logic [BANKS-1:0]       port_csb;
  logic                   port_web;
  logic [3:0]             port_wmask;
  logic [7:0]             port_addr;
  logic [BANKS-1:0][31:0] port_din;

  logic [BANKS-1:0]       next_csb;
  logic                   next_web;
  logic [3:0]             next_wmask;
  logic [7:0]             next_addr;
  logic [BANKS-1:0][31:0] next_din;

  always_comb begin
    next_csb   = '1;
    next_web   = 1'b1;
    next_wmask = 4'hF;
    next_addr  = {operation_term, 1'b1};
    next_din   = coef_rd_data;
    if (setup_go) begin
      next_csb  = '0;
      next_addr = {setup_term, 1'b0};
    end else if (window_go) begin
      for (int b = 0; b < BANKS; b++) begin
        next_csb[b] = ~(access_word[3:1] == 3'(b));
        next_din[b] = access_wdata;
      end
      next_web   = ~access_write;
      next_wmask = access_wstrb;
      next_addr  = {access_term, access_word[0]};
    end else if (port_state == PORT_LOAD && step == 2'd0) begin
      next_csb = '0;
    end else if (port_state == PORT_WRITEBACK) begin
      next_csb = '0;
      next_web = 1'b0;
      if (step == 2'd0) begin
        next_addr = {operation_term, 1'b0};
      end else begin
        next_csb[BANKS-1] = 1'b1;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      port_csb <= '1;
    else
      port_csb <= next_csb;
  end

  always_ff @(posedge clk) begin
    port_web   <= next_web;
    port_wmask <= next_wmask;
    port_addr  <= next_addr;
  end

  // Write data is loaded only for a write, since the banks read it in no
  // other cycle.
  logic din_clk;

  nleq_clock_gate u_gate_din (
    .clk         (clk),
    .enable      (~next_web),
    .test_enable (scan_en),
    .gated_clk   (din_clk)
  );

  always_ff @(posedge din_clk) begin
    port_din <= next_din;
  end

  assign coef_rd_tag = operation_tag;
  assign coef_rd_odd = step[0];

  // Every bank is deselected in the cycle before the core reset asserts
  assign kernel_csb   = port_csb | {BANKS{~rst_early_n}};
  assign kernel_web   = port_web;
  assign kernel_wmask = port_wmask;
  assign kernel_addr  = port_addr;
  assign kernel_din   = port_din;

  // ==========================================================================
  // Load and configuration outputs
  // ==========================================================================

  logic modulation;

  assign coef_load      = (port_state == PORT_LOAD) & step[1];
  assign coef_load_tag  = operation_tag;
  assign coef_load_odd  = step[0];
  assign coef_load_data = kernel_dout;

  assign cfg_we      = load_last;
  assign cfg_tag     = operation_tag;
  assign cfg_control = kernel_dout[BANKS-1];
  assign modulation  = cfg_control[12];
  assign cfg_r1      = modulation ? copy32_r1 : copy16_r1;
  assign cfg_r2      = modulation ? copy32_r2 : copy16_r2;
  assign cfg_r3      = modulation ? copy32_r3 : 12'd0;

  // ==========================================================================
  // Window read data
  // ==========================================================================

  logic [31:0] window_word_data;

  always_comb begin
    window_word_data = 32'd0;
    for (int b = 0; b < BANKS; b++) begin
      if (access_word[3:1] == 3'(b))
        window_word_data = kernel_dout[b];
    end
  end

  logic rdata_clk;

  nleq_clock_gate u_gate_rdata (
    .clk         (clk),
    .enable      (window_done),
    .test_enable (scan_en),
    .gated_clk   (rdata_clk)
  );

  always_ff @(posedge rdata_clk) begin
    window_rdata <= window_word_data;
  end

  // ==========================================================================
  // Status
  // ==========================================================================

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      core_reset <= 1'b1;
      idle       <= 1'b1;
    end else begin
      core_reset <= 1'b0;
      idle       <= buffer_empty & sequencer_empty & output_empty & ~|set_busy & port_free;
    end
  end

  // ==========================================================================
  // Assertions
  // ==========================================================================

  assert property (@(posedge clk) disable iff (rst_n !== 1'b1) cfg_we |-> !loop_busy[cfg_tag]);
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1) coef_load |-> !loop_busy[coef_load_tag]);
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1) window_ack |-> window_state == WINDOW_ACK);

endmodule
