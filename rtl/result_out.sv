// Result tags, credits and the result register toward the top.
module result_out
  import srr_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    scan_en,

  // LANE RESULTS
  input  logic [LANES-1:0]        lane_valid,
  input  logic [LANES*PEAK_W-1:0] lane_peak1,
  input  logic [LANES*PEAK_W-1:0] lane_peak2,
  input  logic [LANES-1:0]        lane_saturated,
  input  logic [LANES-1:0]        lane_peak2_valid,

  // JOBS FROM THE DRAIN SEQUENCER
  input  logic                    job_start,
  input  logic [ZONE_W-1:0]       job_zone,
  input  logic [ZONE_W-1:0]       job_skipped,
  input  logic                    pass_reserve,
  output logic                    pass_credit,
  output logic                    lanes_done,
  output logic                    job_done,

  // TOP
  input  logic                    res_credit,
  output logic                    res_valid,
  output logic [PIXEL_W-1:0]      res_pixel,
  output logic [ZONE_W-1:0]       res_zone,
  output logic [FLAGS_W-1:0]      res_flags,
  output logic [PEAK_W-1:0]       res_peak1,
  output logic [PEAK_W-1:0]       res_peak2
);

  localparam int PASS_PIXELS = (LANES == 2) ? 2 : 1;
  localparam logic [ZONE_W-1:0] LAST_ZONE = ZONE_W'(ZONES - 1);

  typedef enum logic [1:0] {
    OUT_IDLE,
    OUT_LANES,     // results of the drained bank
    OUT_NO_DATA    // results of the zones skipped after it
  } out_state_t;

  out_state_t          out_state;
  logic [2:0]          credits;
  logic [2:0]          credits_taken;
  logic [1:0]          slot;
  logic [ZONE_W-1:0]   tag_zone;
  logic [ZONE_W-1:0]   tag_zone_following;
  logic [ZONE_W-1:0]   remaining;

  logic                lane_result;
  logic [PEAK_W-1:0]   pick_peak1;
  logic [PEAK_W-1:0]   pick_peak2;
  logic                pick_saturated;
  logic                pick_peak2_valid;
  logic                no_data_send;
  logic                send;
  logic [5:0]          tile_row;
  logic [14:0]         unused_fraction;
  logic [3:0]          tile_col;
  logic                result_clk;

  // LANE PICK
  // Lane results never coincide, because the second lane runs one cycle behind.
  always_comb begin
    lane_result = 1'b0;
    pick_peak1 = '0;
    pick_peak2 = '0;
    pick_saturated = 1'b0;
    pick_peak2_valid = 1'b0;
    for (int l = LANES - 1; l >= 0; l--) begin
      if (lane_valid[l]) begin
        lane_result = 1'b1;
        pick_peak1 = lane_peak1[l*PEAK_W +: PEAK_W];
        pick_peak2 = lane_peak2[l*PEAK_W +: PEAK_W];
        pick_saturated = lane_saturated[l];
        pick_peak2_valid = lane_peak2_valid[l];
      end
    end
  end

  // SEQUENCE
  assign no_data_send = (out_state == OUT_NO_DATA) & (credits != 3'd0);
  assign send = lane_result | no_data_send;
  assign lanes_done = lane_result & (slot == 2'd3);
  assign job_done = (lanes_done & (remaining == '0)) | (no_data_send & (slot == 2'd3) & (remaining == ZONE_W'(1)));
  assign tag_zone_following = (tag_zone == LAST_ZONE) ? '0 : tag_zone + 1'b1;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_state <= OUT_IDLE;
      slot <= '0;
      tag_zone <= '0;
      remaining <= '0;
    end else begin
      if (job_start) begin
        out_state <= OUT_LANES;
        slot <= '0;
        tag_zone <= job_zone;
        remaining <= job_skipped;
      end else if (send) begin
        slot <= slot + 2'd1;
        if (slot == 2'd3) begin
          tag_zone <= tag_zone_following;
          if (job_done) begin
            out_state <= OUT_IDLE;
          end else if (out_state == OUT_LANES) begin
            out_state <= OUT_NO_DATA;
          end else begin
            remaining <= remaining - 1'b1;
          end
        end
      end
    end
  end

  // CREDITS
  assign pass_credit = (credits >= 3'(PASS_PIXELS));
  assign credits_taken = pass_reserve ? 3'(PASS_PIXELS) : {2'd0, no_data_send};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      credits <= 3'(RES_CREDITS);
    end else begin
      credits <= credits + {2'd0, res_credit} - credits_taken;
    end
  end

  // PIXEL OF THE TAG ZONE
  // The tile row is zone / 15, taken as (zone * 2185) >> 15, which is exact for
  // zones up to 959. The tile column zone - 15 * row is below 16, so it equals
  // zone + row modulo 16.
  assign {tile_row, unused_fraction} = {11'd0, tag_zone} + {tag_zone, 11'd0} + {4'd0, tag_zone, 7'd0} + {8'd0, tag_zone, 3'd0};
  assign tile_col = tag_zone[3:0] + tile_row[3:0];

  // RESULT REGISTER
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      res_valid <= 1'b0;
    end else begin
      res_valid <= send;
    end
  end

  clock_gate u_result_gate (
    .clk       (clk),
    .enable    (send),
    .scan_en   (scan_en),
    .gated_clk (result_clk)
  );

  always_ff @(posedge result_clk or negedge rst_n) begin
    if (!rst_n) begin
      res_pixel <= '0;
      res_zone <= '0;
      res_flags <= '0;
      res_peak1 <= '0;
      res_peak2 <= '0;
    end else begin
      res_pixel <= {tile_row, slot[1], tile_col, slot[0]};
      res_zone <= tag_zone;
      if (lane_result) begin
        res_flags <= {pick_peak2_valid, 1'b0, pick_saturated};
        res_peak1 <= pick_peak1;
        res_peak2 <= pick_peak2;
      end else begin
        res_flags <= 3'b010;
        res_peak1 <= '0;
        res_peak2 <= '0;
      end
    end
  end

endmodule
