// ============================================================================
// rse_seed_copy.sv : hasher seed copy, loaded from the word bus
// ============================================================================

module rse_seed_copy
  import rse_pkg::*;
(
  input  logic               clk,
  input  logic               rst_n,
  input  logic               pin_rst_n,
  input  logic               scan_en,

  input  logic               word_valid,
  input  logic [3:0]         word_addr,
  input  logic [15:0]        word_data,

  input  logic               hashing,
  output logic [KEY_W-1:0]   seed
);

  localparam int WORDS = KEY_W / 16;

  logic        loading;
  logic [15:0] word_source;

  // Seed words are addresses 0 to 7 of the word bus
  assign loading = word_valid & (word_addr < 4'(WORDS));

  // The reset loads zeros through the gated clocks, which saves a reset gate
  // on every bit of the copy.
  assign word_source = word_data & {16{rst_n}};

  // Each word is held inverted, so the flops' inverting outputs drive the
  // hasher without an inverter on every bit.
  for (genvar k = 0; k < WORDS; k++) begin : g_word
    logic        word_load;
    logic        word_clk;
    logic [15:0] word_n;

    assign word_load = ~rst_n | (word_valid & (word_addr == 4'(k)));

    rse_clock_gate u_word_gate (
      .clk       (clk),
      .enable    (word_load),
      .scan_en   (scan_en),
      .gated_clk (word_clk)
    );

    always_ff @(posedge word_clk) begin
      word_n <= ~word_source;
    end

    assign seed[16 * k +: 16] = ~word_n;
  end

  // --------------------------------------------------------------------------
  // Load rule
  // --------------------------------------------------------------------------
  // The rule is checked once the core reset has been low for four cycles
  // with scan_en low. A shift loads every gated bank, so it stays off
  // until the next reset. The counter is for simulation only: nothing in
  // the netlist reads it.
  logic [2:0] reset_cycles = 3'd0;

  always_ff @(posedge clk) begin
    if (scan_en) begin
      reset_cycles <= 3'd0;
    end else if (!rst_n && reset_cycles != 3'd4) begin
      reset_cycles <= reset_cycles + 3'd1;
    end
  end

  no_hash_while_loading : assert property (
    @(posedge clk) disable iff (!rst_n || !pin_rst_n || scan_en || reset_cycles != 3'd4)
    !(loading && hashing)
  );

endmodule
