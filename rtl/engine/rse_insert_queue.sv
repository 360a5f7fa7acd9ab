// ============================================================================
// rse_insert_queue.sv : miss entry queue and partition insert links
// ============================================================================

module rse_insert_queue
  import rse_pkg::*;
(
  input  logic                  clk,
  input  logic                  core_rst_n,
  input  logic                  pin_rst_n,
  input  logic                  clear_start,

  input  logic [PARTS-1:0]      ins_valid,
  output logic [PARTS-1:0]      ins_ready,
  input  logic [PARTS-1:0]      ins_victim,
  input  logic [PARTS-1:0][63:0] ins_data,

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
  // Link handshake
  // --------------------------------------------------------------------------
  logic [PARTS-1:0]      take;
  logic [PARTS-1:0]      last_beat;
  logic [PARTS-1:0][1:0] beat_count;
  logic [PARTS-1:0]      miss_open;
  logic [PARTS-1:0]      victim_open;
  logic [PARTS-1:0]      miss_waiting;
  logic [PARTS-1:0]      victim_waiting;
  logic [PARTS-1:0]      miss_open_next;
  logic [PARTS-1:0]      victim_open_next;
  logic [PARTS-1:0]      grant;
  logic [1:0]            grant_pointer;
  logic [7:0]            used;

  assign take = ins_valid & ins_ready;

  for (genvar p = 0; p < PARTS; p++) begin : g_last
    assign last_beat[p] = take[p] & (beat_count[p] == 2'd2);
  end

  // Round robin among partitions offering a miss entry. One miss transfer is
  // open at a time, and it starts only with a queue entry reserved for it.
  always_comb begin
    grant = '0;
    for (int offset = 0; offset < PARTS; offset++) begin
      logic [1:0] part;
      part = grant_pointer + 2'(offset);
      if (miss_waiting[part] && grant == '0) begin
        grant[part] = 1'b1;
      end
    end
    if (miss_open != '0 || used == ENTRIES) begin
      grant = '0;
    end
  end

  // ins_ready is a register, so its next value falls in the cycle the third
  // beat is taken. A victim transfer is opened only once the partition
  // presents one.
  assign miss_open_next   = grant | (miss_open & ~(last_beat & ~ins_victim));
  assign victim_open_next = victim_waiting | (victim_open & ~(last_beat & ins_victim));

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      beat_count     <= '0;
      miss_open      <= '0;
      victim_open    <= '0;
      miss_waiting   <= '0;
      victim_waiting <= '0;
      ins_ready      <= '0;
      grant_pointer  <= 2'd0;
    end else begin
      for (int p = 0; p < PARTS; p++) begin
        if (last_beat[p]) begin
          beat_count[p] <= 2'd0;
        end else if (take[p]) begin
          beat_count[p] <= beat_count[p] + 2'd1;
        end
      end
      miss_open      <= miss_open_next;
      victim_open    <= victim_open_next;
      miss_waiting   <= ins_valid & ~ins_victim & ~take;
      victim_waiting <= ins_valid & ins_victim & ~take;
      ins_ready      <= miss_open_next | victim_open_next;
      for (int p = 0; p < PARTS; p++) begin
        if (grant[p]) begin
          grant_pointer <= 2'(p + 1);
        end
      end
    end
  end

  // --------------------------------------------------------------------------
  // Beat registers
  // --------------------------------------------------------------------------
  logic [PARTS-1:0]       beat_valid;
  logic [PARTS-1:0]       beat_victim;
  logic [PARTS-1:0][1:0]  beat_index;
  logic [PARTS-1:0][63:0] beat_data;

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      beat_valid <= '0;
    end else begin
      beat_valid <= take;
    end
  end

  always_ff @(posedge clk) begin
    beat_victim <= ins_victim;
    beat_index  <= beat_count;
    beat_data   <= ins_data;
  end

  // --------------------------------------------------------------------------
  // Beat steering
  // --------------------------------------------------------------------------
  logic [PARTS-1:0] miss_beat;
  logic [PARTS-1:0] victim_beat;
  logic             write_valid;
  logic [1:0]       write_index;
  logic [63:0]      write_data;

  assign miss_beat   = beat_valid & ~beat_victim;
  assign victim_beat = beat_valid & beat_victim;

  always_comb begin
    write_valid       = 1'b0;
    write_index       = 2'd0;
    write_data        = '0;
    victim_beat_valid = 1'b0;
    victim_beat_part  = 2'd0;
    victim_beat_index = 2'd0;
    victim_beat_data  = '0;
    for (int p = 0; p < PARTS; p++) begin
      if (miss_beat[p]) begin
        write_valid = 1'b1;
        write_index = write_index | beat_index[p];
        write_data  = write_data | beat_data[p];
      end
      if (victim_beat[p]) begin
        victim_beat_valid = 1'b1;
        victim_beat_part  = victim_beat_part | 2'(p);
        victim_beat_index = victim_beat_index | beat_index[p];
        victim_beat_data  = victim_beat_data | beat_data[p];
      end
    end
  end

  // --------------------------------------------------------------------------
  // Queue storage, one register file per beat
  // --------------------------------------------------------------------------
  logic [6:0] write_pointer;
  logic [6:0] read_pointer;
  logic [7:0] filled;
  logic       commit;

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
  assign queue_idle  = (used == 8'd0) & (miss_open == '0) & (victim_open == '0) & (miss_waiting == '0) & (victim_waiting == '0) & (beat_valid == '0);

  // --------------------------------------------------------------------------
  // Link rules
  // --------------------------------------------------------------------------
  for (genvar p = 0; p < PARTS; p++) begin : g_rules
    miss_beat_granted : assert property (
      @(posedge clk) disable iff (!core_rst_n || !pin_rst_n)
      !(take[p] && !ins_victim[p]) || miss_open[p]
    );

    victim_flag_held : assert property (
      @(posedge clk) disable iff (!core_rst_n || !pin_rst_n)
      !(take[p] && beat_count[p] != 2'd0 && beat_valid[p]) || ins_victim[p] == beat_victim[p]
    );
  end

  one_miss_transfer : assert property (
    @(posedge clk) disable iff (!core_rst_n || !pin_rst_n)
    (miss_beat & (miss_beat - 4'd1)) == 4'd0
  );

  pop_when_filled : assert property (
    @(posedge clk) disable iff (!core_rst_n || !pin_rst_n)
    !pop || !queue_empty
  );

  no_overflow : assert property (
    @(posedge clk) disable iff (!core_rst_n || !pin_rst_n)
    used <= ENTRIES && filled <= used
  );

endmodule
