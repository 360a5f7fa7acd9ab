// ============================================================================
// flat_top.v : top with two block copies for the flat timing cases
// ============================================================================

module flat_top (clk, scan_en, data_in, spare_in, data_out);
  input  clk;
  input  scan_en;
  input  data_in;
  input  spare_in;  // read by nothing, so it has no parasitics
  output data_out;

  wire clk_root;
  wire data_in_buf;
  wire launch_qn;
  wire link;
  wire block1_q;
  wire capture_qn;

  BUFx4_ASAP7_75t_R    u_clk_root (.A(clk), .Y(clk_root));
  BUFx2_ASAP7_75t_R    u_in_buf   (.A(data_in), .Y(data_in_buf));
  DFFHQNx1_ASAP7_75t_R u_launch   (.CLK(clk_root), .D(data_in_buf), .QN(launch_qn));
  flat_block           u_block0   (.clk(clk_root), .scan_en(scan_en), .d(launch_qn), .q(link));
  flat_block           u_block1   (.clk(clk_root), .scan_en(scan_en), .d(link), .q(block1_q));
  DFFHQNx1_ASAP7_75t_R u_capture  (.CLK(clk_root), .D(block1_q), .QN(capture_qn));
  BUFx2_ASAP7_75t_R    u_out_buf  (.A(capture_qn), .Y(data_out));
  // A clock-tree load cell: its output has no net, so it has no parasitics
  BUFx2_ASAP7_75t_R    u_clk_load (.A(clk_root), .Y());
endmodule
