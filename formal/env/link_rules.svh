// ============================================================================
// link_rules.svh : partition port rules asserted on the engine
// ============================================================================

  // --------------------------------------------------------------------------
  // Pins
  // --------------------------------------------------------------------------
  // Functional mode, and the reset pin low for at least 8 cycles (interface
  // document, section 6.1)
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
  wire [3:0]     port_rst_n     = {gold_u_partition3_rst_n, gold_u_partition2_rst_n,
                                   gold_u_partition1_rst_n, gold_u_partition0_rst_n};
  wire [3:0]     port_scan_en   = {gold_u_partition3_scan_en, gold_u_partition2_scan_en,
                                   gold_u_partition1_scan_en, gold_u_partition0_scan_en};
  wire [3:0]     port_req_valid = {gold_u_partition3_req_valid, gold_u_partition2_req_valid,
                                   gold_u_partition1_req_valid, gold_u_partition0_req_valid};
  wire [4*196-1:0] port_req_data = {gold_u_partition3_req_data, gold_u_partition2_req_data,
                                    gold_u_partition1_req_data, gold_u_partition0_req_data};
  wire [3:0]     port_mnt_valid = {gold_u_partition3_mnt_valid, gold_u_partition2_mnt_valid,
                                   gold_u_partition1_mnt_valid, gold_u_partition0_mnt_valid};
  wire [3:0]     port_cfg_valid = {gold_u_partition3_cfg_valid, gold_u_partition2_cfg_valid,
                                   gold_u_partition1_cfg_valid, gold_u_partition0_cfg_valid};
  wire [15:0]    port_cfg_addr  = {gold_u_partition3_cfg_addr, gold_u_partition2_cfg_addr,
                                   gold_u_partition1_cfg_addr, gold_u_partition0_cfg_addr};
  wire [3:0]     port_credit    = {u_partition3_req_credit, u_partition2_req_credit,
                                   u_partition1_req_credit, u_partition0_req_credit};
  wire [3:0]     port_ready     = {u_partition3_mnt_ready, u_partition2_mnt_ready,
                                   u_partition1_mnt_ready, u_partition0_mnt_ready};
  wire [3:0]     port_sent      = {gold_probe_sent3, gold_probe_sent2, gold_probe_sent1, gold_probe_sent0};

  // --------------------------------------------------------------------------
  // Rules on each port, replies of each partition
  // --------------------------------------------------------------------------
`define PORT_RULE(condition) assert(condition)
`define PORT_REPLY(condition) assume(condition)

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
    wire         gold_req_credit = port_credit[port];
    wire         gold_mnt_ready  = port_ready[port];

    // The link can grant in the first cycle of a reset, but the request
    // register is cleared then, so that grant does not count as sent.
    wire         send            = port_sent[port] && rst_n;

`include "partition_link.svh"
`include "ready_reply.svh"
`include "credit_reply.svh"
  end
