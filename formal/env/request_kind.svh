// ============================================================================
// request_kind.svh : exclusive kinds without req_valid only at reset
// ============================================================================

// The engine's own proof defines KIND_RULE as an assertion
`ifndef KIND_RULE
`define KIND_RULE(condition) assume(condition)
`endif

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

  // The core reset is low in the first eight cycles and lasts at least eight
  // cycles each time
  always @* if (!compare) `KIND_RULE(!rst_n);
  always @* if (reset_length != 4'd0 && reset_length != 4'd8) `KIND_RULE(!rst_n);

  // --------------------------------------------------------------------------
  // Kinds at the port
  // --------------------------------------------------------------------------
  // The link loads a beat during the first reset cycle, and holds power-up
  // data in cycle 0
  wire first_reset = !reset_before && (reset_before2 || cycle == 5'd1);
  wire stray_kind  = !req_valid && req_data[194:192] >= 3'd3;

  always @* if (stray_kind) `KIND_RULE(cycle == 5'd0 || first_reset);
  always @* if (!reset_before && cycle != 5'd0) `KIND_RULE(!req_valid);
