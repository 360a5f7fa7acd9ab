// ============================================================================
// victim_path.svh : victim beats from partition port to insert engine
// ============================================================================

// Included after engine_victim.svh, whose port monitors it reads

  // --------------------------------------------------------------------------
  // Insert engine
  // --------------------------------------------------------------------------
  localparam [2:0] ENGINE_GRANT = 3'd3, ENGINE_END = 3'd6;

  wire [2:0] engine_state = gold_probe_ie_state;
  wire [1:0] engine_part  = gold_probe_op_part;

  always @* if (settled) `INVARIANT((port_mnt_valid & ~(4'd1 << engine_part)) == 4'd0);

  // --------------------------------------------------------------------------
  // Pair sites and queue beat registers
  // --------------------------------------------------------------------------
  // Site W (0) serves partitions 0 and 2, site E (1) partitions 1 and 3
  wire [1:0] site_open        = {gold_probe_site1_open, gold_probe_site0_open};
  wire [1:0] site_open_part   = {gold_probe_site1_part, gold_probe_site0_part};
  wire [1:0] site_open_victim = {gold_probe_site1_victim, gold_probe_site0_victim};
  wire [3:0] site_count       = {gold_probe_site1_count, gold_probe_site0_count};

  genvar site;
  for (site = 0; site < 2; site = site + 1) begin : g_site_path
    wire [1:0] sent_count  = site_count[site * 2 +: 2];
    wire [1:0] queue_count = gold_probe_queue_count[site * 2 +: 2];
    wire       site_beat   = gold_probe_site_valid[site];
    wire       queue_beat  = gold_probe_queue_valid[site];

    // The queue counts a beat one cycle after the site
    wire [1:0] count_before = sent_count == 2'd0 ? 2'd2 : sent_count - 2'd1;

    always @* if (settled) `INVARIANT(sent_count != 2'd3 && queue_count != 2'd3);
    always @* if (settled) `INVARIANT(queue_count == (site_beat ? count_before : sent_count));

    // Victim beats come only from the site of the partition under the op.
    // The beat's partition field is read only by an RTL assertion, which
    // elaboration drops, so the site stands in for it.
    always @* if (settled && site_beat && gold_probe_site_victim[site]) `INVARIANT(engine_part[0] == site);
    always @* if (settled && queue_beat && gold_probe_queue_victim[site]) `INVARIANT(engine_part[0] == site);
  end

  // --------------------------------------------------------------------------
  // Each port against its site
  // --------------------------------------------------------------------------
  genvar path;
  for (path = 0; path < 4; path = path + 1) begin : g_path
    localparam SITE = path % 2;
    localparam HALF = path / 2;

    // A miss is started once its first beat is taken, a victim once opened
    wire serving = site_open[SITE] && site_open_part[SITE] == HALF;
    wire started = serving && (site_open_victim[SITE] || site_count[SITE * 2 +: 2] != 2'd0);

    always @* if (settled) `INVARIANT(port_ins_ready[path] == serving);
    always @* if (settled) `INVARIANT(g_port[path].insert_beats == (serving ? site_count[SITE * 2 +: 2] : 2'd0));
    always @* if (settled && started) `INVARIANT(g_port[path].insert_open && g_port[path].insert_victim == site_open_victim[SITE]);
    always @* if (settled && serving && site_open_victim[SITE]) `INVARIANT(g_port[path].victim_owed);

    // The third victim beat sits in the site register one cycle later
    always @* if (settled && g_port[path].victim_after) `INVARIANT(gold_probe_site_valid[SITE] && gold_probe_site_victim[SITE]
                                                                 && g_site_path[SITE].queue_count == 2'd2);

    // Only the partition under the op leaves OPEN, and an owed victim holds
    // it in CLOSING with mnt_ready high
    always @* if (settled && g_port[path].phase != 2'd0) `INVARIANT(engine_part == path && engine_state >= ENGINE_GRANT);
    always @* if (settled && g_port[path].victim_owed) `INVARIANT(g_port[path].phase == 2'd3 && g_port[path].ready_before);
  end

  // --------------------------------------------------------------------------
  // Chain end
  // --------------------------------------------------------------------------
  wire [3:0] owed_ports  = {g_port[3].victim_owed, g_port[2].victim_owed,
                            g_port[1].victim_owed, g_port[0].victim_owed};
  wire [3:0] after_ports = {g_port[3].victim_after, g_port[2].victim_after,
                            g_port[1].victim_after, g_port[0].victim_after};
  wire       end_wait = engine_state == ENGINE_END && gold_probe_victim_expected && !gold_probe_victim_done;
  wire       end_beat = gold_probe_queue_valid[engine_part[0]] && gold_probe_queue_victim[engine_part[0]]
                        && gold_probe_queue_index[engine_part[0] * 2 +: 2] == 2'd2;

  always @* if (settled && end_wait) `INVARIANT(gold_probe_mnt_ready_q[engine_part]);
  always @* if (settled && end_wait) `INVARIANT(owed_ports[engine_part] || after_ports[engine_part] || end_beat);
