// ============================================================================
// flat_block.v : gated two-flop block for the flat timing cases
// ============================================================================

module flat_block (clk, scan_en, d, q);
  input  clk;
  input  scan_en;
  input  d;
  output q;

  wire clk_local;
  wire clk_gated;
  wire d_buf;
  wire first_qn;
  wire first_inv;
  wire second_qn;

  BUFx2_ASAP7_75t_R    u_clk_buf (.A(clk), .Y(clk_local));
  ICGx1_ASAP7_75t_R    u_gate    (.CLK(clk_local), .ENA(d_buf), .SE(scan_en), .GCLK(clk_gated));
  BUFx2_ASAP7_75t_R    u_in_buf  (.A(d), .Y(d_buf));
  DFFHQNx1_ASAP7_75t_R u_first   (.CLK(clk_local), .D(d_buf), .QN(first_qn));
  INVx1_ASAP7_75t_R    u_inv     (.A(first_qn), .Y(first_inv));
  DFFHQNx1_ASAP7_75t_R u_second  (.CLK(clk_gated), .D(first_inv), .QN(second_qn));
  BUFx2_ASAP7_75t_R    u_out_buf (.A(second_qn), .Y(q));
endmodule
