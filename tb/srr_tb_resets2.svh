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
    end
    zones_up_to_drain();
    idle(200);
    read_register_while_idle(ADDR_EVENTS, data);
    if (data !== 32'h0)
      fail($sformatf("EVENTS reads 0x%08h after core resets at the end of a drain, expected 0", data));
  endtask
