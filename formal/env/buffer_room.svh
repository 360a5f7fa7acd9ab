// ============================================================================
// buffer_room.svh : forwarding buffer room lemmas
// ============================================================================

  wire [4:0] entries_held    = $countones(gold_probe_entry_valid);
  wire [4:0] entries_drained = $countones(gold_probe_entry_drained);
  wire [4:0] writes_due      = gold_probe_in_flight + (3'd5 - gold_probe_owed);

  // --------------------------------------------------------------------------
  // Hits travel with their normal ops
  // --------------------------------------------------------------------------
  always @* assert(gold_probe_p2_normal == (gold_probe_p2_valid && gold_probe_p2_kind <= 3'd2));
  always @* if (gold_probe_p3_hit) assert(gold_probe_stage_normal[2]);
  always @* if (gold_probe_p4_hit) assert(gold_probe_stage_normal[3]);
  always @* if (gold_probe_p5_hit) assert(gold_probe_stage_normal[4]);
  always @* if (gold_probe_l_hit) assert(gold_probe_stage_normal[5]);

  // --------------------------------------------------------------------------
  // Guard of the credit control
  // --------------------------------------------------------------------------
  always @* if (gold_probe_reset_n) assert(gold_probe_free_count >= writes_due);

  // --------------------------------------------------------------------------
  // New entries due against drains due
  // --------------------------------------------------------------------------
  // The normal op in stage k can add one entry at the end of cycle 6 - k. A
  // drained entry leaves at the next edge, and every cycle in which P0 holds
  // no normal op starts the drain of a held entry while any is undrained. P0
  // can be busy in the next four cycles only as far as the op at the port
  // and the link's credits allow.
  wire       credit_now  = credits != 3'd0 || credit_in;
  wire       credit_next = credit_now ? credits + credit_in + gold_req_credit >= 3'd2 : gold_req_credit;
  wire [2:0] idle_1      = !gold_probe_p0_normal;
  wire [2:0] idle_2      = idle_1 + !send_q;
  wire [2:0] idle_3      = idle_2 + !credit_now;
  wire [2:0] idle_4      = idle_3 + !credit_next;
  wire [2:0] due_1       = gold_probe_stage_normal[5];
  wire [2:0] due_2       = due_1 + gold_probe_stage_normal[4];
  wire [2:0] due_3       = due_2 + gold_probe_stage_normal[3];
  wire [2:0] due_4       = due_3 + gold_probe_stage_normal[2];
  wire [2:0] due_5       = due_4 + gold_probe_stage_normal[1];

  always @* if (gold_probe_reset_n) assert(entries_held + due_1 <= 6'd19 + entries_drained);
  always @* if (gold_probe_reset_n) assert(entries_held + due_2 <= 6'd19 + entries_drained + idle_1);
  always @* if (gold_probe_reset_n) assert(entries_held + due_3 <= 6'd19 + entries_drained + idle_2);
  always @* if (gold_probe_reset_n) assert(entries_held + due_4 <= 6'd19 + entries_drained + idle_3);
  always @* if (gold_probe_reset_n) assert(entries_held + due_5 <= 6'd19 + entries_drained + idle_4);

  // --------------------------------------------------------------------------
  // Entries 20 to 23 stay empty
  // --------------------------------------------------------------------------
  always @* assert(entries_held <= 5'd19);
  always @* assert(gold_probe_entry_valid[23:20] == 4'd0);
