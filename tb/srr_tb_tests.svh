  task automatic check_status_quiet();
    logic [31:0] data;
    for (int partition = 0; partition < PARTITIONS; partition++) begin
      read_register(ADDR_DROPPED + 4 * partition, data);
      if (dropped_known && data !== dropped_expected[partition])
        fail($sformatf("DROPPED_%0d reads %0d, expected %0d", partition, data, dropped_expected[partition]));
      read_register(ADDR_SKIPPED + 4 * partition, data);
      skipped_read[partition] = data;
      if (!skip_allowed && data !== 32'h0)
        fail($sformatf("SKIPPED_%0d reads %0d with no overrun", partition, data));
    end
    read_register(ADDR_STATUS, data);
    if (data !== 32'h0)
      fail($sformatf("STATUS reads 0x%08h when idle", data));
    read_register(ADDR_EVENTS, data);
    events_read = data;
    if (!skip_allowed && data !== 32'h0)
      fail($sformatf("EVENTS reads 0x%08h with no overrun", data));
    read_register(ADDR_FRAMES, data);
    if (data !== frames_completed)
      fail($sformatf("FRAMES reads %0d, expected %0d", data, frames_completed));
  endtask

  task automatic run_axi_op(axi_op_t op);
    case (op.kind)
      OP_WRITE: write_register(op.address, op.data, op.strobe);
      OP_EXPECT: expect_register(op.address, op.data);
      OP_STATUS_QUIET: check_status_quiet();
      OP_READ_SKIPPED:
        for (int partition = 0; partition < PARTITIONS; partition++) begin
          logic [31:0] data;
          read_register(ADDR_SKIPPED + 4 * partition, data);
          skipped_read[partition] = data;
        end
    endcase
  endtask

  initial begin : axi_engine
    axi_idle_signals();
    forever begin
      if (axi_ops.size() > 0 && !axi_abort && axi_rst_n === 1'b1) begin
        axi_op_t op;
        op = axi_ops.pop_front();
        axi_op_active = 1'b1;
        run_axi_op(op);
        axi_op_active = 1'b0;
      end else begin
        axi_tick();
      end
    end
  end

  task automatic axi_wait_idle();
    int waited;
    waited = 0;
    while ((axi_ops.size() > 0 || axi_op_active) && waited < 20000) begin
      core_cycle();
      waited++;
    end
    if (waited >= 20000)
      fail("AXI operations did not finish");
  endtask

  // SCENES
  typedef struct {
    int rate;       // timestamps per 1024 cycles when the slot is picked
    int code1;
    int weight1;    // of 256
    int code2;
    int weight2;
    int jitter;
  } profile_t;

  profile_t scene [PARTITIONS][4];
  int       mismatch_per_mille = 0;

  function automatic void scene_clear();
    foreach (scene[partition, slot])
      scene[partition][slot] = '{default: 0};
  endfunction

  function automatic profile_t random_profile(int max_rate);
    profile_t profile;
    profile.rate = random_chance(25) ? 0 : 1 + random_below(max_rate);
    profile.code1 = 2 + random_below(124);
    profile.weight1 = 40 + random_below(180);
    profile.code2 = 2 + random_below(124);
    profile.weight2 = random_below(256 - profile.weight1);
    profile.jitter = random_below(3);
    return profile;
  endfunction

  function automatic void scene_random(int max_rate);
    foreach (scene[partition, slot])
      scene[partition][slot] = random_profile(max_rate);
  endfunction

  function automatic int pick_code(profile_t profile);
    int choice;
    int code;
    choice = random_below(256);
    if (choice < profile.weight1)
      code = profile.code1 + random_below(profile.jitter + 1);
    else if (choice < profile.weight1 + profile.weight2)
      code = profile.code2 + random_below(profile.jitter + 1);
    else
      code = random_below(128);
    return (code > 127) ? 127 : code;
  endfunction

  function automatic logic [11:0] foreign_pixel(int zone);
    logic [11:0] pixel;
    case (random_below(4))
      0: pixel = {7'(96 + random_below(32)), 5'(random_below(32))};
      1: pixel = {7'(random_below(96)), 5'(30 + random_below(2))};
      default: begin
        int other;
        other = (zone + 1 + random_below(ZONES - 1)) % ZONES;
        pixel = tile_pixel(other, random_below(4));
      end
    endcase
    return pixel;
  endfunction

  // Sub-phases rotate every sub_period cycles with a shot at the start of each,
  // the zone-start cycle included.
  function automatic zone_plan plan_standard(int zone, int length, int sub_period = 4);
    zone_plan plan;
    plan = new(zone, length);
    for (int offset = 0; offset < length; offset++) begin
      plan.subphase[offset] = 2'((offset / sub_period) % 4);
      plan.shot[offset] = (offset % sub_period) == 0;
    end
    for (int partition = 0; partition < PARTITIONS; partition++)
      for (int offset = 0; offset < length; offset++) begin
        int       slot;
        profile_t profile;
        slot = random_below(4);
        profile = scene[partition][slot];
        if (mismatch_per_mille > 0 && random_below(1000) < mismatch_per_mille)
          plan.add(partition, offset, foreign_pixel(zone), 7'(random_below(128)));
        else if (profile.rate > 0 && random_below(1024) < profile.rate)
          plan.add(partition, offset, tile_pixel(zone, slot), 7'(pick_code(profile)));
      end
    return plan;
  endfunction

  // Histograms given as hits go out one sub-phase after the other, each
  // sub-phase's shots and hits inside its own segment.
  typedef struct {
    int code;
    int subphase;
    int count;
  } hit_t;

  hit_t pixel_hits [PARTITIONS][4][$];

  function automatic void hits_clear();
    foreach (pixel_hits[partition, slot])
      pixel_hits[partition][slot].delete();
  endfunction

  function automatic void add_hit(int partition, int slot, int code, int subphase, int count);
    hit_t hit;
    if (count <= 0 || code < 0 || code > 127)
      return;
    hit.code = code;
    hit.subphase = subphase;
    hit.count = count;
    pixel_hits[partition][slot].push_back(hit);
  endfunction

  function automatic zone_plan plan_from_hits(int zone, int shots [4], int min_length);
    zone_plan plan;
    int       segment [4];
    int       base [4];
    int       length;

    for (int subphase = 0; subphase < 4; subphase++) begin
      segment[subphase] = shots[subphase];
      for (int partition = 0; partition < PARTITIONS; partition++) begin
        int total;
        total = 0;
        for (int slot = 0; slot < 4; slot++)
          foreach (pixel_hits[partition][slot][index])
            if (pixel_hits[partition][slot][index].subphase == subphase)
              total += pixel_hits[partition][slot][index].count;
        if (total > segment[subphase])
          segment[subphase] = total;
      end
      segment[subphase] += 2;
    end
    length = 2;
    for (int subphase = 0; subphase < 4; subphase++) begin
      base[subphase] = length;
      length += segment[subphase];
    end
    length += 4;
    if (length < min_length)
      length = min_length;

    plan = new(zone, length);
    for (int offset = 0; offset < length; offset++)
      plan.subphase[offset] = 2'd3;
    for (int subphase = 0; subphase < 4; subphase++)
      for (int offset = 0; offset < segment[subphase]; offset++) begin
        plan.subphase[base[subphase] + offset] = 2'(subphase);
        plan.shot[base[subphase] + offset] = offset < shots[subphase];
      end
    for (int offset = 0; offset < base[0]; offset++)
      plan.subphase[offset] = 2'd0;
    for (int partition = 0; partition < PARTITIONS; partition++)
      for (int subphase = 0; subphase < 4; subphase++) begin
        int offset;
        offset = base[subphase];
        for (int slot = 0; slot < 4; slot++)
          foreach (pixel_hits[partition][slot][index])
            if (pixel_hits[partition][slot][index].subphase == subphase)
              for (int count = 0; count < pixel_hits[partition][slot][index].count; count++)
                plan.add(partition, offset++, tile_pixel(zone, slot), 7'(pixel_hits[partition][slot][index].code));
      end
    return plan;
  endfunction

  int minimum_relabels = 0;

  // RUN STEPS
  lane_config_t    run_lane;
  relabel_config_t run_relabel;
  string           reset_alone = "";     // "core" or "axi", the domain reset first
  int              core_status_calls = 0; // core resets after which the core status was read

  // Both resets are high for a few cycles first, so the reset synchronizers
  // rise and every flop, also one behind a closed clock gate, sees the
  // falling edge of its asynchronous reset.
  task automatic start_run();
    if (reset_alone != "") begin
      start_reset_alone();
      return;
    end
    repeat (4)
      @(negedge clk);
    rst_n = 1'b0;
    axi_rst_n = 1'b0;
    axi_abort = 1'b1;
    scan_en = 1'b0;
    scan_mode = 1'b0;
    scan_in = '0;
    tc_zone_start = 1'b0;
    tc_zone = '0;
    tc_subphase = '0;
    tc_shot = 1'b0;
    pt_ready = 1'b1;
    foreach (ts_valid[partition]) begin
      ts_valid[partition] = 1'b0;
      ts_pixel[partition] = '0;
      ts_code[partition] = '0;
    end
    axi_idle_signals();
    core_reset_assert();
    axi_reset_edges.push_back(0);
    @(negedge clk);
    idle(2 * CORE_RESET_MIN);
    axi_release_at_tick();
    core_reset_release();
    expect_core_status("after both resets at the start");
    wait_ready();
  endtask

  // ONE RESET ALONE FROM THE START STATE
  // The design keeps the simulator's start state, and one domain is reset
  // alone at its minimum length while the other runs on from its start state.
  // Until its own reset the other domain is unspecified, and so is all that
  // crosses from it, so only the reset domain's own ports are judged. The
  // other domain is then reset alone in the same way, and the run goes on
  // with both known.
  // ts_ready shows its reset domain only at a reset that finds it high, and
  // it starts high from about one random start in sixteen. Every such run
  // therefore ends its start with an AXI reset alone beside a core that is
  // out of its clear, where ts_ready must stay high.
  task automatic start_reset_alone();
    scan_en = 1'b0;
    scan_mode = 1'b0;
    scan_in = '0;
    axi_abort = 1'b1;
    axi_idle_signals();
    repeat (4)
      core_cycle();
    info($sformatf("start state at the ports: ts_ready %b pt_valid %b awready %b wready %b arready %b bvalid %b rvalid %b",
                   ts_ready, pt_valid, s_axi_awready, s_axi_wready, s_axi_arready, s_axi_bvalid, s_axi_rvalid));
    if (reset_alone == "core") begin
      core_reset_alone();
      axi_reset_alone();
    end else if (reset_alone == "axi") begin
      axi_reset_alone();
      core_reset_alone();
      axi_reset_alone();
    end else begin
      fail($sformatf("reset_alone=%s, expected core or axi", reset_alone));
    end
    expect_defaults();
  endtask

  // ts_ready and pt_valid fall with rst_n, and ts_ready rises at its edge
  // after the release, with every histogram word cleared before. Once the AXI
  // domain is known, the core status reads its reset values after the release.
  bit axi_known = 1'b0;

  task automatic core_reset_alone();
    realtime start;

    start = $realtime;
    info($sformatf("ts_ready is %b when rst_n alone falls", ts_ready));
    core_reset_assert();
    #(period_ns / 16.0);
    if (ts_ready !== 1'b0 || pt_valid !== 1'b0)
      fail($sformatf("core port active at once after rst_n alone fell: ts_ready %b pt_valid %b", ts_ready,
                     pt_valid));
    idle(CORE_RESET_MIN);
    while ($realtime - start < CORE_RESET_MIN * period_ns - 0.001)
      core_cycle();
    core_reset_release();
    if (axi_known)
      expect_core_status("after rst_n alone");
    wait_ready();
    if (!ready_seen_after_reset)
      fail("ts_ready did not rise after rst_n alone");
    else if (ready_rise_edge - reset_release_edge != READY_RISE)
      fail($sformatf("ts_ready rose at edge %0d after rst_n alone, expected %0d", ready_rise_edge - reset_release_edge,
                     READY_RISE));
    info($sformatf("rst_n alone for %.3f ns, ts_ready at edge %0d after the release", CORE_RESET_MIN * period_ns,
                   ready_rise_edge - reset_release_edge));
  endtask

  // The AXI readies and response valids fall with axi_rst_n, and a read in
  // the first AXI cycle after the release returns ID. ts_ready keeps its
  // value as the pin falls, and with the core out of its clear it stays high
  // through the reset and the read.
  task automatic axi_reset_alone();
    logic [31:0] data;
    logic [1:0]  response;
    bit          completed;
    logic        ready_before;
    bit          core_ready;
    longint      stalls_before;

    ready_before = ts_ready;
    core_ready = bench_started && rst_n === 1'b1 && ready_seen_after_reset;
    stalls_before = ts_stall_cycles;
    info($sformatf("ts_ready is %b when axi_rst_n alone falls, core %s", ts_ready,
                   core_ready ? "out of its clear" : "in its start state"));
    fork
      begin
        #(period_ns / 16.0);
        check_axi_quiet();
        if (ts_ready !== ready_before)
          fail($sformatf("ts_ready went from %b to %b as axi_rst_n alone fell", ready_before, ts_ready));
      end
    join_none
    axi_reset_pulse(AXI_RESET_MIN);
    axi_read(ADDR_ID, data, response, completed);
    if (!completed || response !== RESP_OKAY || data !== ID_VALUE)
      fail($sformatf("first AXI read after axi_rst_n alone: 0x%08h resp %b, expected ID", data, response));
    if (core_ready && ts_stall_cycles != stalls_before)
      fail($sformatf("ts_ready was low for %0d cycles in and after axi_rst_n alone", ts_stall_cycles - stalls_before));
    axi_known = 1'b1;
  endtask

  task automatic axi_release_at_tick();
    fork
      begin
        axi_tick();
        axi_rst_n = 1'b1;
        axi_reset_edges.push_back(edge_count);
        axi_abort = 1'b0;
      end
    join_none
    while (axi_rst_n !== 1'b1)
      core_cycle();
  endtask

  task automatic run_zones(int first, int count, int length, int sub_period = 4);
    for (int zone = first; zone < first + count; zone++)
      play_zone(plan_standard(zone % ZONES, length, sub_period));
  endtask

  // The last zone start closes the zone before it. The tail then runs until
  // every final row has left, with a margin for points that should not come.
  function automatic bit rows_pending();
    foreach (frames[index])
      if (frames[index].received_count < rows_final(frames[index].zones_closed) * COLUMNS)
        return 1'b1;
    return 1'b0;
  endfunction

  task automatic end_traffic(int next_zone);
    zone_plan plan;
    int       waited;
    scene_clear();
    plan = plan_standard(next_zone % ZONES, 1);
    play_zone(plan);
    idle(drain_reads + 100);
    waited = 0;
    while (rows_pending() && waited < 60000) begin
      core_cycle();
      waited++;
    end
    idle(300);
  endtask

  // Zone starts in consecutive cycles: the first is taken, the others find
  // the other bank still draining and are skipped. The idle lets both banks
  // drain before the next zone.
  task automatic skip_zones(int first, int count);
    scene_clear();
    for (int zone = first; zone < first + count; zone++)
      play_zone(plan_standard(zone % ZONES, 1));
    idle(2 * drain_reads + 200);
  endtask

  // FINISH

  task automatic print_figures(bit workload);
    if (update_count > 0)
      $display("FIGURE update_latency_cycles %0d", update_latency_max);
    if (drain_count > 0) begin
      $display("FIGURE drain_cycles %0d", drain_cycles_max);
      $display("FIGURE lanes %0d", 2048 / drain_reads);
    end
    if (workload) begin
      int skipped;
      skipped = 0;
      foreach (skipped_read[partition])
        skipped += skipped_read[partition];
      $display("FIGURE ts_stall_cycles %0d", ts_stall_cycles);
      $display("FIGURE skipped_zones %0d", skipped);
    end
  endtask

  task automatic finish_run();
    if (finished)
      return;
    finished = 1'b1;
    flush_frames();
    if (ts_stall_cycles != 0)
      fail($sformatf("ts_ready was low in %0d cycles outside a core reset and its clear", ts_stall_cycles));
    if (relabel_expected < minimum_relabels)
      fail($sformatf("only %0d relabels expected, the patterns do not reach the rule", relabel_expected));
    // accesses before the first reset acted are not judged
    if (unknown_before_reset >= 0 && unknown_count > unknown_before_reset)
      fail($sformatf("%0d macro accesses with unknown controls after reset", unknown_count - unknown_before_reset));
    info($sformatf("points %0d (relabeled %0d, expected relabels %0d, saturated %0d, no data %0d, with a peak %0d), frames %0d",
                   points_received, points_relabeled, relabel_expected, points_saturated, points_no_data,
                   points_with_peak, frames_completed));
    info($sformatf("points from cycle %0d to cycle %0d", first_point_edge, last_point_edge));
    info($sformatf("updates %0d, drains %0d, colliding reads %0d, AXI read latency up to %0d",
                   update_count, drain_count, collisions_seen, axi_read_latency_max));
    info($sformatf("core status read after %0d core resets", core_status_calls));
    print_figures(test_name == "workload");
    if (error_count == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish(0);
  endtask

`include "srr_tb_runs.svh"

  // MAIN
  bit run_start = 1'b0;
  bit run_done = 1'b0;

  initial begin : main
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("lanes=%d", lanes));
    void'($value$plusargs("reset_alone=%s", reset_alone));
    if (lanes != 1 && lanes != 2)
      fail($sformatf("lanes=%0d, the design has 1 or 2", lanes));
    else begin
      drain_reads = 2048 / lanes;
      fast_zone = drain_reads + 76;
    end
    if ($test$plusargs("drain_bound"))
      drain_strict = 1'b1;
    random_state = 64'h9E37_79B9_7F4A_7C15 ^ (64'(seed) * 64'h2545_F491_4F6C_DD1D);
    if (random_state == 0)
      random_state = 1;
    if (!log_table_matches())
      fail("logarithm table differs from its formula");
    cycle_limit = run_cycle_limit(test_name);
    fork
      begin
        #(real'(cycle_limit + 50000) * period_ns);
        $display("ERROR watchdog: simulation time limit");
        $display("BENCH FAIL");
        $finish(0);
      end
    join_none
    info($sformatf("run %s, seed %0d, period %0.3f ns, %0d lanes", test_name, seed, period_ns, lanes));
    if ($test$plusargs("verilator+rand+reset+2"))
      info($sformatf("random start state, seed %0d", $get_initial_random_seed()));
    if (run_known(test_name)) begin
      run_start = 1'b1;
      wait (run_done);
    end else
      fail($sformatf("unknown run %s", test_name));
    finish_run();
  end

  // RUNS
  // Each run has a process of its own, because Verilator builds every
  // process as one C++ function and one process for all runs took most of
  // the build time. The blocks follow main, so the chosen run starts in the
  // time step of main's set-up and right after it.

  initial begin : smoke_run
    wait (run_start);
    if (test_name == "smoke") begin
      test_smoke();
      run_done = 1'b1;
    end
  end

  initial begin : hazards_run
    wait (run_start);
    if (test_name == "hazards") begin
      test_hazards();
      run_done = 1'b1;
    end
  end

  initial begin : coates_run
    wait (run_start);
    if (test_name == "coates") begin
      test_coates();
      run_done = 1'b1;
    end
  end

  initial begin : workload_run
    wait (run_start);
    if (test_name == "workload") begin
      test_workload();
      run_done = 1'b1;
    end
  end

  initial begin : hold_run
    wait (run_start);
    if (test_name == "hold") begin
      test_hold();
      run_done = 1'b1;
    end
  end

  initial begin : relabel_run
    wait (run_start);
    if (test_name == "relabel") begin
      test_relabel();
      run_done = 1'b1;
    end
  end

  initial begin : resets_run
    wait (run_start);
    if (test_name == "resets") begin
      test_resets();
      run_done = 1'b1;
    end
  end

  initial begin : reset_min_run
    wait (run_start);
    if (test_name == "reset_min") begin
      test_reset_min();
      run_done = 1'b1;
    end
  end

  initial begin : reset_edges_run
    wait (run_start);
    if (test_name == "reset_edges") begin
      test_reset_edges();
      run_done = 1'b1;
    end
  end

  initial begin : axi_run
    wait (run_start);
    if (test_name == "axi") begin
      test_axi();
      run_done = 1'b1;
    end
  end

  initial begin : random_run
    wait (run_start);
    if (test_name == "random") begin
      test_random();
      run_done = 1'b1;
    end
  end

  initial begin : relabel_settings_run
    wait (run_start);
    if (test_name == "relabel_settings") begin
      test_relabel_settings();
      run_done = 1'b1;
    end
  end

  initial begin : frame_run
    wait (run_start);
    if (test_name == "frame") begin
      test_frame();
      run_done = 1'b1;
    end
  end
