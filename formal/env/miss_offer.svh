// ============================================================================
// miss_offer.svh : when a partition answers and offers a miss
// ============================================================================

// Proved on rse_partition under partition_link.svh, assumed on the engine.
// Included after partition_link.svh, whose request decode, credit count
// and ready_before it reads.
`ifndef PORT_REPLY
`define PORT_REPLY(condition) `INVARIANT(condition)
`endif

  // --------------------------------------------------------------------------
  // Normal responses
  // --------------------------------------------------------------------------
  reg [7:0] normal_history = 8'd0;

  always @(posedge clk) begin
    if (!rst_n) begin
      normal_history <= 8'd0;
    end else begin
      normal_history <= {normal_history[6:0], normal_op};
    end
  end

  // A normal op is answered exactly eight cycles after it was at the port
  wire answer_normal = gold_rsp_valid && gold_rsp_data[27:25] <= 3'd2;

  always @* if (settled && rst_n) `PORT_REPLY(answer_normal == normal_history[7]);

  // --------------------------------------------------------------------------
  // Miss offers
  // --------------------------------------------------------------------------
  reg offer_before  = 1'b0;
  reg offer_earlier = 1'b0;
  reg answer_before = 1'b0;
  reg ready_earlier = 1'b0;

  always @(posedge clk) begin
    if (!rst_n) begin
      offer_before  <= 1'b0;
      offer_earlier <= 1'b0;
      answer_before <= 1'b0;
      ready_earlier <= 1'b0;
    end else begin
      offer_before  <= gold_ins_valid;
      offer_earlier <= offer_before;
      answer_before <= answer_normal;
      ready_earlier <= ready_before;
    end
  end

  // A miss is offered in the cycle after its op's response, once the insert
  // link has been free for a cycle, in the cycle after mnt_ready falls, or
  // after a clear, before the link holds its five credits again. The last
  // case is a miss queued by an op that was in the pipeline at a CLEAR.
  wire offer_rise = gold_ins_valid && !gold_ins_victim && !offer_before;

  always @* if (settled && rst_n && offer_rise)
    `PORT_REPLY(answer_before || offer_earlier || (ready_earlier && !ready_before) || credits != 3'd5);
