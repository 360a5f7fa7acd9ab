// ============================================================================
// buffer_room.svh : credit count and buffer room lemmas
// ============================================================================

  wire [4:0] entries_held = $countones(gold_probe_entry_valid);
  wire [3:0] credit_sum   = gold_probe_owed + gold_req_credit + credit_in + credits + send_q + gold_probe_p0_normal;
  wire [4:0] writes_due   = gold_probe_in_flight + (3'd5 - gold_probe_owed);

  // Credits and normal ops held at both ends
  always @* if (gold_probe_reset_n) assert(credit_sum == 4'd5);
  always @* if (gold_probe_reset_n) assert(gold_probe_owed <= 3'd5);

  // Guard of the credit control
  always @* if (gold_probe_reset_n) assert(gold_probe_free_count >= writes_due);

  // Hits travel with their normal ops
  always @* if (gold_probe_p2_normal) assert(gold_probe_p2_valid && gold_probe_p2_kind <= 3'd2);
  always @* if (gold_probe_p3_hit) assert(gold_probe_stage_normal[2]);
  always @* if (gold_probe_p4_hit) assert(gold_probe_stage_normal[3]);
  always @* if (gold_probe_p5_hit) assert(gold_probe_stage_normal[4]);
  always @* if (gold_probe_l_hit) assert(gold_probe_stage_normal[5]);

  // Entries, with entry 0 in the top bits of the way and row vectors
  always @* assert((gold_probe_entry_drained & ~gold_probe_entry_valid) == 24'd0);
  always @* assert(entries_held <= 5'd19);
  always @* assert(gold_probe_entry_valid[23:20] == 4'd0);

  genvar first, second;
  for (first = 0; first < 24; first = first + 1) begin : g_first
    for (second = first + 1; second < 24; second = second + 1) begin : g_second
      wire same = gold_probe_entry_way[(23 - first) * 2 +: 2] == gold_probe_entry_way[(23 - second) * 2 +: 2]
               && gold_probe_entry_row[(23 - first) * 8 +: 8] == gold_probe_entry_row[(23 - second) * 8 +: 8];
      always @* assert(!(gold_probe_entry_valid[first] && gold_probe_entry_valid[second] && same));
    end
  end
