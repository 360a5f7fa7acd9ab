// ============================================================================
// rse_partition.sv : hardened table partition, top
// ============================================================================

module rse_partition
  import rse_pkg::*;
#(
  parameter int FB_DEPTH = 24
) (
  input  logic                  clk,
  input  logic                  rst_n,

  input  logic                  req_valid,
  input  logic [REQ_W-1:0]      req_data,
  output logic                  req_credit,

  input  logic                  mnt_valid,
  output logic                  mnt_ready,

  output logic                  rsp_valid,
  output logic [RSP_W-1:0]      rsp_data,

  output logic                  ins_valid,
  input  logic                  ins_ready,
  output logic                  ins_victim,
  output logic [INS_W-1:0]      ins_data,

  input  logic                  cfg_valid,
  input  logic [CFG_ADDR_W-1:0] cfg_addr,
  /* verilator lint_off UNUSEDSIGNAL */
  // No configuration field is wider than 15 bits
  input  logic [CFG_DATA_W-1:0] cfg_data,
  /* verilator lint_on UNUSEDSIGNAL */

  input  logic                  scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  // Chains are stitched after placement
  input  logic [3:0]            scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [3:0]            scan_out
);

  localparam int COUNT_W = $clog2(FB_DEPTH + 1);

  assign scan_out = '0;

  // ==========================================================================
  // Port registers
  // ==========================================================================
  logic                  reset_n;
  logic                  p0_valid;
  logic [REQ_W-1:0]      p0_data;
  logic                  mnt_valid_q;
  logic                  cfg_valid_q;
  logic [CFG_ADDR_W-1:0] cfg_addr_q;
  logic [14:0]           cfg_data_q;

  always_ff @(posedge clk) begin
    reset_n <= rst_n;
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      p0_valid    <= 1'b0;
      mnt_valid_q <= 1'b0;
      cfg_valid_q <= 1'b0;
    end else begin
      p0_valid    <= req_valid;
      mnt_valid_q <= mnt_valid;
      cfg_valid_q <= cfg_valid;
    end
  end

  always_ff @(posedge clk) begin
    p0_data    <= req_data;
    cfg_addr_q <= cfg_addr;
    cfg_data_q <= cfg_data[14:0];
  end

  // ==========================================================================
  // Configuration copy
  // ==========================================================================
  logic [3:0]           half_life;
  logic [SCORE_W-1:0]   raise;
  logic [SCORE_W-1:0]   penalty;
  logic [2:0]           rate_shift;
  logic [2:0]           new_class;
  logic [14:0]          age_limit;
  logic [7*SCORE_W-1:0] thresholds;
  logic                 clear_request;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      half_life  <= DEFAULT_HALF_LIFE;
      raise      <= DEFAULT_RAISE;
      penalty    <= DEFAULT_PENALTY;
      rate_shift <= DEFAULT_RATE_SHIFT;
      new_class  <= DEFAULT_NEW_CLASS;
      age_limit  <= DEFAULT_AGE_LIMIT;
      for (int k = 0; k < 7; k++) begin
        thresholds[k*SCORE_W +: SCORE_W] <= default_threshold(k);
      end
    end else if (cfg_valid_q) begin
      case (cfg_addr_q)
        CFG_HALF_LIFE:  half_life  <= cfg_data_q[3:0];
        CFG_RAISE:      raise      <= cfg_data_q[SCORE_W-1:0];
        CFG_PENALTY:    penalty    <= cfg_data_q[SCORE_W-1:0];
        CFG_RATE_SHIFT: rate_shift <= cfg_data_q[2:0];
        CFG_NEW_CLASS:  new_class  <= cfg_data_q[2:0];
        CFG_AGE_LIMIT:  age_limit  <= cfg_data_q[14:0];
        default: begin
          for (int k = 0; k < 7; k++) begin
            if (cfg_addr_q == CFG_THRESHOLD0 + 4'(k)) begin
              thresholds[k*SCORE_W +: SCORE_W] <= cfg_data_q[SCORE_W-1:0];
            end
          end
        end
      endcase
    end
  end

  assign clear_request = cfg_valid_q & (cfg_addr_q == CFG_CLEAR);

  // ==========================================================================
  // P0: request fields, table addresses
  // ==========================================================================
  logic [2:0]            p0_kind;
  logic                  p0_read;
  logic                  p0_normal;
  logic                  p0_age;
  logic [WAYS*ROW_W-1:0] p0_row;

  assign p0_kind   = p0_data[REQ_KIND_LSB +: 3];
  assign p0_normal = p0_valid & ((p0_kind == OP_LOOKUP) | (p0_kind == OP_PASS) | (p0_kind == OP_VIOL));
  assign p0_age    = p0_kind == OP_AGE;
  assign p0_read   = p0_normal | (p0_valid & ((p0_kind == OP_INSERT_A) | p0_age));

  // An aging op reads one row in all four ways
  always_comb begin
    for (int w = 0; w < WAYS; w++) begin
      p0_row[w*ROW_W +: ROW_W] = p0_age ? p0_data[REQ_IDX_LSB +: ROW_W]
                                        : p0_data[REQ_IDX_LSB + w*ROW_W +: ROW_W];
    end
  end

  // ==========================================================================
  // P1: table read and key compare
  // ==========================================================================
  logic                  p1_valid;
  logic [2:0]            p1_kind;
  logic [KEY_W-1:0]      p1_key;
  logic [WAYS*ROW_W-1:0] p1_idx;
  logic [TICK_W-1:0]     p1_tick;
  logic [7:0]            p1_amount;
  logic [TAG_W-1:0]      p1_tag;
  logic [2:0]            p1_lane;
  logic                  p1_read;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      p1_valid <= 1'b0;
      p1_read  <= 1'b0;
    end else begin
      p1_valid <= p0_valid;
      p1_read  <= p0_read;
    end
  end

  always_ff @(posedge clk) begin
    p1_kind   <= p0_kind;
    p1_key    <= p0_data[REQ_KEY_LSB +: KEY_W];
    p1_idx    <= p0_data[REQ_IDX_LSB +: WAYS*ROW_W];
    p1_tick   <= p0_data[REQ_TICK_LSB +: TICK_W];
    p1_amount <= p0_data[REQ_AMOUNT_LSB +: 8];
    p1_tag    <= p0_data[REQ_TAG_LSB +: TAG_W];
    p1_lane   <= p0_data[REQ_LANE_LSB +: 3];
  end

  logic [6:1]             stage_normal;
  logic [WAYS-1:0]        clearing_ways;
  logic                   clearing;
  logic                   clear_start;
  logic [ROW_W-2:0]       clear_address;
  logic [WAYS-1:0]        key_write;
  logic [WAYS-1:0]        word_write;
  logic [WAYS*ROW_W-1:0]  maint_row;
  logic [KEY_W-1:0]       maint_key;
  logic [WAYS*WORD_W-1:0] maint_word;
  logic [WAYS-1:0]        drain_enable;
  logic [WAYS*ROW_W-1:0]  drain_row;
  logic [WAYS*WORD_W-1:0] drain_word;
  logic [KEY_W-1:0]       read_key  [WAYS];
  logic [WAYS*WORD_W-1:0] read_word;
  logic [WAYS-1:0]        read_hit;

  assign clearing_ways = {WAYS{clearing}};

  for (genvar w = 0; w < WAYS; w++) begin : g_way
    rse_way_store u_way (
      .clk           (clk),
      .read_enable   (p0_read),
      .read_row      (p0_row[w*ROW_W +: ROW_W]),
      .drain_enable  (drain_enable[w]),
      .drain_row     (drain_row[w*ROW_W +: ROW_W]),
      .drain_word    (drain_word[w*WORD_W +: WORD_W]),
      .key_write     (key_write[w]),
      .word_write    (word_write[w]),
      .maint_row     (maint_row[w*ROW_W +: ROW_W]),
      .maint_key     (maint_key),
      .maint_word    (maint_word[w*WORD_W +: WORD_W]),
      .clear_enable  (clearing_ways[w]),
      .clear_address (clear_address),
      .compare_key   (p1_key),
      .read_key      (read_key[w]),
      .read_word     (read_word[w*WORD_W +: WORD_W]),
      .hit           (read_hit[w])
    );
  end

  // ==========================================================================
  // P2: hit and words registered
  // ==========================================================================
  logic                   p2_valid;
  logic [2:0]             p2_kind;
  logic                   p2_normal;
  logic [KEY_W-1:0]       p2_key;
  logic [WAYS*ROW_W-1:0]  p2_idx;
  logic [TICK_W-1:0]      p2_tick;
  logic [7:0]             p2_amount;
  logic [TAG_W-1:0]       p2_tag;
  logic [2:0]             p2_lane;
  logic [WAYS-1:0]        p2_hit;
  logic [WAYS*WORD_W-1:0] p2_word;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      p2_valid  <= 1'b0;
      p2_normal <= 1'b0;
    end else begin
      p2_valid  <= p1_valid;
      p2_normal <= stage_normal[1];
    end
  end

  always_ff @(posedge clk) begin
    p2_kind   <= p1_kind;
    p2_key    <= p1_key;
    p2_idx    <= p1_idx;
    p2_tick   <= p1_tick;
    p2_amount <= p1_amount;
    p2_tag    <= p1_tag;
    p2_lane   <= p1_lane;
    p2_hit    <= read_hit;
  end

  // A normal op takes each way's update time from the forwarding buffer
  // where the buffer holds that (way, row), so P2 starts its elapsed time
  // from a register. Exclusive ops see the SRAM words unchanged.
  logic [WAYS-1:0]        lookup_found;
  logic [WAYS*TICK_W-1:0] lookup_utime;
  logic [WAYS*WORD_W-1:0] newest_word;

  always_comb begin
    newest_word = read_word;
    for (int w = 0; w < WAYS; w++) begin
      if (stage_normal[1] && lookup_found[w]) begin
        newest_word[w*WORD_W + WORD_UTIME_LSB +: TICK_W] = lookup_utime[w*TICK_W +: TICK_W];
      end
    end
  end

  // Words hold between reads, so an insert or aging op still has them when
  // it writes and when it sends its victim.
  logic words_gated_clk;

  rse_clock_gate u_words_gate (
    .clk       (clk),
    .enable    (p1_read),
    .scan_en   (scan_en),
    .gated_clk (words_gated_clk)
  );

  always_ff @(posedge words_gated_clk) begin
    p2_word <= newest_word;
  end

  // ==========================================================================
  // P2 to P5: score datapath
  // ==========================================================================
  logic [WAYS-1:0]           search_way;
  logic                      buffer_found;
  logic [WORD_UTIME_LSB-1:0] buffer_scores;
  logic                      l_hit;
  logic [1:0]                l_way;
  logic [ROW_W-1:0]          l_row;
  logic [WORD_W-1:0]         l_word;

  rse_score_pipe u_score_pipe (
    .clk           (clk),
    .reset_n       (reset_n),
    .half_life     (half_life),
    .raise         (raise),
    .penalty       (penalty),
    .p1_idx        (p1_idx),
    .p2_normal     (p2_normal),
    .p2_kind       (p2_kind),
    .p2_hit        (p2_hit),
    .p2_word       (p2_word),
    .p2_idx        (p2_idx),
    .p2_tick       (p2_tick),
    .p2_amount     (p2_amount),
    .search_way    (search_way),
    .buffer_found  (buffer_found),
    .buffer_scores (buffer_scores),
    .l_hit         (l_hit),
    .l_way         (l_way),
    .l_row         (l_row),
    .l_word        (l_word)
  );

  // ==========================================================================
  // Forwarding buffer
  // ==========================================================================
  logic [WAYS-1:0]    busy_bank;
  logic [COUNT_W-1:0] free_count;
  logic               buffer_empty;

  always_comb begin
    for (int w = 0; w < WAYS; w++) begin
      busy_bank[w] = p0_row[w*ROW_W];
    end
  end

  rse_fwd_buffer #(
    .DEPTH (FB_DEPTH)
  ) u_fwd_buffer (
    .clk          (clk),
    .reset_n      (reset_n),
    .scan_en      (scan_en),
    .clear        (clear_start),
    .lookup_idx   (p1_idx),
    .lookup_found (lookup_found),
    .lookup_utime (lookup_utime),
    .select_way   (search_way),
    .found        (buffer_found),
    .found_scores (buffer_scores),
    .write_enable (l_hit),
    .write_way    (l_way),
    .write_row    (l_row),
    .write_entry  (l_word[59:0]),
    .busy_valid   ({WAYS{p0_read}}),
    .busy_bank    (busy_bank),
    .drain_enable (drain_enable),
    .drain_row    (drain_row),
    .drain_word   (drain_word),
    .free_count   (free_count),
    .empty        (buffer_empty)
  );

  // ==========================================================================
  // P3 to P6: op fields
  // ==========================================================================
  logic [6:3]       carry_valid;
  // Packed over the stages that exist, so that synthesis keeps the RTL's
  // register names (unpacked arrays came out renumbered from entry 0).
  logic [6:3][2:0]       carry_kind;
  logic [KEY_W-1:0]      p3_key;
  logic [6:4][KEY_W-1:0] carry_key;
  logic [6:3][TAG_W-1:0] carry_tag;
  logic [6:3][2:0]       carry_lane;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      carry_valid <= '0;
    end else begin
      carry_valid <= {carry_valid[5:3], p2_valid};
    end
  end

  // The key in P3 is loaded by every op but INSERT_B, so it keeps the key
  // of an INSERT_A until the insert writes it, to the end of the exclusive op.
  logic key_gated_clk;

  rse_clock_gate u_key_gate (
    .clk       (clk),
    .enable    (p2_valid & (p2_kind != OP_INSERT_B)),
    .scan_en   (scan_en),
    .gated_clk (key_gated_clk)
  );

  always_ff @(posedge key_gated_clk) begin
    p3_key <= p2_key;
  end

  assign maint_key = p3_key;

  always_ff @(posedge clk) begin
    carry_kind[3] <= p2_kind;
    carry_tag[3]  <= p2_tag;
    carry_lane[3] <= p2_lane;
    carry_key[4]  <= p3_key;
    for (int s = 4; s <= 6; s++) begin
      carry_kind[s] <= carry_kind[s-1];
      carry_tag[s]  <= carry_tag[s-1];
      carry_lane[s] <= carry_lane[s-1];
    end
    for (int s = 5; s <= 6; s++) begin
      carry_key[s] <= carry_key[s-1];
    end
  end

  logic [2:0] in_flight;
  logic       pipeline_empty;
  logic       p6_normal;

  always_comb begin
    stage_normal[1] = p1_valid & (p1_kind <= OP_VIOL);
    stage_normal[2] = p2_normal;
    for (int s = 3; s <= 6; s++) begin
      stage_normal[s] = carry_valid[s] & (carry_kind[s] <= OP_VIOL);
    end
    in_flight = '0;
    for (int s = 1; s <= 6; s++) begin
      in_flight = in_flight + {2'b00, stage_normal[s]};
    end
  end

  assign p6_normal      = stage_normal[6];
  assign pipeline_empty = ~(p0_valid | p1_valid | p2_valid | (|carry_valid));

  // ==========================================================================
  // P6: risk, class, miss handling
  // ==========================================================================
  logic [SCORE_W-1:0] risk;
  logic [2:0]         risk_class;
  logic [1:0]         miss_status;

  rse_risk_class u_risk_class (
    .rate       (l_word[WORD_S0_LSB +: SCORE_W]),
    .trust      (l_word[WORD_S1_LSB +: SCORE_W]),
    .penalty    (l_word[WORD_S2_LSB +: SCORE_W]),
    .rate_shift (rate_shift),
    .thresholds (thresholds),
    .risk       (risk),
    .class_out  (risk_class)
  );

  logic              block_miss;
  logic              victim_start;
  logic [1:0]        victim_way;
  logic [WORD_W-1:0] victim_word;
  logic              victim_done;

  rse_miss_unit u_miss_unit (
    .clk            (clk),
    .reset_n        (reset_n),
    .scan_en        (scan_en),
    .clear          (clear_start),
    .compare_key    (carry_key[6]),
    .miss_request   (p6_normal & ~l_hit),
    .miss_word      (l_word),
    .remove_request (carry_valid[6] & (carry_kind[6] == OP_INSERT_A)),
    .miss_status    (miss_status),
    .block_miss     (block_miss),
    .victim_start   (victim_start),
    .victim_key     (read_key[victim_way]),
    .victim_word    (victim_word),
    .victim_done    (victim_done),
    .ins_ready      (ins_ready),
    .ins_valid      (ins_valid),
    .ins_victim     (ins_victim),
    .ins_data       (ins_data)
  );

  // ==========================================================================
  // Clear, insert and aging
  // ==========================================================================
  logic             maint_response_valid;
  logic [RSP_W-1:0] maint_response_data;

  rse_maint_ctrl u_maint_ctrl (
    .clk            (clk),
    .reset_n        (reset_n),
    .scan_en        (scan_en),
    .clear_request  (clear_request),
    .mnt_valid_q    (mnt_valid_q),
    .pipeline_empty (pipeline_empty),
    .buffer_empty   (buffer_empty),
    .age_limit      (age_limit),
    .p0_valid       (p0_valid),
    .p0_kind        (p0_kind),
    .p0_word        (p0_data[WORD_KICK_LSB-1:0]),
    .p2_valid       (p2_valid),
    .p2_kind        (p2_kind),
    .p2_idx         (p2_idx),
    .p2_tick        (p2_tick),
    .p2_tag         (p2_tag),
    .p2_lane        (p2_lane),
    .p2_hit         (p2_hit),
    .p2_word        (p2_word),
    .clearing       (clearing),
    .clear_start    (clear_start),
    .clear_address  (clear_address),
    .key_write      (key_write),
    .word_write     (word_write),
    .maint_row      (maint_row),
    .maint_word     (maint_word),
    .block_miss     (block_miss),
    .victim_start   (victim_start),
    .victim_way     (victim_way),
    .victim_word    (victim_word),
    .victim_done    (victim_done),
    .mnt_ready      (mnt_ready),
    .response_valid (maint_response_valid),
    .response_data  (maint_response_data)
  );

  // ==========================================================================
  // Credits
  // ==========================================================================
  rse_credit_ctrl #(
    .DEPTH (FB_DEPTH)
  ) u_credit_ctrl (
    .clk         (clk),
    .reset_n     (reset_n),
    .scan_en     (scan_en),
    .clear_start (clear_start),
    .clearing    (clearing),
    .arrival     (p0_normal),
    .in_flight   (in_flight),
    .free_count  (free_count),
    .req_credit  (req_credit)
  );

  // ==========================================================================
  // Response register
  // ==========================================================================
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      rsp_valid <= 1'b0;
    end else begin
      rsp_valid <= p6_normal | maint_response_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (p6_normal) begin
      rsp_data <= '0;
      rsp_data[RSP_TAG_LSB +: TAG_W] <= carry_tag[6];
      rsp_data[RSP_LANE_LSB +: 3]    <= carry_lane[6];
      rsp_data[RSP_KIND_LSB +: 3]    <= carry_kind[6];
      rsp_data[RSP_HIT_BIT]          <= l_hit;
      if (l_hit) begin
        rsp_data[RSP_CLASS_LSB +: 3]       <= risk_class;
        rsp_data[RSP_SCORE_LSB +: SCORE_W] <= risk;
      end else begin
        rsp_data[RSP_CLASS_LSB +: 3]  <= new_class;
        rsp_data[RSP_MSTAT_LSB +: 2]  <= miss_status;
      end
    end else if (maint_response_valid) begin
      rsp_data <= maint_response_data;
    end
  end

  // ==========================================================================
  // Link assertions
  // ==========================================================================
  logic insert_open;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      insert_open <= 1'b0;
    end else if (p0_valid && p0_kind == OP_INSERT_A) begin
      insert_open <= 1'b1;
    end else if (p0_valid && p0_kind == OP_INSERT_B) begin
      insert_open <= 1'b0;
    end
  end

  // The engine sends no normal op after the cycle it raises mnt_valid until
  // it has seen mnt_ready low again. An op granted in the cycle before the
  // hold arrives together with mnt_valid and is drained as work in flight.
  logic mnt_valid_before;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      mnt_valid_before <= 1'b0;
    end else begin
      mnt_valid_before <= mnt_valid_q;
    end
  end

  // The assertions start once reset_n has been low for four cycles with
  // scan_en low. The partition's reset comes through the engine's two-stage
  // synchroniser and the partition's own register, so in a simulation that
  // starts every register at random its first three cycles of reset_n, and
  // the state that they guard, are left over from before any reset. A shift
  // loads every gated bank, so the assertions stay off until the next reset.
  // The counter is for simulation only: nothing in the netlist reads it.
  logic [2:0] reset_cycles = 3'd0;

  always_ff @(posedge clk) begin
    if (scan_en) begin
      reset_cycles <= 3'd0;
    end else if (!reset_n && reset_cycles != 3'd4) begin
      reset_cycles <= reset_cycles + 3'd1;
    end
  end

  normal_outside_exclusive: assert property (@(posedge clk)
    reset_cycles != 3'd4 || scan_en || !reset_n || !p0_normal || !((mnt_valid_q && mnt_valid_before) || mnt_ready));

  insert_b_after_a: assert property (@(posedge clk)
    reset_cycles != 3'd4 || scan_en || !reset_n || !(p0_valid && p0_kind == OP_INSERT_B) || insert_open);

endmodule
