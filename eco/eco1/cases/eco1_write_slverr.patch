deliberate test bug: a write to 0x04C answers SLVERR, the release decode
--- a/rtl/axi_regs.sv
+++ b/rtl/axi_regs.sv
@@ -194,7 +194,7 @@
   end
 
   // WRITE RESPONSE
-  assign write_mapped = word_mapped(write_word);
+  assign write_mapped = word_mapped(write_word) && (write_word != WORD_FRAME_FLAGS);
 
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
