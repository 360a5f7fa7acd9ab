// ============================================================================
// ready_reply.svh : partition's mnt_ready against the handshake phase
// ============================================================================

// Proved on rse_partition under partition_link.svh, assumed on the engine
`ifndef PORT_REPLY
`define PORT_REPLY(condition) `INVARIANT(condition)
`endif

  // The partition's reset comes one cycle after rst_n, so the first cycle of
  // a reset and the one after it are left out.
  wire running = rst_n && reset_before;

  // Rises only while an op is asked for, falls only after its last beat
  always @* if (settled && running && gold_mnt_ready && !ready_before) `PORT_REPLY(phase == ASKED);
  always @* if (settled && running && ready_before && !gold_mnt_ready) `PORT_REPLY(phase == CLOSING);
