module lane_tb;

  import srr_ref_pkg::*;

  // BENCH CONSTANTS
  localparam int LATENCY_LIMIT = 40;                    // bin 511 to its result
  localparam int SHOTS_LEAD = 4;                        // cycles from new shots to bin 0
  localparam int SETTINGS_LEAD = 2;                     // cycles from new settings to bin 0
  localparam int RESULT_TIMEOUT = 100;
  localparam int RESET_CYCLES = 8;
  localparam int WATCHDOG_CYCLES = 500000;

  // RUN SETTINGS
  string       case_file = "tests/cases/lane_cases.txt";
  int          cases_expected = -1;                     // C lines of the case file, from make
  int          seed = 1;
  real         period_ns = 9.259;

  // CLOCK
  logic        clk = 1'b0;
  longint      edge_count = 0;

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
  logic        scan_en = 1'b0;
  logic [2:0]  width_m1 = 3'd3;
  logic [13:0] sat_level = 14'd16383;
  logic [15:0] min_open = 16'd8;
  logic [63:0] shots = '0;
  logic        bin_valid = 1'b0;
  logic        bin_first = 1'b0;
  logic [15:0] bin_count = '0;
  logic        res_valid;
  logic [22:0] res_peak1;
  logic [22:0] res_peak2;
  logic        res_saturated;
  logic        res_peak2_valid;

  corr_lane dut (
    .clk             (clk),
    .rst_n           (rst_n),
    .scan_en         (scan_en),
    .width_m1        (width_m1),
    .sat_level       (sat_level),
    .min_open        (min_open),
    .shots           (shots),
    .bin_valid       (bin_valid),
    .bin_first       (bin_first),
    .bin_count       (bin_count),
    .res_valid       (res_valid),
    .res_peak1       (res_peak1),
    .res_peak2       (res_peak2),
    .res_saturated   (res_saturated),
    .res_peak2_valid (res_peak2_valid)
  );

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

  // LANE CASES
  typedef struct {
    int code;
    int subphase;
    int count;
  } hit_t;

  class lane_case;
    string        name;
    lane_config_t settings;
    int           shots [4];
    int           hit_lines;
    hit_t         hits [$];
    bit           has_expected;
    logic [22:0]  peak1;
    logic [22:0]  peak2;
    int           flags;
  endclass

  lane_case cases [$];

  function automatic void load_cases(string path);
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
        current = new();
        if ($sscanf(line, "C %s %d %d %d %d %d %d %d %d", current.name, current.settings.width_m1,
                    current.settings.sat_level, current.settings.min_open, current.shots[0], current.shots[1],
                    current.shots[2], current.shots[3], current.hit_lines) != 9)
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
        current.has_expected = 1'b1;
      end else begin
        fail($sformatf("%s: unexpected line %s", path, line));
      end
    end
    $fclose(handle);
  endfunction

  function automatic histogram_t case_counts(lane_case source);
    histogram_t counts;
    counts = '{default: 0};
    foreach (source.hits[index]) begin
      int address;
      address = source.hits[index].code * 4 + source.hits[index].subphase;
      counts[address] = (counts[address] + source.hits[index].count > COUNT_MAX) ? COUNT_MAX
                        : counts[address] + source.hits[index].count;
    end
    return counts;
  endfunction

  function automatic pixel_result_t file_result(lane_case source);
    pixel_result_t result;
    result = '{default: 0};
    result.range1 = source.peak1[22:14];
    result.intensity1 = source.peak1[13:0];
    result.range2 = source.peak2[22:14];
    result.intensity2 = source.peak2[13:0];
    result.saturated = source.flags[0];
    result.peak2_valid = source.flags[2];
    return result;
  endfunction

  // Every case must be complete, and the bench's reference must agree with
  // the expected peaks that the case file carries.
  function automatic void check_cases();
    if (cases.size() == 0)
      fail($sformatf("no lane cases read from %s", case_file));
    if (cases_expected >= 0 && cases.size() != cases_expected)
      fail($sformatf("%0d lane cases read from %s, %0d expected", cases.size(), case_file, cases_expected));
    foreach (cases[index]) begin
      pixel_result_t result;
      if (cases[index].hits.size() != cases[index].hit_lines)
        fail($sformatf("lane case %s: %0d hit lines, %0d declared", cases[index].name,
                       cases[index].hits.size(), cases[index].hit_lines));
      if (!cases[index].has_expected) begin
        fail($sformatf("lane case %s has no expected line", cases[index].name));
        continue;
      end
      if (cases[index].flags[1])
        fail($sformatf("lane case %s expects the no-data flag, which a lane never gives", cases[index].name));
      result = lane(case_counts(cases[index]), cases[index].shots, cases[index].settings);
      if (!same_result(result, file_result(cases[index])))
        fail($sformatf("lane case %s: bench reference %s, case file %s", cases[index].name,
                       result_text(result), result_text(file_result(cases[index]))));
    end
  endfunction

  // EXPECTED RESULTS
  // Group 0 holds the case pixels, each reported on its own line, and group 1
  // the probes, reported only when they fail.
  localparam int GROUP_CASES = 0;
  localparam int GROUP_PROBES = 1;

  class lane_pixel;
    string         name;
    int            group;
    histogram_t    counts;
    pixel_result_t result;
  endclass

  typedef struct {
    string         name;
    int            group;
    pixel_result_t result;
    longint        last_bin_edge;
  } expected_t;

  expected_t expected [$];
  int        pixels_sent [2] = '{0, 0};
  int        pixels_passed [2] = '{0, 0};
  int        latency_seen = -1;

  // MONITOR
  // Outputs are sampled on the falling edge, half a cycle after the flops
  // that drive them.
  always @(negedge clk) begin
    if (rst_n === 1'b1) begin
      if ($isunknown(res_valid)) begin
        fail("res_valid is unknown");
      end else if (res_valid) begin
        check_result();
      end
    end
  end

  function automatic void check_result();
    expected_t     entry;
    pixel_result_t result;
    int            latency;
    bit            good;

    if (expected.size() == 0) begin
      fail("result with no pixel outstanding");
      return;
    end
    entry = expected.pop_front();
    if (entry.last_bin_edge < 0) begin
      fail($sformatf("%s: result before bin 511 was presented", entry.name));
      return;
    end

    latency = int'(edge_count - entry.last_bin_edge);
    if (latency_seen < 0)
      latency_seen = latency;
    good = 1'b1;
    if (latency != latency_seen || latency > LATENCY_LIMIT) begin
      fail($sformatf("%s: result %0d cycles after bin 511, first result after %0d, limit %0d", entry.name,
                     latency, latency_seen, LATENCY_LIMIT));
      good = 1'b0;
    end

    if ($isunknown({res_peak1, res_peak2, res_saturated, res_peak2_valid})) begin
      fail($sformatf("%s: unknown result bits", entry.name));
      good = 1'b0;
    end
    result = '{default: 0};
    result.range1 = res_peak1[22:14];
    result.intensity1 = res_peak1[13:0];
    result.range2 = res_peak2[22:14];
    result.intensity2 = res_peak2[13:0];
    result.saturated = res_saturated;
    result.peak2_valid = res_peak2_valid;
    if (!same_result(result, entry.result)) begin
      fail($sformatf("%s: lane %s, expected %s", entry.name, result_text(result), result_text(entry.result)));
      good = 1'b0;
    end

    if (good)
      pixels_passed[entry.group]++;
    if (!good)
      $display("FAIL  %s", entry.name);
    else if (entry.group == GROUP_CASES)
      $display("PASS  %s", entry.name);
  endfunction

  // DRIVER
  // Inputs change on the falling edge and are taken at the next rising edge.
  task automatic next_cycle();
    @(negedge clk);
  endtask

  // Between pixels the partition's feed shows stale read data with no valid,
  // so the count is random there.
  task automatic idle(int cycles, bit random_shots);
    repeat (cycles) begin
      next_cycle();
      bin_valid = 1'b0;
      bin_first = 1'b0;
      bin_count = 16'(random_next());
      if (random_shots)
        shots = {random_next(), random_next()};
    end
  endtask

  task automatic drive_pixel(lane_pixel pixel);
    expected_t entry;
    entry.name = pixel.name;
    entry.group = pixel.group;
    entry.result = pixel.result;
    entry.last_bin_edge = -1;
    expected.push_back(entry);
    pixels_sent[pixel.group]++;
    for (int address = 0; address < BINS; address++) begin
      next_cycle();
      bin_valid = 1'b1;
      bin_first = (address == 0);
      bin_count = 16'(pixel.counts[address]);
    end
    expected[expected.size() - 1].last_bin_edge = edge_count;
  endtask

  task automatic wait_results();
    int waited;
    waited = 0;
    while (expected.size() > 0 && waited < RESULT_TIMEOUT) begin
      idle(1, 1'b0);
      waited++;
    end
    while (expected.size() > 0) begin
      expected_t entry;
      entry = expected.pop_front();
      fail($sformatf("%s: no result within %0d cycles", entry.name, RESULT_TIMEOUT));
      $display("FAIL  %s", entry.name);
    end
  endtask

  // A job is one drain of a bank as the partition runs it with two lanes:
  // shots switch to the drained bank at the job start, the settings follow
  // two cycles later, and the lane takes two pixels whose passes are either
  // back to back or apart while the partition waits for credits. The next
  // job starts after the last result.
  task automatic run_job(int job_shots [4], lane_config_t settings, lane_pixel first, lane_pixel second,
                         int pass_gap = -1);
    // shots of the accumulating bank while the lane is idle
    idle(1 + random_below(40), 1'b1);

    // job start
    next_cycle();
    shots = {16'(job_shots[3]), 16'(job_shots[2]), 16'(job_shots[1]), 16'(job_shots[0])};
    idle(SHOTS_LEAD - SETTINGS_LEAD - 1, 1'b0);
    next_cycle();
    width_m1 = 3'(settings.width_m1);
    sat_level = 14'(settings.sat_level);
    min_open = 16'(settings.min_open);
    idle(SETTINGS_LEAD - 1, 1'b0);

    // two passes
    drive_pixel(first);
    if (pass_gap < 0)
      pass_gap = (random_below(4) == 0) ? 1 + random_below(40) : 0;
    idle(pass_gap, 1'b0);
    drive_pixel(second);

    wait_results();
  endtask

  // CASE JOBS
  // The first pixel carries the hits of the case before, with this case's
  // shots and settings, and the second the case itself.
  task automatic run_case_job(int index);
    lane_case  own;
    lane_case  previous;
    lane_pixel first;
    lane_pixel second;

    own = cases[index];
    previous = cases[(index + cases.size() - 1) % cases.size()];

    first = new();
    first.name = $sformatf("%s (hits of %s)", own.name, previous.name);
    first.group = GROUP_CASES;
    first.counts = case_counts(previous);
    first.result = lane(first.counts, own.shots, own.settings);

    second = new();
    second.name = own.name;
    second.group = GROUP_CASES;
    second.counts = case_counts(own);
    second.result = file_result(own);

    run_job(own.shots, own.settings, first, second);
  endtask

  // CORRECTION PROBES
  // The result shows a corrected value only as a peak intensity, F >> 5, so
  // an error in the low bits of one bin's value rarely reaches it. Each probe
  // bin therefore has a tuning bin just ahead of it, in the sub-phase below,
  // with W = 2. The tuning count is chosen with the reference so that the
  // box sum of the two lies at 31 or at 0 modulo 32, where a value one too
  // high or one too low changes the intensity. Tuning bins see 65,535 open
  // shots, where a count step moves the value by less than one.
  localparam int PROBE_CODES [2] = '{20, 80};
  localparam int TUNING_SHOTS = 65535;

  int probes_done = 0;

  function automatic void add_probe(lane_pixel pixel, int code, int subphase, int count, int open_shots,
                                    int floor_open);
    bit marks;
    int probe_value;
    int residue;

    probe_value = correct_bin(count, open_shots, floor_open, marks);
    residue = (probes_done % 2 == 0) ? 31 : 0;
    probes_done++;
    for (int tuning = 1; tuning < TUNING_SHOTS; tuning++) begin
      int sum;
      sum = correct_bin(tuning, TUNING_SHOTS, floor_open, marks) + probe_value;
      if (sum >= 32 && sum % 32 == residue) begin
        pixel.counts[code * 4 + subphase - 1] = tuning;
        pixel.counts[code * 4 + subphase] = count;
        pixel.name = $sformatf("%s %0d of %0d open (tuning %0d)", pixel.name, count, open_shots, tuning);
        return;
      end
    end
    fail($sformatf("probe count %0d open %0d: no tuning count", count, open_shots));
  endfunction

  // Each pixel holds two probes, in sub-phases 1 and 3 of codes 20 and 80,
  // so both are candidates and the two peaks show them.
  function automatic lane_pixel probe_pixel(string name, int job_shots [4], lane_config_t settings,
                                            int count_low, int count_high);
    lane_pixel pixel;
    pixel = new();
    pixel.name = name;
    pixel.group = GROUP_PROBES;
    pixel.counts = '{default: 0};
    add_probe(pixel, PROBE_CODES[0], 1, count_low, job_shots[1], settings.min_open);
    add_probe(pixel, PROBE_CODES[1], 3, count_high, job_shots[3], settings.min_open);
    pixel.result = lane(pixel.counts, job_shots, settings);
    if (!pixel.result.peak2_valid || pixel.result.range1 / 4 == pixel.result.range2 / 4 ||
        !probe_code(pixel.result.range1 / 4) || !probe_code(pixel.result.range2 / 4))
      fail($sformatf("%s: the peaks are not the two probes, %s", name, result_text(pixel.result)));
    return pixel;
  endfunction

  function automatic bit probe_code(int code);
    return code == PROBE_CODES[0] || code == PROBE_CODES[1];
  endfunction

  task automatic run_probe_job(string name, int open_low, int open_high, int counts [4], int floor_open);
    int           job_shots [4];
    lane_config_t settings;
    lane_pixel    first;
    lane_pixel    second;

    job_shots = '{TUNING_SHOTS, open_low, TUNING_SHOTS, open_high};
    settings.width_m1 = 1;
    settings.sat_level = 16383;
    settings.min_open = floor_open;
    first = probe_pixel($sformatf("%s pixel 0:", name), job_shots, settings, counts[0], counts[1]);
    second = probe_pixel($sformatf("%s pixel 1:", name), job_shots, settings, counts[2], counts[3]);
    run_job(job_shots, settings, first, second);
  endtask

  // q = 65535 needs a count of zero, so it is probed as 65534.
  function automatic int count_for_quotient(int quotient);
    return (quotient < 65535) ? 65535 - quotient : 1;
  endfunction

  function automatic int random_count(int open_shots);
    return 1 + random_below(open_shots - 1);
  endfunction

  function automatic int random_open();
    int bits;
    bits = 1 + random_below(16);
    return 1 + random_below((1 << bits) - 1);
  endfunction

  task automatic run_probes();
    int counts [4];

    // Logarithm table. With 65,535 open shots q = 65535 - count, so every
    // table index is probed at f = 0, 256 and 511, and one q of exponent
    // index % 16 in the same job.
    for (int index = 0; index < 64; index++) begin
      int exponent;
      exponent = index % 16;
      counts[0] = count_for_quotient(32768 + 512 * index);
      counts[1] = count_for_quotient(32768 + 512 * index + 256);
      counts[2] = count_for_quotient(32768 + 512 * index + 511);
      counts[3] = count_for_quotient((1 << exponent) + random_below(1 << exponent));
      run_probe_job($sformatf("probe table %0d", index), 65535, 65535, counts, 0);
    end

    // Exact quotients. Open shots of 2^k always divide, and m * 2^k divide
    // counts that are multiples of the odd m.
    for (int power = 1; power < 16; power++) begin
      int odd;
      int open_high;
      odd = 3 + 2 * random_below(8);
      open_high = odd << (1 + random_below(15));
      while (open_high > 65535)
        open_high = open_high >> 1;
      counts[0] = random_count(1 << power);
      counts[2] = random_count(1 << power);
      counts[1] = odd * (1 + random_below(open_high / odd - 1));
      counts[3] = odd * (1 + random_below(open_high / odd - 1));
      run_probe_job($sformatf("probe exact %0d", power), 1 << power, open_high, counts, 0);
    end

    // random counts and open shots, with a minimum of open shots
    for (int job = 0; job < 48; job++) begin
      int open_low;
      int open_high;
      open_low = random_open();
      open_high = random_open();
      counts[0] = random_count(open_low);
      counts[1] = random_count(open_high);
      counts[2] = random_count(open_low);
      counts[3] = random_count(open_high);
      run_probe_job($sformatf("probe random %0d", job), open_low, open_high, counts, random_below(4));
    end
  endtask

  // PIXEL BOUNDARIES
  // A strong return in the last code is followed by a weak one in code 0,
  // in the next pass at once, or by an empty pixel after a pause. Filter
  // taps, running maxima or peaks left from bin 511 would show in the
  // second pixel.
  function automatic lane_pixel code_pixel(string name, int code, int count, int job_shots [4],
                                           lane_config_t settings);
    lane_pixel pixel;
    pixel = new();
    pixel.name = name;
    pixel.group = GROUP_PROBES;
    pixel.counts = '{default: 0};
    if (code >= 0)
      for (int subphase = 0; subphase < 4; subphase++)
        pixel.counts[code * 4 + subphase] = count;
    pixel.result = lane(pixel.counts, job_shots, settings);
    return pixel;
  endfunction

  task automatic run_boundaries();
    int job_shots [4] = '{400, 400, 400, 400};

    for (int width_m1 = 0; width_m1 < 8; width_m1++) begin
      lane_config_t settings;
      lane_pixel    last_code;
      lane_pixel    first_code;
      lane_pixel    no_hits;
      settings.width_m1 = width_m1;
      settings.sat_level = 16383;
      settings.min_open = 8;
      last_code = code_pixel($sformatf("boundary W %0d: strong return at code 127", width_m1 + 1), 127, 300,
                             job_shots, settings);
      first_code = code_pixel($sformatf("boundary W %0d: weak return at code 0 right after", width_m1 + 1), 0, 20,
                              job_shots, settings);
      no_hits = code_pixel($sformatf("boundary W %0d: empty pixel after a pause", width_m1 + 1), -1, 0,
                           job_shots, settings);
      run_job(job_shots, settings, last_code, first_code, 0);
      run_job(job_shots, settings, last_code, no_hits, 1 + random_below(40));
    end
  endtask

  // MAIN
  initial begin : main
    void'($value$plusargs("cases_file=%s", case_file));
    void'($value$plusargs("cases=%d", cases_expected));
    void'($value$plusargs("seed=%d", seed));
    random_state = 64'h9E37_79B9_7F4A_7C15 ^ (64'(seed) * 64'h2545_F491_4F6C_DD1D);
    if (random_state == 0)
      random_state = 1;
    if (!log_table_matches())
      fail("logarithm table differs from its formula");
    load_cases(case_file);
    check_cases();
    info($sformatf("lane run, %0d cases from %s, seed %0d, period %0.3f ns", cases.size(), case_file, seed,
                   period_ns));

    fork
      begin
        #(real'(WATCHDOG_CYCLES) * period_ns);
        $display("ERROR watchdog: simulation time limit");
        $display("BENCH FAIL");
        $finish(0);
      end
    join_none

    // reset
    rst_n = 1'b0;
    idle(RESET_CYCLES, 1'b1);
    next_cycle();
    rst_n = 1'b1;
    idle(4, 1'b1);

    foreach (cases[index])
      run_case_job(index);
    run_probes();
    run_boundaries();

    info($sformatf("case pixels %0d, passed %0d", pixels_sent[GROUP_CASES], pixels_passed[GROUP_CASES]));
    info($sformatf("probe pixels %0d, passed %0d", pixels_sent[GROUP_PROBES], pixels_passed[GROUP_PROBES]));
    info($sformatf("latency from bin 511 to the result %0d cycles", latency_seen));
    if (pixels_passed[GROUP_PROBES] == pixels_sent[GROUP_PROBES])
      $display("PASS  probes, %0d pixels", pixels_sent[GROUP_PROBES]);
    else
      $display("FAIL  probes, %0d of %0d pixels", pixels_sent[GROUP_PROBES] - pixels_passed[GROUP_PROBES],
               pixels_sent[GROUP_PROBES]);
    if (pixels_sent[GROUP_CASES] != 2 * cases.size() || pixels_passed[GROUP_CASES] != pixels_sent[GROUP_CASES])
      fail($sformatf("%0d of %0d case pixels passed", pixels_passed[GROUP_CASES], 2 * cases.size()));
    if (error_count == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish(0);
  end

endmodule
