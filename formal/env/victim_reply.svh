// ============================================================================
// victim_reply.svh : partition's victim transfer against mnt_ready
// ============================================================================

// Proved on rse_partition under partition_link.svh, assumed on the engine.
// Included after partition_link.svh, whose phase and ready_before it reads.
`ifndef PORT_REPLY
`define PORT_REPLY(condition) `INVARIANT(condition)
`endif

  // --------------------------------------------------------------------------
  // Insert link beats
  // --------------------------------------------------------------------------
  // Beats are counted in threes from reset, as the pair site counts them.
  // A miss transfer starts when its first beat is taken and a victim
  // transfer when it is offered.
  reg [1:0] insert_beats = 2'd0;
  reg       insert_held = 1'b0;
  reg       insert_open = 1'b0;
  reg       insert_victim = 1'b0;

  wire insert_taken   = gold_ins_valid && ins_ready;
  wire insert_last    = insert_taken && insert_beats == 2'd2;
  wire victim_last    = insert_last && gold_ins_victim;
  wire insert_started = gold_ins_victim || insert_taken || insert_beats != 2'd0;

  always @(posedge clk) begin
    if (!rst_n) begin
      insert_beats  <= 2'd0;
      insert_held   <= 1'b0;
      insert_open   <= 1'b0;
      insert_victim <= 1'b0;
    end else begin
      insert_held   <= gold_ins_valid && !insert_last;
      insert_open   <= gold_ins_valid && !insert_last && insert_started;
      insert_victim <= gold_ins_victim;
      if (insert_last) begin
        insert_beats <= 2'd0;
      end else if (insert_taken) begin
        insert_beats <= insert_beats + 2'd1;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Victim owed
  // --------------------------------------------------------------------------
  // An exclusive op answered with status 2 owes a victim transfer
  wire [2:0] answer_kind   = gold_rsp_data[27:25];
  wire       answer_victim = gold_rsp_valid && answer_kind >= 3'd3 && answer_kind <= 3'd5
                             && gold_rsp_data[16:15] == 2'd2;

  reg victim_owed = 1'b0;
  reg victim_after = 1'b0;

  always @(posedge clk) begin
    if (!rst_n) begin
      victim_owed  <= 1'b0;
      victim_after <= 1'b0;
    end else begin
      victim_owed  <= (victim_owed || answer_victim) && !victim_last;
      victim_after <= victim_last;
    end
  end

  // --------------------------------------------------------------------------
  // Rules
  // --------------------------------------------------------------------------
  // The partition's reset comes one cycle after rst_n, so its outputs are
  // still those of its reset in the cycle that rst_n rises, and the rules
  // hold whenever rst_n is high.

  // A miss offer can be withdrawn before its first beat is taken. A started
  // transfer holds ins_valid until its third beat, and ins_victim holds
  // while ins_valid does.
  always @* if (settled && rst_n && insert_open) `PORT_REPLY(gold_ins_valid);
  always @* if (settled && rst_n && insert_held && gold_ins_valid) `PORT_REPLY(gold_ins_victim == insert_victim);

  // An op is answered with status 2 only after its last beat and while
  // mnt_ready is high, and a victim is sent only while owed
  always @* if (settled && rst_n && answer_victim) `PORT_REPLY(phase == CLOSING && gold_mnt_ready);
  always @* if (settled && rst_n && gold_ins_valid && gold_ins_victim) `PORT_REPLY(victim_owed);

  // mnt_ready falls only once the victim has gone, and not in the cycle
  // after its third beat, since the pair site and the insert queue take two
  // cycles to pass that beat on
  always @* if (settled && rst_n && ready_before && !gold_mnt_ready) `PORT_REPLY(!victim_owed && !victim_after);
