deliberate test bug: the core reset does not clear FRAME_FLAGS
--- a/rtl/frame_flags.sv
+++ b/rtl/frame_flags.sv
@@ -131,7 +131,7 @@
 
   always_ff @(posedge held_clk[0] or negedge rst_n) begin
     if (!rst_n) begin
-      saturated_held[7:0] <= '0;
+      saturated_held[7:0] <= saturated_held[7:0];
     end else begin
       saturated_held[7:0] <= saturated_next[7:0];
     end
@@ -139,8 +139,8 @@
 
   always_ff @(posedge held_clk[1] or negedge rst_n) begin
     if (!rst_n) begin
-      saturated_held[13:8] <= '0;
-      tag <= '0;
+      saturated_held[13:8] <= saturated_held[13:8];
+      tag <= tag;
     end else begin
       saturated_held[13:8] <= saturated_next[13:8];
       tag <= tag + 2'd1;
@@ -149,7 +149,7 @@
 
   always_ff @(posedge held_clk[2] or negedge rst_n) begin
     if (!rst_n) begin
-      relabeled_held[6:0] <= '0;
+      relabeled_held[6:0] <= relabeled_held[6:0];
     end else begin
       relabeled_held[6:0] <= relabeled_next[6:0];
     end
@@ -157,7 +157,7 @@
 
   always_ff @(posedge held_clk[3] or negedge rst_n) begin
     if (!rst_n) begin
-      relabeled_held[13:7] <= '0;
+      relabeled_held[13:7] <= relabeled_held[13:7];
     end else begin
       relabeled_held[13:7] <= relabeled_next[13:7];
     end
