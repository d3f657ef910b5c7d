--- a/rtl/sarm_bridge.sv
+++ b/rtl/sarm_bridge.sv
@@ -35,7 +35,6 @@
     CORE_IDLE,
     CORE_ISSUE,
     CORE_WAIT,
-    CORE_DRAIN,
     CORE_ACK
   } core_state_e;
 
@@ -119,18 +118,12 @@
         end
       end
 
-      // A coefficient write already handed on cannot be withdrawn, so a
-      // dropped one is drained before the next request is taken.
+      // A coefficient access that is not done when the request drops is
+      // withdrawn by the abort, a write before it enters the write buffer.
       CORE_WAIT: begin
         if (access_done) begin
           state_next = drop ? CORE_IDLE : CORE_ACK;
         end else if (drop) begin
-          state_next = write_q ? CORE_DRAIN : CORE_IDLE;
-        end
-      end
-
-      CORE_DRAIN: begin
-        if (access_done) begin
           state_next = CORE_IDLE;
         end
       end
@@ -158,7 +151,7 @@
   assign capture      = state_q == CORE_IDLE && state_next == CORE_ISSUE;
   assign answer_load  = state_q != CORE_ACK && state_next == CORE_ACK;
   assign access_valid = state_q == CORE_ISSUE && !drop;
-  assign access_abort = state_q == CORE_WAIT && drop && !write_q;
+  assign access_abort = state_q == CORE_WAIT && drop;
 
   // ==========================================================================
   // Acknowledge and core ready
