// ============================================================================
// tdf_slice_control.v  Stage 7 arbitration and set-operation sequencer
// ============================================================================

module tdf_slice_control (
  input  wire         clk,
  input  wire         reset_n,
  input  wire         initializing,
  input  wire [7:0]   init_set,

  // Input queue
  input  wire         head_valid,
  input  wire [66:0]  head_data,
  output wire         head_pop,

  // Miss tracker
  input  wire         free_valid,
  input  wire [4:0]   free_index,
  output wire         reserve,
  output wire         install_allowed,
  input  wire         ready_valid,
  input  wire [4:0]   ready_index,
  input  wire         ready_install,
  input  wire [67:0]  ready_request,
  input  wire [25:0]  ready_entry,
  input  wire         ready_fill_error,
  output wire         consume,
  output wire         mark,
  output wire [1:0]   mark_size,
  output wire [36:0]  mark_line,

  // Stage 8 read of a set operation
  input  wire         stage8_install,
  input  wire         stage8_final,
  input  wire         stage8_set_covered,
  input  wire         stage8_fill_error,
  input  wire [4:0]   stage8_index,
  input  wire [67:0]  stage8_request,
  input  wire [25:0]  stage8_entry,
  input  wire [3:0]   stage8_way_valid,
  input  wire [3:0]   stage8_parity_error,
  input  wire [3:0]   stage8_tag_equal,
  input  wire [127:0] stage8_tag_word,
  input  wire [127:0] stage8_data_word,

  // Array access
  output reg  [7:0]   address,
  output wire         tag_read,
  output wire         tag_write,
  output wire [127:0] tag_wdata,
  output wire         data_read,
  output wire [1:0]   data_write,
  output wire [63:0]  data_wdata,

  // Stage 7 register
  output reg          stage7_lookup,
  output reg          stage7_reentry,
  output reg          stage7_config,
  output reg          stage7_setop,
  output reg          stage7_install,
  output reg          stage7_final,
  output reg          stage7_set_covered,
  output reg          stage7_fill_error,
  output reg  [1:0]   stage7_size,
  output reg  [4:0]   stage7_index,
  output reg  [67:0]  stage7_request,
  output reg  [25:0]  stage7_entry
);

  // --------------------------------------------------------------------------
  // Field positions
  // --------------------------------------------------------------------------

  localparam SET_LSB   = 27;
  localparam TAG_LSB   = 35;
  localparam ERROR_LSB = 65;

  localparam [1:0] IDLE      = 2'd0;
  localparam [1:0] GAP       = 2'd1;
  localparam [1:0] WRITE     = 2'd2;
  localparam [1:0] WALK_READ = 2'd3;

  // --------------------------------------------------------------------------
  // Queue head
  // --------------------------------------------------------------------------

  wire [1:0]  head_kind     = head_data[7:6];
  wire [2:0]  head_argument = head_data[10:8];
  wire [39:0] head_page     = head_data[66:27];
  wire [7:0]  head_set      = head_page[9:2];
  wire [67:0] head_request  = {3'd0, head_page, head_data[26:11], head_argument, head_data[5:0]};

  // The slice learns its index from its first request. Before that the cache
  // holds nothing, so a 4 KB invalidation is then treated as its own.
  reg       slice_known;
  reg [1:0] slice_index;

  wire head_own_page = ~slice_known | (head_page[1:0] == slice_index);
  wire head_lookup   = head_valid & (head_kind == 2'd0);
  wire head_clear    = head_valid & (head_kind == 2'd1);
  wire head_walk     = head_clear & (head_argument[1:0] != 2'd0);
  wire head_single   = head_clear & (head_argument[1:0] == 2'd0) & head_own_page;
  wire head_config   = head_valid & head_kind[1] | head_clear & (head_argument[1:0] == 2'd0) & ~head_own_page;
  wire head_inject   = head_valid & (head_kind == 2'd2);

  // --------------------------------------------------------------------------
  // Slot choice
  // --------------------------------------------------------------------------

  reg [1:0] phase;
  reg       walking;

  wire idle       = ~initializing & (phase == IDLE);
  wire gap        = phase == GAP;
  wire gap_free   = gap & ~walking;
  wire [7:0] gap_set = stage7_request[SET_LSB+7:SET_LSB];

  wire take_write   = phase == WRITE;
  wire take_walk    = phase == WALK_READ;
  wire take_install = ready_valid & ready_install & idle;
  wire take_reentry = ready_valid & ~ready_install & (idle | gap);
  wire take_ready   = take_install | take_reentry;
  wire queue_open   = ~take_ready & (idle | gap_free & (head_set != gap_set));
  wire take_lookup  = queue_open & head_lookup & free_valid;
  wire take_single  = queue_open & idle & head_single;
  wire take_start   = queue_open & idle & head_walk;
  wire take_config  = queue_open & idle & head_config;

  assign head_pop        = take_lookup | take_single | take_start | take_config;
  assign reserve         = take_lookup;
  assign consume         = take_ready;
  assign mark            = head_pop & head_clear;
  assign mark_size       = head_argument[1:0];
  assign mark_line       = head_page[39:3];

  always @(posedge clk) begin
    if (!reset_n) begin
      slice_known <= 1'b0;
    end else if (take_lookup) begin
      slice_known <= 1'b1;
      slice_index <= head_page[1:0];
    end
  end

  // --------------------------------------------------------------------------
  // Set-operation sequencer
  // --------------------------------------------------------------------------

  reg [7:0]  walk_set;
  reg [67:0] walk_request;

  wire walk_last = walk_set == 8'd255;

  // The tracker chooses its offer a cycle ahead, so an install may also be
  // chosen in a write cycle. When the write ends a set operation, the install
  // takes stage 7 in the idle cycle after it, ahead of the queue head. In a
  // walk the offer falls on the next set's read and is not taken.
  assign install_allowed = idle | take_write;

  always @(posedge clk) begin
    if (!reset_n) begin
      phase   <= IDLE;
      walking <= 1'b0;
    end else begin
      case (phase)
        IDLE: begin
          if (take_install | take_single)
            phase <= GAP;
          if (take_start) begin
            phase   <= WALK_READ;
            walking <= 1'b1;
          end
        end
        WALK_READ: phase <= GAP;
        GAP:       phase <= WRITE;
        default: begin
          phase <= (walking & ~walk_last) ? WALK_READ : IDLE;
          if (walk_last)
            walking <= 1'b0;
        end
      endcase
    end
  end

  always @(posedge clk) begin
    if (take_start) begin
      walk_set     <= 8'd0;
      walk_request <= head_request;
    end else if (take_write & walking) begin
      walk_set <= walk_set + 8'd1;
    end
  end

  // --------------------------------------------------------------------------
  // Error injection
  // --------------------------------------------------------------------------

  reg       inject_armed;
  reg [1:0] inject_kind;
  wire      inject_used;

  always @(posedge clk) begin
    if (!reset_n) begin
      inject_armed <= 1'b0;
    end else if (take_config & head_inject) begin
      inject_armed <= head_argument[2:0] != 3'd0 & head_argument[2:0] < 3'd4;
      inject_kind  <= head_argument[1:0];
    end else if (take_write & inject_used) begin
      inject_armed <= 1'b0;
    end
  end

  // --------------------------------------------------------------------------
  // Victim randomizer
  // --------------------------------------------------------------------------

  reg [7:0] lfsr;

  always @(posedge clk) begin
    if (!reset_n)
      lfsr <= 8'h01;
    else
      lfsr <= {lfsr[6:0], lfsr[7] ^ lfsr[5] ^ lfsr[4] ^ lfsr[3]};
  end

  // --------------------------------------------------------------------------
  // Write slot merge
  // --------------------------------------------------------------------------

  wire        merge_tag_write;
  wire [1:0]  merge_data_write;
  wire [127:0] merge_tag_wdata;

  tdf_slice_writeback u_writeback (
    .install           (stage8_install),
    .set_covered       (stage8_set_covered),
    .way_valid         (stage8_way_valid),
    .parity_error      (stage8_parity_error),
    .tag_equal         (stage8_tag_equal),
    .tag_word          (stage8_tag_word),
    .data_word         (stage8_data_word),
    .install_tag       (stage8_request[TAG_LSB+29:TAG_LSB]),
    .install_error_way (stage8_request[ERROR_LSB+2:ERROR_LSB]),
    .install_entry     (stage8_entry),
    .random_way        (lfsr[1:0]),
    .inject_armed      (inject_armed),
    .inject_kind       (inject_kind),
    .tag_write         (merge_tag_write),
    .data_write        (merge_data_write),
    .tag_wdata         (merge_tag_wdata),
    .data_wdata        (data_wdata),
    .inject_used       (inject_used)
  );

  // --------------------------------------------------------------------------
  // Array access
  // --------------------------------------------------------------------------

  always @(*) begin
    if (initializing)
      address = init_set;
    else if (take_write)
      address = stage8_request[SET_LSB+7:SET_LSB];
    else if (take_walk)
      address = walk_set;
    else if (ready_valid & ~gap)
      address = ready_request[SET_LSB+7:SET_LSB];
    else
      address = head_set;
  end

  assign tag_read   = take_lookup | take_install | take_single | take_walk;
  assign data_read  = take_lookup | take_install;
  assign tag_write  = initializing | take_write & merge_tag_write;
  assign tag_wdata  = {128{~initializing}} & merge_tag_wdata;
  assign data_write = {2{take_write}} & merge_data_write;

  // --------------------------------------------------------------------------
  // Stage 7 register
  // --------------------------------------------------------------------------

  always @(posedge clk) begin
    if (!reset_n) begin
      stage7_lookup  <= 1'b0;
      stage7_reentry <= 1'b0;
      stage7_config  <= 1'b0;
      stage7_setop   <= 1'b0;
    end else begin
      stage7_lookup  <= take_lookup;
      stage7_reentry <= take_reentry | take_write & stage8_install;
      stage7_config  <= take_config | take_write & ~stage8_install & stage8_final;
      stage7_setop   <= take_install | take_single | take_walk;
    end
  end

  // The write slot passes on the verdict of the operation read two cycles
  // before, which is still held at stage 8.
  always @(posedge clk) begin
    stage7_install <= take_install;
    if (take_write) begin
      stage7_final       <= stage8_final;
      stage7_set_covered <= stage8_set_covered;
      stage7_fill_error  <= stage8_fill_error;
      stage7_size        <= 2'd0;
      stage7_index       <= stage8_index;
      stage7_request     <= stage8_request;
      stage7_entry       <= stage8_entry;
    end else if (take_walk) begin
      stage7_final       <= walk_last;
      stage7_set_covered <= (walk_request[7:6] != 2'd1) | (walk_set[7] == walk_request[SET_LSB+7]);
      stage7_fill_error  <= 1'b0;
      stage7_size        <= walk_request[7:6];
      stage7_index       <= 5'd0;
      stage7_request     <= {walk_request[67:SET_LSB+8], walk_set, walk_request[SET_LSB-1:0]};
      stage7_entry       <= 26'd0;
    end else if (take_ready) begin
      stage7_final       <= 1'b1;
      stage7_set_covered <= 1'b1;
      stage7_fill_error  <= ready_fill_error;
      stage7_size        <= 2'd0;
      stage7_index       <= ready_index;
      stage7_request     <= ready_request;
      stage7_entry       <= ready_entry;
    end else begin
      stage7_final       <= 1'b1;
      stage7_set_covered <= 1'b1;
      stage7_fill_error  <= 1'b0;
      stage7_size        <= 2'd0;
      stage7_index       <= free_index;
      stage7_request     <= head_request;
      stage7_entry       <= 26'd0;
    end
  end

endmodule
