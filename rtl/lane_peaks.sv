// Peak finder of the lane: local maxima W bins wide, strongest and second strongest.
module lane_peaks (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic [2:0]  width_m1,
  input  logic [13:0] sat_level,
  input  logic        level_valid,
  input  logic        level_top,
  input  logic [13:0] level,
  input  logic [8:0]  level_bin,
  output logic        res_valid,
  output logic [22:0] res_peak1,
  output logic [22:0] res_peak2,
  output logic        res_saturated,
  output logic        res_peak2_valid
);

  logic        first_bin;
  logic        last_bin;

  assign first_bin = (level_bin == 9'd0);
  assign last_bin = (level_bin == 9'd511);

  // RUNNING MAXIMA
  // run_max_q[k] is the largest of the last k levels of this pixel, and
  // left_max_q the largest of the last W, ahead of the current level.
  logic [13:0] run_max_q [1:7];
  logic [13:0] left_max_q;
  logic [13:0] history [0:7];
  logic [13:0] run_max_next [1:7];
  logic [13:0] left_max_next;
  logic [13:0] left_max;
  logic        rising;

  always_comb begin
    history[0] = 14'd0;                     // W = 1 looks at no earlier bin
    for (int k = 1; k < 8; k++) begin
      history[k] = first_bin ? 14'd0 : run_max_q[k];
    end
    run_max_next[1] = level;
    for (int k = 2; k < 8; k++) begin
      run_max_next[k] = (level > history[k-1]) ? level : history[k-1];
    end
    left_max_next = (level > history[width_m1]) ? level : history[width_m1];
    left_max = first_bin ? 14'd0 : left_max_q;
    rising = (level > left_max);
  end

  // PENDING CANDIDATE
  // A bin that rises above the W bins before it waits up to W bins for a
  // higher level. At most one waits, because a later rising bin within W is
  // higher than it.
  logic        pending_q;
  logic [8:0]  pending_bin_q;
  logic [13:0] pending_level_q;
  logic [2:0]  pending_wait_q;
  logic        beaten;
  logic        confirmed;
  logic        waiting;

  always_comb begin
    beaten = pending_q && (level > pending_level_q);
    confirmed = pending_q && !beaten && (pending_wait_q == 3'd0);
    waiting = pending_q && !beaten && (pending_wait_q != 3'd0);
  end

  // OFFERED PEAK
  // Bin 511 ends the right-hand window, so the bin still waiting is offered then.
  logic [13:0] best_level_q;
  logic [8:0]  best_bin_q;
  logic [13:0] second_level_q;
  logic [8:0]  second_bin_q;
  logic        offer;
  logic        offer_current;
  logic [13:0] offer_level;
  logic [8:0]  offer_bin;
  logic        above_best;
  logic        above_second;

  always_comb begin
    offer_current = last_bin && rising;
    offer = offer_current || confirmed || (last_bin && waiting);
    offer_level = offer_current ? level : pending_level_q;
    offer_bin = offer_current ? level_bin : pending_bin_q;
    above_best = (offer_level > best_level_q);
    above_second = (offer_level > second_level_q);
  end

  // REGISTERS
  logic        saturated_q;
  logic        peaks_clk;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      res_valid <= 1'b0;
    end else begin
      res_valid <= level_valid && last_bin;
    end
  end

  clock_gate u_gate (
    .clk       (clk),
    .enable    (level_valid),
    .scan_en   (scan_en),
    .gated_clk (peaks_clk)
  );

  always_ff @(posedge peaks_clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int k = 1; k < 8; k++) begin
        run_max_q[k] <= 14'd0;
      end
      left_max_q <= 14'd0;
    end else begin
      for (int k = 1; k < 8; k++) begin
        run_max_q[k] <= run_max_next[k];
      end
      left_max_q <= left_max_next;
    end
  end

  always_ff @(posedge peaks_clk or negedge rst_n) begin
    if (!rst_n) begin
      pending_q <= 1'b0;
      pending_bin_q <= 9'd0;
      pending_level_q <= 14'd0;
      pending_wait_q <= 3'd0;
    end else if (rising && !last_bin) begin
      pending_q <= 1'b1;
      pending_bin_q <= level_bin;
      pending_level_q <= level;
      pending_wait_q <= width_m1;
    end else if (waiting && !last_bin) begin
      pending_wait_q <= pending_wait_q - 3'd1;
    end else begin
      pending_q <= 1'b0;
    end
  end

  always_ff @(posedge peaks_clk or negedge rst_n) begin
    if (!rst_n) begin
      best_level_q <= 14'd0;
      best_bin_q <= 9'd0;
      second_level_q <= 14'd0;
      second_bin_q <= 9'd0;
    end else if (first_bin) begin
      best_level_q <= 14'd0;
      best_bin_q <= 9'd0;
      second_level_q <= 14'd0;
      second_bin_q <= 9'd0;
    end else if (offer && above_best) begin
      best_level_q <= offer_level;
      best_bin_q <= offer_bin;
      second_level_q <= best_level_q;
      second_bin_q <= best_bin_q;
    end else if (offer && above_second) begin
      second_level_q <= offer_level;
      second_bin_q <= offer_bin;
    end
  end

  always_ff @(posedge peaks_clk or negedge rst_n) begin
    if (!rst_n) begin
      saturated_q <= 1'b0;
    end else begin
      saturated_q <= level_top || (saturated_q && !first_bin);
    end
  end

  // RESULT
  // Levels of offered peaks are above zero, so a zero level marks a missing peak.
  assign res_peak1 = {best_bin_q, best_level_q};
  assign res_peak2 = {second_bin_q, second_level_q};
  assign res_peak2_valid = (second_level_q != 14'd0);
  assign res_saturated = saturated_q || (best_level_q != 14'd0 && best_level_q >= sat_level);

endmodule
