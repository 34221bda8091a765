// Box filter of the lane: intensity of each bin from the last W corrected values.
module lane_filter (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic [2:0]  width_m1,
  input  logic        value_valid,
  input  logic        value_top,
  input  logic [15:0] value,
  output logic        level_valid,
  output logic        level_top,
  output logic [13:0] level,
  output logic [8:0]  level_bin
);

  // BIN INDEX
  // Pixels always hold 512 bins, so a count of values since reset gives the
  // bin of the value register without carrying it through the divider.
  logic [8:0] bin_q;
  logic       last_bin;

  assign last_bin = (bin_q == 9'd511);

  // WINDOW SUM
  // Eight values of at most 65535 stay below 2^19, so the intensity F >> 5
  // never passes 16383 and needs no clamp.
  logic [15:0] tap_q [1:7];
  logic [18:0] window_sum;

  always_comb begin
    window_sum = {3'd0, value};
    for (int k = 1; k < 8; k++) begin
      if (k <= int'(width_m1)) begin
        window_sum = window_sum + {3'd0, tap_q[k]};
      end
    end
  end

  // REGISTERS
  logic filter_clk;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      level_valid <= 1'b0;
    end else begin
      level_valid <= value_valid;
    end
  end

  clock_gate u_gate (
    .clk       (clk),
    .enable    (value_valid),
    .scan_en   (scan_en),
    .gated_clk (filter_clk)
  );

  // The taps are cleared behind bin 511, so bins before bin 0 count as zero.
  always_ff @(posedge filter_clk or negedge rst_n) begin
    if (!rst_n) begin
      bin_q <= 9'd0;
      for (int k = 1; k < 8; k++) begin
        tap_q[k] <= 16'd0;
      end
      level_top <= 1'b0;
      level <= 14'd0;
      level_bin <= 9'd0;
    end else begin
      bin_q <= bin_q + 9'd1;
      tap_q[1] <= last_bin ? 16'd0 : value;
      for (int k = 2; k < 8; k++) begin
        tap_q[k] <= last_bin ? 16'd0 : tap_q[k-1];
      end
      level_top <= value_top;
      level <= window_sum[18:5];
      level_bin <= bin_q;
    end
  end

endmodule
