// ============================================================================
// maint_ready.svh : insert and aging ops meet the sequencer in READY
// ============================================================================

  always @* if (p2_valid && (p2_kind == 3'd3 || p2_kind == 3'd5)) assume(gold_probe_state == 3'd3);
