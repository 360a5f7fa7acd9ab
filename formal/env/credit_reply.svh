// ============================================================================
// credit_reply.svh : partition returns no more credits than it owes
// ============================================================================

// Proved on rse_partition under partition_link.svh, assumed on the engine
`ifndef PORT_REPLY
`define PORT_REPLY(condition) `INVARIANT(condition)
`endif

  // Credits held by the link, arriving, on their way back and spent on the
  // op now at the port
  wire [3:0] credits_seen = credits + credit_in + gold_req_credit + send_q;

  always @* if (settled) `PORT_REPLY(credits_seen <= 4'd5);
