// ============================================================================
// rse_maint_ctrl.sv : table clear, insert and aging control
// ============================================================================

module rse_maint_ctrl
  import rse_pkg::*;
(
  input  logic                   clk,
  input  logic                   reset_n,
  input  logic                   scan_en,

  input  logic                   clear_request,
  input  logic                   mnt_valid_q,
  input  logic                   pipeline_empty,
  input  logic                   buffer_empty,
  input  logic [14:0]            age_limit,

  // Beats in P0 and P2
  input  logic                   p0_valid,
  input  logic [2:0]             p0_kind,
  input  logic [WORD_KICK_LSB-1:0] p0_word,
  input  logic                   p2_valid,
  input  logic [2:0]             p2_kind,
  input  logic [WAYS*ROW_W-1:0]  p2_idx,
  input  logic [TICK_W-1:0]      p2_tick,
  input  logic [TAG_W-1:0]       p2_tag,
  input  logic [2:0]             p2_lane,
  input  logic [WAYS-1:0]        p2_hit,
  input  logic [WAYS*WORD_W-1:0] p2_word,

  // Table ports
  output logic                   clearing,
  output logic                   clear_start,
  output logic [ROW_W-2:0]       clear_address,
  output logic [WAYS-1:0]        key_write,
  output logic [WAYS-1:0]        word_write,
  output logic [WAYS*ROW_W-1:0]  maint_row,
  output logic [WAYS*WORD_W-1:0] maint_word,

  // Victim on the insert link
  output logic                   block_miss,
  output logic                   victim_start,
  output logic [1:0]             victim_way,
  output logic [WORD_W-1:0]      victim_word,
  input  logic                   victim_done,

  // Handshake and response
  output logic                   mnt_ready,
  output logic                   response_valid,
  output logic [RSP_W-1:0]       response_data
);

  typedef enum logic [2:0] {
    CLEAR,
    NORMAL,
    DRAIN,
    READY,
    WRITE,
    VICTIM,
    KEY,
    FINISH
  } state_t;

  state_t state;

  logic [ROW_W-2:0]         clear_count;
  logic                     word_ready;
  logic [WORD_KICK_LSB-1:0] insert_word;
  logic                     decide;

  // Decision of the op, held to its end
  logic                     op_age;
  logic [1:0]               op_way;
  logic [1:0]               op_status;
  logic                     op_present;
  logic                     op_victim;
  logic [WAYS-1:0]          op_write_mask;
  logic [2:0]               op_count;
  logic [2:0]               op_kick;
  logic [TAG_W-1:0]         op_tag;
  logic [2:0]               op_lane;
  logic [2:0]               op_kind;
  logic [WAYS*ROW_W-1:0]    op_row;

  // ==========================================================================
  // Sequence
  // ==========================================================================
  assign decide = (state == READY) & p2_valid & ((p2_kind == OP_INSERT_A) | (p2_kind == OP_AGE));

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      state       <= CLEAR;
      clear_count <= '0;
      mnt_ready   <= 1'b0;
    end else begin
      case (state)
        CLEAR: begin
          clear_count <= clear_count + 1'b1;
          if (clear_request) begin
            clear_count <= '0;
          end else if (&clear_count) begin
            state <= NORMAL;
          end
        end
        NORMAL, DRAIN: begin
          if (clear_request) begin
            state       <= CLEAR;
            clear_count <= '0;
          end else if (state == NORMAL && mnt_valid_q) begin
            state <= DRAIN;
          end else if (state == DRAIN && pipeline_empty && buffer_empty) begin
            state     <= READY;
            mnt_ready <= 1'b1;
          end
        end
        READY: begin
          if (decide) begin
            state <= WRITE;
          end
        end
        WRITE: begin
          if (op_age || word_ready) begin
            state <= op_victim ? VICTIM : FINISH;
          end
        end
        VICTIM: begin
          if (victim_done) begin
            state <= KEY;
          end
        end
        KEY: begin
          state <= FINISH;
        end
        default: begin
          if (pipeline_empty) begin
            state     <= NORMAL;
            mnt_ready <= 1'b0;
          end
        end
      endcase
    end
  end

  assign clearing      = (state == CLEAR);
  assign clear_start   = clear_request & ((state == CLEAR) | (state == NORMAL) | (state == DRAIN));
  assign clear_address = clear_count;
  assign block_miss    = (state != NORMAL);

  // ==========================================================================
  // Second insert beat
  // ==========================================================================
  always_ff @(posedge clk) begin
    if (!reset_n || state == NORMAL) begin
      word_ready <= 1'b0;
    end else if (p0_valid && p0_kind == OP_INSERT_B) begin
      word_ready <= 1'b1;
    end
  end

  logic word_gated_clk;

  rse_clock_gate u_word_gate (
    .clk       (clk),
    .enable    (p0_valid & (p0_kind == OP_INSERT_B)),
    .scan_en   (scan_en),
    .gated_clk (word_gated_clk)
  );

  always_ff @(posedge word_gated_clk) begin
    insert_word <= p0_word;
  end

  // ==========================================================================
  // Decision on the four ways read at P1
  // ==========================================================================
  logic [WAYS-1:0] way_valid;
  logic [WAYS-1:0] way_aged;
  logic [WAYS-1:0] way_open;
  logic            exclude_valid;
  logic [1:0]      exclude_way;
  logic [1:0]      present_way;
  logic [1:0]      open_way;
  logic [1:0]      evict_way;
  logic [WAYS-1:0] age_mask;
  logic [2:0]      age_count;

  assign exclude_valid = p2_lane[2];
  assign exclude_way   = p2_lane[1:0];

  always_comb begin
    for (int w = 0; w < WAYS; w++) begin
      logic [TICK_W-1:0] elapsed;
      elapsed     = p2_tick - p2_word[w*WORD_W + WORD_UTIME_LSB +: TICK_W];
      way_valid[w] = p2_word[w*WORD_W + WORD_VALID_BIT];
      way_aged[w]  = elapsed >= {1'b0, age_limit};
      way_open[w]  = (~way_valid[w] | way_aged[w]) & ~(exclude_valid & (exclude_way == 2'(w)));
      age_mask[w]  = way_valid[w] & way_aged[w];
    end
  end

  always_comb begin
    present_way = 2'd0;
    open_way    = 2'd0;
    age_count   = '0;
    for (int w = WAYS - 1; w >= 0; w--) begin
      if (p2_hit[w]) begin
        present_way = 2'(w);
      end
      if (way_open[w]) begin
        open_way = 2'(w);
      end
    end
    for (int w = 0; w < WAYS; w++) begin
      age_count = age_count + {2'b00, age_mask[w]};
    end
  end

  assign evict_way = exclude_valid ? (exclude_way + 2'd1) : p2_idx[1:0];

  logic decide_gated_clk;

  rse_clock_gate u_decide_gate (
    .clk       (clk),
    .enable    (decide),
    .scan_en   (scan_en),
    .gated_clk (decide_gated_clk)
  );

  always_ff @(posedge decide_gated_clk) begin
    op_age     <= (p2_kind == OP_AGE);
    op_present <= |p2_hit;
    op_count   <= age_count;
    op_kick    <= p2_tag[2:0];
    op_tag     <= p2_tag;
    op_lane    <= p2_lane;
    op_kind    <= p2_kind;
    if (p2_kind == OP_AGE) begin
      op_row        <= {WAYS{p2_idx[ROW_W-1:0]}};
      op_write_mask <= age_mask;
      op_victim     <= 1'b0;
      op_way        <= 2'd0;
      op_status     <= INS_WRITTEN;
    end else if (|p2_hit) begin
      op_row        <= p2_idx;
      op_write_mask <= '0;
      op_victim     <= 1'b0;
      op_way        <= present_way;
      op_status     <= INS_PRESENT;
    end else if (|way_open) begin
      op_row        <= p2_idx;
      op_write_mask <= WAYS'(1) << open_way;
      op_victim     <= 1'b0;
      op_way        <= open_way;
      op_status     <= INS_WRITTEN;
    end else begin
      op_row        <= p2_idx;
      op_write_mask <= WAYS'(1) << evict_way;
      op_victim     <= 1'b1;
      op_way        <= evict_way;
      op_status     <= INS_VICTIM;
    end
  end

  // ==========================================================================
  // Table writes
  // ==========================================================================
  logic write_now;

  assign write_now = (state == WRITE) & (op_age | word_ready);

  always_comb begin
    for (int w = 0; w < WAYS; w++) begin
      logic [WORD_W-1:0] aged_word;
      aged_word = p2_word[w*WORD_W +: WORD_W];
      aged_word[WORD_VALID_BIT] = 1'b0;
      word_write[w] = write_now & op_write_mask[w];
      key_write[w]  = (write_now & op_write_mask[w] & ~op_age & ~op_victim)
                    | ((state == KEY) & (op_way == 2'(w)));
      maint_word[w*WORD_W +: WORD_W] = op_age ? aged_word
                                              : {3'b000, insert_word};
    end
  end

  assign maint_row = op_row;

  // ==========================================================================
  // Victim
  // ==========================================================================
  logic [2:0] next_kick;

  assign victim_start = write_now & op_victim;
  assign victim_way   = op_way;
  assign next_kick    = (op_kick == 3'd7) ? 3'd7 : (op_kick + 3'd1);
  assign victim_word  = {next_kick, p2_word[op_way*WORD_W +: WORD_KICK_LSB]};

  // ==========================================================================
  // Response
  // ==========================================================================
  assign response_valid = write_now;

  always_comb begin
    response_data = '0;
    response_data[RSP_TAG_LSB +: TAG_W] = op_tag;
    response_data[RSP_LANE_LSB +: 3]    = op_lane;
    response_data[RSP_KIND_LSB +: 3]    = op_kind;
    if (op_age) begin
      response_data[RSP_SCORE_LSB +: 3] = op_count;
    end else begin
      response_data[RSP_CLASS_LSB +: 2] = op_way;
      response_data[RSP_HIT_BIT]        = op_present;
      response_data[RSP_MSTAT_LSB +: 2] = op_status;
    end
  end

endmodule
