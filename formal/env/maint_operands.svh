// ============================================================================
// maint_operands.svh : op registers matter from WRITE to FINISH
// ============================================================================

  (* keep *) wire operands_used = settled && gold_probe_maint_state >= 3'd4;
