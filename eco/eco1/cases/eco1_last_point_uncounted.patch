deliberate test bug: FRAME_FLAGS takes the counts without the frame's last point
--- a/rtl/frame_flags.sv
+++ b/rtl/frame_flags.sv
@@ -133,7 +133,7 @@
     if (!rst_n) begin
       saturated_held[7:0] <= '0;
     end else begin
-      saturated_held[7:0] <= saturated_next[7:0];
+      saturated_held[7:0] <= saturated_count[7:0];
     end
   end
 
@@ -142,7 +142,7 @@
       saturated_held[13:8] <= '0;
       tag <= '0;
     end else begin
-      saturated_held[13:8] <= saturated_next[13:8];
+      saturated_held[13:8] <= saturated_count[13:8];
       tag <= tag + 2'd1;
     end
   end
@@ -151,7 +151,7 @@
     if (!rst_n) begin
       relabeled_held[6:0] <= '0;
     end else begin
-      relabeled_held[6:0] <= relabeled_next[6:0];
+      relabeled_held[6:0] <= relabeled_count[6:0];
     end
   end
 
@@ -159,7 +159,7 @@
     if (!rst_n) begin
       relabeled_held[13:7] <= '0;
     end else begin
-      relabeled_held[13:7] <= relabeled_next[13:7];
+      relabeled_held[13:7] <= relabeled_count[13:7];
     end
   end
 
