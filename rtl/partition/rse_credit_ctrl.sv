// ============================================================================
// rse_credit_ctrl.sv : request credits held back by buffer room
// ============================================================================

module rse_credit_ctrl
  import rse_pkg::*;
#(
  parameter  int DEPTH   = 16,
  localparam int COUNT_W = $clog2(DEPTH + 1)
) (
  input  logic               clk,
  input  logic               reset_n,
  input  logic               scan_en,
  input  logic               clear_start,
  input  logic               clearing,

  input  logic               arrival,
  input  logic [2:0]         in_flight,
  input  logic [COUNT_W-1:0] free_count,

  output logic               req_credit
);

  // Credits still to be returned; the engine holds CREDITS minus this many,
  // counting the op now in P0 as held.
  logic [2:0] owed;
  logic [2:0] outstanding;
  logic [4:0] needed;
  logic       room;
  logic       issue;

  assign outstanding = 3'(CREDITS) - owed;
  assign needed      = {2'b00, in_flight} + {2'b00, outstanding} + 5'd1;
  assign room        = 6'(free_count) >= 6'(needed);
  assign issue       = ~clearing & ((owed != '0) | arrival) & room;

  always_ff @(posedge clk) begin
    if (!reset_n || clear_start) begin
      owed       <= 3'(CREDITS);
      req_credit <= 1'b0;
    end else begin
      owed       <= owed + {2'b00, arrival} - {2'b00, issue};
      req_credit <= issue;
    end
  end

  // The assertions start once reset_n has been low for four cycles with
  // scan_en low. The partition's reset comes through the engine's two-stage
  // synchroniser and the partition's own register, so in a simulation that
  // starts every register at random its first three cycles of reset_n, and
  // the state that they guard, are left over from before any reset. A shift
  // loads every gated bank, so the assertions stay off until the next reset.
  // The counter is for simulation only: nothing in the netlist reads it.
  logic [2:0] reset_cycles = 3'd0;

  always_ff @(posedge clk) begin
    if (scan_en) begin
      reset_cycles <= 3'd0;
    end else if (!reset_n && reset_cycles != 3'd4) begin
      reset_cycles <= reset_cycles + 3'd1;
    end
  end

  // A normal op arrives only against a credit the engine holds
  credit_held: assert property (@(posedge clk)
    reset_cycles != 3'd4 || scan_en || !reset_n || clear_start || !arrival || (owed < 3'(CREDITS)));

endmodule
