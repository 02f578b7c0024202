--- a/rtl/vxp_reorder.sv
+++ b/rtl/vxp_reorder.sv
@@ -517,12 +517,16 @@
   // later if it changed it. A read is issued in any cycle that carries no write
   // back and does not follow another issue, so two accesses are always two
   // cycles apart, which is what the forwarding below relies on.
+  // A read is also held back three cycles after another access, because that
+  // access may write back in the cycle the next read would take. Two accesses
+  // three cycles apart would otherwise push every later read one cycle late,
+  // and the port would serve one access every 3 cycles while requests wait.
   logic        issue_open;
   logic        link_ready;
   logic [31:0] slot_pending;
 
   always_comb begin
-    issue_open = !clearing && !write_back && !stage_valid[1];
+    issue_open = !clearing && !write_back && !stage_valid[1] && !stage_valid[3];
   end
 
   // A link waits until every word of its slot has left the write queue. The
