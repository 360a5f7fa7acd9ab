// ============================================================================
// rse_desc_ingress.sv : descriptor lane input, hash and head stage
// ============================================================================

module rse_desc_ingress
  import rse_pkg::*;
#(
  parameter int TAGS = 1 << TAG_W
) (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               pin_rst_n,
  input  logic               scan_en,
  input  logic               enable,
  input  logic               clearing,
  input  logic               pause,

  input  logic               word_bus_valid,
  input  logic [3:0]         word_bus_addr,
  input  logic [15:0]        word_bus_data,

  input  logic               desc_valid,
  output logic               desc_ready,
  input  logic [DESC_W-1:0]  desc_data,

  input  logic               grant,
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

  localparam int TAG_CNT = $clog2(TAGS + 3) + 1;

  logic                       accept;
  logic                       e1_move;
  logic                       e0_load;
  logic                       skid_valid;
  logic                       skid_valid_next;
  logic [DESC_W-1:0]          skid_data;
  logic [DESC_W-1:0]          e0_source;
  logic [TAG_W-1:0]           alloc_tag;
  logic [KEY_W-1:0]           e0_key;
  logic [7:0]                 e0_cost;
  logic [KEY_W-1:0]           seed_q;
  logic                       skid_load;
  logic                       skid_clk;
  logic                       e0_clk;
  logic                       e1_clk;
  logic [KEY_W-1:0]           e1_key_n;
  logic [7:0]                 e1_cost_n;
  logic [TAG_W-1:0]           e1_tag_n;

  logic [TAG_CNT-1:0]         tag_free;
  logic                       tag_returned;
  logic [TAG_CNT-1:0]         tag_avail;
  logic [TAG_CNT-1:0]         tag_less;
  logic                       tag_room;

  assign accept = desc_valid & desc_ready;

  // --------------------------------------------------------------------------
  // Stage moves
  // --------------------------------------------------------------------------
  // The op in E1 offers to its partition and waits there until granted, so
  // the lane issues in order. E0 is loaded only while E1 takes its op,
  // so the op in E0 stays put during a wait. A descriptor accepted while E1
  // waits goes to the skid register.
  assign e1_move = ~e1_valid | grant;
  assign e0_load = e1_move & (skid_valid | accept);

  assign skid_valid_next = e1_move ? (skid_valid & accept) : (skid_valid | accept);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      accepted   <= 1'b0;
      skid_valid <= 1'b0;
      e0_valid   <= 1'b0;
      e1_valid   <= 1'b0;
    end else begin
      accepted   <= accept;
      skid_valid <= skid_valid_next;
      if (e1_move) begin
        e0_valid <= skid_valid | accept;
        e1_valid <= e0_valid;
      end
    end
  end

  assign idle = ~skid_valid & ~e0_valid & ~e1_valid;

  // --------------------------------------------------------------------------
  // Tag credits and ready
  // --------------------------------------------------------------------------
  // Each accepted op holds a reorder tag from acceptance until its result
  // has left, and released tags come back through a register. descN_ready
  // is high only while the skid register will be empty, so a descriptor
  // taken while E1 waits always has room.
  always_comb begin
    tag_avail = tag_free + TAG_CNT'(tag_returned) - TAG_CNT'(accepted);
    tag_less  = tag_avail - TAG_CNT'(1);
  end

  assign tag_room = accept ? (tag_less != '0) : (tag_avail != '0);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      desc_ready   <= 1'b0;
      tag_free     <= TAG_CNT'(TAGS);
      tag_returned <= 1'b0;
      alloc_tag    <= '0;
    end else begin
      desc_ready   <= enable & ~clearing & ~pause & ~skid_valid_next & tag_room;
      tag_free     <= tag_avail;
      tag_returned <= result_released;
      if (e0_load) begin
        alloc_tag <= (alloc_tag == TAG_W'(TAGS - 1)) ? '0 : alloc_tag + TAG_W'(1);
      end
    end
  end

  // --------------------------------------------------------------------------
  // Skid and E0 input registers
  // --------------------------------------------------------------------------
  assign skid_load = accept & ~(e1_move & ~skid_valid);
  assign e0_source = skid_valid ? skid_data : desc_data;

  rse_clock_gate u_skid_gate (
    .clk       (clk),
    .enable    (skid_load),
    .scan_en   (scan_en),
    .gated_clk (skid_clk)
  );

  rse_clock_gate u_e0_gate (
    .clk       (clk),
    .enable    (e0_load),
    .scan_en   (scan_en),
    .gated_clk (e0_clk)
  );

  always_ff @(posedge skid_clk) begin
    skid_data <= desc_data;
  end

  always_ff @(posedge e0_clk) begin
    e0_key     <= e0_source[DESC_KEY_LSB +: KEY_W];
    e0_context <= e0_source[DESC_CTX_LSB +: 16];
    e0_cost    <= e0_source[DESC_COST_LSB +: 8];
    e0_tag     <= alloc_tag;
  end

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
  // E1 hash
  // --------------------------------------------------------------------------
  // The hasher's output register is the hash half of E1 and runs on E1's
  // gated clock, so it holds the hash while the op waits.
  rse_clock_gate u_e1_gate (
    .clk       (clk),
    .enable    (e1_move),
    .scan_en   (scan_en),
    .gated_clk (e1_clk)
  );

  rse_hash #(
    .STAGES (1)
  ) u_hash (
    .clk   (e1_clk),
    .key_n (~e0_key),
    .seed  (seed_q),
    .site  (),
    .hash  (e1_hash)
  );

  // E1 holds its fields inverted, so the flops' inverting outputs drive the
  // ports without an inverter on every bit.
  always_ff @(posedge e1_clk) begin
    e1_key_n  <= ~e0_key;
    e1_cost_n <= ~e0_cost;
    e1_tag_n  <= ~e0_tag;
  end

  assign e1_key  = ~e1_key_n;
  assign e1_cost = ~e1_cost_n;
  assign e1_tag  = ~e1_tag_n;

endmodule
