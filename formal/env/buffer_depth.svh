// ============================================================================
// buffer_depth.svh : forwarding buffer entry 20 is never filled
// ============================================================================

  always @* if (compare) assert(!gold_probe_entry_valid[20]);
