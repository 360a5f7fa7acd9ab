// ============================================================================
// rse_insert_queue.sv : miss entry queue and pair site insert buses
// ============================================================================

module rse_insert_queue
  import rse_pkg::*;
(
  input  logic                  clk,
  input  logic                  core_rst_n,
  input  logic                  pin_rst_n,
  input  logic                  scan_en,
  input  logic                  clear_start,

  input  logic [1:0]            site_valid,
  input  logic [1:0]            site_victim,
  input  logic [1:0]            site_part,
  input  logic [1:0][63:0]      site_data,
  input  logic [1:0]            miss_request,
  output logic [1:0]            miss_grant,

  input  logic                  pop,
  output logic                  queue_empty,
  output logic [63:0]           head_key_low,
  output logic [63:0]           head_key_high,
  output logic [63:0]           head_word,

  output logic                  victim_beat_valid,
  output logic [1:0]            victim_beat_part,
  output logic [1:0]            victim_beat_index,
  output logic [63:0]           victim_beat_data,

  output logic                  queue_idle
);

  localparam logic [7:0] ENTRIES = 8'd128;

  // --------------------------------------------------------------------------
  // Miss grants
  // --------------------------------------------------------------------------
  // One miss transfer is open at a time over both pair sites. A grant
  // reserves a queue entry, and the transfer counts as open from the grant
  // until its third beat arrives. Sites are served round robin.
  logic [1:0] grant;
  logic       grant_pointer;
  logic       miss_busy;
  logic       miss_done;
  logic [7:0] used;
  logic       commit;
  // Packed, so that synthesis keeps the registers' names (beat_count[s][b])
  logic [1:0][1:0] beat_count;

  always_comb begin
    grant = '0;
    if (miss_request[grant_pointer]) begin
      grant[grant_pointer] = 1'b1;
    end else if (miss_request[~grant_pointer]) begin
      grant[~grant_pointer] = 1'b1;
    end
    if (miss_busy || used == ENTRIES) begin
      grant = '0;
    end
  end

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      miss_grant    <= '0;
      miss_busy     <= 1'b0;
      grant_pointer <= 1'b0;
    end else begin
      miss_grant <= grant;
      if (grant != '0) begin
        miss_busy     <= 1'b1;
        grant_pointer <= grant[0];
      end else if (miss_done) begin
        miss_busy <= 1'b0;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Beat registers
  // --------------------------------------------------------------------------
  // A site carries one transfer at a time, so the beats of each site are
  // counted here in arrival order.
  logic [1:0]       beat_valid;
  logic [1:0]       beat_victim;
  logic [1:0]       beat_part;
  logic [1:0][1:0]  beat_index;
  logic [1:0][63:0] beat_data;

  // A miss's third beat on its site bus ends the transfer. The partition has
  // dropped ins_valid by then, so the next request from that site is for a
  // new miss.
  always_comb begin
    miss_done = 1'b0;
    for (int s = 0; s < 2; s++) begin
      if (site_valid[s] && !site_victim[s] && beat_count[s] == 2'd2) begin
        miss_done = 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      beat_valid    <= '0;
      beat_count[0] <= 2'd0;
      beat_count[1] <= 2'd0;
    end else begin
      beat_valid <= site_valid;
      for (int s = 0; s < 2; s++) begin
        if (site_valid[s]) begin
          beat_count[s] <= (beat_count[s] == 2'd2) ? 2'd0 : beat_count[s] + 2'd1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    beat_victim <= site_victim;
    beat_part   <= site_part;
    beat_index  <= {beat_count[1], beat_count[0]};
    beat_data   <= site_data;
  end

  // --------------------------------------------------------------------------
  // Beat steering
  // --------------------------------------------------------------------------
  logic [1:0]  miss_beat;
  logic [1:0]  victim_beat;
  logic        write_valid;
  logic [1:0]  write_index;
  logic [63:0] write_data;

  assign miss_beat   = beat_valid & ~beat_victim;
  assign victim_beat = beat_valid & beat_victim;

  // Site W serves partitions 0 and 2 and site E partitions 1 and 3
  always_comb begin
    write_valid       = 1'b0;
    write_index       = 2'd0;
    write_data        = '0;
    victim_beat_valid = 1'b0;
    victim_beat_part  = 2'd0;
    victim_beat_index = 2'd0;
    victim_beat_data  = '0;
    for (int s = 0; s < 2; s++) begin
      if (miss_beat[s]) begin
        write_valid = 1'b1;
        write_index = write_index | beat_index[s];
        write_data  = write_data | beat_data[s];
      end
      if (victim_beat[s]) begin
        victim_beat_valid = 1'b1;
        victim_beat_part  = victim_beat_part | {beat_part[s], 1'(s)};
        victim_beat_index = victim_beat_index | beat_index[s];
        victim_beat_data  = victim_beat_data | beat_data[s];
      end
    end
  end

  // --------------------------------------------------------------------------
  // Queue storage, one register file per beat
  // --------------------------------------------------------------------------
  logic [6:0] write_pointer;
  logic [6:0] read_pointer;
  logic [7:0] filled;

  assign commit = write_valid & (write_index == 2'd2);

  rse_queue_regfile u_key_low (
    .clk          (clk),
    .read_enable  (pop),
    .read_addr    (read_pointer),
    .read_data    (head_key_low),
    .write_enable (write_valid & (write_index == 2'd0)),
    .write_addr   (write_pointer),
    .write_data   (write_data)
  );

  rse_queue_regfile u_key_high (
    .clk          (clk),
    .read_enable  (pop),
    .read_addr    (read_pointer),
    .read_data    (head_key_high),
    .write_enable (write_valid & (write_index == 2'd1)),
    .write_addr   (write_pointer),
    .write_data   (write_data)
  );

  rse_queue_regfile u_word (
    .clk          (clk),
    .read_enable  (pop),
    .read_addr    (read_pointer),
    .read_data    (head_word),
    .write_enable (commit),
    .write_addr   (write_pointer),
    .write_data   (write_data)
  );

  // --------------------------------------------------------------------------
  // Pointers and occupancy
  // --------------------------------------------------------------------------
  // used counts committed entries and the one reserved by an open transfer
  always_ff @(posedge clk) begin
    if (!core_rst_n || clear_start) begin
      write_pointer <= 7'd0;
      read_pointer  <= 7'd0;
      filled        <= 8'd0;
      used          <= 8'd0;
    end else begin
      if (commit) begin
        write_pointer <= write_pointer + 7'd1;
      end
      if (pop) begin
        read_pointer <= read_pointer + 7'd1;
      end
      filled <= filled + 8'(commit) - 8'(pop);
      used   <= used + 8'(grant != '0) - 8'(pop);
    end
  end

  assign queue_empty = (filled == 8'd0);
  assign queue_idle  = (used == 8'd0) & ~miss_busy & (miss_request == '0) & (miss_grant == '0) & (site_valid == '0) & (beat_valid == '0);

  // --------------------------------------------------------------------------
  // Link rules
  // --------------------------------------------------------------------------
  // The rules hold once the core reset has been low for four cycles with
  // scan_en low, because a shift loads every register with chain data. The
  // counter is for simulation only.
  logic [2:0] reset_cycles = 3'd0;

  always_ff @(posedge clk) begin
    if (scan_en) begin
      reset_cycles <= 3'd0;
    end else if (!core_rst_n && reset_cycles != 3'd4) begin
      reset_cycles <= reset_cycles + 3'd1;
    end
  end

  miss_beat_granted : assert property (
    @(posedge clk) disable iff (!core_rst_n || !pin_rst_n || scan_en || reset_cycles != 3'd4)
    (site_valid & ~site_victim) == '0 || miss_busy
  );

  one_miss_transfer : assert property (
    @(posedge clk) disable iff (!core_rst_n || !pin_rst_n || scan_en || reset_cycles != 3'd4)
    miss_beat != 2'b11
  );

  one_victim_transfer : assert property (
    @(posedge clk) disable iff (!core_rst_n || !pin_rst_n || scan_en || reset_cycles != 3'd4)
    victim_beat != 2'b11
  );

  pop_when_filled : assert property (
    @(posedge clk) disable iff (!core_rst_n || !pin_rst_n || scan_en || reset_cycles != 3'd4)
    !pop || !queue_empty
  );

  no_overflow : assert property (
    @(posedge clk) disable iff (!core_rst_n || !pin_rst_n || scan_en || reset_cycles != 3'd4)
    used <= ENTRIES && filled <= used
  );

  // clear_start empties the queue counts, so it must find no grant reserved.
  // The engine sends CLEAR only after four idle cycles of the insert engine,
  // and a kept grant holds miss_busy until its miss has arrived.
  clear_without_grant : assert property (
    @(posedge clk) disable iff (!core_rst_n || !pin_rst_n || scan_en || reset_cycles != 3'd4)
    !clear_start || (!miss_busy && grant == '0 && miss_grant == '0)
  );

endmodule
