// ============================================================================
// clear_path.svh : links and insert queue ahead of a CLEAR
// ============================================================================

// Included after engine_clear.svh, whose port monitors it reads

  // --------------------------------------------------------------------------
  // Normal ops in flight on each link
  // --------------------------------------------------------------------------
  // An op at the port is outstanding from the next cycle until its response
  // has passed the link's response register, nine cycles in all.
  // The link clears its credits one cycle ahead of the port rules' count.
  wire [19:0] link_outstanding = {gold_probe_outstanding3, gold_probe_outstanding2,
                                  gold_probe_outstanding1, gold_probe_outstanding0};
  wire [3:0]  link_answered    = {gold_probe_answered3, gold_probe_answered2,
                                  gold_probe_answered1, gold_probe_answered0};
  wire [11:0] link_credits     = {gold_probe_credits3, gold_probe_credits2,
                                  gold_probe_credits1, gold_probe_credits0};
  wire [3:0]  link_credit_in   = {gold_probe_credit_in3, gold_probe_credit_in2,
                                  gold_probe_credit_in1, gold_probe_credit_in0};

  genvar flight;
  for (flight = 0; flight < 4; flight = flight + 1) begin : g_flight
    wire [7:0] history = g_port[flight].normal_history;
    reg        history_last = 1'b0;

    always @(posedge clk) begin
      history_last <= g_port[flight].rst_n && history[7];
    end

    wire [4:0] sent_count = history[0] + history[1] + history[2] + history[3] + history[4]
                            + history[5] + history[6] + history[7] + history_last;

    always @* if (settled && link_answered[flight]) `INVARIANT(history_last);
    always @* if (settled) `INVARIANT(link_outstanding[flight * 5 +: 5] == sent_count);
    always @* if (settled) `INVARIANT(link_credit_in[flight] == g_port[flight].credit_in);
    always @* if (settled) `INVARIANT(link_credits[flight * 3 +: 3] == (g_port[flight].clear_write_before ? 3'd0
                                                                       : g_port[flight].credits));
  end

  // --------------------------------------------------------------------------
  // Miss grants
  // --------------------------------------------------------------------------
  // One site at a time owns the miss transfer, from its grant until the
  // third beat has reached the site bus, and miss_busy is high for exactly
  // that time
  wire [1:0] miss_owner = {gold_probe_site1_granted || gold_probe_miss_grant[1]
                           || (gold_probe_site1_open && !gold_probe_site1_victim)
                           || (gold_probe_site_valid[1] && !gold_probe_site_victim[1]),
                           gold_probe_site0_granted || gold_probe_miss_grant[0]
                           || (gold_probe_site0_open && !gold_probe_site0_victim)
                           || (gold_probe_site_valid[0] && !gold_probe_site_victim[0])};

  always @* if (settled) `INVARIANT(miss_owner != 2'b11);
  always @* if (settled) `INVARIANT(gold_probe_miss_busy == (miss_owner != 2'b00));
