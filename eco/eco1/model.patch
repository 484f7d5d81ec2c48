--- a/model/Makefile
+++ b/model/Makefile
@@ -10,7 +10,9 @@
 TIME_LIMIT ?= 300
 
 MODELS := tdf_messages tdf_slice_pipeline
-FAULTS := 1 2 3 4
+
+FAULTS_tdf_messages       := 1 2 3 4 5 6
+FAULTS_tdf_slice_pipeline := 1 2 3 4
 
 RUMUR_FLAGS = --threads $(THREADS) --set-capacity 1000000000 --pack-state off \
               --colour off
@@ -24,7 +26,7 @@
 
 model: $(MODELS:%=$(BUILD)/%.pass)
 
-faults: $(foreach m,$(MODELS),$(FAULTS:%=$(BUILD)/$(m)_fault%.fail))
+faults: $(foreach m,$(MODELS),$(FAULTS_$(m):%=$(BUILD)/$(m)_fault%.fail))
 
 tools:
 	@command -v $(RUMUR) >/dev/null || { echo "rumur not found (apt-get install -y rumur)"; exit 1; }
@@ -44,7 +46,7 @@
 	grep -q '^  FAULT: *$(2);' $$@
 endef
 
-$(foreach m,$(MODELS),$(foreach f,$(FAULTS),$(eval $(call fault_source,$(m),$(f)))))
+$(foreach m,$(MODELS),$(foreach f,$(FAULTS_$(m)),$(eval $(call fault_source,$(m),$(f)))))
 
 $(BUILD)/%.c: $(BUILD)/%.m | tools
 	$(RUMUR) --quiet $(RUMUR_FLAGS) --deadlock-detection $(call deadlock,$@) --output $@ $<
--- a/model/tdf_messages.m
+++ b/model/tdf_messages.m
@@ -20,7 +20,8 @@
   -- Fault selection for the negative runs, 0 in the real model:
   -- 1 lock change does not wait, 2 invalidation marks only fills of its
   -- own page, 3 slice ends initialization with pre-reset fills outstanding,
-  -- 4 miss joins a fill whose response has arrived.
+  -- 4 miss joins a fill whose response has arrived, 5 refused context
+  -- write still writes, 6 refused context write does not wait.
   FAULT:         0;
 
 -- ----------------------------------------------------------------------------
@@ -38,20 +39,25 @@
   Domain:     0..1;
 
   Kind:       enum { REQUEST, CTX_WRITE, LOCK_SET, PAGE_INV };
-  Lock:       enum { LOCKED, RUN };
-  Reason:     enum { PASS, NOT_RUNNING, DOMAIN_MISMATCH, FILL_ERROR };
+  Reason:     enum { PASS, NOT_RUNNING, DOMAIN_MISMATCH, FILL_ERROR,
+                     CONTEXT_LOCKED };
   TrackState: enum { WAITING, COMPLETE };
   MissState:  enum { FREE, WAIT, READY };
   FillState:  enum { IDLE, ASKED, READ };
 
+  -- UNLOCKED stands for every word that a context write may replace:
+  -- CONFIG_UNLOCKED, ERROR, invalid, or read with an uncorrectable error.
+  Lock:       enum { UNLOCKED, LOCKED, RUN };
+
   Context: record
     lock:   Lock;
     domain: Domain;
   end;
 
-  -- Checker fields: expect is the context after every configuration packet
-  -- ahead of the request, allowed the table values that the request may see,
-  -- and ahead the count of older transfers not yet on egress.
+  -- Checker fields: expect is the context that a request must read or a
+  -- configuration packet must leave, allowed the table values that the
+  -- request may see, and ahead the count of older transfers not yet on
+  -- egress.
   Transfer: record
     kind:    Kind;
     page:    PageId;
@@ -163,6 +169,11 @@
   return DOMAIN_MISMATCH;
 end;
 
+function write_refused(c: Context): boolean;
+begin
+  return c.lock = LOCKED | c.lock = RUN;
+end;
+
 function free_entry_exists(s: SliceId): boolean;
 begin
   return exists e: EntryId do slice[s].miss[e].state = FREE end;
@@ -336,7 +347,10 @@
     x.kind := CTX_WRITE;
     x.update.lock := l;
     x.update.domain := d;
-    host_context := x.update;
+    if !write_refused(host_context) then
+      host_context := x.update;
+    end;
+    x.expect := host_context;
     host_issue(x);
   end;
 end;
@@ -352,6 +366,7 @@
     x.kind := LOCK_SET;
     x.update.lock := l;
     host_context.lock := l;
+    x.expect := host_context;
     host_issue(x);
   end;
 end;
@@ -430,22 +445,36 @@
   ingress_pop();
 end;
 
+-- A refused context write writes nothing but still waits for the older
+-- requests, because it is decided on the word current after them.
 rule "stage 4 lock-state change"
   ingress_count > 0
   & (ingress[0].kind = CTX_WRITE | ingress[0].kind = LOCK_SET)
   & track_count < TRACKER
-  & (FAULT = 1 | !requests_in_tracker())
+  & (FAULT = 1 | !requests_in_tracker()
+     | FAULT = 6 & ingress[0].kind = CTX_WRITE & write_refused(context))
 ==>
+var
+  reason: Reason;
 begin
   assert !requests_in_tracker()
-    "lock-state change took effect before an older request left";
+    "lock-state change made before an older request left";
 
-  if ingress[0].kind = CTX_WRITE then
-    context := ingress[0].update;
-  else
+  reason := PASS;
+  if ingress[0].kind = LOCK_SET then
     context.lock := ingress[0].update.lock;
+  elsif write_refused(context) then
+    reason := CONTEXT_LOCKED;
+    if FAULT = 5 then
+      context := ingress[0].update;
+    end;
+  else
+    context := ingress[0].update;
   end;
-  track_allocate(ingress[0], COMPLETE, PASS, 0);
+  assert context = ingress[0].expect
+    "configuration packet left a context other than the host's";
+
+  track_allocate(ingress[0], COMPLETE, reason, 0);
   ingress_pop();
 end;
 
@@ -682,7 +711,7 @@
   undefine tracker;
   head := 0;
   track_count := 0;
-  context.lock := LOCKED;
+  context.lock := UNLOCKED;
   context.domain := 0;
   host_context := context;
 
