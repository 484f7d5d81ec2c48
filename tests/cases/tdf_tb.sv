// ============================================================================
// tdf_tb.sv  Self-checking testbench of tdf_top
// ============================================================================
`timescale 1ns/1ps

module tdf_tb;

  import tdf_ref_pkg::*;

  // ==========================================================================
  // Run options and clock
  // ==========================================================================
  string test_name;
  string case_name;
  int    seed;
  real   period_ns;
  logic  clk;

  initial begin
    int period_ps;
    clk = 1'b0;
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 0.941;
    period_ps = $rtoi(period_ns * 1000.0 + 0.5);
    forever begin
      #((period_ps - period_ps / 2) / 1000.0) clk = 1'b1;
      #((period_ps / 2) / 1000.0) clk = 1'b0;
    end
  end

  // ==========================================================================
  // Design under test
  // ==========================================================================
  logic         rst_n;
  logic         ingress_valid;
  logic [159:0] ingress_header;
  logic         ingress_ready;
  logic         egress_valid;
  logic [159:0] egress_header;
  logic [31:0]  egress_reject;
  logic         egress_ready;
  logic         fill_req_valid;
  logic [63:0]  fill_req_data;
  logic         fill_req_ready;
  logic         fill_rsp_valid;
  logic [6:0]   fill_rsp_tag;
  logic         fill_rsp_error;
  logic [255:0] fill_rsp_data;
  logic         scan_en;
  logic [19:0]  scan_in;
  logic [19:0]  scan_out;

  tdf_top dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .ingress_valid  (ingress_valid),
    .ingress_header (ingress_header),
    .ingress_ready  (ingress_ready),
    .egress_valid   (egress_valid),
    .egress_header  (egress_header),
    .egress_reject  (egress_reject),
    .egress_ready   (egress_ready),
    .fill_req_valid (fill_req_valid),
    .fill_req_data  (fill_req_data),
    .fill_req_ready (fill_req_ready),
    .fill_rsp_valid (fill_rsp_valid),
    .fill_rsp_tag   (fill_rsp_tag),
    .fill_rsp_error (fill_rsp_error),
    .fill_rsp_data  (fill_rsp_data),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // ==========================================================================
  // Random numbers
  // ==========================================================================
  // A private generator keeps the stimulus of a seed the same when the
  // simulator reseeds $urandom.
  bit [63:0] random_state;

  function automatic bit [31:0] random_word();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 7);
    random_state = random_state ^ (random_state << 17);
    return random_state[63:32];
  endfunction

  function automatic int random_below(int limit);
    return int'(random_word() % limit);
  endfunction

  function automatic int random_range(int low, int high);
    return low + random_below(high - low + 1);
  endfunction

  function automatic bit chance(int percent);
    return random_below(100) < percent;
  endfunction

  function automatic bit [255:0] random_line();
    return {random_word(), random_word(), random_word(), random_word(),
            random_word(), random_word(), random_word(), random_word()};
  endfunction

  // ==========================================================================
  // Bench state
  // ==========================================================================
  tdf_ref_model model;

  typedef struct {
    bit [159:0] header;
    int         gap;
    int         group;
  } offer_t;

  typedef struct {
    int        group;
    bit [39:0] page;
    bit [31:0] entry;
  } staged_t;

  longint edge_index;
  int     error_count;
  longint max_edges;

  // Ingress driver
  offer_t offer_queue [$];
  offer_t offer;
  staged_t staged [$];
  int     stage_group;
  bit     offer_active;
  int     gap_left;
  bit     ingress_noise;
  longint ingress_count;

  // Reset sequencing
  int     reset_hold;
  longint reset_edge;
  longint release_edge;
  bit     reset_clearing;
  bit     initializing;
  bit     judging;
  int     reset_epoch;
  int     resets_seen;
  longint shortest_initialization;

  // Egress sink
  int         egress_ready_percent;
  bit         egress_hold;
  longint     egress_count;
  longint     last_progress_edge;
  longint     last_latency;
  bit         egress_waiting;
  bit [159:0] waiting_header;
  bit [31:0]  waiting_report;
  int         reason_count [16];
  int         watched_position;
  int         watched_reason;

  // Memory fabric
  int         fill_ready_percent;
  int         fabric_delay_min;
  int         fabric_delay_max;
  bit         fabric_noise;
  bit         fill_waiting;
  bit [63:0]  waiting_fill;
  bit         fill_open [128];
  bit [36:0]  fill_line [128];
  int         fill_cause [128];
  int         fill_epoch [128];
  bit         fill_error_flag [128];
  bit [255:0] fill_data [128];
  int         response_slot [longint];
  bit         hold_fills;
  int         held_tags [$];
  longint     fill_taken_edge [128];
  int         peak_open [4];
  int         fills_per_line [bit [38:0]];
  longint     fill_total;
  longint     fill_errors_sent;
  longint     late_responses;

  // Outcomes stated by directed cases
  int         expected_reason [int];
  string      expected_label [int];
  longint     taken_at [int];
  longint     left_at [int];
  longint     first_fill_at [int];

  // ==========================================================================
  // Failure reporting
  // ==========================================================================
  function automatic void finish_run();
    $display("FIGURE cycles %0d", edge_index);
    $display("transfers %0d, egress %0d, fill requests %0d, error responses %0d, responses after a reset %0d",
             ingress_count, egress_count, fill_total, fill_errors_sent, late_responses);
    $display("resets %0d, shortest from release to ingress_ready %0d cycles", resets_seen, shortest_initialization);
    $display("reasons 0:%0d 1:%0d 2:%0d 3:%0d 4:%0d 5:%0d 6:%0d 7:%0d 8:%0d 9:%0d 10:%0d 11:%0d 12:%0d 13:%0d",
             reason_count[0], reason_count[1], reason_count[2], reason_count[3], reason_count[4],
             reason_count[5], reason_count[6], reason_count[7], reason_count[8], reason_count[9],
             reason_count[10], reason_count[11], reason_count[12], reason_count[13]);
    if (error_count == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL test=%s seed=%0d with %0d errors", test_name, seed, error_count);
    $finish;
  endfunction

  function automatic void fail(string message);
    error_count++;
    $display("BENCH FAIL test=%s seed=%0d edge %0d: %s", case_name, seed, edge_index, message);
    if (error_count >= 10)
      finish_run();
  endfunction

  // ==========================================================================
  // Pin activity, evaluated at the falling edge
  // ==========================================================================
  // Inputs change only here, and outputs only after a rising edge, so the
  // values seen now are those sampled at rising edge edge_index.
  always @(negedge clk) begin
    edge_index = edge_index + 1;
    drive_reset();
    check_reset_outputs();
    drive_ingress();
    drive_egress();
    drive_fill_request();
    drive_fill_response();
    if (model.fault != "") begin
      fail(model.fault);
      model.fault = "";
    end
    watchdog();
  end

  // --------------------------------------------------------------------------
  // Reset
  // --------------------------------------------------------------------------
  function automatic void drive_reset();
    if (reset_hold > 0) begin
      if (rst_n) begin
        reset_edge = edge_index;
        reset_clearing = 1'b1;
        initializing = 1'b1;
        offer_queue.delete();
        offer_active = 1'b0;
        staged.delete();
        reset_epoch++;
      end
      rst_n = 1'b0;
      reset_hold--;
    end else if (!rst_n) begin
      rst_n = 1'b1;
      release_edge = edge_index;
    end

    // Transfers up to two edges after the first low sample may still move.
    if (reset_clearing && edge_index >= reset_edge + 3) begin
      model.reset_state();
      reset_clearing = 1'b0;
      judging = 1'b1;
      egress_waiting = 1'b0;
      fill_waiting = 1'b0;
    end
  endfunction

  function automatic void check_reset_outputs();
    if (!initializing || edge_index < reset_edge + 3)
      return;
    if (rst_n && release_edge > reset_edge && edge_index == release_edge + 1000) begin
      fail("ingress_ready still low 1000 cycles after reset release");
      finish_run();
    end
    if (egress_valid)
      fail("egress_valid high during reset or initialization");
    if (fill_req_valid)
      fail("fill_req_valid high during reset or initialization");
    if (ingress_ready) begin
      if (!rst_n || release_edge <= reset_edge)
        fail("ingress_ready high while rst_n is low");
      else if (edge_index < release_edge + 256)
        fail($sformatf("ingress_ready high %0d cycles after reset release, before initialization can end",
                       edge_index - release_edge));
      initializing = 1'b0;
      last_progress_edge = edge_index;
      resets_seen++;
      if (edge_index - release_edge < shortest_initialization)
        shortest_initialization = edge_index - release_edge;
    end
  endfunction

  // --------------------------------------------------------------------------
  // Ingress driver
  // --------------------------------------------------------------------------
  function automatic void drive_ingress();
    if (!offer_active && offer_queue.size() > 0) begin
      offer = offer_queue.pop_front();
      offer_active = 1'b1;
      gap_left = offer.gap;
    end

    if (offer_active && gap_left > 0) begin
      gap_left--;
      ingress_valid = 1'b0;
    end else if (offer_active) begin
      ingress_valid = 1'b1;
      ingress_header = offer.header;
    end else begin
      ingress_valid = 1'b0;
    end
    if (!ingress_valid && ingress_noise)
      ingress_header = {random_line(), random_line()};

    if (ingress_valid && ingress_ready) begin
      while (staged.size() > 0 && staged[0].group == offer.group) begin
        model.stage_entry(staged[0].page, staged[0].entry);
        void'(staged.pop_front());
      end
      taken_at[model.next_position] = edge_index;
      model.accept(ingress_header, edge_index);
      ingress_count++;
      offer_active = 1'b0;
      last_progress_edge = edge_index;
    end
  endfunction

  // --------------------------------------------------------------------------
  // Egress sink
  // --------------------------------------------------------------------------
  function automatic void drive_egress();
    string  message;
    longint latency;
    bit     quiet;

    egress_ready = judging && !egress_hold && chance(egress_ready_percent);
    quiet = !judging || !rst_n || initializing || reset_clearing;

    if (egress_waiting && !quiet) begin
      if (!egress_valid)
        fail("egress_valid dropped before its transfer");
      else if (egress_header != waiting_header || egress_reject != waiting_report)
        fail("egress header or report changed before its transfer");
    end

    egress_waiting = 1'b0;
    if (egress_valid && egress_ready) begin
      if (model.pending.size() > 0 && model.pending[0].position == watched_position)
        watched_reason = egress_reject[5:2];
      if (model.pending.size() > 0)
        note_egress(model.pending[0].position, egress_reject[5:2]);
      if (!model.check_egress(egress_header, egress_reject, edge_index, message, latency))
        fail(message);
      egress_count++;
      reason_count[egress_reject[5:2]]++;
      last_latency = latency;
      last_progress_edge = edge_index;
    end else if (egress_valid && !quiet) begin
      egress_waiting = 1'b1;
      waiting_header = egress_header;
      waiting_report = egress_reject;
    end
  endfunction

  function automatic void note_egress(int position, int reason);
    left_at[position] = edge_index;
    if (!expected_reason.exists(position))
      return;
    if (reason != expected_reason[position])
      fail($sformatf("%s: transfer %0d left with reason %0d, expected %0d",
                     expected_label[position], position, reason, expected_reason[position]));
    expected_reason.delete(position);
    expected_label.delete(position);
  endfunction

  // --------------------------------------------------------------------------
  // Fill request port
  // --------------------------------------------------------------------------
  function automatic void drive_fill_request();
    bit quiet;

    fill_req_ready = judging && chance(fill_ready_percent);
    quiet = !judging || !rst_n || initializing || reset_clearing;

    if (fill_req_valid && !fill_waiting && !quiet)
      check_lock_order(fill_req_data);

    if (fill_waiting && !quiet) begin
      if (!fill_req_valid)
        fail("fill_req_valid dropped before its transfer");
      else if (fill_req_data != waiting_fill)
        fail("fill_req_data changed before its transfer");
    end

    fill_waiting = 1'b0;
    if (fill_req_valid && fill_req_ready)
      take_fill_request(fill_req_data);
    else if (fill_req_valid && !quiet) begin
      fill_waiting = 1'b1;
      waiting_fill = fill_req_data;
    end
  endfunction

  // A transfer behind a waiting lock-state change may not reach a slice
  // before the older requests of the change's stream have left.
  function automatic void check_lock_order(bit [63:0] request);
    int cause;
    int blocker;

    cause = model.oldest_on_line(request[43:42], request[36:0]);
    if (cause < 0)
      return;
    blocker = model.lock_blocker(cause);
    if (blocker >= 0)
      fail($sformatf("fill request for line %h of slice %0d by transfer %0d while lock-state change %0d still waits for older requests of its stream",
                     request[36:0], request[43:42], cause, blocker));
  endfunction

  function automatic void take_fill_request(bit [63:0] request);
    bit [36:0] line;
    bit [1:0]  slice;
    bit [6:0]  tag;
    int        cause;
    int        open_count;

    line = request[36:0];
    tag = request[43:37];
    slice = request[43:42];
    if (request[63:44] != 0)
      fail($sformatf("fill request %h has reserved bits set", request));
    if (request[41:37] >= 24)
      fail($sformatf("fill request %h names miss entry %0d, beyond the 24 of a slice", request, request[41:37]));
    if (fill_open[tag])
      fail($sformatf("fill tag %0d reused while its request is outstanding", tag));

    // Requesting miss and duplicate
    cause = model.oldest_on_line(slice, line);
    if (cause < 0)
      fail($sformatf("fill request for line %h of slice %0d with no request pending on it", line, slice));
    for (int other = 0; other < 128; other++)
      if (fill_open[other] && fill_epoch[other] == reset_epoch && other[6:5] == slice &&
          fill_line[other] == line && !model.invalidated_after(line, fill_cause[other]))
        fail($sformatf("second fill request (tag %0d) for line %h of slice %0d while tag %0d is outstanding",
                       tag, line, slice, other));

    // Line read at request time
    fill_open[tag] = 1'b1;
    fill_line[tag] = line;
    fill_cause[tag] = cause;
    fill_epoch[tag] = reset_epoch;
    fill_error_flag[tag] = model.fill_error(line);
    for (int k = 0; k < 8; k++)
      fill_data[tag][32*k +: 32] = model.table_entry({line, k[2:0]});
    fills_per_line[{slice, line}] = fills_per_line.exists({slice, line}) ? fills_per_line[{slice, line}] + 1 : 1;
    fill_total++;
    fill_taken_edge[tag] = edge_index;
    if (cause >= 0 && !first_fill_at.exists(cause))
      first_fill_at[cause] = edge_index;

    open_count = open_fills(slice);
    if (open_count > peak_open[slice])
      peak_open[slice] = open_count;

    if (hold_fills)
      held_tags.push_back(tag);
    else
      place_response(tag, edge_index + random_range(fabric_delay_min, fabric_delay_max));
  endfunction

  // Miss entry of the outstanding fill of a page's line, or -1
  function automatic int open_entry(bit [39:0] page);
    for (int tag = 32 * page[1:0]; tag < 32 * page[1:0] + 32; tag++)
      if (fill_open[tag] && fill_epoch[tag] == reset_epoch && fill_line[tag] == page[39:3])
        return tag % 32;
    return -1;
  endfunction

  function automatic int open_fills(int slice);
    int count;
    count = 0;
    for (int tag = 32 * slice; tag < 32 * slice + 32; tag++)
      if (fill_open[tag] && fill_epoch[tag] == reset_epoch)
        count++;
    return count;
  endfunction

  // Response slot near the wanted edge and within the 200-cycle bound
  function automatic void place_response(int tag, longint wanted);
    longint slot;
    longint last;

    last = fill_taken_edge[tag] + 199;
    if (wanted > last)
      wanted = last;
    if (wanted <= edge_index)
      wanted = edge_index + 1;
    slot = wanted;
    while (response_slot.exists(slot) && slot < last)
      slot++;
    if (response_slot.exists(slot)) begin
      slot = wanted - 1;
      while (response_slot.exists(slot) && slot > edge_index + 1)
        slot--;
    end
    if (response_slot.exists(slot) || slot <= edge_index)
      fail("bench: no free fill response slot");
    response_slot[slot] = tag;
  endfunction

  // Held responses are answered in taking order, one every spacing cycles
  function automatic void release_fills(int first, int spacing);
    foreach (held_tags[i])
      place_response(held_tags[i], edge_index + first + i * spacing);
    held_tags.delete();
  endfunction

  function automatic void release_line(bit [39:0] page, int delay);
    for (int i = held_tags.size() - 1; i >= 0; i--)
      if (held_tags[i][6:5] == page[1:0] && fill_line[held_tags[i]] == page[39:3]) begin
        place_response(held_tags[i], edge_index + delay);
        held_tags.delete(i);
      end
  endfunction

  // --------------------------------------------------------------------------
  // Fill response port
  // --------------------------------------------------------------------------
  function automatic void drive_fill_response();
    int tag;

    // The fabric answers a held request before the 200-cycle bound.
    for (int i = held_tags.size() - 1; i >= 0; i--)
      if (edge_index - fill_taken_edge[held_tags[i]] >= 190) begin
        place_response(held_tags[i], edge_index + 1);
        held_tags.delete(i);
      end

    if (response_slot.exists(edge_index)) begin
      tag = response_slot[edge_index];
      response_slot.delete(edge_index);
      fill_rsp_valid = 1'b1;
      fill_rsp_tag = tag[6:0];
      fill_rsp_error = fill_error_flag[tag];
      fill_rsp_data = fill_error_flag[tag] ? random_line() : fill_data[tag];
      fill_open[tag] = 1'b0;
      if (fill_error_flag[tag])
        fill_errors_sent++;
      if (fill_epoch[tag] != reset_epoch)
        late_responses++;
    end else begin
      fill_rsp_valid = 1'b0;
      if (fabric_noise) begin
        fill_rsp_tag = random_word();
        fill_rsp_error = random_word();
        fill_rsp_data = random_line();
      end
    end
  endfunction

  // --------------------------------------------------------------------------
  // Watchdog
  // --------------------------------------------------------------------------
  function automatic void watchdog();
    if (model.pending.size() == 0 && !offer_active)
      last_progress_edge = edge_index;
    if (judging && !rst_n)
      last_progress_edge = edge_index;
    if (edge_index - last_progress_edge > 3000) begin
      fail($sformatf("watchdog: no transfer for 3000 cycles with %0d transfers pending", model.pending.size()));
      finish_run();
    end
    if (edge_index > max_edges) begin
      fail($sformatf("watchdog: run longer than %0d cycles", max_edges));
      finish_run();
    end
  endfunction

  // ==========================================================================
  // Headers and contexts
  // ==========================================================================
  function automatic bit [159:0] make_header(bit [3:0] opcode, bit [7:0] stream, bit [15:0] requester,
                                             bit [39:0] page);
    bit [159:0] header;
    header = {random_line(), random_line()};
    header[3:0] = opcode;
    header[11:4] = stream;
    header[27:12] = requester;
    header[79:40] = page;
    return header;
  endfunction

  function automatic bit [56:0] context_value(bit valid, bit [1:0] lock, bit [15:0] domain,
                                              bit [15:0] base, bit [15:0] limit, bit [5:0] types);
    return {types, limit, base, domain, lock, valid};
  endfunction

  function automatic bit [159:0] ctx_write(bit [7:0] stream, bit [56:0] word);
    bit [159:0] header;
    header = make_header(OP_CTX_WRITE, stream, random_word(), {random_word(), random_word()});
    header[136:80] = word;
    return header;
  endfunction

  function automatic bit [159:0] lock_set(bit [7:0] stream, bit [1:0] state);
    bit [159:0] header;
    header = make_header(OP_LOCK_SET, stream, random_word(), {random_word(), random_word()});
    header[81:80] = state;
    return header;
  endfunction

  function automatic bit [159:0] page_inv(bit [39:0] page, bit [1:0] size);
    bit [159:0] header;
    header = make_header(OP_PAGE_INV, random_word(), random_word(), page);
    header[81:80] = size;
    return header;
  endfunction

  function automatic bit [159:0] err_inject(bit [2:0] kind, bit [39:0] page);
    bit [159:0] header;
    header = make_header(OP_ERR_INJECT, random_word(), random_word(), page);
    header[82:80] = kind;
    return header;
  endfunction

  // Streams 0 to 15 own the requester IDs 256*s to 256*s+255 and the domain
  // of page bits 10:9 equal to s mod 4. Stream 5 allows reads and writes only.
  function automatic bit [56:0] standard_context(int stream);
    return context_value(1'b1, LOCK_RUN, tdf_ref_model::region_domain(stream % 4),
                         16'(stream << 8), 16'((stream << 8) | 255), stream == 5 ? 6'h03 : 6'h3F);
  endfunction

  function automatic int stream_for(bit [39:0] page, bit strict);
    int stream;
    stream = page[10:9] + 4 * random_below(4);
    if (strict && stream == 5)
      stream = 13;
    return stream;
  endfunction

  function automatic bit [15:0] requester_for(int stream);
    return 16'((stream << 8) | random_below(256));
  endfunction

  function automatic bit [3:0] traffic_opcode();
    int pick;
    pick = random_below(100);
    if (pick < 45)
      return OP_MEM_RD;
    if (pick < 80)
      return OP_MEM_WR;
    return 4'(random_range(2, 5));
  endfunction

  // A request that passes the context checks
  function automatic bit [159:0] request(bit [39:0] page, bit [3:0] opcode = OP_MEM_RD);
    int stream;
    stream = stream_for(page, 1'b1);
    return make_header(opcode, stream, requester_for(stream), page);
  endfunction

  // A request of everyday traffic, with some context rejects
  function automatic bit [159:0] traffic(bit [39:0] page);
    int        stream;
    bit [15:0] requester;
    stream = stream_for(page, 1'b0);
    requester = chance(2) ? 16'(random_word()) : requester_for(stream);
    return make_header(traffic_opcode(), stream, requester, page);
  endfunction

  // ==========================================================================
  // Pages and table entries
  // ==========================================================================
  bit [29:0] fresh_tag;

  function automatic bit [31:0] good_entry(bit [39:0] page);
    return {6'h00, 6'h3F, 2'b00, 1'b1, 1'b1, tdf_ref_model::region_domain(page[10:9])};
  endfunction

  // Entries that fail each slice check, and one that passes
  function automatic bit [31:0] entry_variant(bit [39:0] page, int variant);
    bit [31:0] entry;
    entry = good_entry(page);
    case (variant % 5)
      0:       entry[15:0] = entry[15:0] ^ 16'h0040;
      1:       entry[16] = 1'b0;
      2:       entry[17] = 1'b0;
      3:       entry[25:20] = 6'h00;
      default: entry[31:26] = 6'h2A;
    endcase
    return entry;
  endfunction

  // A page on a line that no request has touched, with a passing entry.
  // Tags advance by two so that bit 10 can pick the domain freely.
  function automatic bit [39:0] fresh_page(int slice, int set, int domain_index = -1);
    bit [39:0] page;
    page = {fresh_tag, 8'(set), 2'(slice)};
    page[10] = random_word() & 1;
    if (domain_index >= 0)
      page[10:9] = 2'(domain_index);
    fresh_tag = fresh_tag + 2;
    model.define_entry(page, good_entry(page));
    model.define_entry(page ^ 40'd4, good_entry(page ^ 40'd4));
    return page;
  endfunction

  // A fresh page whose entry passes or fails one slice check
  function automatic bit [39:0] varied_page(int slice, int set, int variant);
    bit [39:0] page;
    page = fresh_page(slice, set);
    model.define_entry(page, entry_variant(page, variant));
    return page;
  endfunction

  function automatic bit [39:0] pool_page(int slice, int set);
    return {1'b0, 29'(random_word()), 8'(set), 2'(slice)};
  endfunction

  function automatic int fills_of(bit [39:0] page);
    bit [38:0] key;
    key = {page[1:0], page[39:3]};
    return fills_per_line.exists(key) ? fills_per_line[key] : 0;
  endfunction

  // ==========================================================================
  // Sequencing steps
  // ==========================================================================
  task automatic tick(int cycles = 1);
    repeat (cycles) @(posedge clk);
  endtask

  task automatic send(bit [159:0] header, int gap = 0);
    offer_t item;
    item.header = header;
    item.gap = gap;
    item.group = -1;
    offer_queue.push_back(item);
  endtask

  // The table changes with the next invalidation sent, when it is taken
  task automatic stage(bit [39:0] page, bit [31:0] entry);
    staged_t record;
    record.group = stage_group;
    record.page = page;
    record.entry = entry;
    staged.push_back(record);
  endtask

  task automatic send_invalidation(bit [39:0] page, bit [1:0] size, int gap = 0);
    offer_t item;
    item.header = page_inv(page, size);
    item.gap = gap;
    item.group = stage_group;
    stage_group++;
    offer_queue.push_back(item);
  endtask

  task automatic wait_sent();
    while (offer_queue.size() > 0 || offer_active)
      tick();
  endtask

  task automatic drain(int settle = 20);
    while (offer_queue.size() > 0 || offer_active || model.pending.size() > 0 || initializing)
      tick();
    tick(settle);
  endtask

  task automatic wait_ready();
    while (initializing || !rst_n || reset_hold > 0)
      tick();
  endtask

  task automatic apply_reset(int length);
    reset_hold = length;
    tick(length + 2);
  endtask

  task automatic set_fabric(int delay_min, int delay_max, int ready_percent);
    fabric_delay_min = delay_min;
    fabric_delay_max = delay_max;
    fill_ready_percent = ready_percent;
  endtask

  task automatic setup_streams();
    for (int stream = 0; stream < 16; stream++)
      send(ctx_write(stream, standard_context(stream)));
    drain();
  endtask

  task automatic warm(bit [39:0] pages [$]);
    foreach (pages[i])
      send(request(pages[i]));
    drain(40);
  endtask

  task automatic expect_fills(bit [39:0] page, int expected, string label);
    if (fills_of(page) != expected)
      fail($sformatf("%s: %0d fill requests for line %h of slice %0d, expected %0d",
                     label, fills_of(page), page[39:3], page[1:0], expected));
  endtask

  task automatic wait_open(int slice, int count, int limit);
    int guard;
    guard = 0;
    while (open_fills(slice) < count && guard < limit) begin
      tick();
      guard++;
    end
  endtask

  // Waits for the first fill request of a page's line and returns its edge
  task automatic wait_fill(bit [39:0] page, int count, output longint seen);
    int guard;
    guard = 0;
    while (fills_of(page) == count && guard < 1000) begin
      tick();
      guard++;
    end
    seen = edge_index;
  endtask

  // ==========================================================================
  // Run: workload
  // ==========================================================================
  task automatic run_workload();
    bit [39:0] pool [$];
    longint    fills_before;
    longint    start_count;
    longint    window_count;
    real       rate;
    longint    worst;

    setup_streams();
    ingress_noise = 1'b0;
    fabric_noise = 1'b0;
    set_fabric(20, 120, 100);
    for (int i = 0; i < 128; i++)
      pool.push_back(pool_page(i % 4, (i / 4) * 8 + 3));
    warm(pool);

    // Steady hits over the four slices
    fills_before = fill_total;
    for (int i = 0; i < 1500; i++)
      send(traffic(pool[random_below(pool.size())]));
    start_count = egress_count;
    while (egress_count < start_count + 100)
      tick();
    window_count = egress_count;
    tick(1000);
    rate = (egress_count - window_count) / 1000.0;
    drain();
    $display("FIGURE hit_headers_per_cycle %.3f", rate);
    if (rate < 1.0)
      fail($sformatf("hit throughput %.3f headers per cycle", rate));
    if (fill_total != fills_before)
      fail($sformatf("%0d fill requests during the steady hits, expected none", fill_total - fills_before));

    // Isolated hits
    worst = 0;
    for (int i = 0; i < 8; i++) begin
      send(request(pool[i]));
      drain(5);
      if (last_latency > worst)
        worst = last_latency;
    end
    $display("FIGURE hit_latency_cycles %0d", worst);
    if (worst > 14)
      fail($sformatf("hit latency %0d cycles", worst));
  endtask

  // ==========================================================================
  // Run: hit burst to one slice
  // ==========================================================================
  task automatic run_burst();
    bit [39:0] pool [$];
    bit [39:0] cold [$];
    bit [39:0] page;
    longint    start_count;
    longint    window_count;
    longint    fills_before;
    real       rate;

    setup_streams();
    set_fabric(5, 30, 100);
    for (int i = 0; i < 32; i++)
      pool.push_back(pool_page(0, i * 8 + 1));
    warm(pool);

    // Hits alone
    for (int i = 0; i < 600; i++)
      send(request(pool[random_below(32)], traffic_opcode()));
    start_count = egress_count;
    while (egress_count < start_count + 100)
      tick();
    window_count = egress_count;
    tick(400);
    rate = (egress_count - window_count) / 400.0;
    drain();
    $display("FIGURE one_slice_headers_per_cycle %.3f", rate);
    if (rate < 1.0)
      fail($sformatf("hit throughput into one slice %.3f headers per cycle", rate));

    // Installs taking stage 7 inside the burst
    for (int i = 0; i < 720; i++) begin
      if (i % 12 == 5) begin
        page = fresh_page(0, (cold.size() * 5 + 2) % 256);
        cold.push_back(page);
        send(request(page, traffic_opcode()));
      end else begin
        send(request(pool[random_below(32)], traffic_opcode()));
      end
    end
    drain(40);

    // Every installed page and the warm set still hit
    fills_before = fill_total;
    foreach (cold[i])
      send(request(cold[i]));
    foreach (pool[i])
      send(request(pool[i]));
    drain();
    if (fill_total != fills_before)
      fail($sformatf("%0d fill requests for pages installed during the burst", fill_total - fills_before));
  endtask

  // ==========================================================================
  // Run: more missing lines than miss entries
  // ==========================================================================
  task automatic run_miss_storm();
    bit [159:0] headers [$];
    bit [39:0]  pages [$];
    bit [39:0]  page;
    bit [159:0] swap;
    int         other;
    longint     fills_before;

    setup_streams();
    set_fabric(20, 190, 50);
    fabric_noise = 1'b1;
    ingress_noise = 1'b1;

    // 40 lines per slice, some with a second page of the line
    for (int slice = 0; slice < 4; slice++)
      for (int i = 0; i < 40; i++) begin
        page = fresh_page(slice, i * 6 + slice);
        pages.push_back(page);
        headers.push_back(request(page, traffic_opcode()));
        if (i % 4 == 1)
          headers.push_back(request(page ^ 40'd4, traffic_opcode()));
      end
    for (int i = headers.size() - 1; i > 0; i--) begin
      other = random_below(i + 1);
      swap = headers[i];
      headers[i] = headers[other];
      headers[other] = swap;
    end
    foreach (headers[i])
      send(headers[i]);
    drain(40);

    // All of them are cached now
    fills_before = fill_total;
    for (int i = 0; i < pages.size(); i++)
      send(request(pages[(i * 37) % pages.size()], traffic_opcode()));
    drain();
    if (fill_total != fills_before)
      fail($sformatf("%0d fill requests for lines already installed", fill_total - fills_before));

    // Hits under misses, with toggling egress and a slow fill port
    egress_ready_percent = 70;
    fill_ready_percent = 10;
    for (int i = 0; i < 240; i++) begin
      if (i % 3 == 0)
        send(request(fresh_page(i % 4, (i * 7 + 1) % 256), traffic_opcode()));
      else
        send(traffic(pages[random_below(pages.size())]));
    end
    drain();
    egress_ready_percent = 100;

    deep_misses();
    deep_joins();
    deep_invalidations();
    response_sweep();
    join_at_response();
  endtask

  // --------------------------------------------------------------------------
  // Every miss entry of a slice waiting, then answered back to back
  // --------------------------------------------------------------------------
  // Pages installed by the first round, reused as hits further on
  bit [39:0] deep_pages [4][$];

  // One line in four of the second round fails. Its error responses are sent
  // after the clean ones, while most completed misses still wait for their
  // installs.
  task automatic deep_misses();
    bit [39:0] pages [$];
    bit        failing [$];
    int        delay;

    set_fabric(20, 60, 100);
    for (int round = 0; round < 2; round++)
      for (int slice = 0; slice < 4; slice++) begin
        pages.delete();
        failing.delete();
        peak_open[slice] = 0;
        hold_fills = 1'b1;
        for (int i = 0; i < 24; i++) begin
          pages.push_back(varied_page(slice, 48 * round + 2 * i + 1, i));
          failing.push_back(round == 1 && i % 4 == 2);
          if (failing[i])
            model.set_line_error(pages[i][39:3], 1'b1);
          send(request(pages[i], traffic_opcode()));
        end
        wait_open(slice, 24, 170);
        if (peak_open[slice] != 24)
          fail($sformatf("%0d fill requests of slice %0d outstanding with 24 misses to distinct lines waiting",
                         peak_open[slice], slice));
        hold_fills = 1'b0;
        delay = 1;
        for (int pass = 0; pass < 2; pass++)
          foreach (pages[i])
            if (failing[i] == pass) begin
              release_line(pages[i], delay);
              delay++;
            end
        drain(40);

        foreach (pages[i])
          send(request(pages[i], traffic_opcode()));
        drain();
        foreach (pages[i]) begin
          expect_fills(pages[i], failing[i] ? 2 : 1, failing[i] ? "line that failed in a 24-miss storm"
                                                                : "line installed by a 24-miss storm");
          if (failing[i])
            model.set_line_error(pages[i][39:3], 1'b0);
        end
        if (round == 0)
          deep_pages[slice] = pages;
      end
  endtask

  // --------------------------------------------------------------------------
  // Misses joining a fill at every miss entry
  // --------------------------------------------------------------------------
  // Each pair of misses to one line arrives in consecutive cycles. One
  // leading miss in the second round moves the leaders to the odd entries.
  task automatic deep_joins();
    bit [39:0] pages [$];
    bit [39:0] page;
    bit [39:0] second;

    for (int slice = 0; slice < 4; slice++)
      for (int round = 0; round < 2; round++) begin
        pages.delete();
        hold_fills = 1'b1;
        if (round == 1) begin
          pages.push_back(varied_page(slice, 150, 2));
          send(request(pages[0], traffic_opcode()));
        end
        for (int i = 0; i < 12 - round; i++) begin
          page = varied_page(slice, 100 + 4 * i, i + round);
          second = (i % 2 == 0) ? page ^ 40'd4 : page;
          pages.push_back(page);
          pages.push_back(second);
          send(request(page, traffic_opcode()));
          send(request(second, traffic_opcode()));
        end
        wait_open(slice, 12, 170);
        hold_fills = 1'b0;
        release_fills(1, 1);
        drain(40);
        foreach (pages[i])
          expect_fills(pages[i], 1, "misses to one line in consecutive cycles with every entry busy");

        foreach (pages[i])
          send(request(pages[i], traffic_opcode()));
        drain();
        foreach (pages[i])
          expect_fills(pages[i], 1, "joined lines after their install");
      end
  endtask

  // --------------------------------------------------------------------------
  // Invalidations while 22 misses of a slice wait or complete
  // --------------------------------------------------------------------------
  // Odd rounds cover the other half of the lines, and the last two rounds of
  // each slice send the invalidations while the responses come back.
  task automatic deep_invalidations();
    bit [39:0] pages [$];
    bit [39:0] background [$];
    bit        covered [$];

    for (int slice = 0; slice < 4; slice++)
      for (int round = 0; round < 4; round++) begin
        pages.delete();
        covered.delete();
        background = deep_pages[slice];
        hold_fills = 1'b1;
        for (int i = 0; i < 22; i++) begin
          pages.push_back(varied_page(slice, 160 + 4 * i, i + round));
          covered.push_back(i % 2 == round % 2);
          send(request(pages[i], traffic_opcode()));
        end
        wait_open(slice, 22, 170);
        if (round >= 2) begin
          hold_fills = 1'b0;
          release_fills(4, 1);
        end

        foreach (pages[i])
          if (covered[i]) begin
            stage(pages[i], entry_variant(pages[i], i + round + 2));
            send_invalidation(pages[i], 0);
            send(request(background[random_below(background.size())], traffic_opcode()));
          end
        if (round < 2) begin
          wait_sent();
          tick(20);
          hold_fills = 1'b0;
          release_fills(1, 1);
        end
        drain(40);

        foreach (pages[i])
          send(request(pages[i], traffic_opcode()));
        drain();
        foreach (pages[i])
          expect_fills(pages[i], covered[i] ? 2 : 1,
                       covered[i] ? "covered line of a 22-miss storm" : "line of a 22-miss storm that no invalidation covered");
      end
  endtask

  // --------------------------------------------------------------------------
  // Request or invalidation around the arrival of a response
  // --------------------------------------------------------------------------
  // The second transfer enters offset cycles after the response is released.
  // Kind 0 is a miss to the other page of the line, which joins the fill up
  // to offset -8 and sends its own fill from -7. Kind 1 is an invalidation of
  // the page and a request behind it, timed to reach the slice while the
  // response waits for its install.
  task automatic response_sweep();
    int entry;

    set_fabric(10, 60, 100);
    for (int index = 1; index < 24; index += 3)
      for (int kind = 0; kind < 2; kind++)
        for (int offset = (kind == 0 ? -9 : -4); offset <= (kind == 0 ? -5 : 0); offset++) begin
          entry = -1;
          for (int attempt = 0; attempt < 4 && entry != index; attempt++)
            sweep_round(index, offset, kind, attempt % 2, entry);
        end
  endtask

  // Blocking misses hold the entries below index, so the target takes entry
  // index. With one blocker it may take entry 0 instead, which its fill
  // request shows, and the round is then repeated.
  task automatic sweep_round(int index, int offset, int kind, int gap, output int entry);
    bit [39:0] blockers [$];
    bit [39:0] page;
    int        slice;
    int        known;
    longint    seen;

    slice = (index + offset + kind) & 3;
    hold_fills = 1'b1;
    for (int i = 0; i < index; i++) begin
      blockers.push_back(fresh_page(slice, 2 * i));
      send(request(blockers[i]), i == 0 ? gap : 0);
    end
    page = varied_page(slice, 60 + 2 * index, offset + kind);
    known = fills_of(page);
    send(request(page, traffic_opcode()));
    wait_fill(page, known, seen);
    entry = open_entry(page);
    release_line(page, 20);

    tick(20 + offset);
    if (kind == 0) begin
      send(request(page ^ 40'd4, traffic_opcode()));
    end else begin
      stage(page, entry_variant(page, offset + 3));
      send_invalidation(page, 0);
      send(request(page, traffic_opcode()));
    end
    wait_sent();
    tick(30);
    hold_fills = 1'b0;
    release_fills(1, 1);
    drain();
    if (fills_of(page) > known + 2)
      fail($sformatf("line fetched %0d times around the arrival of its response", fills_of(page) - known));

    send(request(page, traffic_opcode()));
    send(request(page ^ 40'd4, traffic_opcode()));
    drain();
    known = fills_of(page);
    send(request(page, traffic_opcode()));
    send(request(page ^ 40'd4, traffic_opcode()));
    drain();
    expect_fills(page, known, "line after a response met a request or an invalidation");
  endtask

  // --------------------------------------------------------------------------
  // Case join_at_response: second miss around the response of its line
  // --------------------------------------------------------------------------
  // The second miss is taken at ingress at offsets -10 to -3 from the edge at
  // which the fabric drives the first miss's response, so that its lookup
  // meets the response inside the slice. A miss taken 16 cycles early has
  // finished its lookup, which is shorter than the 13-cycle hit latency,
  // before the response can arrive, so it must join. The second miss goes
  // to the same page or to the other page of the line, whose entry fails.
  task automatic join_at_response();
    int fetched;
    int round;
    bit joined;
    bit fetched_own;

    set_fabric(10, 60, 100);
    round = 0;
    for (int slice = 0; slice < 4; slice++)
      for (int partner = 0; partner < 2; partner++) begin
        response_join_round(slice, partner, -16, 1'b0, round, fetched);
        if (fetched != 1)
          fail($sformatf("join_at_response: miss taken 16 cycles before the response in slice %0d made %0d fill requests, expected 1",
                         slice, fetched));

        joined = 1'b0;
        fetched_own = 1'b0;
        for (int offset = -10; offset <= -3; offset++) begin
          response_join_round(slice, partner, offset, 1'b0, round, fetched);
          if (fetched == 1 && partner && fetched_own)
            fail($sformatf("join_at_response: miss to the other page at offset %0d in slice %0d joined a fill that an earlier offset found answered",
                           offset, slice));
          if (fetched == 1)
            joined = 1'b1;
          else
            fetched_own = 1'b1;
        end
        if (!joined || !fetched_own)
          fail($sformatf("join_at_response: offsets -10 to -3 in slice %0d missed the arrival of the response (joined %0d, own fill %0d)",
                         slice, joined, fetched_own));

        // After the first miss has left
        response_join_round(slice, partner, 0, 1'b1, round, fetched);
        if (fetched != (partner ? 2 : 1))
          fail($sformatf("join_at_response: second request after the install in slice %0d made %0d fill requests, expected %0d",
                         slice, fetched, partner ? 2 : 1));
      end
  endtask

  task automatic response_join_round(int slice, bit partner, int offset, bit late, inout int round,
                                     output int fetched);
    bit [39:0] page;
    bit [39:0] second;
    int        known;
    int        tag;
    int        guard;
    longint    seen;
    longint    response;
    longint    taken;
    string     timing;

    page = fresh_page(slice, 2 * (round % 100) + 41);
    model.define_entry(page ^ 40'd4, entry_variant(page ^ 40'd4, round % 4));
    second = partner ? page ^ 40'd4 : page;
    known = fills_of(page);
    round++;

    // First miss, response 30 cycles after its fill request
    hold_fills = 1'b1;
    send(request(page, traffic_opcode()));
    wait_fill(page, known, seen);
    hold_fills = 1'b0;
    tag = 32 * slice + open_entry(page);
    release_line(page, 30);
    response = edge_index + 30;
    if (!response_slot.exists(response) || response_slot[response] != tag)
      fail("bench: join_at_response could not place the response");

    // Second miss at its offset
    if (late) begin
      while (model.pending.size() > 0)
        tick();
      tick(20);
      timing = "after the first had left";
    end else begin
      while (edge_index < response + offset - 1)
        tick();
      timing = $sformatf("at offset %0d", offset);
    end
    taken = ingress_count;
    send(request(second, traffic_opcode()));
    while (ingress_count == taken)
      tick();
    if (!late && model.pending[$].taken_edge != response + offset)
      fail($sformatf("bench: join_at_response miss taken at offset %0d instead of %0d",
                     model.pending[$].taken_edge - response, offset));

    // A joiner that the response passed by never gets its verdict.
    guard = 0;
    while (model.pending.size() > 0 && guard < 400) begin
      tick();
      guard++;
    end
    if (model.pending.size() > 0) begin
      fail($sformatf("join_at_response: miss to page %h of slice %0d taken %s has no verdict 400 cycles later",
                     second, slice, timing));
      finish_run();
    end
    drain();
    fetched = fills_of(page) - known;
    if (fetched < 1 || fetched > 2)
      fail($sformatf("join_at_response: line of page %h fetched %0d times with the second miss taken %s",
                     page, fetched, timing));

    // Both pages cached afterwards
    send(request(page, traffic_opcode()));
    send(request(page ^ 40'd4, traffic_opcode()));
    drain();
    known = fills_of(page);
    send(request(page, traffic_opcode()));
    send(request(page ^ 40'd4, traffic_opcode()));
    drain();
    expect_fills(page, known, "join_at_response: line after the race");
  endtask

  // ==========================================================================
  // Run: configuration racing requests
  // ==========================================================================
  task automatic run_config_race();
    bit [39:0]  warm_pages [$];
    bit [39:0]  cold [$];
    bit [39:0]  page;
    bit [15:0]  domain;
    int         stream;
    bit [1:0]   state;

    setup_streams();
    set_fabric(5, 40, 100);
    for (int i = 0; i < 16; i++)
      warm_pages.push_back(fresh_page(i % 4, 20 + i));
    warm(warm_pages);

    // Write then request of the stream, back to back
    page = warm_pages[0];
    domain = tdf_ref_model::region_domain(page[10:9]);
    send(ctx_write(20, context_value(1'b1, LOCK_RUN, domain, 16'h0000, 16'hFFFF, 6'h3F)));
    send(make_header(OP_MEM_RD, 20, 16'h1234, page));
    send(make_header(OP_MEM_WR, 20, 16'h4321, page));
    send(lock_set(20, LOCK_UNLOCKED));
    send(ctx_write(20, context_value(1'b1, LOCK_RUN, domain, 16'h1000, 16'h10FF, 6'h3F)));
    send(make_header(OP_MEM_RD, 20, 16'h1100, page));
    send(make_header(OP_MEM_RD, 20, 16'h10FF, page));
    send(lock_set(20, LOCK_UNLOCKED));
    send(ctx_write(20, context_value(1'b1, LOCK_RUN, domain, 16'h1000, 16'h10FF, 6'h02)));
    send(make_header(OP_MEM_RD, 20, 16'h1000, page));
    send(make_header(OP_MEM_WR, 20, 16'h1000, page));
    send(lock_set(20, LOCK_UNLOCKED));
    send(ctx_write(20, context_value(1'b1, LOCK_RUN, domain ^ 16'h0001, 16'h1000, 16'h10FF, 6'h3F)));
    send(make_header(OP_MEM_RD, 20, 16'h1001, page));
    send(lock_set(20, LOCK_UNLOCKED));
    send(ctx_write(20, context_value(1'b0, LOCK_RUN, domain, 16'h1000, 16'h10FF, 6'h3F)));
    send(make_header(OP_MEM_RD, 20, 16'h1001, page));
    send(ctx_write(20, context_value(1'b1, LOCK_RUN, domain, 16'h1000, 16'h10FF, 6'h3F)));
    send(make_header(OP_MEM_RD, 20, 16'h1001, page));
    send(ctx_write(20, context_value(1'b1, LOCK_RUN, domain, 16'h1000, 16'h100F, 6'h3F)));
    send(make_header(OP_MEM_RD, 20, 16'h10F0, page));
    drain();

    // Older requests keep the old context
    for (int i = 0; i < 8; i++) begin
      page = warm_pages[i];
      stream = stream_for(page, 1'b1);
      send(request(page));
      send(make_header(OP_MEM_RD, stream, requester_for(stream), page));
      send(lock_set(stream, LOCK_UNLOCKED));
      send(ctx_write(stream, context_value(1'b1, LOCK_RUN, tdf_ref_model::region_domain(stream % 4),
                                           16'(stream << 8), 16'((stream << 8) | 15), 6'h3F)));
      send(make_header(OP_MEM_RD, stream, 16'((stream << 8) | 16), page));
      send(lock_set(stream, LOCK_UNLOCKED));
      send(ctx_write(stream, standard_context(stream)));
      send(make_header(OP_MEM_RD, stream, 16'((stream << 8) | 16), page));
    end
    drain();

    // Write then lock change, back to back, and the reverse
    page = warm_pages[1];
    domain = tdf_ref_model::region_domain(page[10:9]);
    send(ctx_write(21, context_value(1'b1, LOCK_RUN, domain, 16'h2100, 16'h21FF, 6'h3F)));
    send(lock_set(21, LOCK_LOCKED));
    send(make_header(OP_MEM_RD, 21, 16'h2101, page));
    send(lock_set(21, LOCK_RUN));
    send(make_header(OP_MEM_WR, 21, 16'h2102, page));
    send(lock_set(21, LOCK_ERROR));
    send(ctx_write(21, context_value(1'b1, LOCK_LOCKED, domain, 16'h2100, 16'h21FF, 6'h3F)));
    send(make_header(OP_MEM_RD, 21, 16'h2103, page));
    send(lock_set(21, LOCK_UNLOCKED));
    send(ctx_write(21, context_value(1'b1, LOCK_RUN, domain, 16'h2100, 16'h21FF, 6'h3F)));
    send(make_header(OP_MEM_RD, 21, 16'h2104, page));
    send(lock_set(22, LOCK_RUN));
    send(make_header(OP_MEM_RD, 22, 16'h0000, page));
    drain();

    // Every lock state
    for (int i = 0; i < 4; i++) begin
      page = warm_pages[2 + i];
      stream = stream_for(page, 1'b1);
      state = 2'(i);
      send(lock_set(stream, state));
      send(make_header(OP_MEM_RD, stream, requester_for(stream), page));
      send(lock_set(stream, LOCK_RUN));
      send(make_header(OP_MEM_RD, stream, requester_for(stream), page));
    end
    drain();

    // Lock changes behind requests waiting for fills
    set_fabric(140, 190, 100);
    for (int round = 0; round < 3; round++) begin
      page = warm_pages[round];
      stream = stream_for(page, 1'b1);
      cold.delete();
      for (int i = 0; i < 6; i++) begin
        cold.push_back(fresh_page(page[1:0], 100 + round * 16 + i * 2, page[10:9]));
        send(make_header(OP_MEM_RD, stream, requester_for(stream), cold[i]));
        send(request(warm_pages[8 + i]));
      end
      if (round == 1) begin
        send(lock_set(stream, LOCK_UNLOCKED));
        send(ctx_write(stream, context_value(1'b1, LOCK_LOCKED, tdf_ref_model::region_domain(stream % 4),
                                             16'(stream << 8), 16'((stream << 8) | 255), 6'h3F)));
      end else begin
        send(lock_set(stream, LOCK_LOCKED));
      end
      send(make_header(OP_MEM_RD, stream, requester_for(stream), page));
      for (int i = 0; i < 6; i++)
        send(request(warm_pages[8 + i]));
      send(lock_set(stream, LOCK_RUN));
      send(make_header(OP_MEM_WR, stream, requester_for(stream), page));
      send(request(warm_pages[15]));
      drain();
    end

    // Lock change whose older requests wait at a stalled egress. The younger
    // misses behind it may make their fill requests only after the release.
    set_fabric(140, 190, 100);
    for (int round = 0; round < 4; round++) begin
      page = warm_pages[round];
      stream = stream_for(page, 1'b1);
      egress_hold = 1'b1;
      for (int i = 0; i <= round % 3; i++)
        send(make_header(OP_MEM_RD, stream, requester_for(stream),
                         fresh_page(round, 230 + 2 * i, page[10:9])));
      if (round == 3)
        send(lock_set(stream, LOCK_UNLOCKED));
      if (round % 2 == 0)
        send(lock_set(stream, LOCK_RUN));
      else
        send(ctx_write(stream, standard_context(stream)));
      send(make_header(OP_MEM_WR, stream, requester_for(stream), fresh_page(round ^ 1, 240, page[10:9])));
      send(request(fresh_page(round ^ 2, 242)));
      tick(350);
      egress_hold = 1'b0;
      drain();
    end

    // Mixed stress on four streams
    set_fabric(5, 120, 80);
    egress_ready_percent = 80;
    for (int i = 0; i < 300; i++) begin
      stream = random_below(4);
      case (random_below(10))
        0:       send(lock_set(stream, chance(70) ? LOCK_RUN : 2'(random_below(4))));
        1:       begin
          if (chance(50))
            send(lock_set(stream, LOCK_UNLOCKED));
          send(ctx_write(stream, standard_context(stream)));
        end
        2:       begin
          if (chance(50))
            send(lock_set(stream, LOCK_UNLOCKED));
          send(ctx_write(stream, context_value(1'b1, LOCK_RUN, tdf_ref_model::region_domain(stream),
                                               16'(stream << 8), 16'((stream << 8) | 127), 6'(random_word()))));
        end
        default: begin
          page = chance(80) ? warm_pages[random_below(16)] : fresh_page(random_below(4), random_below(256));
          send(traffic(page));
        end
      endcase
    end
    for (int i = 0; i < 4; i++) begin
      send(lock_set(i, LOCK_UNLOCKED));
      send(ctx_write(i, standard_context(i)));
    end
    drain();
    egress_ready_percent = 100;
  endtask

  // ==========================================================================
  // Run: invalidations
  // ==========================================================================
  task automatic run_invalidate();
    bit [39:0] page;
    bit [39:0] partner;
    bit [39:0] victim;
    bit [39:0] region [$];
    bit [39:0] same_set [$];
    int        known;
    int        expected_fills [4];
    longint    seen;

    setup_streams();
    set_fabric(10, 60, 100);

    // Misses to one line in consecutive cycles
    for (int i = 0; i < 4; i++) begin
      page = fresh_page(i, 2 * i + 8);
      send(request(page));
      send(request(page ^ 40'd4));
      drain();
      expect_fills(page, 1, "two pages of one line in consecutive cycles");
      page = fresh_page(i, 2 * i + 16);
      send(request(page));
      send(request(page));
      send(request(page));
      drain();
      expect_fills(page, 1, "one page three times in consecutive cycles");
    end

    // Page invalidated between its miss and its install
    set_fabric(120, 150, 100);
    for (int i = 0; i < 4; i++) begin
      page = fresh_page(i, 40 + i);
      send(request(page));
      tick(30);
      stage(page, entry_variant(page, i));
      send_invalidation(page, 0);
      send(request(page));
      drain();
      send(request(page));
      drain();
      expect_fills(page, 2, "page invalidated between miss and install");
    end

    // Invalidation of the partner page while the line is being fetched
    for (int i = 0; i < 4; i++) begin
      page = fresh_page(i, 50 + 2 * i);
      partner = page ^ 40'd4;
      send(request(page));
      tick(20);
      stage(partner, entry_variant(partner, i + 1));
      send_invalidation(partner, 0);
      send(request(partner));
      drain();
      expect_fills(page, 2, "younger miss to the invalidated partner page");
      send(request(page));
      drain();
      expect_fills(page, 3, "page whose fill was marked");
      send(request(page));
      send(request(partner));
      drain();
      expect_fills(page, 3, "both pages of the line installed");
    end

    // Fills into one set back to back
    set_fabric(40, 40, 100);
    for (int i = 0; i < 2; i++) begin
      same_set.delete();
      for (int way = 0; way < 4; way++) begin
        same_set.push_back(fresh_page(1 + i, 70 + 2 * i));
        send(request(same_set[way]));
      end
      drain();
      foreach (same_set[way])
        send(request(same_set[way]));
      drain();
      foreach (same_set[way])
        expect_fills(same_set[way], 1, "four fills into one set");
    end

    // Request to a line around the cycle of its install
    for (int offset = -8; offset <= 8; offset++) begin
      page = fresh_page((offset + 8) % 4, 90 + offset + 8);
      partner = (offset % 2 == 0) ? page : page ^ 40'd4;
      known = fills_of(page);
      send(request(page));
      wait_fill(page, known, seen);
      tick(40 - 5 + offset);
      send(request(partner));
      drain();
      send(request(page));
      send(request(partner));
      drain();
      if (fills_of(page) > known + 2)
        fail($sformatf("line fetched %0d times around its install", fills_of(page) - known));
      known = fills_of(page);
      send(request(page));
      send(request(partner));
      drain();
      expect_fills(page, known, "line after its install");
    end

    // Second page of a line whose response has returned
    set_fabric(10, 60, 100);
    for (int i = 0; i < 4; i++) begin
      page = fresh_page(i, 130 + 2 * i);
      send(request(page));
      drain();
      send(request(page ^ 40'd4));
      drain();
      expect_fills(page, 2, "second page of a returned line");
      send(request(page ^ 40'd4));
      send(request(page));
      drain();
      expect_fills(page, 2, "both pages installed");
    end

    // 2 MB invalidation of entries cached in every slice
    region.delete();
    page = fresh_page(0, 0);
    for (int i = 0; i < 16; i++) begin
      victim = {page[39:9], 9'(i * 29 + 3)};
      region.push_back(victim);
      model.define_entry(victim, good_entry(victim));
    end
    warm(region);
    foreach (region[i])
      stage(region[i], entry_variant(region[i], i));
    send_invalidation({page[39:9], 9'h1FF}, 1);
    foreach (region[i])
      send(request(region[i]));
    drain();
    foreach (region[i])
      send(request(region[i]));
    drain();

    // Invalidation of a cached page while its set takes an install
    invalidation_beside_install(2);

    // 1 GB and whole-table invalidations
    set_fabric(10, 60, 100);
    region.delete();
    page = fresh_page(3, 200);
    for (int i = 0; i < 8; i++) begin
      victim = {page[39:18], 18'(i * 4099 + 77)};
      region.push_back(victim);
      model.define_entry(victim, good_entry(victim));
    end
    warm(region);
    stage(region[0], entry_variant(region[0], 1));
    stage(region[5], entry_variant(region[5], 3));
    send_invalidation(region[3], 2);
    foreach (region[i])
      send(request(region[i]));
    drain();
    stage(region[2], entry_variant(region[2], 0));
    stage(region[7], entry_variant(region[7], 2));
    send(request(region[2]));
    send_invalidation(40'd0, 3);
    foreach (region[i])
      send(request(region[i]));
    drain();

    // The same page number cached in all four slices
    set_fabric(10, 60, 100);
    page = fresh_page(0, 230);
    for (int slice = 1; slice < 4; slice++)
      model.define_entry({page[39:2], 2'(slice)}, good_entry(page));
    for (int slice = 0; slice < 4; slice++) begin
      send(request({page[39:2], 2'(slice)}));
      expected_fills[slice] = 1;
    end
    drain();

    // 4 KB invalidations reach the owning slice only
    for (int round = 0; round < 4; round++) begin
      victim = {page[39:2], 2'(round)};
      stage(victim, entry_variant(victim, round));
      send_invalidation(victim, 0);
      for (int slice = 0; slice < 4; slice++)
        send(request({page[39:2], 2'(slice)}, traffic_opcode()));
      drain();
      expected_fills[round]++;
      for (int slice = 0; slice < 4; slice++)
        expect_fills({page[39:2], 2'(slice)}, expected_fills[slice], "page number invalidated in one slice");
    end

    // Invalidation beside an install in the other slices
    for (int slice = 0; slice < 4; slice++)
      if (slice != 2)
        invalidation_beside_install(slice);

    join_at_mark();

    // Walks with the tracker ring filled behind them
    for (int walk = 0; walk < 2; walk++) begin
      region.delete();
      for (int slice = 0; slice < 4; slice++)
        region.push_back(varied_page(slice, 240 + 2 * walk + slice % 2, slice));
      send_invalidation(region[walk], walk == 0 ? 2'd1 : 2'd3);
      for (int i = 0; i < 63; i++)
        send(make_header(OP_MEM_RD, 200, random_word(), {random_word(), random_word()}));
      foreach (region[i])
        send(request(region[i], traffic_opcode()));
      drain();
    end
  endtask

  // A request of the invalidated page follows the invalidation at once, and
  // the install of another page into the set is moved across both.
  task automatic invalidation_beside_install(int slice);
    bit [39:0] page;
    bit [39:0] victim;
    int        known;
    longint    seen;

    set_fabric(40, 40, 100);
    for (int offset = -6; offset <= 6; offset++) begin
      victim = fresh_page(slice, 160 + offset + 6);
      send(request(victim));
      drain();
      page = fresh_page(slice, 160 + offset + 6);
      known = fills_of(page);
      send(request(page));
      wait_fill(page, known, seen);
      tick(40 - 4 + offset);
      stage(victim, entry_variant(victim, offset + 6));
      send_invalidation(victim, 0);
      send(request(victim));
      send(request(page));
      drain();
      if (fills_of(page) > known + 2)
        fail($sformatf("line fetched %0d times beside an invalidation of its set", fills_of(page) - known));
      known = fills_of(page);
      send(request(victim));
      send(request(page));
      drain();
      expect_fills(page, known, "install beside an invalidation of its set");
    end
  endtask

  // --------------------------------------------------------------------------
  // Case join_at_mark: miss around the mark of a 4 KB invalidation
  // --------------------------------------------------------------------------
  // A miss to page P is followed 1 to 8 cycles later by a 4 KB PAGE_INV of P
  // that changes P's entry, and by a request to P. The joining round first
  // holds a fill of the line for a miss to the other page, which the miss to
  // P joins, taking the old entry, unless the fill is already marked. The
  // allocating round at the same spacing meets the mark in the same cycle,
  // so its line is fetched twice exactly when the joining miss joined.
  task automatic join_at_mark();
    int fetched;
    int round;
    bit joined [1:8];

    set_fabric(10, 60, 100);
    round = 0;
    for (int slice = 0; slice < 4; slice++) begin
      for (int spacing = 1; spacing <= 8; spacing++) begin
        mark_round(slice, 1'b1, spacing, round, fetched);
        joined[spacing] = watched_reason == 0;
        if (fetched != 2)
          fail($sformatf("join_at_mark: line of slice %0d fetched %0d times with the invalidation %0d cycles behind the joining miss, expected 2",
                         slice, fetched, spacing));
      end

      for (int spacing = 1; spacing <= 8; spacing++) begin
        mark_round(slice, 1'b0, spacing, round, fetched);
        if (fetched != (joined[spacing] ? 2 : 1))
          fail($sformatf("join_at_mark: line of slice %0d fetched %0d times with the invalidation %0d cycles behind the allocating miss, expected %0d because the joining miss took the %0s entry",
                         slice, fetched, spacing, joined[spacing] ? 2 : 1, joined[spacing] ? "old" : "new"));
      end
    end
  endtask

  task automatic mark_round(int slice, bit joining, int spacing, inout int round, output int fetched);
    bit [39:0] page;
    int        known;
    int        last;
    longint    seen;

    page = fresh_page(slice, 2 * (round % 100) + 17);
    known = fills_of(page);
    round++;

    // Fills held until the invalidation has passed
    hold_fills = 1'b1;
    if (joining) begin
      send(request(page ^ 40'd4, traffic_opcode()));
      wait_fill(page, known, seen);
    end
    stage(page, entry_variant(page, spacing % 4));
    send(request(page, traffic_opcode()));
    send_invalidation(page, 0, spacing - 1);
    send(request(page, traffic_opcode()));
    wait_sent();
    last = model.pending.size() - 1;
    if (last < 2 || model.pending[last - 1].taken_edge - model.pending[last - 2].taken_edge != spacing)
      fail($sformatf("bench: join_at_mark invalidation not taken %0d cycles behind the miss", spacing));

    // Reason of the miss to P, read by the caller
    watched_position = model.pending[last - 2].position;
    watched_reason = -1;

    // The oldest fill is answered first, so a stale install would land first.
    tick(30);
    hold_fills = 1'b0;
    release_fills(1, 20);
    drain();
    fetched = fills_of(page) - known;

    // New entry cached, old fill of the other page never installed
    send(request(page, traffic_opcode()));
    drain();
    expect_fills(page, known + fetched, "join_at_mark: request to the invalidated page after its new fill");
    send(request(page ^ 40'd4, traffic_opcode()));
    drain();
    expect_fills(page, known + fetched + 1, "join_at_mark: other page of the invalidated line");
    send(request(page, traffic_opcode()));
    send(request(page ^ 40'd4, traffic_opcode()));
    drain();
    expect_fills(page, known + fetched + 1, "join_at_mark: both pages after the invalidation");
  endtask

  // ==========================================================================
  // Run: injected and reported errors
  // ==========================================================================
  task automatic run_errors();
    bit [39:0] page;
    bit [39:0] pool [$];
    bit [39:0] same_set [$];
    bit [3:0]  reserved [6] = '{4'd6, 4'd7, 4'd12, 4'd13, 4'd14, 4'd15};
    int        stream;

    setup_streams();
    set_fabric(10, 60, 100);

    // Reserved opcodes and injection kind 0
    foreach (reserved[i])
      send(make_header(reserved[i], random_below(16), random_word(), fresh_page(i % 4, i)));
    send(err_inject(0, fresh_page(0, 7)));
    drain();

    // Tag parity, double-bit and single-bit entry errors in each slice
    for (int slice = 0; slice < 4; slice++) begin
      for (int kind = 1; kind <= 3; kind++) begin
        page = fresh_page(slice, 20 + kind * 8 + slice);
        if (kind == 2 && slice == 1)
          model.define_entry(page, entry_variant(page, 3));
        send(err_inject(kind, page));
        drain();
        send(request(page));
        drain();
        expect_fills(page, 1, "install carrying an injected error");
        send(request(page, traffic_opcode()));
        drain();
        expect_fills(page, kind == 3 ? 1 : 2, "lookup of the way with the injected error");
        send(request(page, traffic_opcode()));
        send(request(page, traffic_opcode()));
        drain();
        expect_fills(page, kind == 3 ? 1 : 2, "lookup after the repair");
      end
    end

    // Injected error in the last free way of a full set
    for (int kind = 1; kind <= 2; kind++) begin
      same_set.delete();
      for (int way = 0; way < 4; way++)
        same_set.push_back(fresh_page(kind + 1, 110 + kind * 2));
      for (int way = 0; way < 3; way++)
        send(request(same_set[way]));
      drain();
      send(err_inject(kind, same_set[3]));
      drain();
      send(request(same_set[3]));
      drain();
      send(request(same_set[3]));
      drain();
      foreach (same_set[way])
        send(request(same_set[way], traffic_opcode()));
      drain();
      foreach (same_set[way])
        expect_fills(same_set[way], way == 3 ? 2 : 1, "full set after the repair of an injected error");
    end

    // Injected error in a way whose page is then invalidated
    for (int kind = 1; kind <= 2; kind++) begin
      page = fresh_page(3, 120 + kind * 2);
      send(err_inject(kind, page));
      drain();
      send(request(page));
      drain();
      stage(page, entry_variant(page, kind + 1));
      send_invalidation(page, 0);
      send(request(page));
      send(request(page));
      drain();
      send(request(page));
      drain();
      expect_fills(page, 2, "invalidated way with an injected error");
    end

    // Fill errors, with joined waiters, then a clean fill of the line
    for (int i = 0; i < 4; i++) begin
      page = fresh_page(i, 60 + 2 * i);
      model.set_line_error(page[39:3], 1'b1);
      send(request(page));
      send(request(page ^ 40'd4));
      send(request(page));
      drain();
      model.set_line_error(page[39:3], 1'b0);
      send(request(page));
      drain();
      send(request(page));
      drain();
      expect_fills(page, 2, "line after a fill error");
    end

    // Context double-bit error until the next write
    page = fresh_page(2, 90);
    send(request(page));
    drain();
    stream = stream_for(page, 1'b1);
    send(lock_set(stream, LOCK_UNLOCKED));
    drain();
    send(err_inject(4, page));
    drain();
    send(ctx_write(stream, standard_context(stream)));
    drain();
    send(request(page));
    send(lock_set(stream, LOCK_RUN));
    send(request(page, OP_MEM_WR));
    drain();
    send(ctx_write(stream, standard_context(stream)));
    drain();
    send(request(page));
    drain();

    // Context single-bit error
    send(lock_set(stream, LOCK_UNLOCKED));
    drain();
    send(err_inject(5, page));
    drain();
    send(ctx_write(stream, standard_context(stream)));
    drain();
    send(request(page));
    send(lock_set(stream, LOCK_RUN));
    send(request(page));
    drain();

    // Parked header errors
    for (int i = 0; i < 3; i++) begin
      send(err_inject(6, page));
      drain();
      send(request(page));
      drain();
      send(request(page));
      send(err_inject(7, page));
      drain();
      send(request(page));
      drain();
    end

    // Single-bit entry error in each way, then installs into the other ways
    for (int slice = 0; slice < 4; slice++)
      for (int way = 0; way < 4; way++) begin
        same_set.delete();
        for (int i = 0; i < 4; i++)
          same_set.push_back(varied_page(slice, 170 + 4 * slice + way, i + way));
        for (int i = 0; i < way; i++)
          send(request(same_set[i]));
        drain();
        send(err_inject(3, same_set[way]));
        drain();
        send(request(same_set[way]));
        drain();
        send(request(same_set[way], traffic_opcode()));
        for (int i = way + 1; i < 4; i++)
          send(request(same_set[i]));
        drain();
        foreach (same_set[i])
          send(request(same_set[i], traffic_opcode()));
        drain();
        foreach (same_set[i])
          expect_fills(same_set[i], 1, "set holding a corrected single-bit entry error");
      end

    // Traffic over lines that sometimes fail
    model.error_lines_on = 1'b1;
    model.error_line_modulus = 5;
    set_fabric(5, 120, 70);
    for (int i = 0; i < 16; i++)
      pool.push_back({1'b0, 29'(random_word()), 8'(random_below(256)), 2'(i % 4)});
    for (int i = 0; i < 300; i++) begin
      if (chance(6))
        send(err_inject(3'(random_range(1, 3)), pool[random_below(16)]));
      send(traffic(chance(70) ? pool[random_below(16)] :
                   {1'b0, 29'(random_word()), 8'(random_below(256)), 2'(random_below(4))}));
    end
    drain();
    model.error_lines_on = 1'b0;
  endtask

  // ==========================================================================
  // Run: egress back-pressure and a full tracker
  // ==========================================================================
  function automatic bit [159:0] complete_at_allocation(int pick);
    case (pick % 5)
      0:       return make_header(OP_MEM_RD, 200, random_word(), {random_word(), random_word()});
      1:       return ctx_write(30 + pick % 7, standard_context(pick % 16));
      2:       return make_header(4'(random_range(12, 15)), random_word(), random_word(), {random_word(), random_word()});
      3:       return lock_set(40, 2'(random_word()));
      default: return err_inject(7, {random_word(), random_word()});
    endcase
  endfunction

  task automatic run_backpressure();
    bit [39:0] pool [$];
    longint    accepted;

    setup_streams();
    set_fabric(5, 60, 100);
    for (int i = 0; i < 32; i++)
      pool.push_back(pool_page(i % 4, i * 7 + 5));
    warm(pool);

    // Full ring under a stalled egress
    egress_hold = 1'b1;
    accepted = ingress_count;
    for (int i = 0; i < 120; i++)
      send(request(pool[random_below(32)], traffic_opcode()));
    tick(400);
    accepted = ingress_count - accepted;
    $display("FIGURE transfers_held_by_stalled_egress %0d", accepted);
    if (accepted < 64)
      fail($sformatf("only %0d transfers taken while egress stalled", accepted));
    egress_hold = 1'b0;
    drain();

    // Rejects and acknowledgements into an empty tracker
    for (int i = 0; i < 20; i++) begin
      send(complete_at_allocation(i));
      drain(4);
    end
    for (int i = 0; i < 80; i++)
      send(complete_at_allocation(random_below(5)));
    drain();

    // Into a full ring
    for (int round = 0; round < 3; round++) begin
      egress_hold = 1'b1;
      for (int i = 0; i < 70; i++)
        send(request(pool[random_below(32)]));
      tick(150);
      for (int i = 0; i < 100; i++)
        send(chance(50) ? complete_at_allocation(random_below(5)) : request(pool[random_below(32)]));
      tick(50);
      egress_ready_percent = 15 + 30 * round;
      egress_hold = 1'b0;
      drain();
      egress_ready_percent = 100;
    end

    // Long back-pressure with misses
    egress_ready_percent = 10;
    set_fabric(20, 150, 60);
    for (int i = 0; i < 200; i++)
      send(chance(70) ? traffic(pool[random_below(32)]) : request(fresh_page(random_below(4), random_below(256))));
    drain();
    egress_ready_percent = 100;
  endtask

  // ==========================================================================
  // Run: resets
  // ==========================================================================
  task automatic restore_stream(int stream);
    send(ctx_write(stream, standard_context(stream)));
  endtask

  task automatic run_reset();
    bit [39:0] pool [$];
    bit [39:0] page;
    longint    taken;

    setup_streams();
    set_fabric(5, 60, 100);
    for (int i = 0; i < 16; i++)
      pool.push_back(pool_page(i % 4, i * 9 + 2));
    warm(pool);

    // Reset in mid-traffic, first transfers offered during initialization
    for (int i = 0; i < 150; i++)
      send(chance(70) ? traffic(pool[random_below(16)]) : request(fresh_page(random_below(4), random_below(256))));
    tick(60);
    apply_reset(4);
    page = pool[1];
    restore_stream(page[10:9]);
    send(make_header(OP_MEM_RD, page[10:9], requester_for(page[10:9]), page));
    wait_ready();
    drain();

    // Reset with fills outstanding, answered late
    set_fabric(170, 199, 100);
    setup_streams();
    for (int i = 0; i < 40; i++) begin
      page = fresh_page(i % 4, 200 + i);
      model.define_entry(page, entry_variant(page, 1));
      send(request(page));
    end
    tick(50);
    apply_reset(4);
    send(make_header(OP_MEM_RD, 3, requester_for(3), pool[3]));
    wait_ready();
    drain();
    set_fabric(5, 60, 100);
    setup_streams();
    for (int i = 0; i < 40; i++)
      send(request(fresh_page(i % 4, 200 + i)));
    drain();

    // Reset at each cycle of a transfer, for a hit and for a miss
    for (int offset = 0; offset < 16; offset++) begin
      page = pool[offset % 16];
      restore_stream(page[10:9]);
      send(make_header(OP_MEM_RD, page[10:9], requester_for(page[10:9]), page));
      drain();
      taken = ingress_count;
      if (offset % 4 == 3)
        page = fresh_page(offset % 4, 60 + offset);
      send(make_header(OP_MEM_WR, page[10:9], requester_for(page[10:9]), page));
      while (ingress_count == taken)
        tick();
      tick(offset);
      apply_reset(4 + offset % 3);
      wait_ready();
      drain();
    end

    // Reset with the tracker ring full behind a stalled egress
    setup_streams();
    egress_hold = 1'b1;
    for (int i = 0; i < 90; i++)
      send(chance(80) ? traffic(pool[random_below(16)]) : request(fresh_page(random_below(4), random_below(256))));
    tick(200);
    apply_reset(4);
    egress_hold = 1'b0;
    wait_ready();

    // Reset again during initialization
    apply_reset(4);
    tick(100);
    apply_reset(5);
    wait_ready();
    setup_streams();
    for (int i = 0; i < 16; i++)
      send(traffic(pool[i]));
    drain();
  endtask

  // ==========================================================================
  // Run: random mixed traffic
  // ==========================================================================
  function automatic bit [56:0] random_context(int stream);
    bit [56:0] word;
    word = standard_context(stream);
    if (chance(15))
      word[56:51] = 6'(random_word());
    if (chance(10))
      word[50:35] = 16'((stream << 8) | random_below(256));
    if (chance(5))
      word[18:3] = 16'(random_word());
    if (chance(5))
      word[0] = 1'b0;
    if (chance(10))
      word[2:1] = 2'(random_word());
    return word;
  endfunction

  task automatic run_random();
    bit [39:0] hot [$];
    bit [39:0] page;
    int        sets [12];
    int        pick;
    int        stream;

    setup_streams();
    model.error_lines_on = 1'b1;
    model.error_line_modulus = 53;
    fabric_noise = 1'b1;
    ingress_noise = 1'b1;
    for (int i = 0; i < 12; i++)
      sets[i] = random_below(256);
    for (int i = 0; i < 96; i++) begin
      page = {1'b0, 29'(random_word()), 8'(sets[random_below(12)]), 2'(random_below(4))};
      hot.push_back(page);
      if (chance(30))
        hot.push_back(page ^ 40'd4);
    end

    for (int phase = 0; phase < 5; phase++) begin
      egress_ready_percent = chance(30) ? 100 : random_range(30, 100);
      set_fabric(random_range(1, 40), random_range(40, 199), chance(30) ? 100 : random_range(30, 100));
      for (int i = 0; i < 200; i++) begin
        pick = random_below(100);
        if (pick < 68)
          send(traffic(hot[random_below(hot.size())]), chance(10) ? random_range(1, 3) : 0);
        else if (pick < 78)
          send(traffic({1'b1, 29'(random_word()), 8'(random_word()), 2'(random_word())}));
        else if (pick < 80)
          send(make_header(4'(chance(50) ? random_range(6, 7) : random_range(12, 15)),
                           random_word(), random_word(), hot[random_below(hot.size())]));
        else if (pick < 82)
          send(make_header(traffic_opcode(), random_range(16, 255), random_word(), hot[random_below(hot.size())]));
        else if (pick < 87) begin
          stream = random_below(16);
          if (chance(50))
            send(lock_set(stream, LOCK_UNLOCKED));
          send(ctx_write(stream, chance(60) ? standard_context(stream) : random_context(stream)));
        end else if (pick < 89) begin
          stream = random_below(16);
          send(lock_set(stream, chance(60) ? LOCK_RUN : 2'(random_word())));
        end else if (pick < 94) begin
          page = hot[random_below(hot.size())];
          if (chance(50))
            stage(page, chance(50) ? entry_variant(page, random_below(5)) : model.generated_entry(page));
          pick = random_below(100);
          send_invalidation(page, pick < 75 ? 2'd0 : pick < 96 ? 2'd1 : pick < 99 ? 2'd2 : 2'd3);
        end else if (pick < 96) begin
          pick = random_below(6);
          send(err_inject(pick == 0 ? 3'd0 : pick <= 3 ? 3'(pick) : pick == 4 ? 3'd5 : 3'd7,
                          hot[random_below(hot.size())]));
        end else begin
          send(traffic(hot[random_below(hot.size())]), random_range(2, 12));
        end
      end
      while (offer_queue.size() > 100)
        tick();
      if (seed % 4 == 0 && phase == 2) begin
        tick(random_range(5, 80));
        apply_reset(random_range(4, 7));
        wait_ready();
        setup_streams();
      end
    end
    drain();
    model.error_lines_on = 1'b0;
  endtask

  // ==========================================================================
  // Context writes to locked streams
  // ==========================================================================
  bit [39:0] stream_page [16];

  function automatic int queued_position();
    return model.next_position + int'(offer_active) + offer_queue.size();
  endfunction

  // The transfer must leave with the given reason
  task automatic send_expect(bit [159:0] header, int reason, string label, int gap = 0);
    int position;
    position = queued_position();
    expected_reason[position] = reason;
    expected_label[position] = label;
    send(header, gap);
  endtask

  task automatic expect_all_left();
    foreach (expected_reason[position])
      fail($sformatf("%s: transfer %0d never left", expected_label[position], position));
    expected_reason.delete();
    expected_label.delete();
  endtask

  // A hit page for every stream, whose entry passes for the domain of stream % 4
  task automatic setup_locked();
    bit [39:0] pages [$];
    setup_streams();
    set_fabric(10, 60, 100);
    for (int stream = 0; stream < 16; stream++) begin
      stream_page[stream] = fresh_page(stream % 4, 200 + stream, stream % 4);
      pages.push_back(stream_page[stream]);
    end
    warm(pages);
  endtask

  function automatic bit [159:0] read_as(int stream, bit [15:0] requester);
    return make_header(OP_MEM_RD, stream, requester, stream_page[stream % 16]);
  endfunction

  function automatic bit [159:0] read_of(int stream);
    return read_as(stream, requester_for(stream));
  endfunction

  function automatic bit [159:0] miss_of(int stream, int set);
    return make_header(OP_MEM_RD, stream, requester_for(stream),
                       fresh_page(random_below(4), set, stream % 4));
  endfunction

  // Standard context with a changed field. A read of the stream's page gets
  // the returned reason wherever the word takes effect.
  function automatic bit [56:0] spoiled_context(int stream, int variant, output int reason);
    bit [56:0] word;
    word = standard_context(stream);
    case (variant % 6)
      0: begin
        word[2:1] = LOCK_UNLOCKED;
        reason = REASON_NOT_RUN;
      end
      1: begin
        word[2:1] = LOCK_LOCKED;
        reason = REASON_NOT_RUN;
      end
      2: begin
        word[0] = 1'b0;
        reason = REASON_INVALID;
      end
      3: begin
        word[51] = 1'b0;
        reason = REASON_TYPE;
      end
      4: begin
        word[50:19] = 32'hFFFF_FFFF;
        reason = REASON_REQUESTER;
      end
      default: begin
        word[18:3] = word[18:3] ^ 16'h0100;
        reason = REASON_DOMAIN;
      end
    endcase
    return word;
  endfunction

  function automatic bit [56:0] spoiled(int stream, int variant);
    int reason;
    return spoiled_context(stream, variant, reason);
  endfunction

  // Requester range cut down to the first 16 IDs of the stream
  function automatic bit [56:0] narrow_context(int stream);
    bit [56:0] word;
    word = standard_context(stream);
    word[50:35] = 16'((stream << 8) | 15);
    return word;
  endfunction

  function automatic bit [56:0] with_state(bit [56:0] word, bit valid, bit [1:0] state);
    word[0] = valid;
    word[2:1] = state;
    return word;
  endfunction

  function automatic bit [15:0] inside_narrow(int stream);
    return 16'((stream << 8) | random_below(16));
  endfunction

  function automatic bit [15:0] outside_narrow(int stream);
    return 16'((stream << 8) | random_range(16, 255));
  endfunction

  task automatic release_held(int first, int spacing);
    hold_fills = 1'b0;
    release_fills(first, spacing);
  endtask

  // --------------------------------------------------------------------------
  // Case locked_forward: requests right behind a refused CTX_WRITE
  // --------------------------------------------------------------------------
  task automatic run_locked_forward();
    int stream;
    int other;
    int first;

    setup_locked();

    // Requests of the stream in the cycles after the refused write
    for (int variant = 0; variant < 6; variant++)
      for (int spacing = 0; spacing < 3; spacing++) begin
        stream = (variant * 3 + spacing) % 16;
        other = (stream + 7) % 16;
        first = queued_position();
        send_expect(ctx_write(stream, spoiled(stream, variant)), REASON_LOCKED, "refused CTX_WRITE");
        send_expect(read_of(stream), 0, "request behind a refused CTX_WRITE", spacing);
        send_expect(read_of(stream), 0, "second request behind a refused CTX_WRITE");
        send_expect(read_of(other), 0, "request of another stream behind a refused CTX_WRITE");
        send_expect(read_of(stream), 0, "third request behind a refused CTX_WRITE");
        drain(5);
        if (spacing == 0 && taken_at[first + 1] != taken_at[first] + 1)
          fail($sformatf("bench: request taken %0d cycles after the refused CTX_WRITE, not in the next cycle",
                         taken_at[first + 1] - taken_at[first]));
      end

    // The refused write waits in stage 4 for an older miss of its stream,
    // while younger requests of the stream wait behind it.
    for (int variant = 0; variant < 6; variant++) begin
      stream = (variant * 5 + 1) % 16;
      hold_fills = 1'b1;
      send_expect(miss_of(stream, 20 + 2 * variant), 0, "older miss");
      send_expect(ctx_write(stream, spoiled(stream, variant)), REASON_LOCKED, "refused CTX_WRITE behind a miss");
      send_expect(read_of(stream), 0, "request behind a waiting refused CTX_WRITE");
      send_expect(read_of(stream), 0, "second request behind a waiting refused CTX_WRITE");
      send_expect(read_of((stream + 1) % 16), 0, "other stream behind a waiting refused CTX_WRITE");
      send_expect(read_of(stream), 0, "third request behind a waiting refused CTX_WRITE");
      tick(60);
      release_held(1, 1);
      drain(5);
    end

    // Locked stream, refused running word
    for (int spacing = 0; spacing < 3; spacing++) begin
      stream = 9 + spacing;
      send_expect(lock_set(stream, LOCK_LOCKED), 0, "LOCK_SET to CONFIG_LOCKED");
      drain(5);
      send_expect(ctx_write(stream, standard_context(stream)), REASON_LOCKED, "refused CTX_WRITE to a locked stream");
      send_expect(read_of(stream), REASON_NOT_RUN, "request behind a refused running word", spacing);
      send_expect(read_of(stream), REASON_NOT_RUN, "second request behind a refused running word");
      send_expect(lock_set(stream, LOCK_RUN), 0, "LOCK_SET to RUN");
      send_expect(read_of(stream), 0, "request after LOCK_SET to RUN");
      drain(5);
    end

    // Refused writes back to back are each decided on the old word
    for (int variant = 0; variant < 6; variant++) begin
      stream = (variant + 2) % 16;
      send_expect(ctx_write(stream, spoiled(stream, 0)), REASON_LOCKED, "refused write of an unlocked word");
      send_expect(ctx_write(stream, spoiled(stream, variant)), REASON_LOCKED, "second refused write back to back");
      send_expect(ctx_write(stream, standard_context(stream)), REASON_LOCKED, "third refused write back to back");
      send_expect(read_of(stream), 0, "request behind three refused writes");
      drain(5);
    end

    // A LOCK_SET behind a refused write keeps the old fields
    for (int spacing = 0; spacing < 3; spacing++) begin
      stream = 12 + spacing;
      send_expect(ctx_write(stream, with_state(narrow_context(stream), 1'b1, LOCK_LOCKED)), REASON_LOCKED,
                  "refused write of a narrow locked word");
      send_expect(lock_set(stream, LOCK_RUN), 0, "LOCK_SET behind a refused write", spacing);
      send_expect(read_as(stream, outside_narrow(stream)), 0, "request outside the refused range");
      send_expect(lock_set(stream, LOCK_UNLOCKED), 0, "unlock");
      send_expect(ctx_write(stream, narrow_context(stream)), 0, "CTX_WRITE after unlock");
      send_expect(read_as(stream, outside_narrow(stream)), REASON_REQUESTER, "request outside the new range");
      send_expect(read_as(stream, inside_narrow(stream)), 0, "request inside the new range");
      send_expect(lock_set(stream, LOCK_UNLOCKED), 0, "unlock");
      send_expect(ctx_write(stream, standard_context(stream)), 0, "CTX_WRITE back to the standard word");
      drain(5);
    end

    drain();
    expect_all_left();
  endtask

  // --------------------------------------------------------------------------
  // Case locked_inject: context injections across refused writes
  // --------------------------------------------------------------------------
  task automatic run_locked_inject();
    setup_locked();

    // Kind 4 kept through refused writes, then taken by a LOCK_SET
    send_expect(err_inject(4, stream_page[0]), 0, "ERR_INJECT kind 4");
    drain();
    send_expect(ctx_write(0, spoiled(0, 0)), REASON_LOCKED, "refused write with kind 4 armed");
    send_expect(read_of(0), 0, "request right behind the refused write");
    send_expect(ctx_write(0, spoiled(0, 1)), REASON_LOCKED, "second refused write with kind 4 armed");
    send_expect(ctx_write(0, standard_context(0)), REASON_LOCKED, "third refused write with kind 4 armed");
    send_expect(read_of(0), 0, "request behind the refused writes");
    drain();
    send_expect(lock_set(0, LOCK_RUN), 0, "LOCK_SET that takes the armed kind 4");
    send_expect(read_of(0), REASON_CONTEXT, "request after the double-bit error");
    send_expect(lock_set(0, LOCK_RUN), REASON_CONTEXT, "LOCK_SET on the double-bit error");
    send_expect(read_of(0), REASON_CONTEXT, "second request after the double-bit error");
    send_expect(ctx_write(0, standard_context(0)), 0, "CTX_WRITE that repairs the context");
    send_expect(read_of(0), 0, "request after the repair");
    send_expect(ctx_write(0, standard_context(0)), REASON_LOCKED, "CTX_WRITE after the repair");
    drain();

    // Kind 4 kept through a refused write, then taken by a CTX_WRITE of an
    // invalid stream
    send_expect(err_inject(4, stream_page[1]), 0, "ERR_INJECT kind 4");
    drain();
    send_expect(ctx_write(1, spoiled(1, 5)), REASON_LOCKED, "refused write with kind 4 armed");
    send_expect(read_of(1), 0, "request right behind the refused write");
    send_expect(ctx_write(40, standard_context(40)), 0, "CTX_WRITE of an invalid stream that takes kind 4");
    send_expect(read_of(40), REASON_CONTEXT, "request of the stream with the double-bit error");
    send_expect(read_of(1), 0, "request of the stream whose write was refused");
    send_expect(ctx_write(40, standard_context(40)), 0, "CTX_WRITE that repairs the context");
    send_expect(read_of(40), 0, "request after the repair");
    send_expect(ctx_write(40, spoiled(40, 0)), REASON_LOCKED, "CTX_WRITE after the repair");
    drain();

    // Kind 4 armed while the refused write waits for an older miss
    send_expect(err_inject(4, stream_page[2]), 0, "ERR_INJECT kind 4");
    drain();
    hold_fills = 1'b1;
    send_expect(miss_of(2, 30), 0, "older miss");
    send_expect(ctx_write(2, spoiled(2, 2)), REASON_LOCKED, "refused write behind a miss with kind 4 armed");
    send_expect(read_of(2), 0, "request behind the waiting refused write");
    send_expect(read_of(2), 0, "second request behind the waiting refused write");
    tick(60);
    release_held(1, 1);
    drain();
    send_expect(lock_set(2, LOCK_LOCKED), 0, "LOCK_SET that takes the armed kind 4");
    send_expect(read_of(2), REASON_CONTEXT, "request after the double-bit error");
    send_expect(ctx_write(2, standard_context(2)), 0, "CTX_WRITE that repairs the context");
    send_expect(read_of(2), 0, "request after the repair");
    drain();

    // Kind 5 through a refused write shows nothing at the ports
    send_expect(err_inject(5, stream_page[3]), 0, "ERR_INJECT kind 5");
    drain();
    send_expect(ctx_write(3, spoiled(3, 3)), REASON_LOCKED, "refused write with kind 5 armed");
    send_expect(read_of(3), 0, "request right behind the refused write");
    drain();
    send_expect(lock_set(3, LOCK_RUN), 0, "LOCK_SET that takes the armed kind 5");
    send_expect(read_of(3), 0, "request after the single-bit error");
    send_expect(ctx_write(3, spoiled(3, 0)), REASON_LOCKED, "CTX_WRITE to the corrected running word");
    send_expect(lock_set(3, LOCK_LOCKED), 0, "LOCK_SET over the corrected word");
    send_expect(read_of(3), REASON_NOT_RUN, "request of the locked stream");
    send_expect(lock_set(3, LOCK_RUN), 0, "LOCK_SET back to RUN");
    send_expect(read_of(3), 0, "request of the running stream");
    drain();

    // Kind 5 replaces an unused kind 4 and is taken by the next write
    send_expect(err_inject(4, stream_page[6]), 0, "ERR_INJECT kind 4");
    drain();
    send_expect(err_inject(5, stream_page[6]), 0, "ERR_INJECT kind 5");
    drain();
    send_expect(ctx_write(6, spoiled(6, 4)), REASON_LOCKED, "refused write with kind 5 armed");
    send_expect(ctx_write(41, standard_context(41)), 0, "CTX_WRITE that takes kind 5");
    send_expect(read_of(41), 0, "request after the single-bit error");
    send_expect(lock_set(6, LOCK_RUN), 0, "LOCK_SET after the injection was used");
    send_expect(read_of(6), 0, "request after a clean LOCK_SET");
    drain();

    // Kind 4 replaces a kind 5 left armed by a refused write
    send_expect(err_inject(5, stream_page[7]), 0, "ERR_INJECT kind 5");
    drain();
    send_expect(ctx_write(7, spoiled(7, 1)), REASON_LOCKED, "refused write with kind 5 armed");
    drain();
    send_expect(err_inject(4, stream_page[7]), 0, "ERR_INJECT kind 4");
    drain();
    send_expect(lock_set(7, LOCK_RUN), 0, "LOCK_SET that takes kind 4");
    send_expect(read_of(7), REASON_CONTEXT, "request after the double-bit error");
    send_expect(ctx_write(7, standard_context(7)), 0, "CTX_WRITE that repairs the context");
    send_expect(read_of(7), 0, "request after the repair");
    drain();

    // A parked header error on a refused write gives reason 12
    send_expect(err_inject(6, stream_page[8]), 0, "ERR_INJECT kind 6");
    drain();
    send_expect(ctx_write(8, spoiled(8, 0)), REASON_TRACKER, "refused write with a parked header error");
    send_expect(read_of(8), 0, "request behind it");
    send_expect(ctx_write(8, spoiled(8, 0)), REASON_LOCKED, "refused write after the header error");
    drain();
    expect_all_left();
  endtask

  // --------------------------------------------------------------------------
  // Case locked_repair: CTX_WRITE over a locked word with a double-bit error
  // --------------------------------------------------------------------------
  task automatic run_locked_repair();
    bit [1:0] state;
    int       stream;

    setup_locked();

    // Error stored by a CTX_WRITE or a LOCK_SET, repaired after it has been
    // written or right behind it
    for (int round = 0; round < 8; round++) begin
      stream = round + 1;
      state = round % 2 == 0 ? LOCK_RUN : LOCK_LOCKED;
      if (round < 4) begin
        send_expect(lock_set(stream, LOCK_UNLOCKED), 0, "unlock");
        drain();
      end
      send_expect(err_inject(4, stream_page[stream]), 0, "ERR_INJECT kind 4");
      drain();
      if (round < 4) begin
        send_expect(ctx_write(stream, with_state(standard_context(stream), 1'b1, state)), 0,
                    "CTX_WRITE that stores a double-bit error");
      end else begin
        send_expect(lock_set(stream, state), 0, "LOCK_SET that stores a double-bit error");
      end
      if (round % 4 < 2) begin
        drain();
        send_expect(read_of(stream), REASON_CONTEXT, "request of the broken context");
        send_expect(lock_set(stream, LOCK_UNLOCKED), REASON_CONTEXT, "LOCK_SET on the broken context");
        send_expect(read_of(stream), REASON_CONTEXT, "second request of the broken context");
      end
      send_expect(ctx_write(stream, narrow_context(stream)), 0,
                  $sformatf("CTX_WRITE over a broken word in lock state %0d", state));
      send_expect(read_as(stream, inside_narrow(stream)), 0, "request inside the repaired range");
      send_expect(read_as(stream, outside_narrow(stream)), REASON_REQUESTER, "request outside the repaired range");
      send_expect(ctx_write(stream, standard_context(stream)), REASON_LOCKED, "CTX_WRITE after the repair");
      send_expect(read_as(stream, outside_narrow(stream)), REASON_REQUESTER, "request behind the refused write");
      drain();
    end
    expect_all_left();
  endtask

  // --------------------------------------------------------------------------
  // Case unlock_write: LOCK_SET to CONFIG_UNLOCKED, then CTX_WRITE
  // --------------------------------------------------------------------------
  task automatic run_unlock_write();
    int stream;
    int reason;

    setup_locked();

    // Unlock, then the write at spacings of 0 to 3 cycles
    for (int variant = 0; variant < 6; variant++)
      for (int spacing = 0; spacing < 4; spacing++) begin
        stream = (variant * 4 + spacing) % 16;
        send_expect(lock_set(stream, LOCK_UNLOCKED), 0, "LOCK_SET to CONFIG_UNLOCKED");
        send_expect(ctx_write(stream, spoiled_context(stream, variant, reason)), 0,
                    "CTX_WRITE behind the unlock", spacing);
        send_expect(read_of(stream), reason, "request of the rewritten context");
        send_expect(ctx_write(stream, standard_context(stream)),
                    variant == 0 || variant == 2 ? 0 : REASON_LOCKED, "second CTX_WRITE");
        send_expect(lock_set(stream, LOCK_UNLOCKED), 0, "unlock");
        send_expect(ctx_write(stream, standard_context(stream)), 0, "CTX_WRITE back to the standard word");
        send_expect(read_of(stream), 0, "request of the standard context");
        drain(5);
      end

    // LOCK_SET to each other state, then a CTX_WRITE
    for (int state = 1; state < 4; state++)
      for (int spacing = 0; spacing < 2; spacing++) begin
        stream = 4 * state + spacing;
        send_expect(lock_set(stream, 2'(state)), 0, "LOCK_SET");
        send_expect(ctx_write(stream, narrow_context(stream)), state == 3 ? 0 : REASON_LOCKED,
                    $sformatf("CTX_WRITE behind LOCK_SET to state %0d", state), spacing);
        send_expect(read_as(stream, outside_narrow(stream)),
                    state == 3 ? REASON_REQUESTER : state == 1 ? REASON_NOT_RUN : 0, "request after the CTX_WRITE");
        send_expect(lock_set(stream, LOCK_UNLOCKED), 0, "unlock");
        send_expect(ctx_write(stream, standard_context(stream)), 0, "CTX_WRITE back to the standard word");
        drain(5);
      end

    // Unlock and rewrite behind older misses of the stream
    for (int round = 0; round < 4; round++) begin
      stream = round * 3 + 1;
      hold_fills = 1'b1;
      for (int i = 0; i <= round % 2; i++)
        send_expect(miss_of(stream, 40 + 2 * i + 4 * round), 0, "older miss");
      send_expect(lock_set(stream, LOCK_UNLOCKED), 0, "unlock behind a miss");
      send_expect(ctx_write(stream, narrow_context(stream)), 0, "CTX_WRITE behind the unlock", round / 2);
      send_expect(read_as(stream, outside_narrow(stream)), REASON_REQUESTER, "request outside the new range");
      send_expect(read_as(stream, inside_narrow(stream)), 0, "request inside the new range");
      tick(50);
      release_held(1, 2);
      drain();
      send_expect(lock_set(stream, LOCK_UNLOCKED), 0, "unlock");
      send_expect(ctx_write(stream, standard_context(stream)), 0, "CTX_WRITE back to the standard word");
      drain(5);
    end
    expect_all_left();
  endtask

  // --------------------------------------------------------------------------
  // Case locked_order: refused CTX_WRITE behind waiting requests of its stream
  // --------------------------------------------------------------------------
  // Rounds 0 to 3 hold the fills of the older misses, and rounds 4 to 7 hold
  // the egress. The younger miss of another stream may make its fill request
  // only after every older request of the write's stream has left.
  task automatic run_locked_order();
    int        older [$];
    int        stream;
    int        other;
    int        write_position;
    int        young_position;
    bit [39:0] young_page;
    longint    last_older;
    bit        new_word;

    setup_locked();
    for (int round = 0; round < 8; round++) begin
      stream = (round * 5 + 3) % 16;
      other = (stream + 6) % 16;
      older.delete();
      if (round < 4)
        hold_fills = 1'b1;
      else
        egress_hold = 1'b1;

      for (int i = 0; i <= round % 3; i++) begin
        older.push_back(queued_position());
        send_expect(miss_of(stream, 60 + 4 * round + i), 0, "older miss of the stream");
      end
      older.push_back(queued_position());
      send_expect(read_of(stream), 0, "older hit of the stream");

      new_word = 1'b0;
      case (round % 4)
        1:       send_expect(lock_set(stream, LOCK_LOCKED), 0, "waiting LOCK_SET to CONFIG_LOCKED");
        default: ;
      endcase
      write_position = queued_position();
      send_expect(ctx_write(stream, spoiled(stream, round)), REASON_LOCKED, "refused CTX_WRITE behind waiting requests");
      case (round % 4)
        1:       send_expect(lock_set(stream, LOCK_RUN), 0, "LOCK_SET back to RUN");
        2: begin
          send_expect(lock_set(stream, LOCK_UNLOCKED), 0, "unlock behind the refused write");
          send_expect(ctx_write(stream, narrow_context(stream)), 0, "CTX_WRITE behind the unlock");
          new_word = 1'b1;
        end
        3:       send_expect(ctx_write(stream, spoiled(stream, round + 1)), REASON_LOCKED, "second refused CTX_WRITE");
        default: ;
      endcase

      young_position = queued_position();
      young_page = fresh_page(random_below(4), 90 + 2 * round, other % 4);
      send_expect(make_header(OP_MEM_RD, other, requester_for(other), young_page), 0, "younger miss of another stream");
      send_expect(read_as(stream, new_word ? outside_narrow(stream) : requester_for(stream)),
                  new_word ? REASON_REQUESTER : 0, "younger request of the stream");
      send_expect(make_header(OP_MEM_RD, stream, new_word ? inside_narrow(stream) : requester_for(stream),
                              fresh_page(random_below(4), 110 + 2 * round, stream % 4)),
                  0, "younger miss of the stream");

      tick(120);
      if (fills_of(young_page) != 0)
        fail("fill request of a younger miss while the refused CTX_WRITE waits");
      if (round < 4)
        release_held(10, 5);
      else
        egress_hold = 1'b0;
      drain();

      last_older = 0;
      foreach (older[i])
        if (left_at[older[i]] > last_older)
          last_older = left_at[older[i]];
      if (left_at[write_position] <= last_older)
        fail($sformatf("refused CTX_WRITE left at edge %0d, before an older request of its stream at %0d",
                       left_at[write_position], last_older));
      if (!first_fill_at.exists(young_position))
        fail("younger miss made no fill request");
      else if (first_fill_at[young_position] <= last_older)
        fail($sformatf("younger miss made its fill request at edge %0d, before the last older request of the refused write's stream left at %0d",
                       first_fill_at[young_position], last_older));

      if (new_word) begin
        send_expect(lock_set(stream, LOCK_UNLOCKED), 0, "unlock");
        send_expect(ctx_write(stream, standard_context(stream)), 0, "CTX_WRITE back to the standard word");
        drain(5);
      end
    end
    expect_all_left();
  endtask

  // --------------------------------------------------------------------------
  // Case locked_states: CTX_WRITE over every kind of stored word
  // --------------------------------------------------------------------------
  // Each combination of valid bit, lock state and double-bit error is set up
  // on an invalid stream, then written by a word that forbids reads. The
  // second write is refused only over a clean, valid word in CONFIG_LOCKED
  // or RUN. It follows the set-up write in the next cycle or after a drain.
  task automatic run_locked_states();
    int        stream;
    bit        refused;
    int        reason;
    bit [56:0] probe;

    setup_locked();
    stream = 64;
    for (int broken = 0; broken < 2; broken++)
      for (int valid = 0; valid < 2; valid++)
        for (int state = 0; state < 4; state++)
          for (int behind = 0; behind < 2; behind++) begin
            refused = valid && !broken && (state == LOCK_LOCKED || state == LOCK_RUN);
            if (broken) begin
              send_expect(err_inject(4, stream_page[stream % 16]), 0, "ERR_INJECT kind 4");
              drain();
            end
            send_expect(ctx_write(stream, with_state(standard_context(stream), 1'(valid), 2'(state))), 0,
                        "CTX_WRITE of an invalid stream");
            if (!behind)
              drain(5);
            probe = standard_context(stream);
            probe[51] = 1'b0;
            send_expect(ctx_write(stream, probe), refused ? REASON_LOCKED : 0,
                        $sformatf("CTX_WRITE over valid %0d, lock state %0d, double-bit error %0d", valid, state, broken));
            if (!refused)
              reason = REASON_TYPE;
            else
              reason = state == LOCK_RUN ? 0 : REASON_NOT_RUN;
            send_expect(read_of(stream), reason, "request after the CTX_WRITE");
            send_expect(ctx_write(stream, standard_context(stream)), REASON_LOCKED, "CTX_WRITE over a running word");
            drain(5);
            stream++;
          end
    expect_all_left();
  endtask

  // ==========================================================================
  // Run: completed miss against queued set operations
  // ==========================================================================
  // A walk holds stage 7 of a slice for one cycle to start and three cycles
  // a set, 769 cycles in all, and a 4 KB invalidation for three cycles. A
  // completed miss waits for the set operation in progress, then takes stage
  // 7 ahead of the queued ones. The read must therefore leave within one walk
  // of edge E, or within the fabric's 40 cycles of its fill request among
  // 4 KB invalidations, plus twice the 14-cycle hit latency. That margin
  // covers the way into the slice, the operation in progress, the install,
  // the re-entry and the way out. A late read takes about one walk more for
  // each walk queued behind it.
  task automatic run_install_priority();
    priority_round(1, 2'd2);
    priority_round(2, 2'd2);
    priority_round(40, 2'd0);
    priority_round(5, 2'd2);
    expect_all_left();
  endtask

  // After a reset, stream 1 gets a context of domain D, and page P of set
  // 0x80 a table entry that passes for D. A read of P, taken at edge E, is
  // followed back to back by count invalidations that leave P cached: 1 GB
  // ones with page bit 39 inverted, or 4 KB ones of other sets of P's slice.
  // The fabric answers 40 cycles after each fill request.
  task automatic priority_round(int count, bit [1:0] size);
    bit [39:0] page;
    bit [39:0] target;
    bit [15:0] domain;
    int        position;
    int        last;
    longint    bound;
    longint    waited;
    string     message;

    apply_reset(4);
    wait_ready();
    set_fabric(40, 40, 100);

    domain = 16'(random_word());
    send_expect(ctx_write(1, context_value(1'b1, LOCK_RUN, domain, 16'h0000, 16'hFFFF, 6'h3F)), 0,
                "CTX_WRITE of stream 1");
    page = fresh_page(random_below(4), 8'h80);
    model.define_entry(page, {6'h00, 6'h3F, 2'b00, 1'b1, 1'b1, domain});
    drain(5);

    position = queued_position();
    send_expect(make_header(OP_MEM_RD, 1, 16'(random_word()), page), 0, "read of P ahead of set operations");
    for (int i = 0; i < count; i++) begin
      if (size == 2'd0)
        target = {page[39:10], 8'(i), page[1:0]};
      else
        target = page ^ (40'd1 << 39);
      send_expect(page_inv(target, size), 0, "invalidation that leaves P cached");
    end
    wait_sent();

    // The dispatch credits pace 4 KB invalidations, so only the first of
    // them must be taken at edge E+1.
    last = size == 2'd0 ? 1 : count;
    if (taken_at[position + last] != taken_at[position] + last)
      fail($sformatf("bench: %0d invalidations not taken back to back behind the read", last));

    // Stop waiting at twice the bound, ahead of the 3,000-cycle watchdog,
    // so that a late read fails with its own message.
    if (size == 2'd0) begin
      while (!first_fill_at.exists(position))
        tick();
      bound = first_fill_at[position] - taken_at[position] + 40 + 2 * 14;
    end else begin
      bound = 769 + 2 * 14;
    end
    waited = edge_index - taken_at[position];
    while (!left_at.exists(position) && waited <= 2 * bound) begin
      tick();
      waited = edge_index - taken_at[position];
    end

    if (left_at.exists(position)) begin
      waited = left_at[position] - taken_at[position];
      message = $sformatf("install_priority: read of P ahead of %0d invalidations of size %0d left %0d cycles after edge E, bound %0d",
                          count, size, waited, bound);
    end else begin
      message = $sformatf("install_priority: read of P ahead of %0d invalidations of size %0d still waiting %0d cycles after edge E, bound %0d",
                          count, size, waited, bound);
    end
    if (waited > bound)
      fail(message);
    else
      $display("%s", message);
    drain();
  endtask

  // ==========================================================================
  // Main sequence
  // ==========================================================================
  task automatic run_test(string name);
    case (name)
      "workload":         run_workload();
      "burst":            run_burst();
      "miss_storm":       run_miss_storm();
      "config_race":      run_config_race();
      "invalidate":       run_invalidate();
      "errors":           run_errors();
      "backpressure":     run_backpressure();
      "reset":            run_reset();
      "random":           run_random();
      "locked_forward":   run_locked_forward();
      "locked_inject":    run_locked_inject();
      "locked_repair":    run_locked_repair();
      "unlock_write":     run_unlock_write();
      "locked_order":     run_locked_order();
      "locked_states":    run_locked_states();
      "install_priority": run_install_priority();
      default:            fail($sformatf("unknown test %s", name));
    endcase
  endtask

  // Chained tests each start from a reset with the bench defaults.
  task automatic restart();
    apply_reset(4);
    wait_ready();
    ingress_noise = 1'b0;
    fabric_noise = 1'b0;
    egress_ready_percent = 100;
    egress_hold = 1'b0;
    hold_fills = 1'b0;
    model.error_lines_on = 1'b0;
    set_fabric(10, 60, 100);
  endtask

  initial begin
    int start;

    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    case_name = test_name;
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    random_state = 64'h2545_F491_4F6C_DD1D ^ (64'(seed) * 64'h9E37_79B9_7F4A_7C15);
    if (random_state == 0)
      random_state = 1;
    model = new(64'(seed) * 64'hD1B5_4A32_D192_ED03);

    // Pin and bench defaults
    rst_n = 1'b0;
    ingress_valid = 1'b0;
    ingress_header = '0;
    egress_ready = 1'b0;
    fill_req_ready = 1'b0;
    fill_rsp_valid = 1'b0;
    fill_rsp_tag = '0;
    fill_rsp_error = 1'b0;
    fill_rsp_data = '0;
    scan_en = 1'b0;
    scan_in = '0;
    edge_index = 1;
    error_count = 0;
    max_edges = 60000;
    offer_queue.delete();
    offer_active = 1'b0;
    gap_left = 0;
    staged.delete();
    stage_group = 0;
    ingress_noise = 1'b0;
    ingress_count = 0;
    reset_hold = 7;
    reset_edge = 1;
    release_edge = 0;
    reset_clearing = 1'b1;
    initializing = 1'b1;
    judging = 1'b0;
    reset_epoch = 0;
    resets_seen = 0;
    shortest_initialization = 1000000;
    egress_ready_percent = 100;
    egress_hold = 1'b0;
    egress_count = 0;
    last_progress_edge = 0;
    last_latency = 0;
    egress_waiting = 1'b0;
    waiting_header = '0;
    waiting_report = '0;
    watched_position = -1;
    watched_reason = -1;
    fill_ready_percent = 100;
    fabric_delay_min = 10;
    fabric_delay_max = 60;
    fabric_noise = 1'b0;
    fill_waiting = 1'b0;
    waiting_fill = '0;
    hold_fills = 1'b0;
    held_tags.delete();
    fill_total = 0;
    fill_errors_sent = 0;
    late_responses = 0;
    fresh_tag = {2'b10, 8'(seed), 20'h0};
    for (int i = 0; i < 16; i++)
      reason_count[i] = 0;
    for (int tag = 0; tag < 128; tag++) begin
      fill_open[tag] = 1'b0;
      fill_line[tag] = '0;
      fill_cause[tag] = 0;
      fill_epoch[tag] = 0;
      fill_error_flag[tag] = 1'b0;
      fill_data[tag] = '0;
      fill_taken_edge[tag] = 0;
    end
    for (int slice = 0; slice < 4; slice++)
      peak_open[slice] = 0;

    // Reset from an unknown start
    tick(8);
    wait_ready();

    // A run may chain tests, named with commas between them.
    start = 0;
    for (int i = 0; i <= test_name.len(); i++)
      if (i == test_name.len() || test_name.getc(i) == ",") begin
        if (start > 0)
          restart();
        case_name = test_name.substr(start, i - 1);
        start = i + 1;
        max_edges = edge_index + 60000;
        run_test(case_name);
        drain();
      end

    if (model.pending.size() != 0)
      fail($sformatf("%0d transfers never left on egress", model.pending.size()));
    finish_run();
  end

endmodule
