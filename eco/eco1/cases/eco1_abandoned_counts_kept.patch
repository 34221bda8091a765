deliberate test bug: the counters clear at the copy and point (0, 0) adds, so an abandoned frame's counts are kept
--- a/rtl/frame_flags.sv
+++ b/rtl/frame_flags.sv
@@ -32,10 +32,10 @@
   // Point (0,0) loads its own flag in place of adding it, so a frame's count
   // starts at its first point and an abandoned frame's count is dropped.
   // Nothing else clears a counter but the core reset.
-  assign saturated_next = point_first ? 14'(point_saturated) : saturated_count + 14'(point_saturated);
-  assign relabeled_next = point_first ? 14'(point_relabeled) : relabeled_count + 14'(point_relabeled);
-  assign saturated_load = point_take && (point_first || point_saturated);
-  assign relabeled_load = point_take && (point_first || point_relabeled);
+  assign saturated_next = saturated_count + 14'(point_saturated);
+  assign relabeled_next = relabeled_count + 14'(point_relabeled);
+  assign saturated_load = point_take && (frame_done || point_saturated);
+  assign relabeled_load = point_take && (frame_done || point_relabeled);
 
   // Each clock gate drives at most eight flops, the kit's fanout limit.
   clock_gate u_saturated_low_gate (
@@ -56,7 +56,7 @@
     if (!rst_n) begin
       saturated_count[6:0] <= '0;
     end else begin
-      saturated_count[6:0] <= saturated_next[6:0];
+      saturated_count[6:0] <= frame_done ? '0 : saturated_next[6:0];
     end
   end
 
@@ -64,7 +64,7 @@
     if (!rst_n) begin
       saturated_count[13:7] <= '0;
     end else begin
-      saturated_count[13:7] <= saturated_next[13:7];
+      saturated_count[13:7] <= frame_done ? '0 : saturated_next[13:7];
     end
   end
 
@@ -86,7 +86,7 @@
     if (!rst_n) begin
       relabeled_count[6:0] <= '0;
     end else begin
-      relabeled_count[6:0] <= relabeled_next[6:0];
+      relabeled_count[6:0] <= frame_done ? '0 : relabeled_next[6:0];
     end
   end
 
@@ -94,7 +94,7 @@
     if (!rst_n) begin
       relabeled_count[13:7] <= '0;
     end else begin
-      relabeled_count[13:7] <= relabeled_next[13:7];
+      relabeled_count[13:7] <= frame_done ? '0 : relabeled_next[13:7];
     end
   end
 
