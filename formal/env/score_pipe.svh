// ============================================================================
// score_pipe.svh : ops enter the score pipe once reset has ended
// ============================================================================

  always @* if (!compare) assume(!p2_normal);
