// ============================================================================
// rse_fwd_buffer.sv : forwarding buffer of updated score words
// ============================================================================

module rse_fwd_buffer
  import rse_pkg::*;
#(
  parameter  int DEPTH      = 16,
  localparam int ENTRY_W    = WORD_VALID_BIT,
  localparam int SCORE_BITS = WORD_UTIME_LSB
) (
  input  logic                     clk,
  input  logic                     reset_n,
  input  logic                     scan_en,
  input  logic                     clear,

  // P1 lookup of the row in every way
  input  logic [WAYS*ROW_W-1:0]    lookup_idx,
  output logic [WAYS-1:0]          lookup_found,
  output logic [WAYS*TICK_W-1:0]   lookup_utime,

  // P2 select by the hit way
  input  logic [WAYS-1:0]          select_way,
  output logic                     found,
  output logic [SCORE_BITS-1:0]    found_scores,

  // P6 write
  input  logic                     write_enable,
  input  logic [1:0]               write_way,
  input  logic [ROW_W-1:0]         write_row,
  input  logic [ENTRY_W-1:0]       write_entry,

  // Drain, one entry per way into the bank that P0 leaves free
  input  logic [WAYS-1:0]          busy_valid,
  input  logic [WAYS-1:0]          busy_bank,
  output logic [WAYS-1:0]          drain_enable,
  output logic [WAYS*ROW_W-1:0]    drain_row,
  output logic [WAYS*WORD_W-1:0]   drain_word,

  output logic [$clog2(DEPTH+1)-1:0] free_count,
  output logic                     empty
);

  // Entries keep the scores and update time, since valid is 1 and kick is 0
  logic [DEPTH-1:0]   entry_valid;
  logic [DEPTH-1:0]   entry_drained;
  logic [1:0]         entry_way   [DEPTH];
  logic [ROW_W-1:0]   entry_row   [DEPTH];
  logic [ENTRY_W-1:0] entry_data  [DEPTH];

  logic [DEPTH-1:0]   write_match;
  logic [DEPTH-1:0]   write_free;
  logic [DEPTH-1:0]   write_target;
  logic [DEPTH-1:0]   entry_load;
  logic               write_lands;
  logic [DEPTH-1:0]   entry_stays;
  logic [DEPTH-1:0]   lookup_next  [WAYS];
  logic [DEPTH-1:0]   lookup_match [WAYS];
  logic [DEPTH-1:0]   select_entry;
  logic [DEPTH-1:0]   drain_pick [WAYS];
  logic [DEPTH-1:0]   drain_any;

  // --------------------------------------------------------------------------
  // Write target: the entry holding (way, row), else the first free one
  // --------------------------------------------------------------------------
  always_comb begin
    for (int j = 0; j < DEPTH; j++) begin
      write_match[j] = entry_valid[j] & (entry_way[j] == write_way)
                     & (entry_row[j] == write_row);
    end
  end

  assign write_free   = ~entry_valid & (entry_valid + 1'b1);
  assign write_target = (|write_match) ? write_match : write_free;
  assign entry_load   = {DEPTH{write_enable}} & write_target;
  assign write_lands  = |entry_load;
  assign entry_stays  = entry_valid & ~entry_drained;

  // --------------------------------------------------------------------------
  // P1 lookup
  // --------------------------------------------------------------------------
  // The match is taken against the state the buffer will have in P2, so the
  // P6 write and the removal of drained entries at this edge are folded in.
  // The update time of each way's entry replaces the SRAM one before the P2
  // register, which keeps the buffer out of the elapsed-time path.
  always_comb begin
    for (int w = 0; w < WAYS; w++) begin
      logic [ROW_W-1:0]  row;
      logic              write_here;
      logic [DEPTH-1:0]  held;
      logic [TICK_W-1:0] utime;
      row        = lookup_idx[w*ROW_W +: ROW_W];
      write_here = write_lands & (write_way == 2'(w)) & (write_row == row);
      utime      = '0;
      for (int j = 0; j < DEPTH; j++) begin
        held[j]           = entry_stays[j] & (entry_way[j] == 2'(w)) & (entry_row[j] == row);
        lookup_next[w][j] = ~clear & (entry_load[j] ? write_here : held[j]);
        utime             = utime | ({TICK_W{held[j]}} & entry_data[j][WORD_UTIME_LSB +: TICK_W]);
      end
      lookup_found[w] = ~clear & (write_here | (|held));
      lookup_utime[w*TICK_W +: TICK_W] = write_here ? write_entry[WORD_UTIME_LSB +: TICK_W] : utime;
    end
  end

  always_ff @(posedge clk) begin
    for (int w = 0; w < WAYS; w++) begin
      lookup_match[w] <= lookup_next[w];
    end
  end

  // --------------------------------------------------------------------------
  // P2 scores of the hit way
  // --------------------------------------------------------------------------
  always_comb begin
    found_scores = '0;
    for (int j = 0; j < DEPTH; j++) begin
      select_entry[j] = 1'b0;
      for (int w = 0; w < WAYS; w++) begin
        select_entry[j] = select_entry[j] | (select_way[w] & lookup_match[w][j]);
      end
      found_scores = found_scores | ({SCORE_BITS{select_entry[j]}} & entry_data[j][SCORE_BITS-1:0]);
    end
  end

  assign found = |select_entry;

  // --------------------------------------------------------------------------
  // Drain selection per way
  // --------------------------------------------------------------------------
  // The first entry of each row parity is found without the op in P0, which
  // only picks between them, so the P0 decode stays short on the SRAM path.
  always_comb begin
    drain_any  = '0;
    drain_row  = '0;
    drain_word = '0;
    for (int w = 0; w < WAYS; w++) begin
      logic [DEPTH-1:0] candidate;
      logic [DEPTH-1:0] even;
      logic [DEPTH-1:0] odd;
      logic [DEPTH-1:0] first_any;
      logic [DEPTH-1:0] first_even;
      logic [DEPTH-1:0] first_odd;
      for (int j = 0; j < DEPTH; j++) begin
        candidate[j] = entry_stays[j] & (entry_way[j] == 2'(w));
        even[j]      = candidate[j] & ~entry_row[j][0];
        odd[j]       = candidate[j] & entry_row[j][0];
      end
      first_any  = candidate & (~candidate + 1'b1);
      first_even = even & (~even + 1'b1);
      first_odd  = odd & (~odd + 1'b1);

      if (!busy_valid[w]) begin
        drain_pick[w]   = first_any;
        drain_enable[w] = |candidate;
      end else if (busy_bank[w]) begin
        drain_pick[w]   = first_even;
        drain_enable[w] = |even;
      end else begin
        drain_pick[w]   = first_odd;
        drain_enable[w] = |odd;
      end

      drain_any = drain_any | drain_pick[w];
      for (int j = 0; j < DEPTH; j++) begin
        drain_row[w*ROW_W +: ROW_W] = drain_row[w*ROW_W +: ROW_W]
                                    | ({ROW_W{drain_pick[w][j]}} & entry_row[j]);
        drain_word[w*WORD_W +: ENTRY_W] = drain_word[w*WORD_W +: ENTRY_W]
                                        | ({ENTRY_W{drain_pick[w][j]}} & entry_data[j]);
      end
      drain_word[w*WORD_W + WORD_VALID_BIT] = 1'b1;
    end
  end

  // --------------------------------------------------------------------------
  // Entry state
  // --------------------------------------------------------------------------
  // A drained entry stays one more cycle: the op in P1 during the drain read
  // the old word and searches the buffer in the next cycle.
  always_ff @(posedge clk) begin
    if (!reset_n || clear) begin
      entry_valid   <= '0;
      entry_drained <= '0;
    end else begin
      for (int j = 0; j < DEPTH; j++) begin
        if (entry_load[j]) begin
          entry_valid[j]   <= 1'b1;
          entry_drained[j] <= 1'b0;
        end else if (entry_drained[j]) begin
          entry_valid[j]   <= 1'b0;
          entry_drained[j] <= 1'b0;
        end else if (drain_any[j]) begin
          entry_drained[j] <= 1'b1;
        end
      end
    end
  end

  for (genvar j = 0; j < DEPTH; j++) begin : g_entry
    logic               gated_clk;
    logic [1:0]         way_q;
    logic [ROW_W-1:0]   row_q;
    logic [ENTRY_W-1:0] data_q;

    rse_clock_gate u_gate (
      .clk       (clk),
      .enable    (entry_load[j]),
      .scan_en   (scan_en),
      .gated_clk (gated_clk)
    );

    always_ff @(posedge gated_clk) begin
      way_q  <= write_way;
      row_q  <= write_row;
      data_q <= write_entry;
    end

    assign entry_way[j]  = way_q;
    assign entry_row[j]  = row_q;
    assign entry_data[j] = data_q;
  end

  // --------------------------------------------------------------------------
  // Occupancy
  // --------------------------------------------------------------------------
  always_comb begin
    free_count = '0;
    for (int j = 0; j < DEPTH; j++) begin
      free_count = free_count + {{($clog2(DEPTH+1)-1){1'b0}}, ~entry_valid[j]};
    end
  end

  assign empty = ~(|entry_valid);

  // --------------------------------------------------------------------------
  // Assertions
  // --------------------------------------------------------------------------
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

  buffer_room: assert property (@(posedge clk)
    reset_cycles != 3'd4 || scan_en || !reset_n || clear || !write_enable || (|write_match) || (|write_free));

  for (genvar i = 0; i < DEPTH; i++) begin : g_unique
    for (genvar j = i + 1; j < DEPTH; j++) begin : g_pair
      buffer_unique: assert property (@(posedge clk)
        reset_cycles != 3'd4 || scan_en || !reset_n || !(entry_valid[i] && entry_valid[j]
                      && (entry_way[i] == entry_way[j]) && (entry_row[i] == entry_row[j])));
    end
  end

endmodule
