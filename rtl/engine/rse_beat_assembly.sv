// ============================================================================
// rse_beat_assembly.sv : exclusive request beats assembled at a pair site
// ============================================================================

module rse_beat_assembly
  import rse_pkg::*;
(
  input  logic               clk,
  input  logic               scan_en,

  input  logic               beat_valid,
  input  logic [2:0]         beat_code,
  input  logic               beat_part,
  input  logic [63:0]        beat_data,

  output logic [1:0]         request_valid,
  output logic [REQ_W-1:0]   request_data
);

  localparam logic [2:0] BEAT_KEY_LOW  = 3'd1;
  localparam logic [2:0] BEAT_KEY_HIGH = 3'd2;

  logic        insert_a;
  logic        insert_b;
  logic        age;
  logic        send;
  logic        key_low_clk;
  logic        key_high_clk;
  logic        fields_clk;
  logic [63:0] key_low;
  logic [63:0] key_high;
  logic [63:0] fields;

  assign insert_a = beat_valid & (beat_code == OP_INSERT_A);
  assign insert_b = beat_valid & (beat_code == OP_INSERT_B);
  assign age      = beat_valid & (beat_code == OP_AGE);
  assign send     = insert_a | insert_b | age;

  // --------------------------------------------------------------------------
  // Assembly register
  // --------------------------------------------------------------------------
  // The key halves arrive while the partition drains. The fields of INSERT_A
  // are kept for INSERT_B, which repeats them.
  rse_clock_gate u_key_low_gate (
    .clk       (clk),
    .enable    (beat_valid & (beat_code == BEAT_KEY_LOW)),
    .scan_en   (scan_en),
    .gated_clk (key_low_clk)
  );

  rse_clock_gate u_key_high_gate (
    .clk       (clk),
    .enable    (beat_valid & (beat_code == BEAT_KEY_HIGH)),
    .scan_en   (scan_en),
    .gated_clk (key_high_clk)
  );

  rse_clock_gate u_fields_gate (
    .clk       (clk),
    .enable    (insert_a | age),
    .scan_en   (scan_en),
    .gated_clk (fields_clk)
  );

  always_ff @(posedge key_low_clk) begin
    key_low <= beat_data;
  end

  always_ff @(posedge key_high_clk) begin
    key_high <= beat_data;
  end

  always_ff @(posedge fields_clk) begin
    fields <= beat_data;
  end

  // --------------------------------------------------------------------------
  // Request beat
  // --------------------------------------------------------------------------
  // The sub-beat that completes a request beat goes with the assembly
  // register straight into the request register of its partition, so an
  // exclusive op takes no longer from mnt_ready than a 196-bit bus would.
  assign request_valid = {send & beat_part, send & ~beat_part};

  assign request_data[63:0]            = insert_b ? beat_data : key_low;
  assign request_data[127:64]          = insert_a ? key_high : 64'd0;
  assign request_data[191:128]         = insert_b ? fields : beat_data;
  assign request_data[REQ_W-1:192]     = {1'b0, beat_code};

endmodule
