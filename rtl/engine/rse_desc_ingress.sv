// ============================================================================
// rse_desc_ingress.sv : descriptor lane input register, hash and credits
// ============================================================================

module rse_desc_ingress
  import rse_pkg::*;
#(
  parameter int WINDOW_DEPTH = 7,
  parameter int TAGS         = 1 << TAG_W
) (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               enable,
  input  logic               clearing,
  input  logic [KEY_W-1:0]   seed,

  input  logic               desc_valid,
  output logic               desc_ready,
  input  logic [DESC_W-1:0]  desc_data,

  input  logic [1:0][1:0]    window_released,
  input  logic               result_released,
  output logic               accepted,
  output logic               idle,

  output logic               e0_valid,
  output logic [TAG_W-1:0]   e0_tag,
  output logic [15:0]        e0_context,

  output logic               e1_valid,
  output logic [KEY_W-1:0]   e1_key,
  output logic [HASH_W-1:0]  e1_hash,
  output logic [7:0]         e1_cost,
  output logic [TAG_W-1:0]   e1_tag
);

  localparam int WINDOW_W = $clog2(WINDOW_DEPTH + 3) + 1;
  localparam int TAG_CNT  = $clog2(TAGS + 3) + 1;

  logic                       accept;
  logic [TAG_W-1:0]           alloc_tag;
  logic [KEY_W-1:0]           e0_key;
  logic [7:0]                 e0_cost;
  logic                       e0_site;
  logic [KEY_W-1:0]           seed_q;

  logic [1:0][WINDOW_W-1:0]   window_free;
  logic [1:0][1:0]            window_returned;
  logic [1:0]                 window_given;
  logic [1:0][WINDOW_W-1:0]   window_avail;
  logic [1:0][WINDOW_W-1:0]   window_less;
  logic [TAG_CNT-1:0]         tag_free;
  logic                       tag_returned;
  logic [TAG_CNT-1:0]         tag_avail;
  logic [TAG_CNT-1:0]         tag_less;
  logic                       room_idle;
  logic                       room_accept;

  assign accept = desc_valid & desc_ready;

  // --------------------------------------------------------------------------
  // Window and tag credits
  // --------------------------------------------------------------------------
  // Every accepted op holds a slot in both window halves and a reorder tag
  // until its site is known at E1, when the other half gets its slot back.
  // The counts take an op off when it is in E0 and slots come back through
  // registers, so descN_valid only selects between two ready values.
  always_comb begin
    for (int h = 0; h < 2; h++) begin
      window_avail[h] = window_free[h]
                      + WINDOW_W'(window_returned[h])
                      + WINDOW_W'(window_given[h])
                      - WINDOW_W'(e0_valid);
      window_less[h]  = window_avail[h] - WINDOW_W'(1);
    end
    tag_avail = tag_free + TAG_CNT'(tag_returned) - TAG_CNT'(e0_valid);
    tag_less  = tag_avail - TAG_CNT'(1);
  end

  assign room_idle   = (window_avail[0] != '0)
                     & (window_avail[1] != '0)
                     & (tag_avail != '0);
  assign room_accept = (window_less[0] != '0)
                     & (window_less[1] != '0)
                     & (tag_less != '0);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      desc_ready      <= 1'b0;
      window_free     <= {2{WINDOW_W'(WINDOW_DEPTH)}};
      window_returned <= '0;
      window_given    <= '0;
      tag_free        <= TAG_CNT'(TAGS);
      tag_returned    <= 1'b0;
      alloc_tag       <= '0;
    end else begin
      desc_ready      <= enable & ~clearing & (accept ? room_accept : room_idle);
      window_free     <= window_avail;
      window_returned <= window_released;
      window_given[0] <= e0_valid & e0_site;
      window_given[1] <= e0_valid & ~e0_site;
      tag_free        <= tag_avail;
      tag_returned    <= result_released;
      alloc_tag       <= alloc_tag + TAG_W'(e0_valid);
    end
  end

  // The tag counter has counted every op before the one in E0
  assign e0_tag = alloc_tag;

  // --------------------------------------------------------------------------
  // Pipe valids
  // --------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      accepted <= 1'b0;
      e0_valid <= 1'b0;
      e1_valid <= 1'b0;
    end else begin
      accepted <= accept;
      e0_valid <= accept;
      e1_valid <= e0_valid;
    end
  end

  assign idle = ~e0_valid & ~e1_valid;

  // --------------------------------------------------------------------------
  // E0 input register
  // --------------------------------------------------------------------------
  // The hasher works from its own copy of the seed, which keeps the
  // configuration unit off the E0 paths. The seed changes only at a clear,
  // while the lane is stopped.
  always_ff @(posedge clk) begin
    seed_q     <= seed;
    e0_key     <= desc_data[DESC_KEY_LSB +: KEY_W];
    e0_context <= desc_data[DESC_CTX_LSB +: 16];
    e0_cost    <= desc_data[DESC_COST_LSB +: 8];
  end

  // --------------------------------------------------------------------------
  // E1 hash
  // --------------------------------------------------------------------------
  rse_hash #(
    .STAGES (1)
  ) u_hash (
    .clk  (clk),
    .key  (e0_key),
    .seed (seed_q),
    .site (e0_site),
    .hash (e1_hash)
  );

  always_ff @(posedge clk) begin
    e1_key  <= e0_key;
    e1_cost <= e0_cost;
    e1_tag  <= e0_tag;
  end

endmodule
