// ============================================================================
// rse_partition_link.sv : partition arbiter, credits and port registers
// ============================================================================

module rse_partition_link
  import rse_pkg::*;
#(
  parameter int OP_W = REQ_W - TICK_W
) (
  input  logic                          clk,
  input  logic                          rst_n,

  input  logic [LANES:0]                offer_valid,
  input  logic [LANES:0][OP_W-1:0]      offer_data,
  output logic [LANES:0]                grant,

  input  logic [TICK_W-1:0]             tick_in,
  input  logic                          hold,
  input  logic                          clear_start,
  input  logic                          beat_valid,
  input  logic [REQ_W-1:0]              beat_data,

  output logic                          req_valid,
  output logic [REQ_W-1:0]              req_data,
  input  logic                          req_credit,
  input  logic                          rsp_valid,
  input  logic [RSP_W-1:0]              rsp_data,

  output logic                          rsp_valid_q,
  output logic [RSP_W-1:0]              rsp_data_q,
  output logic                          idle
);

  localparam int EVENT    = LANES;
  localparam int CREDIT_W = $clog2(CREDITS + 2);

  logic [TICK_W-1:0]    tick;
  logic                 tick_changed;
  logic                 tick_changed_d;
  logic                 bubble;
  logic [1:0]           last;
  logic [3:0]           event_wait;
  logic [CREDIT_W-1:0]  credits;
  logic                 credit_in;
  logic [4:0]           outstanding;

  logic                 can_send;
  logic                 event_first;
  logic [LANES-1:0]     lane_offer;
  logic [LANES-1:0]     lane_pick;
  logic                 sent;
  logic                 sent_q;
  logic                 answered;
  logic [OP_W-1:0]      op;

  // --------------------------------------------------------------------------
  // Tick register and bubble
  // --------------------------------------------------------------------------
  // Each link keeps its own copy beside its arbiter, so the bubble does not
  // cross the die ahead of the grant and the room signal. When the tick
  // changes, no normal op is granted in that cycle or the next, so ops one
  // and two cycles apart inside a partition always carry the same tick.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tick           <= '0;
      tick_changed   <= 1'b0;
      tick_changed_d <= 1'b0;
    end else begin
      tick           <= tick_in;
      tick_changed   <= (tick_in != tick);
      tick_changed_d <= tick_changed;
    end
  end

  assign bubble = tick_changed | tick_changed_d;

  // --------------------------------------------------------------------------
  // Arbitration
  // --------------------------------------------------------------------------
  // A credit arriving this cycle may be spent at once, which takes one cycle
  // out of the credit loop.
  assign can_send = ((credits != '0) | credit_in) & ~hold & ~bubble;

  // The event lane goes first after 15 waiting cycles, or when no
  // descriptor lane offers.
  assign event_first = offer_valid[EVENT] & ((event_wait == 4'd15) | ~(|lane_offer));

  assign lane_offer = offer_valid[LANES-1:0];

  always_comb begin
    logic [1:0] lane;

    lane_pick = '0;
    for (int k = 1; k <= LANES; k++) begin
      lane = last + 2'(k);
      if (lane_offer[lane] && lane_pick == '0) begin
        lane_pick[lane] = 1'b1;
      end
    end
  end

  assign grant[LANES-1:0] = lane_pick & {LANES{can_send & ~event_first}};
  assign grant[EVENT]     = can_send & event_first;
  assign sent             = |grant;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      last       <= '0;
      event_wait <= '0;
    end else begin
      for (int l = 0; l < LANES; l++) begin
        if (grant[l]) begin
          last <= 2'(l);
        end
      end
      if (grant[EVENT] || !offer_valid[EVENT]) begin
        event_wait <= '0;
      end else if (event_wait != 4'd15) begin
        event_wait <= event_wait + 4'd1;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Request register (partition port)
  // --------------------------------------------------------------------------
  // The data multiplexer follows the pick alone, so the credit and hold
  // terms reach only the valid bit.
  always_comb begin
    op = '0;
    for (int l = 0; l < LANES; l++) begin
      op = op | ({OP_W{lane_pick[l]}} & offer_data[l]);
    end
    if (event_first) begin
      op = offer_data[EVENT];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      req_valid <= 1'b0;
    end else begin
      req_valid <= sent | beat_valid;
    end
  end

  // Maintenance beats only come while hold blocks every grant
  always_ff @(posedge clk) begin
    if (beat_valid) begin
      req_data <= beat_data;
    end else begin
      req_data <= {op[OP_W-1:REQ_TICK_LSB], tick, op[REQ_TICK_LSB-1:0]};
    end
  end

  // --------------------------------------------------------------------------
  // Credits and outstanding responses
  // --------------------------------------------------------------------------
  assign answered = rsp_valid_q & (rsp_data_q[RSP_KIND_LSB +: 3] <= OP_VIOL);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credit_in   <= 1'b0;
      credits     <= '0;
      sent_q      <= 1'b0;
      outstanding <= '0;
    end else begin
      credit_in <= req_credit;
      if (clear_start) begin
        credits <= '0;
      end else if (credit_in && !sent) begin
        credits <= credits + 1'b1;
      end else if (!credit_in && sent) begin
        credits <= credits - 1'b1;
      end
      sent_q      <= sent;
      outstanding <= outstanding + 5'(sent_q) - 5'(answered);
    end
  end

  // An op sent last cycle is not yet in the outstanding count but holds
  // the request register.
  assign idle = ~req_valid & (credits == CREDIT_W'(CREDITS)) & (outstanding == '0);

  // --------------------------------------------------------------------------
  // Response register (E13)
  // --------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rsp_valid_q <= 1'b0;
    end else begin
      rsp_valid_q <= rsp_valid;
    end
  end

  always_ff @(posedge clk) begin
    rsp_data_q <= rsp_data;
  end

endmodule
