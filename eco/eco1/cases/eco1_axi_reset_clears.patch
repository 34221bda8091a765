deliberate test bug: axi_rst_n alone also clears FRAME_FLAGS and its counters
--- a/rtl/srr_top.sv
+++ b/rtl/srr_top.sv
@@ -391,7 +391,7 @@
 
   frame_flags u_frame_flags (
     .clk             (clk),
-    .rst_n           (core_rst_n),
+    .rst_n           (core_rst_n && axi_rst_n),
     .scan_en         (scan_en),
     .point_take      (point_take),
     .point_first     (point_first),
