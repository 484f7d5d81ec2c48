// ============================================================================
// tdf_top_context.v  Stream context lookup, checks and writes
// ============================================================================

module tdf_top_context (
  input  wire          clk,
  input  wire          reset_n,
  input  wire          scan_en,

  // Stage 1
  input  wire          stage1_valid,
  input  wire [159:0]  stage1_header,
  output wire          stage1_take,

  // Stage 4 towards allocation
  output reg           stage4_valid,
  output reg  [159:0]  stage4_header,
  output wire [3:0]    stage4_reason_out,
  output reg           stage4_dispatch_one,
  output reg           stage4_dispatch_all,
  output reg           stage4_write,
  output wire [15:0]   stage4_domain,
  output reg           drain_ok,
  input  wire          stage4_take,
  input  wire          drain_busy,

  // Context error injection
  input  wire          arm_double,
  input  wire          arm_single,

  output wire          init_done
);

  localparam [1:0] LOCK_LOCKED = 2'd1;
  localparam [1:0] LOCK_RUN    = 2'd2;

  // --------------------------------------------------------------------------
  // Pipeline control
  // --------------------------------------------------------------------------

  reg         stage2_valid;
  reg         stage3_valid;
  reg  [56:0] stage4_context;
  reg  [2:0]  stage4_reason;

  // A CTX_WRITE refused in stage 4 (reason 13) holds its place like a write,
  // so that it waits for its stream's older requests, but writes nothing,
  // forwards nothing and leaves an armed context injection armed. A write's
  // reason is 0 or 13, so a refused write is a write with reason bit 0 set,
  // and bit 3 of the reason, which no other top-level check sets, is that
  // flag.
  wire stage4_refused = stage4_write & stage4_reason[0];
  assign stage4_reason_out = {stage4_refused, stage4_reason};

  wire stage4_ready = ~stage4_valid | stage4_take;
  wire stage3_move  = stage3_valid & stage4_ready;
  wire stage3_ready = ~stage3_valid | stage4_ready;
  wire stage2_move  = stage2_valid & stage3_ready;
  wire stage2_ready = ~stage2_valid | stage3_ready;
  wire write_now    = stage4_take & stage4_write & ~stage4_refused;

  // The context SRAM has one port, so no read is issued at a write edge.
  assign stage1_take = stage1_valid & stage2_ready & ~write_now;

  // --------------------------------------------------------------------------
  // Initialization walk
  // --------------------------------------------------------------------------

  reg       init_busy;
  reg [7:0] init_address;

  always @(posedge clk) begin
    if (!reset_n) begin
      init_busy    <= 1'b1;
      init_address <= 8'd0;
    end else if (init_busy) begin
      init_address <= init_address + 8'd1;
      if (init_address == 8'hFF)
        init_busy <= 1'b0;
    end
  end

  assign init_done = ~init_busy;

  // --------------------------------------------------------------------------
  // Context injection
  // --------------------------------------------------------------------------

  reg [1:0] inject_arm;

  always @(posedge clk) begin
    if (!reset_n)
      inject_arm <= 2'b00;
    else if (arm_double | arm_single)
      inject_arm <= {arm_double, arm_single};
    else if (write_now)
      inject_arm <= 2'b00;
  end

  wire [63:0] inject_mask = {62'b0, inject_arm[1], |inject_arm};

  // --------------------------------------------------------------------------
  // Context SRAM
  // --------------------------------------------------------------------------

  wire [6:0]  write_check;
  wire [63:0] write_codeword = {write_check, stage4_context} ^ inject_mask;
  wire [63:0] read_data;

  tdf_secded_enc #(.DATA_WIDTH(57)) u_encode (
    .data  (stage4_context),
    .check (write_check)
  );

  wire [7:0] sram_address = init_busy ? init_address
                          : write_now ? stage4_header[11:4]
                          :             stage1_header[11:4];

  tdf_sram_256x64 u_context_sram (
    .clk          (clk),
    .read_enable  (stage1_take),
    .write_enable (init_busy | write_now),
    .address      (sram_address),
    .write_data   (write_codeword & {64{~init_busy}}),
    .read_data    (read_data)
  );

  // --------------------------------------------------------------------------
  // Stage 2
  // --------------------------------------------------------------------------

  reg  [159:0] stage2_header;
  reg  [4:0]   stage2_class;
  reg          stage2_fresh;
  reg  [63:0]  stage2_hold;
  wire         stage2_clk;
  wire         hold_clk;

  // Opcode classes: request, CTX_WRITE, LOCK_SET, PAGE_INV, ERR_INJECT
  wire [3:0] stage1_opcode = stage1_header[3:0];
  wire [4:0] stage1_class;

  assign stage1_class[0] = stage1_opcode <= 4'd5;
  assign stage1_class[1] = stage1_opcode == 4'd8;
  assign stage1_class[2] = stage1_opcode == 4'd9;
  assign stage1_class[3] = stage1_opcode == 4'd10;
  assign stage1_class[4] = stage1_opcode == 4'd11;

  always @(posedge clk) begin
    if (!reset_n) begin
      stage2_valid <= 1'b0;
      stage2_fresh <= 1'b0;
    end else begin
      stage2_fresh <= stage1_take;
      if (stage1_take)
        stage2_valid <= 1'b1;
      else if (stage2_move)
        stage2_valid <= 1'b0;
    end
  end

  tdf_clock_gate u_stage2_gate (
    .clk         (clk),
    .enable      (stage1_take),
    .clear       (1'b0),
    .test_enable (scan_en),
    .gated_clk   (stage2_clk)
  );

  always @(posedge stage2_clk) begin
    stage2_header <= stage1_header;
    stage2_class  <= stage1_class;
  end

  // Read data of a stalled stage 2 is kept here, because the SRAM output is
  // not held across later accesses.
  tdf_clock_gate u_hold_gate (
    .clk         (clk),
    .enable      (stage2_fresh & ~stage2_move),
    .clear       (1'b0),
    .test_enable (scan_en),
    .gated_clk   (hold_clk)
  );

  always @(posedge hold_clk)
    stage2_hold <= read_data;

  wire [63:0] stage2_data = stage2_fresh ? read_data : stage2_hold;
  wire [56:0] stage2_corrected;
  wire        unused_single;
  wire        stage2_double;

  tdf_secded_dec #(.DATA_WIDTH(57)) u_decode (
    .data         (stage2_data[56:0]),
    .check        (stage2_data[63:57]),
    .corrected    (stage2_corrected),
    .single_error (unused_single),
    .double_error (stage2_double)
  );

  // --------------------------------------------------------------------------
  // Forwarding of a pending context write
  // --------------------------------------------------------------------------

  // The word waiting in stage 4 replaces what stage 2 read, and what stage 3
  // holds, for the same stream. The forwarded error flag is the one the write
  // will carry, so younger transfers see the word exactly as stored.
  reg  [159:0] stage3_header;
  reg  [4:0]   stage3_class;
  reg  [56:0]  stage3_word;
  reg          stage3_uncorrectable;

  wire pending_write = stage4_valid & stage4_write;
  wire forward_write = pending_write & ~stage4_refused;
  wire forward2      = forward_write & (stage4_header[11:4] == stage2_header[11:4]);
  wire forward3      = forward_write & (stage4_header[11:4] == stage3_header[11:4]);

  wire [56:0] capture_word          = forward2 ? stage4_context : stage2_corrected;
  wire        capture_uncorrectable = forward2 ? inject_arm[1] : stage2_double;

  // --------------------------------------------------------------------------
  // Stage 3
  // --------------------------------------------------------------------------

  wire stage3_clk;

  always @(posedge clk) begin
    if (!reset_n)
      stage3_valid <= 1'b0;
    else if (stage2_move)
      stage3_valid <= 1'b1;
    else if (stage3_move)
      stage3_valid <= 1'b0;
  end

  tdf_clock_gate u_stage3_gate (
    .clk         (clk),
    .enable      (stage2_move),
    .clear       (1'b0),
    .test_enable (scan_en),
    .gated_clk   (stage3_clk)
  );

  always @(posedge stage3_clk) begin
    stage3_header        <= stage2_header;
    stage3_class         <= stage2_class;
    stage3_word          <= capture_word;
    stage3_uncorrectable <= capture_uncorrectable;
  end

  // --------------------------------------------------------------------------
  // Stage 4 checks
  // --------------------------------------------------------------------------

  wire [56:0] word          = forward3 ? stage4_context : stage3_word;
  wire        uncorrectable = forward3 ? inject_arm[1] : stage3_uncorrectable;

  wire        context_valid = word[0];
  wire [1:0]  lock_state    = word[2:1];
  wire [15:0] base          = word[34:19];
  wire [15:0] limit         = word[50:35];
  wire [7:0]  allowed       = {2'b00, word[56:51]};

  wire [15:0] requester    = stage3_header[27:12];
  wire [2:0]  request_type = stage3_header[2:0];
  wire [2:0]  inject_kind  = stage3_header[82:80];
  wire [1:0]  new_lock     = stage3_header[81:80];

  wire is_request   = stage3_class[0];
  wire is_ctx_write = stage3_class[1];
  wire is_lock_set  = stage3_class[2];
  wire is_page_inv  = stage3_class[3];
  wire is_inject    = stage3_class[4];

  wire in_range = (requester >= base) & (requester <= limit);

  reg [3:0] request_reason;

  always @* begin
    if (uncorrectable)
      request_reason = 4'd6;
    else if (!context_valid)
      request_reason = 4'd2;
    else if (lock_state != LOCK_RUN)
      request_reason = 4'd3;
    else if (!allowed[request_type])
      request_reason = 4'd4;
    else if (!in_range)
      request_reason = 4'd5;
    else
      request_reason = 4'd0;
  end

  reg [3:0] reason;

  always @* begin
    if (is_request)
      reason = request_reason;
    else if (is_lock_set)
      reason = uncorrectable ? 4'd6 : 4'd0;
    else if (is_inject)
      reason = (inject_kind == 3'd0) ? 4'd1 : 4'd0;
    else if (is_ctx_write | is_page_inv)
      reason = 4'd0;
    else
      reason = 4'd1;
  end

  // A CTX_WRITE is refused when the word that it would replace is valid,
  // has no uncorrectable error and is locked or running. Its reason, 0
  // above, becomes 13.
  wire refused = is_ctx_write & context_valid & ~uncorrectable
               & ((lock_state == LOCK_LOCKED) | (lock_state == LOCK_RUN));

  wire [3:0] reason_code = reason | {refused, refused, 1'b0, refused};

  wire inject_slice = is_inject & (inject_kind != 3'd0) & ~inject_kind[2];
  wire dispatch_one = (is_request & (request_reason == 4'd0)) | inject_slice;
  wire write        = is_ctx_write | (is_lock_set & ~uncorrectable);

  reg [56:0] next_context;

  always @* begin
    if (is_ctx_write)
      next_context = stage3_header[136:80];
    else if (is_lock_set)
      next_context = {word[56:3], new_lock, word[0]};
    else
      next_context = word;
  end

  // --------------------------------------------------------------------------
  // Stage 4
  // --------------------------------------------------------------------------

  wire stage4_clk;

  always @(posedge clk) begin
    if (!reset_n)
      stage4_valid <= 1'b0;
    else if (stage3_move)
      stage4_valid <= 1'b1;
    else if (stage4_take)
      stage4_valid <= 1'b0;
  end

  tdf_clock_gate u_stage4_gate (
    .clk         (clk),
    .enable      (stage3_move),
    .clear       (1'b0),
    .test_enable (scan_en),
    .gated_clk   (stage4_clk)
  );

  always @(posedge stage4_clk) begin
    stage4_header       <= stage3_header;
    stage4_reason       <= reason_code[2:0];
    stage4_dispatch_one <= dispatch_one;
    stage4_dispatch_all <= is_page_inv;
    stage4_write        <= write;
    stage4_context      <= next_context;
  end

  assign stage4_domain = stage4_context[18:3];

  // --------------------------------------------------------------------------
  // Lock drain
  // --------------------------------------------------------------------------

  // A write checks the drain only from its second cycle in stage 4, because
  // the tracker's stage 12 match flag still belongs to the previous occupant
  // in the first. The result is registered, so a write spends at least three
  // cycles in stage 4.
  reg dwell;

  always @(posedge clk) begin
    if (!reset_n) begin
      dwell    <= 1'b0;
      drain_ok <= 1'b0;
    end else begin
      dwell    <= stage4_valid & ~stage4_take;
      drain_ok <= pending_write & dwell & ~stage4_take & ~drain_busy;
    end
  end

endmodule
