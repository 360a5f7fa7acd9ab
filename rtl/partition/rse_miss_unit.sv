// ============================================================================
// rse_miss_unit.sv : miss filter, miss register and insert link
// ============================================================================

module rse_miss_unit
  import rse_pkg::*;
(
  input  logic              clk,
  input  logic              reset_n,
  input  logic              scan_en,
  input  logic              clear,

  // Op in P6
  input  logic [KEY_W-1:0]  compare_key,
  input  logic              miss_request,
  input  logic [WORD_W-1:0] miss_word,
  input  logic              remove_request,
  output logic [1:0]        miss_status,

  // Victim of an insert
  input  logic              block_miss,
  input  logic              victim_start,
  input  logic [KEY_W-1:0]  victim_key,
  input  logic [WORD_W-1:0] victim_word,
  output logic              victim_done,

  // Insert link
  input  logic              ins_ready,
  output logic              ins_valid,
  output logic              ins_victim,
  output logic [INS_W-1:0]  ins_data
);

  localparam int FILTER = 8;

  logic [FILTER-1:0] filter_valid;
  logic [KEY_W-1:0]  filter_key [FILTER];
  logic [2:0]        filter_pointer;
  logic [FILTER-1:0] filter_match;

  logic              miss_full;
  logic [KEY_W-1:0]  miss_key;
  logic [WORD_W-1:0] miss_entry_word;
  logic              miss_queue;

  logic              victim_pending;
  logic [1:0]        beat;
  logic              beat_taken;

  // ==========================================================================
  // Filter of the last eight queued keys
  // ==========================================================================
  always_comb begin
    for (int j = 0; j < FILTER; j++) begin
      filter_match[j] = filter_valid[j] & ~(|(filter_key[j] ^ compare_key));
    end
  end

  always_comb begin
    if (|filter_match) begin
      miss_status = MSTAT_FILTERED;
    end else if (miss_full) begin
      miss_status = MSTAT_DROPPED;
    end else begin
      miss_status = MSTAT_QUEUED;
    end
  end

  assign miss_queue = miss_request & ~(|filter_match) & ~miss_full;

  always_ff @(posedge clk) begin
    if (!reset_n || clear) begin
      filter_valid   <= '0;
      filter_pointer <= '0;
    end else if (remove_request) begin
      filter_valid <= filter_valid & ~filter_match;
    end else if (miss_queue) begin
      filter_valid[filter_pointer] <= 1'b1;
      filter_pointer               <= filter_pointer + 3'd1;
    end
  end

  for (genvar j = 0; j < FILTER; j++) begin : g_filter
    logic             gated_clk;
    logic [KEY_W-1:0] key_q;

    rse_clock_gate u_gate (
      .clk       (clk),
      .enable    (miss_queue & (filter_pointer == 3'(j))),
      .scan_en   (scan_en),
      .gated_clk (gated_clk)
    );

    always_ff @(posedge gated_clk) begin
      key_q <= compare_key;
    end

    assign filter_key[j] = key_q;
  end

  // ==========================================================================
  // Miss register
  // ==========================================================================
  logic miss_gated_clk;

  rse_clock_gate u_miss_gate (
    .clk       (clk),
    .enable    (miss_queue),
    .scan_en   (scan_en),
    .gated_clk (miss_gated_clk)
  );

  always_ff @(posedge miss_gated_clk) begin
    miss_key        <= compare_key;
    miss_entry_word <= miss_word;
  end

  // A miss transfer starts when its beat 0 is taken, and once started it
  // completes through a clear. The register is free again once beat 1 has
  // been taken, so at beat 2 it may already hold the next miss.
  logic miss_started;

  assign miss_started = ins_valid & ~ins_victim & ((beat == 2'd1) | ((beat == 2'd0) & ins_ready));

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      miss_full <= 1'b0;
    end else if (miss_queue) begin
      miss_full <= 1'b1;
    end else if (ins_valid && !ins_victim && beat_taken && beat == 2'd1) begin
      miss_full <= 1'b0;
    end else if (clear && !miss_started) begin
      miss_full <= 1'b0;
    end
  end

  // ==========================================================================
  // Insert link, three beats per entry
  // ==========================================================================
  // ins_ready comes from an engine register and is used unregistered, so a
  // beat is taken in the cycle that shows both valid and ready. A miss whose
  // beat 0 has not been taken is withdrawn while block_miss is high or on a
  // clear, so it never holds up the victim and never starts under mnt_ready.
  assign beat_taken  = ins_valid & ins_ready;
  assign victim_done = beat_taken & ins_victim & (beat == 2'd2);

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      victim_pending <= 1'b0;
      ins_valid      <= 1'b0;
      ins_victim     <= 1'b0;
      beat           <= '0;
    end else begin
      if (victim_start) begin
        victim_pending <= 1'b1;
      end

      if (!ins_valid) begin
        if (victim_pending) begin
          victim_pending <= 1'b0;
          ins_valid      <= 1'b1;
          ins_victim     <= 1'b1;
          beat           <= 2'd0;
        end else if (miss_full && !block_miss && !clear) begin
          ins_valid      <= 1'b1;
          ins_victim     <= 1'b0;
          beat           <= 2'd0;
        end
      end else if (beat_taken) begin
        if (beat == 2'd2) begin
          ins_valid  <= 1'b0;
          ins_victim <= 1'b0;
          beat       <= 2'd0;
        end else begin
          beat <= beat + 2'd1;
        end
      end else if (!ins_victim && beat == 2'd0 && (block_miss || clear)) begin
        ins_valid <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!ins_valid) begin
      ins_data <= victim_pending ? victim_key[63:0] : miss_key[63:0];
    end else if (beat_taken) begin
      case (beat)
        2'd0:    ins_data <= ins_victim ? victim_key[127:64] : miss_key[127:64];
        default: ins_data <= ins_victim ? victim_word : miss_entry_word;
      endcase
    end
  end

endmodule
