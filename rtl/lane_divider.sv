// Restoring divider of the lane, two quotient bits per stage, one ratio per cycle.
module lane_divider (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic [1:0]  tag_in,
  input  logic [15:0] remainder_in,      // below the divisor
  input  logic [15:0] divisor_in,
  output logic [1:0]  tag_out,
  output logic [15:0] quotient_out      // floor(remainder * 2^16 / divisor)
);

  localparam int STAGES = 8;
  localparam logic [1:0] TAG_NONE = 2'b00;
  localparam logic [1:0] TAG_DIVIDE = 2'b11;

  // Only the tag moves on every cycle. Operands and quotient bits are clocked
  // when the stage ahead holds a division, so the other bins leave them idle.
  for (genvar d = 0; d < STAGES; d++) begin : g_stage
    logic [1:0]      tag_prev;
    logic [15:0]     remainder_prev;
    logic [15:0]     divisor_prev;
    logic [1:0]      tag_q;
    logic [2*d+1:0]  quotient_q;
    logic [16:0]     shifted_high;
    logic [16:0]     trial_high;
    logic            bit_high;
    logic [15:0]     remainder_mid;
    logic [16:0]     shifted_low;
    logic            bit_low;
    logic            stage_clk;

    if (d == 0) begin : g_first
      assign tag_prev = tag_in;
      assign remainder_prev = remainder_in;
      assign divisor_prev = divisor_in;
    end else begin : g_next
      assign tag_prev = g_stage[d-1].tag_q;
      assign remainder_prev = g_stage[d-1].g_operands.remainder_q;
      assign divisor_prev = g_stage[d-1].g_operands.divisor_q;
    end

    // TWO QUOTIENT BITS
    // The doubled remainder lies below twice the divisor, so bit 16 of the
    // 17-bit trial difference is its sign.
    always_comb begin
      shifted_high = {remainder_prev, 1'b0};
      trial_high = shifted_high - {1'b0, divisor_prev};
      bit_high = !trial_high[16];
      remainder_mid = bit_high ? trial_high[15:0] : shifted_high[15:0];
      shifted_low = {remainder_mid, 1'b0};
    end

    // STAGE REGISTERS
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        tag_q <= TAG_NONE;
      end else begin
        tag_q <= tag_prev;
      end
    end

    clock_gate u_gate (
      .clk       (clk),
      .enable    (tag_prev == TAG_DIVIDE),
      .scan_en   (scan_en),
      .gated_clk (stage_clk)
    );

    if (d == 0) begin : g_quotient_first
      always_ff @(posedge stage_clk or negedge rst_n) begin
        if (!rst_n) begin
          quotient_q <= 2'd0;
        end else begin
          quotient_q <= {bit_high, bit_low};
        end
      end
    end else begin : g_quotient_next
      always_ff @(posedge stage_clk or negedge rst_n) begin
        if (!rst_n) begin
          quotient_q <= '0;
        end else begin
          quotient_q <= {g_stage[d-1].quotient_q, bit_high, bit_low};
        end
      end
    end

    // The last stage keeps no remainder or divisor.
    if (d < STAGES - 1) begin : g_operands
      logic [16:0] trial_low;
      logic [15:0] remainder_next;
      logic [15:0] remainder_q;
      logic [15:0] divisor_q;

      assign trial_low = shifted_low - {1'b0, divisor_prev};
      assign bit_low = !trial_low[16];
      assign remainder_next = bit_low ? trial_low[15:0] : shifted_low[15:0];

      always_ff @(posedge stage_clk or negedge rst_n) begin
        if (!rst_n) begin
          remainder_q <= 16'd0;
          divisor_q <= 16'd0;
        end else begin
          remainder_q <= remainder_next;
          divisor_q <= divisor_prev;
        end
      end
    end else begin : g_last
      assign bit_low = (shifted_low >= {1'b0, divisor_prev});
    end
  end

  assign tag_out = g_stage[STAGES-1].tag_q;
  assign quotient_out = g_stage[STAGES-1].quotient_q;

endmodule
