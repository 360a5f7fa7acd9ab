// ============================================================================
// link_grant.svh : a link grants the event lane only when offered
// ============================================================================

  always @* assert(!gold_grant[4] || offer_valid[4]);
