// ============================================================================
// rse_insert_site.sv : insert transfers of one pair site
// ============================================================================

module rse_insert_site
  import rse_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   pin_rst_n,
  input  logic                   scan_en,

  input  logic [1:0]             ins_valid,
  output logic [1:0]             ins_ready,
  input  logic [1:0]             ins_victim,
  input  logic [1:0][INS_W-1:0]  ins_data,

  output logic                   site_valid,
  output logic                   site_victim,
  output logic                   site_part,
  output logic [INS_W-1:0]       site_data,
  output logic                   miss_request,
  input  logic                   miss_grant
);

  logic [1:0] take;
  logic       last_beat;
  logic [1:0] beat_count;
  logic       open;
  logic       open_part;
  logic       open_victim;
  logic       granted;
  logic       pointer;

  logic       withdrawn;
  logic [1:0] waiting;
  logic [1:0] victim_waiting;
  logic [1:0] miss_waiting;
  logic       link_free;
  logic       victim_start;
  logic       victim_part;
  logic       miss_start;
  logic       miss_part;
  logic       open_next;
  logic       part_next;
  logic       granted_next;
  logic [1:0] miss_left;

  assign take      = ins_valid & ins_ready;
  assign last_beat = (take != '0) & (beat_count == 2'd2);

  // --------------------------------------------------------------------------
  // Transfer choice
  // --------------------------------------------------------------------------
  // One transfer is open at a time. A new one may open in the cycle the
  // third beat of the last is taken, since ins_ready is a register.
  for (genvar q = 0; q < 2; q++) begin : g_waiting
    assign waiting[q] = ins_valid[q] & ~(open & (open_part == 1'(q)));
  end

  // A partition withdraws a miss that has not started when an exclusive op
  // or a clear reaches it. ins_ready is a register, so the site can open that
  // miss a cycle late and find ins_valid low. The transfer is closed then and
  // its grant kept for the next miss of the site.
  assign withdrawn      = open & ~open_victim & (beat_count == 2'd0) & ~ins_valid[open_part];

  assign victim_waiting = waiting & ins_victim;
  assign miss_waiting   = waiting & ~ins_victim;
  assign link_free      = ~open | last_beat | withdrawn;

  // A victim opens ahead of any miss, also one that the queue has granted.
  // The grant is kept, and that miss opens once the victim has passed.
  assign victim_start = link_free & (victim_waiting != '0);
  assign victim_part  = ~victim_waiting[0];
  assign miss_start   = link_free & ~victim_start & (granted | miss_grant) & (miss_waiting != '0);
  assign miss_part    = miss_waiting[pointer] ? pointer : ~pointer;

  assign open_next    = victim_start | miss_start | (open & ~link_free);
  assign part_next    = victim_start ? victim_part : (miss_start ? miss_part : open_part);
  assign granted_next = (granted | miss_grant | withdrawn) & ~miss_start;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      open        <= 1'b0;
      open_part   <= 1'b0;
      open_victim <= 1'b0;
      granted     <= 1'b0;
      pointer     <= 1'b0;
      beat_count  <= 2'd0;
      ins_ready   <= '0;
    end else begin
      open      <= open_next;
      open_part <= part_next;
      granted   <= granted_next;
      ins_ready <= {open_next & part_next, open_next & ~part_next};
      if (victim_start) begin
        open_victim <= 1'b1;
      end else if (miss_start) begin
        open_victim <= 1'b0;
        pointer     <= ~miss_part;
      end
      if (last_beat) begin
        beat_count <= 2'd0;
      end else if (take != '0) begin
        beat_count <= beat_count + 2'd1;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Miss request
  // --------------------------------------------------------------------------
  // The request stays low while a grant waits here, so the queue never
  // reserves an entry that no miss will fill.
  assign miss_left = miss_waiting & ~({2{miss_start}} & {miss_part, ~miss_part});

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      miss_request <= 1'b0;
    end else begin
      miss_request <= (miss_left != '0) & ~granted_next;
    end
  end

  // --------------------------------------------------------------------------
  // Site bus register
  // --------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      site_valid <= 1'b0;
    end else begin
      site_valid <= (take != '0);
    end
  end

  always_ff @(posedge clk) begin
    site_victim <= open_victim;
    site_part   <= open_part;
    site_data   <= ins_data[open_part];
  end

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
    end else if (!rst_n && reset_cycles != 3'd4) begin
      reset_cycles <= reset_cycles + 3'd1;
    end
  end

  one_transfer_open : assert property (
    @(posedge clk) disable iff (!rst_n || !pin_rst_n || scan_en || reset_cycles != 3'd4)
    ins_ready != 2'b11
  );

  victim_flag_held : assert property (
    @(posedge clk) disable iff (!rst_n || !pin_rst_n || scan_en || reset_cycles != 3'd4)
    take == '0 || ins_victim[open_part] == open_victim
  );

  started_transfer_held : assert property (
    @(posedge clk) disable iff (!rst_n || !pin_rst_n || scan_en || reset_cycles != 3'd4)
    !(open && (open_victim || beat_count != 2'd0)) || ins_valid[open_part]
  );

  // One grant at a time, so a grant never meets a kept one or an open miss
  grant_to_free_site : assert property (
    @(posedge clk) disable iff (!rst_n || !pin_rst_n || scan_en || reset_cycles != 3'd4)
    !miss_grant || (!granted && !(open && !open_victim))
  );

endmodule
