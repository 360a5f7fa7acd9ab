// ============================================================================
// rse_axi_slave.sv : AXI4-Lite slave and core request handshake
// ============================================================================

module rse_axi_slave (
  input  logic        axi_clk,
  input  logic        axi_rst_n_sync,
  input  logic        pin_rst_n,
  input  logic        scan_en,

  input  logic        s_axi_awvalid,
  output logic        s_axi_awready,
  input  logic [11:0] s_axi_awaddr,
  input  logic        s_axi_wvalid,
  output logic        s_axi_wready,
  input  logic [31:0] s_axi_wdata,
  input  logic [3:0]  s_axi_wstrb,
  output logic        s_axi_bvalid,
  input  logic        s_axi_bready,
  output logic [1:0]  s_axi_bresp,
  input  logic        s_axi_arvalid,
  output logic        s_axi_arready,
  input  logic [11:0] s_axi_araddr,
  output logic        s_axi_rvalid,
  input  logic        s_axi_rready,
  output logic [31:0] s_axi_rdata,
  output logic [1:0]  s_axi_rresp,

  output logic        cdc_req,
  output logic        cdc_write,
  output logic [11:0] cdc_addr,
  output logic [31:0] cdc_wdata,
  input  logic        cdc_ack,
  input  logic [31:0] cdc_rdata,
  input  logic        core_busy
);

  // --------------------------------------------------------------------------
  // Channel registers
  // --------------------------------------------------------------------------
  logic        aw_full;
  logic [11:0] aw_addr;
  logic        w_full;
  logic [31:0] w_data;
  logic        w_whole;
  logic        ar_full;
  logic [11:0] ar_addr;
  logic        last_was_write;

  logic aw_take;
  logic w_take;
  logic ar_take;
  logic b_done;
  logic r_done;

  assign aw_take = s_axi_awvalid & s_axi_awready;
  assign w_take  = s_axi_wvalid & s_axi_wready;
  assign ar_take = s_axi_arvalid & s_axi_arready;
  assign b_done  = s_axi_bvalid & s_axi_bready;
  assign r_done  = s_axi_rvalid & s_axi_rready;

  // --------------------------------------------------------------------------
  // Request start
  // --------------------------------------------------------------------------
  logic channel_idle;
  logic write_waiting;
  logic read_waiting;
  logic write_start;
  logic read_start;
  logic write_skip;
  logic request_done;

  // A new request waits for the acknowledge of the previous one to fall,
  // including one left high by a request dropped in an AXI reset.
  assign channel_idle  = ~cdc_req & ~cdc_ack;
  assign write_waiting = aw_full & w_full & ~s_axi_bvalid;
  assign read_waiting  = ar_full & ~s_axi_rvalid;
  assign write_start   = channel_idle & write_waiting & w_whole & (~read_waiting | ~last_was_write);
  assign read_start    = channel_idle & read_waiting & ~write_start;
  assign request_done  = cdc_req & cdc_ack;

  // A write with any byte strobe low is not sent to the core. It is answered
  // OKAY and leaves every register unchanged, because the register map is
  // written whole-word only.
  assign write_skip = write_waiting & ~w_whole;

  // --------------------------------------------------------------------------
  // Ready outputs
  // --------------------------------------------------------------------------
  logic request_next;
  logic accept_open;
  logic aw_full_next;
  logic w_full_next;
  logic ar_full_next;

  assign request_next = write_start | read_start | (cdc_req & ~cdc_ack);
  assign accept_open  = ~request_next & ~cdc_ack & ~core_busy;
  assign aw_full_next = (aw_full & ~b_done) | aw_take;
  assign w_full_next  = (w_full & ~b_done) | w_take;
  assign ar_full_next = (ar_full & ~r_done) | ar_take;

  // --------------------------------------------------------------------------
  // Control state
  // --------------------------------------------------------------------------
  always_ff @(posedge axi_clk) begin
    if (!axi_rst_n_sync) begin
      aw_full        <= 1'b0;
      w_full         <= 1'b0;
      ar_full        <= 1'b0;
      cdc_req        <= 1'b0;
      last_was_write <= 1'b0;
      s_axi_awready  <= 1'b0;
      s_axi_wready   <= 1'b0;
      s_axi_arready  <= 1'b0;
      s_axi_bvalid   <= 1'b0;
      s_axi_rvalid   <= 1'b0;
    end else begin
      aw_full <= aw_full_next;
      w_full  <= w_full_next;
      ar_full <= ar_full_next;
      cdc_req <= request_next;

      if (write_start) begin
        last_was_write <= 1'b1;
      end else if (read_start) begin
        last_was_write <= 1'b0;
      end

      s_axi_awready <= accept_open & ~aw_full_next;
      s_axi_wready  <= accept_open & ~w_full_next;
      s_axi_arready <= accept_open & ~ar_full_next;

      if (b_done) begin
        s_axi_bvalid <= 1'b0;
      end else if ((request_done & cdc_write) | write_skip) begin
        s_axi_bvalid <= 1'b1;
      end

      if (r_done) begin
        s_axi_rvalid <= 1'b0;
      end else if (request_done & ~cdc_write) begin
        s_axi_rvalid <= 1'b1;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Address and data
  // --------------------------------------------------------------------------
  always_ff @(posedge axi_clk) begin
    if (aw_take) begin
      aw_addr <= s_axi_awaddr;
    end

    if (w_take) begin
      w_data  <= s_axi_wdata;
      w_whole <= &s_axi_wstrb;
    end

    if (ar_take) begin
      ar_addr <= s_axi_araddr;
    end

    if (write_start) begin
      cdc_write <= 1'b1;
      cdc_addr  <= aw_addr;
      cdc_wdata <= w_data;
    end else if (read_start) begin
      cdc_write <= 1'b0;
      cdc_addr  <= ar_addr;
    end

    if (request_done & ~cdc_write) begin
      s_axi_rdata <= cdc_rdata;
    end
  end

  assign s_axi_bresp = 2'b00;
  assign s_axi_rresp = 2'b00;

  // --------------------------------------------------------------------------
  // Handshake rules
  // --------------------------------------------------------------------------
  // The rules are checked once the AXI reset has been low for four cycles
  // with scan_en low. A shift loads every gated bank, so they stay off
  // until the next reset. The counter is for simulation only: nothing in
  // the netlist reads it.
  logic [2:0] reset_cycles = 3'd0;

  always_ff @(posedge axi_clk) begin
    if (scan_en) begin
      reset_cycles <= 3'd0;
    end else if (!axi_rst_n_sync && reset_cycles != 3'd4) begin
      reset_cycles <= reset_cycles + 3'd1;
    end
  end

  request_held : assert property (
    @(posedge axi_clk) disable iff (!axi_rst_n_sync || !pin_rst_n || scan_en || reset_cycles != 3'd4)
    !$past(axi_rst_n_sync && cdc_req && !cdc_ack) || (cdc_req && cdc_write == $past(cdc_write) && cdc_addr == $past(cdc_addr) && cdc_wdata == $past(cdc_wdata))
  );

  request_after_ack_low : assert property (
    @(posedge axi_clk) disable iff (!axi_rst_n_sync || !pin_rst_n || scan_en || reset_cycles != 3'd4)
    !$past(axi_rst_n_sync && !cdc_req && cdc_ack) || !cdc_req
  );

endmodule
