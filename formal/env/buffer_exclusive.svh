// ============================================================================
// buffer_exclusive.svh : exclusive ops in P0 meet an empty buffer
// ============================================================================

  always @* if (settled && gold_probe_reset_n && gold_probe_p0_read && !gold_probe_p0_normal) `INVARIANT(gold_probe_entry_valid == 24'd0);
