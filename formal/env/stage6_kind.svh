// ============================================================================
// stage6_kind.svh : stage 6 holds INSERT_A only with its valid
// ============================================================================

  wire stray_stage6 = gold_probe_carry_kind[11:9] == 3'd3 && !gold_probe_carry_valid[3];

  always @* if (settled && gold_probe_reset_n) `INVARIANT(!stray_stage6);
