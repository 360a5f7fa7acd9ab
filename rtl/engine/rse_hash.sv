// ============================================================================
// rse_hash.sv : keyed source hash, one or two stages
// ============================================================================

module rse_hash
  import rse_pkg::*;
#(
  parameter int STAGES = 2
) (
  input  logic               clk,
  input  logic [KEY_W-1:0]   key,
  input  logic [KEY_W-1:0]   seed,
  output logic               site,
  output logic [HASH_W-1:0]  hash
);

  logic [KEY_W-1:0]  mixed;
  logic [KEY_W-1:0]  chi;
  logic [KEY_W-1:0]  chi_q;
  logic [HASH_W-1:0] parity;

  // Seeded chi step
  assign mixed = key ^ seed;

  always_comb begin
    for (int i = 0; i < KEY_W; i++) begin
      chi[i] = mixed[i] ^ (~mixed[(i + 1) % KEY_W] & mixed[(i + 2) % KEY_W]);
    end
  end

  if (STAGES == 2) begin : g_split
    always_ff @(posedge clk) begin
      chi_q <= chi;
    end
  end else begin : g_whole
    assign chi_q = chi;
  end

  // Masked parity
  for (genvar j = 0; j < HASH_W; j++) begin : g_parity
    localparam logic [KEY_W-1:0] MASK = hash_mask(j);
    assign parity[j] = ^(chi_q & MASK);
  end

  always_ff @(posedge clk) begin
    hash <= parity;
  end

  // Pair site of the partition, ahead of the output register
  assign site = parity[0];

endmodule
