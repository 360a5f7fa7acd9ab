// ============================================================================
// miss_unit.svh : no further reset after the start sequence
// ============================================================================

  always @* if (compare) assume(reset_n && !scan_en);
