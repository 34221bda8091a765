deliberate test bug: the counters clear when the first result of zone 0 opens a frame, not at point (0, 0)
--- a/rtl/frame_flags.sv
+++ b/rtl/frame_flags.sv
@@ -10,6 +10,7 @@
   input  logic        point_saturated,   // its saturated flag
   input  logic        point_relabeled,   // its relabeled flag
   input  logic        frame_done,        // that point is the last of a frame
+  input  logic        frame_open,        // the first result of zone 0 enters the window
   output logic [31:0] frame_flags        // [13:0] saturated, [29:16] relabeled, [31:30] tag
 );
 
@@ -32,10 +33,10 @@
   // Point (0,0) loads its own flag in place of adding it, so a frame's count
   // starts at its first point and an abandoned frame's count is dropped.
   // Nothing else clears a counter but the core reset.
-  assign saturated_next = point_first ? 14'(point_saturated) : saturated_count + 14'(point_saturated);
-  assign relabeled_next = point_first ? 14'(point_relabeled) : relabeled_count + 14'(point_relabeled);
-  assign saturated_load = point_take && (point_first || point_saturated);
-  assign relabeled_load = point_take && (point_first || point_relabeled);
+  assign saturated_next = frame_open ? 14'd0 : saturated_count + 14'(point_saturated);
+  assign relabeled_next = frame_open ? 14'd0 : relabeled_count + 14'(point_relabeled);
+  assign saturated_load = frame_open || (point_take && point_saturated);
+  assign relabeled_load = frame_open || (point_take && point_relabeled);
 
   // Each clock gate drives at most eight flops, the kit's fanout limit.
   clock_gate u_saturated_low_gate (
--- a/rtl/srr_top.sv
+++ b/rtl/srr_top.sv
@@ -398,6 +398,7 @@
     .point_saturated (point_data[49]),
     .point_relabeled (point_data[47]),
     .frame_done      (frame_done),
+    .frame_open      (result_valid && result_ready && result_row == 7'd0 && result_column == 7'd0),
     .frame_flags     (frame_flags)
   );
 
