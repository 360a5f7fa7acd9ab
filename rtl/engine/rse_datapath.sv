// ============================================================================
// rse_datapath.sv : lanes, windows, partition links and reorder buffers
// ============================================================================

module rse_datapath
  import rse_pkg::*;
(
  input  logic                            clk,
  input  logic                            rst_n,
  input  logic                            pin_rst_n,
  input  logic                            scan_en,

  input  logic                            enable,
  input  logic                            clearing,
  input  logic                            clear_start,
  input  logic                            word_bus_valid,
  input  logic [3:0]                      word_bus_addr,
  input  logic [15:0]                     word_bus_data,
  input  logic [TICK_W-1:0]               tick_count,
  output logic [TICK_W-1:0]               tick_q,

  input  logic [LANES-1:0]                desc_valid,
  output logic [LANES-1:0]                desc_ready,
  input  logic [LANES-1:0][DESC_W-1:0]    desc_data,
  output logic [LANES-1:0]                res_valid,
  input  logic [LANES-1:0]                res_ready,
  output logic [LANES-1:0][RES_W-1:0]     res_data,
  input  logic                            evt_valid,
  output logic                            evt_ready,
  input  logic [EVT_W-1:0]                evt_data,

  output logic [LANES-1:0]                desc_accepted,
  output logic                            evt_accepted,
  output logic                            dp_idle,

  input  logic [PARTS-1:0]                mnt_hold,
  input  logic [PARTS-1:0]                mnt_beat_valid,
  input  logic [PARTS-1:0][REQ_W-1:0]     mnt_beat_data,
  output logic [PARTS-1:0]                rsp_valid_q,
  output logic [PARTS-1:0][RSP_W-1:0]     rsp_data_q,

  output logic [PARTS-1:0]                req_valid,
  output logic [PARTS-1:0][REQ_W-1:0]     req_data,
  input  logic [PARTS-1:0]                req_credit,
  input  logic [PARTS-1:0]                rsp_valid,
  input  logic [PARTS-1:0][RSP_W-1:0]     rsp_data
);

  localparam int OP_W         = REQ_W - TICK_W;
  localparam int IDX_W        = HASH_W - 2;
  localparam int DESC_OP_W    = TAG_W + 8 + IDX_W + KEY_W;
  localparam int EVENT_OP_W   = 1 + 6 + IDX_W + KEY_W;
  localparam int EVENT        = LANES;
  localparam int LANE_WINDOW  = 3;
  localparam int EVENT_WINDOW = 1;
  localparam int LANE_TAGS    = 24;

  logic [TICK_W-1:0]                  tick_in;
  logic                               tick_changed;
  logic                               bubble_ahead;

  logic [LANES:0][PARTS-1:0]          offer_valid;
  logic [LANES:0][PARTS-1:0][OP_W-1:0] offer_op;
  logic [LANES:0][PARTS-1:0]          lane_grant;
  logic [PARTS-1:0][LANES:0]          link_offer_valid;
  logic [PARTS-1:0][LANES:0][OP_W-1:0] link_offer_op;
  logic [PARTS-1:0][LANES:0]          link_grant;
  logic [1:0]                         window_empty;
  logic [LANES-1:0][1:0]              lane_window_empty;
  logic [LANES:0]                     lane_idle;
  logic [PARTS-1:0]                   link_idle;

  // --------------------------------------------------------------------------
  // Tick register and lane pause
  // --------------------------------------------------------------------------
  // tick_q goes to the insert engine, and each partition link keeps its own
  // copy of it and of the bubble. The lanes take no descriptor in the two
  // bubble cycles. Ops accepted then would wait behind the bubble, and a
  // one-source flood would carry that backlog to the next tick change and
  // miss the 16-cycle class latency.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tick_in      <= '0;
      tick_q       <= '0;
      tick_changed <= 1'b0;
    end else begin
      tick_in      <= tick_count;
      tick_q       <= tick_in;
      tick_changed <= (tick_in != tick_q);
    end
  end

  assign bubble_ahead = (tick_in != tick_q) | tick_changed;

  // --------------------------------------------------------------------------
  // Descriptor lanes
  // --------------------------------------------------------------------------
  // Partition p is served from the window half at its pair site, site W
  // (half 0) for partitions 0 and 2 and site E (half 1) for 1 and 3. The op
  // in E1 moves into its half in a cycle in which the half has room for its
  // partition, and holds the lane until then.
  for (genvar l = 0; l < LANES; l++) begin : g_lane
    logic                              e0_valid;
    logic [TAG_W-1:0]                  e0_tag;
    logic [15:0]                       e0_context;
    logic                              e1_valid;
    logic [KEY_W-1:0]                  e1_key;
    logic [HASH_W-1:0]                 e1_hash;
    logic [7:0]                        e1_cost;
    logic [TAG_W-1:0]                  e1_tag;
    logic                              result_released;
    logic [1:0][1:0]                   head_free;

    rse_desc_ingress #(
      .TAGS (LANE_TAGS)
    ) u_ingress (
      .clk             (clk),
      .rst_n           (rst_n),
      .pin_rst_n       (pin_rst_n),
      .scan_en         (scan_en),
      .enable          (enable),
      .clearing        (clearing),
      .pause           (bubble_ahead),
      .word_bus_valid  (word_bus_valid),
      .word_bus_addr   (word_bus_addr),
      .word_bus_data   (word_bus_data),
      .desc_valid      (desc_valid[l]),
      .desc_ready      (desc_ready[l]),
      .desc_data       (desc_data[l]),
      .grant           (head_free[e1_hash[0]][e1_hash[1]]),
      .result_released (result_released),
      .accepted        (desc_accepted[l]),
      .idle            (lane_idle[l]),
      .e0_valid        (e0_valid),
      .e0_tag          (e0_tag),
      .e0_context      (e0_context),
      .e1_valid        (e1_valid),
      .e1_key          (e1_key),
      .e1_hash         (e1_hash),
      .e1_cost         (e1_cost),
      .e1_tag          (e1_tag)
    );

    for (genvar h = 0; h < 2; h++) begin : g_half
      logic [1:0]                  half_offer_valid;
      logic [1:0][DESC_OP_W-1:0]   half_offer_data;
      logic [1:0]                  half_grant;
      logic [1:0]                  half_released;

      rse_lane_window #(
        .DEPTH (LANE_WINDOW),
        .WIDTH (DESC_OP_W)
      ) u_window (
        .clk         (clk),
        .rst_n       (rst_n),
        .scan_en     (scan_en),
        .in_valid    (e1_valid & (e1_hash[0] == 1'(h)) & head_free[h][e1_hash[1]]),
        .in_part     (e1_hash[1]),
        .in_data     ({e1_tag, e1_cost, e1_hash[HASH_W-1:2], e1_key}),
        .offer_valid (half_offer_valid),
        .offer_data  (half_offer_data),
        .grant       (half_grant),
        .released    (half_released),
        .room        (head_free[h]),
        .empty       (lane_window_empty[l][h])
      );

      for (genvar q = 0; q < 2; q++) begin : g_part
        assign offer_valid[l][2 * q + h] = half_offer_valid[q];
        assign offer_op[l][2 * q + h]    = {1'b0, OP_LOOKUP, 3'(l), half_offer_data[q]};
        assign half_grant[q]             = lane_grant[l][2 * q + h];
      end
    end

    rse_reorder_buffer #(
      .LANE    (3'(l)),
      .ENTRIES (LANE_TAGS)
    ) u_reorder (
      .clk           (clk),
      .rst_n         (rst_n),
      .scan_en       (scan_en),
      .context_valid (e0_valid),
      .context_tag   (e0_tag),
      .context_data  (e0_context),
      .rsp_valid     (rsp_valid_q),
      .rsp_data      (rsp_data_q),
      .res_valid     (res_valid[l]),
      .res_ready     (res_ready[l]),
      .res_data      (res_data[l]),
      .released      (result_released)
    );
  end

  // --------------------------------------------------------------------------
  // Event lane
  // --------------------------------------------------------------------------
  logic                               event_e1_valid;
  logic [KEY_W-1:0]                   event_e1_key;
  logic [HASH_W-1:0]                  event_e1_hash;
  logic                               event_e1_violation;
  logic [5:0]                         event_e1_amount;
  logic [1:0][1:0]                    event_window_released;

  rse_event_ingress #(
    .WINDOW_DEPTH (EVENT_WINDOW)
  ) u_event_ingress (
    .clk             (clk),
    .rst_n           (rst_n),
    .pin_rst_n       (pin_rst_n),
    .scan_en         (scan_en),
    .enable          (enable),
    .clearing        (clearing),
    .word_bus_valid  (word_bus_valid),
    .word_bus_addr   (word_bus_addr),
    .word_bus_data   (word_bus_data),
    .evt_valid       (evt_valid),
    .evt_ready       (evt_ready),
    .evt_data        (evt_data),
    .window_released (event_window_released),
    .accepted        (evt_accepted),
    .idle            (lane_idle[EVENT]),
    .e1_valid        (event_e1_valid),
    .e1_key          (event_e1_key),
    .e1_hash         (event_e1_hash),
    .e1_violation    (event_e1_violation),
    .e1_amount       (event_e1_amount)
  );

  // Event kinds 0 and 1 map to PASS and VIOL
  for (genvar h = 0; h < 2; h++) begin : g_event_half
    logic [1:0]                  half_offer_valid;
    logic [EVENT_OP_W-1:0]       half_offer_data;
    logic [1:0]                  half_grant;
    logic                        violation;
    logic [5:0]                  amount;

    rse_event_head #(
      .WIDTH (EVENT_OP_W)
    ) u_head (
      .clk         (clk),
      .rst_n       (rst_n),
      .scan_en     (scan_en),
      .in_valid    (event_e1_valid & (event_e1_hash[0] == 1'(h))),
      .in_part     (event_e1_hash[1]),
      .in_data     ({event_e1_violation, event_e1_amount, event_e1_hash[HASH_W-1:2], event_e1_key}),
      .offer_valid (half_offer_valid),
      .offer_data  (half_offer_data),
      .grant       (half_grant),
      .released    (event_window_released[h]),
      .empty       (window_empty[h])
    );

    assign violation = half_offer_data[EVENT_OP_W-1];
    assign amount    = half_offer_data[EVENT_OP_W-2 -: 6];

    for (genvar q = 0; q < 2; q++) begin : g_part
      assign offer_valid[EVENT][2 * q + h] = half_offer_valid[q];
      assign offer_op[EVENT][2 * q + h]    = {1'b0,
                                              violation ? OP_VIOL : OP_PASS,
                                              3'(EVENT),
                                              {TAG_W{1'b0}},
                                              {2'b00, amount},
                                              half_offer_data[IDX_W+KEY_W-1:0]};
      assign half_grant[q]                 = lane_grant[EVENT][2 * q + h];
    end
  end

  // --------------------------------------------------------------------------
  // Partition links
  // --------------------------------------------------------------------------
  always_comb begin
    for (int p = 0; p < PARTS; p++) begin
      for (int l = 0; l <= LANES; l++) begin
        link_offer_valid[p][l] = offer_valid[l][p];
        link_offer_op[p][l]    = offer_op[l][p];
        lane_grant[l][p]       = link_grant[p][l];
      end
    end
  end

  for (genvar p = 0; p < PARTS; p++) begin : g_link
    rse_partition_link #(
      .OP_W (OP_W)
    ) u_link (
      .clk         (clk),
      .rst_n       (rst_n),
      .offer_valid (link_offer_valid[p]),
      .offer_data  (link_offer_op[p]),
      .grant       (link_grant[p]),
      .tick_in     (tick_in),
      .hold        (mnt_hold[p]),
      .clear_start (clear_start),
      .beat_valid  (mnt_beat_valid[p]),
      .beat_data   (mnt_beat_data[p]),
      .req_valid   (req_valid[p]),
      .req_data    (req_data[p]),
      .req_credit  (req_credit[p]),
      .rsp_valid   (rsp_valid[p]),
      .rsp_data    (rsp_data[p]),
      .rsp_valid_q (rsp_valid_q[p]),
      .rsp_data_q  (rsp_data_q[p]),
      .idle        (link_idle[p])
    );
  end

  // --------------------------------------------------------------------------
  // Idle
  // --------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      dp_idle <= 1'b0;
    end else begin
      dp_idle <= (&window_empty) & (&lane_window_empty) & (&lane_idle) & (&link_idle);
    end
  end

endmodule
