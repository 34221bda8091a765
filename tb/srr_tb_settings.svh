  // RELABEL SETTINGS WITHIN A FRAME
  function automatic logic [31:0] relabel_word(relabel_config_t settings);
    return {8'h00, 8'(settings.fraction), 7'h00, 9'(settings.tolerance)};
  endfunction

  function automatic bit relabel_expected_at(frame_record frame, int row, int column, relabel_config_t settings);
    for (int neighbor_row = row - 2; neighbor_row <= row + 2; neighbor_row++)
      for (int neighbor_column = column - 2; neighbor_column <= column + 2; neighbor_column++) begin
        if ((neighbor_row == row && neighbor_column == column) || neighbor_row < 0 || neighbor_row >= ROWS ||
            neighbor_column < 0 || neighbor_column >= COLUMNS)
          continue;
        if (relabel_applies(frame.primary[row][column], frame.primary[neighbor_row][neighbor_column], settings))
          return 1'b1;
      end
    return 1'b0;
  endfunction

  // Every point of the frame must carry the relabel flag of the settings it
  // was latched with. The count returned is of the points from index first
  // on that the other settings would have flagged the other way.
  function automatic int check_frame_flags(frame_record frame, int first, relabel_config_t used,
                                           relabel_config_t other);
    int differing;
    differing = 0;
    for (int index = 0; index < frame.received_count; index++) begin
      int row;
      int column;
      bit flag_used;
      bit flag_other;
      row = index / COLUMNS;
      column = index % COLUMNS;
      flag_used = relabel_expected_at(frame, row, column, used);
      flag_other = relabel_expected_at(frame, row, column, other);
      if (frame.received[row][column][47] !== flag_used)
        fail($sformatf("frame %0d row %0d column %0d: relabeled %b, the frame's settings (tolerance %0d, fraction %0d) give %b",
                       frame.number, row, column, frame.received[row][column][47], used.tolerance, used.fraction,
                       flag_used));
      if (index >= first && flag_used != flag_other)
        differing++;
    end
    return differing;
  endfunction

  function automatic bit latched_only(frame_record frame, relabel_config_t settings);
    return frame.relabel_choices.size() == 1 && frame.relabel_choices[0] == settings;
  endfunction

  function automatic zone_plan pattern_zone(int zone, int shots [4]);
    bit used;
    hits_clear();
    used = 1'b0;
    /*verilator unroll_disable*/
    for (int partition = 0; partition < PARTITIONS; partition++)
      for (int slot = 0; slot < 4; slot++) begin
        int row;
        int column;
        row = (zone / 15) * 2 + slot / 2;
        column = partition * 30 + (zone % 15) * 2 + slot % 2;
        if (pixel_pattern[row][column] != PATTERN_NONE) begin
          pattern_hits(partition, slot, pixel_pattern[row][column], pattern_code[row][column]);
          used = 1'b1;
        end
      end
    if (used)
      return plan_from_hits(zone, shots, fast_zone);
    scene_clear();
    return plan_standard(zone, fast_zone);
  endfunction

  // The first frame runs to zone 44 with one pair of settings. Once its
  // point (0, 0) has left, RELABEL is written and the next zone start commits
  // it while rows 0 and 1 are still being emitted. Zone 0 then follows zone
  // 44, which makes rows 2 and 3 final and abandons the frame once its
  // results reach the top, so a second frame opens without a reset and
  // emits rows 0 and 1 with the new settings.
  task automatic test_relabel_settings();
    int              cluster_rows [8] = '{1, 0, 1, 2, 3, 2, 3, 0};
    int              cluster_columns [8] = '{5, 40, 70, 100, 20, 50, 85, 115};
    int              shots [4] = '{40, 40, 40, 40};
    relabel_config_t first_settings;
    relabel_config_t second_settings;
    frame_record     first_frame;
    frame_record     second_frame;
    int              out_at_commit;
    int              waited;
    int              differing_first;
    int              differing_second;

    // Near ranges (4 bins) and far ones (12 bins) match only before the
    // change, the strong first peak (1,024 against 8,191) only after it.
    first_settings = make_relabel(12, 32);
    second_settings = make_relabel(3, 40);
    foreach (pixel_pattern[row, column])
      pixel_pattern[row][column] = PATTERN_NONE;
    foreach (cluster_rows[index])
      place_cluster(cluster_rows[index], cluster_columns[index], 20 + 9 * index);

    start_run();
    queue_settings(make_lane(3, 16383, 8), first_settings);
    axi_wait_idle();
    pt_ready_percent = 25;

    // first frame, rows 0 and 1 final at zone 30
    for (int zone = 0; zone <= 30; zone++)
      play_zone(pattern_zone(zone, shots));
    waited = 0;
    while ((frames.size() == 0 || frames[0].received_count == 0) && waited < 4 * drain_reads) begin
      core_cycle();
      waited++;
    end
    if (frames.size() == 0 || frames[0].received_count == 0) begin
      fail("no point of the first frame left after zone 30");
      return;
    end
    first_frame = frames[0];

    // change within the frame
    queue_write(ADDR_RELABEL, relabel_word(second_settings));
    axi_wait_idle();
    fork
      begin
        idle(6);
        out_at_commit = first_frame.received_count;
      end
    join_none
    for (int zone = 31; zone < 45; zone++)
      play_zone(pattern_zone(zone, shots));
    info($sformatf("RELABEL committed with %0d points of the first frame out", out_at_commit));
    if (out_at_commit >= 2 * COLUMNS)
      fail($sformatf("rows 0 and 1 had left before the change was committed (%0d points)", out_at_commit));

    // zone 0 out of turn
    play_zone(pattern_zone(0, shots));
    second_frame = building_frame;
    waited = 0;
    while (first_frame.received_count < 4 * COLUMNS && waited < 40 * COLUMNS * 4) begin
      core_cycle();
      waited++;
    end
    if (first_frame.received_count != 4 * COLUMNS)
      fail($sformatf("first frame: %0d points, expected rows 0 to 3", first_frame.received_count));
    compare_row(first_frame, 2);
    compare_row(first_frame, 3);
    if (frames.size() > 0 && frames[0] == first_frame)
      void'(frames.pop_front());
    else
      fail("first frame is not the oldest frame in the model");

    // second frame
    for (int zone = 1; zone < 30; zone++)
      play_zone(pattern_zone(zone, shots));
    end_traffic(30);
    queue_expect(ADDR_EVENTS, 32'h10);
    queue_write(ADDR_EVENTS, 32'h10);
    queue_kind(OP_STATUS_QUIET);
    axi_wait_idle();

    // settings per frame
    if (!latched_only(first_frame, first_settings))
      fail("the model latched other settings than the first pair for the first frame");
    if (second_frame == null || !latched_only(second_frame, second_settings)) begin
      fail("the model latched other settings than the second pair for the second frame");
      return;
    end
    if (second_frame.received_count != 2 * COLUMNS)
      fail($sformatf("second frame: %0d points, expected rows 0 and 1", second_frame.received_count));
    differing_first = check_frame_flags(first_frame, out_at_commit + 3, first_settings, second_settings);
    differing_second = check_frame_flags(second_frame, 0, second_settings, first_settings);
    info($sformatf("points whose relabel flag depends on the settings: %0d after the change in the first frame, %0d in the second",
                   differing_first, differing_second));
    if (differing_first < 10 || differing_second < 10)
      fail("too few points tell the two settings apart");
    minimum_relabels = 20;
  endtask
