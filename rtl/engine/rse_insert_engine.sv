// ============================================================================
// rse_insert_engine.sv : insert, kick chain and aging sequencer
// ============================================================================

module rse_insert_engine
  import rse_pkg::*;
(
  input  logic                         clk,
  input  logic                         core_rst_n,
  input  logic                         pin_rst_n,
  input  logic                         scan_en,

  input  logic                         clearing,
  input  logic                         clear_start,
  input  logic                         word_bus_valid,
  input  logic [3:0]                   word_bus_addr,
  input  logic [15:0]                  word_bus_data,
  input  logic [TICK_W-1:0]            tick_q,

  input  logic [PARTS-1:0]             rsp_valid_q,
  input  logic [PARTS-1:0][RSP_W-1:0]  rsp_data_q,

  input  logic [1:0]                   site_valid,
  input  logic [1:0]                   site_victim,
  input  logic [1:0]                   site_part,
  input  logic [1:0][INS_W-1:0]        site_data,
  input  logic [1:0]                   miss_request,
  output logic [1:0]                   miss_grant,

  output logic [PARTS-1:0]             mnt_valid,
  input  logic [PARTS-1:0]             mnt_ready,
  output logic [PARTS-1:0]             mnt_hold,
  output logic [1:0]                   mnt_beat_valid,
  output logic [1:0][2:0]              mnt_beat_code,
  output logic [1:0]                   mnt_beat_part,
  output logic [1:0][INS_W-1:0]        mnt_beat_data,

  output logic                         kick_drop,
  output logic                         ie_idle
);

  // --------------------------------------------------------------------------
  // Insert queue
  // --------------------------------------------------------------------------
  logic        pop;
  logic        queue_empty;
  logic [63:0] head_key_low;
  logic [63:0] head_key_high;
  logic [63:0] head_word;
  logic        victim_beat_valid;
  logic [1:0]  victim_beat_part;
  logic [1:0]  victim_beat_index;
  logic [63:0] victim_beat_data;
  logic        queue_idle;

  rse_insert_queue u_queue (
    .clk               (clk),
    .core_rst_n        (core_rst_n),
    .pin_rst_n         (pin_rst_n),
    .scan_en           (scan_en),
    .clear_start       (clear_start),
    .site_valid        (site_valid),
    .site_victim       (site_victim),
    .site_part         (site_part),
    .site_data         (site_data),
    .miss_request      (miss_request),
    .miss_grant        (miss_grant),
    .pop               (pop),
    .queue_empty       (queue_empty),
    .head_key_low      (head_key_low),
    .head_key_high     (head_key_high),
    .head_word         (head_word),
    .victim_beat_valid (victim_beat_valid),
    .victim_beat_part  (victim_beat_part),
    .victim_beat_index (victim_beat_index),
    .victim_beat_data  (victim_beat_data),
    .queue_idle        (queue_idle)
  );

  // --------------------------------------------------------------------------
  // Copies from the word bus
  // --------------------------------------------------------------------------
  localparam logic [3:0] WORD_AGE_INTERVAL = 4'd8;
  localparam logic [3:0] WORD_MAX_KICKS    = 4'd9;

  logic [15:0] age_interval;
  logic [2:0]  max_kicks;

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      age_interval <= DEFAULT_AGE_INTERVAL;
      max_kicks    <= DEFAULT_MAX_KICKS;
    end else if (word_bus_valid) begin
      if (word_bus_addr == WORD_AGE_INTERVAL) begin
        age_interval <= word_bus_data;
      end
      if (word_bus_addr == WORD_MAX_KICKS) begin
        max_kicks <= word_bus_data[2:0];
      end
    end
  end

  // --------------------------------------------------------------------------
  // Aging timer
  // --------------------------------------------------------------------------
  logic [PARTS-1:0]            age_taken;
  logic [PARTS-1:0]            age_pending;
  logic [PARTS-1:0][ROW_W-1:0] age_row;

  rse_age_timer u_age_timer (
    .clk          (clk),
    .core_rst_n   (core_rst_n),
    .clearing     (clearing),
    .clear_start  (clear_start),
    .age_interval (age_interval),
    .age_taken    (age_taken),
    .age_pending  (age_pending),
    .age_row      (age_row)
  );

  // --------------------------------------------------------------------------
  // Op sequencer state
  // --------------------------------------------------------------------------
  typedef enum logic [2:0] {
    STATE_IDLE,
    STATE_READ,
    STATE_HASH,
    STATE_GRANT,
    STATE_BEATS,
    STATE_RESPONSE,
    STATE_END
  } state_t;

  state_t           state;
  logic [1:0]       op_part;
  logic             op_age;
  logic [ROW_W-1:0] op_row;
  logic [2:0]       op_kick;
  logic             exclude_valid;
  logic [1:0]       exclude_way;
  logic             victim_expected;
  logic             victim_done;
  logic [1:0]       hash_wait;
  logic [2:0]       beat_step;
  logic [PARTS-1:0] mnt_ready_q;

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      mnt_ready_q <= '0;
    end else begin
      mnt_ready_q <= mnt_ready;
    end
  end

  // --------------------------------------------------------------------------
  // Entry register, also the victim register
  // --------------------------------------------------------------------------
  logic [2:0]       entry_load;
  logic [2:0][63:0] queue_data;
  logic [2:0][63:0] entry_source;
  logic [2:0]       entry_clk;
  logic [63:0]      entry_key_low;
  logic [63:0]      entry_key_high;
  logic [63:0]      entry_word;
  logic             queue_load;
  logic [2:0]       victim_kick;

  assign queue_load = (state == STATE_READ);
  assign queue_data = {head_word, head_key_high, head_key_low};

  for (genvar k = 0; k < 3; k++) begin : g_entry_load
    assign entry_load[k]   = queue_load | (victim_beat_valid & (victim_beat_index == 2'(k)));
    assign entry_source[k] = queue_load ? queue_data[k] : victim_beat_data;

    rse_clock_gate u_entry_gate (
      .clk       (clk),
      .enable    (entry_load[k]),
      .scan_en   (scan_en),
      .gated_clk (entry_clk[k])
    );
  end

  always_ff @(posedge entry_clk[0]) begin
    entry_key_low <= entry_source[0];
  end

  always_ff @(posedge entry_clk[1]) begin
    entry_key_high <= entry_source[1];
  end

  always_ff @(posedge entry_clk[2]) begin
    entry_word <= entry_source[2];
  end

  assign victim_kick = entry_word[WORD_KICK_LSB +: 3];

  // --------------------------------------------------------------------------
  // Sixth hasher
  // --------------------------------------------------------------------------
  logic [HASH_W-1:0] hash;
  logic [KEY_W-1:0]  seed_q;

  // No op runs while the seed changes, because a clear waits for the insert
  // engine to be idle and no op can start before the clear ends.
  rse_seed_copy u_seed (
    .clk        (clk),
    .rst_n      (core_rst_n),
    .pin_rst_n  (pin_rst_n),
    .scan_en    (scan_en),
    .word_valid (word_bus_valid),
    .word_addr  (word_bus_addr),
    .word_data  (word_bus_data),
    .hashing    (state != STATE_IDLE),
    .seed       (seed_q)
  );

  /* verilator lint_off PINCONNECTEMPTY */
  // One hash stage is enough, and the op still waits the two cycles below,
  // so the insert engine's timing is unchanged.
  rse_hash #(
    .STAGES (1)
  ) u_hash (
    .clk   (clk),
    .key_n (~{entry_key_high, entry_key_low}),
    .seed  (seed_q),
    .site  (),
    .hash  (hash)
  );
  /* verilator lint_on PINCONNECTEMPTY */

  // The hash is valid two cycles after the last change of the key
  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      hash_wait <= 2'd0;
    end else if (entry_load[0] | entry_load[1]) begin
      hash_wait <= 2'd2;
    end else if (hash_wait != 2'd0) begin
      hash_wait <= hash_wait - 2'd1;
    end
  end

  // --------------------------------------------------------------------------
  // Op selection and responses
  // --------------------------------------------------------------------------
  logic [1:0]       age_part;
  logic             age_start;
  logic             rsp_seen;
  logic [1:0]       rsp_mstat;
  logic [1:0]       rsp_way;
  logic             chain_end;
  logic             kick_limit;
  logic [PARTS-1:0] hash_part;

  // AGE ops are served in rotation from the partition after the one aged
  // last, which is lowest index first while each interval's four ops finish
  // in time. A fixed order would starve the upper partitions whenever the
  // interval is shorter than four AGE ops.
  logic [1:0] age_pointer;

  always_comb begin
    age_part = age_pointer;
    for (int offset = PARTS - 1; offset >= 0; offset--) begin
      if (age_pending[2'(age_pointer + 2'(offset))]) begin
        age_part = age_pointer + 2'(offset);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!core_rst_n || clear_start) begin
      age_pointer <= 2'd0;
    end else if (age_start) begin
      age_pointer <= age_part + 2'd1;
    end
  end

  // An AGE op goes ahead of a queued miss, except right after another AGE op
  // while a miss waits, so that a short AGE_INTERVAL cannot hold the queue.
  // In STATE_IDLE op_age still marks the last op.
  assign age_start   = (state == STATE_IDLE) & ~clearing & (age_pending != '0) & (~op_age | queue_empty);
  assign pop         = (state == STATE_IDLE) & ~age_start & ~queue_empty;
  assign age_taken   = age_start ? PARTS'(1) << age_part : '0;
  assign hash_part   = PARTS'(1) << hash[1:0];

  // Response of the partition under the op, told apart from late normal
  // responses by its kind
  always_comb begin
    /* verilator lint_off UNUSEDSIGNAL */
    logic [RSP_W-1:0] response;
    /* verilator lint_on UNUSEDSIGNAL */
    logic [2:0]       kind;
    response  = rsp_data_q[op_part];
    kind      = response[RSP_KIND_LSB +: 3];
    rsp_seen  = rsp_valid_q[op_part] & (kind == OP_INSERT_A || kind == OP_INSERT_B || kind == OP_AGE);
    rsp_mstat = response[RSP_MSTAT_LSB +: 2];
    rsp_way   = response[RSP_CLASS_LSB +: 2];
  end

  assign chain_end  = ~mnt_ready_q[op_part] & (~victim_expected | victim_done);
  // The kick count saturates at 7, so a count of 7 always ends the chain,
  // whatever MAX_KICKS says.
  assign kick_limit = (victim_kick > max_kicks) | (victim_kick == 3'd7);

  // --------------------------------------------------------------------------
  // Op sequencer
  // --------------------------------------------------------------------------
  // An INSERT leaves as four sub-beats (key low, key high, INSERT_A with the
  // fields, INSERT_B with the word) and an AGE as two (a zero key low, AGE
  // with the fields). The key sub-beats go out while the partition drains,
  // and the rest once mnt_ready is seen, one cycle apart.
  logic       beat_issue;
  logic [2:0] beat_first;
  logic [2:0] beat_last;

  assign beat_first = op_age ? 3'd1 : 3'd2;
  assign beat_last  = op_age ? 3'd1 : 3'd3;
  assign beat_issue = ((state == STATE_GRANT) & ((beat_step < beat_first) | mnt_ready_q[op_part])) | ((state == STATE_BEATS) & (beat_step <= beat_last));

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      state           <= STATE_IDLE;
      op_part         <= 2'd0;
      op_age          <= 1'b0;
      op_kick         <= 3'd0;
      exclude_valid   <= 1'b0;
      victim_expected <= 1'b0;
      victim_done     <= 1'b0;
      beat_step       <= 3'd0;
      mnt_valid       <= '0;
      mnt_hold        <= '0;
      kick_drop       <= 1'b0;
    end else begin
      kick_drop <= 1'b0;

      if (victim_beat_valid && victim_beat_index == 2'd2) begin
        victim_done <= 1'b1;
      end

      case (state)
        STATE_IDLE : begin
          if (age_start) begin
            op_part   <= age_part;
            op_age    <= 1'b1;
            mnt_valid <= age_taken;
            mnt_hold  <= age_taken;
            state     <= STATE_GRANT;
          end else if (pop) begin
            state <= STATE_READ;
          end
        end

        STATE_READ : begin
          op_age        <= 1'b0;
          op_kick       <= 3'd0;
          exclude_valid <= 1'b0;
          state         <= STATE_HASH;
        end

        STATE_HASH : begin
          if (hash_wait == 2'd0) begin
            op_part   <= hash[1:0];
            mnt_valid <= hash_part;
            mnt_hold  <= hash_part;
            state     <= STATE_GRANT;
          end
        end

        STATE_GRANT : begin
          if (beat_step < beat_first) begin
            beat_step <= beat_step + 3'd1;
          end else if (mnt_ready_q[op_part]) begin
            beat_step       <= beat_step + 3'd1;
            victim_expected <= 1'b0;
            victim_done     <= 1'b0;
            state           <= STATE_BEATS;
          end
        end

        // mnt_valid falls as the last request beat reaches the partition
        // port, two cycles after its sub-beat is issued here, because the
        // site's beat register and the request register lie between.
        STATE_BEATS : begin
          beat_step <= beat_step + 3'd1;
          if (beat_step == beat_last + 3'd1) begin
            beat_step <= 3'd0;
            mnt_valid <= '0;
            state     <= STATE_RESPONSE;
          end
        end

        STATE_RESPONSE : begin
          if (rsp_seen) begin
            victim_expected <= ~op_age & (rsp_mstat == INS_VICTIM);
            exclude_way     <= rsp_way;
            state           <= STATE_END;
          end
        end

        STATE_END : begin
          if (chain_end) begin
            if (!victim_expected) begin
              mnt_hold <= '0;
              state    <= STATE_IDLE;
            end else if (kick_limit) begin
              kick_drop <= 1'b1;
              mnt_hold  <= '0;
              state     <= STATE_IDLE;
            end else begin
              op_kick       <= victim_kick;
              exclude_valid <= 1'b1;
              state         <= STATE_HASH;
            end
          end
        end

        default : begin
          state <= STATE_IDLE;
        end
      endcase
    end
  end

  // --------------------------------------------------------------------------
  // Sub-beats
  // --------------------------------------------------------------------------
  // The fields are request bits [191:128], built with the registered tick
  // of the cycle in which mnt_ready is seen. The code of the sub-beat that
  // completes a request beat is that beat's kind.
  localparam logic [2:0] BEAT_KEY_LOW  = 3'd1;
  localparam logic [2:0] BEAT_KEY_HIGH = 3'd2;
  localparam int         FIELD_LSB     = REQ_IDX_LSB;

  logic [31:0] op_idx;
  logic [63:0] fields;
  logic [2:0]  beat_code;
  logic [63:0] beat_data;

  always_ff @(posedge clk) begin
    if (state == STATE_IDLE) begin
      op_row <= age_row[age_part];
    end
    if (state == STATE_HASH) begin
      op_idx <= hash[HASH_W-1:2];
    end
  end

  always_comb begin
    fields = '0;
    fields[REQ_IDX_LSB-FIELD_LSB +: 32]      = op_age ? {4{op_row}} : op_idx;
    fields[REQ_TICK_LSB-FIELD_LSB +: TICK_W] = tick_q;
    if (!op_age) begin
      fields[REQ_TAG_LSB-FIELD_LSB +: TAG_W] = TAG_W'(op_kick);
      fields[REQ_LANE_LSB-FIELD_LSB +: 3]    = {exclude_valid, exclude_valid ? exclude_way : 2'd0};
    end
  end

  always_comb begin
    case (beat_step[1:0])
      2'd0 : begin
        beat_code = BEAT_KEY_LOW;
        beat_data = op_age ? 64'd0 : entry_key_low;
      end
      2'd1 : begin
        beat_code = op_age ? OP_AGE : BEAT_KEY_HIGH;
        beat_data = op_age ? fields : entry_key_high;
      end
      2'd2 : begin
        beat_code = OP_INSERT_A;
        beat_data = fields;
      end
      default : begin
        beat_code = OP_INSERT_B;
        beat_data = entry_word;
      end
    endcase
  end

  // One sub-beat register per pair site, loaded only for its own site
  for (genvar s = 0; s < 2; s++) begin : g_site_beat
    logic        site_load;
    logic        site_clk;
    logic [2:0]  site_beat_code;
    logic        site_beat_part;
    logic [63:0] site_beat_data;

    assign site_load = beat_issue & (op_part[0] == 1'(s));

    always_ff @(posedge clk) begin
      if (!core_rst_n) begin
        mnt_beat_valid[s] <= 1'b0;
      end else begin
        mnt_beat_valid[s] <= site_load;
      end
    end

    rse_clock_gate u_beat_gate (
      .clk       (clk),
      .enable    (site_load),
      .scan_en   (scan_en),
      .gated_clk (site_clk)
    );

    always_ff @(posedge site_clk) begin
      site_beat_code <= beat_code;
      site_beat_part <= op_part[1];
      site_beat_data <= beat_data;
    end

    assign mnt_beat_code[s] = site_beat_code;
    assign mnt_beat_part[s] = site_beat_part;
    assign mnt_beat_data[s] = site_beat_data;
  end

  // --------------------------------------------------------------------------
  // Idle
  // --------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      ie_idle <= 1'b0;
    end else begin
      ie_idle <= (state == STATE_IDLE) & queue_idle & (mnt_hold == '0);
    end
  end

  // --------------------------------------------------------------------------
  // Sequencing rules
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

  beat_only_when_held : assert property (
    @(posedge clk) disable iff (!core_rst_n || !pin_rst_n || scan_en || reset_cycles != 3'd4)
    mnt_beat_valid == '0 || (mnt_hold[op_part] && mnt_beat_valid == 2'(1 << op_part[0]) && mnt_beat_part[op_part[0]] == op_part[1])
  );

  request_beat_only_when_ready : assert property (
    @(posedge clk) disable iff (!core_rst_n || !pin_rst_n || scan_en || reset_cycles != 3'd4)
    mnt_beat_valid == '0 || mnt_beat_code[op_part[0]] < OP_INSERT_A || mnt_ready_q[op_part]
  );

  victim_from_op_partition : assert property (
    @(posedge clk) disable iff (!core_rst_n || !pin_rst_n || scan_en || reset_cycles != 3'd4)
    !victim_beat_valid || (victim_beat_part == op_part && (state == STATE_RESPONSE || state == STATE_END))
  );

  victim_after_insert_b : assert property (
    @(posedge clk) disable iff (!core_rst_n || !pin_rst_n || scan_en || reset_cycles != 3'd4)
    !(state == STATE_END && victim_done) || victim_expected
  );

  response_only_to_op : assert property (
    @(posedge clk) disable iff (!core_rst_n || !pin_rst_n || scan_en || reset_cycles != 3'd4)
    !rsp_seen || state == STATE_RESPONSE
  );

  chain_stays_in_partition : assert property (
    @(posedge clk) disable iff (!core_rst_n || !pin_rst_n || scan_en || reset_cycles != 3'd4)
    !(state == STATE_HASH && hash_wait == 2'd0 && exclude_valid) || hash[1:0] == op_part
  );

  no_chain_from_age : assert property (
    @(posedge clk) disable iff (!core_rst_n || !pin_rst_n || scan_en || reset_cycles != 3'd4)
    !(state == STATE_END && op_age) || !victim_expected
  );

  // At most one AGE op runs between two inserts while a miss waits
  miss_after_age : assert property (
    @(posedge clk) disable iff (!core_rst_n || !pin_rst_n || scan_en || reset_cycles != 3'd4)
    !(state == STATE_IDLE && op_age && !queue_empty) || pop
  );

endmodule
