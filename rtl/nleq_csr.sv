// ============================================================================
// nleq_csr.sv
// AXI4-Lite slave, configuration and status registers
// ============================================================================

module nleq_csr #(
  parameter int CUBIC_TERMS = 6
) (
  input  logic         axi_clk,
  input  logic         rst_n,
  input  logic         rst_early_n,
  input  logic         scan_en,

  // AXI4-Lite slave
  input  logic         s_axi_awvalid,
  output logic         s_axi_awready,
  input  logic [13:0]  s_axi_awaddr,
  input  logic         s_axi_wvalid,
  output logic         s_axi_wready,
  input  logic [31:0]  s_axi_wdata,
  input  logic [3:0]   s_axi_wstrb,
  output logic         s_axi_bvalid,
  input  logic         s_axi_bready,
  output logic [1:0]   s_axi_bresp,
  input  logic         s_axi_arvalid,
  output logic         s_axi_arready,
  input  logic [13:0]  s_axi_araddr,
  output logic         s_axi_rvalid,
  input  logic         s_axi_rready,
  output logic [31:0]  s_axi_rdata,
  output logic [1:0]   s_axi_rresp,

  // Configuration
  output logic [1:0]   adapt,
  output logic [6:0]   pilot_len,
  output logic [127:0] pilot_pattern,
  output logic [11:0]  radius16_r1,
  output logic [11:0]  radius16_r2,
  output logic [11:0]  radius32_r1,
  output logic [11:0]  radius32_r2,
  output logic [11:0]  radius32_r3,

  // Kernel window request, answered from the clk domain
  output logic         window_req,
  output logic         window_write,
  output logic [6:0]   window_term,
  output logic [3:0]   window_word,
  output logic [31:0]  window_wdata,
  output logic [3:0]   window_wstrb,
  input  logic         window_ack,
  input  logic [31:0]  window_rdata,

  // Status from the clk domain
  input  logic         core_reset,
  input  logic         idle,
  input  logic [15:0]  bursts,
  input  logic [7:0]   early_starts,
  input  logic [7:0]   overlength,
  input  logic [7:0]   orphans
);

  localparam logic [1:0] OKAY   = 2'b00;
  localparam logic [1:0] SLVERR = 2'b10;

  // Word addresses
  localparam logic [11:0] ADDR_ID        = 12'h000;
  localparam logic [11:0] ADDR_CTRL      = 12'h001;
  localparam logic [11:0] ADDR_PILOT_LEN = 12'h002;
  localparam logic [11:0] ADDR_PILOT_PAT = 12'h004;
  localparam logic [11:0] ADDR_RADIUS16  = 12'h008;
  localparam logic [11:0] ADDR_RADIUS32A = 12'h009;
  localparam logic [11:0] ADDR_RADIUS32B = 12'h00A;
  localparam logic [11:0] ADDR_STATUS    = 12'h00C;
  localparam logic [11:0] ADDR_BURSTS    = 12'h00D;
  localparam logic [11:0] ADDR_ERRORS    = 12'h00E;

  typedef enum logic [1:0] {
    STATE_IDLE,
    STATE_WINDOW,
    STATE_RESPOND
  } state_t;

  state_t state;

  // ==========================================================================
  // Clock crossing capture
  // ==========================================================================

  logic window_ack_seen;
  logic core_reset_seen;

  always_ff @(posedge axi_clk or negedge rst_n) begin
    if (!rst_n) begin
      window_ack_seen <= 1'b0;
      core_reset_seen <= 1'b0;
    end else begin
      window_ack_seen <= window_ack;
      core_reset_seen <= core_reset;
    end
  end

  // ==========================================================================
  // Address and data capture
  // ==========================================================================

  logic        aw_held;
  logic        w_held;
  logic        ar_held;
  logic [11:0] write_address;
  logic [31:0] write_data;
  logic [3:0]  write_strobe;
  logic [11:0] read_address;

  logic        aw_take;
  logic        w_take;
  logic        ar_take;
  logic        start_write;
  logic        start_read;
  logic        start;
  logic        start_window;
  logic        access_write;
  logic [11:0] access_address;

  assign aw_take = s_axi_awvalid & s_axi_awready;
  assign w_take  = s_axi_wvalid & s_axi_wready;
  assign ar_take = s_axi_arvalid & s_axi_arready;

  always_ff @(posedge axi_clk) begin
    if (aw_take)
      write_address <= s_axi_awaddr[13:2];
    if (w_take) begin
      write_data   <= s_axi_wdata;
      write_strobe <= s_axi_wstrb;
    end
    if (ar_take)
      read_address <= s_axi_araddr[13:2];
  end

  // A complete write goes ahead of a read that arrived with it
  assign start_write    = (state == STATE_IDLE) & aw_held & w_held;
  assign start_read     = (state == STATE_IDLE) & ar_held & ~(aw_held & w_held);
  assign access_write   = start_write;
  assign access_address = start_write ? write_address : read_address;
  assign start_window   = access_address[11];

  // A window access waits until the previous acknowledge has fallen, and
  // nothing starts in the cycle before the AXI4-Lite reset asserts.
  assign start = (start_write | start_read) & rst_early_n
               & ~(start_window & window_ack_seen & ~core_reset_seen);

  // ==========================================================================
  // Access control
  // ==========================================================================

  logic        response_taken;
  logic        ready_next;
  logic [31:0] register_rdata;

  assign response_taken = (s_axi_bvalid & s_axi_bready) | (s_axi_rvalid & s_axi_rready);
  assign ready_next     = ((state == STATE_IDLE) & ~start) | ((state == STATE_RESPOND) & response_taken);

  always_ff @(posedge axi_clk or negedge rst_n) begin
    if (!rst_n) begin
      state         <= STATE_IDLE;
      aw_held       <= 1'b0;
      w_held        <= 1'b0;
      ar_held       <= 1'b0;
      s_axi_awready <= 1'b0;
      s_axi_wready  <= 1'b0;
      s_axi_arready <= 1'b0;
      s_axi_bvalid  <= 1'b0;
      s_axi_rvalid  <= 1'b0;
      window_req    <= 1'b0;
    end else begin
      if (aw_take)
        aw_held <= 1'b1;
      if (w_take)
        w_held <= 1'b1;
      if (ar_take)
        ar_held <= 1'b1;

      case (state)
        STATE_IDLE: begin
          if (start) begin
            if (access_write) begin
              aw_held <= 1'b0;
              w_held  <= 1'b0;
            end else begin
              ar_held <= 1'b0;
            end
            if (start_window && !core_reset_seen) begin
              window_req <= 1'b1;
              state      <= STATE_WINDOW;
            end else begin
              s_axi_bvalid <= access_write;
              s_axi_rvalid <= ~access_write;
              state        <= STATE_RESPOND;
            end
          end
        end
        STATE_WINDOW: begin
          if (window_ack_seen || core_reset_seen) begin
            window_req   <= 1'b0;
            s_axi_bvalid <= window_write;
            s_axi_rvalid <= ~window_write;
            state        <= STATE_RESPOND;
          end
        end
        STATE_RESPOND: begin
          if (response_taken) begin
            s_axi_bvalid <= 1'b0;
            s_axi_rvalid <= 1'b0;
            state        <= STATE_IDLE;
          end
        end
        default: begin
          state <= STATE_IDLE;
        end
      endcase

      // Readies are high only while idle, for a channel that holds nothing
      s_axi_awready <= ready_next & ~(aw_held | aw_take);
      s_axi_wready  <= ready_next & ~(w_held | w_take);
      s_axi_arready <= ready_next & ~(ar_held | ar_take);
    end
  end

  // ==========================================================================
  // Window request fields and responses
  // ==========================================================================

  always_ff @(posedge axi_clk) begin
    if (state == STATE_IDLE && start) begin
      window_write <= access_write;
      window_term  <= access_address[10:4];
      window_word  <= access_address[3:0];
      window_wdata <= write_data;
      window_wstrb <= write_strobe;
    end
  end

  always_ff @(posedge axi_clk) begin
    case (state)
      STATE_IDLE: begin
        if (start) begin
          s_axi_bresp <= (start_window && core_reset_seen) ? SLVERR : OKAY;
          s_axi_rresp <= (start_window && core_reset_seen) ? SLVERR : OKAY;
          s_axi_rdata <= start_window ? 32'd0 : register_rdata;
        end
      end
      STATE_WINDOW: begin
        if (window_ack_seen) begin
          s_axi_bresp <= OKAY;
          s_axi_rresp <= OKAY;
          s_axi_rdata <= window_rdata;
        end else if (core_reset_seen) begin
          s_axi_bresp <= SLVERR;
          s_axi_rresp <= SLVERR;
          s_axi_rdata <= 32'd0;
        end
      end
      default: begin
      end
    endcase
  end

  // ==========================================================================
  // Register read
  // ==========================================================================

  always_comb begin
    register_rdata = 32'd0;
    case (read_address)
      ADDR_ID:            register_rdata = {24'h4E4C00, 8'(CUBIC_TERMS)};
      ADDR_CTRL:          register_rdata = {30'd0, adapt};
      ADDR_PILOT_LEN:     register_rdata = {25'd0, pilot_len};
      ADDR_PILOT_PAT:     register_rdata = pilot_pattern[31:0];
      ADDR_PILOT_PAT + 1: register_rdata = pilot_pattern[63:32];
      ADDR_PILOT_PAT + 2: register_rdata = pilot_pattern[95:64];
      ADDR_PILOT_PAT + 3: register_rdata = pilot_pattern[127:96];
      ADDR_RADIUS16:      register_rdata = {4'd0, radius16_r2, 4'd0, radius16_r1};
      ADDR_RADIUS32A:     register_rdata = {4'd0, radius32_r2, 4'd0, radius32_r1};
      ADDR_RADIUS32B:     register_rdata = {20'd0, radius32_r3};
      ADDR_STATUS:        register_rdata = {30'd0, idle, core_reset};
      ADDR_BURSTS:        register_rdata = {16'd0, bursts};
      ADDR_ERRORS:        register_rdata = {8'd0, orphans, overlength, early_starts};
      default:            register_rdata = 32'd0;
    endcase
  end

  // ==========================================================================
  // Register write
  // ==========================================================================

  logic       register_write;
  logic [6:0] pilot_len_limited;

  assign register_write    = (state == STATE_IDLE) & start & access_write & ~start_window;
  assign pilot_len_limited = (write_data[6:0] > 7'd64) ? 7'd64 : write_data[6:0];

  logic config_clk;

  nleq_clock_gate u_gate_config (
    .clk         (axi_clk),
    .enable      (register_write),
    .test_enable (scan_en),
    .gated_clk   (config_clk)
  );

  always_ff @(posedge config_clk or negedge rst_n) begin
    if (!rst_n) begin
      adapt         <= 2'd0;
      pilot_len     <= 7'd0;
      pilot_pattern <= 128'd0;
      radius16_r1   <= 12'd0;
      radius16_r2   <= 12'd0;
      radius32_r1   <= 12'd0;
      radius32_r2   <= 12'd0;
      radius32_r3   <= 12'd0;
    end else begin
      case (write_address)
        ADDR_CTRL: begin
          if (write_strobe[0])
            adapt <= write_data[1:0];
        end
        ADDR_PILOT_LEN: begin
          if (write_strobe[0])
            pilot_len <= pilot_len_limited;
        end
        ADDR_RADIUS16: begin
          if (write_strobe[0])
            radius16_r1[7:0] <= write_data[7:0];
          if (write_strobe[1])
            radius16_r1[11:8] <= write_data[11:8];
          if (write_strobe[2])
            radius16_r2[7:0] <= write_data[23:16];
          if (write_strobe[3])
            radius16_r2[11:8] <= write_data[27:24];
        end
        ADDR_RADIUS32A: begin
          if (write_strobe[0])
            radius32_r1[7:0] <= write_data[7:0];
          if (write_strobe[1])
            radius32_r1[11:8] <= write_data[11:8];
          if (write_strobe[2])
            radius32_r2[7:0] <= write_data[23:16];
          if (write_strobe[3])
            radius32_r2[11:8] <= write_data[27:24];
        end
        ADDR_RADIUS32B: begin
          if (write_strobe[0])
            radius32_r3[7:0] <= write_data[7:0];
          if (write_strobe[1])
            radius32_r3[11:8] <= write_data[11:8];
        end
        default: begin
          for (int p = 0; p < 4; p++) begin
            if (write_address == ADDR_PILOT_PAT + 12'(p)) begin
              for (int b = 0; b < 4; b++) begin
                if (write_strobe[b])
                  pilot_pattern[32 * p + 8 * b +: 8] <= write_data[8 * b +: 8];
              end
            end
          end
        end
      endcase
    end
  end

  // ==========================================================================
  // Assertions
  // ==========================================================================

  assert property (@(posedge axi_clk) disable iff (rst_n !== 1'b1) s_axi_bvalid && !s_axi_bready |=> s_axi_bvalid);
  assert property (@(posedge axi_clk) disable iff (rst_n !== 1'b1) s_axi_rvalid && !s_axi_rready |=> s_axi_rvalid);
  assert property (@(posedge axi_clk) disable iff (rst_n !== 1'b1) !(s_axi_bvalid && s_axi_rvalid));

endmodule
