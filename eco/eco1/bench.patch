--- a/model/README.rst
+++ b/model/README.rst
@@ -15,6 +15,11 @@
 saturated flag. It also holds the relabel rule on a window and the 64-bit point format. Each step is
 a function that the bench can import.
 
+From release 1.3 the model also holds the frame flag counts (``FrameFlags``): the counters of
+saturated and relabeled points, loaded by point (0, 0), and ``FRAME_FLAGS`` with its two-bit tag,
+copied by a frame's last point. The bench keeps the same counters in ``srr_ref_pkg`` and checks
+``FRAME_FLAGS`` after every whole frame.
+
 .. code-block:: sh
 
    python3 model/srr_model.py table                       # T[0..64]
--- a/model/srr_model.py
+++ b/model/srr_model.py
@@ -277,6 +277,48 @@
     return points
 
 
+# FRAME FLAG COUNTS
+COUNT_MASK = 0x3FFF
+
+
+def frame_flags_word(saturated, relabeled, tag):
+    """FRAME_FLAGS: [13:0] saturated points, [29:16] relabeled points, [31:30] tag."""
+    return (saturated & COUNT_MASK) | ((relabeled & COUNT_MASK) << 16) | ((tag & 3) << 30)
+
+
+class FrameFlags:
+    """The two point counters and FRAME_FLAGS, stepped by each point that enters the point stage."""
+
+    def __init__(self):
+        self.reset()
+
+    def reset(self):
+        self.saturated = 0
+        self.relabeled = 0
+        self.tag = 0
+        self.value = 0
+
+    def point(self, point):
+        fields = unpack_point(point)
+        if fields["row"] == 0 and fields["column"] == 0:
+            self.saturated = fields["saturated"]
+            self.relabeled = fields["relabeled"]
+        else:
+            self.saturated += fields["saturated"]
+            self.relabeled += fields["relabeled"]
+        if fields["row"] == ROWS - 1 and fields["column"] == COLUMNS - 1:
+            self.tag = (self.tag + 1) % 4
+            self.value = frame_flags_word(self.saturated, self.relabeled, self.tag)
+        return self.value
+
+
+def frame_flag_counts(points):
+    """Saturated and relabeled points of one whole frame."""
+    saturated = sum((point >> 49) & 1 for point in points)
+    relabeled = sum((point >> 47) & 1 for point in points)
+    return saturated, relabeled
+
+
 def empty_frame():
     return [[PixelResult() for _ in range(COLUMNS)] for _ in range(ROWS)]
 
--- a/model/test_model.py
+++ b/model/test_model.py
@@ -171,6 +171,78 @@
     assert model.unpack_point(points[2 * 120 + 2])["relabeled"] == 0
 
 
+# FRAME FLAG COUNTS
+def flagged_frame():
+    frame = model.empty_frame()
+    frame[0][0] = model.PixelResult(peak1=(100 << 14) | 4000, saturated=True)
+    frame[0][2] = model.PixelResult(peak1=(100 << 14) | 10, peak2=(400 << 14) | 9, peak2_valid=True)
+    frame[50][60] = model.PixelResult(peak1=(80 << 14) | 9000, saturated=True)
+    frame[95][117] = model.PixelResult(peak1=(300 << 14) | 5000, saturated=True)
+    frame[95][119] = model.PixelResult(peak1=(302 << 14) | 20, peak2=(90 << 14) | 7, peak2_valid=True)
+    frame[94][119] = model.PixelResult(no_data=True)
+    return model.frame_points(frame, 4, 32)
+
+
+def test_frame_flags_word():
+    assert model.frame_flags_word(3, 2, 1) == 0x4002_0003
+    assert model.frame_flags_word(11520, 11520, 3) == 0xED00_2D00
+    assert model.frame_flags_word(0x4001, 0, 4) == 1
+
+
+def test_frame_flags_whole_frame():
+    points = flagged_frame()
+    assert model.frame_flag_counts(points) == (3, 2)
+    flags = model.FrameFlags()
+    for point in points[:-1]:
+        assert flags.point(point) == 0
+    assert flags.point(points[-1]) == model.frame_flags_word(3, 2, 1)
+
+
+def test_frame_flags_abandoned_frame_dropped():
+    points = flagged_frame()
+    flags = model.FrameFlags()
+    for point in points[:2 * 120]:
+        flags.point(point)
+    assert (flags.saturated, flags.relabeled, flags.value) == (1, 1, 0)
+    clean = model.frame_points(model.empty_frame(), 4, 32)
+    for point in clean:
+        flags.point(point)
+    assert flags.value == model.frame_flags_word(0, 0, 1)
+
+
+def test_frame_flags_tag_wraps_and_reset_clears():
+    points = flagged_frame()
+    flags = model.FrameFlags()
+    tags = []
+    for _ in range(5):
+        for point in points:
+            flags.point(point)
+        tags.append(flags.value >> 30)
+    assert tags == [1, 2, 3, 0, 1]
+    assert flags.value & 0x3FFF_3FFF == model.frame_flags_word(3, 2, 0)
+    flags.reset()
+    assert flags.value == 0
+    for point in points:
+        flags.point(point)
+    assert flags.value == model.frame_flags_word(3, 2, 1)
+
+
+def test_frame_flags_high_bits():
+    frame = model.empty_frame()
+    for row in range(40, 54):
+        for column in range(model.COLUMNS):
+            if column % 3 == 2:
+                frame[row][column] = model.PixelResult(peak1=(256 << 14) | 12, peak2=(416 << 14) | 8, peak2_valid=True)
+            else:
+                frame[row][column] = model.PixelResult(peak1=(256 << 14) | 16383, saturated=True)
+    points = model.frame_points(frame, 4, 32)
+    assert model.frame_flag_counts(points) == (1120, 560)
+    flags = model.FrameFlags()
+    for point in points:
+        flags.point(point)
+    assert flags.value == model.frame_flags_word(1120, 560, 1) == 0x4230_0460
+
+
 # PROPERTIES
 def test_divider_matches_floor():
     rng = random.Random(1)
--- a/tb/srr_ref_pkg.sv
+++ b/tb/srr_ref_pkg.sv
@@ -240,6 +240,50 @@
     return point;
   endfunction
 
+  // FRAME FLAG COUNTS
+  // The counters step on each point that enters the point stage. Point (0, 0)
+  // loads its own flags, and the frame's last point copies both counts and a
+  // two-bit tag into FRAME_FLAGS.
+  typedef struct {
+    int          saturated;
+    int          relabeled;
+    int          tag;
+    logic [31:0] value;
+  } frame_flags_t;
+
+  localparam frame_flags_t FRAME_FLAGS_RESET = '{saturated: 0, relabeled: 0, tag: 0, value: 32'h0};
+
+  function automatic logic [31:0] frame_flags_word(int saturated, int relabeled, int tag);
+    logic [31:0] word;
+    word = '0;
+    word[13:0] = saturated[13:0];
+    word[29:16] = relabeled[13:0];
+    word[31:30] = tag[1:0];
+    return word;
+  endfunction
+
+  function automatic frame_flags_t frame_flags_point(frame_flags_t flags, logic [63:0] point);
+    frame_flags_t next;
+    next = flags;
+    if (point[63:57] == 0 && point[56:50] == 0) begin
+      next.saturated = point[49];
+      next.relabeled = point[47];
+    end else begin
+      next.saturated = flags.saturated + point[49];
+      next.relabeled = flags.relabeled + point[47];
+    end
+    if (point[63:57] == ROWS - 1 && point[56:50] == COLUMNS - 1) begin
+      next.tag = (flags.tag + 1) % 4;
+      next.value = frame_flags_word(next.saturated, next.relabeled, next.tag);
+    end
+    return next;
+  endfunction
+
+  function automatic string frame_flags_text(logic [31:0] value);
+    return $sformatf("0x%08h (saturated %0d, relabeled %0d, tag %0d)", value, value[13:0], value[29:16],
+                     value[31:30]);
+  endfunction
+
   function automatic string point_text(logic [63:0] point);
     return $sformatf("row %0d col %0d sat %0d no_data %0d relabeled %0d peak2_valid %0d peak1 %0d/%0d peak2 %0d/%0d",
                      point[63:57], point[56:50], point[49], point[48], point[47], point[46],
--- a/tb/srr_tb.sv
+++ b/tb/srr_tb.sv
@@ -26,6 +26,7 @@
   localparam logic [11:0] ADDR_STATUS = 12'h040;
   localparam logic [11:0] ADDR_EVENTS = 12'h044;
   localparam logic [11:0] ADDR_FRAMES = 12'h048;
+  localparam logic [11:0] ADDR_FRAME_FLAGS = 12'h04C;
 
   localparam logic [1:0] RESP_OKAY = 2'b00;
   localparam logic [1:0] RESP_SLVERR = 2'b10;
--- a/tb/srr_tb_axi.svh
+++ b/tb/srr_tb_axi.svh
@@ -58,7 +58,7 @@
     case (address)
       ADDR_ID, ADDR_FILTER, ADDR_SAT_LEVEL, ADDR_MIN_OPEN, ADDR_RELABEL,
       12'h020, 12'h024, 12'h028, 12'h02C, 12'h030, 12'h034, 12'h038, 12'h03C,
-      ADDR_STATUS, ADDR_EVENTS, ADDR_FRAMES:
+      ADDR_STATUS, ADDR_EVENTS, ADDR_FRAMES, ADDR_FRAME_FLAGS:
         return 1'b1;
       default:
         return 1'b0;
@@ -66,7 +66,7 @@
   endfunction
 
   function automatic bit axi_core_status(logic [11:0] address);
-    return address >= 12'h020 && address <= ADDR_FRAMES && axi_mapped(address);
+    return address >= 12'h020 && address <= ADDR_FRAME_FLAGS && axi_mapped(address);
   endfunction
 
   function automatic logic [31:0] field_mask(logic [11:0] address);
@@ -419,7 +419,8 @@
     OP_WRITE,
     OP_EXPECT,
     OP_STATUS_QUIET,
-    OP_READ_SKIPPED
+    OP_READ_SKIPPED,
+    OP_FRAME_FLAGS
   } axi_op_kind_e;
 
   typedef struct {
@@ -427,6 +428,7 @@
     logic [11:0]  address;
     logic [31:0]  data;
     logic [3:0]   strobe;
+    int           frame;       // frame number of an OP_FRAME_FLAGS check
   } axi_op_t;
 
   axi_op_t axi_ops [$];
@@ -461,6 +463,16 @@
     axi_ops.push_back(op);
   endfunction
 
+  function automatic void queue_frame_flags(logic [31:0] expected, int frame);
+    axi_op_t op;
+    op.kind = OP_FRAME_FLAGS;
+    op.address = ADDR_FRAME_FLAGS;
+    op.data = expected;
+    op.strobe = 4'hF;
+    op.frame = frame;
+    axi_ops.push_back(op);
+  endfunction
+
   function automatic void queue_settings(lane_config_t lane, relabel_config_t relabel);
     queue_write(ADDR_FILTER, lane.width_m1);
     queue_write(ADDR_SAT_LEVEL, lane.sat_level);
--- a/tb/srr_tb_core.svh
+++ b/tb/srr_tb_core.svh
@@ -65,6 +65,7 @@
     int              saturated_count;
     int              no_data_count;
     int              peak_count;
+    longint          done_edge;           // transfer edge of the last point
 
     // Each final point matches the model's result of its pixel, after the
     // relabel rule over its neighbors; a skipped tile is no data as a whole.
@@ -161,6 +162,7 @@
       no_data_count = 0;
       peak_count = 0;
       received_count = 0;
+      done_edge = -1;
       order_reported = 1'b0;
       foreach (primary[row, column])
         primary[row][column] = '{default: 0};
@@ -244,6 +246,10 @@
   longint       ts_stall_cycles = 0;
   int           collisions_seen = 0;
   int           frames_completed = 0;
+  int           frames_since_reset = 0;   // FRAMES, saturating
+  frame_flags_t frame_flags = FRAME_FLAGS_RESET;
+  int           watch_point = -1;         // point index whose transfer edge is recorded
+  longint       watch_point_edge = -1;
   int           points_received = 0;
   longint       first_point_edge = -1;
   longint       last_point_edge = -1;
@@ -787,6 +793,7 @@
     if (first_point_edge < 0)
       first_point_edge = clock_edge;
     last_point_edge = clock_edge;
+    frame_flags = frame_flags_point(frame_flags, point);
     if (frames.size() == 0) begin
       fail($sformatf("point with no frame started at zone 0: %s", point_text(point)));
       return;
@@ -805,6 +812,8 @@
                      frame.number, row, frame.zones_closed));
     if (index == 0)
       frame.relabel_choices = relabel_choices_at(clock_edge);
+    if (index == watch_point)
+      watch_point_edge = clock_edge;
     frame.received[row][column] = point;
     frame.received_count++;
     if (column == COLUMNS - 1) begin
@@ -817,10 +826,33 @@
     end
     if (frame.received_count == ROWS * COLUMNS) begin
       frames_completed++;
+      if (frames_since_reset < COUNT_MAX)
+        frames_since_reset++;
+      frame.done_edge = clock_edge;
+      frame_flags_done(frame);
       void'(frames.pop_front());
     end
   endfunction
 
+  // The counters follow the points at the pins, which enter the point stage
+  // in the same order. Each whole frame is checked against its own points,
+  // and FRAME_FLAGS is read once the last point has left.
+  function automatic void frame_flags_done(frame_record frame);
+    int saturated;
+    int relabeled;
+    saturated = 0;
+    relabeled = 0;
+    foreach (frame.received[row, column]) begin
+      saturated += frame.received[row][column][49];
+      relabeled += frame.received[row][column][47];
+    end
+    if (frame_flags.value !== frame_flags_word(saturated, relabeled, frame_flags.tag))
+      fail($sformatf("frame %0d: frame flag model %s, the frame's points give %0d saturated and %0d relabeled",
+                     frame.number, frame_flags_text(frame_flags.value), saturated, relabeled));
+    info($sformatf("frame %0d complete: FRAME_FLAGS %s", frame.number, frame_flags_text(frame_flags.value)));
+    queue_frame_flags(frame_flags.value, frame.number);
+  endfunction
+
   // Relabel settings are latched at a frame's first point from the settings
   // committed at the latest zone start.
   function automatic relabel_list_t relabel_choices_at(longint clock_edge);
@@ -869,6 +901,7 @@
   ts_event_t   ts_waiting [PARTITIONS][$];
   int          pt_ready_percent = 100;
   longint      pt_hold_until = -1;
+  int          pt_hold_point = -1;      // pt_ready falls when this point index is presented
   bit          zone_start_held = 1'b0;  // tc_zone_start high outside the zone plans
   bit          ready_seen_after_reset = 1'b0;
   longint      ready_rise_edge = 0;
@@ -897,6 +930,8 @@
     accumulate_enabled = 1'b0;
     first_zone_pending = 1'b1;
     ready_seen_after_reset = 1'b0;
+    frames_since_reset = 0;
+    frame_flags = FRAME_FLAGS_RESET;
   endfunction
 
   // register writes that a zone carries, queued at an offset into it
@@ -957,6 +992,10 @@
         ts_code[partition] = 7'(random_next());
       end
     end
+    if (pt_hold_point >= 0 && pt_valid === 1'b1 && int'(pt_data[63:57]) * COLUMNS + int'(pt_data[56:50]) == pt_hold_point) begin
+      pt_hold_until = 64'h7FFF_FFFF_FFFF;
+      pt_hold_point = -1;
+    end
     pt_ready = (pt_hold_until >= next_edge) ? 1'b0 : random_chance(pt_ready_percent);
 
     // port checks and start-up
--- a/tb/srr_tb_frame.svh
+++ b/tb/srr_tb_frame.svh
@@ -3,12 +3,13 @@
   localparam int FRAME_NEXT_ZONES = 30;
   localparam int FRAME_HOLD_AFTER = 1600;   // cycles from the next frame's zone 1 start to the point release
   localparam int FRAME_MIN_RELABELS = 8;    // in rows 90 to 95
-  localparam int FRAME_SETTLE_LIMIT = 40000;
+  localparam int FRAME_SETTLE_LIMIT = 80000;
+  localparam int FRAME_RECORDS = 7;         // frames of the run, whole, partial and abandoned
 
   bit          frame_photons [ZONES];
-  bit          frame_skipped [2][ZONES];
+  bit          frame_skipped [FRAME_RECORDS][ZONES];
   int          frame_skip_count = 0;
-  frame_record frame_seen [2];
+  frame_record frame_seen [FRAME_RECORDS];
 
   function automatic void frame_patterns_clear();
     foreach (pixel_pattern[row, column])
@@ -30,7 +31,7 @@
 
   // Pattern zones carry their patterns and a weak random pixel elsewhere;
   // other zones with photons carry a random scene.
-  function automatic zone_plan frame_zone_plan(int zone);
+  function automatic zone_plan frame_zone_plan(int zone, int length = fast_zone);
     int shots [4] = '{FRAME_SHOTS, FRAME_SHOTS, FRAME_SHOTS, FRAME_SHOTS};
     bit patterned;
 
@@ -50,7 +51,7 @@
       end
     if (!patterned) begin
       scene_random(200);
-      return plan_standard(zone, fast_zone);
+      return plan_standard(zone, length);
     end
 
     /*verilator unroll_disable*/
@@ -68,7 +69,7 @@
               add_hit(partition, slot, code, subphase, count);
             end
         end
-    return plan_from_hits(zone, shots, fast_zone);
+    return plan_from_hits(zone, shots, length);
   endfunction
 
   // A run of skipped zones leaves its no-data results only at the next zone
@@ -88,7 +89,8 @@
 
   // A run of empty zones starts with a zone that is taken, and the others
   // follow in consecutive cycles, so they are skipped and leave as no-data points.
-  task automatic frame_play(int index, int first, int last);
+  // Zones with photons from slow_from on last as long as the shortest exposure.
+  task automatic frame_play(int index, int first, int last, int slow_from = ZONES);
     int zone;
     bit after_gap;
 
@@ -96,7 +98,7 @@
     zone = first;
     while (zone <= last) begin
       if (frame_photons[zone]) begin
-        play_zone(frame_zone_plan(zone));
+        play_zone(frame_zone_plan(zone, (zone >= slow_from) ? WORKLOAD_ZONE : fast_zone));
         if (zone == 0)
           frame_seen[index] = building_frame;
         if (after_gap)
@@ -291,4 +293,428 @@
       fail("frame run: no relabeled point in the next frame's first rows");
     info($sformatf("frame run: points of %0d zones checked, %0d zones skipped, %0d relabeled in rows 90 to 95, %0d in the next frame",
                    zones_checked, frame_skip_count, relabels_last, relabels_next));
+
+    frame_flag_counts();
+  endtask
+
+  // FRAME FLAG COUNTS
+  // Frame 1 has set FRAME_FLAGS and frame 2 is open. Writes and an AXI reset
+  // alone keep the value, and a core reset while rows of frame 2 leave and a
+  // FRAME_FLAGS read is in flight clears it. Four whole frames and an
+  // abandoned one follow, and both resets end the run.
+  localparam int FRAME_HOLD_FILL = 120;     // cycles for the skid register and the relabel engine to fill
+  localparam int FRAME_WAIT_LIMIT = 40000;
+  localparam int FRAME_CALIBRATION_POINT = ROWS * COLUMNS - 8;
+  localparam int FRAME_BLOCK_FIRST = 300;   // first zone of frame 7's block, row 40
+  localparam int FRAME_BLOCK_ZONES = 100;
+  localparam int FRAME_SATURATED_REACH = 1025;
+  localparam int FRAME_RELABELED_REACH = 513;
+
+  bit frame_copy_done = 1'b0;
+
+  task automatic frame_flag_counts();
+    logic [31:0] kept;
+    longint      zone_one_edge;
+    string       tags;
+    int          scanned;
+
+    // writes and an AXI reset alone
+    axi_wait_idle();
+    kept = frame_flags.value;
+    if (kept[13:0] == 0 || kept[29:16] == 0 || kept[31:30] != 2'd1)
+      fail($sformatf("frame run: FRAME_FLAGS %s after frame 1, expected both counts and tag 1",
+                     frame_flags_text(kept)));
+    frame_flags_write(~kept, 4'hF);
+    frame_flags_write(32'h0, 4'b0101);
+    frame_flags_axi_reset();
+
+    // core reset in frame 2
+    frame_flags_core_reset();
+
+    // Frame 3 has photons in rows 0 and 1 and in zones 697 and 710 to 719,
+    // whose pixels mostly need the neighbor scan. Its last zone and the next
+    // frame's zones 0 and 1 last as long as the shortest exposure, with
+    // pt_ready always high. Every other zone is skipped or empty, so that
+    // each of the later frames takes little more than its 11,520 points.
+    frame_flags_reads.delete();
+    frame_patterns_clear();
+    place_pattern(0, 0, PATTERN_SATURATED, 80);
+    place_pattern(0, 1, PATTERN_WEAK, 80);
+    place_pattern(1, 0, PATTERN_WEAK, 80);
+    place_pattern(94, 118, PATTERN_SATURATED, 70);
+    place_pattern(95, 119, PATTERN_WEAK, 70);
+    frame_mark_patterns(ROWS - 1);
+    frame_photons[697] = 1'b1;
+    for (int zone = 710; zone < ZONES; zone++)
+      frame_photons[zone] = 1'b1;
+    frame_play(2, 0, ZONES - 1, ZONES - 1);
+
+    // frame 4: its zones 0 and 1 open it while frame 3's last rows leave
+    frame_patterns_clear();
+    place_pattern(0, 1, PATTERN_SATURATED, 60);
+    place_pattern(0, 0, PATTERN_WEAK, 60);
+    place_pattern(95, 119, PATTERN_SATURATED, 75);
+    place_pattern(95, 118, PATTERN_WEAK, 75);
+    frame_mark_patterns(ROWS - 1);
+    play_zone(frame_zone_plan(0, WORKLOAD_ZONE));
+    frame_seen[3] = building_frame;
+    zone_one_edge = edge_count;
+    play_zone(frame_zone_plan(1, WORKLOAD_ZONE));
+    frame_play(3, 2, ZONES - 1);
+    if (frame_seen[2] == null || frame_seen[2].done_edge < 0) begin
+      fail("frame run: frame 3 did not complete");
+    end else begin
+      if (frame_seen[2].done_edge <= zone_one_edge + drain_reads)
+        fail($sformatf("frame run: the last point of frame 3 left at cycle %0d, before zone 0 of frame 4 had drained at cycle %0d",
+                       frame_seen[2].done_edge, zone_one_edge + drain_reads));
+      scanned = 0;
+      for (int row = 92; row < ROWS; row++)
+        for (int column = 0; column < COLUMNS; column++) begin
+          logic [63:0] point;
+          point = frame_seen[2].received[row][column];
+          scanned += !point[49] && !point[48] && point[46];
+        end
+      info($sformatf("frame run: frame 3 ended at cycle %0d with %0d scanned points in rows 92 to 95, frame 4's zone 1 started at cycle %0d",
+                     frame_seen[2].done_edge, scanned, zone_one_edge));
+    end
+
+    // frame 5, abandoned after rows 0 to 3 by frame 6's zone 0
+    frame_patterns_clear();
+    place_pattern(0, 0, PATTERN_SATURATED, 50);
+    place_pattern(1, 1, PATTERN_WEAK, 50);
+    place_pattern(0, 3, PATTERN_SATURATED, 30);
+    place_pattern(1, 3, PATTERN_WEAK, 30);
+    frame_mark_patterns(3);
+    frame_play(4, 0, 44);
+    frame_flags_abandon();
+
+    // frame 6: the FRAME_FLAGS read in the cycle of the copy returns the old value
+    frame_play(5, 2, ZONES - 1);
+    fork
+      frame_copy_read(0);
+    join_none
+
+    // frame 7: a read one AXI cycle after the copy returns the new value,
+    // and rows 40 to 53 set bit 10 of the saturated count and bit 9 of the
+    // relabeled count
+    frame_patterns_clear();
+    place_pattern(0, 0, PATTERN_SATURATED, 44);
+    place_pattern(0, 1, PATTERN_SATURATED, 44);
+    place_pattern(1, 1, PATTERN_WEAK, 44);
+    place_pattern(95, 118, PATTERN_SATURATED, 58);
+    place_pattern(95, 119, PATTERN_WEAK, 58);
+    frame_count_block(FRAME_BLOCK_FIRST, FRAME_BLOCK_FIRST + FRAME_BLOCK_ZONES - 1, 64);
+    frame_mark_patterns(ROWS - 1);
+    frame_play(6, 0, ZONES - 1);
+    frame_copy_wait();
+    fork
+      frame_copy_read(2);
+    join_none
+    end_traffic(0);
+    frame_copy_wait();
+    axi_wait_idle();
+    frame_count_reach(frame_seen[6]);
+
+    // tag over the five frames after the core reset
+    tags = "";
+    foreach (frame_flags_reads[index])
+      tags = {tags, $sformatf(" %0d", frame_flags_reads[index][31:30])};
+    info($sformatf("frame run: FRAME_FLAGS tags after frames 3 to 7:%s", tags));
+    if (frame_flags_reads.size() != 5 || frame_flags_reads[0][31:30] != 2'd1 || frame_flags_reads[1][31:30] != 2'd2 ||
+        frame_flags_reads[2][31:30] != 2'd2 || frame_flags_reads[3][31:30] != 2'd3 ||
+        frame_flags_reads[4][31:30] != 2'd0)
+      fail($sformatf("frame run: FRAME_FLAGS tags after frames 3 to 7 (frame 5 abandoned):%s, expected 1 2 2 3 0", tags));
+    if (frames_completed != 5)
+      fail($sformatf("frame run: %0d frames completed, expected 5", frames_completed));
+    for (int index = 2; index < FRAME_RECORDS; index++)
+      void'(frame_check_plan(index, (index == 4) ? 45 : ZONES));
+
+    frame_flags_both_resets();
+  endtask
+
+  // HIGH COUNT BITS
+  // Every pixel of the zones from first to last is saturated but those in
+  // every third column, which are weak at the same code and are relabeled by
+  // their saturated neighbors. A count bit stuck at 0 shows only once the
+  // count passes its weight, so frame 7 takes the saturated count past 1,024
+  // and the relabeled count past 512.
+  function automatic void frame_count_block(int first, int last, int code);
+    for (int zone = first; zone <= last; zone++)
+      for (int partition = 0; partition < PARTITIONS; partition++)
+        for (int slot = 0; slot < 4; slot++) begin
+          int row;
+          int column;
+          row = (zone / 15) * 2 + slot / 2;
+          column = partition * 30 + (zone % 15) * 2 + slot % 2;
+          place_pattern(row, column, (column % 3 == 2) ? PATTERN_WEAK : PATTERN_SATURATED, code);
+        end
+  endfunction
+
+  function automatic void frame_count_reach(frame_record frame);
+    int saturated;
+    int relabeled;
+    if (frame == null || frame.done_edge < 0) begin
+      fail("frame run: frame 7 did not complete");
+      return;
+    end
+    saturated = 0;
+    relabeled = 0;
+    foreach (frame.received[row, column]) begin
+      saturated += frame.received[row][column][49];
+      relabeled += frame.received[row][column][47];
+    end
+    if (saturated < FRAME_SATURATED_REACH || relabeled < FRAME_RELABELED_REACH)
+      fail($sformatf("frame run: frame 7 has %0d saturated and %0d relabeled points, expected at least %0d and %0d",
+                     saturated, relabeled, FRAME_SATURATED_REACH, FRAME_RELABELED_REACH));
+    info($sformatf("frame run: frame 7 has %0d saturated and %0d relabeled points", saturated, relabeled));
+  endfunction
+
+  // A write to FRAME_FLAGS answers OKAY and changes nothing.
+  task automatic frame_flags_write(logic [31:0] data, logic [3:0] strobe);
+    logic [31:0] value;
+    write_register(ADDR_FRAME_FLAGS, data, strobe);
+    read_register(ADDR_FRAME_FLAGS, value);
+    if (value !== frame_flags.value)
+      fail($sformatf("FRAME_FLAGS reads %s after a write of 0x%08h with strobes %b, expected %s",
+                     frame_flags_text(value), data, strobe, frame_flags_text(frame_flags.value)));
+  endtask
+
+  // A read in the first AXI cycle after axi_rst_n alone returns the kept value.
+  task automatic frame_flags_axi_reset();
+    logic [31:0] data;
+    bit          completed;
+    axi_reset_then_read(AXI_RESET_MIN, ADDR_FRAME_FLAGS, data, completed);
+    if (!completed)
+      fail("FRAME_FLAGS read in the first AXI cycle after axi_rst_n alone did not complete");
+    else if (data !== frame_flags.value)
+      fail($sformatf("FRAME_FLAGS reads %s in the first AXI cycle after axi_rst_n alone, expected the kept %s",
+                     frame_flags_text(data), frame_flags_text(frame_flags.value)));
+  endtask
+
+  // Zone 45 makes rows 2 and 3 of frame 2 final. While they leave, a read of
+  // FRAME_FLAGS is presented and rst_n alone falls two cycles later, after
+  // the read's address handshake. The read returns the value or 0 under the
+  // core-reset rule, and FRAME_FLAGS reads 0 from the first AXI cycle after
+  // the release.
+  task automatic frame_flags_core_reset();
+    logic [31:0] value;
+    logic [31:0] data;
+    logic [1:0]  response;
+    bit          completed;
+    bit          done;
+    longint      handshake_edge;
+    int          waited;
+
+    frame_play(1, 31, 44);
+    play_zone(plan_standard(45, 1));
+    waited = 0;
+    while (frame_seen[1].received_count < 2 * COLUMNS + 40 && waited < FRAME_WAIT_LIMIT) begin
+      core_cycle();
+      waited++;
+    end
+    if (frame_seen[1].received_count < 2 * COLUMNS + 40 || frame_seen[1].received_count >= 4 * COLUMNS)
+      fail($sformatf("frame run: %0d points of frame 2 out at the core reset, expected part of row 2",
+                     frame_seen[1].received_count));
+    axi_wait_idle();
+    value = frame_flags.value;
+    done = 1'b0;
+    fork
+      begin
+        axi_read(ADDR_FRAME_FLAGS, data, response, completed);
+        handshake_edge = axi_read_address_edge;
+        done = 1'b1;
+      end
+    join_none
+    idle(2);
+    core_reset_pulse(CORE_RESET_MIN);
+    while (!done)
+      core_cycle();
+    if (!completed || response !== RESP_OKAY)
+      fail("FRAME_FLAGS read across a core reset did not complete");
+    else if (!core_read_allowed(data, handshake_edge, value, 32'h0))
+      fail($sformatf("FRAME_FLAGS read across a core reset in frame 2 returns %s, expected %s or 0 under the core-reset rule",
+                     frame_flags_text(data), frame_flags_text(value)));
+    expect_core_read(ADDR_FRAME_FLAGS, 32'h0, "in the first AXI cycle after rst_n alone, in frame 2");
+    expect_core_status("after a core reset in frame 2 and a FRAME_FLAGS read");
+    wait_ready();
+  endtask
+
+  // Frame 6's zone 0 abandons frame 5 once its results reach the top, after
+  // rows 0 to 3 of frame 5 have left. FRAME_FLAGS must keep frame 4's value.
+  task automatic frame_flags_abandon();
+    frame_record abandoned;
+    logic [31:0] events;
+
+    abandoned = frame_seen[4];
+    frame_patterns_clear();
+    place_pattern(1, 2, PATTERN_SATURATED, 36);
+    place_pattern(1, 3, PATTERN_WEAK, 36);
+    place_pattern(0, 2, PATTERN_WEAK, 36);
+    place_pattern(94, 119, PATTERN_SATURATED, 66);
+    place_pattern(95, 119, PATTERN_WEAK, 66);
+    frame_mark_patterns(ROWS - 1);
+    play_zone(frame_zone_plan(0));
+    frame_seen[5] = building_frame;
+    frame_settle();
+    if (abandoned == null || abandoned.received_count != 4 * COLUMNS) begin
+      fail($sformatf("frame run: frame 5 put out %0d points before frame 6, expected rows 0 to 3",
+                     (abandoned == null) ? 0 : abandoned.received_count));
+      return;
+    end
+    compare_row(abandoned, 2);
+    compare_row(abandoned, 3);
+    if (frames.size() > 0 && frames[0] == abandoned)
+      void'(frames.pop_front());
+    else
+      fail("frame run: frame 5 is not the oldest frame in the model");
+    if (frame_flags.saturated == 0 || frame_flags.relabeled == 0)
+      fail("frame run: frame 5 has no saturated or relabeled point before it is abandoned");
+
+    // after zone 1 has drained zone 0 the frame is abandoned
+    play_zone(frame_zone_plan(1));
+    idle(drain_reads + 200);
+    read_register_while_idle(ADDR_EVENTS, events);
+    if (events[4] !== 1'b1)
+      fail($sformatf("EVENTS reads 0x%08h after frame 5 was abandoned", events));
+    if (frame_seen[3] == null || frame_seen[3].done_edge < 0)
+      fail("frame run: frame 4 did not complete before frame 5 was abandoned");
+    queue_frame_flags(frame_flags.value, abandoned.number);
+    axi_wait_idle();
+  endtask
+
+  // COPY EDGE
+  // pt_ready falls as a chosen point is presented, so the skid register takes
+  // the next point and the relabel engine holds the one after it. Released at
+  // edge R, with pt_ready high from then on, the held point enters the point
+  // stage at edge R + delay and leaves at the edge after, since the output
+  // register is free. The delay is measured on a point of row 95 and then
+  // places a FRAME_FLAGS read's address handshake offset edges after the edge
+  // at which the frame's last point enters, which is the edge of the copy.
+  task automatic frame_copy_read(int offset);
+    frame_record frame;
+    logic [31:0] earlier;
+    logic [31:0] data;
+    logic [1:0]  response;
+    bit          completed;
+    bit          read_done;
+    longint      release_edge;
+    longint      handshake_edge;
+    longint      read_edge;
+    longint      copy_edge;
+    int          delay;
+    int          waited;
+
+    frame_copy_done = 1'b0;
+    frame = frames[0];
+    earlier = frame_flags.value;
+
+    // delay from the release to the entry of the held point
+    pt_hold_point = FRAME_CALIBRATION_POINT;
+    waited = 0;
+    while (pt_hold_point >= 0 && waited < FRAME_WAIT_LIMIT) begin
+      core_cycle();
+      waited++;
+    end
+    idle(FRAME_HOLD_FILL);
+    watch_point = FRAME_CALIBRATION_POINT + 2;
+    watch_point_edge = -1;
+    release_edge = edge_count + 1;
+    pt_hold_until = edge_count;
+    pt_hold_point = ROWS * COLUMNS - 3;
+    waited = 0;
+    while (watch_point_edge < 0 && waited < FRAME_HOLD_FILL) begin
+      core_cycle();
+      waited++;
+    end
+    delay = int'(watch_point_edge - 1 - release_edge);
+    watch_point = -1;
+    if (watch_point_edge < 0 || delay < 1 || delay > 5) begin
+      fail($sformatf("frame run: held point %0d entered the point stage %0d cycles after the release of pt_ready, expected 1 to 5",
+                     FRAME_CALIBRATION_POINT + 2, delay));
+      pt_hold_point = -1;
+      pt_hold_until = -1;
+      frame_copy_done = 1'b1;
+      return;
+    end
+
+    // the last point held in the relabel engine, the AXI queue paused
+    axi_ops_paused = 1'b1;
+    waited = 0;
+    while ((pt_hold_point >= 0 || axi_op_active) && waited < FRAME_WAIT_LIMIT) begin
+      core_cycle();
+      waited++;
+    end
+    idle(FRAME_HOLD_FILL);
+
+    // release and read planned from an axi_clk edge
+    if (axi_clk !== 1'b1)
+      core_cycle();
+    handshake_edge = edge_count + 8;
+    release_edge = handshake_edge - offset - delay;
+    while (edge_count < handshake_edge - 2) begin
+      if (edge_count == release_edge - 1)
+        pt_hold_until = edge_count;
+      core_cycle();
+    end
+    if (edge_count == release_edge - 1)
+      pt_hold_until = edge_count;
+    read_done = 1'b0;
+    fork
+      begin
+        axi_read(ADDR_FRAME_FLAGS, data, response, completed);
+        read_edge = axi_read_address_edge;
+        read_done = 1'b1;
+      end
+    join_none
+    waited = 0;
+    while ((!read_done || frame.done_edge < 0) && waited < FRAME_WAIT_LIMIT) begin
+      core_cycle();
+      waited++;
+    end
+    axi_ops_paused = 1'b0;
+
+    // old value at the copy edge, new value after it
+    copy_edge = frame.done_edge - 1;
+    if (!read_done || !completed || response !== RESP_OKAY || frame.done_edge < 0)
+      fail($sformatf("frame run: FRAME_FLAGS read at the end of frame %0d did not complete", frame.number));
+    else if (read_edge != copy_edge + offset)
+      fail($sformatf("frame run: FRAME_FLAGS read at cycle %0d, %0d cycles from the copy at cycle %0d, planned %0d",
+                     read_edge, read_edge - copy_edge, copy_edge, offset));
+    else if (data !== ((offset == 0) ? earlier : frame_flags.value))
+      fail($sformatf("FRAME_FLAGS read with its address handshake %0d cycles after the copy of frame %0d reads %s, expected the %s value %s",
+                     offset, frame.number, frame_flags_text(data), (offset == 0) ? "old" : "new",
+                     frame_flags_text((offset == 0) ? earlier : frame_flags.value)));
+    else
+      info($sformatf("frame run: frame %0d copied at cycle %0d, FRAME_FLAGS read at cycle %0d returns %s",
+                     frame.number, copy_edge, read_edge, frame_flags_text(data)));
+    frame_copy_done = 1'b1;
+  endtask
+
+  task automatic frame_copy_wait();
+    int waited;
+    waited = 0;
+    while (!frame_copy_done && waited < 4 * FRAME_WAIT_LIMIT) begin
+      core_cycle();
+      waited++;
+    end
+    if (!frame_copy_done)
+      fail("frame run: the read at the copy of a frame did not end");
+  endtask
+
+  // Both resets at their minimum after frame 7, and FRAME_FLAGS reads 0 from
+  // the first AXI cycle after the later release.
+  task automatic frame_flags_both_resets();
+    if (frame_flags.value == 32'h0)
+      fail("frame run: FRAME_FLAGS is 0 before both resets");
+    core_reset_assert();
+    fork
+      axi_reset_pulse(AXI_RESET_MIN);
+    join_none
+    idle(CORE_RESET_MIN);
+    core_reset_release();
+    while (axi_rst_n !== 1'b1 || axi_abort)
+      core_cycle();
+    expect_core_read(ADDR_FRAME_FLAGS, 32'h0, "in the first AXI cycle after both resets, after frame 7");
+    expect_core_status("after both resets after frame 7");
+    wait_ready();
   endtask
--- a/tb/srr_tb_resets2.svh
+++ b/tb/srr_tb_resets2.svh
@@ -618,13 +618,14 @@
   endtask
 
   // CORE STATUS AFTER A CORE RESET
-  // The ten core-status registers are read back to back from the first AXI
+  // The eleven core-status registers are read back to back from the first AXI
   // cycle after a core reset ends, and each must read its reset value under
   // the core-reset rule, STATUS showing the clear. The register read first
   // moves on by one at each call, so each one is also read first.
-  localparam int          CORE_STATUS_COUNT = 10;
+  localparam int          CORE_STATUS_COUNT = 11;
   localparam logic [11:0] CORE_STATUS_ADDRESSES [CORE_STATUS_COUNT] = '{
-    12'h020, 12'h024, 12'h028, 12'h02C, 12'h030, 12'h034, 12'h038, 12'h03C, ADDR_STATUS, ADDR_FRAMES};
+    12'h020, 12'h024, 12'h028, 12'h02C, 12'h030, 12'h034, 12'h038, 12'h03C, ADDR_STATUS, ADDR_FRAMES,
+    ADDR_FRAME_FLAGS};
   int core_status_first = 0;
   bit core_status_running = 1'b0;
 
--- a/tb/srr_tb_runs.svh
+++ b/tb/srr_tb_runs.svh
@@ -6,7 +6,7 @@
       "workload": return 200000;
       "resets": return 200000;
       "relabel_settings": return 400000;
-      "frame": return 250000;
+      "frame": return 700000;
       "reset_edges": return 200000;
       default: return 120000;
     endcase
@@ -1214,7 +1214,7 @@
     // unmapped addresses and read-only registers
     fork
       begin
-        logic [11:0] unmapped [6] = '{12'h014, 12'h018, 12'h01C, 12'h04C, 12'h100, 12'hFFC};
+        logic [11:0] unmapped [6] = '{12'h014, 12'h018, 12'h01C, 12'h050, 12'h100, 12'hFFC};
         foreach (unmapped[index]) begin
           read_register(unmapped[index], data);
           write_register(unmapped[index], 32'hFFFF_FFFF);
@@ -1223,9 +1223,11 @@
         write_register(ADDR_DROPPED, 32'h1234);
         write_register(ADDR_STATUS, 32'hFFFF_FFFF);
         write_register(ADDR_FRAMES, 32'h55);
+        write_register(ADDR_FRAME_FLAGS, 32'hFFFF_FFFF);
         expect_register(ADDR_ID, ID_VALUE);
         expect_register(ADDR_DROPPED, 32'h0);
         expect_register(ADDR_FRAMES, 32'h0);
+        expect_register(ADDR_FRAME_FLAGS, 32'h0);
       end
     join_none
     while (axi_busy > 0)
--- a/tb/srr_tb_tests.svh
+++ b/tb/srr_tb_tests.svh
@@ -17,8 +17,24 @@
     if (!skip_allowed && data !== 32'h0)
       fail($sformatf("EVENTS reads 0x%08h with no overrun", data));
     read_register(ADDR_FRAMES, data);
-    if (data !== frames_completed)
-      fail($sformatf("FRAMES reads %0d, expected %0d", data, frames_completed));
+    if (data !== frames_since_reset)
+      fail($sformatf("FRAMES reads %0d, expected %0d", data, frames_since_reset));
+    read_register(ADDR_FRAME_FLAGS, data);
+    if (data !== frame_flags.value)
+      fail($sformatf("FRAME_FLAGS reads %s, expected %s", frame_flags_text(data), frame_flags_text(frame_flags.value)));
+  endtask
+
+  logic [31:0] frame_flags_reads [$];      // values read by the checks after whole and abandoned frames
+
+  task automatic check_frame_flags_read(logic [31:0] expected, int frame);
+    logic [31:0] data;
+    read_register(ADDR_FRAME_FLAGS, data);
+    if (axi_abort || axi_rst_n !== 1'b1)
+      return;
+    frame_flags_reads.push_back(data);
+    if (data !== expected)
+      fail($sformatf("FRAME_FLAGS reads %s after frame %0d, expected %s", frame_flags_text(data), frame,
+                     frame_flags_text(expected)));
   endtask
 
   task automatic run_axi_op(axi_op_t op);
@@ -26,6 +42,7 @@
       OP_WRITE: write_register(op.address, op.data, op.strobe);
       OP_EXPECT: expect_register(op.address, op.data);
       OP_STATUS_QUIET: check_status_quiet();
+      OP_FRAME_FLAGS: check_frame_flags_read(op.data, op.frame);
       OP_READ_SKIPPED:
         for (int partition = 0; partition < PARTITIONS; partition++) begin
           logic [31:0] data;
@@ -35,10 +52,13 @@
     endcase
   endtask
 
+  // A test that places one access at an exact edge pauses the queue around it.
+  bit axi_ops_paused = 1'b0;
+
   initial begin : axi_engine
     axi_idle_signals();
     forever begin
-      if (axi_ops.size() > 0 && !axi_abort && axi_rst_n === 1'b1) begin
+      if (axi_ops.size() > 0 && !axi_abort && axi_rst_n === 1'b1 && !axi_ops_paused) begin
         axi_op_t op;
         op = axi_ops.pop_front();
         axi_op_active = 1'b1;
