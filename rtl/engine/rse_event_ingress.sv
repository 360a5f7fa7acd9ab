// ============================================================================
// rse_event_ingress.sv : event lane input register, hash and credits
// ============================================================================

module rse_event_ingress
  import rse_pkg::*;
#(
  parameter int WINDOW_DEPTH = 1
) (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               pin_rst_n,
  input  logic               scan_en,
  input  logic               enable,
  input  logic               clearing,

  input  logic               word_bus_valid,
  input  logic [3:0]         word_bus_addr,
  input  logic [15:0]        word_bus_data,

  input  logic               evt_valid,
  output logic               evt_ready,
  input  logic [EVT_W-1:0]   evt_data,

  input  logic [1:0][1:0]    window_released,
  output logic               accepted,
  output logic               idle,

  output logic               e1_valid,
  output logic [KEY_W-1:0]   e1_key,
  output logic [HASH_W-1:0]  e1_hash,
  output logic               e1_violation,
  output logic [5:0]         e1_amount
);

  localparam int WINDOW_W = $clog2(WINDOW_DEPTH + 3) + 1;

  logic                       accept;
  logic                       e0_taken;
  logic                       e0_valid;
  logic [KEY_W-1:0]           e0_key;
  logic                       e0_violation;
  logic [5:0]                 e0_amount;
  logic                       e0_site;
  logic [KEY_W-1:0]           seed_q;

  logic [1:0][WINDOW_W-1:0]   window_free;
  logic [1:0][1:0]            window_returned;
  logic [1:0]                 window_given;
  logic [1:0][WINDOW_W-1:0]   window_avail;
  logic [1:0][WINDOW_W-1:0]   window_less;
  logic                       room_idle;
  logic                       room_accept;

  assign accept = evt_valid & evt_ready;

  // --------------------------------------------------------------------------
  // Window credits
  // --------------------------------------------------------------------------
  // An accepted event holds a slot in both halves until E1, where it keeps
  // the slot of its own half only. Reserved kinds 2 and 3 are dropped in E0
  // and give both slots back, so they never reach a window or a partition.
  // The counts take an event off when it is in E0, so evt_valid only
  // selects between two ready values.
  always_comb begin
    for (int h = 0; h < 2; h++) begin
      window_avail[h] = window_free[h]
                      + WINDOW_W'(window_returned[h])
                      + WINDOW_W'(window_given[h])
                      - WINDOW_W'(e0_taken);
      window_less[h]  = window_avail[h] - WINDOW_W'(1);
    end
  end

  assign room_idle   = (window_avail[0] != '0) & (window_avail[1] != '0);
  assign room_accept = (window_less[0] != '0) & (window_less[1] != '0);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      evt_ready       <= 1'b0;
      window_free     <= {2{WINDOW_W'(WINDOW_DEPTH)}};
      window_returned <= '0;
      window_given    <= '0;
    end else begin
      evt_ready       <= enable & ~clearing & (accept ? room_accept : room_idle);
      window_free     <= window_avail;
      window_returned <= window_released;
      window_given[0] <= e0_taken & ~(e0_valid & ~e0_site);
      window_given[1] <= e0_taken & ~(e0_valid & e0_site);
    end
  end

  // --------------------------------------------------------------------------
  // Pipe valids
  // --------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      accepted <= 1'b0;
      e0_taken <= 1'b0;
      e0_valid <= 1'b0;
      e1_valid <= 1'b0;
    end else begin
      accepted <= accept;
      e0_taken <= accept;
      e0_valid <= accept & ~evt_data[EVT_KIND_LSB + 1];
      e1_valid <= e0_valid;
    end
  end

  assign idle = ~e0_valid & ~e1_valid;

  // --------------------------------------------------------------------------
  // Seed copy
  // --------------------------------------------------------------------------
  // The seed changes only at a clear, while the lane is stopped
  rse_seed_copy u_seed (
    .clk        (clk),
    .rst_n      (rst_n),
    .pin_rst_n  (pin_rst_n),
    .scan_en    (scan_en),
    .word_valid (word_bus_valid),
    .word_addr  (word_bus_addr),
    .word_data  (word_bus_data),
    .hashing    (e0_valid),
    .seed       (seed_q)
  );

  // --------------------------------------------------------------------------
  // E0 input register
  // --------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    e0_key       <= evt_data[EVT_KEY_LSB +: KEY_W];
    e0_violation <= evt_data[EVT_KIND_LSB];
    e0_amount    <= evt_data[EVT_AMOUNT_LSB +: 6];
  end

  // --------------------------------------------------------------------------
  // E1 hash
  // --------------------------------------------------------------------------
  rse_hash #(
    .STAGES (1)
  ) u_hash (
    .clk   (clk),
    .key_n (~e0_key),
    .seed  (seed_q),
    .site  (e0_site),
    .hash  (e1_hash)
  );

  // E1 holds its fields inverted, so the flops' inverting outputs drive the
  // ports without an inverter on every bit.
  logic [KEY_W-1:0] e1_key_n;
  logic             e1_violation_n;
  logic [5:0]       e1_amount_n;

  always_ff @(posedge clk) begin
    e1_key_n       <= ~e0_key;
    e1_violation_n <= ~e0_violation;
    e1_amount_n    <= ~e0_amount;
  end

  assign e1_key       = ~e1_key_n;
  assign e1_violation = ~e1_violation_n;
  assign e1_amount    = ~e1_amount_n;

endmodule
