// ============================================================================
// engine_clear.svh : insert link after a CLEAR, asserted on the engine
// ============================================================================

  // --------------------------------------------------------------------------
  // Pins
  // --------------------------------------------------------------------------
  reg [3:0] pin_reset_length = 4'd0;

  always @(posedge clk) begin
    if (rst_n) begin
      pin_reset_length <= 4'd0;
    end else if (pin_reset_length != 4'd8) begin
      pin_reset_length <= pin_reset_length + 4'd1;
    end
  end

  always @* assume(!scan_en);
  always @* if (pin_reset_length != 4'd0 && pin_reset_length != 4'd8) assume(!rst_n);

  // --------------------------------------------------------------------------
  // Partition ports
  // --------------------------------------------------------------------------
  wire [3:0]       port_rst_n      = {gold_u_partition3_rst_n, gold_u_partition2_rst_n,
                                      gold_u_partition1_rst_n, gold_u_partition0_rst_n};
  wire [3:0]       port_scan_en    = {gold_u_partition3_scan_en, gold_u_partition2_scan_en,
                                      gold_u_partition1_scan_en, gold_u_partition0_scan_en};
  wire [3:0]       port_req_valid  = {gold_u_partition3_req_valid, gold_u_partition2_req_valid,
                                      gold_u_partition1_req_valid, gold_u_partition0_req_valid};
  wire [4*196-1:0] port_req_data   = {gold_u_partition3_req_data, gold_u_partition2_req_data,
                                      gold_u_partition1_req_data, gold_u_partition0_req_data};
  wire [3:0]       port_mnt_valid  = {gold_u_partition3_mnt_valid, gold_u_partition2_mnt_valid,
                                      gold_u_partition1_mnt_valid, gold_u_partition0_mnt_valid};
  wire [3:0]       port_cfg_valid  = {gold_u_partition3_cfg_valid, gold_u_partition2_cfg_valid,
                                      gold_u_partition1_cfg_valid, gold_u_partition0_cfg_valid};
  wire [15:0]      port_cfg_addr   = {gold_u_partition3_cfg_addr, gold_u_partition2_cfg_addr,
                                      gold_u_partition1_cfg_addr, gold_u_partition0_cfg_addr};
  wire [3:0]       port_ins_ready  = {gold_u_partition3_ins_ready, gold_u_partition2_ins_ready,
                                      gold_u_partition1_ins_ready, gold_u_partition0_ins_ready};
  wire [3:0]       port_credit     = {u_partition3_req_credit, u_partition2_req_credit,
                                      u_partition1_req_credit, u_partition0_req_credit};
  wire [3:0]       port_ready      = {u_partition3_mnt_ready, u_partition2_mnt_ready,
                                      u_partition1_mnt_ready, u_partition0_mnt_ready};
  wire [3:0]       port_ins_valid  = {u_partition3_ins_valid, u_partition2_ins_valid,
                                      u_partition1_ins_valid, u_partition0_ins_valid};
  wire [3:0]       port_ins_victim = {u_partition3_ins_victim, u_partition2_ins_victim,
                                      u_partition1_ins_victim, u_partition0_ins_victim};
  wire [3:0]       port_rsp_valid  = {u_partition3_rsp_valid, u_partition2_rsp_valid,
                                      u_partition1_rsp_valid, u_partition0_rsp_valid};
  wire [4*28-1:0]  port_rsp_data   = {u_partition3_rsp_data, u_partition2_rsp_data,
                                      u_partition1_rsp_data, u_partition0_rsp_data};
  wire [3:0]       port_sent       = {gold_probe_sent3, gold_probe_sent2, gold_probe_sent1, gold_probe_sent0};

  // --------------------------------------------------------------------------
  // Rules and replies assumed, the CLEAR rule asserted
  // --------------------------------------------------------------------------
  // The port rules are proved on the engine (link_rules.svh) and the replies
  // on the partition. The victim path lemmas are given (victim_path.svh).
`define PORT_RULE(condition) assume(condition)
`define PORT_REPLY(condition) assume(condition)
`define CLEAR_RULE(condition) assert(condition)

  genvar port;
  for (port = 0; port < 4; port = port + 1) begin : g_port
    // Names of the partition miter, rst_n being the core reset here
    wire         rst_n           = port_rst_n[port];
    wire         scan_en         = port_scan_en[port];
    wire         req_valid       = port_req_valid[port];
    wire [195:0] req_data        = port_req_data[port * 196 +: 196];
    wire         mnt_valid       = port_mnt_valid[port];
    wire         cfg_valid       = port_cfg_valid[port];
    wire [3:0]   cfg_addr        = port_cfg_addr[port * 4 +: 4];
    wire         ins_ready       = port_ins_ready[port];
    wire         gold_req_credit = port_credit[port];
    wire         gold_mnt_ready  = port_ready[port];
    wire         gold_ins_valid  = port_ins_valid[port];
    wire         gold_ins_victim = port_ins_victim[port];
    wire         gold_rsp_valid  = port_rsp_valid[port];
    wire [27:0]  gold_rsp_data   = port_rsp_data[port * 28 +: 28];
    wire         send            = port_sent[port] && rst_n;

`include "partition_link.svh"
`include "ready_reply.svh"
`include "credit_reply.svh"
`include "victim_reply.svh"
`include "miss_offer.svh"
`include "clear_miss_beat.svh"
  end
