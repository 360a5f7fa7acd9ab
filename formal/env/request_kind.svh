// ============================================================================
// request_kind.svh : exclusive kinds without req_valid only at reset
// ============================================================================

  // --------------------------------------------------------------------------
  // Reset history
  // --------------------------------------------------------------------------
  reg [3:0] reset_length = 4'd0;
  reg       reset_before = 1'b0;
  reg       reset_before2 = 1'b0;

  always @(posedge clk) begin
    reset_before  <= rst_n;
    reset_before2 <= reset_before;
    if (rst_n) begin
      reset_length <= 4'd0;
    end else if (reset_length != 4'd8) begin
      reset_length <= reset_length + 4'd1;
    end
  end

  // The core reset lasts at least eight cycles
  always @* if (reset_length != 4'd0 && reset_length != 4'd8) assume(!rst_n);

  // The link loads a beat during the first reset cycle, and holds power-up
  // data in cycle 0
  wire first_reset = !reset_before && (reset_before2 || cycle == 5'd1);
  wire stray_kind  = !req_valid && req_data[194:192] >= 3'd3;

  always @* if (stray_kind) assume(cycle == 5'd0 || first_reset);
  always @* if (!reset_before && cycle != 5'd0) assume(!req_valid);

  // --------------------------------------------------------------------------
  // Stage 6 holds an exclusive kind without its valid only in reset
  // --------------------------------------------------------------------------
  wire stray_stage6 = gold_probe_carry_kind[11:9] == 3'd3 && !gold_probe_carry_valid[3];

  always @* if (settled && gold_probe_reset_n) `INVARIANT(!stray_stage6);
