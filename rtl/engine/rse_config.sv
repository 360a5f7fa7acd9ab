// ============================================================================
// rse_config.sv : register map, counters and table clear
// ============================================================================

module rse_config
  import rse_pkg::*;
(
  input  logic             clk,
  input  logic             core_rst_n,
  input  logic             pin_rst_n,
  input  logic             scan_en,

  input  logic             cdc_req,
  input  logic             cdc_write,
  input  logic [11:0]      cdc_addr,
  input  logic [31:0]      cdc_wdata,
  output logic             cdc_ack,
  output logic [31:0]      cdc_rdata,
  output logic             core_busy,

  output logic             enable,
  output logic             clearing,
  output logic             clear_start,

  output logic             word_bus_valid,
  output logic [3:0]       word_bus_addr,
  output logic [15:0]      word_bus_data,

  output logic             cfg_valid,
  output logic [3:0]       cfg_addr,
  output logic [15:0]      cfg_data,

  input  logic             dp_idle,
  input  logic             ie_idle,
  input  logic [3:0]       desc_accepted,
  input  logic             evt_accepted,
  input  logic [PARTS-1:0] rsp_valid_q,
  input  logic [PARTS-1:0][RSP_W-1:0] rsp_data_q,
  input  logic [15:0]      tick_q,
  input  logic             kick_drop
);

  // --------------------------------------------------------------------------
  // Register map
  // --------------------------------------------------------------------------
  localparam logic [11:0] ADDR_CTRL         = 12'h000;
  localparam logic [11:0] ADDR_STATUS       = 12'h004;
  localparam logic [11:0] ADDR_TICK         = 12'h008;
  localparam logic [11:0] ADDR_SEED0        = 12'h010;
  localparam logic [11:0] ADDR_HALF_LIFE    = 12'h020;
  localparam logic [11:0] ADDR_RAISE        = 12'h024;
  localparam logic [11:0] ADDR_PENALTY      = 12'h028;
  localparam logic [11:0] ADDR_RATE_SHIFT   = 12'h02C;
  localparam logic [11:0] ADDR_NEW_CLASS    = 12'h030;
  localparam logic [11:0] ADDR_AGE_INTERVAL = 12'h034;
  localparam logic [11:0] ADDR_AGE_LIMIT    = 12'h038;
  localparam logic [11:0] ADDR_MAX_KICKS    = 12'h03C;
  localparam logic [11:0] ADDR_THRESHOLD0   = 12'h040;
  localparam logic [11:0] ADDR_COUNTER0     = 12'h100;

  // Word bus addresses above the eight seed words
  localparam logic [3:0] WORD_AGE_INTERVAL = 4'd8;
  localparam logic [3:0] WORD_MAX_KICKS    = 4'd9;

  // Counter index, at ADDR_COUNTER0 + 4 * index
  localparam int COUNTERS      = 13;
  localparam int CNT_EVENT     = 4;
  localparam int CNT_HIT       = 5;
  localparam int CNT_MISS      = 6;
  localparam int CNT_QUEUED    = 7;
  localparam int CNT_FILTERED  = 8;
  localparam int CNT_DROPPED   = 9;
  localparam int CNT_INSERT    = 10;
  localparam int CNT_KICK_DROP = 11;
  localparam int CNT_AGED      = 12;

  // The partitions return their credits about 134 cycles after CLEAR. The
  // first cycles are covered by a fixed guard, because dp_idle still shows
  // the credit counts of the cycle before clear_start.
  localparam logic [4:0] CLEAR_GUARD = 5'd16;

  // --------------------------------------------------------------------------
  // Request capture
  // --------------------------------------------------------------------------
  logic        request_seen;
  logic        request_write;
  logic [11:0] request_addr;
  logic [31:0] request_data;
  logic [11:0] word_addr;
  logic        request_apply;
  logic        write_apply;

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      request_seen <= 1'b0;
    end else begin
      request_seen <= cdc_req;
    end
  end

  always_ff @(posedge clk) begin
    request_write <= cdc_write;
    request_addr  <= cdc_addr;
    request_data  <= cdc_wdata;
  end

  // A request waits while the table is cleared, so that one pending from the
  // AXI side across a core reset is applied once, after the reset clear.
  assign word_addr     = {request_addr[11:2], 2'b00};
  assign request_apply = request_seen & ~cdc_ack & ~clearing;
  assign write_apply   = request_apply & request_write;

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      cdc_ack <= 1'b0;
    end else if (!request_seen) begin
      cdc_ack <= 1'b0;
    end else if (request_apply) begin
      cdc_ack <= 1'b1;
    end
  end

  // --------------------------------------------------------------------------
  // Configuration registers
  // --------------------------------------------------------------------------
  logic [31:0] seed_shadow [4];
  logic [3:0]  half_life;
  logic [15:0] age_interval;
  logic [2:0]  max_kicks;
  logic [10:0] raise;
  logic [10:0] penalty;
  logic [2:0]  rate_shift;
  logic [2:0]  new_class;
  logic [14:0] age_limit;
  logic [10:0] threshold [7];
  logic        commit_apply;
  logic        clear_send;

  assign commit_apply = write_apply & (word_addr == ADDR_CTRL) & request_data[1] & ~request_data[0] & ~enable;

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      enable       <= 1'b0;
      half_life    <= DEFAULT_HALF_LIFE;
      raise        <= DEFAULT_RAISE;
      penalty      <= DEFAULT_PENALTY;
      rate_shift   <= DEFAULT_RATE_SHIFT;
      new_class    <= DEFAULT_NEW_CLASS;
      age_interval <= DEFAULT_AGE_INTERVAL;
      age_limit    <= DEFAULT_AGE_LIMIT;
      max_kicks    <= DEFAULT_MAX_KICKS;
      for (int k = 0; k < 7; k++) begin
        threshold[k] <= default_threshold(k);
      end
      for (int k = 0; k < 4; k++) begin
        seed_shadow[k] <= '0;
      end
    end else if (write_apply) begin
      case (word_addr)
        ADDR_CTRL         : enable       <= request_data[0];
        ADDR_HALF_LIFE    : half_life    <= request_data[3:0];
        ADDR_RAISE        : raise        <= request_data[10:0];
        ADDR_PENALTY      : penalty      <= request_data[10:0];
        ADDR_RATE_SHIFT   : rate_shift   <= request_data[2:0];
        ADDR_NEW_CLASS    : new_class    <= request_data[2:0];
        ADDR_AGE_INTERVAL : age_interval <= request_data[15:0];
        ADDR_AGE_LIMIT    : age_limit    <= request_data[14:0];
        ADDR_MAX_KICKS    : max_kicks    <= request_data[2:0];
        default           : ;
      endcase
      for (int k = 0; k < 7; k++) begin
        if (word_addr == ADDR_THRESHOLD0 + 12'(4 * k)) begin
          threshold[k] <= request_data[10:0];
        end
      end
      for (int k = 0; k < 4; k++) begin
        if (word_addr == ADDR_SEED0 + 12'(4 * k)) begin
          seed_shadow[k] <= request_data;
        end
      end
    end
  end

  // --------------------------------------------------------------------------
  // Engine word bus
  // --------------------------------------------------------------------------
  // The committed seed goes out as eight words from the shadow, starting with
  // the CLEAR that follows COMMIT. Writes wait while clearing, so the shadow
  // holds still until the last word has left.
  logic        seed_sending;
  logic [2:0]  seed_index;
  logic        seed_word;
  logic [31:0] seed_pair;
  logic        word_next_valid;
  logic [3:0]  word_next_addr;
  logic [15:0] word_next_data;

  assign seed_word = clear_send | seed_sending;
  assign seed_pair = seed_shadow[seed_index[2:1]];

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      seed_sending <= 1'b0;
      seed_index   <= 3'd0;
    end else if (seed_word) begin
      seed_sending <= (seed_index != 3'd7);
      seed_index   <= seed_index + 3'd1;
    end
  end

  always_comb begin
    word_next_valid = 1'b1;
    word_next_addr  = {1'b0, seed_index};
    word_next_data  = seed_index[0] ? seed_pair[31:16] : seed_pair[15:0];
    if (!seed_word) begin
      if (write_apply && word_addr == ADDR_AGE_INTERVAL) begin
        word_next_addr = WORD_AGE_INTERVAL;
        word_next_data = request_data[15:0];
      end else if (write_apply && word_addr == ADDR_MAX_KICKS) begin
        word_next_addr = WORD_MAX_KICKS;
        word_next_data = 16'(request_data[2:0]);
      end else begin
        word_next_valid = 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      word_bus_valid <= 1'b0;
    end else begin
      word_bus_valid <= word_next_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (word_next_valid) begin
      word_bus_addr <= word_next_addr;
      word_bus_data <= word_next_data;
    end
  end

  // --------------------------------------------------------------------------
  // Partition configuration bus
  // --------------------------------------------------------------------------
  logic        cfg_hit;
  logic [3:0]  cfg_addr_next;
  logic [15:0] cfg_data_next;

  always_comb begin
    cfg_hit       = 1'b1;
    cfg_addr_next = CFG_CLEAR;
    cfg_data_next = '0;
    case (word_addr)
      ADDR_HALF_LIFE : begin
        cfg_addr_next = CFG_HALF_LIFE;
        cfg_data_next = 16'(request_data[3:0]);
      end
      ADDR_RAISE : begin
        cfg_addr_next = CFG_RAISE;
        cfg_data_next = 16'(request_data[10:0]);
      end
      ADDR_PENALTY : begin
        cfg_addr_next = CFG_PENALTY;
        cfg_data_next = 16'(request_data[10:0]);
      end
      ADDR_RATE_SHIFT : begin
        cfg_addr_next = CFG_RATE_SHIFT;
        cfg_data_next = 16'(request_data[2:0]);
      end
      ADDR_NEW_CLASS : begin
        cfg_addr_next = CFG_NEW_CLASS;
        cfg_data_next = 16'(request_data[2:0]);
      end
      ADDR_AGE_LIMIT : begin
        cfg_addr_next = CFG_AGE_LIMIT;
        cfg_data_next = 16'(request_data[14:0]);
      end
      default : begin
        cfg_hit = 1'b0;
      end
    endcase
    for (int k = 0; k < 7; k++) begin
      if (word_addr == ADDR_THRESHOLD0 + 12'(4 * k)) begin
        cfg_hit       = 1'b1;
        cfg_addr_next = CFG_THRESHOLD0 + 4'(k);
        cfg_data_next = 16'(request_data[10:0]);
      end
    end
  end

  // CLEAR and register writes never meet, since writes wait while clearing
  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      cfg_valid   <= 1'b0;
      clear_start <= 1'b0;
    end else begin
      cfg_valid   <= clear_send | (write_apply & cfg_hit);
      clear_start <= clear_send;
    end
  end

  always_ff @(posedge clk) begin
    if (clear_send) begin
      cfg_addr <= CFG_CLEAR;
      cfg_data <= '0;
    end else if (write_apply & cfg_hit) begin
      cfg_addr <= cfg_addr_next;
      cfg_data <= cfg_data_next;
    end
  end

  // --------------------------------------------------------------------------
  // Table clear
  // --------------------------------------------------------------------------
  // clearing and holding: 00 running, 10 waiting for idle, 11 partitions clearing
  logic       holding;
  logic [1:0] idle_run;
  logic [4:0] guard;
  logic       all_idle;

  assign all_idle   = dp_idle & ie_idle;
  assign clear_send = clearing & ~holding & all_idle & (idle_run == 2'd3);

  // A partition's last miss can reach ins_ a cycle after dp_idle rises, so
  // CLEAR waits for four idle cycles in a row.
  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      clearing <= 1'b1;
      holding  <= 1'b1;
      idle_run <= 2'd0;
      guard    <= CLEAR_GUARD;
    end else if (!clearing) begin
      idle_run <= 2'd0;
      if (commit_apply) begin
        clearing <= 1'b1;
        holding  <= 1'b0;
      end
    end else if (!holding) begin
      if (!all_idle) begin
        idle_run <= 2'd0;
      end else if (idle_run != 2'd3) begin
        idle_run <= idle_run + 2'd1;
      end
      if (clear_send) begin
        holding <= 1'b1;
        guard   <= CLEAR_GUARD;
      end
    end else begin
      if (guard != 5'd0) begin
        guard <= guard - 5'd1;
      end else if (all_idle) begin
        clearing <= 1'b0;
        holding  <= 1'b0;
      end
    end
  end

  assign core_busy = clearing;

  // --------------------------------------------------------------------------
  // Counter increments
  // --------------------------------------------------------------------------
  logic [COUNTERS-1:0][4:0] increment;
  logic [4:0] increment_next [COUNTERS];

  always_comb begin
    for (int k = 0; k < COUNTERS; k++) begin
      increment_next[k] = '0;
    end
    for (int k = 0; k < 4; k++) begin
      increment_next[k] = 5'(desc_accepted[k]);
    end
    increment_next[CNT_EVENT]     = 5'(evt_accepted);
    increment_next[CNT_KICK_DROP] = 5'(kick_drop);
    for (int p = 0; p < PARTS; p++) begin
      logic [RSP_W-1:0] response;
      logic [2:0]       kind;
      logic [1:0]       mstat;
      logic             hit;
      logic             normal;
      response = rsp_data_q[p];
      kind     = response[RSP_KIND_LSB +: 3];
      mstat    = response[RSP_MSTAT_LSB +: 2];
      hit      = response[RSP_HIT_BIT];
      normal = rsp_valid_q[p] & (kind == OP_LOOKUP || kind == OP_PASS || kind == OP_VIOL);
      if (normal) begin
        increment_next[CNT_HIT]      = increment_next[CNT_HIT] + 5'(hit);
        increment_next[CNT_MISS]     = increment_next[CNT_MISS] + 5'(!hit);
        increment_next[CNT_QUEUED]   = increment_next[CNT_QUEUED] + 5'(mstat == MSTAT_QUEUED);
        increment_next[CNT_FILTERED] = increment_next[CNT_FILTERED] + 5'(mstat == MSTAT_FILTERED);
        increment_next[CNT_DROPPED]  = increment_next[CNT_DROPPED] + 5'(mstat == MSTAT_DROPPED);
      end
      if (rsp_valid_q[p] && (kind == OP_INSERT_A || kind == OP_INSERT_B) && mstat != INS_PRESENT) begin
        increment_next[CNT_INSERT] = increment_next[CNT_INSERT] + 5'd1;
      end
      if (rsp_valid_q[p] && kind == OP_AGE) begin
        increment_next[CNT_AGED] = increment_next[CNT_AGED] + 5'(response[RSP_SCORE_LSB +: 3]);
      end
    end
  end

  // --------------------------------------------------------------------------
  // Counters
  // --------------------------------------------------------------------------
  // Packed, so that synthesis keeps the registers' names (counter[k][b])
  logic [COUNTERS-1:0][31:0] counter;

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      for (int k = 0; k < COUNTERS; k++) begin
        increment[k] <= '0;
        counter[k]   <= '0;
      end
    end else begin
      for (int k = 0; k < COUNTERS; k++) begin
        logic [32:0] sum;
        sum          = {1'b0, counter[k]} + 33'(increment[k]);
        increment[k] <= increment_next[k];
        counter[k]   <= sum[31:0] | {32{sum[32]}};
      end
    end
  end

  // --------------------------------------------------------------------------
  // Read data
  // --------------------------------------------------------------------------
  logic [31:0] read_value;

  always_comb begin
    read_value = '0;
    case (word_addr)
      ADDR_CTRL         : read_value = 32'(enable);
      ADDR_STATUS       : read_value = {30'd0, all_idle, clearing};
      ADDR_TICK         : read_value = 32'(tick_q);
      ADDR_HALF_LIFE    : read_value = 32'(half_life);
      ADDR_RAISE        : read_value = 32'(raise);
      ADDR_PENALTY      : read_value = 32'(penalty);
      ADDR_RATE_SHIFT   : read_value = 32'(rate_shift);
      ADDR_NEW_CLASS    : read_value = 32'(new_class);
      ADDR_AGE_INTERVAL : read_value = 32'(age_interval);
      ADDR_AGE_LIMIT    : read_value = 32'(age_limit);
      ADDR_MAX_KICKS    : read_value = 32'(max_kicks);
      default           : ;
    endcase
    for (int k = 0; k < 4; k++) begin
      if (word_addr == ADDR_SEED0 + 12'(4 * k)) begin
        read_value = seed_shadow[k];
      end
    end
    for (int k = 0; k < 7; k++) begin
      if (word_addr == ADDR_THRESHOLD0 + 12'(4 * k)) begin
        read_value = 32'(threshold[k]);
      end
    end
    for (int k = 0; k < COUNTERS; k++) begin
      if (word_addr == ADDR_COUNTER0 + 12'(4 * k)) begin
        read_value = counter[k];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (request_apply) begin
      cdc_rdata <= read_value;
    end
  end

  // --------------------------------------------------------------------------
  // Handshake rules
  // --------------------------------------------------------------------------
  // The rules are checked once the core reset has been low for four cycles
  // with scan_en low. A shift loads every gated bank, so they stay off
  // until the next reset. The counter is for simulation only: nothing in
  // the netlist reads it.
  logic [2:0] reset_cycles = 3'd0;

  always_ff @(posedge clk) begin
    if (scan_en) begin
      reset_cycles <= 3'd0;
    end else if (!core_rst_n && reset_cycles != 3'd4) begin
      reset_cycles <= reset_cycles + 3'd1;
    end
  end

  request_stable : assert property (
    @(posedge clk) disable iff (!core_rst_n || !pin_rst_n || scan_en || reset_cycles != 3'd4)
    !(request_seen && $past(request_seen)) || (request_write == $past(request_write) && request_addr == $past(request_addr) && request_data == $past(request_data))
  );

  seed_words_alone : assert property (
    @(posedge clk) disable iff (!core_rst_n || !pin_rst_n || scan_en || reset_cycles != 3'd4)
    !(seed_sending && (write_apply || !holding))
  );

  seed_sent_in_guard : assert property (
    @(posedge clk) disable iff (!core_rst_n || !pin_rst_n || scan_en || reset_cycles != 3'd4)
    !seed_sending || guard > 5'd8
  );

  guard_covers_idle_lag : assert property (
    @(posedge clk) disable iff (!core_rst_n || !pin_rst_n || scan_en || reset_cycles != 3'd4)
    !(holding && guard == 5'd1) || !dp_idle
  );

endmodule
