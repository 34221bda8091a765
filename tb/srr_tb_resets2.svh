  // RESET EDGES
  // The run starts from the simulator's start state with no clock edge before
  // the resets assert, so a flop whose value is held in reset carries that
  // state through the first reset.
  localparam logic [31:0] STATUS_CLEARING = 32'h0000_0001;
  localparam logic [31:0] STATUS_IN_RESET = 32'h0000_0002;
  localparam int          EVENT_SWEEP = 8;                 // offsets of a reset after a skip
  localparam int          EVENT_LEAD = 12;                 // offsets of an AXI reset before the first zone start
  localparam int          RESULT_FIRST = 12;               // offsets of a core reset after a drain's last read
  localparam int          RESULT_LAST = 21;
  localparam int          COMMIT_SWEEP = 6;                // cycles z to z + 5 of a commit
  localparam int          READ_SWEEP = 11;                 // cycles from a read request past its data

  task automatic test_reset_edges();
    skip_allowed = 1'b1;
    power_up_core_first();
    first_frame_kept();
    status_across_both_resets();
    both_resets_in_traffic();
    zone_start_at_clear_end();
    events_across_both_resets();
    events_across_axi_reset();
    results_across_core_reset();
    commit_across_core_reset();
    reads_across_axi_reset();
    reads_across_both_resets();
    both_resets_across_transfers();
  endtask

  // A read presented in the first AXI cycle after an AXI reset of axi_cycles
  task automatic axi_reset_then_read(int axi_cycles, logic [11:0] address, output logic [31:0] data,
                                     output bit completed);
    logic [1:0] response;
    axi_reset_pulse(axi_cycles);
    axi_read(address, data, response, completed);
    if (completed && response !== RESP_OKAY)
      fail($sformatf("first AXI read of 0x%03h after an AXI reset: response %b", address, response));
  endtask

  task automatic expect_status(logic [31:0] status, bit completed, logic [31:0] expected, string when);
    if (!completed)
      fail($sformatf("STATUS read %s did not complete", when));
    else if (status !== expected)
      fail($sformatf("STATUS reads 0x%08h %s, expected 0x%08h", status, when, expected));
  endtask

  // POWER-UP
  // Both resets assert before the first clock edge. The core reset is released
  // at its minimum length and the AXI reset about ten core cycles later, so
  // rst_n is high at every edge around the first read, which must return the
  // clear.
  // From a random start the core reset synchronizer's output can start low,
  // so the assertion makes no falling edge behind it, and a simulated register
  // behind a closed clock gate (DROPPED, SKIPPED, FRAMES) keeps its start
  // state through this first reset, where the silicon's reset acts on its
  // level. The core status after power-up is therefore judged from all ones
  // and from the four-state start only; from a random start it is judged after
  // every later core reset, as in every run.
  task automatic power_up_core_first();
    logic [31:0] status;
    bit          completed;
    bit          done;

    #(period_ns / 8.0);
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

    done = 1'b0;
    fork
      begin
        logic [1:0] response;
        repeat (AXI_RESET_MIN + 6)
          axi_tick();
        axi_rst_n = 1'b1;
        axi_reset_edges.push_back(edge_count);
        axi_abort = 1'b0;
        axi_read(ADDR_STATUS, status, response, completed);
        done = 1'b1;
      end
    join_none
    @(negedge clk);
    idle(CORE_RESET_MIN);
    core_reset_release();
    while (!done)
      core_cycle();
    expect_status(status, completed, STATUS_CLEARING,
                  "in the first AXI cycle after power-up, core reset released first");
    if ($test$plusargs("verilator+rand+reset+2"))
      info("core status after power-up not judged from a random start");
    else
      expect_core_status("after power-up");
  endtask

  // The first frame after power-up opens at zone 0, and its zones in order
  // must not abandon it. A result left over from before the reset would put
  // partition 0 one result ahead and abandon the frame at zone 1.
  task automatic first_frame_kept();
    logic [31:0] data;
    wait_ready();
    restart_frame(2);
    idle(200);
    read_register_while_idle(ADDR_EVENTS, data);
    if (data[4] !== 1'b0)
      fail($sformatf("EVENTS reads 0x%08h after zones 0 and 1 of the first frame, a frame was abandoned", data));
  endtask

  // STATUS AROUND BOTH RESETS
  // Both resets overlap and are released in either order, with a status read
  // in the first AXI cycle after the AXI release.
  task automatic status_across_both_resets();
    logic [31:0] status;
    bit          completed;
    bit          done;

    // core reset seen by the AXI domain, then the AXI reset, core released first
    idle(20);
    core_reset_assert();
    idle(CORE_RESET_MIN);
    done = 1'b0;
    fork
      begin
        axi_reset_then_read(AXI_RESET_MIN + 2, ADDR_STATUS, status, completed);
        done = 1'b1;
      end
    join_none
    idle(2);
    core_reset_release();
    while (!done)
      core_cycle();
    expect_status(status, completed, STATUS_CLEARING,
                  "in the first AXI cycle after both resets, core released first");
    expect_core_status("after both resets, core released first");

    // AXI reset first and released first, core still in reset at the read
    wait_ready();
    done = 1'b0;
    fork
      begin
        axi_reset_then_read(AXI_RESET_MIN, ADDR_STATUS, status, completed);
        done = 1'b1;
      end
    join_none
    idle(2);
    core_reset_assert();
    while (!done)
      core_cycle();
    expect_status(status, completed, STATUS_IN_RESET, "in the first AXI cycle after the AXI reset, core in reset");
    core_reset_release();
    expect_core_status("after rst_n released after axi_rst_n");
    wait_ready();
  endtask

  // BOTH RESETS IN TRAFFIC
  // Both resets at their minimum in the middle of a zone, with a drain running,
  // timestamps presented through the reset and the clear, and an AXI write
  // half done. Accesses follow in the first AXI cycle after the release, and
  // the timestamps taken before zone 0 are discarded.
  task automatic both_resets_in_traffic();
    zone_plan plan;
    zone_plan late;
    int       early_before;
    bit       playing;

    restart_frame(2);
    scene_random(400);
    plan = plan_standard(2, fast_zone);
    playing = 1'b1;
    fork
      begin
        play_zone(plan);
        playing = 1'b0;
      end
    join_none
    idle(290);
    fork
      begin
        logic [1:0] response;
        bit         completed;
        axi_write(ADDR_FILTER, 32'd6, 4'hF, response, completed, 0, 30);
      end
    join_none
    idle(10);

    // both resets in one cycle
    early_before = early_timestamps;
    early_timestamps_allowed = 1'b1;
    core_reset_assert();
    fork
      begin
        axi_reset_pulse(AXI_RESET_MIN);
        fork
          begin
            logic [1:0] response;
            bit         completed;
            axi_write(ADDR_MIN_OPEN, 32'd5, 4'hF, response, completed);
            if (!completed || response !== RESP_OKAY)
              fail("first AXI write after both resets failed");
          end
          begin
            logic [1:0]  response;
            logic [31:0] value;
            bit          completed;
            axi_read(ADDR_FILTER, value, response, completed);
            if (!completed || response !== RESP_OKAY || value !== CONFIG_DEFAULTS.filter)
              fail($sformatf("first AXI read after both resets: %0d resp %b, expected the default", value, response));
            expect_core_status("after both resets in traffic");
          end
        join
      end
    join_none
    idle(CORE_RESET_MIN);

    // timestamps presented from the release on, through the clear
    late = new(2, 4);
    late.start = 1'b0;
    for (int partition = 0; partition < PARTITIONS; partition++)
      late.add(partition, 0, tile_pixel(0, partition), 7'(30 + partition));
    core_reset_release();
    play_zone(late);
    while (playing)
      core_cycle();
    wait_ready();
    while (ts_waiting[0].size() + ts_waiting[1].size() + ts_waiting[2].size() + ts_waiting[3].size() > 0)
      core_cycle();
    early_timestamps_allowed = 1'b0;
    if (early_timestamps - early_before < PARTITIONS)
      fail($sformatf("%0d timestamps held through both resets were taken after the clear, expected at least %0d",
                     early_timestamps - early_before, PARTITIONS));
    axi_wait_idle();
    while (axi_busy > 0)
      core_cycle();

    restart_frame(2);
    for (int partition = 0; partition < PARTITIONS; partition++)
      queue_expect(ADDR_DROPPED + 4 * partition, 32'h0);
    queue_expect(ADDR_MIN_OPEN, 32'd5);
    queue_expect(ADDR_FILTER, CONFIG_DEFAULTS.filter);
    axi_wait_idle();
  endtask

  // ZONE START AT THE END OF THE CLEAR
  // Zone 0 starts at one edge near the end of the clear, counted from the
  // release of rst_n, and zones 1 and 2 follow at edges 518 and 519 with
  // ts_ready high. Taken, zone 0 leaves zone 2 to skip, so SKIPPED tells
  // whether a partition took it. Edges up to READY_RISE - 4 fall inside the
  // clear and are ignored, the four before READY_RISE + 1 may be taken, and
  // READY_RISE + 1 is the first edge with ts_ready high, which must take it.
  task automatic zone_start_at_clear_end();
    string taken_pattern;
    taken_pattern = "";
    for (int start_edge = READY_RISE - 6; start_edge <= READY_RISE + 1; start_edge++) begin
      logic [31:0] skipped [PARTITIONS];
      int          taken;
      core_reset_pulse(CORE_RESET_MIN);
      expect_core_status("after a core reset before a zone start at the end of the clear");
      scene_clear();
      while (edge_count < reset_release_edge + start_edge - 1)
        core_cycle();
      clear_end_open = 1'b1;
      play_zone(plan_standard(0, 1));
      clear_end_open = 1'b0;
      while (edge_count < reset_release_edge + READY_RISE + 1)
        core_cycle();
      if (ts_ready !== 1'b1)
        fail($sformatf("ts_ready is low at edge %0d after the core reset", READY_RISE + 1));
      play_zone(plan_standard(1, 1));
      play_zone(plan_standard(2, 1));
      idle(8);
      taken = 0;
      for (int partition = 0; partition < PARTITIONS; partition++) begin
        read_register_while_idle(ADDR_SKIPPED + 4 * partition, skipped[partition]);
        if (skipped[partition] > 1)
          fail($sformatf("SKIPPED_%0d reads %0d after three zone starts at the end of the clear", partition,
                         skipped[partition]));
        taken += (skipped[partition] == 1);
      end
      if (start_edge <= READY_RISE - 4 && taken != 0)
        fail($sformatf("zone start at edge %0d after the core reset, inside the clear, taken by %0d partitions",
                       start_edge, taken));
      if (start_edge == READY_RISE + 1 && taken != PARTITIONS)
        fail($sformatf("zone start at edge %0d after the core reset, with ts_ready high, taken by %0d partitions",
                       start_edge, taken));
      taken_pattern = {taken_pattern, $sformatf(" %0d:%0d", start_edge, taken)};
    end
    info($sformatf("zone starts at the end of the clear, edge:partitions that took it%s", taken_pattern));
  endtask

  // EVENTS ACROSS RESETS
  // Three zone starts in consecutive cycles skip a zone in every partition.
  // Both resets at their minimum at each offset after the third clear the
  // event in both domains, so EVENTS reads 0.
  task automatic skip_in_all();
    queue_write(ADDR_EVENTS, 32'h0000_001F);
    axi_wait_idle();
    wait_ready();
    scene_clear();
    for (int zone = 0; zone < 3; zone++)
      play_zone(plan_standard(zone, 1));
  endtask

  task automatic events_across_both_resets();
    for (int offset = 0; offset < EVENT_SWEEP; offset++) begin
      logic [31:0] data;
      bit          done;
      skip_in_all();
      idle(offset);
      done = 1'b0;
      core_reset_assert();
      fork
        begin
          axi_reset_then_read(AXI_RESET_MIN, ADDR_EVENTS, data, done);
          if (!done)
            fail("EVENTS read after both resets did not complete");
          done = 1'b1;
        end
      join_none
      idle(CORE_RESET_MIN);
      core_reset_release();
      while (!done)
        core_cycle();
      if (data !== 32'h0)
        fail($sformatf("EVENTS reads 0x%08h after both resets %0d cycles after a skip", data, offset));
      expect_core_status($sformatf("after both resets %0d cycles after a skip", offset));
    end
  endtask

  // An AXI reset alone at each offset around the skip keeps SKIPPED in the
  // core. EVENTS reads either the skip in every partition or nothing.
  task automatic events_across_axi_reset();
    string pattern;
    pattern = "";
    for (int offset = -EVENT_LEAD; offset < EVENT_SWEEP; offset++) begin
      logic [31:0] data;
      logic [31:0] skipped;
      bit          done;
      core_reset_pulse(CORE_RESET_MIN);
      expect_core_status("after a core reset before an AXI reset near a skip");
      queue_write(ADDR_EVENTS, 32'h0000_001F);
      axi_wait_idle();
      wait_ready();
      scene_clear();
      done = 1'b0;
      if (offset < 0) begin
        fork
          begin
            axi_reset_then_read(AXI_RESET_MIN, ADDR_EVENTS, data, done);
            done = 1'b1;
          end
        join_none
        idle(-offset);
      end
      for (int zone = 0; zone < 3; zone++)
        play_zone(plan_standard(zone, 1));
      if (offset >= 0) begin
        idle(offset);
        fork
          begin
            axi_reset_then_read(AXI_RESET_MIN, ADDR_EVENTS, data, done);
            done = 1'b1;
          end
        join_none
      end
      while (!done)
        core_cycle();
      idle(4);
      read_register_while_idle(ADDR_EVENTS, data);
      if (data !== 32'h0 && data !== 32'h0000_000F)
        fail($sformatf("EVENTS reads 0x%08h after an AXI reset %0d cycles from a skip", data, offset));
      pattern = {pattern, (data == 32'h0) ? "0" : "1"};
      for (int partition = 0; partition < PARTITIONS; partition++) begin
        read_register_while_idle(ADDR_SKIPPED + 4 * partition, skipped);
        if (skipped !== 32'h1)
          fail($sformatf("SKIPPED_%0d reads %0d after an AXI reset %0d cycles from a skip", partition, skipped,
                         offset));
      end
    end
    info($sformatf("skip kept in EVENTS across an AXI reset at offsets %0d to %0d: %s", -EVENT_LEAD, EVENT_SWEEP - 1,
                   pattern));
  endtask

  // RESULTS ACROSS A CORE RESET
  // A core reset at each cycle around the last lane results of a drain, at
  // its minimum length. The results in flight are lost, and none may leave
  // after the release. One that did would put partition 0 a result ahead, and
  // the next frame would be abandoned at its zone 1, so EVENTS must stay clear.
  task automatic zones_up_to_drain();
    wait_ready();
    scene_clear();
    play_zone(plan_standard(0, 20));
    play_zone(plan_standard(1, fast_zone));
  endtask

  task automatic results_across_core_reset();
    logic [31:0] data;
    core_reset_pulse(CORE_RESET_MIN);
    expect_core_status("after a core reset before the result sweep");
    queue_write(ADDR_EVENTS, 32'h0000_001F);
    axi_wait_idle();
    for (int offset = RESULT_FIRST; offset <= RESULT_LAST; offset++) begin
      int drains;
      zones_up_to_drain();
      drains = drain_count;
      play_zone(plan_standard(2, 1));
      while (drain_count == drains)
        core_cycle();
      while (edge_count < episodes[0].last_edge + offset)
        core_cycle();
      core_reset_pulse(CORE_RESET_MIN);
      expect_core_status($sformatf("after a core reset %0d cycles after a drain's last read", offset));
    end
    zones_up_to_drain();
    idle(200);
    read_register_while_idle(ADDR_EVENTS, data);
    if (data !== 32'h0)
      fail($sformatf("EVENTS reads 0x%08h after core resets at the end of a drain, expected 0", data));
  endtask

  // SETTINGS ACROSS A CORE RESET IN A COMMIT
  // The core holds the kept settings and the AXI registers the staged ones
  // when a zone start at cycle z commits. A core reset, alone or with the AXI
  // reset, falls in each cycle from z to z + 5, and the core must come out
  // with the default settings whatever the cycle. An AXI reset over the first
  // two zone starts after the clear blocks their commits, so zone 0 drains
  // with the settings that the core reset left, and the points show them.
  function automatic void commit_hits();
    hits_clear();
    for (int partition = 0; partition < PARTITIONS; partition++)
      for (int subphase = 0; subphase < 4; subphase++) begin
        add_hit(partition, 0, 20 + 2 * partition, subphase, 24);
        add_hit(partition, 0, 21 + 2 * partition, subphase, 16);
        add_hit(partition, 0, 50 + 2 * partition, subphase, 6);
      end
  endfunction

  task automatic commit_across_core_reset();
    lane_config_t    kept;
    lane_config_t    staged;
    lane_config_t    choices [$];
    relabel_config_t relabel;
    int              shots [4] = '{100, 100, 100, 100};

    kept = make_lane(1, 16383, 8);
    staged = make_lane(6, 16383, 4);
    relabel = relabel_settings(CONFIG_DEFAULTS);
    commit_hits();
    choices.push_back(lane_settings(CONFIG_DEFAULTS));
    choices.push_back(kept);
    choices.push_back(staged);
    check_settings_apart(shots, choices);

    // kept settings in the core, staged ones in the registers
    scene_clear();
    queue_settings(kept, relabel);
    axi_wait_idle();
    play_zone(plan_standard((next_zone_expected < 0) ? 0 : next_zone_expected, 1));
    idle(10);
    queue_settings(staged, relabel);
    axi_wait_idle();

    for (int both = 0; both < 2; both++)
      for (int offset = 0; offset < COMMIT_SWEEP; offset++) begin
        reset_in_commit(offset, both);
        queue_expect(ADDR_FILTER, both ? CONFIG_DEFAULTS.filter : 32'(staged.width_m1));
        queue_expect(ADDR_MIN_OPEN, both ? CONFIG_DEFAULTS.min_open : 32'(staged.min_open));
        axi_wait_idle();
        drain_after_commit_reset(kept, staged, relabel, shots);
      end
  endtask

  // The zone start is presented in cycle z, and rst_n falls a quarter period
  // before the edge that ends cycle z + offset. Each reset is low for the
  // minimum and a little more, because it starts between two ticks.
  task automatic reset_in_commit(int offset, bit both);
    scene_clear();
    fork
      play_zone(plan_standard(next_zone_expected, 1));
    join_none
    #(period_ns * (real'(offset) + 0.25));
    core_reset_assert();
    if (both)
      fork
        axi_reset_pulse(AXI_RESET_MIN + 1);
      join_none
    idle(CORE_RESET_MIN + 1);
    core_reset_release();
    while (axi_rst_n !== 1'b1 || axi_abort)
      core_cycle();
    expect_core_status($sformatf("after %s at offset %0d of a commit", both ? "both resets" : "a core reset", offset));
  endtask

  // Zone 0 drains under the blocked commit of zone 1, zones 2 to 29 skip and
  // commit the kept settings again, and zone 30 lets zone 1 drain, so rows 0
  // and 1 leave. The staged settings are written after zone 30 commits.
  task automatic drain_after_commit_reset(lane_config_t kept, lane_config_t staged, relabel_config_t relabel,
                                          int shots [4]);
    zone_plan plan;
    int       drains;
    int       waited;

    wait_ready();
    plan = plan_from_hits(0, shots, 1);
    fork
      axi_reset_pulse((plan.length + 24) / 2);
    join_none
    idle(4);
    play_zone(plan);
    drains = drain_count;
    scene_clear();
    play_zone(plan_standard(1, 1));
    while (axi_rst_n !== 1'b1 || axi_abort)
      core_cycle();
    queue_settings(kept, relabel);
    axi_wait_idle();
    for (int zone = 2; zone < 30; zone++)
      play_zone(plan_standard(zone, 1));

    waited = 0;
    while (drain_count < drains + PARTITIONS && waited < 2 * drain_reads) begin
      core_cycle();
      waited++;
    end
    if (drain_count < drains + PARTITIONS)
      fail("zone 0 did not drain after a core reset in a commit");
    idle(40);
    play_zone(plan_standard(30, 1));
    idle(12);
    queue_settings(staged, relabel);
    axi_wait_idle();

    waited = 0;
    while (rows_pending() && waited < 20000) begin
      core_cycle();
      waited++;
    end
    if (rows_pending())
      fail("rows 0 and 1 did not leave after a core reset in a commit");
  endtask

  // CORE-STATUS READS ACROSS RESETS
  // A read of a core-status address is presented, and the AXI reset, or
  // both resets, assert at each core cycle from the request to past its data
  // handshake. A read whose data handshake came first returns its value under
  // the core-reset rule, and any other is lost with no response. Reads in the
  // first AXI cycle after the release answer three cycles after their address
  // and return the core status that the resets left.
  int read_handshakes = 0;
  int write_handshakes = 0;

  always @(posedge axi_clk) begin
    if (s_axi_rvalid === 1'b1 && s_axi_rready === 1'b1)
      read_handshakes++;
    if (s_axi_bvalid === 1'b1 && s_axi_bready === 1'b1)
      write_handshakes++;
  end

  // rst_n is low at core edge clock_edge
  function automatic bit core_reset_at(longint clock_edge);
    for (int index = 0; index < core_reset_edges.size(); index += 2) begin
      longint released;
      released = (index + 1 < core_reset_edges.size()) ? core_reset_edges[index + 1] : clock_edge;
      if (clock_edge > core_reset_edges[index] && clock_edge <= released)
        return 1'b1;
    end
    return 1'b0;
  endfunction

  // A read with its address handshake at core edge handshake_edge returns the
  // value, the zeroed value, or either, by the state of rst_n at the AXI edges
  // around it.
  function automatic bit core_read_allowed(logic [31:0] data, longint handshake_edge, logic [31:0] value,
                                           logic [31:0] zeroed);
    bit high_around;
    if (core_reset_at(handshake_edge))
      return data === zeroed;
    high_around = 1'b1;
    for (int axi_edge = -3; axi_edge <= 1; axi_edge++)
      if (core_reset_at(handshake_edge + 2 * axi_edge))
        high_around = 1'b0;
    if (high_around)
      return data === value;
    return data === value || data === zeroed;
  endfunction

  function automatic logic [31:0] zeroed_value(logic [11:0] address);
    return (address == ADDR_STATUS) ? STATUS_IN_RESET : 32'h0;
  endfunction

  task automatic expect_core_read(logic [11:0] address, logic [31:0] value, string when);
    logic [31:0] data;
    logic [1:0]  response;
    bit          completed;
    axi_read(address, data, response, completed);
    if (!completed || response !== RESP_OKAY)
      fail($sformatf("read of 0x%03h %s did not complete", address, when));
    else if (axi_read_latency_last != 3)
      fail($sformatf("read of 0x%03h %s answered %0d AXI cycles after its address, expected 3", address, when,
                     axi_read_latency_last));
    else if (!core_read_allowed(data, axi_read_address_edge, value, zeroed_value(address)))
      fail($sformatf("read of 0x%03h %s returns 0x%08h, expected 0x%08h under the core-reset rule", address, when,
                     data, value));
  endtask

  // CORE STATUS AFTER A CORE RESET
  // The ten core-status registers are read back to back from the first AXI
  // cycle after a core reset ends, and each must read its reset value under
  // the core-reset rule, STATUS showing the clear. The register read first
  // moves on by one at each call, so each one is also read first.
  localparam int          CORE_STATUS_COUNT = 10;
  localparam logic [11:0] CORE_STATUS_ADDRESSES [CORE_STATUS_COUNT] = '{
    12'h020, 12'h024, 12'h028, 12'h02C, 12'h030, 12'h034, 12'h038, 12'h03C, ADDR_STATUS, ADDR_FRAMES};
  int core_status_first = 0;
  bit core_status_running = 1'b0;

  task automatic expect_core_status(string when);
    core_status_running = 1'b1;
    for (int step = 0; step < CORE_STATUS_COUNT; step++) begin
      logic [11:0] address;
      address = CORE_STATUS_ADDRESSES[(core_status_first + step) % CORE_STATUS_COUNT];
      expect_core_read(address, (address == ADDR_STATUS) ? STATUS_CLEARING : 32'h0, when);
    end
    core_status_first = (core_status_first + 1) % CORE_STATUS_COUNT;
    core_status_calls++;
    core_status_running = 1'b0;
  endtask

  task automatic wait_core_status();
    while (core_status_running)
      core_cycle();
  endtask

  typedef enum {
    AXI_ALONE,
    CORE_FIRST,          // both resets, rst_n released first
    AXI_FIRST            // both resets, rst_n released after the reads that follow
  } read_reset_e;

  task automatic read_across_reset(logic [11:0] address, int offset, read_reset_e resets, logic [31:0] value,
                                   logic [31:0] dropped_after, logic [31:0] status_after, output bit answered);
    logic [31:0] data;
    bit          completed;
    bit          done;
    int          handshakes;
    longint      handshake_edge;
    string       when;

    when = $sformatf("with %s %0d cycles after the request",
                     (resets == AXI_ALONE) ? "an AXI reset" : "both resets", offset);
    axi_tick();
    handshakes = read_handshakes;
    done = 1'b0;
    fork
      begin
        logic [1:0] response;
        axi_read(address, data, response, completed);
        handshake_edge = axi_read_address_edge;
        done = 1'b1;
      end
    join_none
    repeat (offset)
      @(negedge clk);

    // resets at their minimum
    answered = read_handshakes != handshakes;
    if (resets != AXI_ALONE)
      core_reset_assert();
    fork
      axi_reset_pulse(AXI_RESET_MIN + 1);
    join_none
    #(period_ns / 8.0);
    check_axi_quiet();
    if (resets == CORE_FIRST) begin
      idle(CORE_RESET_MIN + 1);
      core_reset_release();
    end
    while (!done || axi_rst_n !== 1'b1 || axi_abort)
      core_cycle();
    if (answered && !completed)
      fail($sformatf("read of 0x%03h %s: data handshake before the reset, but no data", address, when));
    else if (answered && !core_read_allowed(data, handshake_edge, value, zeroed_value(address)))
      fail($sformatf("read of 0x%03h %s, answered before the reset, returns 0x%08h, expected 0x%08h", address,
                     when, data, value));

    // no response for the lost read, then reads in the first AXI cycle
    fork
      repeat (4) begin
        axi_tick();
        if (s_axi_rvalid !== 1'b0 || s_axi_bvalid !== 1'b0)
          fail($sformatf("response after the reset of a read of 0x%03h %s, with no transfer in progress", address,
                         when));
      end
      if (resets == AXI_ALONE) begin
        expect_core_read(ADDR_DROPPED + 4, dropped_after, {"after the reset of a read ", when});
        expect_core_read(ADDR_STATUS, status_after, {"after the reset of a read ", when});
      end else begin
        expect_core_status({"after the reset of a read ", when});
      end
    join
    if (resets == AXI_FIRST) begin
      core_reset_release();
      expect_core_status({"after rst_n released after a read ", when});
    end
  endtask

  task automatic dropped_for_reads(output logic [31:0] dropped);
    wait_ready();
    scene_clear();
    mismatch_per_mille = 100;
    play_zone(plan_standard((next_zone_expected < 0) ? 0 : next_zone_expected, 200));
    mismatch_per_mille = 0;
    idle(10);
    dropped = dropped_expected[1];
    if (dropped == 0)
      fail("no timestamp of partition 1 was dropped before the status reads");
  endtask

  // The AXI reset alone keeps the core status: DROPPED with the core running,
  // STATUS in the clear after a core reset that ended earlier.
  task automatic reads_across_axi_reset();
    logic [31:0] dropped;
    string       kept_dropped;
    string       kept_status;

    kept_dropped = "";
    kept_status = "";
    dropped_for_reads(dropped);
    for (int offset = 0; offset < READ_SWEEP; offset++) begin
      bit answered;
      read_across_reset(ADDR_DROPPED + 4, offset, AXI_ALONE, dropped, dropped, 32'h0, answered);
      kept_dropped = {kept_dropped, answered ? "1" : "0"};
    end
    for (int offset = 0; offset < READ_SWEEP; offset++) begin
      bit answered;
      if (offset % 4 == 0) begin
        core_reset_pulse(CORE_RESET_MIN);
        expect_core_status("after a core reset before the STATUS reads");
      end
      read_across_reset(ADDR_STATUS, offset, AXI_ALONE, STATUS_CLEARING, 32'h0, STATUS_CLEARING, answered);
      kept_status = {kept_status, answered ? "1" : "0"};
      if (edge_count > reset_release_edge + READY_RISE - 20)
        fail("STATUS reads across an AXI reset ran past the clear");
    end
    info($sformatf("reads answered before an AXI reset at offsets 0 to %0d: DROPPED %s, STATUS %s", READ_SWEEP - 1,
                   kept_dropped, kept_status));
  endtask

  // Both resets clear DROPPED and restart the clear, so DROPPED is made
  // again for each offset. STATUS reads in the clear follow, with the AXI
  // reset released first, so STATUS reads 0x2 after the release.
  task automatic reads_across_both_resets();
    string kept_dropped;
    string kept_status;

    kept_dropped = "";
    kept_status = "";
    for (int offset = 0; offset < READ_SWEEP; offset++) begin
      logic [31:0] dropped;
      bit          answered;
      dropped_for_reads(dropped);
      read_across_reset(ADDR_DROPPED + 4, offset, CORE_FIRST, dropped, 32'h0, STATUS_CLEARING, answered);
      kept_dropped = {kept_dropped, answered ? "1" : "0"};
    end
    for (int offset = 0; offset < READ_SWEEP; offset++) begin
      bit answered;
      read_across_reset(ADDR_STATUS, offset, AXI_FIRST, STATUS_CLEARING, 32'h0, STATUS_IN_RESET, answered);
      kept_status = {kept_status, answered ? "1" : "0"};
    end
    info($sformatf("reads answered before both resets at offsets 0 to %0d: DROPPED %s, STATUS %s", READ_SWEEP - 1,
                   kept_dropped, kept_status));
    wait_ready();
  endtask

  // BOTH RESETS ACROSS A TRANSFER
  // A write of FILTER and a read of DROPPED_1 each start at an AXI edge, with
  // DROPPED_p and SKIPPED_p raised in every partition. The first reset falls
  // in the cycle of the write's address and data handshake, or in the first
  // cycle after the read's address handshake, and the second falls 0 to 7
  // cycles later, while the first is held. Both are at their minimum, in
  // either order. No response may follow the releases, and the registers
  // must read their reset values from the first AXI cycle after the later one.
  localparam int STAGGER_SWEEP = 8;

  task automatic core_status_raise();
    wait_ready();
    scene_clear();
    for (int zone = 0; zone < 3; zone++)
      play_zone(plan_standard(zone, 1));
    mismatch_per_mille = 100;
    play_zone(plan_standard(3, 100));
    mismatch_per_mille = 0;
    idle(10);
  endtask

  task automatic transfer_across_both_resets(bit is_read, bit core_first, int delay, output bit answered);
    logic [31:0] data;
    logic [1:0]  response;
    bit          completed;
    logic [31:0] dropped;
    bit          done;
    bit          quiet_done;
    int          handshakes;
    longint      handshake_edge;
    string       when;

    when = $sformatf("across a %s, %s first and the other %0d cycles later", is_read ? "DROPPED_1 read" : "FILTER write",
                     core_first ? "rst_n" : "axi_rst_n", delay);
    core_status_raise();
    dropped = dropped_expected[1];
    axi_tick();
    handshakes = is_read ? read_handshakes : write_handshakes;
    done = 1'b0;
    fork
      begin
        if (is_read) begin
          axi_read(ADDR_DROPPED + 4, data, response, completed);
          handshake_edge = axi_read_address_edge;
        end else begin
          axi_write(ADDR_FILTER, 32'd6, 4'hF, response, completed);
        end
        done = 1'b1;
      end
    join_none
    repeat (is_read ? 2 : 1)
      @(negedge clk);

    // first reset, then the second while the first is held
    fork
      if (core_first)
        core_reset_pulse(CORE_RESET_MIN);
      else
        axi_reset_pulse(AXI_RESET_MIN);
    join_none
    if (!core_first)
      answered = (is_read ? read_handshakes : write_handshakes) != handshakes;
    repeat (delay)
      @(negedge clk);
    if (core_first)
      answered = (is_read ? read_handshakes : write_handshakes) != handshakes;
    fork
      if (core_first)
        axi_reset_pulse(AXI_RESET_MIN);
      else
        core_reset_pulse(CORE_RESET_MIN);
    join_none
    #(period_ns / 8.0);
    check_axi_quiet();

    // no response in the first AXI cycles after the release
    while (axi_rst_n !== 1'b1 || axi_abort)
      core_cycle();
    quiet_done = 1'b0;
    fork
      begin
        repeat (4) begin
          axi_tick();
          if (s_axi_rvalid !== 1'b0 || s_axi_bvalid !== 1'b0)
            fail($sformatf("response after both resets %s, with no transfer in progress", when));
        end
        quiet_done = 1'b1;
      end
    join_none
    while (!done || rst_n !== 1'b1)
      core_cycle();

    // the transfer before the AXI reset
    if (is_read && answered && !completed)
      fail($sformatf("read %s: data handshake before the AXI reset, but no data", when));
    else if (is_read && answered && !core_read_allowed(data, handshake_edge, dropped, 32'h0))
      fail($sformatf("read %s, answered before the AXI reset, returns 0x%08h", when, data));
    if (!is_read && answered && response !== RESP_OKAY)
      fail($sformatf("write %s: response %b before the AXI reset", when, response));

    // A write handshake in the step of the AXI reset may be booked after the
    // reset's defaults, so the model takes the defaults again.
    axi_regs = CONFIG_DEFAULTS;
    note_config_change();

    // reads from the first AXI cycle after the later release
    expect_core_status(when);
    expect_register(ADDR_FILTER, CONFIG_DEFAULTS.filter, {"after both resets ", when});
    while (!quiet_done)
      core_cycle();
  endtask

  task automatic both_resets_across_transfers();
    for (int is_read = 0; is_read < 2; is_read++) begin
      string pattern [2];
      for (int core_first = 1; core_first >= 0; core_first--) begin
        pattern[core_first] = "";
        for (int delay = 0; delay < STAGGER_SWEEP; delay++) begin
          bit answered;
          transfer_across_both_resets(is_read, core_first, delay, answered);
          pattern[core_first] = {pattern[core_first], answered ? "1" : "0"};
        end
      end
      info($sformatf("%s done before the AXI reset, second reset 0 to %0d cycles after the first: rst_n first %s, axi_rst_n first %s",
                     is_read ? "reads" : "writes", STAGGER_SWEEP - 1, pattern[1], pattern[0]));
    end
    wait_ready();
  endtask
