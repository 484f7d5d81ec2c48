--- a/tb/tdf_ref_model.sv
+++ b/tb/tdf_ref_model.sv
@@ -34,6 +34,7 @@
   localparam int REASON_PERMISSION = 10;
   localparam int REASON_FILL       = 11;
   localparam int REASON_TRACKER    = 12;
+  localparam int REASON_LOCKED     = 13;
 
   // ==========================================================================
   // Header fields
@@ -140,7 +141,7 @@
     bit [63:0] table_seed;
     bit        error_lines_on;
     int        error_line_modulus;
-    bit        arm_context_error;
+    bit [2:0]  arm_context_kind;
     bit        arm_header_error;
     int        next_position;
     string     fault;
@@ -163,7 +164,7 @@
       end
       pending.delete();
       staged_entry.delete();
-      arm_context_error = 1'b0;
+      arm_context_kind = 3'd0;
       arm_header_error = 1'b0;
     endfunction
 
@@ -269,6 +270,24 @@
       return entry_reason(table_entry(page), request_type, domain);
     endfunction
 
+    // A CTX_WRITE to a clean, valid context in CONFIG_LOCKED or RUN is
+    // refused. Every other context can be rewritten, a broken one included.
+    function bit context_locked(bit [7:0] stream);
+      bit [56:0] word;
+      word = context_word[stream];
+      if (context_broken[stream] || !word[0])
+        return 1'b0;
+      return word[2:1] == LOCK_LOCKED || word[2:1] == LOCK_RUN;
+    endfunction
+
+    // A context write that takes effect uses up the armed injection. Only
+    // the double-bit kind shows at the ports.
+    function void write_context(bit [7:0] stream, bit [56:0] word);
+      context_word[stream] = word;
+      context_broken[stream] = arm_context_kind == 3'd4;
+      arm_context_kind = 3'd0;
+    endfunction
+
     // ------------------------------------------------------------------------
     // Ingress transfer
     // ------------------------------------------------------------------------
@@ -302,22 +321,24 @@
         end
       end else if (opcode == OP_CTX_WRITE) begin
         item.lock_change = 1'b1;
-        context_word[stream] = header[136:80];
-        context_broken[stream] = arm_context_error;
-        arm_context_error = 1'b0;
+        if (context_locked(stream))
+          reason = REASON_LOCKED;
+        else
+          write_context(stream, header[136:80]);
       end else if (opcode == OP_LOCK_SET) begin
         if (context_broken[stream]) begin
           reason = REASON_CONTEXT;
         end else begin
           item.lock_change = 1'b1;
-          context_word[stream][2:1] = header[81:80];
+          write_context(stream, {context_word[stream][56:3], header[81:80], context_word[stream][0]});
         end
       end else if (opcode == OP_PAGE_INV) begin
         apply_invalidation(item.page, header[81:80], item.position);
       end else if (opcode == OP_ERR_INJECT) begin
         case (header[82:80])
           3'd0:    reason = REASON_OPCODE;
-          3'd4:    arm_context_error = 1'b1;
+          3'd4:    arm_context_kind = 3'd4;
+          3'd5:    arm_context_kind = 3'd5;
           3'd6:    arm_header_error = 1'b1;
           default: ;
         endcase
--- a/tests/cases/tdf_tb.sv
+++ b/tests/cases/tdf_tb.sv
@@ -11,6 +11,7 @@
   // Run options and clock
   // ==========================================================================
   string test_name;
+  string case_name;
   int    seed;
   real   period_ns;
   logic  clk;
@@ -180,6 +181,13 @@
   longint     fill_errors_sent;
   longint     late_responses;
 
+  // Outcomes stated by directed cases
+  int         expected_reason [int];
+  string      expected_label [int];
+  longint     taken_at [int];
+  longint     left_at [int];
+  longint     first_fill_at [int];
+
   // ==========================================================================
   // Failure reporting
   // ==========================================================================
@@ -188,10 +196,10 @@
     $display("transfers %0d, egress %0d, fill requests %0d, error responses %0d, responses after a reset %0d",
              ingress_count, egress_count, fill_total, fill_errors_sent, late_responses);
     $display("resets %0d, shortest from release to ingress_ready %0d cycles", resets_seen, shortest_initialization);
-    $display("reasons 0:%0d 1:%0d 2:%0d 3:%0d 4:%0d 5:%0d 6:%0d 7:%0d 8:%0d 9:%0d 10:%0d 11:%0d 12:%0d",
+    $display("reasons 0:%0d 1:%0d 2:%0d 3:%0d 4:%0d 5:%0d 6:%0d 7:%0d 8:%0d 9:%0d 10:%0d 11:%0d 12:%0d 13:%0d",
              reason_count[0], reason_count[1], reason_count[2], reason_count[3], reason_count[4],
              reason_count[5], reason_count[6], reason_count[7], reason_count[8], reason_count[9],
-             reason_count[10], reason_count[11], reason_count[12]);
+             reason_count[10], reason_count[11], reason_count[12], reason_count[13]);
     if (error_count == 0)
       $display("BENCH PASS");
     else
@@ -201,7 +209,7 @@
 
   function automatic void fail(string message);
     error_count++;
-    $display("BENCH FAIL test=%s seed=%0d edge %0d: %s", test_name, seed, edge_index, message);
+    $display("BENCH FAIL test=%s seed=%0d edge %0d: %s", case_name, seed, edge_index, message);
     if (error_count >= 10)
       finish_run();
   endfunction
@@ -309,6 +317,7 @@
         model.stage_entry(staged[0].page, staged[0].entry);
         void'(staged.pop_front());
       end
+      taken_at[model.next_position] = edge_index;
       model.accept(ingress_header, edge_index);
       ingress_count++;
       offer_active = 1'b0;
@@ -338,6 +347,8 @@
     if (egress_valid && egress_ready) begin
       if (model.pending.size() > 0 && model.pending[0].position == watched_position)
         watched_reason = egress_reject[5:2];
+      if (model.pending.size() > 0)
+        note_egress(model.pending[0].position, egress_reject[5:2]);
       if (!model.check_egress(egress_header, egress_reject, edge_index, message, latency))
         fail(message);
       egress_count++;
@@ -351,6 +362,17 @@
     end
   endfunction
 
+  function automatic void note_egress(int position, int reason);
+    left_at[position] = edge_index;
+    if (!expected_reason.exists(position))
+      return;
+    if (reason != expected_reason[position])
+      fail($sformatf("%s: transfer %0d left with reason %0d, expected %0d",
+                     expected_label[position], position, reason, expected_reason[position]));
+    expected_reason.delete(position);
+    expected_label.delete(position);
+  endfunction
+
   // --------------------------------------------------------------------------
   // Fill request port
   // --------------------------------------------------------------------------
@@ -432,6 +454,8 @@
     fills_per_line[{slice, line}] = fills_per_line.exists({slice, line}) ? fills_per_line[{slice, line}] + 1 : 1;
     fill_total++;
     fill_taken_edge[tag] = edge_index;
+    if (cause >= 0 && !first_fill_at.exists(cause))
+      first_fill_at[cause] = edge_index;
 
     open_count = open_fills(slice);
     if (open_count > peak_open[slice])
@@ -1326,18 +1350,24 @@
     send(ctx_write(20, context_value(1'b1, LOCK_RUN, domain, 16'h0000, 16'hFFFF, 6'h3F)));
     send(make_header(OP_MEM_RD, 20, 16'h1234, page));
     send(make_header(OP_MEM_WR, 20, 16'h4321, page));
+    send(lock_set(20, LOCK_UNLOCKED));
     send(ctx_write(20, context_value(1'b1, LOCK_RUN, domain, 16'h1000, 16'h10FF, 6'h3F)));
     send(make_header(OP_MEM_RD, 20, 16'h1100, page));
     send(make_header(OP_MEM_RD, 20, 16'h10FF, page));
+    send(lock_set(20, LOCK_UNLOCKED));
     send(ctx_write(20, context_value(1'b1, LOCK_RUN, domain, 16'h1000, 16'h10FF, 6'h02)));
     send(make_header(OP_MEM_RD, 20, 16'h1000, page));
     send(make_header(OP_MEM_WR, 20, 16'h1000, page));
+    send(lock_set(20, LOCK_UNLOCKED));
     send(ctx_write(20, context_value(1'b1, LOCK_RUN, domain ^ 16'h0001, 16'h1000, 16'h10FF, 6'h3F)));
     send(make_header(OP_MEM_RD, 20, 16'h1001, page));
+    send(lock_set(20, LOCK_UNLOCKED));
     send(ctx_write(20, context_value(1'b0, LOCK_RUN, domain, 16'h1000, 16'h10FF, 6'h3F)));
     send(make_header(OP_MEM_RD, 20, 16'h1001, page));
     send(ctx_write(20, context_value(1'b1, LOCK_RUN, domain, 16'h1000, 16'h10FF, 6'h3F)));
     send(make_header(OP_MEM_RD, 20, 16'h1001, page));
+    send(ctx_write(20, context_value(1'b1, LOCK_RUN, domain, 16'h1000, 16'h100F, 6'h3F)));
+    send(make_header(OP_MEM_RD, 20, 16'h10F0, page));
     drain();
 
     // Older requests keep the old context
@@ -1346,9 +1376,11 @@
       stream = stream_for(page, 1'b1);
       send(request(page));
       send(make_header(OP_MEM_RD, stream, requester_for(stream), page));
+      send(lock_set(stream, LOCK_UNLOCKED));
       send(ctx_write(stream, context_value(1'b1, LOCK_RUN, tdf_ref_model::region_domain(stream % 4),
                                            16'(stream << 8), 16'((stream << 8) | 15), 6'h3F)));
       send(make_header(OP_MEM_RD, stream, 16'((stream << 8) | 16), page));
+      send(lock_set(stream, LOCK_UNLOCKED));
       send(ctx_write(stream, standard_context(stream)));
       send(make_header(OP_MEM_RD, stream, 16'((stream << 8) | 16), page));
     end
@@ -1365,6 +1397,7 @@
     send(lock_set(21, LOCK_ERROR));
     send(ctx_write(21, context_value(1'b1, LOCK_LOCKED, domain, 16'h2100, 16'h21FF, 6'h3F)));
     send(make_header(OP_MEM_RD, 21, 16'h2103, page));
+    send(lock_set(21, LOCK_UNLOCKED));
     send(ctx_write(21, context_value(1'b1, LOCK_RUN, domain, 16'h2100, 16'h21FF, 6'h3F)));
     send(make_header(OP_MEM_RD, 21, 16'h2104, page));
     send(lock_set(22, LOCK_RUN));
@@ -1394,11 +1427,13 @@
         send(make_header(OP_MEM_RD, stream, requester_for(stream), cold[i]));
         send(request(warm_pages[8 + i]));
       end
-      if (round == 1)
+      if (round == 1) begin
+        send(lock_set(stream, LOCK_UNLOCKED));
         send(ctx_write(stream, context_value(1'b1, LOCK_LOCKED, tdf_ref_model::region_domain(stream % 4),
                                              16'(stream << 8), 16'((stream << 8) | 255), 6'h3F)));
-      else
+      end else begin
         send(lock_set(stream, LOCK_LOCKED));
+      end
       send(make_header(OP_MEM_RD, stream, requester_for(stream), page));
       for (int i = 0; i < 6; i++)
         send(request(warm_pages[8 + i]));
@@ -1418,6 +1453,8 @@
       for (int i = 0; i <= round % 3; i++)
         send(make_header(OP_MEM_RD, stream, requester_for(stream),
                          fresh_page(round, 230 + 2 * i, page[10:9])));
+      if (round == 3)
+        send(lock_set(stream, LOCK_UNLOCKED));
       if (round % 2 == 0)
         send(lock_set(stream, LOCK_RUN));
       else
@@ -1436,17 +1473,27 @@
       stream = random_below(4);
       case (random_below(10))
         0:       send(lock_set(stream, chance(70) ? LOCK_RUN : 2'(random_below(4))));
-        1:       send(ctx_write(stream, standard_context(stream)));
-        2:       send(ctx_write(stream, context_value(1'b1, LOCK_RUN, tdf_ref_model::region_domain(stream),
-                                                      16'(stream << 8), 16'((stream << 8) | 127), 6'(random_word()))));
+        1:       begin
+          if (chance(50))
+            send(lock_set(stream, LOCK_UNLOCKED));
+          send(ctx_write(stream, standard_context(stream)));
+        end
+        2:       begin
+          if (chance(50))
+            send(lock_set(stream, LOCK_UNLOCKED));
+          send(ctx_write(stream, context_value(1'b1, LOCK_RUN, tdf_ref_model::region_domain(stream),
+                                               16'(stream << 8), 16'((stream << 8) | 127), 6'(random_word()))));
+        end
         default: begin
           page = chance(80) ? warm_pages[random_below(16)] : fresh_page(random_below(4), random_below(256));
           send(traffic(page));
         end
       endcase
     end
-    for (int i = 0; i < 4; i++)
+    for (int i = 0; i < 4; i++) begin
+      send(lock_set(i, LOCK_UNLOCKED));
       send(ctx_write(i, standard_context(i)));
+    end
     drain();
     egress_ready_percent = 100;
   endtask
@@ -1876,6 +1923,8 @@
     send(request(page));
     drain();
     stream = stream_for(page, 1'b1);
+    send(lock_set(stream, LOCK_UNLOCKED));
+    drain();
     send(err_inject(4, page));
     drain();
     send(ctx_write(stream, standard_context(stream)));
@@ -1890,6 +1939,8 @@
     drain();
 
     // Context single-bit error
+    send(lock_set(stream, LOCK_UNLOCKED));
+    drain();
     send(err_inject(5, page));
     drain();
     send(ctx_write(stream, standard_context(stream)));
@@ -2164,6 +2215,8 @@
           send(make_header(traffic_opcode(), random_range(16, 255), random_word(), hot[random_below(hot.size())]));
         else if (pick < 87) begin
           stream = random_below(16);
+          if (chance(50))
+            send(lock_set(stream, LOCK_UNLOCKED));
           send(ctx_write(stream, chance(60) ? standard_context(stream) : random_context(stream)));
         end else if (pick < 89) begin
           stream = random_below(16);
@@ -2196,11 +2249,592 @@
   endtask
 
   // ==========================================================================
+  // Context writes to locked streams
+  // ==========================================================================
+  bit [39:0] stream_page [16];
+
+  function automatic int queued_position();
+    return model.next_position + int'(offer_active) + offer_queue.size();
+  endfunction
+
+  // The transfer must leave with the given reason
+  task automatic send_expect(bit [159:0] header, int reason, string label, int gap = 0);
+    int position;
+    position = queued_position();
+    expected_reason[position] = reason;
+    expected_label[position] = label;
+    send(header, gap);
+  endtask
+
+  task automatic expect_all_left();
+    foreach (expected_reason[position])
+      fail($sformatf("%s: transfer %0d never left", expected_label[position], position));
+    expected_reason.delete();
+    expected_label.delete();
+  endtask
+
+  // A hit page for every stream, whose entry passes for the domain of stream % 4
+  task automatic setup_locked();
+    bit [39:0] pages [$];
+    setup_streams();
+    set_fabric(10, 60, 100);
+    for (int stream = 0; stream < 16; stream++) begin
+      stream_page[stream] = fresh_page(stream % 4, 200 + stream, stream % 4);
+      pages.push_back(stream_page[stream]);
+    end
+    warm(pages);
+  endtask
+
+  function automatic bit [159:0] read_as(int stream, bit [15:0] requester);
+    return make_header(OP_MEM_RD, stream, requester, stream_page[stream % 16]);
+  endfunction
+
+  function automatic bit [159:0] read_of(int stream);
+    return read_as(stream, requester_for(stream));
+  endfunction
+
+  function automatic bit [159:0] miss_of(int stream, int set);
+    return make_header(OP_MEM_RD, stream, requester_for(stream),
+                       fresh_page(random_below(4), set, stream % 4));
+  endfunction
+
+  // Standard context with a changed field. A read of the stream's page gets
+  // the returned reason wherever the word takes effect.
+  function automatic bit [56:0] spoiled_context(int stream, int variant, output int reason);
+    bit [56:0] word;
+    word = standard_context(stream);
+    case (variant % 6)
+      0: begin
+        word[2:1] = LOCK_UNLOCKED;
+        reason = REASON_NOT_RUN;
+      end
+      1: begin
+        word[2:1] = LOCK_LOCKED;
+        reason = REASON_NOT_RUN;
+      end
+      2: begin
+        word[0] = 1'b0;
+        reason = REASON_INVALID;
+      end
+      3: begin
+        word[51] = 1'b0;
+        reason = REASON_TYPE;
+      end
+      4: begin
+        word[50:19] = 32'hFFFF_FFFF;
+        reason = REASON_REQUESTER;
+      end
+      default: begin
+        word[18:3] = word[18:3] ^ 16'h0100;
+        reason = REASON_DOMAIN;
+      end
+    endcase
+    return word;
+  endfunction
+
+  function automatic bit [56:0] spoiled(int stream, int variant);
+    int reason;
+    return spoiled_context(stream, variant, reason);
+  endfunction
+
+  // Requester range cut down to the first 16 IDs of the stream
+  function automatic bit [56:0] narrow_context(int stream);
+    bit [56:0] word;
+    word = standard_context(stream);
+    word[50:35] = 16'((stream << 8) | 15);
+    return word;
+  endfunction
+
+  function automatic bit [56:0] with_state(bit [56:0] word, bit valid, bit [1:0] state);
+    word[0] = valid;
+    word[2:1] = state;
+    return word;
+  endfunction
+
+  function automatic bit [15:0] inside_narrow(int stream);
+    return 16'((stream << 8) | random_below(16));
+  endfunction
+
+  function automatic bit [15:0] outside_narrow(int stream);
+    return 16'((stream << 8) | random_range(16, 255));
+  endfunction
+
+  task automatic release_held(int first, int spacing);
+    hold_fills = 1'b0;
+    release_fills(first, spacing);
+  endtask
+
+  // --------------------------------------------------------------------------
+  // Case locked_forward: requests right behind a refused CTX_WRITE
+  // --------------------------------------------------------------------------
+  task automatic run_locked_forward();
+    int stream;
+    int other;
+    int first;
+
+    setup_locked();
+
+    // Requests of the stream in the cycles after the refused write
+    for (int variant = 0; variant < 6; variant++)
+      for (int spacing = 0; spacing < 3; spacing++) begin
+        stream = (variant * 3 + spacing) % 16;
+        other = (stream + 7) % 16;
+        first = queued_position();
+        send_expect(ctx_write(stream, spoiled(stream, variant)), REASON_LOCKED, "refused CTX_WRITE");
+        send_expect(read_of(stream), 0, "request behind a refused CTX_WRITE", spacing);
+        send_expect(read_of(stream), 0, "second request behind a refused CTX_WRITE");
+        send_expect(read_of(other), 0, "request of another stream behind a refused CTX_WRITE");
+        send_expect(read_of(stream), 0, "third request behind a refused CTX_WRITE");
+        drain(5);
+        if (spacing == 0 && taken_at[first + 1] != taken_at[first] + 1)
+          fail($sformatf("bench: request taken %0d cycles after the refused CTX_WRITE, not in the next cycle",
+                         taken_at[first + 1] - taken_at[first]));
+      end
+
+    // The refused write waits in stage 4 for an older miss of its stream,
+    // while younger requests of the stream wait behind it.
+    for (int variant = 0; variant < 6; variant++) begin
+      stream = (variant * 5 + 1) % 16;
+      hold_fills = 1'b1;
+      send_expect(miss_of(stream, 20 + 2 * variant), 0, "older miss");
+      send_expect(ctx_write(stream, spoiled(stream, variant)), REASON_LOCKED, "refused CTX_WRITE behind a miss");
+      send_expect(read_of(stream), 0, "request behind a waiting refused CTX_WRITE");
+      send_expect(read_of(stream), 0, "second request behind a waiting refused CTX_WRITE");
+      send_expect(read_of((stream + 1) % 16), 0, "other stream behind a waiting refused CTX_WRITE");
+      send_expect(read_of(stream), 0, "third request behind a waiting refused CTX_WRITE");
+      tick(60);
+      release_held(1, 1);
+      drain(5);
+    end
+
+    // Locked stream, refused running word
+    for (int spacing = 0; spacing < 3; spacing++) begin
+      stream = 9 + spacing;
+      send_expect(lock_set(stream, LOCK_LOCKED), 0, "LOCK_SET to CONFIG_LOCKED");
+      drain(5);
+      send_expect(ctx_write(stream, standard_context(stream)), REASON_LOCKED, "refused CTX_WRITE to a locked stream");
+      send_expect(read_of(stream), REASON_NOT_RUN, "request behind a refused running word", spacing);
+      send_expect(read_of(stream), REASON_NOT_RUN, "second request behind a refused running word");
+      send_expect(lock_set(stream, LOCK_RUN), 0, "LOCK_SET to RUN");
+      send_expect(read_of(stream), 0, "request after LOCK_SET to RUN");
+      drain(5);
+    end
+
+    // Refused writes back to back are each decided on the old word
+    for (int variant = 0; variant < 6; variant++) begin
+      stream = (variant + 2) % 16;
+      send_expect(ctx_write(stream, spoiled(stream, 0)), REASON_LOCKED, "refused write of an unlocked word");
+      send_expect(ctx_write(stream, spoiled(stream, variant)), REASON_LOCKED, "second refused write back to back");
+      send_expect(ctx_write(stream, standard_context(stream)), REASON_LOCKED, "third refused write back to back");
+      send_expect(read_of(stream), 0, "request behind three refused writes");
+      drain(5);
+    end
+
+    // A LOCK_SET behind a refused write keeps the old fields
+    for (int spacing = 0; spacing < 3; spacing++) begin
+      stream = 12 + spacing;
+      send_expect(ctx_write(stream, with_state(narrow_context(stream), 1'b1, LOCK_LOCKED)), REASON_LOCKED,
+                  "refused write of a narrow locked word");
+      send_expect(lock_set(stream, LOCK_RUN), 0, "LOCK_SET behind a refused write", spacing);
+      send_expect(read_as(stream, outside_narrow(stream)), 0, "request outside the refused range");
+      send_expect(lock_set(stream, LOCK_UNLOCKED), 0, "unlock");
+      send_expect(ctx_write(stream, narrow_context(stream)), 0, "CTX_WRITE after unlock");
+      send_expect(read_as(stream, outside_narrow(stream)), REASON_REQUESTER, "request outside the new range");
+      send_expect(read_as(stream, inside_narrow(stream)), 0, "request inside the new range");
+      send_expect(lock_set(stream, LOCK_UNLOCKED), 0, "unlock");
+      send_expect(ctx_write(stream, standard_context(stream)), 0, "CTX_WRITE back to the standard word");
+      drain(5);
+    end
+
+    drain();
+    expect_all_left();
+  endtask
+
+  // --------------------------------------------------------------------------
+  // Case locked_inject: context injections across refused writes
+  // --------------------------------------------------------------------------
+  task automatic run_locked_inject();
+    setup_locked();
+
+    // Kind 4 kept through refused writes, then taken by a LOCK_SET
+    send_expect(err_inject(4, stream_page[0]), 0, "ERR_INJECT kind 4");
+    drain();
+    send_expect(ctx_write(0, spoiled(0, 0)), REASON_LOCKED, "refused write with kind 4 armed");
+    send_expect(read_of(0), 0, "request right behind the refused write");
+    send_expect(ctx_write(0, spoiled(0, 1)), REASON_LOCKED, "second refused write with kind 4 armed");
+    send_expect(ctx_write(0, standard_context(0)), REASON_LOCKED, "third refused write with kind 4 armed");
+    send_expect(read_of(0), 0, "request behind the refused writes");
+    drain();
+    send_expect(lock_set(0, LOCK_RUN), 0, "LOCK_SET that takes the armed kind 4");
+    send_expect(read_of(0), REASON_CONTEXT, "request after the double-bit error");
+    send_expect(lock_set(0, LOCK_RUN), REASON_CONTEXT, "LOCK_SET on the double-bit error");
+    send_expect(read_of(0), REASON_CONTEXT, "second request after the double-bit error");
+    send_expect(ctx_write(0, standard_context(0)), 0, "CTX_WRITE that repairs the context");
+    send_expect(read_of(0), 0, "request after the repair");
+    send_expect(ctx_write(0, standard_context(0)), REASON_LOCKED, "CTX_WRITE after the repair");
+    drain();
+
+    // Kind 4 kept through a refused write, then taken by a CTX_WRITE of an
+    // invalid stream
+    send_expect(err_inject(4, stream_page[1]), 0, "ERR_INJECT kind 4");
+    drain();
+    send_expect(ctx_write(1, spoiled(1, 5)), REASON_LOCKED, "refused write with kind 4 armed");
+    send_expect(read_of(1), 0, "request right behind the refused write");
+    send_expect(ctx_write(40, standard_context(40)), 0, "CTX_WRITE of an invalid stream that takes kind 4");
+    send_expect(read_of(40), REASON_CONTEXT, "request of the stream with the double-bit error");
+    send_expect(read_of(1), 0, "request of the stream whose write was refused");
+    send_expect(ctx_write(40, standard_context(40)), 0, "CTX_WRITE that repairs the context");
+    send_expect(read_of(40), 0, "request after the repair");
+    send_expect(ctx_write(40, spoiled(40, 0)), REASON_LOCKED, "CTX_WRITE after the repair");
+    drain();
+
+    // Kind 4 armed while the refused write waits for an older miss
+    send_expect(err_inject(4, stream_page[2]), 0, "ERR_INJECT kind 4");
+    drain();
+    hold_fills = 1'b1;
+    send_expect(miss_of(2, 30), 0, "older miss");
+    send_expect(ctx_write(2, spoiled(2, 2)), REASON_LOCKED, "refused write behind a miss with kind 4 armed");
+    send_expect(read_of(2), 0, "request behind the waiting refused write");
+    send_expect(read_of(2), 0, "second request behind the waiting refused write");
+    tick(60);
+    release_held(1, 1);
+    drain();
+    send_expect(lock_set(2, LOCK_LOCKED), 0, "LOCK_SET that takes the armed kind 4");
+    send_expect(read_of(2), REASON_CONTEXT, "request after the double-bit error");
+    send_expect(ctx_write(2, standard_context(2)), 0, "CTX_WRITE that repairs the context");
+    send_expect(read_of(2), 0, "request after the repair");
+    drain();
+
+    // Kind 5 through a refused write shows nothing at the ports
+    send_expect(err_inject(5, stream_page[3]), 0, "ERR_INJECT kind 5");
+    drain();
+    send_expect(ctx_write(3, spoiled(3, 3)), REASON_LOCKED, "refused write with kind 5 armed");
+    send_expect(read_of(3), 0, "request right behind the refused write");
+    drain();
+    send_expect(lock_set(3, LOCK_RUN), 0, "LOCK_SET that takes the armed kind 5");
+    send_expect(read_of(3), 0, "request after the single-bit error");
+    send_expect(ctx_write(3, spoiled(3, 0)), REASON_LOCKED, "CTX_WRITE to the corrected running word");
+    send_expect(lock_set(3, LOCK_LOCKED), 0, "LOCK_SET over the corrected word");
+    send_expect(read_of(3), REASON_NOT_RUN, "request of the locked stream");
+    send_expect(lock_set(3, LOCK_RUN), 0, "LOCK_SET back to RUN");
+    send_expect(read_of(3), 0, "request of the running stream");
+    drain();
+
+    // Kind 5 replaces an unused kind 4 and is taken by the next write
+    send_expect(err_inject(4, stream_page[6]), 0, "ERR_INJECT kind 4");
+    drain();
+    send_expect(err_inject(5, stream_page[6]), 0, "ERR_INJECT kind 5");
+    drain();
+    send_expect(ctx_write(6, spoiled(6, 4)), REASON_LOCKED, "refused write with kind 5 armed");
+    send_expect(ctx_write(41, standard_context(41)), 0, "CTX_WRITE that takes kind 5");
+    send_expect(read_of(41), 0, "request after the single-bit error");
+    send_expect(lock_set(6, LOCK_RUN), 0, "LOCK_SET after the injection was used");
+    send_expect(read_of(6), 0, "request after a clean LOCK_SET");
+    drain();
+
+    // Kind 4 replaces a kind 5 left armed by a refused write
+    send_expect(err_inject(5, stream_page[7]), 0, "ERR_INJECT kind 5");
+    drain();
+    send_expect(ctx_write(7, spoiled(7, 1)), REASON_LOCKED, "refused write with kind 5 armed");
+    drain();
+    send_expect(err_inject(4, stream_page[7]), 0, "ERR_INJECT kind 4");
+    drain();
+    send_expect(lock_set(7, LOCK_RUN), 0, "LOCK_SET that takes kind 4");
+    send_expect(read_of(7), REASON_CONTEXT, "request after the double-bit error");
+    send_expect(ctx_write(7, standard_context(7)), 0, "CTX_WRITE that repairs the context");
+    send_expect(read_of(7), 0, "request after the repair");
+    drain();
+
+    // A parked header error on a refused write gives reason 12
+    send_expect(err_inject(6, stream_page[8]), 0, "ERR_INJECT kind 6");
+    drain();
+    send_expect(ctx_write(8, spoiled(8, 0)), REASON_TRACKER, "refused write with a parked header error");
+    send_expect(read_of(8), 0, "request behind it");
+    send_expect(ctx_write(8, spoiled(8, 0)), REASON_LOCKED, "refused write after the header error");
+    drain();
+    expect_all_left();
+  endtask
+
+  // --------------------------------------------------------------------------
+  // Case locked_repair: CTX_WRITE over a locked word with a double-bit error
+  // --------------------------------------------------------------------------
+  task automatic run_locked_repair();
+    bit [1:0] state;
+    int       stream;
+
+    setup_locked();
+
+    // Error stored by a CTX_WRITE or a LOCK_SET, repaired after it has been
+    // written or right behind it
+    for (int round = 0; round < 8; round++) begin
+      stream = round + 1;
+      state = round % 2 == 0 ? LOCK_RUN : LOCK_LOCKED;
+      if (round < 4) begin
+        send_expect(lock_set(stream, LOCK_UNLOCKED), 0, "unlock");
+        drain();
+      end
+      send_expect(err_inject(4, stream_page[stream]), 0, "ERR_INJECT kind 4");
+      drain();
+      if (round < 4) begin
+        send_expect(ctx_write(stream, with_state(standard_context(stream), 1'b1, state)), 0,
+                    "CTX_WRITE that stores a double-bit error");
+      end else begin
+        send_expect(lock_set(stream, state), 0, "LOCK_SET that stores a double-bit error");
+      end
+      if (round % 4 < 2) begin
+        drain();
+        send_expect(read_of(stream), REASON_CONTEXT, "request of the broken context");
+        send_expect(lock_set(stream, LOCK_UNLOCKED), REASON_CONTEXT, "LOCK_SET on the broken context");
+        send_expect(read_of(stream), REASON_CONTEXT, "second request of the broken context");
+      end
+      send_expect(ctx_write(stream, narrow_context(stream)), 0,
+                  $sformatf("CTX_WRITE over a broken word in lock state %0d", state));
+      send_expect(read_as(stream, inside_narrow(stream)), 0, "request inside the repaired range");
+      send_expect(read_as(stream, outside_narrow(stream)), REASON_REQUESTER, "request outside the repaired range");
+      send_expect(ctx_write(stream, standard_context(stream)), REASON_LOCKED, "CTX_WRITE after the repair");
+      send_expect(read_as(stream, outside_narrow(stream)), REASON_REQUESTER, "request behind the refused write");
+      drain();
+    end
+    expect_all_left();
+  endtask
+
+  // --------------------------------------------------------------------------
+  // Case unlock_write: LOCK_SET to CONFIG_UNLOCKED, then CTX_WRITE
+  // --------------------------------------------------------------------------
+  task automatic run_unlock_write();
+    int stream;
+    int reason;
+
+    setup_locked();
+
+    // Unlock, then the write at spacings of 0 to 3 cycles
+    for (int variant = 0; variant < 6; variant++)
+      for (int spacing = 0; spacing < 4; spacing++) begin
+        stream = (variant * 4 + spacing) % 16;
+        send_expect(lock_set(stream, LOCK_UNLOCKED), 0, "LOCK_SET to CONFIG_UNLOCKED");
+        send_expect(ctx_write(stream, spoiled_context(stream, variant, reason)), 0,
+                    "CTX_WRITE behind the unlock", spacing);
+        send_expect(read_of(stream), reason, "request of the rewritten context");
+        send_expect(ctx_write(stream, standard_context(stream)),
+                    variant == 0 || variant == 2 ? 0 : REASON_LOCKED, "second CTX_WRITE");
+        send_expect(lock_set(stream, LOCK_UNLOCKED), 0, "unlock");
+        send_expect(ctx_write(stream, standard_context(stream)), 0, "CTX_WRITE back to the standard word");
+        send_expect(read_of(stream), 0, "request of the standard context");
+        drain(5);
+      end
+
+    // LOCK_SET to each other state, then a CTX_WRITE
+    for (int state = 1; state < 4; state++)
+      for (int spacing = 0; spacing < 2; spacing++) begin
+        stream = 4 * state + spacing;
+        send_expect(lock_set(stream, 2'(state)), 0, "LOCK_SET");
+        send_expect(ctx_write(stream, narrow_context(stream)), state == 3 ? 0 : REASON_LOCKED,
+                    $sformatf("CTX_WRITE behind LOCK_SET to state %0d", state), spacing);
+        send_expect(read_as(stream, outside_narrow(stream)),
+                    state == 3 ? REASON_REQUESTER : state == 1 ? REASON_NOT_RUN : 0, "request after the CTX_WRITE");
+        send_expect(lock_set(stream, LOCK_UNLOCKED), 0, "unlock");
+        send_expect(ctx_write(stream, standard_context(stream)), 0, "CTX_WRITE back to the standard word");
+        drain(5);
+      end
+
+    // Unlock and rewrite behind older misses of the stream
+    for (int round = 0; round < 4; round++) begin
+      stream = round * 3 + 1;
+      hold_fills = 1'b1;
+      for (int i = 0; i <= round % 2; i++)
+        send_expect(miss_of(stream, 40 + 2 * i + 4 * round), 0, "older miss");
+      send_expect(lock_set(stream, LOCK_UNLOCKED), 0, "unlock behind a miss");
+      send_expect(ctx_write(stream, narrow_context(stream)), 0, "CTX_WRITE behind the unlock", round / 2);
+      send_expect(read_as(stream, outside_narrow(stream)), REASON_REQUESTER, "request outside the new range");
+      send_expect(read_as(stream, inside_narrow(stream)), 0, "request inside the new range");
+      tick(50);
+      release_held(1, 2);
+      drain();
+      send_expect(lock_set(stream, LOCK_UNLOCKED), 0, "unlock");
+      send_expect(ctx_write(stream, standard_context(stream)), 0, "CTX_WRITE back to the standard word");
+      drain(5);
+    end
+    expect_all_left();
+  endtask
+
+  // --------------------------------------------------------------------------
+  // Case locked_order: refused CTX_WRITE behind waiting requests of its stream
+  // --------------------------------------------------------------------------
+  // Rounds 0 to 3 hold the fills of the older misses, and rounds 4 to 7 hold
+  // the egress. The younger miss of another stream may make its fill request
+  // only after every older request of the write's stream has left.
+  task automatic run_locked_order();
+    int        older [$];
+    int        stream;
+    int        other;
+    int        write_position;
+    int        young_position;
+    bit [39:0] young_page;
+    longint    last_older;
+    bit        new_word;
+
+    setup_locked();
+    for (int round = 0; round < 8; round++) begin
+      stream = (round * 5 + 3) % 16;
+      other = (stream + 6) % 16;
+      older.delete();
+      if (round < 4)
+        hold_fills = 1'b1;
+      else
+        egress_hold = 1'b1;
+
+      for (int i = 0; i <= round % 3; i++) begin
+        older.push_back(queued_position());
+        send_expect(miss_of(stream, 60 + 4 * round + i), 0, "older miss of the stream");
+      end
+      older.push_back(queued_position());
+      send_expect(read_of(stream), 0, "older hit of the stream");
+
+      new_word = 1'b0;
+      case (round % 4)
+        1:       send_expect(lock_set(stream, LOCK_LOCKED), 0, "waiting LOCK_SET to CONFIG_LOCKED");
+        default: ;
+      endcase
+      write_position = queued_position();
+      send_expect(ctx_write(stream, spoiled(stream, round)), REASON_LOCKED, "refused CTX_WRITE behind waiting requests");
+      case (round % 4)
+        1:       send_expect(lock_set(stream, LOCK_RUN), 0, "LOCK_SET back to RUN");
+        2: begin
+          send_expect(lock_set(stream, LOCK_UNLOCKED), 0, "unlock behind the refused write");
+          send_expect(ctx_write(stream, narrow_context(stream)), 0, "CTX_WRITE behind the unlock");
+          new_word = 1'b1;
+        end
+        3:       send_expect(ctx_write(stream, spoiled(stream, round + 1)), REASON_LOCKED, "second refused CTX_WRITE");
+        default: ;
+      endcase
+
+      young_position = queued_position();
+      young_page = fresh_page(random_below(4), 90 + 2 * round, other % 4);
+      send_expect(make_header(OP_MEM_RD, other, requester_for(other), young_page), 0, "younger miss of another stream");
+      send_expect(read_as(stream, new_word ? outside_narrow(stream) : requester_for(stream)),
+                  new_word ? REASON_REQUESTER : 0, "younger request of the stream");
+      send_expect(make_header(OP_MEM_RD, stream, new_word ? inside_narrow(stream) : requester_for(stream),
+                              fresh_page(random_below(4), 110 + 2 * round, stream % 4)),
+                  0, "younger miss of the stream");
+
+      tick(120);
+      if (fills_of(young_page) != 0)
+        fail("fill request of a younger miss while the refused CTX_WRITE waits");
+      if (round < 4)
+        release_held(10, 5);
+      else
+        egress_hold = 1'b0;
+      drain();
+
+      last_older = 0;
+      foreach (older[i])
+        if (left_at[older[i]] > last_older)
+          last_older = left_at[older[i]];
+      if (left_at[write_position] <= last_older)
+        fail($sformatf("refused CTX_WRITE left at edge %0d, before an older request of its stream at %0d",
+                       left_at[write_position], last_older));
+      if (!first_fill_at.exists(young_position))
+        fail("younger miss made no fill request");
+      else if (first_fill_at[young_position] <= last_older)
+        fail($sformatf("younger miss made its fill request at edge %0d, before the last older request of the refused write's stream left at %0d",
+                       first_fill_at[young_position], last_older));
+
+      if (new_word) begin
+        send_expect(lock_set(stream, LOCK_UNLOCKED), 0, "unlock");
+        send_expect(ctx_write(stream, standard_context(stream)), 0, "CTX_WRITE back to the standard word");
+        drain(5);
+      end
+    end
+    expect_all_left();
+  endtask
+
+  // --------------------------------------------------------------------------
+  // Case locked_states: CTX_WRITE over every kind of stored word
+  // --------------------------------------------------------------------------
+  // Each combination of valid bit, lock state and double-bit error is set up
+  // on an invalid stream, then written by a word that forbids reads. The
+  // second write is refused only over a clean, valid word in CONFIG_LOCKED
+  // or RUN. It follows the set-up write in the next cycle or after a drain.
+  task automatic run_locked_states();
+    int        stream;
+    bit        refused;
+    int        reason;
+    bit [56:0] probe;
+
+    setup_locked();
+    stream = 64;
+    for (int broken = 0; broken < 2; broken++)
+      for (int valid = 0; valid < 2; valid++)
+        for (int state = 0; state < 4; state++)
+          for (int behind = 0; behind < 2; behind++) begin
+            refused = valid && !broken && (state == LOCK_LOCKED || state == LOCK_RUN);
+            if (broken) begin
+              send_expect(err_inject(4, stream_page[stream % 16]), 0, "ERR_INJECT kind 4");
+              drain();
+            end
+            send_expect(ctx_write(stream, with_state(standard_context(stream), 1'(valid), 2'(state))), 0,
+                        "CTX_WRITE of an invalid stream");
+            if (!behind)
+              drain(5);
+            probe = standard_context(stream);
+            probe[51] = 1'b0;
+            send_expect(ctx_write(stream, probe), refused ? REASON_LOCKED : 0,
+                        $sformatf("CTX_WRITE over valid %0d, lock state %0d, double-bit error %0d", valid, state, broken));
+            if (!refused)
+              reason = REASON_TYPE;
+            else
+              reason = state == LOCK_RUN ? 0 : REASON_NOT_RUN;
+            send_expect(read_of(stream), reason, "request after the CTX_WRITE");
+            send_expect(ctx_write(stream, standard_context(stream)), REASON_LOCKED, "CTX_WRITE over a running word");
+            drain(5);
+            stream++;
+          end
+    expect_all_left();
+  endtask
+
+  // ==========================================================================
   // Main sequence
   // ==========================================================================
+  task automatic run_test(string name);
+    case (name)
+      "workload":       run_workload();
+      "burst":          run_burst();
+      "miss_storm":     run_miss_storm();
+      "config_race":    run_config_race();
+      "invalidate":     run_invalidate();
+      "errors":         run_errors();
+      "backpressure":   run_backpressure();
+      "reset":          run_reset();
+      "random":         run_random();
+      "locked_forward": run_locked_forward();
+      "locked_inject":  run_locked_inject();
+      "locked_repair":  run_locked_repair();
+      "unlock_write":   run_unlock_write();
+      "locked_order":   run_locked_order();
+      "locked_states":  run_locked_states();
+      default:          fail($sformatf("unknown test %s", name));
+    endcase
+  endtask
+
+  // Chained tests each start from a reset with the bench defaults.
+  task automatic restart();
+    apply_reset(4);
+    wait_ready();
+    ingress_noise = 1'b0;
+    fabric_noise = 1'b0;
+    egress_ready_percent = 100;
+    egress_hold = 1'b0;
+    hold_fills = 1'b0;
+    model.error_lines_on = 1'b0;
+    set_fabric(10, 60, 100);
+  endtask
+
   initial begin
+    int start;
+
     if (!$value$plusargs("test=%s", test_name))
       test_name = "workload";
+    case_name = test_name;
     if (!$value$plusargs("seed=%d", seed))
       seed = 1;
     random_state = 64'h2545_F491_4F6C_DD1D ^ (64'(seed) * 64'h9E37_79B9_7F4A_7C15);
@@ -2279,20 +2913,19 @@
     tick(8);
     wait_ready();
 
-    case (test_name)
-      "workload":     run_workload();
-      "burst":        run_burst();
-      "miss_storm":   run_miss_storm();
-      "config_race":  run_config_race();
-      "invalidate":   run_invalidate();
-      "errors":       run_errors();
-      "backpressure": run_backpressure();
-      "reset":        run_reset();
-      "random":       run_random();
-      default:        fail($sformatf("unknown test %s", test_name));
-    endcase
+    // A run may chain tests, named with commas between them.
+    start = 0;
+    for (int i = 0; i <= test_name.len(); i++)
+      if (i == test_name.len() || test_name.getc(i) == ",") begin
+        if (start > 0)
+          restart();
+        case_name = test_name.substr(start, i - 1);
+        start = i + 1;
+        max_edges = edge_index + 60000;
+        run_test(case_name);
+        drain();
+      end
 
-    drain();
     if (model.pending.size() != 0)
       fail($sformatf("%0d transfers never left on egress", model.pending.size()));
     finish_run();
