// Correction lane: Coates pile-up correction, box filter and the two strongest peaks of a pixel.
module corr_lane (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic [2:0]  width_m1,
  input  logic [13:0] sat_level,
  input  logic [15:0] min_open,
  input  logic [63:0] shots,
  input  logic        bin_valid,
  input  logic        bin_first,
  input  logic [15:0] bin_count,
  output logic        res_valid,
  output logic [22:0] res_peak1,
  output logic [22:0] res_peak2,
  output logic        res_saturated,
  output logic        res_peak2_valid
);

  // Cycles from the cycle that presents bin 511 to the cycle of res_valid:
  // open shots 1, divider 8, logarithm 2, filter 1, peaks 1.
  /* verilator lint_off UNUSEDPARAM */
  localparam int LATENCY = 13;
  /* verilator lint_on UNUSEDPARAM */

  // BIN KIND
  localparam logic [1:0] TAG_NONE = 2'b00;
  localparam logic [1:0] TAG_ZERO = 2'b01;
  localparam logic [1:0] TAG_TOP = 2'b10;
  localparam logic [1:0] TAG_DIVIDE = 2'b11;

  // SUB-PHASE OF THE INCOMING BIN
  logic [1:0] phase_q;
  logic [1:0] phase;

  assign phase = bin_first ? 2'd0 : phase_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      phase_q <= 2'd0;
    end else if (bin_valid) begin
      phase_q <= phase + 2'd1;
    end
  end

  // OPEN SHOTS AND CASES AHEAD OF THE DIVIDER
  logic [15:0] seen_all [4];
  logic [15:0] seen;
  logic [15:0] shot_count;
  logic [16:0] seen_sum;
  logic [15:0] seen_next;
  logic [16:0] open_difference;
  logic [15:0] open_shots;
  logic [15:0] remainder;
  logic        count_zero;
  logic        below_min_open;
  logic        reaches_open;
  logic [1:0]  kind;

  // With the running sum taken before the subtraction, N - (seen + count) is
  // open - count whenever the bin goes to the divider, and its sign decides
  // count >= open in parallel with the open shots themselves.
  always_comb begin
    seen = bin_first ? 16'd0 : seen_all[phase];
    shot_count = shots[16 * phase +: 16];
    seen_sum = {1'b0, seen} + {1'b0, bin_count};
    seen_next = seen_sum[16] ? 16'hFFFF : seen_sum[15:0];
    open_difference = {1'b0, shot_count} - {1'b0, seen};
    open_shots = open_difference[16] ? 16'd0 : open_difference[15:0];
    remainder = shot_count - seen_sum[15:0];
    count_zero = (bin_count == 16'd0);
    below_min_open = (open_shots < min_open);
    reaches_open = (seen_sum >= {1'b0, shot_count});
    if (count_zero || below_min_open) begin
      kind = TAG_ZERO;
    end else if (reaches_open) begin
      kind = TAG_TOP;
    end else begin
      kind = TAG_DIVIDE;
    end
  end

  // Each running sum is cleared by bin 0 and updated by the bins of its own sub-phase.
  for (genvar s = 0; s < 4; s++) begin : g_seen
    logic [15:0] seen_q;
    logic        seen_clk;

    clock_gate u_gate (
      .clk       (clk),
      .enable    (bin_valid && (bin_first || phase == s)),
      .scan_en   (scan_en),
      .gated_clk (seen_clk)
    );

    always_ff @(posedge seen_clk or negedge rst_n) begin
      if (!rst_n) begin
        seen_q <= 16'd0;
      end else begin
        seen_q <= (phase == s) ? seen_next : 16'd0;
      end
    end

    assign seen_all[s] = seen_q;
  end

  // DIVIDER INPUT REGISTER
  logic [1:0]  open_tag_q;
  logic [15:0] open_remainder_q;
  logic [15:0] open_divisor_q;
  logic        open_clk;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      open_tag_q <= TAG_NONE;
    end else begin
      open_tag_q <= bin_valid ? kind : TAG_NONE;
    end
  end

  clock_gate u_open_gate (
    .clk       (clk),
    .enable    (bin_valid && kind == TAG_DIVIDE),
    .scan_en   (scan_en),
    .gated_clk (open_clk)
  );

  always_ff @(posedge open_clk or negedge rst_n) begin
    if (!rst_n) begin
      open_remainder_q <= 16'd0;
      open_divisor_q <= 16'd0;
    end else begin
      open_remainder_q <= remainder;
      open_divisor_q <= open_shots;
    end
  end

  // DIVIDER
  logic [1:0]  ratio_tag;
  logic [15:0] ratio;

  lane_divider u_divider (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .tag_in       (open_tag_q),
    .remainder_in (open_remainder_q),
    .divisor_in   (open_divisor_q),
    .tag_out      (ratio_tag),
    .quotient_out (ratio)
  );

  // LOGARITHM
  logic        value_valid;
  logic        value_top;
  logic [15:0] value;

  lane_log u_log (
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_en     (scan_en),
    .tag_in      (ratio_tag),
    .ratio_in    (ratio),
    .value_valid (value_valid),
    .value_top   (value_top),
    .value       (value)
  );

  // BOX FILTER
  logic        level_valid;
  logic        level_top;
  logic [13:0] level;
  logic [8:0]  level_bin;

  lane_filter u_filter (
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_en     (scan_en),
    .width_m1    (width_m1),
    .value_valid (value_valid),
    .value_top   (value_top),
    .value       (value),
    .level_valid (level_valid),
    .level_top   (level_top),
    .level       (level),
    .level_bin   (level_bin)
  );

  // PEAKS
  lane_peaks u_peaks (
    .clk             (clk),
    .rst_n           (rst_n),
    .scan_en         (scan_en),
    .width_m1        (width_m1),
    .sat_level       (sat_level),
    .level_valid     (level_valid),
    .level_top       (level_top),
    .level           (level),
    .level_bin       (level_bin),
    .res_valid       (res_valid),
    .res_peak1       (res_peak1),
    .res_peak2       (res_peak2),
    .res_saturated   (res_saturated),
    .res_peak2_valid (res_peak2_valid)
  );

endmodule
