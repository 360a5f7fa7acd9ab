// ============================================================================
// maint_phase.svh : partition sequencer against the handshake phase
// ============================================================================

  // mnt_ready is high from READY to FINISH, and the sequencer is in CLEAR or
  // NORMAL while no exclusive op is open
  always @* if (settled) `INVARIANT(gold_mnt_ready == (gold_probe_maint_state >= 3'd3));
  always @* if (settled && rst_n && reset_before && phase == OPEN) `INVARIANT(gold_probe_maint_state <= 3'd1);
