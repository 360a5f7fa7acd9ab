// ============================================================================
// beat_reset.svh : no exclusive beat in the cycle after a reset cycle
// ============================================================================

  reg reset_before = 1'b0;

  always @(posedge clk) begin
    reset_before <= core_rst_n;
  end

  always @* if (!reset_before && cycle != 5'd0) assert(gold_mnt_beat_valid == 2'd0);
