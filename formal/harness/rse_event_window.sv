// ============================================================================
// rse_event_window.sv : event ingress with its two half heads
// ============================================================================

module rse_event_window
  import rse_pkg::*;
#(
  localparam int IDX_W      = HASH_W - 2,
  localparam int EVENT_OP_W = 1 + 6 + IDX_W + KEY_W
) (
  input  logic                        clk,
  input  logic                        rst_n,
  input  logic                        pin_rst_n,
  input  logic                        scan_en,
  input  logic                        enable,
  input  logic                        clearing,

  input  logic                        word_bus_valid,
  input  logic [3:0]                  word_bus_addr,
  input  logic [15:0]                 word_bus_data,

  input  logic                        evt_valid,
  output logic                        evt_ready,
  input  logic [EVT_W-1:0]            evt_data,
  output logic                        accepted,
  output logic                        idle,

  output logic [1:0][1:0]             offer_valid,
  output logic [1:0][EVENT_OP_W-1:0]  offer_data,
  input  logic [1:0][1:0]             grant,
  output logic [1:0]                  empty
);

  logic                 e1_valid;
  logic [KEY_W-1:0]     e1_key;
  logic [HASH_W-1:0]    e1_hash;
  logic                 e1_violation;
  logic [5:0]           e1_amount;
  logic [1:0][1:0]      released;

  rse_event_ingress #(
    .WINDOW_DEPTH (1)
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
    .window_released (released),
    .accepted        (accepted),
    .idle            (idle),
    .e1_valid        (e1_valid),
    .e1_key          (e1_key),
    .e1_hash         (e1_hash),
    .e1_violation    (e1_violation),
    .e1_amount       (e1_amount)
  );

  for (genvar h = 0; h < 2; h++) begin : g_event_half
    rse_event_head #(
      .WIDTH (EVENT_OP_W)
    ) u_head (
      .clk         (clk),
      .rst_n       (rst_n),
      .scan_en     (scan_en),
      .in_valid    (e1_valid & (e1_hash[0] == 1'(h))),
      .in_part     (e1_hash[1]),
      .in_data     ({e1_violation, e1_amount, e1_hash[HASH_W-1:2], e1_key}),
      .offer_valid (offer_valid[h]),
      .offer_data  (offer_data[h]),
      .grant       (grant[h]),
      .released    (released[h]),
      .empty       (empty[h])
    );
  end

endmodule
