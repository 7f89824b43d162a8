// ============================================================================
// nleq_output.sv
// Tag queue, output FIFO and output register
// ============================================================================

module nleq_output (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  // Tags queued at issue
  input  logic        tag_push,
  input  logic [6:0]  tag_term,
  input  logic        tag_sob,
  input  logic        tag_eob,

  // Equalized samples
  input  logic        y_valid,
  input  logic [11:0] y_i,
  input  logic [11:0] y_q,

  output logic [2:0]  fifo_count,

  // Output link
  output logic        out_valid,
  input  logic        out_ready,
  output logic [11:0] out_i,
  output logic [11:0] out_q,
  output logic [6:0]  out_term,
  output logic        out_sob,
  output logic        out_eob,

  // Status
  output logic [15:0] bursts,
  output logic        empty
);

  localparam int DEPTH = 4;

  // ==========================================================================
  // Tag queue
  // ==========================================================================

  logic [DEPTH-1:0][8:0] tag_entry;
  logic [1:0]            tag_write;
  logic [1:0]            tag_read;
  logic [2:0]            tag_count;
  logic [8:0]            tag_head;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tag_write <= 2'd0;
      tag_read  <= 2'd0;
      tag_count <= 3'd0;
    end else begin
      if (tag_push)
        tag_write <= tag_write + 2'd1;
      if (y_valid)
        tag_read <= tag_read + 2'd1;
      tag_count <= tag_count + 3'(tag_push) - 3'(y_valid);
    end
  end

  for (genvar entry = 0; entry < DEPTH; entry++) begin : g_tag_entry
    logic entry_clk;

    nleq_clock_gate u_gate_entry (
      .clk         (clk),
      .enable      (tag_push & (tag_write == 2'(entry))),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      tag_entry[entry] <= {tag_term, tag_sob, tag_eob};
    end
  end

  assign tag_head = tag_entry[tag_read];

  // ==========================================================================
  // Output FIFO
  // ==========================================================================

  logic [DEPTH-1:0][32:0] fifo_entry;
  logic [1:0]             fifo_write;
  logic [1:0]             fifo_read;
  logic                   fifo_pop;

  assign fifo_pop = (fifo_count != 3'd0) & (~out_valid | out_ready);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fifo_write <= 2'd0;
      fifo_read  <= 2'd0;
      fifo_count <= 3'd0;
    end else begin
      if (y_valid)
        fifo_write <= fifo_write + 2'd1;
      if (fifo_pop)
        fifo_read <= fifo_read + 2'd1;
      fifo_count <= fifo_count + 3'(y_valid) - 3'(fifo_pop);
    end
  end

  for (genvar entry = 0; entry < DEPTH; entry++) begin : g_fifo_entry
    logic entry_clk;

    nleq_clock_gate u_gate_entry (
      .clk         (clk),
      .enable      (y_valid & (fifo_write == 2'(entry))),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      fifo_entry[entry] <= {y_i, y_q, tag_head};
    end
  end

  // ==========================================================================
  // Output register
  // ==========================================================================

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      out_valid <= 1'b0;
    else if (fifo_pop)
      out_valid <= 1'b1;
    else if (out_ready)
      out_valid <= 1'b0;
  end

  always_ff @(posedge clk) begin
    if (fifo_pop)
      {out_i, out_q, out_term, out_sob, out_eob} <= fifo_entry[fifo_read];
  end

  // ==========================================================================
  // Status
  // ==========================================================================

  // The count follows the transfer by one cycle, so out_ready meets a
  // single register.
  logic burst_sent;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      burst_sent <= 1'b0;
      bursts     <= 16'd0;
    end else begin
      burst_sent <= out_valid & out_ready & out_eob;
      if (burst_sent)
        bursts <= bursts + 16'd1;
    end
  end

  assign empty = (tag_count == 3'd0) & (fifo_count == 3'd0) & ~out_valid;

  // ==========================================================================
  // Assertions
  // ==========================================================================

  // The issue credit leaves room for every sample
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1) y_valid |-> (fifo_count != 3'd4) || fifo_pop);
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1) y_valid |-> tag_count != 3'd0);
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1) out_valid && !out_ready |=> out_valid);

endmodule
