  // FRAME RUN
  localparam int FRAME_SHOTS = 40;
  localparam int FRAME_NEXT_ZONES = 30;
  localparam int FRAME_HOLD_AFTER = 1600;   // cycles from the next frame's zone 1 start to the point release
  localparam int FRAME_MIN_RELABELS = 8;    // in rows 90 to 95
  localparam int FRAME_SETTLE_LIMIT = 40000;

  bit          frame_photons [ZONES];
  bit          frame_skipped [2][ZONES];
  int          frame_skip_count = 0;
  frame_record frame_seen [2];

  function automatic void frame_patterns_clear();
    foreach (pixel_pattern[row, column])
      pixel_pattern[row][column] = PATTERN_NONE;
    foreach (frame_photons[zone])
      frame_photons[zone] = 1'b0;
  endfunction

  // rows past the last one are dropped, because their zones are not played
  function automatic void frame_mark_patterns(int last_row);
    foreach (pixel_pattern[row, column])
      if (pixel_pattern[row][column] != PATTERN_NONE) begin
        if (row > last_row)
          pixel_pattern[row][column] = PATTERN_NONE;
        else
          frame_photons[(row / 2) * 15 + (column % 30) / 2] = 1'b1;
      end
  endfunction

  // Pattern zones carry their patterns and a weak random pixel elsewhere;
  // other zones with photons carry a random scene.
  function automatic zone_plan frame_zone_plan(int zone);
    int shots [4] = '{FRAME_SHOTS, FRAME_SHOTS, FRAME_SHOTS, FRAME_SHOTS};
    bit patterned;

    hits_clear();
    patterned = 1'b0;
    /*verilator unroll_disable*/
    for (int partition = 0; partition < PARTITIONS; partition++)
      for (int slot = 0; slot < 4; slot++) begin
        int row;
        int column;
        row = (zone / 15) * 2 + slot / 2;
        column = partition * 30 + (zone % 15) * 2 + slot % 2;
        if (pixel_pattern[row][column] != PATTERN_NONE) begin
          pattern_hits(partition, slot, pixel_pattern[row][column], pattern_code[row][column]);
          patterned = 1'b1;
        end
      end
    if (!patterned) begin
      scene_random(200);
      return plan_standard(zone, fast_zone);
    end

    /*verilator unroll_disable*/
    for (int partition = 0; partition < PARTITIONS; partition++)
      for (int slot = 0; slot < 4; slot++)
        if (pixel_hits[partition][slot].size() == 0) begin
          if (!random_chance(75))
            continue;
          for (int subphase = 0; subphase < 4; subphase++)
            for (int peak = 0; peak < 2; peak++) begin
              int code;
              int count;
              code = 5 + random_below(118);
              count = 1 + random_below(5 - 2 * peak);
              add_hit(partition, slot, code, subphase, count);
            end
        end
    return plan_from_hits(zone, shots, fast_zone);
  endfunction

  // A run of skipped zones leaves its no-data results only at the next zone
  // start, so that zone waits until they are out. Otherwise its own drain
  // would wait for credits and the zone after it would be skipped too.
  task automatic frame_settle();
    int waited;
    waited = 0;
    while (rows_pending() && waited < FRAME_SETTLE_LIMIT) begin
      core_cycle();
      waited++;
    end
    if (rows_pending())
      fail($sformatf("frame run: final rows still pending %0d cycles after a run of skipped zones", waited));
    idle(200);
  endtask

  // A run of empty zones starts with a zone that is taken, and the others
  // follow in consecutive cycles, so they are skipped and leave as no-data points.
  task automatic frame_play(int index, int first, int last);
    int zone;
    bit after_gap;

    after_gap = 1'b0;
    zone = first;
    while (zone <= last) begin
      if (frame_photons[zone]) begin
        play_zone(frame_zone_plan(zone));
        if (zone == 0)
          frame_seen[index] = building_frame;
        if (after_gap)
          frame_settle();
        after_gap = 1'b0;
        zone++;
      end else begin
        int gap_end;
        gap_end = zone;
        while (gap_end < last && !frame_photons[gap_end + 1])
          gap_end++;
        scene_clear();
        for (int empty = zone; empty <= gap_end; empty++) begin
          play_zone(plan_standard(empty, (empty == gap_end) ? fast_zone : 1));
          if (empty > zone) begin
            frame_skipped[index][empty] = 1'b1;
            frame_skip_count++;
          end
        end
        after_gap = gap_end > zone;
        zone = gap_end + 1;
      end
    end
  endtask

  // no-data flags exactly on the planned skips, and every timestamp written
  function automatic int frame_check_plan(int index, int zones);
    frame_record frame;
    int          checked;
    frame = frame_seen[index];
    checked = 0;
    if (frame == null) begin
      fail($sformatf("frame run: no record of frame %0d", index + 1));
      return 0;
    end
    for (int zone = 0; zone < zones; zone++)
      for (int partition = 0; partition < PARTITIONS; partition++) begin
        if (!frame_skipped[index][zone] && frame.writes_missing[zone][partition])
          fail($sformatf("frame %0d zone %0d partition %0d: timestamps not written", frame.number, zone, partition));
        for (int slot = 0; slot < 4; slot++) begin
          int row;
          int column;
          row = (zone / 15) * 2 + slot / 2;
          column = partition * 30 + (zone % 15) * 2 + slot % 2;
          if (row * COLUMNS + column >= frame.received_count)
            continue;
          if (slot == 0 && partition == 0)
            checked++;
          if (frame.received[row][column][48] !== frame_skipped[index][zone])
            fail($sformatf("frame %0d zone %0d partition %0d slot %0d: no-data flag %b, planned skip %0d",
                           frame.number, zone, partition, slot, frame.received[row][column][48],
                           frame_skipped[index][zone]));
        end
      end
    return checked;
  endfunction

  // The model results of a pixel in the last rows and one in the next
  // frame's first rows would relabel one of them, were the rows adjacent.
  function automatic bit frame_pair_relabels(frame_record last, int last_row, int last_column, frame_record next,
                                             int next_row, int next_column, bit last_is_weak);
    relabel_config_t settings;
    settings = relabel_settings(CONFIG_DEFAULTS);
    if (last_is_weak)
      return relabel_applies(last.primary[last_row][last_column], next.primary[next_row][next_column], settings);
    return relabel_applies(next.primary[next_row][next_column], last.primary[last_row][last_column], settings);
  endfunction

  task automatic test_frame();
    int boundary_weak;
    int boundary_saturated;
    int relabels_last;
    int relabels_next;
    int zones_checked;
    longint zone_one_edge;

    skip_allowed = 1'b1;
    foreach (frame_skipped[index, zone])
      frame_skipped[index][zone] = 1'b0;

    // frame patterns
    frame_patterns_clear();
    place_cluster(92, 30, 24);
    place_cluster(93, 59, 31);
    place_cluster(95, 119, 38);
    place_cluster(94, 89, 45);
    place_cluster(91, 100, 52);
    place_cluster(95, 45, 59);
    place_cluster(93, 15, 66);
    for (int row = 94; row <= 95; row++)
      for (int column = 0; column <= 1; column++) begin
        place_pattern(row, column, PATTERN_WEAK, 80);
        place_pattern(row, column + 6, PATTERN_SATURATED, 90);
      end
    frame_mark_patterns(ROWS - 1);

    // photon zones
    // Zones 255, 256, 511 and 512 step every bit of the result tag.
    foreach (frame_photons[zone])
      if (zone == 0 || zone == 255 || zone == 256 || zone == 383 || zone == 511 || zone == 512 || zone >= 675)
        frame_photons[zone] = 1'b1;

    start_run();
    frame_play(0, 0, ZONES - 1);
    if (frame_seen[0] == null || frame_seen[0].received_count != 92 * COLUMNS)
      fail($sformatf("frame run: %0d points out before the next frame, expected rows 0 to 91",
                     (frame_seen[0] == null) ? 0 : frame_seen[0].received_count));

    // next frame patterns
    frame_patterns_clear();
    for (int row = 0; row <= 1; row++)
      for (int column = 0; column <= 1; column++) begin
        place_pattern(row, column, PATTERN_SATURATED, 80);
        place_pattern(row, column + 6, PATTERN_WEAK, 90);
      end
    place_cluster(1, 30, 28);
    place_cluster(0, 61, 35);
    place_cluster(1, 91, 42);
    frame_mark_patterns(3);
    frame_photons[0] = 1'b1;
    frame_photons[1] = 1'b1;

    // The points stop before row 92, so rows 92 to 95 are scanned with zone 0
    // of the next frame already in the window rows that follow them.
    queue_expect(ADDR_FRAMES, 32'd0);
    pt_hold_until = 64'h7FFF_FFFF_FFFF;
    play_zone(frame_zone_plan(0));
    frame_seen[1] = building_frame;
    zone_one_edge = edge_count;
    play_zone(frame_zone_plan(1));
    while (edge_count < zone_one_edge + FRAME_HOLD_AFTER)
      core_cycle();
    pt_hold_until = -1;
    fork
      begin
        while (frames_completed < 1)
          core_cycle();
        queue_expect(ADDR_FRAMES, 32'd1);
      end
    join_none
    frame_play(1, 2, FRAME_NEXT_ZONES - 1);
    end_traffic(FRAME_NEXT_ZONES);

    // status after the frame
    for (int partition = 0; partition < PARTITIONS; partition++) begin
      queue_expect(ADDR_DROPPED + 4 * partition, 32'h0);
      queue_expect(ADDR_SKIPPED + 4 * partition, frame_skip_count);
    end
    queue_expect(ADDR_EVENTS, (frame_skip_count > 0) ? 32'h0000_000F : 32'h0);
    queue_expect(ADDR_FRAMES, 32'd1);
    queue_expect(ADDR_STATUS, 32'h0);
    axi_wait_idle();
    if (frames_completed != 1)
      fail($sformatf("frame run: %0d frames completed, expected 1", frames_completed));

    // planned skips
    zones_checked = frame_check_plan(0, ZONES) + frame_check_plan(1, FRAME_NEXT_ZONES);

    // pairs across the frame boundary
    boundary_weak = 0;
    boundary_saturated = 0;
    if (frame_seen[0] != null && frame_seen[1] != null)
      for (int row = 94; row <= 95; row++)
        for (int next_row = 0; next_row <= 1; next_row++)
          if (ROWS - row + next_row <= 2)
            for (int column = 0; column <= 1; column++)
              for (int next_column = 0; next_column <= 1; next_column++) begin
                boundary_weak += frame_pair_relabels(frame_seen[0], row, column, frame_seen[1], next_row,
                                                     next_column, 1'b1);
                boundary_saturated += frame_pair_relabels(frame_seen[0], row, column + 6, frame_seen[1], next_row,
                                                   next_column + 6, 1'b0);
              end
    if (boundary_weak == 0 || boundary_saturated == 0)
      fail($sformatf("frame run: pixel pairs across the frame boundary that would relabel: %0d and %0d",
                     boundary_weak, boundary_saturated));

    // relabels reached
    relabels_last = 0;
    relabels_next = 0;
    if (frame_seen[0] != null)
      for (int row = 90; row < ROWS; row++)
        for (int column = 0; column < COLUMNS; column++)
          relabels_last += frame_seen[0].received[row][column][47];
    if (frame_seen[1] != null)
      for (int row = 0; row < 2; row++)
        for (int column = 0; column < COLUMNS; column++)
          relabels_next += frame_seen[1].received[row][column][47];
    if (relabels_last < FRAME_MIN_RELABELS)
      fail($sformatf("frame run: %0d relabeled points in rows 90 to 95, expected at least %0d", relabels_last,
                     FRAME_MIN_RELABELS));
    if (relabels_next == 0)
      fail("frame run: no relabeled point in the next frame's first rows");
    info($sformatf("frame run: points of %0d zones checked, %0d zones skipped, %0d relabeled in rows 90 to 95, %0d in the next frame",
                   zones_checked, frame_skip_count, relabels_last, relabels_next));
  endtask
