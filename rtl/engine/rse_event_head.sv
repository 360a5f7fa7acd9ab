// ============================================================================
// rse_event_head.sv : event lane head register at a pair site
// ============================================================================

module rse_event_head
  import rse_pkg::*;
#(
  parameter int WIDTH = 167
) (
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic                      scan_en,

  input  logic                      in_valid,
  input  logic                      in_part,
  input  logic [WIDTH-1:0]          in_data,

  output logic [1:0]                offer_valid,
  output logic [WIDTH-1:0]          offer_data,
  input  logic [1:0]                grant,

  output logic [1:0]                released,
  output logic                      empty
);

  // The lane's slot count lets one event into the half at a time, so one
  // register serves both partitions of the site.
  logic head_valid;
  logic head_part;
  logic gated_clk;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_valid <= 1'b0;
      head_part  <= 1'b0;
      released   <= '0;
      empty      <= 1'b1;
    end else begin
      if (in_valid) begin
        head_valid <= 1'b1;
        head_part  <= in_part;
      end else if (|grant) begin
        head_valid <= 1'b0;
      end
      released <= 2'(grant[0]) + 2'(grant[1]);
      empty    <= ~in_valid & ~head_valid;
    end
  end

  assign offer_valid = {head_valid & head_part, head_valid & ~head_part};

  rse_clock_gate u_gate (
    .clk       (clk),
    .enable    (in_valid),
    .scan_en   (scan_en),
    .gated_clk (gated_clk)
  );

  always_ff @(posedge gated_clk) begin
    offer_data <= in_data;
  end

  // --------------------------------------------------------------------------
  // Slot rule
  // --------------------------------------------------------------------------
  // The rule holds once rst_n has been low for four cycles with scan_en low.
  // rst_n comes from the engine's two-stage synchroniser, so in a simulation
  // that starts every register at one or at random it stays high for the
  // first cycles of the pin's reset, over state left from before any reset.
  // A shift loads every gated bank, so the rule stays off until the next
  // reset. The counter is for simulation only: nothing in the netlist reads
  // it.
  logic [2:0] reset_cycles = 3'd0;

  always_ff @(posedge clk) begin
    if (scan_en) begin
      reset_cycles <= 3'd0;
    end else if (!rst_n && reset_cycles != 3'd4) begin
      reset_cycles <= reset_cycles + 3'd1;
    end
  end

  one_event_per_half : assert property (
    @(posedge clk) disable iff (!rst_n || scan_en || reset_cycles != 3'd4)
    !(in_valid && head_valid && !(|grant))
  );

endmodule
