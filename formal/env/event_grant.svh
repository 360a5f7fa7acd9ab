// ============================================================================
// event_grant.svh : links grant only the event they are offered
// ============================================================================

  always @* assume((grant[0] & ~gold_offer_valid[0]) == 2'b00);
  always @* assume((grant[1] & ~gold_offer_valid[1]) == 2'b00);
