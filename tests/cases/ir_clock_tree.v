// ============================================================================
// ir_clock_tree.v : engine clock network for the clock cell list
// ============================================================================

module ir_clock_tree (clk, axi_clk, enable, d, q);
  input  clk;
  input  axi_clk;
  input  enable;
  input  d;
  output q;

  wire clk_root, clk_leaf, partition_clk, queue_clk, gated_clk, axi_delayed;
  wire ingress, ingress_buffered, axi_state;
  wire [63:0] queue_data;

  // core_clk tree
  BUFx4_ASAP7_75t_R   clkbuf_0_clk       (.A(clk),      .Y(clk_root));
  BUFx4_ASAP7_75t_R   clkbuf_1_0__f_clk  (.A(clk_root), .Y(clk_leaf));
  BUFx12f_ASAP7_75t_R partition_clk_feed (.A(clk_root), .Y(partition_clk));
  BUFx2_ASAP7_75t_R   core_clk_delay     (.A(clk_leaf), .Y(queue_clk));
  ICGx1_ASAP7_75t_R   \u_datapath.gate_ingress  (.CLK(clk_leaf), .ENA(enable), .SE(1'b0), .GCLK(gated_clk));

  rse_partition u_partition0 (.clk(partition_clk));
  rse_partition u_partition1 (.clk(partition_clk));
  rse_partition u_partition2 (.clk(partition_clk));
  rse_partition u_partition3 (.clk(partition_clk));

  // registers and the queue
  DFFHQNx1_ASAP7_75t_R \u_datapath.u_ingress0_reg_3_  (.CLK(gated_clk), .D(d), .QN(ingress));
  BUFx2_ASAP7_75t_R    u_ingress_buf (.A(ingress), .Y(ingress_buffered));
  fakeregfile_128x64   u_queue0 (.rclk(queue_clk), .wclk(queue_clk), .wdata_in({63'b0, ingress_buffered}),
                                 .rdata_out(queue_data), .raddr_in(7'b0), .waddr_in(7'b0), .wmask_in(64'b0),
                                 .wen_in(1'b1), .ren_in(1'b1));

  // axi_clk
  BUFx2_ASAP7_75t_R    axi_clk_delay (.A(axi_clk), .Y(axi_delayed));
  DFFHQNx1_ASAP7_75t_R \u_axi.state_reg_0_  (.CLK(axi_delayed), .D(queue_data[0]), .QN(axi_state));

  assign q = axi_state;
endmodule
