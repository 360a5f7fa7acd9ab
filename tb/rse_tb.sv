// ============================================================================
// rse_tb.sv : self-checking engine testbench
// ============================================================================

`timescale 1ns/1ps

module rse_tb;
  import rse_ref_pkg::*;

  // ==========================================================================
  // Register map
  // ==========================================================================
  localparam logic [11:0] ADDR_CTRL          = 12'h000;
  localparam logic [11:0] ADDR_STATUS        = 12'h004;
  localparam logic [11:0] ADDR_TICK          = 12'h008;
  localparam logic [11:0] ADDR_SEED0         = 12'h010;
  localparam logic [11:0] ADDR_HALF_LIFE     = 12'h020;
  localparam logic [11:0] ADDR_RAISE         = 12'h024;
  localparam logic [11:0] ADDR_PENALTY       = 12'h028;
  localparam logic [11:0] ADDR_RATE_SHIFT    = 12'h02C;
  localparam logic [11:0] ADDR_NEW_CLASS     = 12'h030;
  localparam logic [11:0] ADDR_AGE_INTERVAL  = 12'h034;
  localparam logic [11:0] ADDR_AGE_LIMIT     = 12'h038;
  localparam logic [11:0] ADDR_MAX_KICKS     = 12'h03C;
  localparam logic [11:0] ADDR_THRESHOLD0    = 12'h040;
  localparam logic [11:0] ADDR_DESC_COUNT0   = 12'h100;
  localparam logic [11:0] ADDR_EVENT_COUNT   = 12'h110;
  localparam logic [11:0] ADDR_HIT_COUNT     = 12'h114;
  localparam logic [11:0] ADDR_MISS_COUNT    = 12'h118;
  localparam logic [11:0] ADDR_MISS_QUEUED   = 12'h11C;
  localparam logic [11:0] ADDR_MISS_FILTERED = 12'h120;
  localparam logic [11:0] ADDR_MISS_DROPPED  = 12'h124;
  localparam logic [11:0] ADDR_INSERT_COUNT  = 12'h128;
  localparam logic [11:0] ADDR_KICK_DROPS    = 12'h12C;
  localparam logic [11:0] ADDR_AGED_COUNT    = 12'h130;

  // ==========================================================================
  // Bench constants
  // ==========================================================================
  localparam int EVENT_LANE   = 4;
  localparam int AXI_TIMEOUT  = 4000;
  localparam int STALL_LIMIT  = 6000;
  localparam int ERROR_PRINTS = 40;

  // An event has no result, so the bench cannot see when it reaches its
  // partition. Every tick and setting of the EVENT_WINDOW cycles after its
  // acceptance is kept as a candidate, three times the longest delay (about
  // 80 cycles) seen in any run.
  localparam int EVENT_WINDOW = 240;

  localparam int GEN_NONE   = 0;
  localparam int GEN_VIRUS  = 1;
  localparam int GEN_RANDOM = 2;
  localparam int GEN_SPOOF  = 3;
  localparam int GEN_FIXED  = 4;

  localparam int MODE_MODEL = 0;
  localparam int MODE_APPLY = 1;

  localparam int READY_HIGH   = 0;
  localparam int READY_RANDOM = 1;
  localparam int READY_LOW    = 2;

  // Reset windows in clk cycles after the pin falls: transfers before
  // CORE_SETTLE may still be taken and are then discarded; from it on,
  // nothing may be accepted or delivered.
  localparam int CORE_SETTLE = 6;
  localparam int AXI_SETTLE  = 8;

  // ==========================================================================
  // Clocks
  // ==========================================================================
  real  period_ns;
  logic clk       = 1'b0;
  logic axi_clk   = 1'b0;
  logic rst_n     = 1'b0;
  logic axi_rst_n = 1'b0;

  // The partition alone runs only in the phases that drive it, so that the
  // other runs do not pay for a fifth partition.
  logic lone_clk  = 1'b0;
  bit   lone_on   = 0;

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns)) begin
      period_ns = 1.0;
    end
    forever begin
      #(period_ns / 2.0);
      clk      = 1'b1;
      axi_clk  = ~axi_clk;
      lone_clk = lone_on;
      #(period_ns / 2.0);
      clk      = 1'b0;
      lone_clk = 1'b0;
    end
  end

  // ==========================================================================
  // Device under test
  // ==========================================================================
  logic [15:0]  tick_count = 16'd0;

  logic [3:0]   desc_valid = 4'd0;
  wire  [3:0]   desc_ready;
  logic [151:0] desc_data [4];

  wire  [3:0]   res_valid;
  logic [3:0]   res_ready = 4'd0;
  wire  [31:0]  res_data [4];

  logic         evt_valid = 1'b0;
  wire          evt_ready;
  logic [135:0] evt_data  = '0;

  logic         s_axi_awvalid = 1'b0;
  wire          s_axi_awready;
  logic [11:0]  s_axi_awaddr  = '0;
  logic [2:0]   s_axi_awprot  = '0;
  logic         s_axi_wvalid  = 1'b0;
  wire          s_axi_wready;
  logic [31:0]  s_axi_wdata   = '0;
  logic [3:0]   s_axi_wstrb   = '0;
  wire          s_axi_bvalid;
  logic         s_axi_bready  = 1'b0;
  wire  [1:0]   s_axi_bresp;
  logic         s_axi_arvalid = 1'b0;
  wire          s_axi_arready;
  logic [11:0]  s_axi_araddr  = '0;
  logic [2:0]   s_axi_arprot  = '0;
  wire          s_axi_rvalid;
  logic         s_axi_rready  = 1'b0;
  wire  [31:0]  s_axi_rdata;
  wire  [1:0]   s_axi_rresp;

  logic         scan_en = 1'b0;
  logic [19:0]  scan_in = '0;
  wire  [19:0]  scan_out;

  initial begin
    for (int l = 0; l < 4; l++) begin
      desc_data[l] = '0;
    end
  end

  rse_engine dut (
    .clk           (clk),
    .axi_clk       (axi_clk),
    .rst_n         (rst_n),
    .axi_rst_n     (axi_rst_n),
    .tick_count    (tick_count),
    .desc0_valid   (desc_valid[0]),
    .desc0_ready   (desc_ready[0]),
    .desc0_data    (desc_data[0]),
    .desc1_valid   (desc_valid[1]),
    .desc1_ready   (desc_ready[1]),
    .desc1_data    (desc_data[1]),
    .desc2_valid   (desc_valid[2]),
    .desc2_ready   (desc_ready[2]),
    .desc2_data    (desc_data[2]),
    .desc3_valid   (desc_valid[3]),
    .desc3_ready   (desc_ready[3]),
    .desc3_data    (desc_data[3]),
    .res0_valid    (res_valid[0]),
    .res0_ready    (res_ready[0]),
    .res0_data     (res_data[0]),
    .res1_valid    (res_valid[1]),
    .res1_ready    (res_ready[1]),
    .res1_data     (res_data[1]),
    .res2_valid    (res_valid[2]),
    .res2_ready    (res_ready[2]),
    .res2_data     (res_data[2]),
    .res3_valid    (res_valid[3]),
    .res3_ready    (res_ready[3]),
    .res3_data     (res_data[3]),
    .evt_valid     (evt_valid),
    .evt_ready     (evt_ready),
    .evt_data      (evt_data),
    .s_axi_awvalid (s_axi_awvalid),
    .s_axi_awready (s_axi_awready),
    .s_axi_awaddr  (s_axi_awaddr),
    .s_axi_awprot  (s_axi_awprot),
    .s_axi_wvalid  (s_axi_wvalid),
    .s_axi_wready  (s_axi_wready),
    .s_axi_wdata   (s_axi_wdata),
    .s_axi_wstrb   (s_axi_wstrb),
    .s_axi_bvalid  (s_axi_bvalid),
    .s_axi_bready  (s_axi_bready),
    .s_axi_bresp   (s_axi_bresp),
    .s_axi_arvalid (s_axi_arvalid),
    .s_axi_arready (s_axi_arready),
    .s_axi_araddr  (s_axi_araddr),
    .s_axi_arprot  (s_axi_arprot),
    .s_axi_rvalid  (s_axi_rvalid),
    .s_axi_rready  (s_axi_rready),
    .s_axi_rdata   (s_axi_rdata),
    .s_axi_rresp   (s_axi_rresp),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // ==========================================================================
  // Partition alone
  // ==========================================================================
  logic         lone_rst_n     = 1'b1;
  logic         lone_req_valid = 1'b0;
  logic [195:0] lone_req_data  = '0;
  wire          lone_req_credit;
  logic         lone_mnt_valid = 1'b0;
  wire          lone_mnt_ready;
  wire          lone_rsp_valid;
  wire  [27:0]  lone_rsp_data;
  wire          lone_ins_valid;
  logic         lone_ins_ready = 1'b0;
  wire          lone_ins_victim;
  wire  [63:0]  lone_ins_data;
  logic         lone_cfg_valid = 1'b0;
  logic [3:0]   lone_cfg_addr  = '0;
  logic [15:0]  lone_cfg_data  = '0;
  logic         lone_scan_en   = 1'b0;
  logic [3:0]   lone_scan_in   = '0;
  wire  [3:0]   lone_scan_out;

  // The test thread writes the inputs a quarter period after a rising edge;
  // registers loaded on the falling edge carry them to the pins, as the
  // engine's drivers do, so that no input changes in the time step of a
  // rising edge. A zero-delay gate-level model whose scan flop reads D
  // through a separate net otherwise samples some of these inputs one
  // cycle late.
  logic         lone_rst_n_pin     = 1'b1;
  logic         lone_req_valid_pin = 1'b0;
  logic [195:0] lone_req_data_pin  = '0;
  logic         lone_mnt_valid_pin = 1'b0;
  logic         lone_ins_ready_pin = 1'b0;
  logic         lone_cfg_valid_pin = 1'b0;
  logic [3:0]   lone_cfg_addr_pin  = '0;
  logic [15:0]  lone_cfg_data_pin  = '0;
  logic         lone_scan_en_pin   = 1'b0;
  logic [3:0]   lone_scan_in_pin   = '0;

  always @(negedge clk) begin
    lone_rst_n_pin     <= lone_rst_n;
    lone_req_valid_pin <= lone_req_valid;
    lone_req_data_pin  <= lone_req_data;
    lone_mnt_valid_pin <= lone_mnt_valid;
    lone_ins_ready_pin <= lone_ins_ready;
    lone_cfg_valid_pin <= lone_cfg_valid;
    lone_cfg_addr_pin  <= lone_cfg_addr;
    lone_cfg_data_pin  <= lone_cfg_data;
    lone_scan_en_pin   <= lone_scan_en;
    lone_scan_in_pin   <= lone_scan_in;
  end

  rse_partition lone_partition (
    .clk        (lone_clk),
    .rst_n      (lone_rst_n_pin),
    .req_valid  (lone_req_valid_pin),
    .req_data   (lone_req_data_pin),
    .req_credit (lone_req_credit),
    .mnt_valid  (lone_mnt_valid_pin),
    .mnt_ready  (lone_mnt_ready),
    .rsp_valid  (lone_rsp_valid),
    .rsp_data   (lone_rsp_data),
    .ins_valid  (lone_ins_valid),
    .ins_ready  (lone_ins_ready_pin),
    .ins_victim (lone_ins_victim),
    .ins_data   (lone_ins_data),
    .cfg_valid  (lone_cfg_valid_pin),
    .cfg_addr   (lone_cfg_addr_pin),
    .cfg_data   (lone_cfg_data_pin),
    .scan_en    (lone_scan_en_pin),
    .scan_in    (lone_scan_in_pin),
    .scan_out   (lone_scan_out)
  );

  // ==========================================================================
  // Bench state
  // ==========================================================================
  rse_ref_model model;
  string        test_name;
  bit           verbose = 0;
  int           errors = 0;
  int           unchecked = 0;
  longint       cycle = 0;
  longint       cycle_limit = 200000;

  // Lane drivers (lane 4 is the event lane)
  bit           drv_valid [5];
  op_t          drv_op [5];
  int           gen_mode [5];
  int           gen_source [5];
  int           gen_gap [5];
  int           gen_pct [5];
  int           gen_cost [5];
  int           gap_left [5];
  int           polarity [5];
  int           op_count [5];
  bit           seen_ready [5];
  int           spoof_avoid_part = -1;
  int           spoof_avoid_row0 = -1;
  int           spoof_only_part = -1;
  bit           drop_offers = 0;

  // Ports in scan shift and until the reset that follows carry no
  // transfers, so their checks pause
  bit           ports_unknown = 0;

  // Longest wait for a result from acceptance, 0 for none
  int           answer_bound = 0;
  longint       answer_worst = 0;

  // Scripts, results in flight and source pools
  rse_lane_lists lists;

  // Results
  op_t          events_pending [$];
  int           res_mode [4];
  int           res_pct [4];
  bit           seen_res_valid [4];
  logic [31:0]  seen_res_data [4];
  bit           res_hold [4];
  int           stall [4];

  // Tallies since the last core reset
  longint       cnt_desc [4];
  longint       cnt_evt;
  longint       cnt_evt_scored;
  longint       cnt_evt_hits;
  longint       cnt_results;
  longint       cnt_hits;
  longint       cnt_status;
  longint       cnt_filtered_model;
  longint       cnt_dropped_model;
  bit           hits_known;
  bit           aged_possible;
  longint       results_lane [4];
  longint       status_lane [4];
  longint       accepted_lane [5];

  // Throughput window. The goal of 3.6 holds at the workload's tick of one
  // every 1,000 cycles, and +tick_period=N measures other tick rates.
  localparam int WORKLOAD_TICK = 1000;
  int           workload_tick = WORKLOAD_TICK;
  bit           measuring = 0;
  longint       measure_cycles = 0;
  longint       measure_desc = 0;

  // Class latency
  localparam int LATENCY_BOUND = 16;
  bit           latency_check = 0;
  int           latency_worst = 0;
  longint       latency_over = 0;
  longint       latency_hist [4][64];
  longint       latency_phase [4][16];

  // Key bits toggled between consecutive transfers of a lane
  localparam int VIRUS_MIN_TOGGLES = 126;
  logic [127:0] last_key [5];
  bit           last_key_valid [5];
  int           toggle_min = 128;
  longint       toggle_sum = 0;
  longint       toggle_count = 0;

  // Ticks and configuration seen by the partitions
  int           tick_value = 0;
  int           tick_period = 0;
  int           tick_step = 1;
  longint       tick_at [$];
  int           tick_val [$];
  cfg_t         cfg_hist [$];
  longint       cfg_early [$];
  longint       cfg_late [$];
  int           age_interval = 1024;
  int           max_kicks = 4;
  bit           enabled = 0;
  logic [127:0] seed_shadow = '0;

  // Reset pins
  int           core_low = 0;
  int           axi_low = 0;
  bit           axi_abort = 0;

  // ==========================================================================
  // Reporting
  // ==========================================================================
  function automatic void fail(string message);
    errors++;
    if (errors <= ERROR_PRINTS) begin
      $display("BENCH ERROR cycle %0d: %s", cycle, message);
    end
  endfunction

  task automatic finish_run();
    errors += model.faults;
    if (unchecked > 0) begin
      $display("BENCH NOTE: %0d hit scores not checked after the model lost track of a source", unchecked);
    end
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL (%0d errors)", errors);
    end
    $finish;
  endtask

  // ==========================================================================
  // Tick and configuration history
  // ==========================================================================
  function automatic void set_tick(int value);
    tick_value = value;
    tick_count = 16'(value);
    tick_at.push_back(cycle);
    tick_val.push_back(value);
    mark_aged();
  endfunction

  function automatic void tick_candidates(longint first, longint last, ref int ticks [$]);
    longint valid_until;
    ticks.delete();
    foreach (tick_at[i]) begin
      valid_until = (i + 1 < tick_at.size()) ? tick_at[i + 1] - 1 : 64'h7FFF_FFFF_FFFF;
      if (tick_at[i] <= last && valid_until >= first) begin
        ticks.push_back(tick_val[i]);
      end
    end
    if (ticks.size() == 0) begin
      ticks.push_back(tick_value);
    end
  endfunction

  function automatic cfg_t current_cfg();
    return cfg_hist[cfg_hist.size() - 1];
  endfunction

  function automatic void cfg_candidates(longint first, longint last, ref cfg_t cfgs [$]);
    longint valid_until;
    cfgs.delete();
    foreach (cfg_hist[i]) begin
      valid_until = (i + 1 < cfg_hist.size()) ? cfg_late[i + 1] : 64'h7FFF_FFFF_FFFF;
      if (cfg_early[i] <= last && valid_until >= first) begin
        cfgs.push_back(cfg_hist[i]);
      end
    end
  endfunction

  function automatic int cfg_begin(cfg_t value);
    cfg_hist.push_back(value);
    cfg_early.push_back(cycle);
    cfg_late.push_back(64'h7FFF_FFFF_FFFF);
    return cfg_hist.size() - 1;
  endfunction

  // The copy in the partitions follows the acknowledge by a few cycles
  function automatic void cfg_end(int index);
    cfg_late[index] = cycle + 16;
  endfunction

  function automatic void cfg_reset();
    cfg_hist.delete();
    cfg_early.delete();
    cfg_late.delete();
    void'(cfg_begin(default_cfg()));
    cfg_late[0] = cycle;
  endfunction

  // A stored word that the aging sweep may invalidate at any time is no
  // longer known
  function automatic void mark_aged();
    cfg_t c;
    if (model == null || age_interval == 0) begin
      return;
    end
    c = current_cfg();
    foreach (model.sources[i]) begin
      if ((model.sources[i].state == PRESENT || model.sources[i].state == PENDING)
          && model.sources[i].words.size() > 0
          && (tick_value - int'(model.sources[i].oldest_utime())) >= int'(c.age_limit) - 2) begin
        model.sources[i].state = UNKNOWN;
        aged_possible = 1;
      end
    end
  endfunction

  // ==========================================================================
  // Ops
  // ==========================================================================
  function automatic op_t make_op(int lane, int sid, int kind, int amount);
    op_t op;
    op.sid = sid;
    op.lane = lane;
    op.kind = kind;
    op.code = (kind == KIND_VIOL) ? 1 : 0;
    op.amount = amount;
    op.tag = op_count[lane] & 16'hFFFF;
    op_count[lane]++;
    op.accept = 0;
    op.mode = MODE_MODEL;
    op.expect_hit = -1;
    op.expect_status = -1;
    return op;
  endfunction

  function automatic void queue_lookup(int lane, int sid, int cost);
    lists.script_push(lane, make_op(lane, sid, KIND_LOOKUP, cost));
  endfunction

  function automatic void queue_event(int sid, int kind, int amount);
    lists.script_push(EVENT_LANE, make_op(EVENT_LANE, sid, kind, amount));
  endfunction

  function automatic void queue_expect(int lane, int sid, int cost, int hit, int status);
    op_t op;
    op = make_op(lane, sid, KIND_LOOKUP, cost);
    op.expect_hit = hit;
    op.expect_status = status;
    lists.script_push(lane, op);
  endfunction

  // ==========================================================================
  // Generators
  // ==========================================================================
  // Power virus. Every lookup hits a source inserted during warm-up. A lane
  // draws its next descriptor from a partition that no other lane's waiting
  // descriptor targets, uniformly among its own sources there, and it
  // alternates between the two polarities of the pools, so every descriptor
  // and event toggles at least 126 of its 128 key bits (and all 128 when the
  // draw is the complement of the last key). The workload run measures the
  // toggles and fails below that.
  function automatic int pick_virus(int lane);
    bit taken [4];
    int choices [$];
    int p;
    int sid;
    for (int q = 0; q < 4; q++) begin
      taken[q] = 0;
    end
    for (int l = 0; l < 4; l++) begin
      if (l != lane && drv_valid[l]) begin
        taken[model.sources[drv_op[l].sid].part] = 1;
      end
    end
    for (int q = 0; q < 4; q++) begin
      if (!taken[q] && lists.pool_size(lane, q, polarity[lane]) > 0) begin
        choices.push_back(q);
      end
    end
    if (choices.size() == 0) begin
      for (int q = 0; q < 4; q++) begin
        if (lists.pool_size(lane, q, polarity[lane]) > 0) begin
          choices.push_back(q);
        end
      end
    end
    if (choices.size() == 0) begin
      return lists.all_get(lane, rng_below(lists.all_size(lane)));
    end
    p = choices[rng_below(choices.size())];
    sid = lists.pool_get(lane, p, polarity[lane], rng_below(lists.pool_size(lane, p, polarity[lane])));
    polarity[lane] ^= 1;
    return sid;
  endfunction

  function automatic int new_spoof(int lane);
    logic [127:0] key;
    int           sid;
    for (int tries = 0; tries < 64; tries++) begin
      key = rng_key();
      sid = model.add_source(key, lane);
      if (model.sources[sid].part != spoof_avoid_part
          && model.sources[sid].row[0] / 8 != spoof_avoid_row0
          && (spoof_only_part < 0 || model.sources[sid].part == spoof_only_part)) begin
        return sid;
      end
    end
    return sid;
  endfunction

  function automatic bit next_op(int lane, output op_t op);
    int sid;
    int kind;
    if (lists.script_size(lane) > 0) begin
      op = lists.script_pop(lane);
      return 1;
    end
    if (gen_mode[lane] == GEN_NONE) begin
      return 0;
    end
    if (rng_below(100) >= gen_pct[lane]) begin
      return 0;
    end
    case (gen_mode[lane])
      GEN_VIRUS:  sid = pick_virus(lane);
      GEN_RANDOM: sid = lists.all_get(lane, rng_below(lists.all_size(lane)));
      GEN_SPOOF:  sid = new_spoof(lane);
      default:    sid = gen_source[lane];
    endcase
    if (sid < 0) begin
      return 0;
    end
    if (lane == EVENT_LANE) begin
      kind = (rng_below(2) == 0) ? KIND_PASS : KIND_VIOL;
      op = make_op(lane, sid, kind, rng_below(64));
    end else begin
      op = make_op(lane, sid, KIND_LOOKUP, 1 + rng_below(gen_cost[lane]));
    end
    return 1;
  endfunction

  function automatic void drive_lane(int lane);
    op_t op;
    logic [127:0] key;
    if (drv_valid[lane]) begin
      return;
    end
    if (gap_left[lane] > 0) begin
      gap_left[lane]--;
      return;
    end
    if (!next_op(lane, op)) begin
      return;
    end
    drv_valid[lane] = 1;
    drv_op[lane] = op;
    key = model.sources[op.sid].key;
    if (lane == EVENT_LANE) begin
      evt_data = {6'(op.amount), 2'(op.code), key};
    end else begin
      desc_data[lane] = {8'(op.amount), 16'(op.tag), key};
    end
  endfunction

  // ==========================================================================
  // Acceptance
  // ==========================================================================
  function automatic void accept(int lane);
    op_t       op;
    rse_source s;
    int        toggles;
    op = drv_op[lane];
    op.accept = cycle;
    if (verbose) begin
      $display("ACCEPT cycle %0d lane %0d tag %0d source %0d", cycle, lane, op.tag, op.sid);
    end
    drv_valid[lane] = 0;
    gap_left[lane] = gen_gap[lane];
    accepted_lane[lane]++;
    if (measuring && last_key_valid[lane]) begin
      toggles = $countones(model.sources[op.sid].key ^ last_key[lane]);
      toggle_min = (toggles < toggle_min) ? toggles : toggle_min;
      toggle_sum += toggles;
      toggle_count++;
    end
    last_key[lane] = model.sources[op.sid].key;
    last_key_valid[lane] = 1;
    if (lane < EVENT_LANE) begin
      cnt_desc[lane]++;
      lists.inflight_push(lane, op);
      if (measuring) begin
        measure_desc++;
      end
      return;
    end

    cnt_evt++;
    if (op.kind == KIND_SPARE) begin
      return;
    end
    cnt_evt_scored++;
    s = model.sources[op.sid];
    if (model.exact[s.part] && s.state == PRESENT) begin
      cnt_evt_hits++;
      events_pending.push_back(op);
    end else begin
      // A missed event may queue an insert that the bench cannot see
      hits_known = 0;
      if (model.exact[s.part]) begin
        model.lose_partition(s.part);
      end
    end
  endfunction

  // Events have no result, so they are applied once no tick or setting
  // they could have met is still open
  function automatic void apply_events(bit all);
    op_t       op;
    rse_source s;
    int        ticks [$];
    cfg_t      cfgs [$];
    longint    last;
    string     expected;
    while (events_pending.size() > 0) begin
      op = events_pending[0];
      if (!all && cycle - op.accept < EVENT_WINDOW) begin
        return;
      end
      events_pending.delete(0);
      s = model.sources[op.sid];
      if (!model.exact[s.part] || s.state != PRESENT) begin
        continue;
      end
      last = all ? cycle : op.accept + EVENT_WINDOW;
      tick_candidates(op.accept - 1, last, ticks);
      cfg_candidates(op.accept - 1, last, cfgs);
      void'(evaluate(s, op.kind, op.amount, ticks, cfgs, 0, 0, 0, expected));
    end
  endfunction

  // ==========================================================================
  // Class latency
  // ==========================================================================
  // Counted as in the Muscari-RSE Specification, section 8.1: "edge 0 the
  // one that accepts the descriptor", and "RESULT is the edge that takes the
  // result, one after resN_valid rises" (14 cycles without contention). With
  // resN_ready held high a result is taken at the first edge that shows it,
  // so the latency is RESULT minus ACCEPT minus one. The phase is the
  // accepting edge's place in a 16-cycle tick period.
  function automatic void check_latency(int lane, op_t op);
    int latency;
    int phase;
    latency = int'(cycle - op.accept) - 1;
    phase = int'(op.accept % 16);
    latency_hist[lane][(latency < 63) ? latency : 63]++;
    latency_phase[lane][phase]++;
    if (latency > latency_worst) begin
      latency_worst = latency;
    end
    if (latency > LATENCY_BOUND) begin
      latency_over++;
      if (latency_over == 1) begin
        fail($sformatf("lane %0d op %0d accepted at edge %0d (tick phase %0d): resN_valid after %0d cycles, bound %0d",
                       lane, op.tag, op.accept, phase, latency, LATENCY_BOUND));
      end
    end
  endfunction

  function automatic void latency_clear();
    for (int l = 0; l < 4; l++) begin
      foreach (latency_hist[l][k]) begin
        latency_hist[l][k] = 0;
      end
      for (int phase = 0; phase < 16; phase++) begin
        latency_phase[l][phase] = 0;
      end
    end
  endfunction

  // ==========================================================================
  // Result check
  // ==========================================================================
  function automatic bit class_allowed(int cls, cfg_t cfgs [$]);
    foreach (cfgs[i]) begin
      if (int'(cfgs[i].new_class) == cls) begin
        return 1;
      end
    end
    return 0;
  endfunction

  function automatic void queue_insert(op_t op, rse_source s, int ticks [$], cfg_t cfgs [$]);
    int p;
    p = s.part;
    if (!model.exact[p]) begin
      return;
    end
    if (model.last_queued_lane[p] >= 0 && model.last_queued_lane[p] != op.lane
        && model.last_queued_result[p] >= op.accept) begin
      model.lose_partition(p);
      return;
    end
    model.last_queued_lane[p] = op.lane;
    model.last_queued_result[p] = cycle;
    if (s.state == UNKNOWN || s.state == ABSENT) begin
      for (int w = 0; w < 4; w++) begin
        if (model.slot[p][w][s.row[w]] == op.sid) begin
          model.slot[p][w][s.row[w]] = -1;
        end
      end
      s.state = ABSENT;
      s.words.delete();
      foreach (ticks[t]) begin
        foreach (cfgs[c]) begin
          s.add_word(initial_word(op.kind, op.amount, 16'(ticks[t]), cfgs[c]));
        end
      end
    end
    model.insert(op.sid, tick_value, int'(current_cfg().age_limit), max_kicks);
    model.add_pending(p, op.sid);
  endfunction

  function automatic void take_result(int lane, logic [31:0] data);
    op_t       op;
    rse_source s;
    int        hit;
    int        cls;
    int        score;
    int        status;
    int        ticks [$];
    cfg_t      cfgs [$];
    string     expected;
    string     where;

    if (lists.inflight_size(lane) == 0) begin
      fail($sformatf("lane %0d: result %08h with nothing in flight", lane, data));
      return;
    end
    op = lists.inflight_pop(lane);
    results_lane[lane]++;
    cnt_results++;
    hit = int'(data[19]);
    cls = int'(data[18:16]);
    score = int'(data[30:20]);
    status = int'(data[31]);
    if (hit == 1) begin
      cnt_hits++;
    end
    if (status == 1) begin
      cnt_status++;
      status_lane[lane]++;
    end
    s = model.sources[op.sid];
    if (verbose) begin
      $display("RESULT cycle %0d lane %0d tag %0d source %0d p%0d state %0d: %08h", cycle, lane, op.tag, op.sid,
               s.part, s.state, data);
    end
    where = $sformatf("lane %0d op %0d (accepted %0d) source %0d p%0d", lane, op.tag, op.accept, op.sid, s.part);

    if (data[15:0] != 16'(op.tag)) begin
      fail($sformatf("%s: context %04h, expected %04h (lost or reordered result)", where, data[15:0], 16'(op.tag)));
      return;
    end
    if (latency_check) begin
      check_latency(lane, op);
    end

    tick_candidates(op.accept - 1, cycle - 10, ticks);
    cfg_candidates(op.accept - 1, cycle, cfgs);

    if (op.expect_hit >= 0 && hit != op.expect_hit) begin
      fail($sformatf("%s: hit %0d, the case expects %0d", where, hit, op.expect_hit));
    end
    if (op.expect_status >= 0 && status != op.expect_status) begin
      fail($sformatf("%s: status %0d, the case expects %0d", where, status, op.expect_status));
    end
    if (hit == 1 && status != 0) begin
      fail($sformatf("%s: status 1 on a hit", where));
    end
    if (hit == 0 && (score != 0 || !class_allowed(cls, cfgs))) begin
      fail($sformatf("%s: miss with score %0d class %0d, expected score 0 class %0d",
                     where, score, cls, cfgs[0].new_class));
    end

    if (!model.exact[s.part]) begin
      return;
    end

    // A miss not queued is filtered when its key is among the last eight
    // queued in the partition, and is dropped otherwise
    if (hit == 0) begin
      if (status == 1) begin
        model.filter_queue(s.part, op.sid);
      end else if (model.filter_holds(s.part, op.sid)) begin
        cnt_filtered_model++;
      end else begin
        cnt_dropped_model++;
      end
    end

    case (s.state)
      PRESENT, PENDING: begin
        if (hit == 1) begin
          if (s.state == PENDING) begin
            model.confirm(op.sid);
          end
          if (op.mode == MODE_APPLY) begin
            void'(evaluate(s, op.kind, op.amount, ticks, cfgs, 0, score, cls, expected));
          end else if (!evaluate(s, op.kind, op.amount, ticks, cfgs, 1, score, cls, expected)) begin
            if (s.lost > 0) begin
              unchecked++;
            end else begin
              fail($sformatf("%s: hit score %0d class %0d, expected %s", where, score, cls, expected));
            end
          end
        end else if (s.state == PRESENT) begin
          fail($sformatf("%s: miss on a source held in the table", where));
        end else if (status == 1) begin
          queue_insert(op, s, ticks, cfgs);
        end
      end
      ABSENT: begin
        if (hit == 1) begin
          fail($sformatf("%s: hit on a source not in the table", where));
        end else if (status == 1) begin
          queue_insert(op, s, ticks, cfgs);
        end
      end
      LEAVING: begin
        if (hit == 0 && status == 1) begin
          model.lose_partition(s.part);
        end
      end
      default: begin
        if (hit == 0 && status == 1) begin
          queue_insert(op, s, ticks, cfgs);
        end
      end
    endcase
  endfunction

  // ==========================================================================
  // Core clock step, on the falling edge
  // ==========================================================================
  function automatic void core_reset_flush();
    for (int l = 0; l < 4; l++) begin
      lists.inflight_clear(l);
      res_hold[l] = 0;
      cnt_desc[l] = 0;
    end
    events_pending.delete();
    cnt_evt = 0;
    cnt_evt_scored = 0;
    cnt_evt_hits = 0;
    cnt_results = 0;
    cnt_hits = 0;
    cnt_status = 0;
    cnt_filtered_model = 0;
    cnt_dropped_model = 0;
    hits_known = 1;
    aged_possible = 0;
    model.commit_seed(128'd0);
    model.insert_count = 0;
    model.kick_drops = 0;
    cfg_reset();
    age_interval = 1024;
    max_kicks = 4;
    enabled = 0;
    seed_shadow = '0;
  endfunction

  function automatic void core_step();
    bit in_reset;
    cycle++;

    // Reset pins
    if (!rst_n) begin
      core_low++;
      if (core_low == CORE_SETTLE) begin
        core_reset_flush();
      end
    end else begin
      core_low = 0;
    end
    if (!axi_rst_n) begin
      axi_low++;
    end else begin
      axi_low = 0;
    end
    in_reset = (core_low > 0);

    // Scan shift
    if (ports_unknown) begin
      for (int l = 0; l < 5; l++) begin
        drv_valid[l] = 0;
        seen_ready[l] = 0;
      end
      for (int l = 0; l < 4; l++) begin
        seen_res_valid[l] = 0;
        res_hold[l] = 0;
        stall[l] = 0;
        res_ready[l] = 1'b0;
      end
      desc_valid = 4'd0;
      evt_valid = 1'b0;
      watchdog();
      return;
    end

    // Transfers at the rising edge just passed
    for (int l = 0; l < 5; l++) begin
      if (drv_valid[l] && seen_ready[l]) begin
        if (in_reset) begin
          drv_valid[l] = 0;
        end else begin
          accept(l);
        end
      end
    end
    for (int l = 0; l < 4; l++) begin
      if (seen_res_valid[l] && res_ready[l]) begin
        stall[l] = 0;
        if (!in_reset) begin
          take_result(l, seen_res_data[l]);
        end
      end else if (lists.inflight_size(l) > 0 && res_ready[l]) begin
        stall[l]++;
        if (stall[l] == STALL_LIMIT) begin
          fail($sformatf("lane %0d: no result for %0d cycles with %0d in flight", l, STALL_LIMIT,
                         lists.inflight_size(l)));
        end
      end
    end

    // Oldest result outstanding on each lane
    if (answer_bound > 0 && !in_reset) begin
      check_answers();
    end

    // A lane holds at most its reorder depth plus the output register
    for (int l = 0; l < 4; l++) begin
      if (lists.inflight_size(l) > 25) begin
        fail($sformatf("lane %0d: %0d results outstanding", l, lists.inflight_size(l)));
      end
    end

    // Outputs for the next rising edge
    for (int l = 0; l < 4; l++) begin
      if (res_hold[l] && !in_reset && (!res_valid[l] || res_data[l] != seen_res_data[l])) begin
        fail($sformatf("lane %0d: result changed or withdrawn before it was taken", l));
      end
      seen_ready[l] = desc_ready[l];
      seen_res_valid[l] = res_valid[l];
      seen_res_data[l] = res_data[l];
    end
    seen_ready[EVENT_LANE] = evt_ready;

    // Nothing is taken or delivered while the core is in reset
    if (core_low >= CORE_SETTLE) begin
      if (desc_ready != 4'd0 || evt_ready) begin
        fail($sformatf("ready high %0d cycles into the core reset", core_low));
      end
      if (res_valid != 4'd0) begin
        fail($sformatf("result valid %0d cycles into the core reset", core_low));
      end
    end
    if (core_low >= CORE_SETTLE + 2 && (s_axi_awready || s_axi_wready || s_axi_arready)) begin
      fail("AXI ready high while the core is in reset");
    end
    if (axi_low >= AXI_SETTLE && (s_axi_awready || s_axi_wready || s_axi_arready
                                  || s_axi_bvalid || s_axi_rvalid)) begin
      fail("AXI handshake signal high in the AXI reset");
    end

    // Tick
    if (tick_period > 0 && cycle % tick_period == 0) begin
      set_tick(tick_value + tick_step);
    end
    apply_events(0);

    // Result ready
    for (int l = 0; l < 4; l++) begin
      case (res_mode[l])
        READY_LOW:    res_ready[l] = 1'b0;
        READY_RANDOM: res_ready[l] = (rng_below(100) < res_pct[l]);
        default:      res_ready[l] = 1'b1;
      endcase
      res_hold[l] = seen_res_valid[l] && !res_ready[l];
    end

    // Offers
    if (drop_offers) begin
      for (int l = 0; l < 5; l++) begin
        drv_valid[l] = 0;
        lists.script_clear(l);
      end
      drop_offers = 0;
    end
    for (int k = 0; k < 4; k++) begin
      drive_lane((k + int'(cycle)) % 4);
    end
    drive_lane(EVENT_LANE);
    for (int l = 0; l < 4; l++) begin
      desc_valid[l] = drv_valid[l];
    end
    evt_valid = drv_valid[EVENT_LANE];

    if (measuring) begin
      measure_cycles++;
    end
    watchdog();
  endfunction

  function automatic void watchdog();
    if (cycle > cycle_limit) begin
      fail($sformatf("watchdog: %0d cycles", cycle));
      $display("BENCH FAIL (watchdog)");
      $finish;
    end
  endfunction

  // A result missing past the bound means a held partition, and nothing
  // that follows can pass, so the run ends there.
  function automatic void check_answers();
    bit     seen [4];
    longint waited;
    for (int l = 0; l < 4; l++) begin
      seen[l] = 0;
    end
    foreach (lists.inflight[i]) begin
      if (!seen[lists.inflight[i].lane]) begin
        seen[lists.inflight[i].lane] = 1;
        waited = cycle - lists.inflight[i].accept;
        answer_worst = (waited > answer_worst) ? waited : answer_worst;
        if (waited > answer_bound) begin
          fail($sformatf("lane %0d op %0d (source %0d, partition %0d) accepted at cycle %0d: no result after %0d cycles, bound %0d",
                         lists.inflight[i].lane, lists.inflight[i].tag, lists.inflight[i].sid,
                         model.sources[lists.inflight[i].sid].part, lists.inflight[i].accept, waited, answer_bound));
          $display("BENCH FAIL (%0d errors)", errors);
          $finish;
        end
      end
    end
  endfunction

  always @(negedge clk) begin
    core_step();
  end

  // ==========================================================================
  // Test thread timing
  // ==========================================================================
  // The test thread acts a quarter period after a rising edge, away from
  // both clock edges and from the falling-edge drivers.
  task automatic step();
    @(posedge clk);
    #(period_ns / 4.0);
  endtask

  task automatic cycles(int count);
    repeat (count) begin
      step();
    end
  endtask

  task automatic axi_step();
    @(posedge axi_clk);
    #(period_ns / 4.0);
  endtask

  // ==========================================================================
  // AXI4-Lite master
  // ==========================================================================
  task automatic axi_write_body(input logic [11:0] addr, input logic [31:0] data, input logic [3:0] strb,
                                output bit ok);
    bit          aw_open;
    bit          w_open;
    bit          aw_seen;
    bit          w_seen;
    bit          b_seen;
    logic [1:0]  resp;
    int          waited;

    ok = 0;
    s_axi_awaddr = addr;
    s_axi_awvalid = 1'b1;
    s_axi_wdata = data;
    s_axi_wstrb = strb;
    s_axi_wvalid = 1'b1;
    s_axi_bready = 1'b1;
    aw_open = 1;
    w_open = 1;
    waited = 0;
    while (aw_open || w_open) begin
      aw_seen = s_axi_awready;
      w_seen = s_axi_wready;
      axi_step();
      if (aw_open && aw_seen) begin
        aw_open = 0;
        s_axi_awvalid = 1'b0;
      end
      if (w_open && w_seen) begin
        w_open = 0;
        s_axi_wvalid = 1'b0;
      end
      waited++;
      if (axi_abort || waited > AXI_TIMEOUT) begin
        if (!axi_abort) begin
          fail($sformatf("AXI write to %03h not accepted", addr));
        end
        s_axi_awvalid = 1'b0;
        s_axi_wvalid = 1'b0;
        s_axi_bready = 1'b0;
        return;
      end
    end
    b_seen = 0;
    while (!b_seen) begin
      b_seen = s_axi_bvalid;
      resp = s_axi_bresp;
      axi_step();
      waited++;
      if (axi_abort || waited > AXI_TIMEOUT) begin
        if (!axi_abort) begin
          fail($sformatf("AXI write to %03h got no response", addr));
        end
        s_axi_bready = 1'b0;
        return;
      end
    end
    s_axi_bready = 1'b0;
    if (resp != 2'b00) begin
      fail($sformatf("AXI write to %03h response %0d", addr, resp));
    end
    ok = 1;
  endtask

  task automatic axi_read_body(input logic [11:0] addr, output logic [31:0] data, output bit ok);
    bit          ar_open;
    bit          ar_seen;
    bit          r_seen;
    logic [1:0]  resp;
    int          waited;

    ok = 0;
    data = '0;
    s_axi_araddr = addr;
    s_axi_arvalid = 1'b1;
    s_axi_rready = 1'b1;
    ar_open = 1;
    waited = 0;
    while (ar_open) begin
      ar_seen = s_axi_arready;
      axi_step();
      if (ar_seen) begin
        ar_open = 0;
        s_axi_arvalid = 1'b0;
      end
      waited++;
      if (axi_abort || waited > AXI_TIMEOUT) begin
        if (!axi_abort) begin
          fail($sformatf("AXI read of %03h not accepted", addr));
        end
        s_axi_arvalid = 1'b0;
        s_axi_rready = 1'b0;
        return;
      end
    end
    r_seen = 0;
    while (!r_seen) begin
      r_seen = s_axi_rvalid;
      data = s_axi_rdata;
      resp = s_axi_rresp;
      axi_step();
      waited++;
      if (axi_abort || waited > AXI_TIMEOUT) begin
        if (!axi_abort) begin
          fail($sformatf("AXI read of %03h got no data", addr));
        end
        s_axi_rready = 1'b0;
        return;
      end
    end
    s_axi_rready = 1'b0;
    if (resp != 2'b00) begin
      fail($sformatf("AXI read of %03h response %0d", addr, resp));
    end
    ok = 1;
  endtask

  // One process runs every AXI transfer, so the test thread's calls stay
  // small.
  int          axi_kind = 0;
  logic [11:0] axi_addr = '0;
  logic [31:0] axi_wdata = '0;
  logic [3:0]  axi_strb = '0;
  logic [31:0] axi_rdata = '0;
  bit          axi_ok = 0;
  bit          axi_start = 0;
  bit          axi_finished = 0;

  always begin
    wait (axi_start);
    if (axi_kind == 1) begin
      axi_write_body(axi_addr, axi_wdata, axi_strb, axi_ok);
    end else begin
      axi_read_body(axi_addr, axi_rdata, axi_ok);
    end
    axi_finished = 1;
    wait (!axi_start);
    axi_finished = 0;
  end

  task automatic axi_write(input logic [11:0] addr, input logic [31:0] data, input logic [3:0] strb,
                           output bit ok);
    axi_kind = 1;
    axi_addr = addr;
    axi_wdata = data;
    axi_strb = strb;
    axi_start = 1;
    wait (axi_finished);
    ok = axi_ok;
    axi_start = 0;
    wait (!axi_finished);
  endtask

  task automatic axi_read(input logic [11:0] addr, output logic [31:0] data, output bit ok);
    axi_kind = 2;
    axi_addr = addr;
    axi_start = 1;
    wait (axi_finished);
    data = axi_rdata;
    ok = axi_ok;
    axi_start = 0;
    wait (!axi_finished);
  endtask

  // ==========================================================================
  // AXI4-Lite port monitor
  // ==========================================================================
  // The slave holds one read and one write outstanding, answers only what
  // it took and keeps a response stable until it is taken. The block reads
  // the values that the rising edge takes, before the slave's registers
  // update.
  int          axi_reads_open = 0;
  int          axi_aw_taken = 0;
  int          axi_w_taken = 0;
  int          axi_writes_open = 0;
  bit          axi_r_waiting = 0;
  bit          axi_b_waiting = 0;
  logic [31:0] axi_r_waiting_data = '0;

  always @(posedge axi_clk) begin
    bit ar_edge;
    bit r_edge;
    bit aw_edge;
    bit w_edge;
    bit b_edge;
    if (!axi_rst_n || ports_unknown) begin
      axi_reads_open = 0;
      axi_aw_taken = 0;
      axi_w_taken = 0;
      axi_writes_open = 0;
      axi_r_waiting = 0;
      axi_b_waiting = 0;
    end else begin
      ar_edge = s_axi_arvalid && s_axi_arready;
      r_edge  = s_axi_rvalid && s_axi_rready;
      aw_edge = s_axi_awvalid && s_axi_awready;
      w_edge  = s_axi_wvalid && s_axi_wready;
      b_edge  = s_axi_bvalid && s_axi_bready;

      // Responses
      if (axi_r_waiting && (!s_axi_rvalid || s_axi_rdata != axi_r_waiting_data)) begin
        fail("AXI read data withdrawn or changed before it was taken");
      end
      if (axi_b_waiting && !s_axi_bvalid) begin
        fail("AXI write response withdrawn before it was taken");
      end
      if (s_axi_rvalid && axi_reads_open == 0) begin
        fail("AXI read data offered with no read outstanding");
      end
      if (s_axi_bvalid && axi_writes_open == 0) begin
        fail("AXI write response offered with no write outstanding");
      end
      axi_r_waiting = s_axi_rvalid && !s_axi_rready;
      axi_r_waiting_data = s_axi_rdata;
      axi_b_waiting = s_axi_bvalid && !s_axi_bready;

      // Requests
      axi_reads_open += int'(ar_edge) - int'(r_edge);
      if (aw_edge) begin
        axi_aw_taken++;
      end
      if (w_edge) begin
        axi_w_taken++;
      end
      if (axi_aw_taken > 0 && axi_w_taken > 0) begin
        axi_aw_taken--;
        axi_w_taken--;
        axi_writes_open++;
      end
      if (b_edge) begin
        axi_writes_open--;
      end
      if (axi_reads_open > 1) begin
        fail("AXI slave took a second read with one outstanding");
      end
      if (axi_writes_open + axi_aw_taken > 1 || axi_writes_open + axi_w_taken > 1) begin
        fail("AXI slave took a second write with one outstanding");
      end
    end
  end

  // A read whose data is held back for a while, with a second read offered
  // behind it. The second must wait until the first has been taken.
  task automatic axi_read_pair(input logic [11:0] first_addr, input logic [11:0] second_addr, input int hold,
                               output logic [31:0] first_data, output logic [31:0] second_data);
    bit seen;
    int waited;
    first_data = '0;
    second_data = '0;
    s_axi_rready = 1'b0;
    s_axi_araddr = first_addr;
    s_axi_arvalid = 1'b1;
    waited = 0;
    seen = 0;
    while (!seen && waited < AXI_TIMEOUT) begin
      seen = s_axi_arready;
      axi_step();
      waited++;
    end
    s_axi_araddr = second_addr;
    while (!s_axi_rvalid && waited < AXI_TIMEOUT) begin
      axi_step();
      waited++;
    end
    first_data = s_axi_rdata;
    repeat (hold) begin
      axi_step();
    end
    s_axi_rready = 1'b1;
    axi_step();
    s_axi_rready = 1'b0;
    seen = 0;
    while (!seen && waited < AXI_TIMEOUT) begin
      seen = s_axi_arready;
      axi_step();
      waited++;
    end
    s_axi_arvalid = 1'b0;
    while (!s_axi_rvalid && waited < AXI_TIMEOUT) begin
      axi_step();
      waited++;
    end
    second_data = s_axi_rdata;
    s_axi_rready = 1'b1;
    axi_step();
    s_axi_rready = 1'b0;
    if (waited >= AXI_TIMEOUT) begin
      fail($sformatf("overlapping AXI reads of %03h and %03h not answered", first_addr, second_addr));
    end
  endtask

  // ==========================================================================
  // Partition alone: engine registers and port monitor
  // ==========================================================================
  // The block stands for the engine side of the partition port and reads the
  // values that each rising edge takes. ins_ready is a register, as in the
  // engine. It is high for a victim on offer, for the beats of a transfer in
  // progress, and while the bench holds a queue entry open for a miss. A
  // test may hold a started miss at its next beat with lone_beat_hold.
  //
  // A victim follows its INSERT response within a few cycles, behind at most
  // the last two beats of a started miss, so 24 cycles is ample.
  localparam int LONE_TICK         = 100;
  localparam int LONE_VICTIM_BOUND = 24;

  typedef struct {
    logic [127:0] key;
    int           amount;
  } lone_sent_t;

  typedef struct {
    logic [127:0] key;
    logic [63:0]  word;
  } lone_entry_t;

  bit           lone_watch = 0;
  longint       lone_cycle = 0;
  int           lone_credits = 0;
  logic [27:0]  lone_responses [$];
  lone_sent_t   lone_sent [$];
  bit           lone_miss_open = 0;
  bit           lone_beat_hold = 0;
  longint       lone_open_cycle = -1;
  int           lone_beat = 0;
  bit           lone_beat_victim = 0;
  logic [63:0]  lone_beats [3];
  lone_entry_t  lone_queued [$];
  bit           lone_victim_due = 0;
  longint       lone_victim_since = 0;
  longint       lone_victim_worst = 0;
  logic [127:0] lone_victim_key = '0;
  logic [63:0]  lone_victim_word = '0;
  bit           lone_clear_watch = 0;
  bit           lone_broken = 0;
  int           lone_misses = 0;
  int           lone_victims = 0;

  function automatic void lone_response(logic [27:0] data);
    lone_sent_t  sent;
    lone_entry_t entry;
    lone_responses.push_back(data);
    if (data[27:25] == 3'(KIND_LOOKUP)) begin
      if (lone_sent.size() == 0) begin
        fail("partition alone: LOOKUP response with no LOOKUP in flight");
        return;
      end
      sent = lone_sent.pop_front();
      if (data[16:15] == 2'd1) begin
        entry.key = sent.key;
        entry.word = initial_word(KIND_LOOKUP, sent.amount, 16'(LONE_TICK), default_cfg());
        lone_queued.push_back(entry);
      end
    end else if (data[27:25] == 3'd3 && data[16:15] == 2'd2) begin
      lone_victim_due = 1;
      lone_victim_since = lone_cycle;
    end
  endfunction

  function automatic void lone_take_beat();
    if (lone_beat == 0) begin
      lone_beat_victim = lone_ins_victim;
      if (lone_ins_victim) begin
        if (!lone_victim_due) begin
          fail("partition alone: victim beat with no victim reported");
        end
        lone_victim_worst = (lone_cycle - lone_victim_since > lone_victim_worst) ? lone_cycle - lone_victim_since
                                                                                 : lone_victim_worst;
        lone_victim_due = 0;
      end else if (lone_clear_watch) begin
        fail("partition alone: beat of a miss taken after the CLEAR that found it not started");
      end else begin
        if (lone_mnt_ready) begin
          fail("partition alone: first beat of a miss taken while mnt_ready is high");
        end
        if (lone_victim_due) begin
          fail("partition alone: miss transfer started while a reported victim waits");
        end
        if (lone_queued.size() == 0) begin
          fail("partition alone: miss beat with no miss queued");
        end
      end
    end else if (lone_ins_victim != lone_beat_victim) begin
      fail($sformatf("partition alone: ins_victim changed at beat %0d", lone_beat));
    end
    lone_beats[lone_beat] = lone_ins_data;
    lone_beat++;
    if (lone_beat < 3) begin
      return;
    end
    lone_beat = 0;
    if (lone_beat_victim) begin
      lone_victims++;
      if ({lone_beats[1], lone_beats[0]} != lone_victim_key || lone_beats[2] != lone_victim_word) begin
        fail($sformatf("partition alone: victim %032h word %016h, expected %032h word %016h",
                       {lone_beats[1], lone_beats[0]}, lone_beats[2], lone_victim_key, lone_victim_word));
      end
    end else if (!lone_clear_watch && lone_queued.size() > 0) begin
      lone_misses++;
      if ({lone_beats[1], lone_beats[0]} != lone_queued[0].key || lone_beats[2] != lone_queued[0].word) begin
        fail($sformatf("partition alone: miss %032h word %016h, expected %032h word %016h",
                       {lone_beats[1], lone_beats[0]}, lone_beats[2], lone_queued[0].key, lone_queued[0].word));
      end
      lone_queued.delete(0);
    end
  endfunction

  always @(posedge lone_clk) begin
    lone_cycle++;
    if (lone_open_cycle >= 0 && lone_cycle >= lone_open_cycle) begin
      lone_miss_open = 1;
      lone_open_cycle = -1;
    end
    if (lone_watch) begin
      if (lone_beat > 0 && !lone_ins_valid) begin
        fail($sformatf("partition alone: ins_valid dropped after beat %0d of a started transfer", lone_beat - 1));
      end
      if (lone_req_credit) begin
        lone_credits++;
      end
      if (lone_rsp_valid) begin
        lone_response(lone_rsp_data);
      end
      if (lone_ins_valid && lone_ins_ready) begin
        lone_take_beat();
      end
      if (lone_victim_due && lone_cycle - lone_victim_since > LONE_VICTIM_BOUND) begin
        fail($sformatf("partition alone: victim not offered %0d cycles after its INSERT response (ins_valid %0d, ins_victim %0d)",
                       LONE_VICTIM_BOUND, lone_ins_valid, lone_ins_victim));
        lone_victim_due = 0;
      end
    end
    lone_ins_ready <= lone_watch && !(lone_beat_hold && lone_beat > 0)
                      && ((lone_ins_valid && lone_ins_victim) || lone_miss_open || lone_beat > 0);
  end

  // ==========================================================================
  // Test sequences
  // ==========================================================================
  // The sequences are class methods so that the simulator builds each one
  // once instead of expanding it at every call.
  class rse_tests;

    // ==========================================================================
    // Register access with the model's view of the settings
    // ==========================================================================
    function automatic cfg_t cfg_with(cfg_t base, logic [11:0] addr, logic [31:0] data);
      cfg_t c;
      c = base;
      case (addr)
        ADDR_HALF_LIFE:  c.hl = data[3:0];
        ADDR_RAISE:      c.raise = data[10:0];
        ADDR_PENALTY:    c.penalty = data[10:0];
        ADDR_RATE_SHIFT: c.rate_shift = data[2:0];
        ADDR_NEW_CLASS:  c.new_class = data[2:0];
        ADDR_AGE_LIMIT:  c.age_limit = data[14:0];
        default: begin
          if (addr >= ADDR_THRESHOLD0 && addr <= ADDR_THRESHOLD0 + 12'h018) begin
            c.thr[(addr - ADDR_THRESHOLD0) >> 2] = data[10:0];
          end
        end
      endcase
      return c;
    endfunction

    task automatic reg_write(input logic [11:0] addr, input logic [31:0] data);
      bit ok;
      int version;
      bit is_cfg;
      is_cfg = (addr >= ADDR_HALF_LIFE && addr <= ADDR_THRESHOLD0 + 12'h018
                && addr != ADDR_AGE_INTERVAL && addr != ADDR_MAX_KICKS);
      version = -1;
      if (is_cfg) begin
        version = cfg_begin(cfg_with(current_cfg(), addr, data));
      end
      axi_write(addr, data, 4'hF, ok);
      if (version >= 0) begin
        cfg_end(version);
      end
      if (!ok) begin
        return;
      end
      case (addr)
        ADDR_CTRL: begin
          if (data[1] && !data[0] && !enabled) begin
            model.commit_seed(seed_shadow);
          end
          enabled = data[0];
        end
        ADDR_AGE_INTERVAL: begin
          age_interval = int'(data[15:0]);
          mark_aged();
        end
        ADDR_MAX_KICKS: max_kicks = int'(data[2:0]);
        default: begin
          if (addr >= ADDR_SEED0 && addr <= ADDR_SEED0 + 12'h00C) begin
            seed_shadow[32 * ((addr - ADDR_SEED0) >> 2) +: 32] = data;
          end
        end
      endcase
    endtask

    task automatic reg_read(input logic [11:0] addr, output logic [31:0] data);
      bit ok;
      axi_read(addr, data, ok);
    endtask

    task automatic reg_expect(input logic [11:0] addr, input logic [31:0] value, input string what);
      logic [31:0] data;
      bit ok;
      axi_read(addr, data, ok);
      if (ok && data != value) begin
        fail($sformatf("%s: register %03h reads %08h, expected %08h", what, addr, data, value));
      end
    endtask

    task automatic commit_seed(input logic [127:0] seed);
      for (int k = 0; k < 4; k++) begin
        reg_write(ADDR_SEED0 + 12'(4 * k), seed[32 * k +: 32]);
      end
      reg_write(ADDR_CTRL, 32'h2);
    endtask

    // ==========================================================================
    // Phases
    // ==========================================================================
    task automatic pulse_resets(input int core_cycles, input int axi_cycles);
      if (core_cycles > 0) begin
        rst_n = 1'b0;
      end
      if (axi_cycles > 0) begin
        axi_rst_n = 1'b0;
      end
      for (int c = 0; c < (core_cycles > axi_cycles ? core_cycles : axi_cycles); c++) begin
        step();
        if (c + 1 == core_cycles) begin
          rst_n = 1'b1;
        end
        if (c + 1 == axi_cycles) begin
          axi_rst_n = 1'b1;
        end
      end
    endtask

    task automatic bring_up(input bit new_seed);
      rst_n = 1'b0;
      axi_rst_n = 1'b0;
      cycles(12);
      rst_n = 1'b1;
      axi_rst_n = 1'b1;
      if (new_seed) begin
        commit_seed(rng_key());
      end
      reg_write(ADDR_CTRL, 32'h1);
    endtask

    task automatic stop_traffic();
      for (int l = 0; l < 5; l++) begin
        gen_mode[l] = GEN_NONE;
      end
    endtask

    task automatic wait_drained(input int limit);
      int waited;
      bit busy;
      waited = 0;
      busy = 1;
      while (busy && waited < limit) begin
        busy = 0;
        // Lanes that run a generator are not waited for
        for (int l = 0; l < 5; l++) begin
          if (gen_mode[l] == GEN_NONE && (drv_valid[l] || lists.script_size(l) > 0
                                          || (l < 4 && lists.inflight_size(l) > 0))) begin
            busy = 1;
          end
        end
        step();
        waited++;
      end
      if (busy) begin
        fail($sformatf("traffic not drained after %0d cycles", limit));
      end
    endtask

    task automatic wait_idle(input int limit);
      logic [31:0] data;
      int          seen;
      longint      start;
      start = cycle;
      seen = 0;
      cycles(32);
      while (seen < 2 && cycle - start < limit) begin
        reg_read(ADDR_STATUS, data);
        seen = data[1] ? seen + 1 : 0;
        if (seen < 2) begin
          cycles(16);
        end
      end
      if (seen < 2) begin
        fail($sformatf("STATUS.IDLE not set within %0d cycles", limit));
      end
      model.settle();
    endtask

    task automatic quiet(input int limit);
      stop_traffic();
      wait_drained(limit);
      wait_idle(limit);
      apply_events(1);
    endtask

    task automatic check_counters(input string where);
      logic [31:0] data;
      logic [31:0] hits;
      logic [31:0] misses;
      logic [31:0] queued;
      logic [31:0] filtered;
      logic [31:0] dropped;
      bit          all_exact;
      for (int l = 0; l < 4; l++) begin
        reg_expect(ADDR_DESC_COUNT0 + 12'(4 * l), 32'(cnt_desc[l]), $sformatf("%s DESC_COUNT%0d", where, l));
      end
      reg_expect(ADDR_EVENT_COUNT, 32'(cnt_evt), $sformatf("%s EVENT_COUNT", where));
      reg_read(ADDR_HIT_COUNT, hits);
      reg_read(ADDR_MISS_COUNT, misses);
      if (hits + misses != 32'(cnt_results + cnt_evt_scored)) begin
        fail($sformatf("%s: HIT_COUNT %0d + MISS_COUNT %0d, expected %0d lookups and events", where, hits,
                       misses, cnt_results + cnt_evt_scored));
      end
      if (hits_known && hits != 32'(cnt_hits + cnt_evt_hits)) begin
        fail($sformatf("%s: HIT_COUNT %0d, expected %0d", where, hits, cnt_hits + cnt_evt_hits));
      end
      reg_read(ADDR_MISS_QUEUED, queued);
      reg_read(ADDR_MISS_FILTERED, filtered);
      reg_read(ADDR_MISS_DROPPED, dropped);
      if (queued + filtered + dropped != misses) begin
        fail($sformatf("%s: MISS_QUEUED %0d + MISS_FILTERED %0d + MISS_DROPPED %0d differ from MISS_COUNT %0d",
                       where, queued, filtered, dropped, misses));
      end
      if (queued < 32'(cnt_status)) begin
        fail($sformatf("%s: MISS_QUEUED %0d below %0d queued results", where, queued, cnt_status));
      end
      all_exact = hits_known;
      for (int p = 0; p < 4; p++) begin
        all_exact &= model.exact[p];
      end
      if (all_exact) begin
        reg_expect(ADDR_INSERT_COUNT, 32'(model.insert_count), $sformatf("%s INSERT_COUNT", where));
        reg_expect(ADDR_KICK_DROPS, 32'(model.kick_drops), $sformatf("%s KICK_DROPS", where));
      end
      if (!aged_possible) begin
        reg_expect(ADDR_AGED_COUNT, 32'd0, $sformatf("%s AGED_COUNT", where));
      end
    endtask

    // Insert every listed source: look each up once from lane 0, wait for the
    // insert queue to empty, repeat for those not queued, then check each hits.
    // A partition queues one miss at a time and drops the misses that follow
    // it closely, so each round takes the partitions in turn.
    task automatic warm_up(input int sids [$], input int cost_max);
      int remaining [$];
      int round;
      int taken;
      remaining = sids;
      round = 0;
      while (remaining.size() > 0 && round < 40) begin
        taken = 0;
        for (int turn = 0; taken < remaining.size(); turn++) begin
          for (int p = 0; p < 4; p++) begin
            int seen;
            seen = 0;
            foreach (remaining[i]) begin
              if (model.sources[remaining[i]].part == p) begin
                if (seen == turn) begin
                  queue_lookup(0, remaining[i], 1 + rng_below(cost_max));
                  taken++;
                end
                seen++;
              end
            end
          end
        end
        wait_drained(20000);
        wait_idle(20000);
        remaining.delete();
        foreach (sids[i]) begin
          if (model.sources[sids[i]].state == ABSENT) begin
            remaining.push_back(sids[i]);
          end
        end
        round++;
      end
      if (remaining.size() > 0) begin
        logic [31:0] filtered;
        logic [31:0] dropped;
        reg_read(ADDR_MISS_FILTERED, filtered);
        reg_read(ADDR_MISS_DROPPED, dropped);
        fail($sformatf("warm-up: %0d sources never queued (first in p%0d, MISS_FILTERED %0d, MISS_DROPPED %0d)",
                       remaining.size(), model.sources[remaining[0]].part, filtered, dropped));
      end
      foreach (sids[i]) begin
        queue_expect(0, sids[i], 1 + rng_below(cost_max), 1, 0);
      end
      wait_drained(20000);
    endtask

    // ==========================================================================
    // Source construction
    // ==========================================================================
    function automatic logic [33:0] hash_target(int part, int row0, int row1, int row2, int row3);
      return {8'(row3), 8'(row2), 8'(row1), 8'(row0), 2'(part)};
    endfunction

    function automatic int add_placed(int part, int row0, int lane);
      logic [33:0] care;
      care = {24'h0, 8'hFF, 2'b11};
      return model.add_source(model.solve_key(hash_target(part, row0, 0, 0, 0), care), lane);
    endfunction

    // Key i of a pool family: the base, or its complement for polarity 1,
    // with bit i flipped (none for i = 128)
    function automatic logic [127:0] pool_key(logic [127:0] base, int index, int pol);
      logic [127:0] key;
      key = pol ? ~base : base;
      if (index < 128) begin
        key[index] = ~key[index];
      end
      return key;
    endfunction

    // Each lane's pool holds complement pairs of keys, base ^ e and
    // ~base ^ e, where the base is the lane's own and e flips one bit or
    // none. A key of one polarity differs from the complement of any key of
    // the other in at most two bits, so a lane that alternates polarity
    // toggles at least 126 of the 128 key bits on every transfer, and all 128
    // when it draws the complement of its last key. A pair stays whole when
    // both its keys are needed.
    function automatic void build_pools(int per_pool, int event_per_pool);
      logic [127:0] base;
      int           part [129][2];
      bit           used [129][2];
      int           have [4][2];
      int           want;
      int           sid;
      int           missing;
      bit           found;

      missing = 0;
      for (int l = 0; l < 5; l++) begin
        lists.pool_clear(l);
        want = (l == EVENT_LANE) ? event_per_pool : per_pool;
        if (want == 0) begin
          continue;
        end

        // Base with enough keys of each polarity in every partition
        found = 0;
        for (int attempt = 0; attempt < 32 && !found; attempt++) begin
          base = rng_key();
          for (int p = 0; p < 4; p++) begin
            have[p][0] = 0;
            have[p][1] = 0;
          end
          for (int i = 0; i < 129; i++) begin
            for (int pol = 0; pol < 2; pol++) begin
              part[i][pol] = hash_part(ref_hash(pool_key(base, i, pol), model.seed));
              have[part[i][pol]][pol]++;
              used[i][pol] = 0;
            end
          end
          found = 1;
          for (int p = 0; p < 4; p++) begin
            if (have[p][0] < want || have[p][1] < want) begin
              found = 0;
            end
          end
        end
        if (!found) begin
          missing += 8 * want;
          continue;
        end

        // Whole pairs first, then single keys for the places left
        for (int i = 0; i < 129; i++) begin
          if (lists.pool_size(l, part[i][0], 0) < want && lists.pool_size(l, part[i][1], 1) < want) begin
            for (int pol = 0; pol < 2; pol++) begin
              sid = model.add_source(pool_key(base, i, pol), l);
              lists.pool_add(l, part[i][pol], pol, sid);
              used[i][pol] = 1;
            end
          end
        end
        for (int i = 0; i < 129; i++) begin
          for (int pol = 0; pol < 2; pol++) begin
            if (!used[i][pol] && lists.pool_size(l, part[i][pol], pol) < want) begin
              sid = model.add_source(pool_key(base, i, pol), l);
              lists.pool_add(l, part[i][pol], pol, sid);
              used[i][pol] = 1;
            end
          end
        end
        for (int p = 0; p < 4; p++) begin
          for (int pol = 0; pol < 2; pol++) begin
            missing += want - lists.pool_size(l, p, pol);
          end
        end
      end
      if (missing > 0) begin
        fail($sformatf("source pools not filled (%0d missing)", missing));
      end
    endfunction

    function automatic void all_pool_sources(ref int sids [$]);
      sids.delete();
      for (int l = 0; l < 5; l++) begin
        for (int i = 0; i < lists.all_size(l); i++) begin
          sids.push_back(lists.all_get(l, i));
        end
      end
    endfunction

    // Look up every source of the pools once from its own lane and check it
    task automatic check_pools();
      for (int l = 0; l < 5; l++) begin
        for (int i = 0; i < lists.all_size(l); i++) begin
          queue_expect(l % 4, lists.all_get(l, i), rng_below(8), 1, 0);
        end
      end
      wait_drained(20000);
    endtask

    // Exact check of PASS and VIOL: at half-life 0 an elapsed time of 11
    // ticks decays every score to 0, which makes every source's word known
    // again after events whose tick could not be told.
    task automatic check_events();
      int sid;
      reg_write(ADDR_HALF_LIFE, 32'd0);
      set_tick(tick_value + 12);
      check_pools();
      wait_idle(20000);
      for (int i = 0; i < lists.all_size(EVENT_LANE); i++) begin
        sid = lists.all_get(EVENT_LANE, i);
        queue_event(sid, KIND_PASS, rng_below(64));
        queue_event(sid, KIND_VIOL, rng_below(64));
      end
      quiet(20000);
      check_pools();
      wait_idle(20000);
    endtask

    task automatic start_traffic(input int mode, input int events);
      for (int l = 0; l < 4; l++) begin
        gen_mode[l] = mode;
        gen_pct[l] = 100;
        gen_gap[l] = 0;
      end
      gen_mode[EVENT_LANE] = events ? mode : GEN_NONE;
      gen_pct[EVENT_LANE] = 100;
      gen_gap[EVENT_LANE] = 0;
    endtask

    // ==========================================================================
    // Runs
    // ==========================================================================
    task automatic run_throughput(input bit virus);
      int     sids [$];
      real    figure;

      bring_up(1);
      reg_write(ADDR_RATE_SHIFT, 32'd0);
      build_pools(3, 2);
      all_pool_sources(sids);
      warm_up(sids, 3);
      wait_idle(20000);

      tick_period = workload_tick;
      start_traffic(virus ? GEN_VIRUS : GEN_RANDOM, 1);
      cycles(600);
      measure_cycles = 0;
      measure_desc = 0;
      toggle_min = 128;
      toggle_sum = 0;
      toggle_count = 0;
      measuring = 1;
      cycles(virus ? 4000 : 3000);
      measuring = 0;
      figure = real'(measure_desc) / real'(measure_cycles);
      if (virus) begin
        $display("WORKLOAD key bits toggled per transfer: least %0d, mean %0.2f over %0d transfers", toggle_min,
                 real'(toggle_sum) / real'(toggle_count), toggle_count);
        if (toggle_min < VIRUS_MIN_TOGGLES) begin
          fail($sformatf("workload: a transfer toggled only %0d key bits", toggle_min));
        end
      end
      quiet(20000);
      tick_period = 0;
      check_pools();
      wait_idle(20000);
      check_counters("after traffic");

      if (workload_tick != WORKLOAD_TICK) begin
        $display("WORKLOAD tick every %0d cycles", workload_tick);
      end
      if (virus) begin
        $display("FIGURE descriptors_per_cycle %0.3f", figure);
        if (figure < 3.6 && workload_tick == WORKLOAD_TICK) begin
          fail($sformatf("workload: %0.3f descriptors per cycle, below 3.6", figure));
        end
      end else begin
        $display("FIGURE descriptors_per_cycle_random %0.3f", figure);
      end
    endtask

    // ==========================================================================
    // Partition corners: ways 2 and 3, row 0, a full forwarding buffer
    // ==========================================================================
    int corner_part = 0;

    function automatic int add_at(int row0, int row1, int row2, int row3);
      return model.add_source(model.solve_key(hash_target(corner_part, row0, row1, row2, row3), '1), 0);
    endfunction

    function automatic int free_odd_row(int way);
      int row;
      do begin
        row = 2 * rng_below(128) + 1;
      end while (model.slot[corner_part][way][row] != -1);
      return row;
    endfunction

    task automatic stream(input int sid, input int count);
      for (int k = 0; k < count; k++) begin
        queue_lookup(0, sid, 16);
      end
      wait_drained(20000);
      cycles(40);
    endtask

    // Sources are inserted one by one so that each lands in the way its
    // rows leave free: way 2 and way 3 hold row 0 and odd rows.
    task automatic run_deep_ways();
      int first;
      int second;
      int way2_zero;
      int way3_zero;
      int way2_odd;
      int way3_odd;
      int way3_other;
      int chain [$];
      int fill [$];
      int first_ways [$];
      int one [$];
      int row0;
      int sid;

      if (model.slot[corner_part][2][0] != -1 || model.slot[corner_part][3][0] != -1
          || model.slot[corner_part][2][5] != -1) begin
        fail($sformatf("deep ways: partition %0d rows already taken", corner_part));
        return;
      end
      row0 = free_odd_row(0);
      first      = add_at(row0, free_odd_row(1), 9, 11);
      second     = add_at(row0, free_odd_row(1), 13, 15);
      way2_zero  = add_at(row0, model.sources[second].row[1], 0, 17);
      way3_zero  = add_at(row0, model.sources[second].row[1], 0, 0);
      way2_odd   = add_at(row0, model.sources[second].row[1], 5, 19);
      way3_odd   = add_at(row0, model.sources[second].row[1], 0, 21);
      way3_other = add_at(row0, model.sources[second].row[1], 5, 23);
      chain = '{first, second, way2_zero, way3_zero, way2_odd, way3_odd, way3_other};
      foreach (chain[i]) begin
        one = '{chain[i]};
        warm_up(one, 15);
        wait_idle(20000);
      end

      // Known scores in row 0 of ways 2 and 3
      for (int k = 0; k < 3; k++) begin
        queue_expect(0, way2_zero, 200, 1, 0);
        queue_expect(0, way3_zero, 200, 1, 0);
      end
      wait_drained(20000);
      cycles(40);

      // Back-to-back ops on one odd row hold its entry in the buffer, so
      // the other bank of the way may take a drain and the row-0 words
      // must stay as they are.
      stream(way3_odd, 120);
      stream(way2_odd, 120);
      stream(way3_other, 120);
      wait_idle(20000);
      foreach (chain[i]) begin
        queue_expect(0, chain[i], 3, 1, 0);
      end
      wait_drained(20000);
      wait_idle(20000);

      // Sources with odd rows in every way keep the whole buffer from
      // draining while they stream, so the credit guard must stop the
      // engine before the buffer overflows. Most of them sit in ways 2 and
      // 3 behind the chain above, so that these ways hold several entries.
      for (int i = 0; i < 32; i++) begin
        int way;
        int row;
        way = (i % 4 == 0) ? 0 : (i % 4 == 1) ? 2 : 3;
        row = free_odd_row(way);
        case (way)
          0:       sid = add_at(row, free_odd_row(1), free_odd_row(2), free_odd_row(3));
          2:       sid = add_at(model.sources[first].row[0], model.sources[second].row[1], row, free_odd_row(3));
          default: sid = add_at(model.sources[first].row[0], model.sources[second].row[1], 5, row);
        endcase
        fill.push_back(sid);
        model.slot[corner_part][way][row] = sid;
      end
      foreach (fill[i]) begin
        int way;
        way = (i % 4 == 0) ? 0 : (i % 4 == 1) ? 2 : 3;
        model.slot[corner_part][way][model.sources[fill[i]].row[way]] = -1;
      end
      warm_up(fill, 15);
      wait_idle(20000);

      // The odd rows of ways 1 to 3 join each pass at a different place,
      // so that their entries take different slots of the buffer. Ops are
      // repeated a few places later, when their entries are searched in
      // the buffer.
      for (int pass = 0; pass < 12; pass++) begin
        int list [$];
        int order [$];
        list = fill;
        list.insert(2 + 3 * pass, way3_other);
        list.insert(2 + 3 * pass, way2_odd);
        list.insert(2 + 3 * pass, way3_odd);
        list.insert(2 + 3 * pass, second);
        foreach (list[i]) begin
          order.push_back(list[i]);
          if (i >= 6) begin
            order.push_back(list[i - 6]);
          end
          if (i >= 11) begin
            order.push_back(list[i - 11]);
          end
          if (i >= 5 && (list[i - 5] == way2_odd || list[i - 5] == way3_odd || list[i - 5] == way3_other)) begin
            order.push_back(list[i - 5]);
          end
        end
        foreach (order[i]) begin
          queue_expect(i % 4, order[i], 1 + rng_below(60), 1, 0);
        end
        wait_drained(20000);
      end
      wait_idle(20000);
      foreach (fill[i]) begin
        queue_expect(i % 4, fill[i], 1 + rng_below(60), 1, 0);
      end
      foreach (chain[i]) begin
        queue_expect(i % 4, chain[i], 3, 1, 0);
      end
      wait_drained(20000);
      wait_idle(20000);

      // An insert after the fill needs the buffer empty again
      sid = add_at(free_odd_row(0), free_odd_row(1), free_odd_row(2), free_odd_row(3));
      one = '{sid};
      warm_up(one, 15);
      wait_idle(20000);

      // Fill of way 0 alone, so that the deepest entries reached at each
      // stop of the credit guard hold way 0
      first_ways.delete();
      for (int i = 0; i < 24; i++) begin
        int row;
        row = free_odd_row(0);
        sid = add_at(row, free_odd_row(1), free_odd_row(2), free_odd_row(3));
        first_ways.push_back(sid);
        model.slot[corner_part][0][row] = sid;
      end
      foreach (first_ways[i]) begin
        model.slot[corner_part][0][model.sources[first_ways[i]].row[0]] = -1;
      end
      warm_up(first_ways, 15);
      wait_idle(20000);
      for (int pass = 0; pass < 8; pass++) begin
        foreach (first_ways[i]) begin
          queue_expect(i % 4, first_ways[i], 1 + rng_below(60), 1, 0);
        end
        wait_drained(20000);
      end
      wait_idle(20000);
      foreach (first_ways[i]) begin
        queue_expect(i % 4, first_ways[i], 1, 1, 0);
      end
      wait_drained(20000);
      wait_idle(20000);
    endtask

    // ==========================================================================
    // Class latency under a one-source flood
    // ==========================================================================
    task automatic latency_report(input string what, input int lane);
      string histogram;
      int    phases;
      longint count;
      histogram = "";
      count = 0;
      foreach (latency_hist[lane][k]) begin
        if (latency_hist[lane][k] > 0) begin
          histogram = {histogram, $sformatf(" %0d:%0d", k, latency_hist[lane][k])};
          count += latency_hist[lane][k];
        end
      end
      phases = 0;
      for (int phase = 0; phase < 16; phase++) begin
        if (latency_phase[lane][phase] > 0) begin
          phases++;
        end
      end
      $display("LATENCY %s lane %0d: %0d descriptors, %0d of 16 tick phases, cycles:count%s", what, lane, count,
               phases, histogram);
      if (count == 0) begin
        fail($sformatf("latency %s: lane %0d delivered nothing", what, lane));
      end
    endtask

    // The lane floods its own source back to back, and the partner lane,
    // when one is given, floods another partition beside it. The tick
    // advances every 16 cycles, the fastest allowed, so that tick changes
    // meet the flood's ops at every stage.
    task automatic latency_flood(input int lane, input int partner, input int sources [4]);
      string what;
      what = (partner < 0) ? "alone" : $sformatf("beside lane %0d", partner);
      latency_clear();
      latency_check = 1;
      tick_period = 16;
      foreach (sources[l]) begin
        if (l == lane || l == partner) begin
          gen_mode[l] = GEN_FIXED;
          gen_source[l] = sources[l];
          gen_pct[l] = 100;
          gen_gap[l] = 0;
          gen_cost[l] = 3;
        end
      end
      cycles(2400);
      stop_traffic();
      wait_drained(20000);
      latency_check = 0;
      tick_period = 0;
      latency_report(what, lane);
      if (partner >= 0) begin
        latency_report(what, partner);
      end
      wait_idle(20000);
    endtask

    // Lanes 0 and 1 flood partitions 0 and 2 at site W, lanes 3 and 2
    // partitions 3 and 1 at site E
    task automatic latency_runs();
      int sources [4];
      int sids [$];
      int part [4] = '{0, 2, 1, 3};
      for (int l = 0; l < 4; l++) begin
        sources[l] = add_in_part(part[l], l);
        sids.push_back(sources[l]);
      end
      warm_up(sids, 3);
      wait_idle(20000);

      // AGE ops are exclusive at their partition, which is contention
      reg_write(ADDR_AGE_INTERVAL, 32'd0);
      latency_worst = 0;
      latency_over = 0;
      latency_flood(0, -1, sources);
      latency_flood(3, -1, sources);
      latency_flood(0, 1, sources);
      latency_flood(3, 2, sources);
      reg_write(ADDR_AGE_INTERVAL, 32'd1024);
      check_counters("latency");
      $display("FIGURE latency_worst_cycles %0d", latency_worst);
      if (latency_over > 0) begin
        fail($sformatf("latency: %0d descriptors over %0d cycles", latency_over, LATENCY_BOUND));
      end
    endtask

    task automatic run_latency();
      bring_up(1);
      latency_runs();
    endtask

    // Class latency at the default settings, R1, R3 and two lanes on one
    // source
    task automatic run_same_source();
      int     sids [$];
      int     target;
      int     partner;
      int     sid;

      bring_up(1);
      latency_runs();

      reg_write(ADDR_HALF_LIFE, 32'd2);
      reg_write(ADDR_RATE_SHIFT, 32'd1);
      reg_write(ADDR_NEW_CLASS, 32'd5);
      target = model.add_source(rng_key(), 0);
      partner = model.add_source(rng_key(), 1);
      sids.push_back(target);
      sids.push_back(partner);
      for (int l = 1; l < 4; l++) begin
        lists.all_clear(l);
        while (lists.all_size(l) < 8) begin
          sid = model.add_source(rng_key(), l);
          if (model.sources[sid].part == model.sources[target].part) begin
            lists.all_add(l, sid);
            sids.push_back(sid);
          end
        end
      end
      warm_up(sids, 15);
      wait_idle(20000);

      // R1: every cycle across tick changes, then gaps of 1, 2 and 3
      tick_period = 23;
      gen_mode[0] = GEN_FIXED;
      gen_source[0] = target;
      gen_pct[0] = 100;
      gen_cost[0] = 16;
      for (int gap = 0; gap <= 3; gap++) begin
        gen_gap[0] = gap;
        cycles(240);
      end

      // R3: gaps of 3 and 4 while the other lanes keep the buffer draining
      for (int l = 1; l < 4; l++) begin
        gen_mode[l] = GEN_RANDOM;
        gen_pct[l] = 100;
        gen_gap[l] = 0;
        gen_cost[l] = 8;
      end
      for (int gap = 3; gap <= 4; gap++) begin
        gen_gap[0] = gap;
        cycles(300);
      end
      for (int l = 1; l < 4; l++) begin
        gen_gap[l] = 1;
      end
      for (int gap = 1; gap <= 4; gap++) begin
        gen_gap[0] = gap;
        cycles(150);
      end
      quiet(20000);

      // Two lanes on one source in the same cycles, same tick: the final word
      // does not depend on their order
      tick_period = 0;
      set_tick(tick_value + 5);
      for (int k = 0; k < 40; k++) begin
        op_t op;
        op = make_op(0, partner, KIND_LOOKUP, rng_below(16));
        op.mode = MODE_APPLY;
        lists.script_push(0, op);
        op = make_op(1, partner, KIND_LOOKUP, rng_below(16));
        op.mode = MODE_APPLY;
        lists.script_push(1, op);
      end
      wait_drained(20000);
      wait_idle(20000);
      queue_expect(0, partner, 3, 1, 0);
      queue_expect(2, target, 3, 1, 0);
      wait_drained(20000);
      check_counters("same source");

      run_deep_ways();
      check_counters("deep ways");
    endtask

    // R4, R5, C1, C2, C5
    task automatic run_maintenance();
      int     sids [$];
      int     rows_held [$];
      int     fresh;
      int     stale [$];
      int     colliding [$];
      int     sid;
      int     base_tick;
      logic [33:0] target;
      logic [31:0] data;
      logic [31:0] aged_before;
      logic [31:0] drops_before;
      logic [31:0] inserts_before;
      longint model_drops;
      longint model_inserts;
      int     part;
      bit     free;

      bring_up(0);
      reg_write(ADDR_AGE_INTERVAL, 32'd0);
      reg_write(ADDR_CTRL, 32'h0);
      commit_seed(rng_key());
      reg_write(ADDR_CTRL, 32'h1);
      set_tick(100);

      // --- R4: insert into a row whose newest word is still buffered ---------
      for (int i = 0; i < 16; i++) begin
        sid = add_placed(0, 2 * i, i % 4);
        sids.push_back(sid);
        lists.all_add(i % 4, sid);
      end
      warm_up(sids, 3);
      wait_idle(20000);
      reg_write(ADDR_AGE_LIMIT, 32'd8);
      set_tick(tick_value + 20);
      for (int l = 0; l < 4; l++) begin
        gen_mode[l] = GEN_RANDOM;
        gen_pct[l] = 100;
        gen_gap[l] = 0;
        gen_cost[l] = 4;
      end
      cycles(80);
      target = hash_target(0, 2 * 3, rng_below(256), rng_below(256), rng_below(256));
      fresh = model.add_source(model.solve_key(target, '1), 0);
      gen_mode[0] = GEN_NONE;
      cycles(4);
      queue_lookup(0, fresh, 2);
      cycles(10);
      gen_mode[0] = GEN_RANDOM;
      cycles(200);
      quiet(20000);
      if (model.sources[fresh].state == PRESENT && model.sources[fresh].ways[0] == 0) begin
        fail("model placed the new source over a buffered entry");
      end
      queue_expect(1, fresh, 1, 1, 0);
      check_pools();
      wait_idle(20000);
      check_counters("R4");

      // --- R5: inserts and aging under full traffic --------------------------
      for (int l = 0; l < 5; l++) begin
        lists.all_clear(l);
      end
      sids.delete();
      for (int l = 0; l < 3; l++) begin
        for (int i = 0; i < 8; i++) begin
          sid = model.add_source(rng_key(), l);
          if (model.sources[sid].row[0] < 16) begin
            i--;
            continue;
          end
          lists.all_add(l, sid);
          sids.push_back(sid);
        end
      end
      for (int p = 0; p < 4; p++) begin
        for (int i = 0; i < 2; i++) begin
          sid = add_placed(p, 1 + 2 * i, 3);
          stale.push_back(sid);
          sids.push_back(sid);
        end
      end
      reg_write(ADDR_AGE_LIMIT, 32'd64);
      warm_up(sids, 3);
      wait_idle(20000);
      base_tick = tick_value;
      reg_read(ADDR_AGED_COUNT, aged_before);
      for (int l = 0; l < 3; l++) begin
        gen_mode[l] = GEN_RANDOM;
        gen_pct[l] = 100;
        gen_gap[l] = 0;
      end
      spoof_avoid_part = -1;
      spoof_avoid_row0 = 1;
      gen_mode[3] = GEN_SPOOF;
      gen_pct[3] = 10;
      gen_gap[3] = 0;
      tick_period = 16;
      cycles(1300);
      reg_write(ADDR_AGE_INTERVAL, 32'd48);
      cycles(1400);
      reg_write(ADDR_AGE_INTERVAL, 32'd0);
      tick_period = 0;
      quiet(20000);
      reg_read(ADDR_AGED_COUNT, data);
      if (data == aged_before) begin
        fail("R5: no entry aged out under traffic");
      end
      foreach (stale[i]) begin
        queue_lookup(0, stale[i], 1);
      end
      for (int l = 0; l < 3; l++) begin
        for (int i = 0; i < lists.all_size(l); i++) begin
          queue_expect(l, lists.all_get(l, i), 1, 1, 0);
        end
      end
      wait_drained(20000);
      wait_idle(20000);
      spoof_avoid_row0 = -1;

      // --- C1: a full insert queue of spoofed misses and a kick chain --------
      reg_write(ADDR_AGE_LIMIT, 32'd4096);
      set_tick(tick_value + 1);
      free = 0;
      while (!free) begin
        target = hash_target(3, rng_below(256), rng_below(256), rng_below(256), rng_below(256));
        free = 1;
        for (int w = 0; w < 4; w++) begin
          if (model.slot[3][w][target[2 + 8 * w +: 8]] >= 0) begin
            free = 0;
          end
        end
      end
      for (int i = 0; i < 7; i++) begin
        colliding.push_back(model.add_source(model.solve_key(target, '1), 0));
      end
      sids.delete();
      for (int i = 0; i < 4; i++) begin
        sids.push_back(colliding[i]);
      end
      warm_up(sids, 3);
      wait_idle(20000);
      spoof_avoid_part = 3;
      for (int l = 1; l < 4; l++) begin
        gen_mode[l] = GEN_SPOOF;
        gen_pct[l] = 100;
        gen_gap[l] = 0;
      end
      cycles(400);
      for (int i = 4; i < 7; i++) begin
        for (int tries = 0; tries < 40 && model.sources[colliding[i]].state == ABSENT; tries++) begin
          queue_lookup(0, colliding[i], 1);
          wait_drained(5000);
          cycles(8);
        end
        if (model.sources[colliding[i]].state == ABSENT) begin
          fail("C1: a colliding source was never queued");
        end
      end
      cycles(200);
      quiet(30000);
      spoof_avoid_part = -1;
      foreach (colliding[i]) begin
        queue_lookup(0, colliding[i], 1);
      end
      wait_drained(20000);
      wait_idle(20000);
      reg_read(ADDR_KICK_DROPS, data);
      if (data != 32'(model.kick_drops)) begin
        fail($sformatf("C1: KICK_DROPS %0d, expected %0d", data, model.kick_drops));
      end

      // --- C2: an insert into an idle partition --------------------------------
      reg_write(ADDR_CTRL, 32'h0);
      commit_seed(rng_key());
      reg_write(ADDR_CTRL, 32'h1);
      for (int l = 0; l < 5; l++) begin
        lists.all_clear(l);
      end
      build_pools(2, 0);
      all_pool_sources(sids);
      warm_up(sids, 3);
      wait_idle(20000);
      for (int p = 0; p < 4; p++) begin
        for (int l = 1; l < 4; l++) begin
          lists.all_clear(l);
          for (int q = 0; q < 4; q++) begin
            if (q != p) begin
              for (int pol = 0; pol < 2; pol++) begin
                for (int i = 0; i < lists.pool_size(l, q, pol); i++) begin
                  lists.all_add(l, lists.pool_get(l, q, pol, i));
                end
              end
            end
          end
          gen_mode[l] = GEN_RANDOM;
          gen_pct[l] = 100;
          gen_gap[l] = 0;
        end
        cycles(60);
        do begin
          fresh = model.add_source(rng_key(), 0);
        end while (model.sources[fresh].part != p);
        queue_expect(0, fresh, 1, 0, 1);
        for (int k = 0; k < 40; k++) begin
          queue_lookup(0, lists.pool_get(0, p, k % 2, (k / 2) % lists.pool_size(0, p, k % 2)), 1);
        end
        wait_drained(20000);
        cycles(40);
        stop_traffic();
        wait_drained(20000);
        wait_idle(20000);
        queue_expect(0, fresh, 1, 1, 0);
        wait_drained(20000);
      end
      check_pools();
      wait_idle(20000);

      // --- C1 at MAX_KICKS 7: a kick count of 7 ends the chain ----------------
      // Five keys share every row index. The fifth finds its four ways full,
      // and so does every victim, so the chain writes seven times (the insert
      // and six reinserts) and drops the victim whose count reaches 7.
      reg_write(ADDR_MAX_KICKS, 32'd7);
      part = rng_below(4);
      free = 0;
      while (!free) begin
        target = hash_target(part, rng_below(256), rng_below(256), rng_below(256), rng_below(256));
        free = 1;
        for (int w = 0; w < 4; w++) begin
          if (model.slot[part][w][target[2 + 8 * w +: 8]] >= 0) begin
            free = 0;
          end
        end
      end
      colliding.delete();
      for (int i = 0; i < 5; i++) begin
        colliding.push_back(model.add_source(model.solve_key(target, '1), 0));
      end
      sids.delete();
      for (int i = 0; i < 4; i++) begin
        sids.push_back(colliding[i]);
      end
      warm_up(sids, 3);
      wait_idle(20000);
      reg_read(ADDR_KICK_DROPS, drops_before);
      reg_read(ADDR_INSERT_COUNT, inserts_before);
      model_drops = model.kick_drops;
      model_inserts = model.insert_count;

      // The other lanes keep every partition busy, the chain's among them
      for (int l = 1; l < 4; l++) begin
        lists.all_clear(l);
        for (int q = 0; q < 4; q++) begin
          for (int pol = 0; pol < 2; pol++) begin
            for (int i = 0; i < lists.pool_size(l, q, pol); i++) begin
              lists.all_add(l, lists.pool_get(l, q, pol, i));
            end
          end
        end
        gen_mode[l] = GEN_RANDOM;
        gen_pct[l] = 100;
        gen_gap[l] = 0;
      end
      cycles(60);
      queue_expect(0, colliding[4], 1, 0, 1);
      cycles(600);
      quiet(20000);
      if (model.kick_drops - model_drops != 1 || model.insert_count - model_inserts != 7) begin
        fail($sformatf("C1 at MAX_KICKS 7: model gave %0d writes and %0d drops, expected 7 and 1",
                       model.insert_count - model_inserts, model.kick_drops - model_drops));
      end
      reg_expect(ADDR_KICK_DROPS, drops_before + 32'd1, "C1 at MAX_KICKS 7 KICK_DROPS");
      reg_expect(ADDR_INSERT_COUNT, inserts_before + 32'd7, "C1 at MAX_KICKS 7 INSERT_COUNT");

      // Normal ops to the partition resume, and the dropped key misses
      check_pools();
      foreach (colliding[i]) begin
        queue_expect(0, colliding[i], 1, (model.sources[colliding[i]].state == PRESENT) ? 1 : 0, -1);
      end
      wait_drained(20000);
      wait_idle(20000);
      reg_expect(ADDR_KICK_DROPS, 32'(model.kick_drops - model_drops) + drops_before, "C1 at MAX_KICKS 7 KICK_DROPS");
      reg_write(ADDR_MAX_KICKS, 32'd4);

      // --- C5: an aged source that returns is queued on its first miss --------
      reg_write(ADDR_CTRL, 32'h0);
      commit_seed(rng_key());
      reg_write(ADDR_CTRL, 32'h1);
      reg_write(ADDR_AGE_LIMIT, 32'd32);
      sid = add_placed(1, 2, 0);
      sids.delete();
      sids.push_back(sid);
      warm_up(sids, 3);
      wait_idle(20000);
      reg_read(ADDR_AGED_COUNT, aged_before);
      set_tick(tick_value + 40);
      reg_write(ADDR_AGE_INTERVAL, 32'd4);
      data = aged_before;
      for (int wait_round = 0; wait_round < 80 && data == aged_before; wait_round++) begin
        cycles(200);
        reg_read(ADDR_AGED_COUNT, data);
      end
      reg_write(ADDR_AGE_INTERVAL, 32'd0);
      wait_idle(20000);
      reg_read(ADDR_AGED_COUNT, data);
      if (data != aged_before + 1) begin
        fail($sformatf("C5: AGED_COUNT %0d, expected %0d", data, aged_before + 1));
      end
      model.sources[sid].state = ABSENT;
      for (int w = 0; w < 4; w++) begin
        if (model.slot[1][w][model.sources[sid].row[w]] == sid) begin
          model.slot[1][w][model.sources[sid].row[w]] = -1;
        end
      end
      queue_expect(0, sid, 5, 0, 1);
      wait_drained(20000);
      wait_idle(20000);
      queue_expect(0, sid, 5, 1, 0);
      wait_drained(20000);

      age_starvation();
    endtask

    // Victims against misses at a pair site. A first miss of the lower
    // partition passes the site's turn to the upper one, whose kick chain
    // then offers a victim about every 21 cycles. The next lower misses
    // start at the offset under test, so that over all offsets one reaches
    // the site in each cycle of a victim's period, while the turn is with
    // the upper partition. Every victim must still reach the victim
    // register, and each chain must end with one victim dropped. Aging is
    // off, because an AGE op would move the chains.
    localparam int TURN_OFFSETS = 24;
    localparam int TURN_SPACING = 22;

    task automatic victim_turns();
      int          colliding [2][TURN_OFFSETS][5];
      int          warm [$];
      int          lower [$];
      int          index [4];
      int          part;
      bit          taken [4][256];
      bit          free;
      logic [31:0] drops_before;
      logic [31:0] inserts_before;
      longint      model_drops;
      longint      model_inserts;
      int          interval;

      fresh_table();
      interval = age_interval;
      reg_write(ADDR_AGE_INTERVAL, 32'd0);

      // Five keys on four free rows for every chain
      for (int site = 0; site < 2; site++) begin
        part = site + 2;
        for (int w = 0; w < 4; w++) begin
          for (int r = 0; r < 256; r++) begin
            taken[w][r] = 0;
          end
        end
        for (int offset = 0; offset < TURN_OFFSETS; offset++) begin
          free = 0;
          while (!free) begin
            free = 1;
            for (int w = 0; w < 4; w++) begin
              index[w] = rng_below(256);
              free &= !taken[w][index[w]];
            end
          end
          for (int w = 0; w < 4; w++) begin
            taken[w][index[w]] = 1;
          end
          for (int i = 0; i < 5; i++) begin
            colliding[site][offset][i] = model.add_source(
                model.solve_key(hash_target(part, index[0], index[1], index[2], index[3]), '1), 0);
            if (i < 4) begin
              warm.push_back(colliding[site][offset][i]);
            end
          end
        end
      end
      warm_up(warm, 3);
      wait_idle(20000);
      reg_read(ADDR_KICK_DROPS, drops_before);
      reg_read(ADDR_INSERT_COUNT, inserts_before);
      model_drops = model.kick_drops;
      model_inserts = model.insert_count;

      // One chain for each offset, started from an idle engine
      for (int site = 0; site < 2; site++) begin
        for (int offset = 0; offset < TURN_OFFSETS; offset++) begin
          queue_expect(0, colliding[site][offset][4], 1, 0, 1);
          cycles(4);
          lower.push_back(add_in_part(site, 1));
          queue_lookup(1, lower[lower.size() - 1], 1);
          cycles(36 + offset);
          for (int k = 0; k < 4; k++) begin
            lower.push_back(add_in_part(site, 1));
            queue_lookup(1, lower[lower.size() - 1], 1);
            cycles(TURN_SPACING);
          end
          wait_drained(20000);
          wait_idle(20000);
        end
      end

      if (model.kick_drops - model_drops != 2 * TURN_OFFSETS) begin
        fail($sformatf("victim turns: model dropped %0d victims, expected %0d", model.kick_drops - model_drops,
                       2 * TURN_OFFSETS));
      end
      reg_expect(ADDR_KICK_DROPS, drops_before + 32'(model.kick_drops - model_drops), "victim turns KICK_DROPS");
      reg_expect(ADDR_INSERT_COUNT, inserts_before + 32'(model.insert_count - model_inserts),
                 "victim turns INSERT_COUNT");
      foreach (colliding[site, offset, i]) begin
        if (model.sources[colliding[site][offset][i]].state == PRESENT) begin
          queue_expect(0, colliding[site][offset][i], 1, 1, 0);
        end
      end
      foreach (lower[i]) begin
        if (model.sources[lower[i]].state == PRESENT) begin
          queue_expect(1, lower[i], 1, 1, 0);
        end
      end
      wait_drained(20000);
      wait_idle(20000);
      reg_write(ADDR_AGE_INTERVAL, 32'(interval));
    endtask

    // R6
    task automatic run_miss_flood();
      logic [31:0] earlier;
      logic [31:0] after;
      logic [31:0] dropped;
      logic [31:0] queued;
      logic [31:0] inserted;
      int          flooder;
      longint      seen [4];
      longint      status_before;

      bring_up(1);
      start_traffic(GEN_SPOOF, 1);
      for (int window = 0; window < 20; window++) begin
        for (int l = 0; l < 4; l++) begin
          seen[l] = results_lane[l];
        end
        reg_read(ADDR_INSERT_COUNT, earlier);
        cycles(500);
        reg_read(ADDR_INSERT_COUNT, after);
        for (int l = 0; l < 4; l++) begin
          if (results_lane[l] == seen[l]) begin
            fail($sformatf("R6: lane %0d delivered nothing in 500 cycles of flood", l));
          end
        end
        if (after == earlier) begin
          fail("R6: no insert in 500 cycles of flood");
        end
      end
      quiet(30000);
      reg_read(ADDR_MISS_DROPPED, dropped);
      if (dropped == 0) begin
        fail("R6: MISS_DROPPED stayed 0 under a full-rate miss flood");
      end
      reg_read(ADDR_MISS_QUEUED, queued);
      reg_read(ADDR_INSERT_COUNT, inserted);
      if (inserted < queued) begin
        fail($sformatf("R6: INSERT_COUNT %0d below MISS_QUEUED %0d after the queue emptied", inserted, queued));
      end
      if (cnt_hits != 0) begin
        fail("R6: a new source hit");
      end
      check_counters("flood");

      // One new source alone queues itself once
      reg_write(ADDR_CTRL, 32'h0);
      commit_seed(rng_key());
      reg_write(ADDR_CTRL, 32'h1);
      flooder = model.add_source(rng_key(), 0);
      reg_read(ADDR_MISS_QUEUED, earlier);
      status_before = cnt_status;
      gen_mode[0] = GEN_FIXED;
      gen_source[0] = flooder;
      gen_pct[0] = 100;
      gen_gap[0] = 0;
      gen_cost[0] = 4;
      cycles(300);
      quiet(20000);
      reg_read(ADDR_MISS_QUEUED, after);
      if (after - earlier != 1 || cnt_status - status_before != 1) begin
        fail($sformatf("R6: one source flooding alone was queued %0d times (%0d results with status 1)",
                       after - earlier, cnt_status - status_before));
      end
      queue_expect(0, flooder, 1, 1, 0);
      wait_drained(20000);
      check_counters("single flood");

      lone_link();
      insert_link(0);
      insert_link(1);
      lone_port_cases();
      victim_turns();
      check_counters("victims beside site turns");
    endtask

    // Each lane in turn floods an idle engine with its results blocked.
    // Only the result moving to the output register frees a tag, and that
    // happens early in the flood, so descN_ready falls once and stays low,
    // and every descriptor up to then is taken back to back. Aging is off,
    // because an AGE op would make the lane wait and fill its skid register.
    task automatic tag_limit(input int sids [$]);
      longint accepted_start;
      longint first;
      longint last;
      longint taken;
      bit     ready_seen;
      bit     fell;
      int     rises;

      reg_write(ADDR_AGE_INTERVAL, 32'd0);
      wait_idle(20000);
      for (int l = 0; l < 4; l++) begin
        res_mode[l] = READY_LOW;
        for (int k = 0; k < 48; k++) begin
          queue_lookup(l, sids[k % sids.size()], 1 + rng_below(3));
        end

        accepted_start = accepted_lane[l];
        taken = 0;
        first = -1;
        last = -1;
        ready_seen = 1'b1;
        fell = 1'b0;
        rises = 0;
        for (int c = 0; c < 300; c++) begin
          step();
          if (accepted_lane[l] != accepted_start + taken) begin
            last = cycle;
            if (first < 0) begin
              first = cycle;
            end
          end
          taken = accepted_lane[l] - accepted_start;
          if (!desc_ready[l] && ready_seen) begin
            fell = 1'b1;
          end
          if (desc_ready[l] && !ready_seen && fell) begin
            rises++;
          end
          ready_seen = desc_ready[l];
        end

        $display("BACKPRESSURE lane %0d took %0d descriptors with its results blocked", l, taken);
        if (rises > 0) begin
          fail($sformatf("R8: desc%0d_ready rose %0d times with no result released", l, rises));
        end
        if (taken == 0 || taken > 25) begin
          fail($sformatf("R8: lane %0d took %0d descriptors with its results blocked", l, taken));
        end else if (last - first + 1 != taken) begin
          fail($sformatf("R8: lane %0d took %0d descriptors over %0d cycles before its tags ran out", l, taken,
                         last - first + 1));
        end

        res_mode[l] = READY_HIGH;
        wait_drained(20000);
        wait_idle(20000);
      end
      reg_write(ADDR_AGE_INTERVAL, 32'd1024);
    endtask

    // R8
    task automatic run_backpressure();
      int     sids [$];
      longint taken;
      bring_up(1);
      build_pools(3, 2);
      all_pool_sources(sids);
      warm_up(sids, 3);
      wait_idle(20000);
      tag_limit(sids);
      tick_period = 200;
      start_traffic(GEN_RANDOM, 1);
      cycles(100);
      for (int l = 0; l < 4; l++) begin
        res_mode[l] = READY_LOW;
        cycles(100);
        taken = accepted_lane[l];
        cycles(900);
        if (accepted_lane[l] != taken) begin
          fail($sformatf("R8: lane %0d kept accepting with its results blocked", l));
        end
        res_mode[l] = READY_HIGH;
        cycles(60);
      end
      for (int l = 0; l < 4; l++) begin
        res_mode[l] = READY_RANDOM;
        res_pct[l] = 20 + 20 * l;
        gen_pct[l] = 50 + 15 * l;
      end
      cycles(1500);
      for (int l = 0; l < 4; l++) begin
        res_mode[l] = READY_HIGH;
      end
      quiet(20000);
      tick_period = 0;
      check_pools();
      wait_idle(20000);
      check_counters("backpressure");
    endtask

    // Register access
    task automatic run_registers();
      logic [11:0] addr;
      logic [31:0] value;
      logic [31:0] data;
      logic [31:0] mask;
      int          sids [$];
      int          keep [$];
      bit          ok;
      logic [31:0] defaults [23];
      longint      taken [5];

      rst_n = 1'b0;
      axi_rst_n = 1'b0;
      set_tick(16'h1234);
      cycles(12);
      rst_n = 1'b1;
      axi_rst_n = 1'b1;

      // Reset values
      reg_expect(ADDR_CTRL, 32'h0, "reset");
      reg_read(ADDR_STATUS, data);
      if (data[1:0] != 2'b10) begin
        fail($sformatf("reset: STATUS %08h, expected IDLE and not CLEARING", data));
      end
      reg_expect(ADDR_TICK, 32'h1234, "reset");
      for (int k = 0; k < 4; k++) begin
        reg_expect(ADDR_SEED0 + 12'(4 * k), 32'h0, "reset");
      end
      reg_expect(ADDR_HALF_LIFE, 32'd10, "reset");
      reg_expect(ADDR_RAISE, 32'd64, "reset");
      reg_expect(ADDR_PENALTY, 32'd128, "reset");
      reg_expect(ADDR_RATE_SHIFT, 32'd2, "reset");
      reg_expect(ADDR_NEW_CLASS, 32'd1, "reset");
      reg_expect(ADDR_AGE_INTERVAL, 32'd1024, "reset");
      reg_expect(ADDR_AGE_LIMIT, 32'd4096, "reset");
      reg_expect(ADDR_MAX_KICKS, 32'd4, "reset");
      for (int k = 0; k < 7; k++) begin
        reg_expect(ADDR_THRESHOLD0 + 12'(4 * k), 32'(default_cfg().thr[k]), "reset");
      end
      for (addr = ADDR_DESC_COUNT0; addr <= ADDR_AGED_COUNT; addr += 4) begin
        reg_expect(addr, 32'h0, "reset");
      end
      reg_expect(12'h00C, 32'h0, "undefined");
      reg_expect(12'h05C, 32'h0, "undefined");
      reg_expect(12'h0FC, 32'h0, "undefined");
      reg_expect(12'h134, 32'h0, "undefined");
      reg_expect(12'hFFC, 32'h0, "undefined");

      // Read and write every writable register
      for (addr = ADDR_SEED0; addr <= ADDR_THRESHOLD0 + 12'h018; addr += 4) begin
        case (addr)
          12'h010, 12'h014, 12'h018, 12'h01C: mask = 32'hFFFF_FFFF;
          ADDR_HALF_LIFE:    mask = 32'h0000_000F;
          ADDR_RATE_SHIFT:   mask = 32'h0000_0007;
          ADDR_NEW_CLASS:    mask = 32'h0000_0007;
          ADDR_AGE_INTERVAL: mask = 32'h0000_FFFF;
          ADDR_AGE_LIMIT:    mask = 32'h0000_7FFF;
          ADDR_MAX_KICKS:    mask = 32'h0000_0007;
          default:           mask = 32'h0000_07FF;
        endcase
        reg_read(addr, defaults[(addr - ADDR_SEED0) >> 2]);
        value = rng_next();
        reg_write(addr, value);
        reg_expect(addr, value & mask, "read back");
        reg_write(addr, ~value);
        reg_expect(addr, ~value & mask, "read back");
        axi_write(addr, value, 4'h3, ok);
        reg_expect(addr, ~value & mask, "partial strobe ignored");
        reg_write(addr, defaults[(addr - ADDR_SEED0) >> 2]);
      end
      reg_write(ADDR_STATUS, 32'hFFFF_FFFF);
      reg_write(ADDR_TICK, 32'hFFFF_FFFF);
      reg_write(ADDR_HIT_COUNT, 32'hFFFF_FFFF);
      reg_write(12'h0FC, 32'hFFFF_FFFF);
      reg_expect(ADDR_TICK, 32'h1234, "read-only");
      reg_expect(ADDR_HIT_COUNT, 32'h0, "read-only");
      reg_expect(12'h0FC, 32'h0, "undefined");
      reg_expect(ADDR_CTRL, 32'h0, "CTRL");

      // Seed commit clears the table
      commit_seed(rng_key());
      reg_expect(ADDR_CTRL, 32'h0, "COMMIT reads 0");
      reg_write(ADDR_CTRL, 32'h1);
      reg_expect(ADDR_CTRL, 32'h1, "ENABLE");
      build_pools(2, 2);
      all_pool_sources(sids);
      warm_up(sids, 3);
      wait_idle(20000);
      reg_write(ADDR_CTRL, 32'h0);
      commit_seed(rng_key());
      reg_write(ADDR_CTRL, 32'h1);
      foreach (sids[i]) begin
        if (i < 16) begin
          queue_expect(0, sids[i], 1, 0, -1);
          keep.push_back(sids[i]);
        end
      end
      wait_drained(20000);
      wait_idle(20000);
      warm_up(sids, 3);
      wait_idle(20000);

      // COMMIT is ignored while enabled
      for (int k = 0; k < 4; k++) begin
        reg_write(ADDR_SEED0 + 12'(4 * k), rng_next());
      end
      reg_write(ADDR_CTRL, 32'h3);
      reg_expect(ADDR_CTRL, 32'h1, "COMMIT with ENABLE");
      reg_write(ADDR_CTRL, 32'h2);
      reg_expect(ADDR_CTRL, 32'h0, "COMMIT while enabled");
      reg_write(ADDR_CTRL, 32'h1);
      check_pools();
      wait_idle(20000);
      check_counters("commit");

      // Disabled engine takes nothing and delivers what it holds
      start_traffic(GEN_RANDOM, 1);
      cycles(200);
      reg_write(ADDR_CTRL, 32'h0);
      cycles(10);
      for (int l = 0; l < 5; l++) begin
        taken[l] = accepted_lane[l];
      end
      cycles(200);
      for (int l = 0; l < 5; l++) begin
        if (accepted_lane[l] != taken[l]) begin
          fail($sformatf("lane %0d accepted work while disabled", l));
        end
      end
      for (int l = 0; l < 4; l++) begin
        if (lists.inflight_size(l) != 0) begin
          fail($sformatf("lane %0d: results held back while disabled", l));
        end
      end
      reg_write(ADDR_CTRL, 32'h1);

      // Settings written under traffic
      tick_period = 40;
      for (int k = 0; k < 7; k++) begin
        reg_write(ADDR_THRESHOLD0 + 12'(4 * k), 32'(20 + 60 * k + rng_below(40)));
        cycles(30);
      end
      reg_write(ADDR_RATE_SHIFT, 32'd0);
      cycles(50);
      reg_write(ADDR_RAISE, 32'd300);
      reg_write(ADDR_PENALTY, 32'd500);
      cycles(100);
      reg_write(ADDR_HALF_LIFE, 32'd3);
      cycles(300);
      reg_write(ADDR_NEW_CLASS, 32'd6);
      reg_write(ADDR_HALF_LIFE, 32'd0);
      cycles(300);
      quiet(20000);
      tick_period = 0;
      reg_expect(ADDR_NEW_CLASS, 32'd6, "settings under traffic");
      reg_expect(ADDR_HALF_LIFE, 32'd0, "settings under traffic");
      check_pools();
      wait_idle(20000);
      check_events();
      idle_sweep();
      set_tick(16'h4321);
      cycles(4);
      reg_expect(ADDR_TICK, 32'h4321, "TICK");
      check_counters("registers");
    endtask

    // One lookup is offered at each cycle offset from a STATUS read in turn.
    // From its accepting edge to the edge that takes its response off the
    // partition port (E12), the op is held in its lane, a window half or the
    // partition for 12 cycles, so IDLE must read 0 at 12 offsets at least.
    // Aging is off so that no AGE op holds IDLE low.
    localparam int IDLE_SPAN = 12;

    task automatic idle_sweep();
      int          sid;
      int          busy;
      string       trace;
      logic [31:0] data;

      sid = lists.all_get(0, 0);
      reg_write(ADDR_AGE_INTERVAL, 32'd0);
      busy = 0;
      trace = "";
      for (int offset = 0; offset < 48; offset++) begin
        cycles(40);
        axi_step();
        fork
          begin
            cycles(24);
            reg_read(ADDR_STATUS, data);
          end
          begin
            cycles(offset);
            queue_lookup(0, sid, 1);
          end
        join
        wait_drained(2000);
        busy += int'(!data[1]);
        trace = {trace, data[1] ? "1" : "0"};
      end
      $display("REGISTERS STATUS.IDLE by lookup offset: %s (%0d low)", trace, busy);
      if (busy < IDLE_SPAN) begin
        fail($sformatf("STATUS.IDLE read 0 at %0d offsets from a lone lookup, expected %0d at least", busy,
                       IDLE_SPAN));
      end
      reg_write(ADDR_AGE_INTERVAL, 32'd1024);
    endtask

    // C4
    task automatic run_decay();
      int     sids [$];
      int     start [$];
      real    total_start;
      real    total_end;
      real    ratio;
      logic [63:0] word;

      bring_up(1);
      reg_write(ADDR_RATE_SHIFT, 32'd0);
      reg_write(ADDR_AGE_INTERVAL, 32'd0);
      // Two sources in each partition
      for (int i = 0; i < 8; i++) begin
        sids.push_back(add_in_part(i / 2, 0));
      end
      warm_up(sids, 1);
      wait_idle(20000);
      for (int k = 0; k < 8; k++) begin
        foreach (sids[i]) begin
          queue_expect(0, sids[i], 255, 1, 0);
        end
      end
      wait_drained(20000);
      total_start = 0.0;
      foreach (sids[i]) begin
        word = model.sources[sids[i]].words[0].low;
        total_start += real'(score_of(word, 0));
      end

      for (int t = 0; t < 1024; t++) begin
        set_tick(tick_value + 1);
        step();
        foreach (sids[i]) begin
          queue_expect(0, sids[i], 0, 1, 0);
        end
        cycles(15);
      end
      wait_drained(20000);
      total_end = 0.0;
      foreach (sids[i]) begin
        word = model.sources[sids[i]].words[0].low;
        total_end += real'(score_of(word, 0));
      end
      ratio = total_end / total_start;
      $display("FIGURE decay_ratio_1024_ticks %0.4f", ratio);
      if (ratio < 0.47 || ratio > 0.55) begin
        fail($sformatf("decay: mean s0 kept %0.4f of its value after one half-life", ratio));
      end

      // Elapsed times with a large fraction r, so that every interpolation
      // step of the factor table changes the result
      for (int t = 0; t < 160; t++) begin
        set_tick(tick_value + 32 * rng_below(4) + 17 + rng_below(15));
        step();
        foreach (sids[i]) begin
          queue_expect(0, sids[i], 60, 1, 0);
        end
        cycles(15);
      end
      wait_drained(20000);

      // Last step of the factor table
      // Each s0 is saturated first and then decayed once by an elapsed time
      // in the last 32nd of the half-life, where g interpolates towards
      // TAB[32] and a large score shows an error of one in that entry.
      for (int round = 0; round < 6; round++) begin
        for (int k = 0; k < 9; k++) begin
          foreach (sids[i]) begin
            queue_expect(0, sids[i], 255, 1, 0);
          end
        end
        wait_drained(20000);
        set_tick(tick_value + 1009 + rng_below(15));
        step();
        foreach (sids[i]) begin
          queue_expect(0, sids[i], 0, 1, 0);
        end
        wait_drained(20000);
      end

      // Half-lives with bit 1 clear
      for (int k = 0; k < 2; k++) begin
        // Another setting is written after the half-life, because the
        // partition's copy must hold it while other fields change.
        reg_write(ADDR_HALF_LIFE, k == 0 ? 32'd4 : 32'd1);
        reg_write(ADDR_RATE_SHIFT, 32'd0);
        for (int t = 0; t < 12; t++) begin
          set_tick(tick_value + 1 + rng_below(3));
          step();
          foreach (sids[i]) begin
            queue_expect(0, sids[i], 60, 1, 0);
          end
          cycles(15);
        end
        wait_drained(20000);
      end
      wait_idle(20000);
      check_counters("decay");
    endtask

    // ==========================================================================
    // Reset runs (R7, R15)
    // ==========================================================================
    task automatic traffic_setup();
      int sids [$];
      build_pools(2, 2);
      all_pool_sources(sids);
      warm_up(sids, 3);
      wait_idle(20000);
    endtask

    task automatic write_during_reset(input logic [11:0] addr, input logic [31:0] value,
                                      input int offset, input bit core, input logic [31:0] earlier);
      logic [31:0] data;
      bit          ok;
      int          version;
      version = cfg_begin(cfg_with(current_cfg(), addr, value));
      fork
        begin
          axi_write(addr, value, 4'hF, ok);
        end
        begin
          cycles(offset);
          if (core) begin
            pulse_resets(8, 0);
          end else begin
            axi_abort = 1;
            pulse_resets(0, 8);
            axi_abort = 0;
          end
        end
      join
      if (core && !ok) begin
        fail($sformatf("write %0d cycles before a core reset got no response", offset));
      end
      axi_read(addr, data, ok);
      if (data != value && data != earlier) begin
        fail($sformatf("reset %0d cycles into a write: %03h reads %08h, expected %08h or %08h", offset,
                       addr, data, value, earlier));
      end
      cycles(40);
      reg_expect(addr, data, "value after a reset settles");
      if (core) begin
        cfg_reset();
      end else begin
        cfg_end(version);
        if (data != value) begin
          cfg_end(cfg_begin(cfg_with(current_cfg(), addr, data)));
        end
      end
    endtask

    task automatic run_reset_core();
      logic [31:0] data;
      bit          ok;
      int          sids [$];

      bring_up(1);
      traffic_setup();
      reg_write(ADDR_RAISE, 32'd99);
      reg_write(ADDR_THRESHOLD0, 32'd200);
      tick_period = 100;
      start_traffic(GEN_RANDOM, 1);
      cycles(300);

      // Mid-traffic at minimum length, descriptors offered throughout
      pulse_resets(8, 0);
      stop_traffic();
      reg_read(ADDR_CTRL, data);
      if (data != 0) begin
        fail("core reset: CTRL not cleared");
      end
      drop_offers = 1;
      reg_expect(ADDR_RAISE, 32'd64, "core reset");
      reg_expect(ADDR_THRESHOLD0, 32'd128, "core reset");
      reg_expect(ADDR_DESC_COUNT0, 32'd0, "core reset");
      reg_expect(ADDR_HIT_COUNT, 32'd0, "core reset");
      tick_period = 0;

      // One and then two writes issued in the core reset
      fork
        pulse_resets(12, 0);
        begin
          cycles(9);
          reg_write(ADDR_RAISE, 32'd77);
        end
      join
      reg_expect(ADDR_RAISE, 32'd77, "write issued in a core reset");
      fork
        pulse_resets(12, 0);
        begin
          cycles(9);
          reg_write(ADDR_RAISE, 32'd55);
          reg_write(ADDR_PENALTY, 32'd44);
        end
      join
      reg_expect(ADDR_RAISE, 32'd55, "first of two writes in a core reset");
      reg_expect(ADDR_PENALTY, 32'd44, "second of two writes in a core reset");

      // A core reset in each cycle of one write
      for (int offset = 0; offset < 14; offset++) begin
        write_during_reset(ADDR_THRESHOLD0 + 12'd12, 32'(600 + offset), offset, 1, 32'd512);
      end

      // Back to work
      reg_write(ADDR_THRESHOLD0 + 12'd12, 32'd512);
      reg_write(ADDR_CTRL, 32'h1);
      traffic_setup();
      start_traffic(GEN_RANDOM, 1);
      cycles(400);
      quiet(20000);
      check_pools();
      wait_idle(20000);
      check_counters("after core resets");

      // Partition copies at their reset values
      // The cfg_ bus keeps the address and data of the last write through a
      // core reset, so each copy is written just before its own reset.
      reg_write(ADDR_RATE_SHIFT, 32'd0);
      pulse_resets(8, 0);
      reg_expect(ADDR_RATE_SHIFT, 32'd2, "core reset");
      reg_write(ADDR_CTRL, 32'h1);
      sids.delete();
      for (int p = 0; p < 4; p++) begin
        sids.push_back(add_in_part(p, 0));
      end
      warm_up(sids, 1);
      foreach (sids[i]) begin
        queue_expect(0, sids[i], 255, 1, 0);
      end
      wait_drained(20000);
      wait_idle(20000);

      // No aging from a stale AGE_LIMIT
      reg_write(ADDR_AGE_LIMIT, 32'd8);
      pulse_resets(8, 0);
      reg_expect(ADDR_AGE_LIMIT, 32'd4096, "core reset");
      reg_write(ADDR_CTRL, 32'h1);
      place_age_rows(sids);
      set_tick(tick_value + 40);
      reg_write(ADDR_AGE_INTERVAL, 32'd4);
      cycles(1200);
      reg_write(ADDR_AGE_INTERVAL, 32'd0);
      wait_idle(20000);
      reg_expect(ADDR_AGED_COUNT, 32'd0, "entries younger than AGE_LIMIT after a core reset");
      foreach (sids[i]) begin
        queue_expect(i % 4, sids[i], 5, 1, 0);
      end
      wait_drained(20000);
      wait_idle(20000);
      check_counters("partition copies after a core reset");
    endtask

    task automatic run_reset_axi();
      logic [31:0] data;
      logic [31:0] earlier;
      bit          ok;

      bring_up(1);
      traffic_setup();
      reg_write(ADDR_RAISE, 32'd99);
      tick_period = 100;
      start_traffic(GEN_RANDOM, 1);
      cycles(300);

      // Mid-traffic at minimum length; the core keeps working
      reg_read(ADDR_DESC_COUNT0, earlier);
      pulse_resets(0, 8);
      reg_expect(ADDR_RAISE, 32'd99, "AXI reset keeps settings");
      reg_read(ADDR_DESC_COUNT0, data);
      if (data <= earlier) begin
        fail("AXI reset: DESC_COUNT0 did not keep counting");
      end
      reg_expect(ADDR_CTRL, 32'h1, "AXI reset keeps ENABLE");
      cycles(200);

      // An AXI reset in each cycle of one write, under traffic
      earlier = 32'd99;
      for (int offset = 0; offset < 14; offset++) begin
        write_during_reset(ADDR_RAISE, 32'(100 + offset), offset, 0, earlier);
        reg_read(ADDR_RAISE, earlier);
      end
      quiet(20000);
      tick_period = 0;
      check_pools();
      wait_idle(20000);
      check_events();
      check_counters("after AXI resets");
    endtask

    task automatic run_reset_both();
      logic [31:0] data;
      bring_up(1);
      for (int round = 0; round < 3; round++) begin
        traffic_setup();
        tick_period = 50 + rng_below(50);
        start_traffic(GEN_RANDOM, 1);
        reg_write(ADDR_THRESHOLD0 + 12'(4 * rng_below(7)), rng_next());
        reg_write(ADDR_HALF_LIFE, 32'(rng_below(16)));
        reg_write(ADDR_AGE_INTERVAL, 32'(rng_below(4000)));
        cycles(100 + rng_below(400));
        if (rng_below(2) == 1) begin
          step();
        end
        pulse_resets(8, 8);
        stop_traffic();
        drop_offers = 1;
        tick_period = 0;
        reg_expect(ADDR_CTRL, 32'h0, "both resets");
        reg_read(ADDR_STATUS, data);
        if (data[1:0] != 2'b10) begin
          fail($sformatf("both resets: STATUS %08h", data));
        end
        reg_expect(ADDR_HALF_LIFE, 32'd10, "both resets");
        reg_expect(ADDR_AGE_INTERVAL, 32'd1024, "both resets");
        for (int k = 0; k < 7; k++) begin
          reg_expect(ADDR_THRESHOLD0 + 12'(4 * k), 32'(default_cfg().thr[k]), "both resets");
        end
        for (int k = 0; k < 4; k++) begin
          reg_expect(ADDR_SEED0 + 12'(4 * k), 32'h0, "both resets");
        end
        check_counters("both resets");
        reg_write(ADDR_CTRL, 32'h1);
      end

      // Both resets in each cycle of one write
      for (int offset = 0; offset < 8; offset++) begin
        logic [31:0] got;
        bit          ok;
        fork
          begin
            axi_write(ADDR_PENALTY, 32'(300 + offset), 4'hF, ok);
          end
          begin
            cycles(offset);
            axi_abort = 1;
            pulse_resets(8, 8);
            axi_abort = 0;
          end
        join
        axi_read(ADDR_PENALTY, got, ok);
        if (got != 32'd128) begin
          fail($sformatf("both resets %0d cycles into a write: PENALTY %0d, expected the default", offset, got));
        end
      end
      cfg_reset();
      reg_write(ADDR_CTRL, 32'h1);
      traffic_setup();
      start_traffic(GEN_RANDOM, 1);
      cycles(300);
      quiet(20000);
      check_pools();
      wait_idle(20000);
      check_counters("after both resets");

      scan_shift_runs();
    endtask

    // ==========================================================================
    // Corners in every partition
    // ==========================================================================
    function automatic int add_in_part(int part, int lane);
      int sid;
      do begin
        sid = model.add_source(rng_key(), lane);
      end while (model.sources[sid].part != part);
      return sid;
    endfunction

    task automatic fresh_table();
      reg_write(ADDR_CTRL, 32'h0);
      commit_seed(rng_key());
      reg_write(ADDR_CTRL, 32'h1);
      for (int l = 0; l < 5; l++) begin
        lists.all_clear(l);
      end
    endtask

    // Reads whose data waits to be taken, and reads beside writes
    task automatic axi_overlap();
      logic [31:0] first;
      logic [31:0] second;
      logic [31:0] value;
      logic [31:0] data;
      logic [31:0] previous;
      bit          write_ok;
      bit          read_ok;
      int          written;
      int          read;

      for (int k = 0; k < 3; k++) begin
        axi_read_pair(ADDR_HALF_LIFE, ADDR_TICK, 8 + 8 * k, first, second);
        if (first != 32'(current_cfg().hl) || second != 32'(16'(tick_value))) begin
          fail($sformatf("overlapping reads: HALF_LIFE %0d and TICK %0d, expected %0d and %0d", first, second,
                         current_cfg().hl, 16'(tick_value)));
        end
      end

      // A write and a read together, or the read one cycle later, so that
      // each of them finds the other waiting in turn
      for (int k = 0; k < 8; k++) begin
        written = k % 4;
        read = (k < 6) ? (k + 1) % 4 : written;
        value = rng_next();
        previous = seed_shadow[32 * read +: 32];
        fork
          axi_write_body(ADDR_SEED0 + 12'(4 * written), value, 4'hF, write_ok);
          begin
            repeat (k % 2) begin
              axi_step();
            end
            axi_read_body(ADDR_SEED0 + 12'(4 * read), data, read_ok);
          end
        join
        if (!write_ok || !read_ok) begin
          fail($sformatf("write of SEED%0d beside a read of SEED%0d not completed", written, read));
        end else if (data != previous && !(read == written && data == value)) begin
          fail($sformatf("read of SEED%0d beside a write of SEED%0d: %08h, expected %08h", read, written, data,
                         previous));
        end
        seed_shadow[32 * written +: 32] = value;
        reg_expect(ADDR_SEED0 + 12'(4 * written), value, "write beside a read");
      end
    endtask

    // The event lane keeps a share of a partition that every descriptor lane
    // floods. It is granted by its 16th cycle of offering, so the next event
    // is taken a few cycles after that.
    localparam int EVENT_GAP_LIMIT = 40;

    task automatic event_share();
      int     sids [$];
      longint last;
      longint count;
      longint gap;
      longint widest;

      fresh_table();
      for (int p = 0; p < 4; p++) begin
        for (int l = 0; l < 5; l++) begin
          for (int i = 0; i < ((l == EVENT_LANE) ? 2 : 3); i++) begin
            sids.push_back(add_in_part(p, l));
          end
        end
      end
      warm_up(sids, 3);
      wait_idle(20000);

      for (int p = 0; p < 4; p++) begin
        for (int l = 0; l < 5; l++) begin
          lists.all_clear(l);
        end
        foreach (sids[i]) begin
          if (model.sources[sids[i]].part == p) begin
            lists.all_add(model.sources[sids[i]].owner, sids[i]);
          end
        end
        start_traffic(GEN_RANDOM, 1);
        last = cycle;
        count = accepted_lane[EVENT_LANE];
        widest = 0;
        for (int c = 0; c < 400; c++) begin
          step();
          gap = cycle - last;
          widest = (gap > widest) ? gap : widest;
          if (accepted_lane[EVENT_LANE] != count) begin
            last = cycle;
            count = accepted_lane[EVENT_LANE];
          end
        end
        quiet(20000);
        $display("CORNERS partition %0d: events taken at most %0d cycles apart under a descriptor flood", p, widest);
        if (widest > EVENT_GAP_LIMIT) begin
          fail($sformatf("partition %0d: no event taken for %0d cycles while the lanes flood it", p, widest));
        end
      end
      check_pools();
      wait_idle(20000);
    endtask

    // Nine new sources in turn in each partition, so that every slot of the
    // miss filter holds one. Each floods alone and is queued once.
    task automatic filter_slots();
      int          flooder [4];
      int          earlier_flooder [4];
      longint      queued_before [4];
      longint      filtered_model;
      longint      dropped_model;
      logic [31:0] earlier;
      logic [31:0] after;
      logic [31:0] filtered_before;
      logic [31:0] filtered_after;
      logic [31:0] dropped_before;
      logic [31:0] dropped_after;

      fresh_table();
      for (int round = 0; round < 9; round++) begin
        reg_read(ADDR_MISS_QUEUED, earlier);
        reg_read(ADDR_MISS_FILTERED, filtered_before);
        reg_read(ADDR_MISS_DROPPED, dropped_before);
        filtered_model = cnt_filtered_model;
        dropped_model = cnt_dropped_model;
        for (int l = 0; l < 4; l++) begin
          flooder[l] = add_in_part(l, l);
          queued_before[l] = status_lane[l];
          gen_mode[l] = GEN_FIXED;
          gen_source[l] = flooder[l];
          gen_pct[l] = 100;
          gen_gap[l] = 0;
          gen_cost[l] = 4;
        end

        // Events of the last round's sources pass P6 between the misses of
        // the flood, while the new key waits in the filter
        if (round > 0) begin
          for (int k = 0; k < 12; k++) begin
            for (int l = 0; l < 4; l++) begin
              queue_event(earlier_flooder[l], 0, 1);
            end
          end
        end
        cycles(150);
        quiet(20000);
        earlier_flooder = flooder;
        reg_read(ADDR_MISS_QUEUED, after);
        if (after - earlier != 32'd4) begin
          fail($sformatf("filter slot %0d: MISS_QUEUED rose by %0d for four new sources", round % 8,
                         after - earlier));
        end

        // Every later miss of a flooding key finds it in the filter, also
        // in the cycle after it was queued while the miss register is full
        reg_read(ADDR_MISS_FILTERED, filtered_after);
        reg_read(ADDR_MISS_DROPPED, dropped_after);
        if (filtered_after - filtered_before != 32'(cnt_filtered_model - filtered_model)) begin
          fail($sformatf("filter slot %0d: MISS_FILTERED rose by %0d, expected %0d misses of queued keys",
                         round % 8, filtered_after - filtered_before, cnt_filtered_model - filtered_model));
        end
        if (dropped_after - dropped_before != 32'(cnt_dropped_model - dropped_model)) begin
          fail($sformatf("filter slot %0d: MISS_DROPPED rose by %0d, expected %0d", round % 8,
                         dropped_after - dropped_before, cnt_dropped_model - dropped_model));
        end
        for (int l = 0; l < 4; l++) begin
          if (status_lane[l] - queued_before[l] != 1) begin
            fail($sformatf("filter slot %0d of partition %0d: a new source flooding alone was queued %0d times",
                           round % 8, l, status_lane[l] - queued_before[l]));
          end
          queue_expect(l, flooder[l], 1, 1, 0);
        end
        wait_drained(20000);
      end

      // Filter emptied by a clear
      // The seed is committed again unchanged, so that the last flooding key
      // of each partition, held in filter slot 0, maps to that partition.
      reg_write(ADDR_CTRL, 32'h0);
      commit_seed(seed_shadow);
      reg_write(ADDR_CTRL, 32'h1);
      for (int l = 0; l < 4; l++) begin
        queue_expect(l, flooder[l], 1, 0, 1);
      end
      wait_drained(20000);
      wait_idle(20000);
    endtask

    // Two entries in each partition, at rows 0 and 2, stay while younger
    // than AGE_LIMIT and age out early in the sweep once older. The limit
    // has bit 9 set, and row 0 is the first row of a sweep.
    task automatic age_rows();
      int          sids [$];
      logic [31:0] aged_before;
      logic [31:0] data;

      // Younger than the limit
      fresh_table();
      reg_write(ADDR_AGE_LIMIT, 32'd544);
      place_age_rows(sids);
      reg_read(ADDR_AGED_COUNT, aged_before);
      set_tick(tick_value + 40);
      reg_write(ADDR_AGE_INTERVAL, 32'd4);
      cycles(800);
      reg_write(ADDR_AGE_INTERVAL, 32'd0);
      wait_idle(20000);
      reg_expect(ADDR_AGED_COUNT, aged_before, "no entry younger than AGE_LIMIT aged");
      foreach (sids[i]) begin
        queue_expect(i % 4, sids[i], 5, 1, 0);
      end
      wait_drained(20000);
      wait_idle(20000);

      // Older than the limit, from a new sweep
      fresh_table();
      place_age_rows(sids);
      reg_read(ADDR_AGED_COUNT, aged_before);
      set_tick(tick_value + 600);
      reg_write(ADDR_AGE_INTERVAL, 32'd4);
      data = aged_before;
      for (int wait_round = 0; wait_round < 40 && data < aged_before + 8; wait_round++) begin
        cycles(100);
        reg_read(ADDR_AGED_COUNT, data);
      end
      reg_write(ADDR_AGE_INTERVAL, 32'd0);
      wait_idle(20000);
      reg_expect(ADDR_AGED_COUNT, aged_before + 32'd8, "two aged entries in each partition");
      foreach (sids[i]) begin
        int p;
        p = model.sources[sids[i]].part;
        model.sources[sids[i]].state = ABSENT;
        for (int w = 0; w < 4; w++) begin
          if (model.slot[p][w][model.sources[sids[i]].row[w]] == sids[i]) begin
            model.slot[p][w][model.sources[sids[i]].row[w]] = -1;
          end
        end
      end

      // One miss a partition at a time, because the miss register holds one
      for (int row = 0; row < 2; row++) begin
        for (int p = 0; p < 4; p++) begin
          queue_expect(p, sids[2 * p + row], 5, 0, 1);
        end
        wait_drained(20000);
        wait_idle(20000);
      end
      foreach (sids[i]) begin
        queue_expect(i % 4, sids[i], 5, 1, 0);
      end
      wait_drained(20000);
      wait_idle(20000);
      reg_write(ADDR_AGE_LIMIT, 32'd4096);
    endtask

    task automatic place_age_rows(ref int sids [$]);
      sids.delete();
      for (int p = 0; p < 4; p++) begin
        sids.push_back(add_placed(p, 0, p));
        sids.push_back(add_placed(p, 2, p));
      end
      warm_up(sids, 3);
      wait_idle(20000);
    endtask

    // Five keys on the same rows of one partition: the fifth evicts, and
    // every victim finds its ways full until the kick limit drops one.
    // With beside set, lane 1 streams new sources into the other partition
    // of the pair site meanwhile, so that victims reach the site's insert
    // bus while a miss transfer there is open or granted.
    task automatic kick_chain(input int part, input bit beside);
      int          colliding [$];
      int          sids [$];
      int          stream [$];
      logic [33:0] target;
      logic [31:0] drops_before;
      logic [31:0] inserts_before;
      longint      model_drops;
      longint      model_inserts;
      bit          free;

      free = 0;
      while (!free) begin
        target = hash_target(part, rng_below(256), rng_below(256), rng_below(256), rng_below(256));
        free = 1;
        for (int w = 0; w < 4; w++) begin
          if (model.slot[part][w][target[2 + 8 * w +: 8]] >= 0) begin
            free = 0;
          end
        end
      end
      for (int i = 0; i < 5; i++) begin
        colliding.push_back(model.add_source(model.solve_key(target, '1), 0));
      end
      for (int i = 0; i < 4; i++) begin
        sids.push_back(colliding[i]);
      end
      warm_up(sids, 3);
      wait_idle(20000);
      reg_read(ADDR_KICK_DROPS, drops_before);
      reg_read(ADDR_INSERT_COUNT, inserts_before);
      model_drops = model.kick_drops;
      model_inserts = model.insert_count;
      if (beside) begin
        for (int i = 0; i < 320; i++) begin
          stream.push_back(add_in_part(part ^ 2, 1));
          queue_lookup(1, stream[i], 1);
        end
        cycles(40);
      end
      queue_expect(0, colliding[4], 1, 0, 1);
      wait_drained(20000);
      wait_idle(20000);
      if (model.kick_drops - model_drops != 1) begin
        fail($sformatf("kick chain in partition %0d: model dropped %0d victims, expected 1", part,
                       model.kick_drops - model_drops));
      end
      reg_expect(ADDR_KICK_DROPS, drops_before + 32'(model.kick_drops - model_drops),
                 $sformatf("kick chain in partition %0d KICK_DROPS", part));
      reg_expect(ADDR_INSERT_COUNT, inserts_before + 32'(model.insert_count - model_inserts),
                 $sformatf("kick chain in partition %0d INSERT_COUNT", part));
      foreach (colliding[i]) begin
        queue_expect(0, colliding[i], 1, (model.sources[colliding[i]].state == PRESENT) ? 1 : 0, -1);
      end
      foreach (stream[i]) begin
        if (model.sources[stream[i]].state == PRESENT) begin
          queue_expect(1, stream[i], 1, 1, 0);
        end
      end
      wait_drained(20000);
      wait_idle(20000);
    endtask

    // Lanes 1 to 3 stream sources on odd rows of way 0, which keeps their
    // entries from draining. After a tick step every stored word of these
    // rows is aged, and only the buffer holds the newest. A new key on the
    // row of a source updated just before it must then go to way 1.
    task automatic held_insert(input int part, input int trials);
      int          stuck [$];
      int          taken [$];
      int          fresh [$];
      int          row;
      int          held;
      int          rows [4];
      logic [33:0] target;
      bit          used;

      for (int i = 0; i < 20; i++) begin
        do begin
          row = 2 * rng_below(128) + 1;
          used = (model.slot[part][0][row] != -1);
          foreach (taken[j]) begin
            used |= (taken[j] == row);
          end
        end while (used);
        taken.push_back(row);
        stuck.push_back(add_placed(part, row, 1 + i % 3));
      end
      warm_up(stuck, 3);
      wait_idle(20000);
      reg_write(ADDR_AGE_LIMIT, 32'd8);

      for (int l = 1; l < 4; l++) begin
        gen_mode[l] = GEN_RANDOM;
        gen_pct[l] = 100;
        gen_gap[l] = 0;
        gen_cost[l] = 4;
      end
      for (int t = 0; t < trials; t++) begin
        held = stuck[t];
        for (int l = 1; l < 4; l++) begin
          lists.all_clear(l);
          foreach (stuck[i]) begin
            if (i != t) begin
              lists.all_add(l, stuck[i]);
            end
          end
        end
        set_tick(tick_value + 10);
        cycles(60);
        rows[0] = model.sources[held].row[0];
        for (int w = 1; w < 4; w++) begin
          do begin
            rows[w] = rng_below(256);
          end while (model.slot[part][w][rows[w]] != -1);
        end
        target = hash_target(part, rows[0], rows[1], rows[2], rows[3]);
        fresh.push_back(model.add_source(model.solve_key(target, '1), 0));
        queue_lookup(0, held, 2);
        queue_expect(0, fresh[t], 2, 0, 1);
        cycles(90);
      end
      quiet(20000);
      foreach (fresh[t]) begin
        if (model.sources[fresh[t]].state == PRESENT && model.sources[fresh[t]].ways[0] == 0) begin
          fail("model placed the new source over a buffered entry");
        end
        queue_expect(0, stuck[t], 1, 1, 0);
        queue_expect(0, fresh[t], 1, 1, 0);
      end
      wait_drained(20000);
      wait_idle(20000);
      reg_write(ADDR_AGE_LIMIT, 32'd4096);
    endtask

    // Four sources in each way of every partition. Each lies on rows that
    // the ways before it hold, so that ops one to four apart in a partition
    // meet the same way at other rows.
    task automatic way_mix();
      int          level [4][$];
      int          all [$];
      int          rows [4];
      logic [33:0] target;
      bit          taken [4][4][256];

      fresh_table();
      for (int p = 0; p < 4; p++) begin
        for (int w = 0; w < 4; w++) begin
          for (int r = 0; r < 256; r++) begin
            taken[p][w][r] = 0;
          end
        end
        for (int k = 0; k < 4; k++) begin
          for (int w = 0; w < 4; w++) begin
            do begin
              rows[w] = rng_below(256);
            end while (taken[p][w][rows[w]] || model.slot[p][w][rows[w]] != -1);
            taken[p][w][rows[w]] = 1;
          end
          for (int w = 0; w < 4; w++) begin
            int index [4];
            for (int v = 0; v < 4; v++) begin
              index[v] = (v <= w) ? rows[v] : rng_below(256);
            end
            target = hash_target(p, index[0], index[1], index[2], index[3]);
            level[w].push_back(model.add_source(model.solve_key(target, '1), k));
          end
        end
      end
      for (int w = 0; w < 4; w++) begin
        warm_up(level[w], 3);
        wait_idle(20000);
        foreach (level[w][i]) begin
          all.push_back(level[w][i]);
          if (model.sources[level[w][i]].state == PRESENT && model.sources[level[w][i]].ways[0] != w) begin
            fail($sformatf("way mix: model placed a source in way %0d, expected %0d",
                           model.sources[level[w][i]].ways[0], w));
          end
        end
      end

      // Each lane keeps to its own sources, so that their order is known
      for (int l = 0; l < 4; l++) begin
        lists.all_clear(l);
      end
      foreach (all[i]) begin
        lists.all_add(model.sources[all[i]].owner, all[i]);
      end
      tick_period = 97;
      start_traffic(GEN_RANDOM, 0);
      cycles(500);
      quiet(20000);
      tick_period = 0;
      foreach (all[i]) begin
        queue_expect(model.sources[all[i]].owner, all[i], 1, 1, 0);
      end
      wait_drained(20000);
      wait_idle(20000);
    endtask

    // Four keys share every row index, one for each way, at rows 0 and 1
    // and at the rows that differ from them in one bit of the bank address.
    // Each group fills its four ways exactly, so two of these rows that meet
    // at one bank word leave a way taken too many and drop a victim.
    task automatic address_rows();
      int          level [4][$];
      int          all [$];
      int          rows [$];
      logic [33:0] target;

      rows = '{0, 1};
      for (int bit_index = 1; bit_index < 8; bit_index++) begin
        rows.push_back(1 << bit_index);
        rows.push_back((1 << bit_index) + 1);
      end
      fresh_table();
      for (int p = 0; p < 4; p++) begin
        foreach (rows[k]) begin
          target = hash_target(p, rows[k], rows[k], rows[k], rows[k]);
          for (int w = 0; w < 4; w++) begin
            level[w].push_back(model.add_source(model.solve_key(target, '1), k % 4));
          end
        end
      end
      for (int w = 0; w < 4; w++) begin
        warm_up(level[w], 3);
        wait_idle(20000);
        foreach (level[w][i]) begin
          all.push_back(level[w][i]);
        end
      end
      foreach (all[i]) begin
        queue_expect(model.sources[all[i]].owner, all[i], 1 + rng_below(8), 1, 0);
      end
      wait_drained(20000);
      wait_idle(20000);
    endtask

    // Each insert evicts way 1, because its way 0 row ends in binary 01,
    // and the source held there is looked up from the same lane a few
    // cycles after the miss that queues the insert. At one of the gaps the
    // lookup reaches the partition together with mnt_valid. It must be
    // answered before the insert reads the row, so the victim keeps its
    // update wherever it lands.
    localparam int VICTIM_GAP_FIRST = 20;
    localparam int VICTIM_GAP_LAST  = 32;

    task automatic victim_in_flight();
      int          level [4][$];
      int          fresh [$];
      int          index [4];
      int          rows [4];
      bit          taken [4][4][256];
      logic [33:0] target;

      fresh_table();
      for (int p = 0; p < 4; p++) begin
        for (int w = 0; w < 4; w++) begin
          for (int r = 0; r < 256; r++) begin
            taken[p][w][r] = 0;
          end
        end
        for (int gap = VICTIM_GAP_FIRST; gap <= VICTIM_GAP_LAST; gap++) begin
          // Holders of ways 0 to 3, and a fifth key on all their rows
          for (int w = 0; w < 4; w++) begin
            do begin
              index[w] = (w == 0) ? 4 * rng_below(64) + 1 : rng_below(256);
            end while (taken[p][w][index[w]]);
            taken[p][w][index[w]] = 1;
          end
          for (int w = 0; w < 4; w++) begin
            for (int v = 0; v < 4; v++) begin
              if (v <= w) begin
                rows[v] = index[v];
              end else begin
                do begin
                  rows[v] = rng_below(256);
                end while (taken[p][v][rows[v]]);
                taken[p][v][rows[v]] = 1;
              end
            end
            target = hash_target(p, rows[0], rows[1], rows[2], rows[3]);
            level[w].push_back(model.add_source(model.solve_key(target, '1), 0));
          end
          target = hash_target(p, index[0], index[1], index[2], index[3]);
          fresh.push_back(model.add_source(model.solve_key(target, '1), 0));
        end
      end
      for (int w = 0; w < 4; w++) begin
        warm_up(level[w], 3);
        wait_idle(20000);
      end

      // One insert at each gap
      foreach (fresh[i]) begin
        queue_expect(0, fresh[i], 1, 0, 1);
        cycles(VICTIM_GAP_FIRST + i % (VICTIM_GAP_LAST - VICTIM_GAP_FIRST + 1));
        queue_lookup(0, level[1][i], 16);
        wait_drained(20000);
        wait_idle(20000);
      end

      // Every source once more
      for (int w = 0; w < 4; w++) begin
        foreach (level[w][i]) begin
          queue_expect(i % 4, level[w][i], 1 + rng_below(8), 1, 0);
        end
      end
      foreach (fresh[i]) begin
        queue_expect(i % 4, fresh[i], 1 + rng_below(8), 1, 0);
      end
      wait_drained(20000);
      wait_idle(20000);
    endtask

    // AGE ops fall due while a kick chain holds the insert engine, and a
    // seed commit follows before the chain ends. The pending ops must not
    // start in the clear, although row 0 of every partition holds an aged
    // entry, so AGED_COUNT stays as it was before the commit. MAX_KICKS is
    // raised to 7 so that the chain outlasts the register writes.
    task automatic age_in_clear();
      int          aged [$];
      int          colliding [$];
      int          sids [$];
      int          part;
      logic [33:0] target;
      logic [31:0] aged_before;
      bit          free;

      fresh_table();
      reg_write(ADDR_MAX_KICKS, 32'd7);
      reg_write(ADDR_AGE_LIMIT, 32'd8);
      for (int p = 0; p < 4; p++) begin
        aged.push_back(add_placed(p, 0, p));
      end
      warm_up(aged, 3);
      wait_idle(20000);

      // Chain keys on rows away from row 0, fresh after the tick step
      part = rng_below(4);
      free = 0;
      while (!free) begin
        target = hash_target(part, 1 + rng_below(255), 1 + rng_below(255), 1 + rng_below(255),
                             1 + rng_below(255));
        free = 1;
        for (int w = 0; w < 4; w++) begin
          if (model.slot[part][w][target[2 + 8 * w +: 8]] >= 0) begin
            free = 0;
          end
        end
      end
      for (int i = 0; i < 5; i++) begin
        colliding.push_back(model.add_source(model.solve_key(target, '1), 0));
      end
      set_tick(tick_value + 20);
      for (int i = 0; i < 4; i++) begin
        sids.push_back(colliding[i]);
      end
      warm_up(sids, 3);
      wait_idle(20000);
      reg_read(ADDR_AGED_COUNT, aged_before);

      // Commit while the chain runs
      queue_expect(0, colliding[4], 1, 0, 1);
      wait_drained(20000);
      reg_write(ADDR_CTRL, 32'h0);
      reg_write(ADDR_AGE_INTERVAL, 32'd1);
      reg_write(ADDR_CTRL, 32'h2);
      reg_write(ADDR_AGE_INTERVAL, 32'd0);
      wait_idle(20000);
      reg_expect(ADDR_AGED_COUNT, aged_before, "AGE ops pending at a seed commit");
      reg_write(ADDR_MAX_KICKS, 32'd4);
      reg_write(ADDR_AGE_LIMIT, 32'd4096);
      reg_write(ADDR_CTRL, 32'h1);
    endtask

    // Round robin at a pair site: after a miss of partition 3, the site
    // opens a miss of partition 1 first when both wait, and a victim of
    // partition 3 in between takes no turn. Partition 1's miss register is
    // then free first, so of two streams of new sources started together
    // on lanes 1 and 3, partition 1 queues one first.
    task automatic miss_turns();
      int          colliding [$];
      int          sids [$];
      int          lower [$];
      int          upper [$];
      int          first_lower;
      int          first_upper;
      logic [33:0] target;
      bit          free;

      fresh_table();

      // Last miss and a kick chain in partition 3
      free = 0;
      while (!free) begin
        target = hash_target(3, rng_below(256), rng_below(256), rng_below(256), rng_below(256));
        free = 1;
        for (int w = 0; w < 4; w++) begin
          if (model.slot[3][w][target[2 + 8 * w +: 8]] >= 0) begin
            free = 0;
          end
        end
      end
      for (int i = 0; i < 5; i++) begin
        colliding.push_back(model.add_source(model.solve_key(target, '1), 0));
      end
      for (int i = 0; i < 4; i++) begin
        sids.push_back(colliding[i]);
      end
      warm_up(sids, 3);
      wait_idle(20000);
      queue_expect(0, colliding[4], 1, 0, 1);
      wait_drained(20000);
      wait_idle(20000);

      // Two streams of new sources
      for (int i = 0; i < 24; i++) begin
        lower.push_back(add_in_part(1, 1));
        upper.push_back(add_in_part(3, 3));
      end
      foreach (lower[i]) begin
        queue_expect(1, lower[i], 1, 0, -1);
        queue_expect(3, upper[i], 1, 0, -1);
      end
      wait_drained(20000);
      wait_idle(20000);
      first_lower = -1;
      first_upper = -1;
      for (int i = lower.size() - 1; i >= 1; i--) begin
        if (model.sources[lower[i]].state != ABSENT) begin
          first_lower = i;
        end
        if (model.sources[upper[i]].state != ABSENT) begin
          first_upper = i;
        end
      end
      if (first_lower < 0 || first_upper < 0 || first_lower >= first_upper) begin
        fail($sformatf("miss turns: second queued miss at place %0d in partition 1 and %0d in partition 3",
                       first_lower, first_upper));
      end
    endtask

    task automatic run_corners();
      bring_up(1);
      reg_write(ADDR_AGE_INTERVAL, 32'd0);
      axi_overlap();
      event_share();
      check_counters("event share");
      filter_slots();
      check_counters("filter slots");
      age_rows();
      for (int p = 0; p < 4; p++) begin
        kick_chain(p, 0);
      end
      check_counters("kick chains");
      for (int p = 0; p < 4; p++) begin
        kick_chain(p, 1);
      end
      check_counters("kick chains beside misses");
      way_mix();
      check_counters("way mix");
      address_rows();
      check_counters("address rows");
      victim_in_flight();
      check_counters("victims in flight");
      age_in_clear();
      miss_turns();
      check_counters("miss turns");
      for (int p = 0; p < 4; p++) begin
        fresh_table();
        held_insert(p, 20);
      end
      check_counters("held inserts");
      for (int p = 1; p < 4; p++) begin
        fresh_table();
        corner_part = p;
        run_deep_ways();
        check_counters($sformatf("deep ways in partition %0d", p));
      end
      corner_part = 0;
    endtask

    // ==========================================================================
    // Insert link under a full queue (engine)
    // ==========================================================================
    // Partition p holds three row sets, each full in all four ways. Lanes 1
    // to 3 flood the partition beside p at the other pair site with new
    // sources, and lane 0 sends a new source of p every 20 cycles, so the
    // insert queue fills. Lane 0 queues a fifth source F of each row set as
    // the queue passes 40, 80 and 120 entries. Each F evicts while the queue
    // is filling or full and p has a miss waiting for an entry, and the
    // victim and its kick chain must go ahead of that miss. Whether the entry
    // that F's pop frees goes to p's site or the other one follows the round
    // robin, which the three fill levels vary. With beside set, lane 0
    // alternates sources of p and of p's partner at the same site every 10
    // cycles, so that victims also meet misses of the partner.
    //
    // Bound on every result: an op waits for the exclusive ops that hold its
    // partition. Here that is a chain of 1 + MAX_KICKS = 5 inserts, and the
    // queued inserts of p that the round robin between the sites puts next to
    // it. An insert takes about 25 cycles and under 100 at worst (drain of
    // P0 to P6 and a full buffer, three request beats, the eight-cycle
    // pipeline, three victim beats and mnt_ready falling), so eight of them
    // and the 14-cycle path stay below 800 cycles.
    localparam int LINK_ANSWER_BOUND = 800;
    localparam int LINK_SETS         = 3;
    localparam int LINK_FLOOD_LIMIT  = 20000;

    // Queue entries at which each F is sent, the last one counted as a full
    // queue. Entries are queued misses less inserts, plus the four reinserts
    // of each chain that has ended. A miss still crossing to the queue counts
    // too, so the figure can exceed 128 by a few.
    localparam int LINK_FULL = 120;
    localparam int LINK_LEVEL [LINK_SETS] = '{40, 80, LINK_FULL};

    task automatic link_sample(input logic [31:0] queued_before, input logic [31:0] inserts_before,
                               input logic [31:0] drops_before, output int waiting, output logic [31:0] drops);
      logic [31:0] queued;
      logic [31:0] inserts;
      reg_read(ADDR_KICK_DROPS, drops);
      reg_read(ADDR_MISS_QUEUED, queued);
      reg_read(ADDR_INSERT_COUNT, inserts);
      waiting = int'(queued - queued_before) - int'(inserts - inserts_before) + 4 * int'(drops - drops_before);
    endtask

    task automatic insert_link(input bit beside);
      int          part;
      int          partner;
      int          other;
      int          colliding [$];
      int          fifth [$];
      int          sids [$];
      int          late [$];
      bit          taken [4][256];
      logic [33:0] target;
      logic [31:0] queued_before;
      logic [31:0] inserts_before;
      logic [31:0] drops_before;
      logic [31:0] queued;
      logic [31:0] inserts;
      logic [31:0] drops;
      longint      model_drops;
      longint      status_before;
      longint      status_count;
      longint      start;
      bit          free;
      bit          flood_done;
      int          waiting;
      int          last_waiting;
      int          full_at_drop;
      int          sent_fifth;
      int          fifth_due;

      fresh_table();
      reg_write(ADDR_AGE_INTERVAL, 32'd0);
      part = rng_below(4);
      partner = part ^ 2;
      other = part ^ 1;

      // Row sets, each full in all four ways
      for (int w = 0; w < 4; w++) begin
        for (int r = 0; r < 256; r++) begin
          taken[w][r] = 0;
        end
      end
      for (int set = 0; set < LINK_SETS; set++) begin
        free = 0;
        while (!free) begin
          target = hash_target(part, rng_below(256), rng_below(256), rng_below(256), rng_below(256));
          free = 1;
          for (int w = 0; w < 4; w++) begin
            if (taken[w][target[2 + 8 * w +: 8]]) begin
              free = 0;
            end
          end
        end
        for (int w = 0; w < 4; w++) begin
          taken[w][target[2 + 8 * w +: 8]] = 1;
        end
        for (int i = 0; i < 5; i++) begin
          colliding.push_back(model.add_source(model.solve_key(target, '1), 0));
          if (i < 4) begin
            sids.push_back(colliding[colliding.size() - 1]);
          end
        end
        fifth.push_back(colliding[colliding.size() - 1]);
      end
      warm_up(sids, 3);
      wait_idle(20000);

      reg_read(ADDR_MISS_QUEUED, queued_before);
      reg_read(ADDR_INSERT_COUNT, inserts_before);
      reg_read(ADDR_KICK_DROPS, drops_before);
      model_drops = model.kick_drops;
      status_before = cnt_status;

      // Flood of the other site, and new sources of p from lane 0
      answer_bound = LINK_ANSWER_BOUND;
      answer_worst = 0;
      spoof_only_part = other;
      for (int l = 1; l < 4; l++) begin
        gen_mode[l] = GEN_SPOOF;
        gen_pct[l] = 100;
        gen_gap[l] = 0;
        gen_cost[l] = 3;
      end
      start = cycle;
      waiting = 0;
      fifth_due = 0;
      sent_fifth = 0;
      flood_done = 0;
      full_at_drop = -1;
      fork
        begin
          while (!flood_done) begin
            if (sent_fifth < fifth_due) begin
              // F is looked up until p's miss register takes it
              queue_lookup(0, fifth[sent_fifth], 1);
              wait_drained(2000);
              if (model.sources[fifth[sent_fifth]].state != ABSENT) begin
                sent_fifth++;
              end
            end else begin
              cycles(beside ? 10 : 20);
              late.push_back(add_in_part((beside && late.size() % 2 == 1) ? partner : part, 0));
              queue_lookup(0, late[late.size() - 1], 1 + rng_below(3));
            end
          end
        end
        begin
          // KICK_DROPS counts the end of each F's chain
          last_waiting = 0;
          while (!flood_done) begin
            cycles(100);
            link_sample(queued_before, inserts_before, drops_before, waiting, drops);
            while (fifth_due < LINK_SETS && waiting >= LINK_LEVEL[fifth_due]) begin
              fifth_due++;
            end
            if (sent_fifth == LINK_SETS && drops - drops_before >= LINK_SETS) begin
              full_at_drop = last_waiting;
              cycles(400);
              flood_done = 1;
            end
            last_waiting = waiting;
            if (cycle - start > LINK_FLOOD_LIMIT) begin
              flood_done = 1;
            end
          end
        end
      join
      stop_traffic();
      wait_drained(20000);
      spoof_only_part = -1;
      answer_bound = 0;
      wait_idle(20000);
      $display("INSERT LINK partition %0d%s: about %0d queue entries as the last chain ended, longest wait for a result %0d cycles, bound %0d",
               part, beside ? " and partner" : "", full_at_drop, answer_worst, LINK_ANSWER_BOUND);
      if (sent_fifth < LINK_SETS) begin
        fail($sformatf("insert link: %0d of %0d fifth sources queued in %0d cycles (about %0d queue entries)",
                       sent_fifth, LINK_SETS, cycle - start, waiting));
      end
      if (full_at_drop < LINK_FULL) begin
        fail($sformatf("insert link: the last chain ended with about %0d entries in the queue, not a full queue",
                       full_at_drop));
      end

      // Each F's chain ends in a drop at MAX_KICKS
      if (model.kick_drops - model_drops != LINK_SETS) begin
        fail($sformatf("insert link: model dropped %0d victims in partition %0d, expected %0d",
                       model.kick_drops - model_drops, part, LINK_SETS));
      end
      reg_read(ADDR_KICK_DROPS, drops);
      if (drops - drops_before < 32'(LINK_SETS)) begin
        fail($sformatf("insert link: KICK_DROPS rose by %0d, expected %0d", drops - drops_before, LINK_SETS));
      end

      // Every queued miss is inserted. All keys are new, so each queued miss
      // writes once, each chain adds four reinserts, and other chains can
      // only add more.
      status_count = cnt_status - status_before;
      reg_read(ADDR_MISS_QUEUED, queued);
      reg_read(ADDR_INSERT_COUNT, inserts);
      if (queued - queued_before != 32'(status_count)) begin
        fail($sformatf("insert link: MISS_QUEUED rose by %0d, results with status 1 %0d", queued - queued_before,
                       status_count));
      end
      if (inserts - inserts_before < 32'(status_count + 4 * LINK_SETS)) begin
        fail($sformatf("insert link: INSERT_COUNT rose by %0d for %0d queued misses and %0d chains", inserts - inserts_before,
                       status_count, LINK_SETS));
      end

      // Row sets and the later sources, where the model placed them
      foreach (colliding[i]) begin
        queue_expect(0, colliding[i], 1, (model.sources[colliding[i]].state == PRESENT) ? 1 : 0, -1);
      end
      foreach (late[i]) begin
        if (model.sources[late[i]].state == PRESENT) begin
          queue_expect(0, late[i], 1, 1, 0);
        end
      end
      wait_drained(20000);
      wait_idle(20000);
    endtask

    task automatic run_insert_link();
      bring_up(1);
      insert_link(0);
      insert_link(1);
    endtask

    // ==========================================================================
    // Inserts beside AGE ops that are always due (engine)
    // ==========================================================================
    // At these intervals four AGE ops of about 18 cycles each take longer
    // than the interval, so an AGE op is due whenever the insert engine is
    // free. Twelve new sources are queued one at a time and must all be
    // inserted. At most one AGE op runs between two inserts of about 25
    // cycles, so the twelve are in the table about 520 cycles after the last
    // was queued, and the bound of 1,000 leaves room for drains.
    localparam int AGE_INSERT_BOUND = 1000;

    task automatic age_starvation();
      int          intervals [5] = '{16, 25, 40, 64, 80};
      int          fresh [$];
      logic [31:0] earlier;
      logic [31:0] aged_before;
      logic [31:0] data;
      longint      start;

      fresh_table();
      reg_write(ADDR_AGE_LIMIT, 32'd4096);
      reg_read(ADDR_AGED_COUNT, aged_before);
      foreach (intervals[n]) begin
        reg_write(ADDR_AGE_INTERVAL, 32'(intervals[n]));
        cycles(200);
        fresh.delete();
        for (int i = 0; i < 12; i++) begin
          fresh.push_back(add_in_part(i % 4, 0));
        end
        reg_read(ADDR_INSERT_COUNT, earlier);
        foreach (fresh[i]) begin
          queue_expect(0, fresh[i], 1, 0, 1);
          wait_drained(5000);
        end
        start = cycle;
        data = earlier;
        while (data - earlier < 32'd12 && cycle - start < AGE_INSERT_BOUND) begin
          cycles(50);
          reg_read(ADDR_INSERT_COUNT, data);
        end
        $display("AGE STARVATION interval %0d: %0d of 12 queued misses inserted %0d cycles after the last was queued",
                 intervals[n], data - earlier, cycle - start);
        if (data - earlier != 32'd12) begin
          fail($sformatf("AGE_INTERVAL %0d: %0d of 12 queued misses inserted within %0d cycles", intervals[n],
                         data - earlier, AGE_INSERT_BOUND));
        end
        foreach (fresh[i]) begin
          queue_expect(0, fresh[i], 1, 1, 0);
        end
        wait_drained(5000);
      end
      reg_write(ADDR_AGE_INTERVAL, 32'd0);
      wait_idle(20000);
      reg_expect(ADDR_AGED_COUNT, aged_before, "inserts beside AGE ops, all entries younger than AGE_LIMIT");
    endtask

    task automatic run_age_starvation();
      bring_up(1);
      age_starvation();
    endtask

    // ==========================================================================
    // Aging rounds under a busy insert queue (engine)
    // ==========================================================================
    // One aged entry sits in way 0 of rows 0 to AGE_ROUND_ROWS - 1 of every
    // partition, so AGED_COUNT steps once for each AGE op on those rows. New
    // keys of one full row set per partition wait in the queue, so every
    // insert between two AGE ops is a kick chain, and MAX_KICKS is 7, the
    // longest chain that the registers allow. AGE ops rotate over the
    // partitions, so AGE ops n and n + 4 bound a round, in which every
    // partition ages one row. A round longer than AGE_ROUND_BOUND cycles
    // would stretch a sweep past 256 x 1,024 cycles.
    localparam int AGE_ROUND_ROWS  = 12;
    localparam int AGE_ROUND_KEYS  = 24;
    localparam int AGE_ROUND_BOUND = 1024;

    task automatic age_round(input int interval, input bit traffic);
      int          aged [$];
      int          pool [$];
      int          warm [$];
      int          triggers [4][$];
      int          rows [4];
      logic [33:0] target;
      logic [31:0] aged_before;
      logic [31:0] queued_before;
      logic [31:0] drops_before;
      logic [31:0] count;
      logic [31:0] queued;
      logic [31:0] drops;
      longint      seen_at [$];
      longint      start;
      longint      worst;
      longint      last_read;
      longint      read_gap;
      bit          free;
      bit          taken [4][4][256];
      string       label;

      foreach (taken[p, w, r]) begin
        taken[p][w][r] = 0;
      end
      reg_write(ADDR_AGE_INTERVAL, 32'd0);
      fresh_table();
      reg_write(ADDR_MAX_KICKS, 32'd7);
      reg_write(ADDR_AGE_LIMIT, 32'd8);

      // Entries that the tick step below ages
      for (int p = 0; p < 4; p++) begin
        for (int r = 0; r < AGE_ROUND_ROWS; r++) begin
          aged.push_back(add_placed(p, r, p));
        end
      end
      warm_up(aged, 3);
      wait_idle(20000);
      set_tick(tick_value + 20);

      // A full row set in each partition and young sources for the lanes,
      // all on later rows, because an insert overwrites an aged entry
      for (int p = 0; p < 4; p++) begin
        for (int set = 0; set < (traffic ? 9 : 1); set++) begin
          free = 0;
          while (!free) begin
            for (int w = 0; w < 4; w++) begin
              rows[w] = AGE_ROUND_ROWS + rng_below(256 - AGE_ROUND_ROWS);
            end
            free = 1;
            for (int w = 0; w < 4; w++) begin
              if (model.slot[p][w][rows[w]] >= 0 || taken[p][w][rows[w]]) begin
                free = 0;
              end
            end
          end
          for (int w = 0; w < 4; w++) begin
            taken[p][w][rows[w]] = 1;
          end
          target = hash_target(p, rows[0], rows[1], rows[2], rows[3]);
          for (int i = 0; i < ((set == 0) ? 4 + AGE_ROUND_KEYS : 4); i++) begin
            if (i >= 4) begin
              triggers[p].push_back(model.add_source(model.solve_key(target, '1), p));
            end else if (set == 0) begin
              warm.push_back(model.add_source(model.solve_key(target, '1), p));
            end else begin
              pool.push_back(model.add_source(model.solve_key(target, '1), p));
            end
          end
        end
      end
      foreach (pool[i]) begin
        warm.push_back(pool[i]);
      end
      warm_up(warm, 3);
      wait_idle(20000);

      // Fill the queue, then start aging
      reg_read(ADDR_AGED_COUNT, aged_before);
      reg_read(ADDR_MISS_QUEUED, queued_before);
      reg_read(ADDR_KICK_DROPS, drops_before);
      for (int l = 0; l < 4; l++) begin
        gen_gap[l] = 20;
        foreach (triggers[l][i]) begin
          queue_lookup(l, triggers[l][i], 1);
        end
      end
      cycles(AGE_ROUND_KEYS * 20 + 40);
      if (traffic) begin
        for (int l = 0; l < 4; l++) begin
          lists.all_clear(l);
          gen_gap[l] = 0;
          gen_pct[l] = 100;
          gen_cost[l] = 4;
        end
        foreach (pool[i]) begin
          lists.all_add(model.sources[pool[i]].owner, pool[i]);
        end
        for (int l = 0; l < 4; l++) begin
          gen_mode[l] = GEN_RANDOM;
        end
      end
      reg_write(ADDR_AGE_INTERVAL, 32'(interval));
      start = cycle;
      count = aged_before;
      last_read = cycle;
      read_gap = 0;
      while (count - aged_before < 32'(4 * AGE_ROUND_ROWS) && cycle - start < 60000) begin
        reg_read(ADDR_AGED_COUNT, count);
        read_gap = (cycle - last_read > read_gap) ? cycle - last_read : read_gap;
        last_read = cycle;
        while (seen_at.size() < int'(count - aged_before)) begin
          seen_at.push_back(cycle);
        end
      end
      reg_read(ADDR_MISS_QUEUED, queued);
      reg_read(ADDR_KICK_DROPS, drops);

      worst = 0;
      for (int n = 0; n + 4 < seen_at.size(); n++) begin
        worst = (seen_at[n + 4] - seen_at[n] > worst) ? seen_at[n + 4] - seen_at[n] : worst;
      end
      label = traffic ? ", lanes busy" : "";
      $display("AGE ROUND interval %0d%s: longest round %0d cycles over %0d AGE ops, AGED_COUNT read every %0d cycles at most, %0d of %0d chains ended",
               interval, label, worst, seen_at.size(), read_gap, drops - drops_before, queued - queued_before);
      if (seen_at.size() < 4 * AGE_ROUND_ROWS) begin
        fail($sformatf("AGE_INTERVAL %0d: %0d of %0d AGE ops seen", interval, seen_at.size(), 4 * AGE_ROUND_ROWS));
      end
      if (drops - drops_before >= queued - queued_before) begin
        fail($sformatf("AGE_INTERVAL %0d: the insert queue emptied before the last round", interval));
      end
      if (worst > AGE_ROUND_BOUND) begin
        fail($sformatf("AGE_INTERVAL %0d: a round took %0d cycles, bound %0d", interval, worst, AGE_ROUND_BOUND));
      end

      // Wind down
      reg_write(ADDR_AGE_INTERVAL, 32'd0);
      stop_traffic();
      for (int l = 0; l < 4; l++) begin
        gen_gap[l] = 0;
      end
      quiet(40000);
      reg_write(ADDR_MAX_KICKS, 32'd4);
      reg_write(ADDR_AGE_LIMIT, 32'd4096);
    endtask

    task automatic run_age_rounds();
      bring_up(1);
      age_round(16, 0);
      age_round(25, 0);
      age_round(16, 1);
      age_round(25, 1);
    endtask

    // ==========================================================================
    // Scan shift and the reset after it
    // ==========================================================================
    // In RTL scan_en opens every clock gate, so the gated registers load
    // whatever their inputs hold. No assertion may fire in the shift, in the
    // cycles between the shift and the reset, or after that reset, and the
    // engine must work again after the reset.
    localparam int SHIFT_CYCLES = 400;

    task automatic scan_shift(input int gap);
      logic [31:0] data;

      // Normal traffic, abandoned mid-flight
      traffic_setup();
      tick_period = 50;
      start_traffic(GEN_RANDOM, 1);
      cycles(300);
      stop_traffic();
      drop_offers = 1;
      tick_period = 0;
      step();

      // Shift with every other input at 0
      ports_unknown = 1;
      set_tick(0);
      for (int l = 0; l < 4; l++) begin
        desc_data[l] = '0;
      end
      evt_data = '0;
      s_axi_awvalid = 1'b0;
      s_axi_awaddr = '0;
      s_axi_wvalid = 1'b0;
      s_axi_wdata = '0;
      s_axi_wstrb = '0;
      s_axi_bready = 1'b0;
      s_axi_arvalid = 1'b0;
      s_axi_araddr = '0;
      s_axi_rready = 1'b0;
      scan_en = 1'b1;
      for (int c = 0; c < SHIFT_CYCLES; c++) begin
        scan_in = 20'(rng_next());
        step();
      end
      scan_en = 1'b0;
      scan_in = '0;
      cycles(gap);

      // Both resets at their minimum length
      rst_n = 1'b0;
      axi_rst_n = 1'b0;
      ports_unknown = 0;
      cycles(8);
      rst_n = 1'b1;
      axi_rst_n = 1'b1;

      // Working again
      reg_expect(ADDR_CTRL, 32'h0, "after scan shift");
      reg_read(ADDR_STATUS, data);
      if (data[1:0] != 2'b10) begin
        fail($sformatf("after scan shift: STATUS %08h, expected IDLE and not CLEARING", data));
      end
      check_counters("after scan shift");
      set_tick(200 + rng_below(1000));
      reg_write(ADDR_CTRL, 32'h1);
      traffic_setup();
      tick_period = 50;
      start_traffic(GEN_RANDOM, 1);
      cycles(300);
      quiet(20000);
      tick_period = 0;
      check_pools();
      wait_idle(20000);
      check_counters("traffic after scan shift");
    endtask

    task automatic scan_shift_runs();
      scan_shift(0);
      scan_shift(3);
      lone_shift(0);
      lone_shift(5);
    endtask

    task automatic run_scan_shift();
      bring_up(1);
      scan_shift_runs();
    endtask

    // ==========================================================================
    // Partition alone
    // ==========================================================================
    // A second partition, driven at its own ports, covers the rules of the
    // insert link that the engine hides: the victim goes ahead of a miss that
    // waits for a queue entry, no first miss beat is taken while mnt_ready is
    // high, CLEAR drops a miss that has not started, and a started miss
    // completes through a CLEAR. It also sees what reaches no engine port:
    // request data without req_valid, and the score word of a victim that a
    // hit has updated.
    localparam int LONE_NEVER = -100;

    logic [127:0] lone_key [4];
    logic [63:0]  lone_word [4];
    logic [31:0]  lone_rows = '0;

    function automatic logic [195:0] lone_op(int kind, logic [127:0] key, logic [31:0] rows, int amount, int tag,
                                             int lane);
      logic [195:0] op;
      op = '0;
      op[127:0]   = key;
      op[159:128] = rows;
      op[175:160] = 16'(LONE_TICK);
      op[183:176] = 8'(amount);
      op[188:184] = 5'(tag);
      op[191:189] = 3'(lane);
      op[194:192] = 3'(kind);
      return op;
    endfunction

    function automatic logic [63:0] lone_random_word();
      logic [63:0] word;
      word = {rng_next(), rng_next()};
      word[63:61] = 3'd0;
      word[60] = 1'b1;
      word[59:44] = 16'(LONE_TICK);
      return word;
    endfunction

    task automatic lone_inputs_idle();
      lone_req_valid = 1'b0;
      lone_req_data = '0;
      lone_mnt_valid = 1'b0;
      lone_cfg_valid = 1'b0;
      lone_cfg_addr = '0;
      lone_cfg_data = '0;
      lone_scan_en = 1'b0;
      lone_scan_in = '0;
      lone_miss_open = 0;
      lone_beat_hold = 0;
      lone_open_cycle = -1;
    endtask

    task automatic lone_wait_credits(input string what);
      int waited;
      waited = 0;
      while (lone_credits < 5 && waited < 400) begin
        step();
        waited++;
      end
      cycles(4);
      if (lone_credits != 5) begin
        fail($sformatf("partition alone: %0d credits returned after %s, expected 5", lone_credits, what));
      end
    endtask

    task automatic lone_reset();
      lone_watch = 0;
      lone_on = 1;
      lone_inputs_idle();
      lone_rst_n = 1'b0;
      cycles(8);
      lone_rst_n = 1'b1;
      lone_credits = 0;
      lone_responses.delete();
      lone_sent.delete();
      lone_beat = 0;
      lone_queued.delete();
      lone_victim_due = 0;
      lone_clear_watch = 0;
      lone_broken = 0;
      lone_watch = 1;
      lone_wait_credits("reset");
    endtask

    task automatic lone_stop();
      lone_watch = 0;
      lone_inputs_idle();
      cycles(4);
      lone_on = 0;
    endtask

    task automatic lone_send(input logic [195:0] op);
      lone_sent_t sent;
      int         waited;
      if (op[194:192] <= 3'd2) begin
        waited = 0;
        while (lone_credits == 0 && waited < 100) begin
          step();
          waited++;
        end
        if (lone_credits == 0) begin
          fail("partition alone: no credit for 100 cycles");
          return;
        end
        lone_credits--;
        sent.key = op[127:0];
        sent.amount = int'(op[183:176]);
        lone_sent.push_back(sent);
      end
      lone_req_valid = 1'b1;
      lone_req_data = op;
      step();
      lone_req_valid = 1'b0;
    endtask

    task automatic lone_answer(output logic [27:0] data, output bit ok);
      int waited;
      waited = 0;
      while (lone_responses.size() == 0 && waited < 40) begin
        step();
        waited++;
      end
      ok = (lone_responses.size() > 0);
      data = '0;
      if (!ok) begin
        fail("partition alone: no response within 40 cycles");
        return;
      end
      data = lone_responses.pop_front();
    endtask

    task automatic lone_lookup(input logic [127:0] key, input logic [31:0] rows, input int hit, input int mstat);
      logic [27:0] data;
      bit          ok;
      int          tag;
      int          lane;

      if (lone_broken) begin
        return;
      end

      tag = rng_below(32);
      lane = rng_below(4);
      lone_send(lone_op(KIND_LOOKUP, key, rows, 1 + rng_below(60), tag, lane));
      lone_answer(data, ok);
      if (!ok) begin
        return;
      end
      if (data[27:25] != 3'd0 || data[21:17] != 5'(tag) || data[24:22] != 3'(lane) || data[14] != 1'(hit)
          || data[16:15] != 2'(mstat) || (hit == 0 && (data[13:3] != 11'd0 || data[2:0] != 3'd1))) begin
        fail($sformatf("partition alone: LOOKUP response %07h, expected hit %0d mstat %0d tag %0d lane %0d", data, hit,
                       mstat, tag, lane));
      end
    endtask

    // The queued miss goes once an entry is open and no exclusive op runs
    task automatic lone_send_miss();
      int waited;

      if (lone_broken) begin
        return;
      end

      lone_miss_open = 1;
      waited = 0;
      while ((lone_queued.size() > 0 || lone_beat > 0) && waited < 40) begin
        step();
        waited++;
      end
      if (lone_queued.size() > 0) begin
        fail("partition alone: queued miss not sent within 40 cycles of an open queue entry");
        lone_queued.delete();
      end
      lone_miss_open = 0;
    endtask

    // An exclusive INSERT. The queue entry for a waiting miss opens open_at
    // cycles after mnt_valid rises (before it when negative), or stays shut
    // for LONE_NEVER.
    task automatic lone_insert(input logic [127:0] key, input logic [31:0] rows, input logic [63:0] word,
                               input int kick, input int exclude, input int mstat, input int way, input int open_at);
      logic [27:0] data;
      bit          ok;
      int          lane;
      int          waited;

      if (lone_broken) begin
        return;
      end

      if (open_at != LONE_NEVER && open_at < 0) begin
        lone_miss_open = 1;
        cycles(-open_at);
      end else if (open_at >= 0) begin
        lone_open_cycle = lone_cycle + open_at;
      end
      lone_mnt_valid = 1'b1;
      waited = 0;
      while (!lone_mnt_ready && waited < 200) begin
        step();
        waited++;
      end
      if (!lone_mnt_ready) begin
        fail("partition alone: mnt_ready not raised within 200 cycles");
        lone_mnt_valid = 1'b0;
        lone_broken = 1;
        return;
      end

      // INSERT_A reaches the request register three cycles after mnt_ready
      cycles(2);
      lane = (exclude >= 0) ? 4 + exclude : 0;
      lone_send(lone_op(3, key, rows, 0, kick, lane));
      lone_mnt_valid = 1'b0;
      lone_send(lone_op(4, {64'd0, word}, rows, 0, kick, lane));
      lone_answer(data, ok);
      if (ok && (data[27:25] != 3'd3 || data[16:15] != 2'(mstat) || data[1:0] != 2'(way) || data[14] != (mstat == 1)
                 || data[21:17] != 5'(kick) || data[24:22] != 3'(lane))) begin
        fail($sformatf("partition alone: INSERT response %07h, expected mstat %0d way %0d", data, mstat, way));
      end

      // The op ends with mnt_ready low and the victim taken
      waited = 0;
      while ((lone_mnt_ready || lone_victim_due || (lone_beat > 0 && lone_beat_victim)) && waited < 200) begin
        step();
        waited++;
      end
      if (lone_mnt_ready || lone_victim_due) begin
        fail($sformatf("partition alone: INSERT not ended 200 cycles after its response (mnt_ready %0d, victim due %0d)",
                       lone_mnt_ready, lone_victim_due));
        lone_victim_due = 0;
        lone_broken = 1;
      end
      lone_open_cycle = -1;
    endtask

    // Four keys fill the ways of one row set
    task automatic lone_fill();
      lone_rows = rng_next();
      for (int w = 0; w < 4; w++) begin
        lone_key[w] = rng_key();
        lone_word[w] = lone_random_word();
        lone_insert(lone_key[w], lone_rows, lone_word[w], 0, -1, 0, w, LONE_NEVER);
      end
    endtask

    // A miss waits on ins_ while a fifth key evicts from the full row set
    task automatic lone_trial(input int open_at);
      logic [127:0] fresh;
      logic [63:0]  word;
      int           kick;
      int           exclude;
      int           way;

      if (lone_broken) begin
        return;
      end

      lone_lookup(rng_key(), rng_next(), 0, 1);
      cycles(2 + rng_below(4));
      fresh = rng_key();
      word = lone_random_word();
      kick = rng_below(4);
      exclude = rng_below(5) - 1;
      way = (exclude >= 0) ? (exclude + 1) % 4 : int'(lone_rows[1:0]);
      lone_victim_key = lone_key[way];
      lone_victim_word = {3'(kick + 1), lone_word[way][60:0]};
      lone_insert(fresh, lone_rows, word, kick, exclude, 2, way, open_at);
      lone_key[way] = fresh;
      lone_word[way] = word;
      lone_send_miss();
      cycles(2);
    endtask

    // CLEAR with a miss offered and not started. ins_ready rises three
    // cycles later and nothing of the old miss may follow.
    task automatic lone_clear_trial();
      logic [127:0] key;
      logic [31:0]  rows;

      if (lone_broken) begin
        return;
      end

      key = rng_key();
      rows = rng_next();
      lone_lookup(key, rows, 0, 1);
      cycles(3);
      lone_clear_watch = 1;
      lone_queued.delete();
      lone_cfg_valid = 1'b1;
      lone_cfg_addr = 4'd15;
      lone_cfg_data = '0;
      lone_credits = 0;
      step();
      lone_cfg_valid = 1'b0;
      step();
      lone_miss_open = 1;
      lone_wait_credits("a CLEAR");
      cycles(40);
      lone_miss_open = 0;
      lone_clear_watch = 0;

      // Filter, miss register and table are empty
      lone_lookup(key, rows, 0, 1);
      lone_send_miss();
      lone_lookup(lone_key[0], lone_rows, 0, 1);
      lone_send_miss();
    endtask

    // CLEAR in the cycle that beat 0 of a miss is taken, or delay cycles
    // later. ins_ready is then held low at beat 1 through the clear. The
    // started transfer must complete with its own key and word, and the miss
    // register stays busy until beat 1 has been taken, so the first miss
    // after the clear is dropped.
    task automatic lone_started_clear(input int delay);
      int waited;

      if (lone_broken) begin
        return;
      end

      lone_lookup(rng_key(), rng_next(), 0, 1);
      cycles(3);
      lone_beat_hold = 1;
      lone_miss_open = 1;
      for (int c = 0; c <= delay; c++) begin
        if (c == delay) begin
          lone_cfg_valid = 1'b1;
          lone_cfg_addr = 4'd15;
          lone_cfg_data = '0;
          lone_credits = 0;
        end
        step();
        lone_miss_open = 0;
        lone_cfg_valid = 1'b0;
      end
      step();
      if (lone_beat != 1) begin
        fail($sformatf("partition alone: %0d beats of the offered miss taken around a CLEAR, expected 1", lone_beat));
        lone_beat_hold = 0;
        lone_broken = 1;
        return;
      end

      lone_wait_credits("a CLEAR beside a started miss");
      lone_lookup(rng_key(), rng_next(), 0, 3);
      lone_beat_hold = 0;
      waited = 0;
      while (lone_beat > 0 && waited < 10) begin
        step();
        waited++;
      end
      if (lone_beat > 0 || lone_queued.size() > 0) begin
        fail("partition alone: miss started before a CLEAR did not complete");
        lone_queued.delete();
        lone_broken = 1;
        return;
      end

      // Free again
      lone_lookup(rng_key(), rng_next(), 0, 1);
      lone_send_miss();
    endtask

    // req_data that carries INSERT_A for a key in the filter while req_valid
    // is low is no op, so the key stays in the filter
    task automatic lone_idle_data();
      logic [127:0] key;
      logic [31:0]  rows;

      if (lone_broken) begin
        return;
      end

      key = rng_key();
      rows = rng_next();
      lone_lookup(key, rows, 0, 1);
      lone_req_data = lone_op(3, key, rows, 0, 0, 0);
      cycles(12);
      lone_lookup(key, rows, 0, 2);
      lone_send_miss();
    endtask

    // A hit on way w, with its updated word kept for the victim check
    task automatic lone_hit(input int w);
      logic [27:0] data;
      bit          ok;
      int          amount;

      if (lone_broken) begin
        return;
      end

      amount = 1 + rng_below(60);
      lone_send(lone_op(KIND_LOOKUP, lone_key[w], lone_rows, amount, 0, 0));
      lone_answer(data, ok);
      if (ok && (data[14] != 1'b1 || data[16:15] != 2'd0)) begin
        fail($sformatf("partition alone: LOOKUP response %07h, expected a hit in way %0d", data, w));
      end
      lone_word[w] = decay_word(lone_word[w], 16'(LONE_TICK), w, int'(lone_rows[8 * w +: 8]), int'(default_cfg().hl));
      lone_word[w] = update_word(lone_word[w], KIND_LOOKUP, amount, default_cfg());
      lone_word[w][63:61] = 3'd0;
    endtask

    task automatic lone_port_cases();
      // CLEAR beside a started miss
      lone_reset();
      for (int delay = 0; delay < 3; delay++) begin
        lone_started_clear(delay);
      end

      // Request data without req_valid
      lone_reset();
      lone_idle_data();

      // Victims of words that a hit has updated
      lone_reset();
      lone_fill();
      for (int w = 0; w < 4; w++) begin
        lone_hit(w);
      end
      lone_trial(LONE_NEVER);
      lone_trial(LONE_NEVER);
      lone_stop();
    endtask

    // Each case starts from a reset, so that one failure hides no other
    task automatic lone_link();
      // Victim ahead of a miss with no queue entry
      lone_reset();
      lone_fill();
      lone_trial(LONE_NEVER);
      lone_trial(LONE_NEVER);

      // Queue entry opened at each cycle around mnt_ready rising
      lone_reset();
      lone_fill();
      for (int open_at = -2; open_at <= 14; open_at++) begin
        lone_trial(open_at);
      end

      // CLEAR of a miss not started
      lone_reset();
      lone_fill();
      lone_clear_trial();
      $display("PARTITION ALONE %0d miss and %0d victim transfers, victim offered at most %0d cycles after its response",
               lone_misses, lone_victims, lone_victim_worst);
      lone_stop();
    endtask

    // Traffic on the partition alone, a shift, the reset and traffic again.
    // Every miss here finds an open queue entry, so that the shift is tested
    // apart from the insert link.
    task automatic lone_shift(input int gap);
      logic [127:0] keys [$];
      logic [31:0]  rows [$];
      int           row;
      int           pick;

      for (int round = 0; round < 2; round++) begin
        lone_reset();
        lone_fill();
        lone_trial(-2);

        // Sixteen more keys, each alone on its row of way 0
        keys.delete();
        rows.delete();
        for (int i = 0; i < 16; i++) begin
          row = (8 * i + 1 == int'(lone_rows[7:0])) ? 8 * i + 2 : 8 * i + 1;
          keys.push_back(rng_key());
          rows.push_back({24'(rng_next()), 8'(row)});
          lone_insert(keys[i], rows[i], lone_random_word(), 0, -1, 0, 0, LONE_NEVER);
          lone_lookup(keys[i], rows[i], 1, 0);
        end
        if (round == 1 || lone_broken) begin
          break;
        end

        // Back-to-back hits and misses, the misses sent as they come
        lone_miss_open = 1;
        for (int k = 0; k < 300; k++) begin
          pick = rng_below(20);
          if (pick < 16) begin
            lone_send(lone_op(KIND_LOOKUP, keys[pick], rows[pick], 1 + rng_below(60), 0, 0));
          end else begin
            lone_send(lone_op(KIND_LOOKUP, rng_key(), rng_next(), 1 + rng_below(60), 0, 0));
          end
        end

        // Shift with every other input at 0, then the reset of the next round
        lone_watch = 0;
        lone_inputs_idle();
        lone_scan_en = 1'b1;
        for (int c = 0; c < SHIFT_CYCLES; c++) begin
          lone_scan_in = 4'(rng_next());
          step();
        end
        lone_scan_en = 1'b0;
        lone_scan_in = '0;
        cycles(gap);
      end
      lone_stop();
    endtask

    task automatic run_partition_link();
      bring_up(0);
      lone_link();
    endtask

  endclass

  // ==========================================================================
  // Main
  // ==========================================================================
  initial begin
    int unsigned seed;
    rse_tests    tests;
    model = new();
    lists = new();
    tests = new();
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "workload";
    end
    verbose = $test$plusargs("verbose");
    if (!$value$plusargs("tick_period=%d", workload_tick)) begin
      workload_tick = WORKLOAD_TICK;
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    rng_seed(seed ^ 32'(test_name.len() * 7919));
    for (int l = 0; l < 5; l++) begin
      drv_valid[l] = 0;
      gen_mode[l] = GEN_NONE;
      gen_gap[l] = 0;
      gen_pct[l] = 100;
      gen_cost[l] = 3;
      gen_source[l] = 0;
      gap_left[l] = 0;
      polarity[l] = 0;
      last_key_valid[l] = 0;
      op_count[l] = 0;
      seen_ready[l] = 0;
      accepted_lane[l] = 0;
    end
    for (int l = 0; l < 4; l++) begin
      res_mode[l] = READY_HIGH;
      res_pct[l] = 100;
      seen_res_valid[l] = 0;
      seen_res_data[l] = '0;
      res_hold[l] = 0;
      stall[l] = 0;
      results_lane[l] = 0;
      status_lane[l] = 0;
    end
    core_reset_flush();
    set_tick(0);

    step();
    case (test_name)
      "workload":       begin cycle_limit = 40000;  tests.run_throughput(1);   end
      "random":         begin cycle_limit = 40000;  tests.run_throughput(0);   end
      "same_source":    begin cycle_limit = 40000;  tests.run_same_source();   end
      "maintenance":    begin cycle_limit = 120000; tests.run_maintenance();   end
      "miss_flood":     begin cycle_limit = 120000; tests.run_miss_flood();    end
      "backpressure":   begin cycle_limit = 40000;  tests.run_backpressure();  end
      "registers":      begin cycle_limit = 40000;  tests.run_registers();     end
      "decay":          begin cycle_limit = 40000;  tests.run_decay();         end
      "latency":        begin cycle_limit = 40000;  tests.run_latency();       end
      "reset_core":     begin cycle_limit = 40000;  tests.run_reset_core();    end
      "reset_axi":      begin cycle_limit = 40000;  tests.run_reset_axi();     end
      "reset_both":     begin cycle_limit = 80000;  tests.run_reset_both();    end
      "corners":        begin cycle_limit = 120000; tests.run_corners();       end
      "insert_link":    begin cycle_limit = 60000;  tests.run_insert_link();   end
      "age_starvation": begin cycle_limit = 60000;  tests.run_age_starvation(); end
      "scan_shift":     begin cycle_limit = 60000;  tests.run_scan_shift();    end
      "age_rounds":     begin cycle_limit = 400000; tests.run_age_rounds();    end
      "partition_link": begin cycle_limit = 20000;  tests.run_partition_link(); end
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    cycles(20);
    $display("FIGURE cycles %0d", cycle);
    finish_run();
  end

endmodule
