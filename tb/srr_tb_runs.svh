  // RUN LENGTHS
  function automatic longint run_cycle_limit(string name);
    case (name)
      "hold", "relabel": return 1000000;
      "coates": return 400000;
      "workload": return 200000;
      "resets": return 200000;
      "relabel_settings": return 400000;
      "frame": return 250000;
      "reset_edges": return 200000;
      default: return 120000;
    endcase
  endfunction

  function automatic bit run_known(string name);
    case (name)
      "smoke", "hazards", "coates", "workload", "hold", "relabel", "resets", "reset_min", "reset_edges", "axi",
      "random", "relabel_settings", "frame": return 1'b1;
      default: return 1'b0;
    endcase
  endfunction

  function automatic lane_config_t make_lane(int width_m1, int sat_level, int min_open);
    lane_config_t settings;
    settings.width_m1 = width_m1;
    settings.sat_level = sat_level;
    settings.min_open = min_open;
    return settings;
  endfunction

  function automatic relabel_config_t make_relabel(int tolerance, int fraction);
    relabel_config_t settings;
    settings.tolerance = tolerance;
    settings.fraction = fraction;
    return settings;
  endfunction

  // SMOKE
  task automatic test_smoke();
    start_run();
    expect_defaults();
    for (int zone = 0; zone < 30; zone++) begin
      scene_random(320);
      play_zone(plan_standard(zone, fast_zone));
    end
    end_traffic(30);
    queue_kind(OP_STATUS_QUIET);
    axi_wait_idle();
  endtask

  task automatic expect_defaults();
    queue_expect(ADDR_ID, ID_VALUE);
    queue_expect(ADDR_FILTER, CONFIG_DEFAULTS.filter);
    queue_expect(ADDR_SAT_LEVEL, CONFIG_DEFAULTS.sat_level);
    queue_expect(ADDR_MIN_OPEN, CONFIG_DEFAULTS.min_open);
    queue_expect(ADDR_RELABEL, CONFIG_DEFAULTS.relabel);
    queue_kind(OP_STATUS_QUIET);
    axi_wait_idle();
  endtask

  // HAZARDS
  // Sub-phases hold for 32 cycles here, so every pattern sits inside one
  // sub-phase unless it is meant to straddle a change.
  function automatic zone_plan hazard_plan(int zone, int length);
    zone_plan plan;
    scene_clear();
    plan = plan_standard(zone, length, 32);
    for (int partition = 0; partition < PARTITIONS; partition++) begin
      int code;
      int start;
      code = (10 + 23 * partition + zone) % 100;

      // slots 0 and 1 of one word at gaps 1, 2 and 3, in both orders
      for (int gap = 1; gap <= 3; gap++) begin
        start = 32 * gap + 3 + partition;
        plan.add(partition, start, tile_pixel(zone, 0), 7'(code + gap));
        plan.add(partition, start + gap, tile_pixel(zone, 1), 7'(code + gap));
        plan.add(partition, start + 12, tile_pixel(zone, 1), 7'(code + gap));
        plan.add(partition, start + 12 + gap, tile_pixel(zone, 0), 7'(code + gap));
        plan.add(partition, start + 20, tile_pixel(zone, 2), 7'(code + gap));
        plan.add(partition, start + 20 + gap, tile_pixel(zone, 3), 7'(code + gap));
      end

      // alternating slots 0 and 1 on one bin every cycle
      start = 32 * 4 + 2;
      for (int step = 0; step < 10; step++)
        plan.add(partition, start + step, tile_pixel(zone, step % 2), 7'(code));

      // one bin back to back
      start = 32 * 5 + 2;
      for (int step = 0; step < 12; step++)
        plan.add(partition, start + step, tile_pixel(zone, 2), 7'(code + 5));

      // slots 2 and 3 alternating, then a gap of three
      start = 32 * 6 + 2;
      for (int step = 0; step < 8; step++)
        plan.add(partition, start + step, tile_pixel(zone, 2 + step % 2), 7'(code + 6));
      plan.add(partition, start + 10, tile_pixel(zone, 3), 7'(code + 6));
      plan.add(partition, start + 13, tile_pixel(zone, 3), 7'(code + 6));

      // sub-phase changes with hits in adjacent cycles
      for (int boundary = 8; boundary <= 10; boundary++) begin
        plan.add(partition, 32 * boundary - 2, tile_pixel(zone, 0), 7'(code + 7));
        plan.add(partition, 32 * boundary - 1, tile_pixel(zone, 0), 7'(code + 7));
        plan.add(partition, 32 * boundary, tile_pixel(zone, 0), 7'(code + 7));
        plan.add(partition, 32 * boundary + 1, tile_pixel(zone, 1), 7'(code + 7));
        plan.add(partition, 32 * boundary + 2, tile_pixel(zone, 0), 7'(code + 7));
      end

      // the first and last bins of the histogram
      plan.add(partition, 32 * 12 + 1, tile_pixel(zone, 1), 7'd0);
      plan.add(partition, 32 * 12 + 2, tile_pixel(zone, 1), 7'd0);
      plan.add(partition, 32 * 15 + 1, tile_pixel(zone, 2), 7'd127);
      plan.add(partition, 32 * 15 + 2, tile_pixel(zone, 2), 7'd127);

      // pixels outside the tile
      for (int step = 0; step < 6; step++)
        plan.add(partition, 32 * 16 + 3 * step + partition, foreign_pixel(zone), 7'(random_below(128)));

      // zone start: hits in the first cycles and the last ones; partition 3
      // also sends a pixel of the previous zone in the zone-start cycle
      if (partition == 3 && zone > 0)
        plan.add(partition, 0, tile_pixel(zone - 1, 0), 7'(code + 8));
      else
        plan.add(partition, 0, tile_pixel(zone, 0), 7'(code + 8));
      plan.add(partition, 1, tile_pixel(zone, 1), 7'(code + 8));
      plan.add(partition, 2, tile_pixel(zone, 0), 7'(code + 8));
      plan.add(partition, 3, tile_pixel(zone, 0), 7'(code + 8));
      plan.add(partition, length - 3, tile_pixel(zone, 2), 7'(code + 9));
      plan.add(partition, length - 2, tile_pixel(zone, 3), 7'(code + 9));
      plan.add(partition, length - 1, tile_pixel(zone, 2), 7'(code + 9));

      // a denser stretch so the lanes see real peaks
      for (int step = 0; step < 200; step++)
        if (random_chance(60))
          plan.add(partition, 32 * 18 + step, tile_pixel(zone, random_below(4)),
                   7'(random_chance(70) ? code + 20 : random_below(128)));
    end
    return plan;
  endfunction

  task automatic test_hazards();
    start_run();
    for (int zone = 0; zone < 30; zone++) begin
      if (zone < 4 || zone == 15 || zone == 16) begin
        mismatch_per_mille = 0;
        play_zone(hazard_plan(zone, fast_zone));
      end else begin
        scene_random(120);
        mismatch_per_mille = 5;
        play_zone(plan_standard(zone, fast_zone));
      end
    end
    mismatch_per_mille = 0;
    end_traffic(30);
    queue_kind(OP_STATUS_QUIET);
    axi_wait_idle();
    for (int partition = 0; partition < PARTITIONS; partition++)
      if (dropped_expected[partition] == 0)
        fail($sformatf("hazards sent no foreign pixel to partition %0d", partition));
  endtask

  // COATES
  class lane_case;
    string        name;
    lane_config_t settings;
    int           shots [4];
    hit_t         hits [$];
    logic [22:0]  peak1;
    logic [22:0]  peak2;
    int           flags;
  endclass

  function automatic void load_lane_cases(string path, ref lane_case cases [$]);
    int       handle;
    string    line;
    lane_case current;

    handle = $fopen(path, "r");
    if (handle == 0) begin
      fail($sformatf("cannot read %s", path));
      return;
    end
    while ($fgets(line, handle)) begin
      if (line.len() < 2 || line.getc(0) == "#")
        continue;
      if (line.getc(0) == "C") begin
        int count;
        current = new();
        if ($sscanf(line, "C %s %d %d %d %d %d %d %d %d", current.name, current.settings.width_m1,
                    current.settings.sat_level, current.settings.min_open, current.shots[0], current.shots[1],
                    current.shots[2], current.shots[3], count) != 9)
          fail($sformatf("%s: cannot read line %s", path, line));
        cases.push_back(current);
      end else if (line.getc(0) == "H" && current != null) begin
        hit_t hit;
        if ($sscanf(line, "H %d %d %d", hit.code, hit.subphase, hit.count) != 3)
          fail($sformatf("%s: cannot read line %s", path, line));
        current.hits.push_back(hit);
      end else if (line.getc(0) == "E" && current != null) begin
        if ($sscanf(line, "E %h %h %d", current.peak1, current.peak2, current.flags) != 3)
          fail($sformatf("%s: cannot read line %s", path, line));
      end
    end
    $fclose(handle);
  endfunction

  // Histograms built around the zone's shots: count equal to open, count
  // above open, open at the minimum, zero shots, a noisy return and two
  // separated returns, plus random ones.
  function automatic void directed_hits(int shots [4], lane_config_t settings);
    int strongest;
    int most;
    strongest = 0;
    for (int subphase = 1; subphase < 4; subphase++)
      if (shots[subphase] > shots[strongest])
        strongest = subphase;
    most = shots[strongest];

    add_hit(1, 0, 40, strongest, most);
    for (int subphase = 0; subphase < 4; subphase++)
      if (shots[subphase] == 0) begin
        add_hit(1, 3, 50, subphase, 3);
        add_hit(1, 3, 51, subphase, 2);
      end
    if (most >= 4) begin
      add_hit(2, 0, 20, strongest, most / 2);
      add_hit(2, 0, 30, strongest, most - most / 2 + 2);
    end
    if (most > settings.min_open + 4) begin
      add_hit(1, 2, 10, strongest, most - settings.min_open);
      add_hit(1, 2, 60, strongest, 1);
      add_hit(1, 2, 70, strongest, 1);
    end
    for (int subphase = 0; subphase < 4; subphase++) begin
      add_hit(3, 0, 30, subphase, shots[subphase] / 4);
      add_hit(3, 0, 31, subphase, shots[subphase] / 8);
      add_hit(3, 0, 32, subphase, shots[subphase] / 6);
      add_hit(3, 3, 25, subphase, shots[subphase] / 4);
      add_hit(3, 3, 100, subphase, shots[subphase] / 8);
      for (int slot = 1; slot <= 2; slot++) begin
        int budget;
        budget = shots[subphase] / 4;
        for (int hit = 0; hit < 3 && budget > 0; hit++) begin
          int count;
          count = 1 + random_below(budget);
          add_hit(3, slot, random_below(128), subphase, count);
          budget -= count;
        end
      end
    end
  endfunction

  // LANE PATTERNS
  // A return (code 60, every sub-phase) with two weaker single bins after it.
  // The near one sees the return's last level at the far end of its W-level
  // left window, so it is no peak, and the far one sees the near one's last
  // level just outside that window, so it is the second peak. A left window
  // one level shorter or longer changes the second peak. The return's last
  // level has bit 6 set and the near one lies less than 64 below it, so a
  // lost bit of a running maximum shows too.
  function automatic int count_for_level(int open_shots, int min_open, int low, int high);
    for (int count = 1; count < open_shots; count++) begin
      bit marks;
      int level;
      level = correct_bin(count, open_shots, min_open, marks) >> 5;
      if (level >= low && level <= high)
        return count;
      if (level > high)
        break;
    end
    return 0;
  endfunction

  function automatic void window_edge_hits(int partition, int slot, int shots [4], lane_config_t settings);
    int  width;
    int  seen [4];
    int  return_count [4];
    int  near_address;
    int  far_address;
    int  near_count;
    int  far_count;
    int  return_level;
    int  near_level;
    bit  marks;

    width = settings.width_m1 + 1;
    for (int subphase = 0; subphase < 4; subphase++) begin
      return_count[subphase] = count_for_level(shots[subphase], settings.min_open, 96, 111);
      if (return_count[subphase] == 0)
        return;
      seen[subphase] = return_count[subphase];
    end
    return_level = correct_bin(return_count[3], shots[3], settings.min_open, marks) >> 5;

    near_address = 60 * 4 + 2 + 2 * width;
    near_count = count_for_level(shots[near_address % 4] - seen[near_address % 4], settings.min_open,
                                 return_level - 40, return_level - 16);
    if (near_count == 0)
      return;
    near_level = correct_bin(near_count, shots[near_address % 4] - seen[near_address % 4], settings.min_open,
                             marks) >> 5;
    seen[near_address % 4] += near_count;

    far_address = near_address + 2 * width;
    far_count = count_for_level(shots[far_address % 4] - seen[far_address % 4], settings.min_open,
                                near_level / 3, near_level - 8);
    if (far_count == 0)
      return;

    for (int subphase = 0; subphase < 4; subphase++)
      add_hit(partition, slot, 60, subphase, return_count[subphase]);
    add_hit(partition, slot, near_address / 4, near_address % 4, near_count);
    add_hit(partition, slot, far_address / 4, far_address % 4, far_count);
  endfunction

  // Counts one and three below the open shots give quotients below 256 and
  // below 1024, where the logarithm's mantissa takes its longest shifts.
  function automatic void near_open_hits(int partition, int slot, int shots [4], int first_subphase);
    int subphase;
    subphase = first_subphase % 4;
    add_hit(partition, slot, 30, subphase, shots[subphase] - 1);
    subphase = (first_subphase + 1) % 4;
    add_hit(partition, slot, 70, subphase, shots[subphase] - 3);
    subphase = (first_subphase + 2) % 4;
    add_hit(partition, slot, 100, subphase, shots[subphase] / 2);
  endfunction

  localparam int COATES_BUDGET = 46000;

  task automatic test_coates();
    lane_case cases [$];
    lane_case chosen [$];
    int       zone;
    int       budget;
    int       width_shots [4] = '{280, 300, 290, 310};

    budget = 0;
    skip_allowed = 1'b1;
    load_lane_cases("tests/cases/lane_cases.txt", cases);
    if (cases.size() == 0)
      fail("no lane cases read");

    // the model agrees with the case file, and long cases are left out
    foreach (cases[index]) begin
      histogram_t    counts;
      pixel_result_t result;
      int            shot_total;
      int            largest;
      counts = '{default: 0};
      largest = 0;
      foreach (cases[index].hits[hit]) begin
        int address;
        address = cases[index].hits[hit].code * 4 + cases[index].hits[hit].subphase;
        counts[address] = saturate16(counts[address] + cases[index].hits[hit].count);
        largest += cases[index].hits[hit].count;
      end
      result = lane(counts, cases[index].shots, cases[index].settings);
      if ({9'(result.range1), 14'(result.intensity1)} != cases[index].peak1 ||
          {9'(result.range2), 14'(result.intensity2)} != cases[index].peak2 ||
          result.saturated != cases[index].flags[0] || result.peak2_valid != cases[index].flags[2])
        fail($sformatf("lane case %s: bench model %s, case file %06h %06h %0d", cases[index].name,
                       result_text(result), cases[index].peak1, cases[index].peak2, cases[index].flags));
      shot_total = cases[index].shots[0] + cases[index].shots[1] + cases[index].shots[2] + cases[index].shots[3];
      // The run's cycle budget limits the cases: each takes a zone as long as
      // its shots, and only the zones of tile rows 0 and 1 are emitted in time.
      if (shot_total > 8000 || largest > 8000 || budget + shot_total > COATES_BUDGET || chosen.size() >= 30)
        info($sformatf("lane case %s left out of the run: %0d shots, %0d hits", cases[index].name, shot_total, largest));
      else begin
        chosen.push_back(cases[index]);
        budget += (shot_total > fast_zone) ? shot_total : fast_zone;
      end
    end

    start_run();
    zone = 0;
    foreach (chosen[index]) begin
      zone_plan plan;
      hits_clear();
      foreach (chosen[index].hits[hit])
        add_hit(0, 0, chosen[index].hits[hit].code, chosen[index].hits[hit].subphase, chosen[index].hits[hit].count);
      directed_hits(chosen[index].shots, chosen[index].settings);
      window_edge_hits(0, 2, chosen[index].shots, chosen[index].settings);
      window_edge_hits(2, 2, chosen[index].shots, chosen[index].settings);
      plan = plan_from_hits(zone, chosen[index].shots, fast_zone);
      // settings committed at the next zone start serve this zone's drain
      zone_ops.delete();
      zone_ops_offset = 40;
      queue_settings_into_zone(chosen[index].settings, make_relabel(4, 32));
      play_zone(plan);
      zone++;
    end

    // one zone at each filter width, with window-edge patterns on one pixel
    // of each lane in every partition
    for (int width_m1 = 0; width_m1 < 8; width_m1++) begin
      zone_plan     plan;
      lane_config_t settings;
      settings = make_lane(width_m1, 16383, 8);
      hits_clear();
      for (int partition = 0; partition < PARTITIONS; partition++)
        for (int slot = 0; slot < 4; slot++)
          if ((slot / 2) == (zone % 2))
            window_edge_hits(partition, slot, width_shots, settings);
      if (pixel_hits[1][2 * (zone % 2)].size() == 0)
        fail($sformatf("no window-edge pattern at W %0d", width_m1 + 1));
      plan = plan_from_hits(zone, width_shots, fast_zone);
      zone_ops.delete();
      zone_ops_offset = 40;
      queue_settings_into_zone(settings, make_relabel(4, 32));
      play_zone(plan);
      zone++;
    end
    if (zone > 30)
      fail($sformatf("coates zones reach zone %0d, past the rows that the run compares", zone - 1));

    // the remaining zones of tile rows 0 to 2 pass as skipped zones
    scene_clear();
    while (zone % 15 != 0) begin
      play_zone(plan_standard(zone, fast_zone));
      zone++;
    end
    skip_zones(zone, 45 - zone);
    end_traffic(45);
    queue_kind(OP_STATUS_QUIET);
    axi_wait_idle();
  endtask

  task automatic queue_settings_into_zone(lane_config_t lane, relabel_config_t relabel);
    axi_op_t op;
    op.kind = OP_WRITE;
    op.strobe = 4'hF;
    op.address = ADDR_FILTER;
    op.data = lane.width_m1;
    zone_ops.push_back(op);
    op.address = ADDR_SAT_LEVEL;
    op.data = lane.sat_level;
    zone_ops.push_back(op);
    op.address = ADDR_MIN_OPEN;
    op.data = lane.min_open;
    zone_ops.push_back(op);
    op.address = ADDR_RELABEL;
    op.data = {8'h00, 8'(relabel.fraction), 7'h00, 9'(relabel.tolerance)};
    zone_ops.push_back(op);
  endtask

  // WORKLOAD
  task automatic test_workload();
    drain_strict = 1'b1;
    start_run();
    for (int zone = 0; zone < 10; zone++) begin
      foreach (scene[partition, slot]) begin
        scene[partition][slot] = random_profile(1024);
        scene[partition][slot].rate = 1024;
      end
      play_zone(plan_standard(zone, WORKLOAD_ZONE, 1));
    end
    end_traffic(10);
    queue_kind(OP_STATUS_QUIET);
    axi_wait_idle();
    if (update_count < 90000)
      fail($sformatf("only %0d updates measured", update_count));
  endtask

  // HOLD
  // pt_ready is low from the first zone. Skipped zones then fill the window
  // with no-data results, and five zones with hits come while it is full, so
  // the hold alone must skip them. After the release the rows leave.
  task automatic test_hold();
    int skipped;
    skip_allowed = 1'b1;
    start_run();
    pt_hold_until = 64'h7FFF_FFFF_FFFF;
    for (int zone = 0; zone < 15; zone++) begin
      scene_clear();
      scene[random_below(4)][random_below(4)] = random_profile(200);
      scene[random_below(4)][random_below(4)] = random_profile(200);
      play_zone(plan_standard(zone, fast_zone));
    end
    skip_zones(15, 45);
    // foreign pixels also while zones are skipped, which count as dropped
    mismatch_per_mille = 20;
    for (int zone = 60; zone < 68; zone++) begin
      if (zone == 65)
        pt_hold_until = -1;
      scene_random(200);
      play_zone(plan_standard(zone, fast_zone));
    end
    mismatch_per_mille = 0;
    // A second run of back-to-back zone starts carries the no-data tags of
    // one drain past zone 128, so the tag's upper bits step too.
    skip_zones(68, 70);
    end_traffic(138);
    queue_kind(OP_STATUS_QUIET);
    axi_wait_idle();
    skipped = 0;
    foreach (skipped_read[partition])
      skipped += skipped_read[partition];
    info($sformatf("skipped zones %0d, no-data points %0d", skipped, points_no_data));
    for (int partition = 0; partition < PARTITIONS; partition++) begin
      if (skipped_read[partition] <= 44)
        fail($sformatf("SKIPPED_%0d is %0d: the hold made no zone skip beyond the 44 back-to-back ones",
                       partition, skipped_read[partition]));
      if (events_read[partition] !== 1'b1)
        fail($sformatf("EVENTS bit %0d is clear after skipped zones", partition));
    end
    if (points_no_data == 0)
      fail("no point was flagged no data");
    if (points_no_data > 4 * skipped)
      fail($sformatf("%0d no-data points for %0d skipped zones", points_no_data, skipped));
    if (events_read[4])
      fail("EVENTS reports an abandoned frame after a hold");
  endtask

  // RELABEL
  typedef enum {
    PATTERN_NONE,
    PATTERN_SATURATED,
    PATTERN_WEAK,          // weak first peak at the saturated range, second elsewhere
    PATTERN_NEAR,          // first peak one code off
    PATTERN_FAR,           // first peak three codes off
    PATTERN_STRONG,        // first peak too strong to be a ghost
    PATTERN_SINGLE         // weak first peak and no second
  } pattern_e;

  pattern_e pixel_pattern [ROWS][COLUMNS];
  int       pattern_code [ROWS][COLUMNS];

  function automatic void place_pattern(int row, int column, pattern_e pattern, int code);
    if (row < 0 || row >= ROWS || column < 0 || column >= COLUMNS)
      return;
    if (pixel_pattern[row][column] != PATTERN_NONE)
      return;
    pixel_pattern[row][column] = pattern;
    pattern_code[row][column] = code;
  endfunction

  function automatic void place_cluster(int row, int column, int code);
    pattern_e kinds [5] = '{PATTERN_WEAK, PATTERN_NEAR, PATTERN_FAR, PATTERN_STRONG, PATTERN_SINGLE};
    int       steps [12][2] = '{'{0, 1}, '{1, 0}, '{1, 1}, '{-1, -1}, '{0, -2}, '{2, 0}, '{-2, 2},
                                 '{2, -1}, '{0, 3}, '{3, 0}, '{-1, 2}, '{1, -2}};
    place_pattern(row, column, PATTERN_SATURATED, code);
    foreach (steps[index])
      place_pattern(row + steps[index][0], column + steps[index][1],
                    (index == 8 || index == 9) ? PATTERN_WEAK : kinds[index % 5], code);
  endfunction

  // The loops around pattern_hits are marked unroll_disable and stay loops in
  // the generated C++, because unrolled copies made the pattern runs' code up
  // to three times longer.
  function automatic void pattern_hits(int partition, int slot, pattern_e pattern, int code);
    /*verilator unroll_disable*/
    for (int subphase = 0; subphase < 4; subphase++)
      case (pattern)
        PATTERN_SATURATED: add_hit(partition, slot, code, subphase, 40);
        PATTERN_WEAK: begin
          add_hit(partition, slot, code, subphase, 3);
          add_hit(partition, slot, (code + 40) % 128, subphase, 2);
        end
        PATTERN_NEAR: begin
          add_hit(partition, slot, code + 1, subphase, 3);
          add_hit(partition, slot, (code + 40) % 128, subphase, 2);
        end
        PATTERN_FAR: begin
          add_hit(partition, slot, code + 3, subphase, 3);
          add_hit(partition, slot, (code + 40) % 128, subphase, 2);
        end
        PATTERN_STRONG: begin
          add_hit(partition, slot, code, subphase, 30);
          add_hit(partition, slot, (code + 40) % 128, subphase, 2);
        end
        PATTERN_SINGLE: add_hit(partition, slot, code, subphase, 3);
        default: ;
      endcase
  endfunction

  task automatic test_relabel();
    int cluster_rows [12] = '{0, 0, 1, 0, 1, 0, 1, 2, 3, 1, 0, 3};
    int cluster_columns [12] = '{0, 119, 29, 30, 59, 60, 89, 90, 14, 44, 100, 75};
    int shots [4] = '{40, 40, 40, 40};
    int lane_shots [4] = '{280, 300, 290, 310};

    foreach (pixel_pattern[row, column])
      pixel_pattern[row][column] = PATTERN_NONE;
    foreach (cluster_rows[index])
      place_cluster(cluster_rows[index], cluster_columns[index], 20 + 7 * index);

    start_run();
    queue_settings(make_lane(3, 16383, 8), make_relabel(4, 32));
    axi_wait_idle();
    for (int zone = 0; zone < 30; zone++) begin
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
        play_zone(plan_from_hits(zone, shots, fast_zone));
      else if (zone < 15) begin
        // a zone of the first tile row with no cluster carries lane patterns
        /*verilator unroll_disable*/
        for (int partition = 0; partition < PARTITIONS; partition++)
          for (int slot = 0; slot < 4; slot++)
            if ((slot / 2) == (zone % 2))
              window_edge_hits(partition, slot, lane_shots, make_lane(3, 16383, 8));
            else
              near_open_hits(partition, slot, lane_shots, partition + slot);
        play_zone(plan_from_hits(zone, lane_shots, fast_zone));
      end else begin
        scene_clear();
        play_zone(plan_standard(zone, fast_zone));
      end
    end
    end_traffic(30);
    queue_kind(OP_STATUS_QUIET);
    axi_wait_idle();
    minimum_relabels = 15;
  endtask

  // RESETS
  task automatic core_reset_pulse(int cycles);
    realtime start = $realtime;

    core_reset_assert();
    idle(cycles);
    // Called in the step of a cycle's end, idle can count that end in one
    // simulator and not in the other, so the length is also held in time.
    while ($realtime - start < cycles * period_ns - 0.001)
      core_cycle();
    core_reset_release();
  endtask

  // After a reset the first cycle with ts_ready high carries a zone start and
  // a hit of zone 0.
  task automatic restart_frame(int zones);
    zone_plan plan;
    wait_ready();
    for (int zone = 0; zone < zones; zone++) begin
      scene_random(200);
      plan = plan_standard(zone, fast_zone);
      if (zone == 0)
        for (int partition = 0; partition < PARTITIONS; partition++)
          plan.add(partition, 0, tile_pixel(0, partition), 7'(17 + partition));
      play_zone(plan);
    end
  endtask

  task automatic test_resets();
    lane_config_t    lane;
    relabel_config_t relabel;
    zone_plan        plan;
    logic [31:0]     data;

    lane = make_lane(2, 12000, 6);
    relabel = make_relabel(6, 40);
    skip_allowed = 1'b1;
    start_run();
    queue_settings(lane, relabel);
    axi_wait_idle();

    // core reset in the middle of a drain, with AXI reads of core status in flight
    for (int zone = 0; zone < 4; zone++) begin
      scene_random(300);
      play_zone(plan_standard(zone, fast_zone));
    end
    scene_random(300);
    plan = plan_standard(4, 400);
    play_zone(plan);
    for (int partition = 0; partition < PARTITIONS; partition++)
      queue_expect(ADDR_FILTER, lane.width_m1);
    idle(3);
    core_reset_pulse(12);
    axi_ops.delete();
    while (axi_op_active)
      core_cycle();
    expect_core_status("after a core reset in a drain, once the read in flight has ended");
    queue_expect(ADDR_FILTER, lane.width_m1);
    queue_expect(ADDR_RELABEL, {8'h00, 8'(relabel.fraction), 7'h00, 9'(relabel.tolerance)});
    fork
      begin
        logic [31:0] status;
        repeat (20)
          axi_tick();
        read_register(ADDR_STATUS, status);
        if (status[0] !== 1'b1)
          fail($sformatf("STATUS reads 0x%08h during the clear after reset", status));
      end
    join_none
    restart_frame(4);
    queue_kind(OP_STATUS_QUIET);

    // core reset in the middle of a zone, after its drain
    scene_random(300);
    plan = plan_standard(4, fast_zone - 20);
    play_zone(plan);
    axi_wait_idle();
    core_reset_pulse(10);
    expect_core_status("after a core reset in a zone");

    // AXI reset alone in mid-traffic, during zone 7 of the next frame: the
    // core keeps its frame and the registers return to their defaults
    fork
      axi_reset_in_traffic(8 * fast_zone + 900);
    join_none
    restart_frame(15);
    skip_zones(15, 15);
    end_traffic(30);
    idle(200);
    queue_expect(ADDR_SAT_LEVEL, CONFIG_DEFAULTS.sat_level);
    queue_expect(ADDR_MIN_OPEN, 32'd5);
    queue_expect(ADDR_RELABEL, CONFIG_DEFAULTS.relabel);
    queue_kind(OP_STATUS_QUIET);
    axi_wait_idle();

    // Core reset while a point waits with pt_ready low. Skipped zones make
    // the first rows leave soon, and pt_valid must fall with the reset.
    restart_frame(1);
    skip_zones(1, 29);
    scene_clear();
    play_zone(plan_standard(30, 1));
    pt_hold_until = 64'h7FFF_FFFF_FFFF;
    begin
      int waited;
      waited = 0;
      while (pt_valid !== 1'b1 && waited < 20000) begin
        core_cycle();
        waited++;
      end
      if (pt_valid !== 1'b1)
        fail("no point came for the reset under a held pt_ready");
    end
    idle(3);
    core_reset_pulse(CORE_RESET_MIN);
    expect_core_status("after a core reset with a point waiting");
    pt_hold_until = -1;
    wait_ready();
    idle(20);

    settings_across_resets();
    events_across_reset();
    zone_start_in_clear();
  endtask

  // Every pixel of the pattern gives a different result under each setting,
  // so the points show which settings a drain took.
  function automatic void check_settings_apart(int shots [4], lane_config_t choices [$]);
    for (int partition = 0; partition < PARTITIONS; partition++)
      for (int slot = 0; slot < 4; slot++) begin
        histogram_t    counts;
        pixel_result_t results [$];
        if (pixel_hits[partition][slot].size() == 0)
          continue;
        counts = '{default: 0};
        foreach (pixel_hits[partition][slot][index]) begin
          int address;
          address = pixel_hits[partition][slot][index].code * 4 + pixel_hits[partition][slot][index].subphase;
          counts[address] = saturate16(counts[address] + pixel_hits[partition][slot][index].count);
        end
        foreach (choices[index])
          results.push_back(lane(counts, shots, choices[index]));
        foreach (results[first])
          for (int second = first + 1; second < results.size(); second++)
            if (same_result(results[first], results[second]))
              fail($sformatf("partition %0d slot %0d: settings %0d and %0d give the same result %s", partition,
                             slot, first, second, result_text(results[first])));
      end
  endfunction

  // Three peaks per pixel, placed apart by partition and slot, whose results
  // tell the filter width and minimum of open shots apart
  function automatic void settings_hits();
    hits_clear();
    for (int partition = 0; partition < PARTITIONS; partition++)
      for (int slot = 0; slot < 4; slot++)
        for (int subphase = 0; subphase < 4; subphase++) begin
          add_hit(partition, slot, 20 + 10 * slot + 2 * partition, subphase, 24);
          add_hit(partition, slot, 21 + 10 * slot + 2 * partition, subphase, 16);
          add_hit(partition, slot, 50 + 10 * slot + 2 * partition, subphase, 6);
        end
  endfunction

  // SETTINGS ACROSS RESETS
  // A core reset alone brings the default settings, also with zone starts at
  // the pins in reset and at the two edges before the synchronized reset
  // releases. An AXI reset over the next two zone starts blocks both commits,
  // so zone 0 drains with the defaults. Zone 2's start then commits new
  // settings, and an AXI reset over zone 3's start keeps them for zone 2.
  task automatic settings_across_resets();
    lane_config_t    written;
    lane_config_t    committed;
    lane_config_t    choices [$];
    relabel_config_t relabel;
    zone_plan        plan;
    int              shots [4] = '{100, 100, 100, 100};

    written = make_lane(1, 16383, 8);
    committed = make_lane(6, 16383, 4);
    relabel = relabel_settings(CONFIG_DEFAULTS);
    settings_hits();
    choices.push_back(lane_settings(CONFIG_DEFAULTS));
    choices.push_back(written);
    choices.push_back(committed);
    check_settings_apart(shots, choices);

    // core reset alone, with tc_zone_start high until the synchronized reset releases
    queue_settings(written, relabel);
    axi_wait_idle();
    zone_start_held = 1'b1;
    core_reset_pulse(CORE_RESET_MIN);
    fork
      expect_core_status("after a core reset with tc_zone_start held");
    join_none
    idle(2);
    zone_start_held = 1'b0;
    wait_ready();
    wait_core_status();

    // AXI reset from before zone 0 to after the start of zone 1
    plan = plan_from_hits(0, shots, fast_zone);
    fork
      axi_reset_pulse((plan.length + 24) / 2);
    join_none
    idle(4);
    play_zone(plan);
    zone_ops.delete();
    zone_ops_offset = 200;
    queue_settings_into_zone(committed, relabel);
    play_zone(plan_from_hits(1, shots, fast_zone));

    // AXI reset over the start of zone 3
    play_zone(plan_from_hits(2, shots, fast_zone));
    fork
      axi_reset_pulse(2 * AXI_RESET_MIN);
    join_none
    idle(4);
    skip_zones(3, 27);
    end_traffic(30);
    zone_ops_offset = 60;
  endtask

  // ZONE START DURING THE CLEAR
  // A zone start in the middle of the clear commits the registers staged
  // before it, and the partitions ignore it and its shots. A write after it
  // and an AXI reset over zones 0 and 1 leave that commit alone in force, so
  // zone 0 drains with the staged settings. Timestamps between the rise of
  // ts_ready and zone 0 must be discarded, which they would not be had a
  // partition opened a zone.
  localparam int CLEAR_ZONE_OFFSET = 200;               // cycles from reset release to the zone start

  task automatic zone_start_in_clear();
    lane_config_t    staged;
    lane_config_t    later;
    lane_config_t    choices [$];
    relabel_config_t relabel;
    zone_plan        plan;
    zone_plan        early;
    int              shots [4] = '{100, 100, 100, 100};
    int              early_before;

    staged = make_lane(1, 16383, 8);
    later = make_lane(6, 16383, 4);
    relabel = relabel_settings(CONFIG_DEFAULTS);
    settings_hits();
    choices.push_back(lane_settings(CONFIG_DEFAULTS));
    choices.push_back(staged);
    choices.push_back(later);
    check_settings_apart(shots, choices);

    queue_settings(staged, relabel);
    axi_wait_idle();
    core_reset_pulse(CORE_RESET_MIN);
    fork
      expect_core_status("after a core reset before a zone start in the clear");
    join_none

    // zone 0 and its shots while the clear runs
    idle(CLEAR_ZONE_OFFSET - 20);
    wait_core_status();
    queue_expect(ADDR_STATUS, 32'h0000_0001);
    axi_wait_idle();
    while (edge_count < reset_release_edge + CLEAR_ZONE_OFFSET)
      core_cycle();
    if (ts_ready !== 1'b0)
      fail("ts_ready is high at the zone start in the clear");
    plan = new(0, 16);
    for (int offset = 0; offset < plan.length; offset += 2)
      plan.shot[offset] = 1'b1;
    play_zone(plan);
    queue_expect(ADDR_STATUS, 32'h0000_0001);
    queue_settings(later, relabel);
    axi_wait_idle();

    wait_ready();
    info($sformatf("zone start at edge %0d of the clear, ts_ready rose at edge %0d after the core reset",
                   CLEAR_ZONE_OFFSET + 1, ready_rise_edge - reset_release_edge));
    if (ready_rise_edge - reset_release_edge != READY_RISE)
      fail($sformatf("ts_ready rose at edge %0d after the core reset, expected %0d",
                     ready_rise_edge - reset_release_edge, READY_RISE));

    // timestamps of zone 0's tile and of others before the first zone start
    early = new(0, 16);
    early.start = 1'b0;
    for (int partition = 0; partition < PARTITIONS; partition++)
      for (int offset = 0; offset < early.length; offset++)
        early.add(partition, offset, (offset % 2 == 0) ? tile_pixel(0, offset % 4) : foreign_pixel(0),
                  7'(10 + offset));

    plan = plan_from_hits(0, shots, fast_zone);
    fork
      axi_reset_pulse((early.length + plan.length + 24) / 2);
    join_none
    early_before = early_timestamps;
    early_timestamps_allowed = 1'b1;
    play_zone(early);
    early_timestamps_allowed = 1'b0;
    if (early_timestamps - early_before != PARTITIONS * early.length)
      fail($sformatf("%0d timestamps transferred before zone 0, expected %0d", early_timestamps - early_before,
                     PARTITIONS * early.length));
    play_zone(plan);
    play_zone(plan_from_hits(1, shots, fast_zone));

    // neither a skip, a drop nor an abandoned frame
    for (int partition = 0; partition < PARTITIONS; partition++) begin
      queue_expect(ADDR_DROPPED + 4 * partition, 32'h0);
      queue_expect(ADDR_SKIPPED + 4 * partition, 32'h0);
    end
    queue_expect(ADDR_EVENTS, 32'h0);
    axi_wait_idle();

    skip_zones(2, 28);
    end_traffic(30);
  endtask

  // EVENTS ACROSS A CORE RESET
  // Zone starts in three consecutive cycles give a skip, and a core reset
  // follows it at each offset, with the skip on both axi_clk phases. EVENTS
  // keeps the skip only when an axi_clk edge sampled it before the reset, so
  // a reset one cycle later that adds no axi_clk edge leaves the same result.
  localparam int EVENT_OFFSETS = 8;

  task automatic events_across_reset();
    bit kept [2][EVENT_OFFSETS];
    bit axi_edge [2][EVENT_OFFSETS];

    for (int phase = 0; phase < 2; phase++)
      for (int offset = 0; offset < EVENT_OFFSETS; offset++) begin
        logic [31:0] data;
        queue_write(ADDR_EVENTS, 32'h0000_001F);
        axi_wait_idle();
        wait_ready();
        // the third zone start is sampled on an axi_clk edge in phase 1
        if ((axi_clk === 1'b1) == (phase == 1))
          idle(1);
        scene_clear();
        for (int zone = 0; zone < 3; zone++)
          play_zone(plan_standard(zone, 1));
        idle(offset);
        axi_edge[phase][offset] = axi_clk === 1'b1;
        core_reset_pulse(CORE_RESET_MIN);
        expect_core_status($sformatf("after a core reset %0d cycles after a skip", offset));
        read_register_while_idle(ADDR_EVENTS, data);
        if (data[3:0] !== 4'h0 && data[3:0] !== 4'hF)
          fail($sformatf("EVENTS reads 0x%08h after a core reset %0d cycles after a skip in all partitions",
                         data, offset));
        kept[phase][offset] = data[3:0] === 4'hF;
      end
    wait_ready();

    for (int phase = 0; phase < 2; phase++) begin
      string pattern;
      pattern = "";
      for (int offset = 0; offset < EVENT_OFFSETS; offset++) begin
        pattern = {pattern, kept[phase][offset] ? "1" : "0"};
        if (offset > 0 && !axi_edge[phase][offset] && kept[phase][offset] != kept[phase][offset - 1])
          fail($sformatf("EVENTS %s a skip for a core reset %0d cycles after it and %s it for one a cycle earlier, with no axi_clk edge between",
                         kept[phase][offset] ? "keeps" : "loses", offset,
                         kept[phase][offset - 1] ? "keeps" : "loses"));
      end
      info($sformatf("skip kept across a core reset at offsets 0 to %0d, phase %0d: %s", EVENT_OFFSETS - 1, phase,
                     pattern));
      if (kept[phase][0] || !kept[phase][EVENT_OFFSETS - 1])
        fail($sformatf("core resets at offsets 0 to %0d do not span the skip's event in phase %0d", EVENT_OFFSETS - 1,
                       phase));
    end
  endtask

  task automatic axi_reset_in_traffic(int delay);
    repeat (delay)
      @(negedge clk);
    fork
      begin
        logic [1:0] response;
        bit         completed;
        axi_write(ADDR_SAT_LEVEL, 32'd9000, 4'hF, response, completed, 0, 6);
        if (completed)
          fail("AXI write completed across an AXI reset");
      end
    join_none
    repeat (3)
      axi_tick();
    axi_reset_pulse(6);
    // accesses in the first AXI cycle after the release
    fork
      begin
        logic [1:0] response;
        bit         completed;
        axi_write(ADDR_MIN_OPEN, 32'd5, 4'hF, response, completed);
        if (!completed || response !== RESP_OKAY)
          fail("first AXI write after an AXI reset failed");
      end
      begin
        logic [1:0]  response;
        logic [31:0] value;
        bit          completed;
        axi_read(ADDR_FILTER, value, response, completed);
        if (!completed || response !== RESP_OKAY || value !== CONFIG_DEFAULTS.filter)
          fail($sformatf("first AXI read after an AXI reset: %0d resp %b, expected the default", value, response));
      end
    join
  endtask

  // RESETS AT THE MINIMUM LENGTH
  task automatic both_resets_minimum(int axi_delay);
    core_reset_assert();
    fork
      begin
        repeat (axi_delay)
          @(negedge clk);
        axi_reset_pulse(AXI_RESET_MIN);
      end
    join_none
    idle(CORE_RESET_MIN);
    core_reset_release();
    while (axi_rst_n !== 1'b1 || axi_abort)
      core_cycle();
    expect_core_status($sformatf("after both resets, axi_rst_n %0d cycles later", axi_delay));
  endtask

  task automatic test_reset_min();
    lane_config_t lane;
    int           shots [4] = '{60, 60, 60, 60};

    skip_allowed = 1'b1;

    // both at the minimum from the start state, at once
    repeat (4)
      @(negedge clk);
    rst_n = 1'b0;
    axi_rst_n = 1'b0;
    axi_abort = 1'b1;
    scan_en = 1'b0;
    scan_mode = 1'b0;
    scan_in = '0;
    pt_ready = 1'b1;
    tc_zone_start = 1'b0;
    tc_shot = 1'b0;
    foreach (ts_valid[partition])
      ts_valid[partition] = 1'b0;
    core_reset_assert();
    axi_reset_edges.push_back(0);
    @(negedge clk);
    fork
      begin
        repeat (AXI_RESET_MIN - 1)
          axi_tick();
        axi_tick();
        axi_rst_n = 1'b1;
        axi_reset_edges.push_back(edge_count);
        axi_abort = 1'b0;
      end
    join_none
    idle(CORE_RESET_MIN);
    core_reset_release();
    while (axi_rst_n !== 1'b1 || axi_abort)
      core_cycle();
    expect_core_status("after both resets at once from the start state");
    wait_ready();
    expect_defaults();

    // core reset alone at the minimum, in traffic, then a frame
    scene_random(300);
    play_zone(plan_standard(0, fast_zone));
    play_zone(plan_standard(1, 300));
    core_reset_pulse(CORE_RESET_MIN);
    expect_core_status("after a core reset in traffic");
    restart_frame(3);

    // AXI reset alone at the minimum with a write in flight
    fork
      begin
        logic [1:0] response;
        bit         completed;
        axi_write(ADDR_FILTER, 32'd5, 4'hF, response, completed, 3, 0);
      end
    join_none
    idle(4);
    fork
      axi_reset_pulse(AXI_RESET_MIN);
    join_none
    idle(4 * AXI_RESET_MIN);
    axi_wait_idle();
    queue_expect(ADDR_FILTER, CONFIG_DEFAULTS.filter);
    axi_wait_idle();

    // both at the minimum, staggered
    both_resets_minimum(3);
    wait_ready();
    both_resets_minimum(0);
    wait_ready();

    // An AXI reset at each offset around the zone start whose commit serves
    // the zone before: the drain takes the old settings or the defaults,
    // never a mixture.
    lane = make_lane(1, 3000, 3);
    for (int zone = 0; zone < 15; zone++) begin
      zone_plan plan;
      int       offset;
      hits_clear();
      for (int partition = 0; partition < PARTITIONS; partition++) begin
        add_hit(partition, 0, 30 + zone, 0, 20);
        add_hit(partition, 0, 31 + zone, 0, 12);
        add_hit(partition, 0, 31 + zone, 1, 30);
        add_hit(partition, 3, 70, 2, 2);
        add_hit(partition, 3, 72, 3, 2);
        add_hit(partition, 3, 75, 3, 1);
      end
      zone_ops.delete();
      zone_ops_offset = 40;
      queue_settings_into_zone(lane, make_relabel(4, 32));
      plan = plan_from_hits(zone, shots, fast_zone);
      play_zone(plan);
      offset = zone - 5;
      if (zone < 14) begin
        fork
          begin
            int wait_cycles;
            wait_cycles = (offset < 0) ? 0 : offset;
            repeat (wait_cycles)
              @(negedge clk);
            axi_reset_pulse(AXI_RESET_MIN);
          end
        join_none
        if (offset < 0) begin
          // the reset starts before the zone start
          idle(-offset);
        end
      end
    end
    skip_zones(15, 15);
    end_traffic(30);

    // A core reset at each offset around a status read: the read returns
    // the count from before or 0.
    for (int offset = -2; offset <= 8; offset++) begin
      zone_plan    plan;
      int          earlier;
      logic [31:0] data;
      bit          done;
      wait_ready();
      scene_clear();
      mismatch_per_mille = 100;
      plan = plan_standard(0, 200);
      play_zone(plan);
      mismatch_per_mille = 0;
      earlier = dropped_expected[1];
      idle(10);
      done = 1'b0;
      fork
        begin
          logic [1:0] response;
          bit         completed;
          axi_read(ADDR_DROPPED + 4, data, response, completed);
          if (!completed || response !== RESP_OKAY)
            fail("DROPPED read across a core reset failed");
          done = 1'b1;
        end
      join_none
      if (offset < 0)
        core_reset_pulse(CORE_RESET_MIN);
      else begin
        idle(offset);
        core_reset_pulse(CORE_RESET_MIN);
      end
      while (!done)
        core_cycle();
      expect_core_status($sformatf("after a core reset %0d cycles after a DROPPED_1 read", offset));
      if (data !== earlier && data !== 32'h0)
        fail($sformatf("DROPPED_1 read with a core reset %0d cycles after the request: %0d, expected %0d or 0",
                       offset, data, earlier));
    end
    wait_ready();
  endtask

  // AXI
  task automatic test_axi();
    logic [31:0] data;
    logic [1:0]  response;
    bit          completed;

    skip_allowed = 1'b1;
    start_run();
    expect_defaults();

    // unmapped addresses and read-only registers
    fork
      begin
        logic [11:0] unmapped [6] = '{12'h014, 12'h018, 12'h01C, 12'h04C, 12'h100, 12'hFFC};
        foreach (unmapped[index]) begin
          read_register(unmapped[index], data);
          write_register(unmapped[index], 32'hFFFF_FFFF);
        end
        write_register(ADDR_ID, 32'h0);
        write_register(ADDR_DROPPED, 32'h1234);
        write_register(ADDR_STATUS, 32'hFFFF_FFFF);
        write_register(ADDR_FRAMES, 32'h55);
        expect_register(ADDR_ID, ID_VALUE);
        expect_register(ADDR_DROPPED, 32'h0);
        expect_register(ADDR_FRAMES, 32'h0);
      end
    join_none
    while (axi_busy > 0)
      core_cycle();
    idle(2);
    while (axi_busy > 0)
      core_cycle();

    // strobes, field widths and channel order
    queue_write(ADDR_SAT_LEVEL, 32'hFFFF_1234, 4'b0001);
    queue_expect(ADDR_SAT_LEVEL, 32'h0000_3F34);
    queue_write(ADDR_SAT_LEVEL, 32'hFFFF_2A00, 4'b0010);
    queue_expect(ADDR_SAT_LEVEL, 32'h0000_2A34);
    queue_write(ADDR_RELABEL, 32'hABCD_EF12, 4'b0100);
    queue_expect(ADDR_RELABEL, 32'h00CD_0004);
    queue_write(ADDR_RELABEL, 32'hFFFF_FFFF, 4'b1011);
    queue_expect(ADDR_RELABEL, 32'h00CD_01FF);
    queue_write(ADDR_FILTER, 32'hFFFF_FFFE, 4'b1110);
    queue_expect(ADDR_FILTER, 32'h0000_0003);
    queue_write(ADDR_FILTER, 32'h0000_0005, 4'b0001);
    queue_expect(ADDR_FILTER, 32'h0000_0005);
    queue_write(ADDR_MIN_OPEN, 32'h1234_5678, 4'b1111);
    queue_expect(ADDR_MIN_OPEN, 32'h0000_5678);
    axi_wait_idle();
    for (int order = 0; order < 3; order++) begin
      fork
        begin
          axi_write(ADDR_MIN_OPEN, 32'd100 + order, 4'hF, response, completed,
                    order == 1 ? 5 : 0, order == 2 ? 5 : 0, order);
          if (!completed || response !== RESP_OKAY)
            fail($sformatf("AXI write with channel order %0d failed", order));
          read_register(ADDR_MIN_OPEN, data);
          if (data !== 32'd100 + order)
            fail($sformatf("MIN_OPEN reads %0d after a write in channel order %0d", data, order));
        end
      join_none
      while (axi_busy > 0)
        core_cycle();
      idle(1);
      while (axi_busy > 0)
        core_cycle();
    end

    // read and write of one register together
    for (int trial = 0; trial < 4; trial++) begin
      logic [31:0] earlier;
      logic [31:0] after;
      logic [31:0] seen;
      longint      read_edge;
      longint      write_edge;
      earlier = axi_regs.sat_level;
      after = 32'd100 * (trial + 1) + 7;
      fork
        begin
          logic [1:0] read_response;
          bit         read_completed;
          axi_read(ADDR_SAT_LEVEL, seen, read_response, read_completed, 0, trial);
          read_edge = axi_read_address_edge;
        end
        begin
          logic [1:0] write_response;
          bit         write_completed;
          axi_write(ADDR_SAT_LEVEL, after, 4'hF, write_response, write_completed, trial % 2, 0, trial);
          write_edge = axi_write_done_edge;
        end
      join_none
      idle(1);
      while (axi_busy > 0)
        core_cycle();
      // the register changes one AXI edge after the later write handshake
      if (read_edge <= write_edge + 2 && seen !== earlier)
        fail($sformatf("read with a write of the same register in one cycle returned %0d, expected the old %0d",
                       seen, earlier));
      if (read_edge > write_edge + 2 && seen !== after)
        fail($sformatf("read after a write returned %0d, expected %0d", seen, after));
    end

    // core events one cycle apart: zone starts in consecutive cycles give
    // skips on both edge parities, which must stay as sticky bits
    for (int trial = 0; trial < 3; trial++) begin
      int starts;
      int skipped_before [PARTITIONS];
      queue_kind(OP_READ_SKIPPED);
      queue_write(ADDR_EVENTS, 32'hFFFF_FFFF);
      axi_wait_idle();
      foreach (skipped_before[partition])
        skipped_before[partition] = skipped_read[partition];
      if (trial == 1 && edge_count % 2 == 0)
        idle(1);
      if (trial == 2 && edge_count % 2 == 1)
        idle(1);
      starts = (trial == 0) ? 4 : 3;
      scene_clear();
      for (int step = 0; step < starts; step++)
        play_zone(plan_standard((next_zone_expected < 0) ? 0 : next_zone_expected, 1));
      play_zone(plan_standard(next_zone_expected, fast_zone + drain_reads));
      queue_kind(OP_READ_SKIPPED);
      axi_wait_idle();
      read_register_while_idle(ADDR_EVENTS, data);
      if (data[3:0] !== 4'hF || data[4] !== 1'b0)
        fail($sformatf("EVENTS reads 0x%08h after back-to-back skips, expected 0x0000000F", data));
      foreach (skipped_before[partition])
        if (skipped_read[partition] <= skipped_before[partition])
          fail($sformatf("SKIPPED_%0d stayed at %0d after back-to-back zone starts", partition,
                         skipped_read[partition]));
      // clear one bit, then the rest
      queue_write(ADDR_EVENTS, 32'h0000_0001, 4'b0001);
      queue_expect(ADDR_EVENTS, 32'h0000_000E);
      queue_write(ADDR_EVENTS, 32'h0000_000E);
      queue_expect(ADDR_EVENTS, 32'h0000_0000);
      axi_wait_idle();
    end

    // AXI reset in mid-traffic with a write half done
    fork
      begin
        axi_write(ADDR_FILTER, 32'd6, 4'hF, response, completed, 0, 20);
        if (completed)
          fail("AXI write completed across an AXI reset");
      end
      begin
        repeat (6)
          axi_tick();
        axi_reset_pulse(8);
      end
    join_none
    while (axi_rst_n === 1'b1)
      core_cycle();
    while (axi_rst_n !== 1'b1)
      core_cycle();
    fork
      begin
        logic [1:0] write_response;
        bit         write_completed;
        axi_write(ADDR_FILTER, 32'd2, 4'hF, write_response, write_completed);
        if (!write_completed || write_response !== RESP_OKAY)
          fail("first AXI write after an AXI reset failed");
      end
      begin
        logic [1:0]  read_response;
        logic [31:0] value;
        bit          read_completed;
        axi_read(ADDR_RELABEL, value, read_response, read_completed);
        if (!read_completed || value !== CONFIG_DEFAULTS.relabel)
          fail($sformatf("first AXI read after an AXI reset: 0x%08h", value));
      end
    join_none
    idle(2);
    while (axi_busy > 0)
      core_cycle();
    queue_expect(ADDR_FILTER, 32'd2);
    queue_expect(ADDR_SAT_LEVEL, CONFIG_DEFAULTS.sat_level);
    queue_expect(ADDR_EVENTS, 32'h0);
    axi_wait_idle();
    end_traffic(next_zone_expected);
  endtask

  task automatic read_register_while_idle(logic [11:0] address, output logic [31:0] data);
    logic [31:0] value;
    bit          done;
    done = 1'b0;
    fork
      begin
        read_register(address, value);
        done = 1'b1;
      end
    join_none
    while (!done)
      core_cycle();
    data = value;
  endtask

  // RANDOM
  task automatic test_random();
    lane_config_t    lane;
    relabel_config_t relabel;

    lane = make_lane(random_below(8), 2000 + random_below(14384), random_below(21));
    relabel = make_relabel(random_below(17), 8 + random_below(248));
    pt_ready_percent = 70 + random_below(31);
    info($sformatf("W %0d, saturation %0d, minimum open %0d, tolerance %0d, fraction %0d, pt_ready %0d%%",
                   lane.width_m1 + 1, lane.sat_level, lane.min_open, relabel.tolerance, relabel.fraction,
                   pt_ready_percent));
    start_run();
    queue_settings(lane, relabel);
    axi_wait_idle();
    for (int zone = 0; zone < 30; zone++) begin
      zone_plan plan;
      scene_random(64 + random_below(960));
      mismatch_per_mille = random_chance(30) ? random_below(20) : 0;
      plan = plan_standard(zone, fast_zone + random_below(120), 1 + random_below(16));
      // bursts on one bin
      if (random_chance(50))
        for (int partition = 0; partition < PARTITIONS; partition++) begin
          int start;
          int code;
          start = random_below(plan.length - 40);
          code = random_below(128);
          for (int step = 0; step < 20; step++)
            if (random_chance(80))
              plan.add(partition, start + step, tile_pixel(zone, random_below(2)), 7'(code));
        end
      if (random_chance(20))
        queue_expect(ADDR_FILTER, lane.width_m1);
      play_zone(plan);
    end
    mismatch_per_mille = 0;
    pt_ready_percent = 100;
    end_traffic(30);
    queue_kind(OP_STATUS_QUIET);
    axi_wait_idle();
  endtask
