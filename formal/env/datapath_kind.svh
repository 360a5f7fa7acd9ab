// ============================================================================
// datapath_kind.svh : links send exclusive kinds only with req_valid
// ============================================================================

  reg reset_before = 1'b0;
  reg reset_before2 = 1'b0;

  always @(posedge clk) begin
    reset_before  <= rst_n;
    reset_before2 <= reset_before;
  end

  wire first_reset = !reset_before && (reset_before2 || cycle == 5'd1);

  // Beats come from a register that the core reset clears
  always @* if (!reset_before && cycle != 5'd0) assume(mnt_beat_valid == 4'd0);

  genvar p;
  for (p = 0; p < 4; p = p + 1) begin : g_link
    wire stray_kind = !gold_req_valid[p] && gold_req_data[p * 196 + 192 +: 3] >= 3'd3;
    always @* if (stray_kind) assert(cycle == 5'd0 || first_reset);
    always @* if (!reset_before && cycle != 5'd0) assert(!gold_req_valid[p]);
  end
