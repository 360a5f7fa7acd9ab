// ============================================================================
// insert_engine.svh : no further reset or scan after the start sequence
// ============================================================================

  always @* if (compare) assume(core_rst_n && pin_rst_n && !scan_en);
