// ============================================================================
// partition_link.svh : rules the engine keeps at a partition port
// ============================================================================

// The engine's own proof defines PORT_RULE as an assertion
`ifndef PORT_RULE
`define PORT_RULE(condition) assume(condition)
`endif

  // --------------------------------------------------------------------------
  // Request decode
  // --------------------------------------------------------------------------
  wire [2:0] request_kind = req_data[194:192];
  wire       normal_op    = req_valid && request_kind <= 3'd2;
  wire       insert_a     = req_valid && request_kind == 3'd3;
  wire       insert_b     = req_valid && request_kind == 3'd4;
  wire       age_op       = req_valid && request_kind == 3'd5;

  always @* `PORT_RULE(!scan_en);
  always @* `PORT_RULE(!req_valid || request_kind <= 3'd5);

  // --------------------------------------------------------------------------
  // Core reset at least eight cycles long
  // --------------------------------------------------------------------------
  reg [3:0] reset_length = 4'd0;
  reg       reset_before = 1'b0;

  always @(posedge clk) begin
    reset_before <= rst_n;
    if (rst_n) begin
      reset_length <= 4'd0;
    end else if (reset_length != 4'd8) begin
      reset_length <= reset_length + 4'd1;
    end
  end

  always @* if (reset_length != 4'd0 && reset_length != 4'd8) `PORT_RULE(!rst_n);
  always @* if (!reset_before) `PORT_RULE(!req_valid);

  // --------------------------------------------------------------------------
  // Credits, counted as the link counts them
  // --------------------------------------------------------------------------
  // A normal op at the port was sent by the link one cycle earlier, with a
  // credit held or arriving in that cycle. The miter takes send as a free
  // input, high where the link grants a normal op. The count is cleared one
  // cycle after a CLEAR write, when the partition obeys it, so that the
  // rules name port signals only.
  wire clear_write = cfg_valid && cfg_addr == 4'd15;
  reg  clear_write_before = 1'b0;

  always @(posedge clk) begin
    clear_write_before <= clear_write;
  end

  reg       send_q = 1'b0;
  reg       credit_in = 1'b0;
  reg [2:0] credits = 3'd0;

  always @(posedge clk) begin
    if (!rst_n) begin
      send_q    <= 1'b0;
      credit_in <= 1'b0;
      credits   <= 3'd0;
    end else begin
      send_q    <= send;
      credit_in <= gold_req_credit;
      if (clear_write_before) begin
        credits <= 3'd0;
      end else if (credit_in && !send) begin
        credits <= credits + 3'd1;
      end else if (!credit_in && send) begin
        credits <= credits - 3'd1;
      end
    end
  end

  always @* if (send) `PORT_RULE(credits != 3'd0 || credit_in);
  always @* if (!rst_n) `PORT_RULE(!send);
  always @* `PORT_RULE(normal_op == send_q);

  // --------------------------------------------------------------------------
  // Exclusive op handshake
  // --------------------------------------------------------------------------
  localparam [1:0] OPEN = 2'd0, ASKED = 2'd1, SECOND = 2'd2, CLOSING = 2'd3;

  reg [1:0] phase = OPEN;
  reg       ready_before = 1'b0;

  always @(posedge clk) begin
    if (!rst_n) begin
      phase        <= OPEN;
      ready_before <= 1'b0;
    end else begin
      ready_before <= gold_mnt_ready;
      case (phase)
        OPEN:    if (mnt_valid) phase <= ASKED;
        ASKED:   if (insert_a) phase <= SECOND;
                 else if (age_op) phase <= CLOSING;
        SECOND:  phase <= CLOSING;
        CLOSING: if (!gold_mnt_ready && !ready_before) phase <= OPEN;
      endcase
    end
  end

  // The engine raises mnt_valid only between ops, holds it until the last
  // beat, and sends no normal op from the cycle after it rises. Like
  // req_valid, mnt_valid is a register with a synchronous reset, so it can
  // still be high in the first cycle of a reset.
  always @* if (!reset_before) `PORT_RULE(!mnt_valid);
  always @* if (phase == ASKED && !insert_a && !age_op) `PORT_RULE(mnt_valid);
  always @* if (phase == SECOND || phase == CLOSING) `PORT_RULE(!mnt_valid || insert_b);
  always @* if (phase == CLOSING) `PORT_RULE(!mnt_valid);
  always @* if (phase != OPEN || mnt_valid) `PORT_RULE(!send);

  // Beats come only after mnt_ready was seen, INSERT_B in the cycle after
  // INSERT_A, and nothing else
  always @* if (insert_a || age_op) `PORT_RULE(phase == ASKED && ready_before);
  always @* `PORT_RULE(insert_b == (phase == SECOND));
  always @* if (phase == CLOSING) `PORT_RULE(!insert_a && !age_op);

  // A clear is written only while the link is idle with all its credits
  always @* if (clear_write) `PORT_RULE(phase == OPEN && !mnt_valid && credits == 3'd5 && !credit_in && !send && !send_q);

  // The engine's link clears its credits in the cycle of the write, one
  // cycle ahead of the partition, and is idle then. Nothing is sent between.
  always @* if (clear_write_before) `PORT_RULE(!send);
