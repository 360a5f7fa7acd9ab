// ============================================================================
// buffer_unique.svh : forwarding buffer entries hold distinct rows
// ============================================================================

  // Scan shift loads every entry register, so the proof on the buffer alone
  // takes scan_en low, as the port rules do for the partition.
  always @* assume(!scan_en);

  // Drained entries are held
  always @* `INVARIANT((gold_probe_entry_drained & ~gold_probe_entry_valid) == 24'd0);

  // No two held entries share a way and row, with entry 0 in the top bits of
  // the way and row vectors
  genvar first, second;
  for (first = 0; first < 24; first = first + 1) begin : g_first
    for (second = first + 1; second < 24; second = second + 1) begin : g_second
      wire same = gold_probe_entry_way[(23 - first) * 2 +: 2] == gold_probe_entry_way[(23 - second) * 2 +: 2]
               && gold_probe_entry_row[(23 - first) * 8 +: 8] == gold_probe_entry_row[(23 - second) * 8 +: 8];
      always @* `INVARIANT(!(gold_probe_entry_valid[first] && gold_probe_entry_valid[second] && same));
    end
  end
