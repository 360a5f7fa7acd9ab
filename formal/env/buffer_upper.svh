// ============================================================================
// buffer_upper.svh : forwarding buffer entries 20 to 23 stay empty
// ============================================================================

  always @* `INVARIANT(gold_probe_entry_valid[23:20] == 4'd0);
