package srr_ref_pkg;

  // SIZES
  localparam int BINS = 512;
  localparam int ROWS = 96;
  localparam int COLUMNS = 120;
  localparam int ZONES = 720;
  localparam int COUNT_MAX = 65535;
  localparam int INTENSITY_MAX = 16383;
  localparam int CORRECTED_LIMIT = 65534;
  localparam int TOP_CODE = 65535;

  // LOGARITHM TABLE
  // T[k] = round(4096 * log2(1 + k / 64)), checked against the formula at start
  localparam int LOG_TABLE [65] = '{
       0,   92,  182,  271,  358,  445,  530,  613,  696,  778,  858,  937, 1016, 1093, 1169, 1244,
    1319, 1392, 1465, 1536, 1607, 1677, 1746, 1814, 1882, 1949, 2015, 2080, 2145, 2208, 2272, 2334,
    2396, 2457, 2518, 2578, 2637, 2696, 2754, 2812, 2869, 2926, 2982, 3037, 3092, 3146, 3200, 3254,
    3307, 3359, 3412, 3463, 3514, 3565, 3615, 3665, 3715, 3764, 3812, 3861, 3908, 3956, 4003, 4050,
    4096};

  // TYPES
  typedef struct {
    int width_m1;
    int sat_level;
    int min_open;
  } lane_config_t;

  typedef struct {
    int tolerance;
    int fraction;
  } relabel_config_t;

  typedef struct {
    int range1;
    int intensity1;
    int range2;
    int intensity2;
    bit saturated;
    bit no_data;
    bit peak2_valid;
  } pixel_result_t;

  typedef int histogram_t [BINS];

  function automatic bit same_result(pixel_result_t a, pixel_result_t b);
    return a.range1 == b.range1 && a.intensity1 == b.intensity1 && a.range2 == b.range2 &&
           a.intensity2 == b.intensity2 && a.saturated == b.saturated && a.no_data == b.no_data &&
           a.peak2_valid == b.peak2_valid;
  endfunction

  function automatic pixel_result_t no_data_result();
    pixel_result_t result;
    result = '{default: 0};
    result.no_data = 1'b1;
    return result;
  endfunction

  function automatic string result_text(pixel_result_t result);
    return $sformatf("peak1 %0d/%0d peak2 %0d/%0d sat %0d no_data %0d peak2_valid %0d",
                     result.range1, result.intensity1, result.range2, result.intensity2,
                     result.saturated, result.no_data, result.peak2_valid);
  endfunction

  function automatic bit log_table_matches();
    for (int k = 0; k <= 64; k++) begin
      int value;
      value = int'($floor(4096.0 * $ln(1.0 + real'(k) / 64.0) / $ln(2.0) + 0.5));
      if (value != LOG_TABLE[k])
        return 1'b0;
    end
    return 1'b1;
  endfunction

  // CORRECTION
  function automatic int log_value(int quotient);
    int exponent;
    int mantissa;
    int index;
    int fraction;
    int logarithm;

    exponent = 0;
    for (int bit_index = 15; bit_index >= 0; bit_index--) begin
      if (quotient[bit_index]) begin
        exponent = bit_index;
        break;
      end
    end
    mantissa = (quotient << (15 - exponent)) & 32'hFFFF;
    index = (mantissa >> 9) & 63;
    fraction = mantissa & 511;
    logarithm = exponent * 4096 + LOG_TABLE[index] +
                (((LOG_TABLE[index + 1] - LOG_TABLE[index]) * fraction) >>> 9);
    return (65536 - logarithm < CORRECTED_LIMIT) ? 65536 - logarithm : CORRECTED_LIMIT;
  endfunction

  function automatic int correct_bin(int count, int open_shots, int min_open, output bit marks);
    longint quotient;

    marks = 1'b0;
    if (count == 0)
      return 0;
    if (open_shots < min_open)
      return 0;
    if (count >= open_shots) begin
      marks = 1'b1;
      return TOP_CODE;
    end
    quotient = (longint'(open_shots - count) << 16) / open_shots;
    return log_value(int'(quotient));
  endfunction

  // LANE
  function automatic pixel_result_t lane(histogram_t counts, int shots [4], lane_config_t settings);
    pixel_result_t result;
    int            seen [4];
    int            corrected [BINS];
    int            series [BINS];
    int            width;
    int            total;
    int            first;
    int            second;
    bit            rule_saturated;

    result = '{default: 0};
    width = settings.width_m1 + 1;
    seen = '{default: 0};
    rule_saturated = 1'b0;

    // corrected series
    for (int address = 0; address < BINS; address++) begin
      int  subphase;
      int  open_shots;
      bit  marks;

      subphase = address & 3;
      open_shots = (shots[subphase] > seen[subphase]) ? shots[subphase] - seen[subphase] : 0;
      corrected[address] = correct_bin(counts[address], open_shots, settings.min_open, marks);
      rule_saturated |= marks;
      seen[subphase] = (seen[subphase] + counts[address] > COUNT_MAX) ? COUNT_MAX
                       : seen[subphase] + counts[address];
    end

    // box filter and intensity
    total = 0;
    for (int address = 0; address < BINS; address++) begin
      total += corrected[address];
      if (address >= width)
        total -= corrected[address - width];
      series[address] = ((total >> 5) > INTENSITY_MAX) ? INTENSITY_MAX : (total >> 5);
    end

    // candidates and the two strongest
    first = -1;
    second = -1;
    for (int address = 0; address < BINS; address++) begin
      bit candidate;

      if (series[address] == 0)
        continue;
      candidate = 1'b1;
      for (int other = address - width; other < address; other++)
        if (other >= 0 && series[other] >= series[address])
          candidate = 1'b0;
      for (int other = address + 1; other <= address + width; other++)
        if (other < BINS && series[other] > series[address])
          candidate = 1'b0;
      if (!candidate)
        continue;
      if (first < 0 || series[address] > series[first]) begin
        second = first;
        first = address;
      end else if (second < 0 || series[address] > series[second]) begin
        second = address;
      end
    end

    if (first >= 0) begin
      result.range1 = first;
      result.intensity1 = series[first];
    end
    if (second >= 0) begin
      result.range2 = second;
      result.intensity2 = series[second];
      result.peak2_valid = 1'b1;
    end
    result.saturated = rule_saturated || (first >= 0 && series[first] >= settings.sat_level);
    return result;
  endfunction

  function automatic bit histogram_empty(histogram_t counts);
    foreach (counts[address])
      if (counts[address] != 0)
        return 1'b0;
    return 1'b1;
  endfunction

  // RELABEL
  // A pixel swaps its peaks when a saturated neighbor within two rows and
  // columns has a matching range and a strong enough first peak.
  function automatic bit relabel_applies(pixel_result_t pixel, pixel_result_t neighbor,
                                         relabel_config_t settings);
    int difference;

    if (pixel.saturated || pixel.no_data || !pixel.peak2_valid)
      return 1'b0;
    if (!neighbor.saturated || neighbor.no_data)
      return 1'b0;
    difference = pixel.range1 - neighbor.range1;
    if (difference < 0)
      difference = -difference;
    return difference <= settings.tolerance &&
           longint'(pixel.intensity1) * 256 < longint'(settings.fraction) * neighbor.intensity1;
  endfunction

  // POINT FORMAT
  function automatic logic [63:0] pack_point(int row, int column, pixel_result_t pixel, bit relabeled);
    logic [63:0] point;
    int          range1;
    int          intensity1;
    int          range2;
    int          intensity2;

    range1 = relabeled ? pixel.range2 : pixel.range1;
    intensity1 = relabeled ? pixel.intensity2 : pixel.intensity1;
    range2 = relabeled ? pixel.range1 : pixel.range2;
    intensity2 = relabeled ? pixel.intensity1 : pixel.intensity2;
    point = '0;
    point[63:57] = row[6:0];
    point[56:50] = column[6:0];
    point[49] = pixel.saturated;
    point[48] = pixel.no_data;
    point[47] = relabeled;
    point[46] = pixel.peak2_valid;
    point[45:37] = range1[8:0];
    point[36:23] = intensity1[13:0];
    point[22:14] = range2[8:0];
    point[13:0] = intensity2[13:0];
    return point;
  endfunction

  function automatic string point_text(logic [63:0] point);
    return $sformatf("row %0d col %0d sat %0d no_data %0d relabeled %0d peak2_valid %0d peak1 %0d/%0d peak2 %0d/%0d",
                     point[63:57], point[56:50], point[49], point[48], point[47], point[46],
                     point[45:37], point[36:23], point[22:14], point[13:0]);
  endfunction

endpackage
