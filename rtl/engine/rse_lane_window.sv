// ============================================================================
// rse_lane_window.sv : lane issue window half at a pair site
// ============================================================================

module rse_lane_window
  import rse_pkg::*;
#(
  parameter int DEPTH = 7,
  parameter int WIDTH = 173
) (
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic                      scan_en,

  input  logic                      in_valid,
  input  logic                      in_part,
  input  logic [WIDTH-1:0]          in_data,

  output logic [1:0]                offer_valid,
  output logic [1:0][WIDTH-1:0]     offer_data,
  input  logic [1:0]                grant,

  output logic [1:0]                released,
  output logic [1:0]                room,
  output logic                      empty
);

  // Each partition of the half offers from its own head register, and the
  // other ops wait in a shared pool. The pool is never full when an op
  // arrives, because it holds ops of a partition only while that
  // partition's head is full. Heads hold their data inverted, so the flops'
  // inverting outputs drive the offer without an inverter on every bit.
  // Pool entries hold it as it arrives, because an inverted entry needs an
  // inverter at its input instead.
  localparam int ENTRIES = DEPTH - 1;
  localparam int SLOTS   = (ENTRIES > 0) ? ENTRIES : 1;
  localparam int PAIRS   = (ENTRIES > 1) ? ENTRIES * (ENTRIES - 1) / 2 : 1;

  // Bit pair(i, j), i < j, is set while entry i is older than entry j
  function automatic int pair(input int i, input int j);
    return i * ENTRIES - i * (i + 1) / 2 + j - i - 1;
  endfunction

  logic [1:0]                       head_valid;
  logic [1:0][WIDTH-1:0]            head_data;

  logic [SLOTS-1:0]                 valid;
  logic [PAIRS-1:0]                 age;
  logic [SLOTS-1:0][WIDTH-1:0]      entry_data;
  logic [SLOTS-1:0]                 entry_part;

  logic [SLOTS-1:0]                 write_slot;
  logic [1:0][SLOTS-1:0]            match;
  logic [1:0][SLOTS-1:0]            oldest;
  logic [1:0]                       next_valid;
  logic [1:0][WIDTH-1:0]            next_data;
  logic [1:0]                       head_free;
  logic [1:0]                       arrival;
  logic [1:0]                       bypass;
  logic [SLOTS-1:0]                 taken;

  // --------------------------------------------------------------------------
  // Oldest pool entry for each partition
  // --------------------------------------------------------------------------
  always_comb begin
    logic blocked;

    for (int p = 0; p < 2; p++) begin
      for (int i = 0; i < SLOTS; i++) begin
        match[p][i] = valid[i] & (entry_part[i] == 1'(p));
      end
    end

    for (int p = 0; p < 2; p++) begin
      for (int i = 0; i < SLOTS; i++) begin
        blocked = 1'b0;
        for (int j = 0; j < SLOTS; j++) begin
          if (j < i) begin
            blocked = blocked | (match[p][j] & age[pair(j, i)]);
          end else if (j > i) begin
            blocked = blocked | (match[p][j] & ~age[pair(i, j)]);
          end
        end
        oldest[p][i] = match[p][i] & ~blocked;
      end
      next_valid[p] = |match[p];
    end
  end

  always_comb begin
    for (int p = 0; p < 2; p++) begin
      next_data[p] = '0;
      for (int i = 0; i < SLOTS; i++) begin
        next_data[p] = next_data[p] | ({WIDTH{oldest[p][i]}} & entry_data[i]);
      end
    end
  end

  // --------------------------------------------------------------------------
  // Head registers
  // --------------------------------------------------------------------------
  // A free head takes the oldest pool entry of its partition, or else the
  // arriving op. Only the head valid bits and load enables wait on the grant.
  always_comb begin
    for (int p = 0; p < 2; p++) begin
      head_free[p] = ~head_valid[p] | grant[p];
      arrival[p]   = in_valid & (in_part == 1'(p));
      bypass[p]    = arrival[p] & head_free[p] & ~next_valid[p];
    end
  end

  // An op of partition p can arrive in this cycle when it goes straight to
  // its head or finds a free pool entry
  always_comb begin
    for (int p = 0; p < 2; p++) begin
      room[p] = (head_free[p] & ~next_valid[p]) | ((ENTRIES > 0) & ~(&valid));
    end
  end

  assign taken = ({SLOTS{head_free[0]}} & oldest[0]) | ({SLOTS{head_free[1]}} & oldest[1]);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_valid <= '0;
    end else begin
      for (int p = 0; p < 2; p++) begin
        if (head_free[p]) begin
          head_valid[p] <= next_valid[p] | arrival[p];
        end
      end
    end
  end

  for (genvar p = 0; p < 2; p++) begin : g_head
    logic               gated_clk;
    logic [WIDTH-1:0]   data_n;

    rse_clock_gate u_gate (
      .clk       (clk),
      .enable    (head_free[p]),
      .scan_en   (scan_en),
      .gated_clk (gated_clk)
    );

    always_ff @(posedge gated_clk) begin
      data_n <= ~(next_valid[p] ? next_data[p] : in_data);
    end

    assign head_data[p] = ~data_n;
  end

  assign offer_valid = head_valid;
  assign offer_data  = head_data;

  // --------------------------------------------------------------------------
  // Pool valid bits, age order and returned slots
  // --------------------------------------------------------------------------
  // Every arriving op is written into the first free entry. An op that went
  // straight to its head leaves the entry invalid.
  always_comb begin
    write_slot = '0;
    for (int i = 0; i < ENTRIES; i++) begin
      if (!valid[i] && write_slot == '0) begin
        write_slot[i] = in_valid;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid    <= '0;
      age      <= '0;
      released <= '0;
    end else begin
      valid    <= (valid & ~taken) | (write_slot & {SLOTS{~(|bypass)}});
      released <= 2'(grant[0]) + 2'(grant[1]);
      for (int i = 0; i < ENTRIES; i++) begin
        for (int j = i + 1; j < ENTRIES; j++) begin
          if (write_slot[j]) begin
            age[pair(i, j)] <= 1'b1;
          end else if (write_slot[i]) begin
            age[pair(i, j)] <= 1'b0;
          end
        end
      end
    end
  end

  // The flag is registered for the idle tree across the die. The arriving
  // op is counted, so the flag shows no gap while an op passes from the lane.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      empty <= 1'b1;
    end else begin
      empty <= ~in_valid & ~(|head_valid) & ~(|valid);
    end
  end

  // --------------------------------------------------------------------------
  // Pool entries
  // --------------------------------------------------------------------------
  for (genvar i = 0; i < ENTRIES; i++) begin : g_entry
    logic               gated_clk;
    logic [WIDTH-1:0]   data;
    logic               part;

    rse_clock_gate u_gate (
      .clk       (clk),
      .enable    (write_slot[i]),
      .scan_en   (scan_en),
      .gated_clk (gated_clk)
    );

    always_ff @(posedge gated_clk) begin
      data <= in_data;
      part <= in_part;
    end

    assign entry_data[i] = data;
    assign entry_part[i] = part;
  end

  // A window of depth 1 is its head registers alone
  if (ENTRIES == 0) begin : g_no_entry
    assign entry_data = '0;
    assign entry_part = '0;
  end

endmodule
