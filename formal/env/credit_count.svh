// ============================================================================
// credit_count.svh : credits counted on both sides of the port
// ============================================================================

  // Held by the link, on the wire either way, in P0 and owed by the partition
  wire [3:0] credit_sum = gold_probe_owed + gold_req_credit + credit_in + credits + send_q + gold_probe_p0_normal;

  always @* if (settled && gold_probe_reset_n) `INVARIANT(credit_sum == 4'd5);
  always @* if (settled && gold_probe_reset_n) `INVARIANT(gold_probe_owed <= 3'd5);
