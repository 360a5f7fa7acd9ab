// ============================================================================
// rse_engine.sv : source reputation scoring engine top
// ============================================================================

module rse_engine
  import rse_pkg::*;
(
  input  logic                clk,
  input  logic                axi_clk,
  input  logic                rst_n,
  input  logic                axi_rst_n,

  input  logic [TICK_W-1:0]   tick_count,

  input  logic                desc0_valid,
  output logic                desc0_ready,
  input  logic [DESC_W-1:0]   desc0_data,
  input  logic                desc1_valid,
  output logic                desc1_ready,
  input  logic [DESC_W-1:0]   desc1_data,
  input  logic                desc2_valid,
  output logic                desc2_ready,
  input  logic [DESC_W-1:0]   desc2_data,
  input  logic                desc3_valid,
  output logic                desc3_ready,
  input  logic [DESC_W-1:0]   desc3_data,

  output logic                res0_valid,
  input  logic                res0_ready,
  output logic [RES_W-1:0]    res0_data,
  output logic                res1_valid,
  input  logic                res1_ready,
  output logic [RES_W-1:0]    res1_data,
  output logic                res2_valid,
  input  logic                res2_ready,
  output logic [RES_W-1:0]    res2_data,
  output logic                res3_valid,
  input  logic                res3_ready,
  output logic [RES_W-1:0]    res3_data,

  input  logic                evt_valid,
  output logic                evt_ready,
  input  logic [EVT_W-1:0]    evt_data,

  input  logic                s_axi_awvalid,
  output logic                s_axi_awready,
  input  logic [11:0]         s_axi_awaddr,
  /* verilator lint_off UNUSEDSIGNAL */
  // Protection attributes are accepted and ignored
  input  logic [2:0]          s_axi_awprot,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic                s_axi_wvalid,
  output logic                s_axi_wready,
  input  logic [31:0]         s_axi_wdata,
  input  logic [3:0]          s_axi_wstrb,
  output logic                s_axi_bvalid,
  input  logic                s_axi_bready,
  output logic [1:0]          s_axi_bresp,
  input  logic                s_axi_arvalid,
  output logic                s_axi_arready,
  input  logic [11:0]         s_axi_araddr,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [2:0]          s_axi_arprot,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic                s_axi_rvalid,
  input  logic                s_axi_rready,
  output logic [31:0]         s_axi_rdata,
  output logic [1:0]          s_axi_rresp,

  input  logic                scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  // The engine's own chains are stitched after placement
  input  logic [19:0]         scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [19:0]         scan_out
);

  // ==========================================================================
  // Reset synchronisers
  // ==========================================================================
  // The reset pins also go to the assertions, which must wait for the pin as
  // well as the synchroniser, because the synchroniser can come up released
  // and show the state from before any reset.
  logic core_rst_n;
  logic axi_rst_n_sync;

  rse_sync_reset u_core_reset (
    .clk     (clk),
    .async_n (rst_n),
    .sync_n  (core_rst_n)
  );

  rse_sync_reset u_axi_reset (
    .clk     (axi_clk),
    .async_n (axi_rst_n),
    .sync_n  (axi_rst_n_sync)
  );

  // ==========================================================================
  // Internal signals
  // ==========================================================================
  logic                               cdc_req;
  logic                               cdc_write;
  logic [11:0]                        cdc_addr;
  logic [31:0]                        cdc_wdata;
  logic                               cdc_ack;
  logic [31:0]                        cdc_rdata;
  logic                               core_busy;

  logic                               enable;
  logic                               clearing;
  logic                               clear_start;
  logic                               word_bus_valid;
  logic [3:0]                         word_bus_addr;
  logic [15:0]                        word_bus_data;
  logic                               cfg_valid;
  logic [CFG_ADDR_W-1:0]              cfg_addr;
  logic [CFG_DATA_W-1:0]              cfg_data;

  logic                               dp_idle;
  logic                               ie_idle;
  logic [LANES-1:0]                   desc_accepted;
  logic                               evt_accepted;
  logic [TICK_W-1:0]                  tick_q;
  logic                               kick_drop;

  logic [LANES-1:0]                   desc_valid;
  logic [LANES-1:0]                   desc_ready;
  logic [LANES-1:0][DESC_W-1:0]       desc_data;
  logic [LANES-1:0]                   res_valid;
  logic [LANES-1:0]                   res_ready;
  logic [LANES-1:0][RES_W-1:0]        res_data;

  logic [PARTS-1:0]                   mnt_hold;
  logic [1:0]                         site_beat_valid;
  logic [1:0][2:0]                    site_beat_code;
  logic [1:0]                         site_beat_part;
  logic [1:0][INS_W-1:0]              site_beat_data;
  logic [PARTS-1:0]                   mnt_beat_valid;
  logic [PARTS-1:0][REQ_W-1:0]        mnt_beat_data;
  logic [1:0]                         site_valid;
  logic [1:0]                         site_victim;
  logic [1:0]                         site_part;
  logic [1:0][INS_W-1:0]              site_data;
  logic [1:0]                         miss_request;
  logic [1:0]                         miss_grant;
  logic [PARTS-1:0]                   rsp_valid_q;
  logic [PARTS-1:0][RSP_W-1:0]        rsp_data_q;

  logic [PARTS-1:0]                   req_valid;
  logic [PARTS-1:0][REQ_W-1:0]        req_data;
  logic [PARTS-1:0]                   req_credit;
  logic [PARTS-1:0]                   mnt_valid;
  logic [PARTS-1:0]                   mnt_ready;
  logic [PARTS-1:0]                   rsp_valid;
  logic [PARTS-1:0][RSP_W-1:0]        rsp_data;
  logic [PARTS-1:0]                   ins_valid;
  logic [PARTS-1:0]                   ins_ready;
  logic [PARTS-1:0]                   ins_victim;
  logic [PARTS-1:0][INS_W-1:0]        ins_data;

  // ==========================================================================
  // Lane ports
  // ==========================================================================
  assign desc_valid = {desc3_valid, desc2_valid, desc1_valid, desc0_valid};
  assign desc_data  = {desc3_data, desc2_data, desc1_data, desc0_data};
  assign res_ready  = {res3_ready, res2_ready, res1_ready, res0_ready};

  assign desc0_ready = desc_ready[0];
  assign desc1_ready = desc_ready[1];
  assign desc2_ready = desc_ready[2];
  assign desc3_ready = desc_ready[3];

  assign res0_valid = res_valid[0];
  assign res1_valid = res_valid[1];
  assign res2_valid = res_valid[2];
  assign res3_valid = res_valid[3];
  assign res0_data  = res_data[0];
  assign res1_data  = res_data[1];
  assign res2_data  = res_data[2];
  assign res3_data  = res_data[3];

  // ==========================================================================
  // AXI4-Lite slave and configuration
  // ==========================================================================
  rse_axi_slave u_axi_slave (
    .axi_clk        (axi_clk),
    .axi_rst_n_sync (axi_rst_n_sync),
    .pin_rst_n      (axi_rst_n),
    .scan_en        (scan_en),
    .s_axi_awvalid  (s_axi_awvalid),
    .s_axi_awready  (s_axi_awready),
    .s_axi_awaddr   (s_axi_awaddr),
    .s_axi_wvalid   (s_axi_wvalid),
    .s_axi_wready   (s_axi_wready),
    .s_axi_wdata    (s_axi_wdata),
    .s_axi_wstrb    (s_axi_wstrb),
    .s_axi_bvalid   (s_axi_bvalid),
    .s_axi_bready   (s_axi_bready),
    .s_axi_bresp    (s_axi_bresp),
    .s_axi_arvalid  (s_axi_arvalid),
    .s_axi_arready  (s_axi_arready),
    .s_axi_araddr   (s_axi_araddr),
    .s_axi_rvalid   (s_axi_rvalid),
    .s_axi_rready   (s_axi_rready),
    .s_axi_rdata    (s_axi_rdata),
    .s_axi_rresp    (s_axi_rresp),
    .cdc_req        (cdc_req),
    .cdc_write      (cdc_write),
    .cdc_addr       (cdc_addr),
    .cdc_wdata      (cdc_wdata),
    .cdc_ack        (cdc_ack),
    .cdc_rdata      (cdc_rdata),
    .core_busy      (core_busy)
  );

  rse_config u_config (
    .clk           (clk),
    .core_rst_n    (core_rst_n),
    .pin_rst_n     (rst_n),
    .scan_en       (scan_en),
    .cdc_req       (cdc_req),
    .cdc_write     (cdc_write),
    .cdc_addr      (cdc_addr),
    .cdc_wdata     (cdc_wdata),
    .cdc_ack       (cdc_ack),
    .cdc_rdata     (cdc_rdata),
    .core_busy     (core_busy),
    .enable        (enable),
    .clearing      (clearing),
    .clear_start    (clear_start),
    .word_bus_valid (word_bus_valid),
    .word_bus_addr  (word_bus_addr),
    .word_bus_data  (word_bus_data),
    .cfg_valid     (cfg_valid),
    .cfg_addr      (cfg_addr),
    .cfg_data      (cfg_data),
    .dp_idle       (dp_idle),
    .ie_idle       (ie_idle),
    .desc_accepted (desc_accepted),
    .evt_accepted  (evt_accepted),
    .rsp_valid_q   (rsp_valid_q),
    .rsp_data_q    (rsp_data_q),
    .tick_q        (tick_q),
    .kick_drop     (kick_drop)
  );

  // ==========================================================================
  // Datapath
  // ==========================================================================
  rse_datapath u_datapath (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .pin_rst_n      (rst_n),
    .scan_en        (scan_en),
    .enable         (enable),
    .clearing       (clearing),
    .clear_start    (clear_start),
    .word_bus_valid (word_bus_valid),
    .word_bus_addr  (word_bus_addr),
    .word_bus_data  (word_bus_data),
    .tick_count     (tick_count),
    .tick_q         (tick_q),
    .desc_valid     (desc_valid),
    .desc_ready     (desc_ready),
    .desc_data      (desc_data),
    .res_valid      (res_valid),
    .res_ready      (res_ready),
    .res_data       (res_data),
    .evt_valid      (evt_valid),
    .evt_ready      (evt_ready),
    .evt_data       (evt_data),
    .desc_accepted  (desc_accepted),
    .evt_accepted   (evt_accepted),
    .dp_idle        (dp_idle),
    .mnt_hold       (mnt_hold),
    .mnt_beat_valid (mnt_beat_valid),
    .mnt_beat_data  (mnt_beat_data),
    .rsp_valid_q    (rsp_valid_q),
    .rsp_data_q     (rsp_data_q),
    .req_valid      (req_valid),
    .req_data       (req_data),
    .req_credit     (req_credit),
    .rsp_valid      (rsp_valid),
    .rsp_data       (rsp_data)
  );

  // ==========================================================================
  // Insert and aging engine
  // ==========================================================================
  rse_insert_engine u_insert_engine (
    .clk            (clk),
    .core_rst_n     (core_rst_n),
    .pin_rst_n      (rst_n),
    .scan_en        (scan_en),
    .clearing       (clearing),
    .clear_start    (clear_start),
    .word_bus_valid (word_bus_valid),
    .word_bus_addr  (word_bus_addr),
    .word_bus_data  (word_bus_data),
    .tick_q         (tick_q),
    .rsp_valid_q    (rsp_valid_q),
    .rsp_data_q     (rsp_data_q),
    .site_valid     (site_valid),
    .site_victim    (site_victim),
    .site_part      (site_part),
    .site_data      (site_data),
    .miss_request   (miss_request),
    .miss_grant     (miss_grant),
    .mnt_valid      (mnt_valid),
    .mnt_ready      (mnt_ready),
    .mnt_hold       (mnt_hold),
    .mnt_beat_valid (site_beat_valid),
    .mnt_beat_code  (site_beat_code),
    .mnt_beat_part  (site_beat_part),
    .mnt_beat_data  (site_beat_data),
    .kick_drop      (kick_drop),
    .ie_idle        (ie_idle)
  );

  // ==========================================================================
  // Pair sites
  // ==========================================================================
  // Site W serves partitions 0 and 2, and site E partitions 1 and 3. Each
  // assembles the exclusive request beats of its partitions and carries
  // their insert transfers one at a time.
  for (genvar s = 0; s < 2; s++) begin : g_site
    logic [1:0] request_valid;

    rse_beat_assembly u_beat_assembly (
      .clk           (clk),
      .scan_en       (scan_en),
      .beat_valid    (site_beat_valid[s]),
      .beat_code     (site_beat_code[s]),
      .beat_part     (site_beat_part[s]),
      .beat_data     (site_beat_data[s]),
      .request_valid (request_valid),
      .request_data  (mnt_beat_data[s])
    );

    assign mnt_beat_valid[s]     = request_valid[0];
    assign mnt_beat_valid[s + 2] = request_valid[1];
    assign mnt_beat_data[s + 2]  = mnt_beat_data[s];

    rse_insert_site u_insert_site (
      .clk          (clk),
      .rst_n        (core_rst_n),
      .pin_rst_n    (rst_n),
      .scan_en      (scan_en),
      .ins_valid    ({ins_valid[s + 2], ins_valid[s]}),
      .ins_ready    ({ins_ready[s + 2], ins_ready[s]}),
      .ins_victim   ({ins_victim[s + 2], ins_victim[s]}),
      .ins_data     ({ins_data[s + 2], ins_data[s]}),
      .site_valid   (site_valid[s]),
      .site_victim  (site_victim[s]),
      .site_part    (site_part[s]),
      .site_data    (site_data[s]),
      .miss_request (miss_request[s]),
      .miss_grant   (miss_grant[s])
    );
  end

  // ==========================================================================
  // Partitions
  // ==========================================================================
  assign scan_out[3:0] = '0;

  rse_partition u_partition0 (
    .clk        (clk),
    .rst_n      (core_rst_n),
    .req_valid  (req_valid[0]),
    .req_data   (req_data[0]),
    .req_credit (req_credit[0]),
    .mnt_valid  (mnt_valid[0]),
    .mnt_ready  (mnt_ready[0]),
    .rsp_valid  (rsp_valid[0]),
    .rsp_data   (rsp_data[0]),
    .ins_valid  (ins_valid[0]),
    .ins_ready  (ins_ready[0]),
    .ins_victim (ins_victim[0]),
    .ins_data   (ins_data[0]),
    .cfg_valid  (cfg_valid),
    .cfg_addr   (cfg_addr),
    .cfg_data   (cfg_data),
    .scan_en    (scan_en),
    .scan_in    (scan_in[7:4]),
    .scan_out   (scan_out[7:4])
  );

  rse_partition u_partition1 (
    .clk        (clk),
    .rst_n      (core_rst_n),
    .req_valid  (req_valid[1]),
    .req_data   (req_data[1]),
    .req_credit (req_credit[1]),
    .mnt_valid  (mnt_valid[1]),
    .mnt_ready  (mnt_ready[1]),
    .rsp_valid  (rsp_valid[1]),
    .rsp_data   (rsp_data[1]),
    .ins_valid  (ins_valid[1]),
    .ins_ready  (ins_ready[1]),
    .ins_victim (ins_victim[1]),
    .ins_data   (ins_data[1]),
    .cfg_valid  (cfg_valid),
    .cfg_addr   (cfg_addr),
    .cfg_data   (cfg_data),
    .scan_en    (scan_en),
    .scan_in    (scan_in[11:8]),
    .scan_out   (scan_out[11:8])
  );

  rse_partition u_partition2 (
    .clk        (clk),
    .rst_n      (core_rst_n),
    .req_valid  (req_valid[2]),
    .req_data   (req_data[2]),
    .req_credit (req_credit[2]),
    .mnt_valid  (mnt_valid[2]),
    .mnt_ready  (mnt_ready[2]),
    .rsp_valid  (rsp_valid[2]),
    .rsp_data   (rsp_data[2]),
    .ins_valid  (ins_valid[2]),
    .ins_ready  (ins_ready[2]),
    .ins_victim (ins_victim[2]),
    .ins_data   (ins_data[2]),
    .cfg_valid  (cfg_valid),
    .cfg_addr   (cfg_addr),
    .cfg_data   (cfg_data),
    .scan_en    (scan_en),
    .scan_in    (scan_in[15:12]),
    .scan_out   (scan_out[15:12])
  );

  rse_partition u_partition3 (
    .clk        (clk),
    .rst_n      (core_rst_n),
    .req_valid  (req_valid[3]),
    .req_data   (req_data[3]),
    .req_credit (req_credit[3]),
    .mnt_valid  (mnt_valid[3]),
    .mnt_ready  (mnt_ready[3]),
    .rsp_valid  (rsp_valid[3]),
    .rsp_data   (rsp_data[3]),
    .ins_valid  (ins_valid[3]),
    .ins_ready  (ins_ready[3]),
    .ins_victim (ins_victim[3]),
    .ins_data   (ins_data[3]),
    .cfg_valid  (cfg_valid),
    .cfg_addr   (cfg_addr),
    .cfg_data   (cfg_data),
    .scan_en    (scan_en),
    .scan_in    (scan_in[19:16]),
    .scan_out   (scan_out[19:16])
  );

endmodule
