deliberate test bug: the FRAME_FLAGS tag does not step
--- a/rtl/frame_flags.sv
+++ b/rtl/frame_flags.sv
@@ -143,7 +143,7 @@
       tag <= '0;
     end else begin
       saturated_held[13:8] <= saturated_next[13:8];
-      tag <= tag + 2'd1;
+      tag <= tag;
     end
   end
 
