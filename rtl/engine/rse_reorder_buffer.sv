// ============================================================================
// rse_reorder_buffer.sv : per-lane result reorder buffer
// ============================================================================

module rse_reorder_buffer
  import rse_pkg::*;
#(
  parameter logic [2:0] LANE    = 3'd0,
  parameter int         ENTRIES = 1 << TAG_W
) (
  input  logic                          clk,
  input  logic                          rst_n,
  input  logic                          scan_en,

  input  logic                          context_valid,
  input  logic [TAG_W-1:0]              context_tag,
  input  logic [15:0]                   context_data,

  input  logic [PARTS-1:0]              rsp_valid,
  input  logic [PARTS-1:0][RSP_W-1:0]   rsp_data,

  output logic                          res_valid,
  input  logic                          res_ready,
  output logic [RES_W-1:0]              res_data,
  output logic                          released
);

  localparam int FIELD_W = RES_W - 16;

  logic [ENTRIES-1:0]               head;
  logic [ENTRIES-1:0]               done;
  logic [ENTRIES-1:0][15:0]         entry_context;
  logic [ENTRIES-1:0][FIELD_W-1:0]  entry_result;

  logic [PARTS-1:0]                 mine;
  logic [PARTS-1:0][FIELD_W-1:0]    result;
  logic [ENTRIES-1:0]               result_write;
  logic [ENTRIES-1:0][FIELD_W-1:0]  result_data;
  logic [ENTRIES-1:0]               context_write;
  logic                             head_done;
  logic                             release_head;
  logic [RES_W-1:0]                 head_data;

  // --------------------------------------------------------------------------
  // Result fields from each partition response
  // --------------------------------------------------------------------------
  always_comb begin
    for (int p = 0; p < PARTS; p++) begin
      mine[p] = rsp_valid[p]
              & (rsp_data[p][RSP_KIND_LSB +: 3] == OP_LOOKUP)
              & (rsp_data[p][RSP_LANE_LSB +: 3] == LANE);
      result[p] = {rsp_data[p][RSP_MSTAT_LSB +: 2] == MSTAT_QUEUED,
                   rsp_data[p][RSP_SCORE_LSB +: SCORE_W],
                   rsp_data[p][RSP_HIT_BIT],
                   rsp_data[p][RSP_CLASS_LSB +: 3]};
    end
  end

  // Each tag is live in at most one partition, so the writes never collide
  always_comb begin
    for (int t = 0; t < ENTRIES; t++) begin
      result_write[t] = 1'b0;
      result_data[t]  = '0;
      for (int p = 0; p < PARTS; p++) begin
        if (mine[p] && rsp_data[p][RSP_TAG_LSB +: TAG_W] == TAG_W'(t)) begin
          result_write[t] = 1'b1;
          result_data[t]  = result_data[t] | result[p];
        end
      end
      context_write[t] = context_valid & (context_tag == TAG_W'(t));
    end
  end

  // --------------------------------------------------------------------------
  // Entries
  // --------------------------------------------------------------------------
  for (genvar t = 0; t < ENTRIES; t++) begin : g_entry
    logic               context_clk;
    logic               result_clk;
    logic [15:0]        context_q;
    logic [FIELD_W-1:0] result_q;

    rse_clock_gate u_context_gate (
      .clk       (clk),
      .enable    (context_write[t]),
      .scan_en   (scan_en),
      .gated_clk (context_clk)
    );

    rse_clock_gate u_result_gate (
      .clk       (clk),
      .enable    (result_write[t]),
      .scan_en   (scan_en),
      .gated_clk (result_clk)
    );

    always_ff @(posedge context_clk) begin
      context_q <= context_data;
    end

    always_ff @(posedge result_clk) begin
      result_q <= result_data[t];
    end

    assign entry_context[t] = context_q;
    assign entry_result[t]  = result_q;
  end

  // --------------------------------------------------------------------------
  // In-order release
  // --------------------------------------------------------------------------
  // The head pointer is kept one-hot because it selects 33 bits in every
  // entry, and the release decision waits on res_ready late in the cycle.
  assign head_done    = |(done & head);
  assign release_head = head_done & (~res_valid | res_ready);

  always_comb begin
    head_data = '0;
    for (int t = 0; t < ENTRIES; t++) begin
      head_data = head_data | ({RES_W{head[t]}} & {entry_result[t], entry_context[t]});
    end
  end

  // The lane counts free tags itself and hears of each release a cycle
  // later through released.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head      <= ENTRIES'(1);
      released  <= 1'b0;
      done      <= '0;
      res_valid <= 1'b0;
    end else begin
      done      <= (done & ~(head & {ENTRIES{release_head}})) | result_write;
      if (release_head) begin
        head <= {head[ENTRIES-2:0], head[ENTRIES-1]};
      end
      released  <= release_head;
      if (release_head) begin
        res_valid <= 1'b1;
      end else if (res_ready) begin
        res_valid <= 1'b0;
      end
    end
  end

  // The output register holds its data inverted, so the flops' inverting
  // outputs drive the port without an inverter on every bit.
  logic [RES_W-1:0] res_data_n;

  always_ff @(posedge clk) begin
    if (release_head) begin
      res_data_n <= ~head_data;
    end
  end

  assign res_data = ~res_data_n;

endmodule
