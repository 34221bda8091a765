deliberate test bug: a FRAME_FLAGS read in the cycle of the copy returns the new value
--- a/rtl/frame_flags.sv
+++ b/rtl/frame_flags.sv
@@ -163,6 +163,7 @@
     end
   end
 
-  assign frame_flags = {tag, relabeled_held, 2'd0, saturated_held};
+  assign frame_flags = frame_done ? {tag + 2'd1, relabeled_next, 2'd0, saturated_next}
+                                   : {tag, relabeled_held, 2'd0, saturated_held};
 
 endmodule
