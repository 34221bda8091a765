// Top of the reconstructor: four partitions, window relabel, point stream and registers.
module srr_top
  import srr_pkg::*;
(
  // CORE CLOCK AND RESET
  input  logic               clk,
  input  logic               rst_n,

  // AXI CLOCK AND RESET
  input  logic               axi_clk,
  input  logic               axi_rst_n,

  // TIMESTAMPS
  input  logic [11:0]        ts0_pixel,
  input  logic [6:0]         ts0_code,
  input  logic               ts0_valid,
  input  logic [11:0]        ts1_pixel,
  input  logic [6:0]         ts1_code,
  input  logic               ts1_valid,
  input  logic [11:0]        ts2_pixel,
  input  logic [6:0]         ts2_code,
  input  logic               ts2_valid,
  input  logic [11:0]        ts3_pixel,
  input  logic [6:0]         ts3_code,
  input  logic               ts3_valid,
  output logic               ts_ready,

  // TIMING CONTROLLER
  input  logic               tc_zone_start,
  input  logic [9:0]         tc_zone,
  input  logic [1:0]         tc_subphase,
  input  logic               tc_shot,

  // POINT STREAM
  output logic               pt_valid,
  output logic [63:0]        pt_data,
  input  logic               pt_ready,

  // AXI4-LITE
  input  logic [11:0]        s_axi_awaddr,
  input  logic               s_axi_awvalid,
  output logic               s_axi_awready,
  input  logic [31:0]        s_axi_wdata,
  input  logic [3:0]         s_axi_wstrb,
  input  logic               s_axi_wvalid,
  output logic               s_axi_wready,
  output logic [1:0]         s_axi_bresp,
  output logic               s_axi_bvalid,
  input  logic               s_axi_bready,
  input  logic [11:0]        s_axi_araddr,
  input  logic               s_axi_arvalid,
  output logic               s_axi_arready,
  output logic [31:0]        s_axi_rdata,
  output logic [1:0]         s_axi_rresp,
  output logic               s_axi_rvalid,
  input  logic               s_axi_rready,

  // TEST
  input  logic               scan_en,
  input  logic               scan_mode,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [19:0]        scan_in,
  // verilator lint_on UNUSEDSIGNAL
  output logic [19:0]        scan_out
);

  // RESETS
  logic                                 core_rst_n;
  logic                                 axi_sync_rst_n;

  // TIMING CONTROLLER
  logic                                 zone_start;
  logic [ZONE_W-1:0]                    zone;
  logic [1:0]                           subphase;
  logic                                 shot;

  // PARTITIONS
  logic [PARTITIONS-1:0]                part_ready;
  logic [PARTITIONS-1:0]                res_valid;
  logic [PARTITIONS-1:0][PIXEL_W-1:0]   res_pixel;
  logic [PARTITIONS-1:0][FLAGS_W-1:0]   res_flags;
  logic [PARTITIONS-1:0][PEAK_W-1:0]    res_peak1;
  logic [PARTITIONS-1:0][PEAK_W-1:0]    res_peak2;
  logic [PARTITIONS-1:0]                res_credit;
  logic [PARTITIONS-1:0][15:0]          sts_dropped;
  logic [PARTITIONS-1:0][15:0]          sts_skipped;
  logic [PARTITIONS-1:0]                sts_clearing;
  logic [PARTITIONS-1:0]                skipped_lsb;

  // The result zone is implied by the pixel, and the partition scan outputs
  // are joined by the scan insertion of the flow.
  // verilator lint_off UNUSEDSIGNAL
  logic [PARTITIONS-1:0][ZONE_W-1:0]    res_zone;
  logic [15:0]                          part_scan_out;
  // verilator lint_on UNUSEDSIGNAL

  // CONFIGURATION
  logic [2:0]                           axi_filter_width;
  logic [13:0]                          axi_sat_level;
  logic [15:0]                          axi_min_open;
  logic [8:0]                           axi_tolerance;
  logic [7:0]                           axi_fraction;
  logic [2:0]                           filter_width;
  logic [13:0]                          sat_level;
  logic [15:0]                          min_open;
  logic [8:0]                           tolerance;
  logic [7:0]                           fraction;

  // WINDOW AND POINTS
  logic                                 result_valid;
  logic                                 result_first;
  logic                                 result_last;
  logic [6:0]                           result_row;
  logic [6:0]                           result_column;
  logic [FLAGS_W-1:0]                   result_flags;
  logic [PEAK_W-1:0]                    result_peak1;
  logic [PEAK_W-1:0]                    result_peak2;
  logic                                 result_ready;
  logic                                 point_valid;
  logic [POINT_W-1:0]                   point_data;
  logic                                 point_ready;
  logic                                 frame_done;
  logic                                 frame_dropped;

  // STATUS
  logic [15:0]                          frames;
  logic [4:0]                           events;

  assign scan_out = '0;

  // RESET SYNCHRONIZERS
  reset_sync u_core_reset (
    .clk       (clk),
    .rst_in_n  (rst_n),
    .scan_mode (scan_mode),
    .rst_out_n (core_rst_n)
  );

  reset_sync u_axi_reset (
    .clk       (axi_clk),
    .rst_in_n  (axi_rst_n),
    .scan_mode (scan_mode),
    .rst_out_n (axi_sync_rst_n)
  );

  // TIMESTAMP READY
  ready_join u_ready_join (
    .clk        (clk),
    .rst_n      (core_rst_n),
    .part_ready (part_ready),
    .ts_ready   (ts_ready)
  );

  // TIMING CONTROLLER
  tc_ingress u_tc_ingress (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .tc_zone_start (tc_zone_start),
    .tc_zone       (tc_zone),
    .tc_subphase   (tc_subphase),
    .tc_shot       (tc_shot),
    .zone_start    (zone_start),
    .zone          (zone),
    .subphase      (subphase),
    .shot          (shot)
  );

  // PARTITIONS
  srr_partition u_part0 (
    .ts_pixel         (ts0_pixel),
    .ts_code          (ts0_code),
    .ts_valid         (ts0_valid),
    .ts_ready_in      (ts_ready),
    .ts_ready_out     (part_ready[0]),
    .tc_zone_start    (zone_start),
    .tc_zone          (zone),
    .tc_subphase      (subphase),
    .tc_shot          (shot),
    .clk              (clk),
    .rst_n            (core_rst_n),
    .res_valid        (res_valid[0]),
    .res_pixel        (res_pixel[0]),
    .res_zone         (res_zone[0]),
    .res_flags        (res_flags[0]),
    .res_peak1        (res_peak1[0]),
    .res_peak2        (res_peak2[0]),
    .res_credit       (res_credit[0]),
    .cfg_filter_width (filter_width),
    .cfg_sat_level    (sat_level),
    .cfg_min_open     (min_open),
    .sts_dropped      (sts_dropped[0]),
    .sts_skipped      (sts_skipped[0]),
    .sts_clearing     (sts_clearing[0]),
    .scan_en          (scan_en),
    .scan_in          (scan_in[3:0]),
    .scan_out         (part_scan_out[3:0])
  );

  srr_partition u_part1 (
    .ts_pixel         (ts1_pixel),
    .ts_code          (ts1_code),
    .ts_valid         (ts1_valid),
    .ts_ready_in      (ts_ready),
    .ts_ready_out     (part_ready[1]),
    .tc_zone_start    (zone_start),
    .tc_zone          (zone),
    .tc_subphase      (subphase),
    .tc_shot          (shot),
    .clk              (clk),
    .rst_n            (core_rst_n),
    .res_valid        (res_valid[1]),
    .res_pixel        (res_pixel[1]),
    .res_zone         (res_zone[1]),
    .res_flags        (res_flags[1]),
    .res_peak1        (res_peak1[1]),
    .res_peak2        (res_peak2[1]),
    .res_credit       (res_credit[1]),
    .cfg_filter_width (filter_width),
    .cfg_sat_level    (sat_level),
    .cfg_min_open     (min_open),
    .sts_dropped      (sts_dropped[1]),
    .sts_skipped      (sts_skipped[1]),
    .sts_clearing     (sts_clearing[1]),
    .scan_en          (scan_en),
    .scan_in          (scan_in[7:4]),
    .scan_out         (part_scan_out[7:4])
  );

  srr_partition u_part2 (
    .ts_pixel         (ts2_pixel),
    .ts_code          (ts2_code),
    .ts_valid         (ts2_valid),
    .ts_ready_in      (ts_ready),
    .ts_ready_out     (part_ready[2]),
    .tc_zone_start    (zone_start),
    .tc_zone          (zone),
    .tc_subphase      (subphase),
    .tc_shot          (shot),
    .clk              (clk),
    .rst_n            (core_rst_n),
    .res_valid        (res_valid[2]),
    .res_pixel        (res_pixel[2]),
    .res_zone         (res_zone[2]),
    .res_flags        (res_flags[2]),
    .res_peak1        (res_peak1[2]),
    .res_peak2        (res_peak2[2]),
    .res_credit       (res_credit[2]),
    .cfg_filter_width (filter_width),
    .cfg_sat_level    (sat_level),
    .cfg_min_open     (min_open),
    .sts_dropped      (sts_dropped[2]),
    .sts_skipped      (sts_skipped[2]),
    .sts_clearing     (sts_clearing[2]),
    .scan_en          (scan_en),
    .scan_in          (scan_in[11:8]),
    .scan_out         (part_scan_out[11:8])
  );

  srr_partition u_part3 (
    .ts_pixel         (ts3_pixel),
    .ts_code          (ts3_code),
    .ts_valid         (ts3_valid),
    .ts_ready_in      (ts_ready),
    .ts_ready_out     (part_ready[3]),
    .tc_zone_start    (zone_start),
    .tc_zone          (zone),
    .tc_subphase      (subphase),
    .tc_shot          (shot),
    .clk              (clk),
    .rst_n            (core_rst_n),
    .res_valid        (res_valid[3]),
    .res_pixel        (res_pixel[3]),
    .res_zone         (res_zone[3]),
    .res_flags        (res_flags[3]),
    .res_peak1        (res_peak1[3]),
    .res_peak2        (res_peak2[3]),
    .res_credit       (res_credit[3]),
    .cfg_filter_width (filter_width),
    .cfg_sat_level    (sat_level),
    .cfg_min_open     (min_open),
    .sts_dropped      (sts_dropped[3]),
    .sts_skipped      (sts_skipped[3]),
    .sts_clearing     (sts_clearing[3]),
    .scan_en          (scan_en),
    .scan_in          (scan_in[15:12]),
    .scan_out         (part_scan_out[15:12])
  );

  // RESULTS
  result_collect u_result_collect (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .scan_en       (scan_en),
    .res_valid     (res_valid),
    .res_pixel     (res_pixel),
    .res_flags     (res_flags),
    .res_peak1     (res_peak1),
    .res_peak2     (res_peak2),
    .res_credit    (res_credit),
    .result_valid  (result_valid),
    .result_first  (result_first),
    .result_last   (result_last),
    .result_row    (result_row),
    .result_column (result_column),
    .result_flags  (result_flags),
    .result_peak1  (result_peak1),
    .result_peak2  (result_peak2),
    .result_ready  (result_ready)
  );

  // WINDOW AND RELABEL
  relabel u_relabel (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .scan_en       (scan_en),
    .result_valid  (result_valid),
    .result_first  (result_first),
    .result_last   (result_last),
    .result_row    (result_row),
    .result_column (result_column),
    .result_flags  (result_flags),
    .result_peak1  (result_peak1),
    .result_peak2  (result_peak2),
    .result_ready  (result_ready),
    .tolerance     (tolerance),
    .fraction      (fraction),
    .point_valid   (point_valid),
    .point_data    (point_data),
    .point_ready   (point_ready),
    .frame_done    (frame_done),
    .frame_dropped (frame_dropped)
  );

  // POINT STREAM
  point_out u_point_out (
    .clk      (clk),
    .rst_n    (core_rst_n),
    .scan_en  (scan_en),
    .in_valid (point_valid),
    .in_data  (point_data),
    .in_ready (point_ready),
    .pt_valid (pt_valid),
    .pt_data  (pt_data),
    .pt_ready (pt_ready)
  );

  // CONFIGURATION COMMIT
  cfg_commit u_cfg_commit (
    .clk              (clk),
    .rst_n            (core_rst_n),
    .scan_en          (scan_en),
    .axi_rst_raw_n    (axi_rst_n),
    .zone_start       (zone_start),
    .axi_filter_width (axi_filter_width),
    .axi_sat_level    (axi_sat_level),
    .axi_min_open     (axi_min_open),
    .axi_tolerance    (axi_tolerance),
    .axi_fraction     (axi_fraction),
    .filter_width     (filter_width),
    .sat_level        (sat_level),
    .min_open         (min_open),
    .tolerance        (tolerance),
    .fraction         (fraction)
  );

  // CORE STATUS
  always_comb begin
    for (int p = 0; p < PARTITIONS; p++) begin
      skipped_lsb[p] = sts_skipped[p][0];
    end
  end

  core_status u_core_status (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .scan_en       (scan_en),
    .skipped_lsb   (skipped_lsb),
    .frame_done    (frame_done),
    .frame_dropped (frame_dropped),
    .frames        (frames),
    .events        (events)
  );

  // REGISTERS
  axi_regs u_axi_regs (
    .clk            (axi_clk),
    .rst_n          (axi_sync_rst_n),
    .scan_en        (scan_en),
    .core_rst_raw_n (rst_n),
    .s_axi_awaddr   (s_axi_awaddr),
    .s_axi_awvalid  (s_axi_awvalid),
    .s_axi_awready  (s_axi_awready),
    .s_axi_wdata    (s_axi_wdata),
    .s_axi_wstrb    (s_axi_wstrb),
    .s_axi_wvalid   (s_axi_wvalid),
    .s_axi_wready   (s_axi_wready),
    .s_axi_bresp    (s_axi_bresp),
    .s_axi_bvalid   (s_axi_bvalid),
    .s_axi_bready   (s_axi_bready),
    .s_axi_araddr   (s_axi_araddr),
    .s_axi_arvalid  (s_axi_arvalid),
    .s_axi_arready  (s_axi_arready),
    .s_axi_rdata    (s_axi_rdata),
    .s_axi_rresp    (s_axi_rresp),
    .s_axi_rvalid   (s_axi_rvalid),
    .s_axi_rready   (s_axi_rready),
    .filter_width   (axi_filter_width),
    .sat_level      (axi_sat_level),
    .min_open       (axi_min_open),
    .tolerance      (axi_tolerance),
    .fraction       (axi_fraction),
    .dropped        (sts_dropped),
    .skipped        (sts_skipped),
    .clearing       (|sts_clearing),
    .frames         (frames),
    .events         (events)
  );

endmodule
