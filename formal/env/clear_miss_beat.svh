// ============================================================================
// clear_miss_beat.svh : no miss beat taken after a CLEAR write
// ============================================================================

// Included after partition_link.svh, whose clear_write_before it reads. The
// engine's own proof defines CLEAR_RULE as an assertion.
`ifndef CLEAR_RULE
`define CLEAR_RULE(condition) assume(condition)
`endif

  // The partition obeys a CLEAR in the cycle after the write. The engine
  // writes it only after the datapath and the insert engine have been idle
  // for four cycles, so no pair site has opened a miss of this partition.
  always @* if (clear_write_before && gold_ins_valid && !gold_ins_victim) `CLEAR_RULE(!ins_ready);
