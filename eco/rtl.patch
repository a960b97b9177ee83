--- a/rtl/haast_lsu.sv
+++ b/rtl/haast_lsu.sv
@@ -830,14 +830,13 @@
 
   // Errors are reported from the fault registers, while the faulting
   // unit's address and operation registers still hold their values. The
-  // fault bits first form a one-hot select of the lowest unit, which keeps
-  // their load small.
+  // fault bits and the age matrix first form a one-hot select of the oldest
+  // faulting unit. A fault bit is high once busy has fallen, but a unit's
+  // age row and column change only when it accepts again, at the earliest
+  // on the edge that records the error, so the matrix still orders every
+  // pair of faulting units.
   for (genvar u = 0; u < NUM_UNITS; u++) begin : gen_error
-    if (u == 0) begin : gen_lowest
-      assign error_first[u] = unit_fault[u];
-    end else begin : gen_higher
-      assign error_first[u] = unit_fault[u] & ~|unit_fault[u-1:0];
-    end
+    assign error_first[u] = unit_fault[u] & ~|(unit_fault & age[u]);
   end
 
   always_comb begin
