// ============================================================================
// engine_kind.svh : request kind rules asserted on the engine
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
  wire [3:0]       port_rst_n     = {gold_u_partition3_rst_n, gold_u_partition2_rst_n,
                                     gold_u_partition1_rst_n, gold_u_partition0_rst_n};
  wire [3:0]       port_req_valid = {gold_u_partition3_req_valid, gold_u_partition2_req_valid,
                                     gold_u_partition1_req_valid, gold_u_partition0_req_valid};
  wire [4*196-1:0] port_req_data  = {gold_u_partition3_req_data, gold_u_partition2_req_data,
                                     gold_u_partition1_req_data, gold_u_partition0_req_data};

`define KIND_RULE(condition) assert(condition)

  genvar port;
  for (port = 0; port < 4; port = port + 1) begin : g_port
    wire         rst_n     = port_rst_n[port];
    wire         req_valid = port_req_valid[port];
    wire [195:0] req_data  = port_req_data[port * 196 +: 196];

`include "request_kind.svh"
  end
