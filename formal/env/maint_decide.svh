// ============================================================================
// maint_decide.svh : insert and aging ops reach P2 only in READY
// ============================================================================

  wire exclusive_p2 = gold_probe_p2_valid && (gold_probe_p2_kind == 3'd3 || gold_probe_p2_kind == 3'd5);

  always @* if (settled && exclusive_p2) `INVARIANT(gold_probe_maint_state == 3'd3);

  // A victim is pending or on the link only in VICTIM
  always @* if (settled && (gold_probe_victim_pending || (gold_ins_valid && gold_ins_victim))) `INVARIANT(gold_probe_maint_state == 3'd5);
