module partition_tb;

  import srr_ref_pkg::*;

  // BENCH CONSTANTS
  localparam int CREDITS = 4;
  localparam int RESET_CYCLES = 8;
  localparam int READY_LIMIT = 1500;
  localparam int ZONE_CYCLES = 1200;                    // longer than a drain with its results
  localparam int BLOCK_CYCLES = 32;                     // cycles of one sub-phase
  localparam int EDGE_MARGIN = 12;                      // cycles without timestamps at each end of a zone

  // RUN SETTINGS
  string  test_name = "credits";
  int     seed = 1;
  real    period_ns = 9.259;
  longint cycle_limit = 100000;

  // CLOCK
  logic   clk = 1'b0;
  longint edge_count = 0;

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever begin
      #(period_ns / 2.0);
      clk = ~clk;
    end
  end

  always @(posedge clk)
    edge_count = edge_count + 1;

  // DUT PORTS
  logic        rst_n = 1'b0;
  logic [11:0] ts_pixel = '0;
  logic [6:0]  ts_code = '0;
  logic        ts_valid = 1'b0;
  logic        ts_ready_in;
  logic        ts_ready_out;
  logic        tc_zone_start = 1'b0;
  logic [9:0]  tc_zone = '0;
  logic [1:0]  tc_subphase = '0;
  logic        tc_shot = 1'b0;
  logic        res_valid;
  logic [11:0] res_pixel;
  logic [9:0]  res_zone;
  logic [2:0]  res_flags;
  logic [22:0] res_peak1;
  logic [22:0] res_peak2;
  logic        res_credit = 1'b0;
  logic [2:0]  cfg_filter_width = 3'd3;
  logic [13:0] cfg_sat_level = 14'd16383;
  logic [15:0] cfg_min_open = 16'd8;
  logic [15:0] sts_dropped;
  logic [15:0] sts_skipped;
  logic        sts_clearing;
  logic        scan_en = 1'b0;
  logic [3:0]  scan_in = '0;
  logic [3:0]  scan_out;

  srr_partition dut (
    .ts_pixel         (ts_pixel),
    .ts_code          (ts_code),
    .ts_valid         (ts_valid),
    .ts_ready_in      (ts_ready_in),
    .ts_ready_out     (ts_ready_out),
    .tc_zone_start    (tc_zone_start),
    .tc_zone          (tc_zone),
    .tc_subphase      (tc_subphase),
    .tc_shot          (tc_shot),
    .clk              (clk),
    .rst_n            (rst_n),
    .res_valid        (res_valid),
    .res_pixel        (res_pixel),
    .res_zone         (res_zone),
    .res_flags        (res_flags),
    .res_peak1        (res_peak1),
    .res_peak2        (res_peak2),
    .res_credit       (res_credit),
    .cfg_filter_width (cfg_filter_width),
    .cfg_sat_level    (cfg_sat_level),
    .cfg_min_open     (cfg_min_open),
    .sts_dropped      (sts_dropped),
    .sts_skipped      (sts_skipped),
    .sts_clearing     (sts_clearing),
    .scan_en          (scan_en),
    .scan_in          (scan_in),
    .scan_out         (scan_out)
  );

  // The top's ready flop, fed back as the global ready
  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n)
      ts_ready_in <= 1'b0;
    else
      ts_ready_in <= ts_ready_out;

  // REPORTING
  int error_count = 0;

  function automatic void fail(string message);
    error_count++;
    if (error_count <= 40)
      $display("ERROR cycle %0d: %s", edge_count, message);
    else if (error_count == 41)
      $display("ERROR further errors not printed");
  endfunction

  function automatic void info(string message);
    $display("NOTE cycle %0d: %s", edge_count, message);
  endfunction

  // RANDOM NUMBERS
  longint unsigned random_state = 64'h9E37_79B9_7F4A_7C15;

  function automatic int unsigned random_next();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 7;
    random_state ^= random_state << 17;
    return random_state[47:16];
  endfunction

  function automatic int random_below(int limit);
    if (limit <= 1)
      return 0;
    return int'(random_next() % limit);
  endfunction

  // The credit process draws from its own state, so its order against the
  // stimulus at an edge does not change the run.
  longint unsigned credit_state = 64'h2545_F491_4F6C_DD1D;

  function automatic int credit_gap(int limit);
    credit_state ^= credit_state << 13;
    credit_state ^= credit_state >> 7;
    credit_state ^= credit_state << 17;
    return 1 + int'(credit_state[47:16] % limit);
  endfunction

  function automatic logic [11:0] tile_pixel(int zone, int slot);
    int row;
    int column;
    row = (zone / 15) * 2 + slot / 2;
    column = (zone % 15) * 2 + slot % 2;
    return {7'(row), 5'(column)};
  endfunction

  // REFERENCE MODEL
  // Results leave in zone order, four per zone, so every zone that starts
  // adds its four results when the next zone start closes it.
  typedef struct {
    logic [11:0] pixel;
    logic [9:0]  zone;
    logic [2:0]  flags;
    logic [22:0] peak1;
    logic [22:0] peak2;
  } result_t;

  class zone_record;
    int zone;
    bit taken;
    int counts [4][BINS];
    int shots [4];

    function new(int zone, bit taken);
      this.zone = zone;
      this.taken = taken;
      foreach (counts[slot, address])
        counts[slot][address] = 0;
      shots = '{default: 0};
    endfunction
  endclass

  lane_config_t settings;
  zone_record   open_zone;
  result_t      expected [$];
  int           zones_skipped = 0;
  int           dropped_expected = 0;
  int           results_received = 0;
  int           credits_returned = 0;
  int           results_with_peak = 0;

  function automatic string result_string(logic [11:0] pixel, logic [9:0] zone, logic [2:0] flags,
                                          logic [22:0] peak1, logic [22:0] peak2);
    return $sformatf("pixel %0d/%0d zone %0d flags %03b peak1 %0d/%0d peak2 %0d/%0d", pixel[11:5], pixel[4:0],
                     zone, flags, peak1[22:14], peak1[13:0], peak2[22:14], peak2[13:0]);
  endfunction

  function automatic void close_zone(zone_record record);
    for (int slot = 0; slot < 4; slot++) begin
      result_t result;
      result.pixel = tile_pixel(record.zone, slot);
      result.zone = 10'(record.zone);
      if (record.taken) begin
        pixel_result_t pixel;
        histogram_t    counts;
        foreach (counts[address])
          counts[address] = record.counts[slot][address];
        pixel = lane(counts, record.shots, settings);
        result.flags = {pixel.peak2_valid, 1'b0, pixel.saturated};
        result.peak1 = {9'(pixel.range1), 14'(pixel.intensity1)};
        result.peak2 = {9'(pixel.range2), 14'(pixel.intensity2)};
        if (pixel.intensity1 > 0)
          results_with_peak++;
      end else begin
        result.flags = 3'b010;
        result.peak1 = '0;
        result.peak2 = '0;
      end
      expected.push_back(result);
    end
  endfunction

  function automatic void receive_result();
    result_t due;
    results_received++;
    if (results_received - credits_returned > CREDITS)
      fail($sformatf("result %0d sent with %0d credits returned, more than the %0d credits granted",
                     results_received, credits_returned, CREDITS));
    if (expected.size() == 0) begin
      fail($sformatf("result with none due: %s", result_string(res_pixel, res_zone, res_flags, res_peak1, res_peak2)));
      return;
    end
    due = expected.pop_front();
    if (res_pixel !== due.pixel || res_zone !== due.zone || res_flags !== due.flags || res_peak1 !== due.peak1 ||
        res_peak2 !== due.peak2)
      fail($sformatf("result %s, expected %s", result_string(res_pixel, res_zone, res_flags, res_peak1, res_peak2),
                     result_string(due.pixel, due.zone, due.flags, due.peak1, due.peak2)));
  endfunction

  // CREDITS
  // Each result is credited back on its own, a random gap after the one
  // before, so the partition waits for a credit at every slot of a no-data
  // zone. The top returns whole zones and never shows such a wait.
  bit credits_held = 1'b0;
  int credit_gap_max = 8;
  int credit_wait = 0;
  bit ready_seen = 1'b0;

  always @(negedge clk) begin
    res_credit = 1'b0;
    if (rst_n === 1'b1) begin
      if (res_valid === 1'b1)
        receive_result();
      if (credit_wait > 0)
        credit_wait--;
      if (!credits_held && credit_wait == 0 && results_received > credits_returned) begin
        res_credit = 1'b1;
        credits_returned++;
        credit_wait = credit_gap(credit_gap_max);
      end
      if (ready_seen && (ts_ready_out !== 1'b1 || sts_clearing !== 1'b0))
        fail($sformatf("ts_ready_out %b sts_clearing %b after the clear", ts_ready_out, sts_clearing));
    end
  end

  // STIMULUS
  // Timestamps stay clear of zone starts and sub-phase changes, where the
  // registered timing-controller inputs and the timestamps meet one cycle
  // apart, so every hit belongs to one zone and one sub-phase.
  int peak_code [4];

  task automatic play_zone(int zone_index, bit taken, int length, int rate);
    zone_record record;
    int         zone;
    zone = zone_index % ZONES;
    record = new(zone, taken);
    for (int slot = 0; slot < 4; slot++)
      peak_code[slot] = 4 + random_below(120);
    for (int offset = 0; offset < length; offset++) begin
      int block_offset;
      @(negedge clk);
      block_offset = offset % BLOCK_CYCLES;
      tc_zone_start = offset == 0;
      tc_zone = 10'(zone);
      tc_subphase = 2'((offset / BLOCK_CYCLES) % 4);
      tc_shot = offset > 0 && block_offset % 4 == 1;
      ts_valid = 1'b0;
      ts_pixel = 12'(random_next());
      ts_code = 7'(random_next());
      if (offset == 0) begin
        if (open_zone != null)
          close_zone(open_zone);
        open_zone = record;
        if (!taken)
          zones_skipped++;
      end
      if (taken && tc_shot)
        record.shots[tc_subphase]++;
      if (offset >= EDGE_MARGIN && offset < length - EDGE_MARGIN && block_offset >= 4 &&
          block_offset < BLOCK_CYCLES - 4 && random_below(1024) < rate) begin
        int slot;
        int code;
        slot = random_below(4);
        code = (random_below(4) == 0) ? random_below(128) : peak_code[slot] + random_below(3);
        ts_valid = 1'b1;
        ts_code = 7'(code);
        if (random_below(40) == 0) begin
          ts_pixel = tile_pixel((zone + 1 + random_below(ZONES - 1)) % ZONES, slot);
          if (ts_ready_in === 1'b1)
            dropped_expected++;
        end else begin
          ts_pixel = tile_pixel(zone, slot);
          if (ts_ready_in === 1'b1 && taken)
            record.counts[slot][code * 4 + tc_subphase]++;
        end
      end
    end
  endtask

  task automatic idle(int cycles);
    repeat (cycles) begin
      @(negedge clk);
      tc_zone_start = 1'b0;
      tc_shot = 1'b0;
      ts_valid = 1'b0;
    end
  endtask

  task automatic reset_and_clear();
    int waited;
    rst_n = 1'b0;
    repeat (RESET_CYCLES)
      @(negedge clk);
    rst_n = 1'b1;
    waited = 0;
    while (ts_ready_in !== 1'b1 && waited < READY_LIMIT) begin
      @(negedge clk);
      waited++;
    end
    if (ts_ready_in !== 1'b1)
      fail("ts_ready did not rise after reset");
    ready_seen = 1'b1;
  endtask

  task automatic wait_credits_back();
    int waited;
    waited = 0;
    while ((results_received != credits_returned || credit_wait > 0) && waited < 5000) begin
      idle(1);
      waited++;
    end
  endtask

  // An overrun with the credits held: the drain of the zone before waits,
  // the zone starts that follow are skipped, and once the credits come back
  // the zone before the skips drains and the skipped zones leave as no-data
  // results, each waiting for its own credit.
  task automatic overrun(ref int zone, input int skips);
    wait_credits_back();
    credits_held = 1'b1;
    play_zone(zone++, 1'b1, ZONE_CYCLES, 120);
    play_zone(zone++, 1'b1, ZONE_CYCLES, 120);
    for (int skip = 0; skip < skips; skip++) begin
      int length;
      length = 40 + random_below(40);
      play_zone(zone++, 1'b0, length, 100);
    end
    idle(200);
    credits_held = 1'b0;
    idle(2 * ZONE_CYCLES + 200);
    play_zone(zone++, 1'b1, ZONE_CYCLES + 400, 120);
  endtask

  task automatic test_credits();
    int zone;
    settings.width_m1 = random_below(8);
    settings.sat_level = 1000 + random_below(15384);
    settings.min_open = random_below(12);
    cfg_filter_width = 3'(settings.width_m1);
    cfg_sat_level = 14'(settings.sat_level);
    cfg_min_open = 16'(settings.min_open);
    info($sformatf("W %0d, saturation %0d, minimum open %0d", settings.width_m1 + 1, settings.sat_level,
                   settings.min_open));
    reset_and_clear();
    zone = random_below(700);
    for (int index = 0; index < 3; index++) begin
      int length;
      int rate;
      credit_gap_max = 1 + random_below(12);
      length = ZONE_CYCLES + random_below(100);
      rate = 60 + random_below(200);
      play_zone(zone++, 1'b1, length, rate);
    end
    for (int episode = 0; episode < 2; episode++) begin
      int skips;
      credit_gap_max = 2 + random_below(11);
      skips = 1 + random_below(3);
      overrun(zone, skips);
    end
    play_zone(zone++, 1'b1, ZONE_CYCLES, 100);
    play_zone(zone, 1'b1, 1, 0);
    idle(ZONE_CYCLES + 300);
    wait_credits_back();
    idle(100);
  endtask

  task automatic finish_run();
    if (expected.size() > 0)
      fail($sformatf("%0d results not received, the next %s", expected.size(),
                     result_string(expected[0].pixel, expected[0].zone, expected[0].flags, expected[0].peak1,
                                   expected[0].peak2)));
    if (sts_skipped !== 16'(zones_skipped))
      fail($sformatf("sts_skipped %0d, expected %0d", sts_skipped, zones_skipped));
    if (sts_dropped !== 16'(dropped_expected))
      fail($sformatf("sts_dropped %0d, expected %0d", sts_dropped, dropped_expected));
    if (results_with_peak < results_received / 2)
      fail($sformatf("only %0d of %0d results have a peak, the zones do not reach the lanes", results_with_peak,
                     results_received));
    info($sformatf("results %0d (with a peak %0d), credits returned %0d, zones skipped %0d, timestamps dropped %0d",
                   results_received, results_with_peak, credits_returned, zones_skipped, dropped_expected));
    if (error_count == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish(0);
  endtask

  // MAIN
  initial begin : main
    sram_trace_pkg::recording = 1'b0;
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    random_state = 64'h9E37_79B9_7F4A_7C15 ^ (64'(seed) * 64'h2545_F491_4F6C_DD1D);
    if (random_state == 0)
      random_state = 1;
    credit_state ^= 64'(seed) * 64'h9E37_79B9_7F4A_7C15;
    if (credit_state == 0)
      credit_state = 1;
    fork
      begin
        #(real'(cycle_limit) * period_ns);
        $display("ERROR watchdog: simulation time limit");
        $display("BENCH FAIL");
        $finish(0);
      end
    join_none
    info($sformatf("run %s, seed %0d, period %0.3f ns", test_name, seed, period_ns));
    case (test_name)
      "credits": test_credits();
      default: fail($sformatf("unknown run %s", test_name));
    endcase
    finish_run();
  end

endmodule
