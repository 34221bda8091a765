--- a/rtl/axi_regs.sv
+++ b/rtl/axi_regs.sv
@@ -47,6 +47,7 @@
   input  logic [PARTITIONS-1:0][15:0]       skipped,
   input  logic                              clearing,
   input  logic [15:0]                       frames,
+  input  logic [31:0]                       frame_flags,
   input  logic [4:0]                        events
 );
 
@@ -61,6 +62,7 @@
   localparam logic [9:0] WORD_STATUS = 10'h010;
   localparam logic [9:0] WORD_EVENTS = 10'h011;
   localparam logic [9:0] WORD_FRAMES = 10'h012;
+  localparam logic [9:0] WORD_FRAME_FLAGS = 10'h013;
 
   localparam logic [1:0] RESP_OKAY = 2'b00;
   localparam logic [1:0] RESP_SLVERR = 2'b10;
@@ -115,7 +117,7 @@
   logic        hold_clk;
 
   function automatic logic word_mapped(logic [9:0] word);
-    return (word <= WORD_RELABEL) || ((word >= WORD_DROPPED) && (word <= WORD_FRAMES));
+    return (word <= WORD_RELABEL) || ((word >= WORD_DROPPED) && (word <= WORD_FRAME_FLAGS));
   endfunction
 
   // CORE RESET SEEN
@@ -308,7 +310,7 @@
   assign read_word = s_axi_araddr[11:2];
   assign read_mapped = word_mapped(read_word);
   assign read_status = read_word == WORD_STATUS;
-  assign read_core = (read_word >= WORD_DROPPED) && (read_word <= WORD_FRAMES) && (read_word != WORD_EVENTS);
+  assign read_core = (read_word >= WORD_DROPPED) && (read_word <= WORD_FRAME_FLAGS) && (read_word != WORD_EVENTS);
 
   always_comb begin
     read_value = '0;
@@ -329,6 +331,7 @@
       WORD_STATUS: read_value = {30'd0, core_reset_seen, clearing};
       WORD_EVENTS: read_value = 32'(event_sticky);
       WORD_FRAMES: read_value = 32'(frames);
+      WORD_FRAME_FLAGS: read_value = frame_flags;
       default: read_value = '0;
     endcase
   end
--- a/rtl/frame_flags.sv
+++ b/rtl/frame_flags.sv
@@ -0,0 +1,168 @@
+// Per-frame counts of saturated and relabeled points, copied at each frame's last point.
+module frame_flags
+  import srr_pkg::*;
+(
+  input  logic        clk,
+  input  logic        rst_n,
+  input  logic        scan_en,
+  input  logic        point_take,        // a point enters the point stage
+  input  logic        point_first,       // that point is row 0, column 0
+  input  logic        point_saturated,   // its saturated flag
+  input  logic        point_relabeled,   // its relabeled flag
+  input  logic        frame_done,        // that point is the last of a frame
+  output logic [31:0] frame_flags        // [13:0] saturated, [29:16] relabeled, [31:30] tag
+);
+
+  logic [13:0] saturated_count;
+  logic [13:0] relabeled_count;
+  logic [13:0] saturated_next;
+  logic [13:0] relabeled_next;
+  logic [13:0] saturated_held;
+  logic [13:0] relabeled_held;
+  logic [1:0]  tag;
+  logic        saturated_load;
+  logic        relabeled_load;
+  logic        saturated_low_clk;
+  logic        saturated_high_clk;
+  logic        relabeled_low_clk;
+  logic        relabeled_high_clk;
+  logic [3:0]  held_clk;
+
+  // COUNTERS
+  // Point (0,0) loads its own flag in place of adding it, so a frame's count
+  // starts at its first point and an abandoned frame's count is dropped.
+  // Nothing else clears a counter but the core reset.
+  assign saturated_next = point_first ? 14'(point_saturated) : saturated_count + 14'(point_saturated);
+  assign relabeled_next = point_first ? 14'(point_relabeled) : relabeled_count + 14'(point_relabeled);
+  assign saturated_load = point_take && (point_first || point_saturated);
+  assign relabeled_load = point_take && (point_first || point_relabeled);
+
+  // Each clock gate drives at most eight flops, the kit's fanout limit.
+  clock_gate u_saturated_low_gate (
+    .clk       (clk),
+    .enable    (saturated_load),
+    .scan_en   (scan_en),
+    .gated_clk (saturated_low_clk)
+  );
+
+  clock_gate u_saturated_high_gate (
+    .clk       (clk),
+    .enable    (saturated_load),
+    .scan_en   (scan_en),
+    .gated_clk (saturated_high_clk)
+  );
+
+  always_ff @(posedge saturated_low_clk or negedge rst_n) begin
+    if (!rst_n) begin
+      saturated_count[6:0] <= '0;
+    end else begin
+      saturated_count[6:0] <= saturated_next[6:0];
+    end
+  end
+
+  always_ff @(posedge saturated_high_clk or negedge rst_n) begin
+    if (!rst_n) begin
+      saturated_count[13:7] <= '0;
+    end else begin
+      saturated_count[13:7] <= saturated_next[13:7];
+    end
+  end
+
+  clock_gate u_relabeled_low_gate (
+    .clk       (clk),
+    .enable    (relabeled_load),
+    .scan_en   (scan_en),
+    .gated_clk (relabeled_low_clk)
+  );
+
+  clock_gate u_relabeled_high_gate (
+    .clk       (clk),
+    .enable    (relabeled_load),
+    .scan_en   (scan_en),
+    .gated_clk (relabeled_high_clk)
+  );
+
+  always_ff @(posedge relabeled_low_clk or negedge rst_n) begin
+    if (!rst_n) begin
+      relabeled_count[6:0] <= '0;
+    end else begin
+      relabeled_count[6:0] <= relabeled_next[6:0];
+    end
+  end
+
+  always_ff @(posedge relabeled_high_clk or negedge rst_n) begin
+    if (!rst_n) begin
+      relabeled_count[13:7] <= '0;
+    end else begin
+      relabeled_count[13:7] <= relabeled_next[13:7];
+    end
+  end
+
+  // HELD COUNTS
+  // The last point of a frame copies both counts with that point's flags
+  // added, and steps the tag, all at one edge.
+  clock_gate u_held_gate0 (
+    .clk       (clk),
+    .enable    (frame_done),
+    .scan_en   (scan_en),
+    .gated_clk (held_clk[0])
+  );
+
+  clock_gate u_held_gate1 (
+    .clk       (clk),
+    .enable    (frame_done),
+    .scan_en   (scan_en),
+    .gated_clk (held_clk[1])
+  );
+
+  clock_gate u_held_gate2 (
+    .clk       (clk),
+    .enable    (frame_done),
+    .scan_en   (scan_en),
+    .gated_clk (held_clk[2])
+  );
+
+  clock_gate u_held_gate3 (
+    .clk       (clk),
+    .enable    (frame_done),
+    .scan_en   (scan_en),
+    .gated_clk (held_clk[3])
+  );
+
+  always_ff @(posedge held_clk[0] or negedge rst_n) begin
+    if (!rst_n) begin
+      saturated_held[7:0] <= '0;
+    end else begin
+      saturated_held[7:0] <= saturated_next[7:0];
+    end
+  end
+
+  always_ff @(posedge held_clk[1] or negedge rst_n) begin
+    if (!rst_n) begin
+      saturated_held[13:8] <= '0;
+      tag <= '0;
+    end else begin
+      saturated_held[13:8] <= saturated_next[13:8];
+      tag <= tag + 2'd1;
+    end
+  end
+
+  always_ff @(posedge held_clk[2] or negedge rst_n) begin
+    if (!rst_n) begin
+      relabeled_held[6:0] <= '0;
+    end else begin
+      relabeled_held[6:0] <= relabeled_next[6:0];
+    end
+  end
+
+  always_ff @(posedge held_clk[3] or negedge rst_n) begin
+    if (!rst_n) begin
+      relabeled_held[13:7] <= '0;
+    end else begin
+      relabeled_held[13:7] <= relabeled_next[13:7];
+    end
+  end
+
+  assign frame_flags = {tag, relabeled_held, 2'd0, saturated_held};
+
+endmodule
--- a/rtl/srr_top.sv
+++ b/rtl/srr_top.sv
@@ -125,6 +125,9 @@
   // STATUS
   logic [15:0]                          frames;
   logic [4:0]                           events;
+  logic                                 point_take;
+  logic                                 point_first;
+  logic [31:0]                          frame_flags;
 
   assign scan_out = '0;
 
@@ -381,6 +384,23 @@
     .events        (events)
   );
 
+  // FRAME FLAG COUNTS
+  // A point enters the point stage on the handshake that FRAMES counts.
+  assign point_take = point_valid && point_ready;
+  assign point_first = point_data[63:50] == 14'd0;
+
+  frame_flags u_frame_flags (
+    .clk             (clk),
+    .rst_n           (core_rst_n),
+    .scan_en         (scan_en),
+    .point_take      (point_take),
+    .point_first     (point_first),
+    .point_saturated (point_data[49]),
+    .point_relabeled (point_data[47]),
+    .frame_done      (frame_done),
+    .frame_flags     (frame_flags)
+  );
+
   // REGISTERS
   axi_regs u_axi_regs (
     .clk            (axi_clk),
@@ -413,6 +433,7 @@
     .skipped        (sts_skipped),
     .clearing       (|sts_clearing),
     .frames         (frames),
+    .frame_flags    (frame_flags),
     .events         (events)
   );
 
