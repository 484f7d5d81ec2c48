--- a/rtl/top/tdf_top.v
+++ b/rtl/top/tdf_top.v
@@ -94,7 +94,7 @@
     .stage1_take         (stage1_take),
     .stage4_valid        (stage4_valid),
     .stage4_header       (stage4_header),
-    .stage4_reason       (stage4_reason),
+    .stage4_reason_out   (stage4_reason),
     .stage4_dispatch_one (stage4_dispatch_one),
     .stage4_dispatch_all (stage4_dispatch_all),
     .stage4_write        (stage4_write),
--- a/rtl/top/tdf_top_context.v
+++ b/rtl/top/tdf_top_context.v
@@ -15,7 +15,7 @@
   // Stage 4 towards allocation
   output reg           stage4_valid,
   output reg  [159:0]  stage4_header,
-  output reg  [3:0]    stage4_reason,
+  output wire [3:0]    stage4_reason_out,
   output reg           stage4_dispatch_one,
   output reg           stage4_dispatch_all,
   output reg           stage4_write,
@@ -31,7 +31,8 @@
   output wire          init_done
 );
 
-  localparam [1:0] LOCK_RUN = 2'd2;
+  localparam [1:0] LOCK_LOCKED = 2'd1;
+  localparam [1:0] LOCK_RUN    = 2'd2;
 
   // --------------------------------------------------------------------------
   // Pipeline control
@@ -40,13 +41,23 @@
   reg         stage2_valid;
   reg         stage3_valid;
   reg  [56:0] stage4_context;
+  reg  [2:0]  stage4_reason;
+
+  // A CTX_WRITE refused in stage 4 (reason 13) holds its place like a write,
+  // so that it waits for its stream's older requests, but writes nothing,
+  // forwards nothing and leaves an armed context injection armed. A write's
+  // reason is 0 or 13, so a refused write is a write with reason bit 0 set,
+  // and bit 3 of the reason, which no other top-level check sets, is that
+  // flag.
+  wire stage4_refused = stage4_write & stage4_reason[0];
+  assign stage4_reason_out = {stage4_refused, stage4_reason};
 
   wire stage4_ready = ~stage4_valid | stage4_take;
   wire stage3_move  = stage3_valid & stage4_ready;
   wire stage3_ready = ~stage3_valid | stage4_ready;
   wire stage2_move  = stage2_valid & stage3_ready;
   wire stage2_ready = ~stage2_valid | stage3_ready;
-  wire write_now    = stage4_take & stage4_write;
+  wire write_now    = stage4_take & stage4_write & ~stage4_refused;
 
   // The context SRAM has one port, so no read is issued at a write edge.
   assign stage1_take = stage1_valid & stage2_ready & ~write_now;
@@ -200,8 +211,9 @@
   reg          stage3_uncorrectable;
 
   wire pending_write = stage4_valid & stage4_write;
-  wire forward2      = pending_write & (stage4_header[11:4] == stage2_header[11:4]);
-  wire forward3      = pending_write & (stage4_header[11:4] == stage3_header[11:4]);
+  wire forward_write = pending_write & ~stage4_refused;
+  wire forward2      = forward_write & (stage4_header[11:4] == stage2_header[11:4]);
+  wire forward3      = forward_write & (stage4_header[11:4] == stage3_header[11:4]);
 
   wire [56:0] capture_word          = forward2 ? stage4_context : stage2_corrected;
   wire        capture_uncorrectable = forward2 ? inject_arm[1] : stage2_double;
@@ -294,6 +306,14 @@
       reason = 4'd1;
   end
 
+  // A CTX_WRITE is refused when the word that it would replace is valid,
+  // has no uncorrectable error and is locked or running. Its reason, 0
+  // above, becomes 13.
+  wire refused = is_ctx_write & context_valid & ~uncorrectable
+               & ((lock_state == LOCK_LOCKED) | (lock_state == LOCK_RUN));
+
+  wire [3:0] reason_code = reason | {refused, refused, 1'b0, refused};
+
   wire inject_slice = is_inject & (inject_kind != 3'd0) & ~inject_kind[2];
   wire dispatch_one = (is_request & (request_reason == 4'd0)) | inject_slice;
   wire write        = is_ctx_write | (is_lock_set & ~uncorrectable);
@@ -334,7 +354,7 @@
 
   always @(posedge stage4_clk) begin
     stage4_header       <= stage3_header;
-    stage4_reason       <= reason;
+    stage4_reason       <= reason_code[2:0];
     stage4_dispatch_one <= dispatch_one;
     stage4_dispatch_all <= is_page_inv;
     stage4_write        <= write;
