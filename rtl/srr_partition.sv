// Partition of the reconstructor: histograms of four pixels per zone, drain and correction.
module srr_partition
  import srr_pkg::*;
(
  // NORTH EDGE
  input  logic [PIXEL_W-1:0]  ts_pixel,
  input  logic [CODE_W-1:0]   ts_code,
  input  logic                ts_valid,
  input  logic                ts_ready_in,
  output logic                ts_ready_out,
  input  logic                tc_zone_start,
  input  logic [ZONE_W-1:0]   tc_zone,
  input  logic [1:0]          tc_subphase,
  input  logic                tc_shot,

  // SOUTH EDGE
  input  logic                clk,
  input  logic                rst_n,
  output logic                res_valid,
  output logic [PIXEL_W-1:0]  res_pixel,
  output logic [ZONE_W-1:0]   res_zone,
  output logic [FLAGS_W-1:0]  res_flags,
  output logic [PEAK_W-1:0]   res_peak1,
  output logic [PEAK_W-1:0]   res_peak2,
  input  logic                res_credit,
  input  logic [2:0]          cfg_filter_width,
  input  logic [13:0]         cfg_sat_level,
  input  logic [15:0]         cfg_min_open,
  output logic [15:0]         sts_dropped,
  output logic [15:0]         sts_skipped,
  output logic                sts_clearing,
  input  logic                scan_en,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [3:0]          scan_in,
  // verilator lint_on UNUSEDSIGNAL
  output logic [3:0]          scan_out
);

  // DECODE CYCLE
  logic                   zone_start;
  logic [ZONE_W-1:0]      zone_next;
  logic [1:0]             subphase;
  logic                   shot;
  logic                   zone_open;
  logic                   accumulate;
  logic                   accumulate_bank;
  logic [ZONE_W-1:0]      current_zone;
  logic [3:0]             update_valid;
  logic [8:0]             update_addr;
  logic                   update_half;

  // MACROS
  logic [3:0]             drain_read;
  logic [8:0]             drain_addr;
  logic [3:0]             clear_write;
  logic [8:0]             clear_addr;
  logic [4*WORD_W-1:0]    read_words;

  // LANES
  logic [LANES-1:0]       bin_valid;
  logic [LANES-1:0]       bin_first;
  logic [LANES*16-1:0]    bin_count;
  logic [63:0]            lane_shots;
  logic [2:0]             lane_width_m1;
  logic [13:0]            lane_sat_level;
  logic [15:0]            lane_min_open;
  logic [LANES-1:0]       lane_valid;
  logic [LANES*PEAK_W-1:0] lane_peak1;
  logic [LANES*PEAK_W-1:0] lane_peak2;
  logic [LANES-1:0]       lane_saturated;
  logic [LANES-1:0]       lane_peak2_valid;

  // RESULT JOBS
  logic                   job_start;
  logic [ZONE_W-1:0]      job_zone;
  logic [ZONE_W-1:0]      job_skipped;
  logic                   pass_credit;
  logic                   pass_reserve;
  logic                   lanes_done;
  logic                   job_done;

  // The chains are stitched after synthesis.
  assign scan_out = 4'd0;

  // INGRESS
  ts_ingress u_ingress (
    .clk             (clk),
    .rst_n           (rst_n),
    .scan_en         (scan_en),
    .ts_pixel        (ts_pixel),
    .ts_code         (ts_code),
    .ts_valid        (ts_valid),
    .ts_ready_in     (ts_ready_in),
    .tc_zone_start   (tc_zone_start),
    .tc_zone         (tc_zone),
    .tc_subphase     (tc_subphase),
    .tc_shot         (tc_shot),
    .zone_start      (zone_start),
    .zone_next       (zone_next),
    .subphase        (subphase),
    .shot            (shot),
    .zone_open       (zone_open),
    .accumulate      (accumulate),
    .accumulate_bank (accumulate_bank),
    .current_zone    (current_zone),
    .update_valid    (update_valid),
    .update_addr     (update_addr),
    .update_half     (update_half),
    .dropped         (sts_dropped)
  );

  // BANK CONTROL
  bank_ctrl u_bank_ctrl (
    .clk              (clk),
    .rst_n            (rst_n),
    .scan_en          (scan_en),
    .zone_start       (zone_start),
    .zone_next        (zone_next),
    .subphase         (subphase),
    .shot             (shot),
    .zone_open        (zone_open),
    .accumulate       (accumulate),
    .accumulate_bank  (accumulate_bank),
    .current_zone     (current_zone),
    .drain_read       (drain_read),
    .drain_addr       (drain_addr),
    .clear_write      (clear_write),
    .clear_addr       (clear_addr),
    .read_words       (read_words),
    .bin_valid        (bin_valid),
    .bin_first        (bin_first),
    .bin_count        (bin_count),
    .lane_shots       (lane_shots),
    .lane_width_m1    (lane_width_m1),
    .lane_sat_level   (lane_sat_level),
    .lane_min_open    (lane_min_open),
    .cfg_filter_width (cfg_filter_width),
    .cfg_sat_level    (cfg_sat_level),
    .cfg_min_open     (cfg_min_open),
    .job_start        (job_start),
    .job_zone         (job_zone),
    .job_skipped      (job_skipped),
    .pass_credit      (pass_credit),
    .pass_reserve     (pass_reserve),
    .lanes_done       (lanes_done),
    .job_done         (job_done),
    .ts_ready_out     (ts_ready_out),
    .sts_clearing     (sts_clearing),
    .sts_skipped      (sts_skipped)
  );

  // HISTOGRAM MACROS
  hist_bank u_hist0 (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .update_valid (update_valid[0]),
    .update_addr  (update_addr),
    .update_half  (update_half),
    .drain_read   (drain_read[0]),
    .drain_addr   (drain_addr),
    .clear_write  (clear_write[0]),
    .clear_addr   (clear_addr),
    .read_word    (read_words[0*WORD_W +: WORD_W])
  );

  hist_bank u_hist1 (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .update_valid (update_valid[1]),
    .update_addr  (update_addr),
    .update_half  (update_half),
    .drain_read   (drain_read[1]),
    .drain_addr   (drain_addr),
    .clear_write  (clear_write[1]),
    .clear_addr   (clear_addr),
    .read_word    (read_words[1*WORD_W +: WORD_W])
  );

  hist_bank u_hist2 (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .update_valid (update_valid[2]),
    .update_addr  (update_addr),
    .update_half  (update_half),
    .drain_read   (drain_read[2]),
    .drain_addr   (drain_addr),
    .clear_write  (clear_write[2]),
    .clear_addr   (clear_addr),
    .read_word    (read_words[2*WORD_W +: WORD_W])
  );

  hist_bank u_hist3 (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .update_valid (update_valid[3]),
    .update_addr  (update_addr),
    .update_half  (update_half),
    .drain_read   (drain_read[3]),
    .drain_addr   (drain_addr),
    .clear_write  (clear_write[3]),
    .clear_addr   (clear_addr),
    .read_word    (read_words[3*WORD_W +: WORD_W])
  );

  // CORRECTION LANES
  for (genvar l = 0; l < LANES; l++) begin : g_lane
    corr_lane u_lane (
      .clk             (clk),
      .rst_n           (rst_n),
      .scan_en         (scan_en),
      .width_m1        (lane_width_m1),
      .sat_level       (lane_sat_level),
      .min_open        (lane_min_open),
      .shots           (lane_shots),
      .bin_valid       (bin_valid[l]),
      .bin_first       (bin_first[l]),
      .bin_count       (bin_count[l*16 +: 16]),
      .res_valid       (lane_valid[l]),
      .res_peak1       (lane_peak1[l*PEAK_W +: PEAK_W]),
      .res_peak2       (lane_peak2[l*PEAK_W +: PEAK_W]),
      .res_saturated   (lane_saturated[l]),
      .res_peak2_valid (lane_peak2_valid[l])
    );
  end

  // RESULTS
  result_out u_result (
    .clk              (clk),
    .rst_n            (rst_n),
    .scan_en          (scan_en),
    .lane_valid       (lane_valid),
    .lane_peak1       (lane_peak1),
    .lane_peak2       (lane_peak2),
    .lane_saturated   (lane_saturated),
    .lane_peak2_valid (lane_peak2_valid),
    .job_start        (job_start),
    .job_zone         (job_zone),
    .job_skipped      (job_skipped),
    .pass_reserve     (pass_reserve),
    .pass_credit      (pass_credit),
    .lanes_done       (lanes_done),
    .job_done         (job_done),
    .res_credit       (res_credit),
    .res_valid        (res_valid),
    .res_pixel        (res_pixel),
    .res_zone         (res_zone),
    .res_flags        (res_flags),
    .res_peak1        (res_peak1),
    .res_peak2        (res_peak2)
  );

endmodule
