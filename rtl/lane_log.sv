// Logarithm of the lane: corrected value -log2(q / 2^16) in units of 1/4096.
module lane_log (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic [1:0]  tag_in,
  input  logic [15:0] ratio_in,         // q, at least 1 with a division tag
  output logic        value_valid,
  output logic        value_top,
  output logic [15:0] value
);

  localparam logic [1:0] TAG_NONE = 2'b00;
  localparam logic [1:0] TAG_TOP = 2'b10;
  localparam logic [1:0] TAG_DIVIDE = 2'b11;

  // LEADING ONE AND TABLE
  logic [3:0]  exponent;
  logic [14:0] mantissa;
  logic [5:0]  index;
  logic [8:0]  fraction;
  logic [19:0] entry;

  always_comb begin
    exponent = 4'd0;
    for (int b = 1; b < 16; b++) begin
      if (ratio_in[b]) begin
        exponent = 4'(b);
      end
    end
  end

  assign mantissa = ratio_in[14:0] << (4'd15 - exponent);
  assign index = mantissa[14:9];
  assign fraction = mantissa[8:0];

  // Entry k holds {4096 - T[k], T[k+1] - T[k]} with T[k] = round(4096 * log2(1 + k/64)).
  // Storing the complement lets the second stage form 65536 - L with one subtraction.
  always_comb begin
    case (index)
      6'd0: entry = {13'd4096, 7'd92};
      6'd1: entry = {13'd4004, 7'd90};
      6'd2: entry = {13'd3914, 7'd89};
      6'd3: entry = {13'd3825, 7'd87};
      6'd4: entry = {13'd3738, 7'd87};
      6'd5: entry = {13'd3651, 7'd85};
      6'd6: entry = {13'd3566, 7'd83};
      6'd7: entry = {13'd3483, 7'd83};
      6'd8: entry = {13'd3400, 7'd82};
      6'd9: entry = {13'd3318, 7'd80};
      6'd10: entry = {13'd3238, 7'd79};
      6'd11: entry = {13'd3159, 7'd79};
      6'd12: entry = {13'd3080, 7'd77};
      6'd13: entry = {13'd3003, 7'd76};
      6'd14: entry = {13'd2927, 7'd75};
      6'd15: entry = {13'd2852, 7'd75};
      6'd16: entry = {13'd2777, 7'd73};
      6'd17: entry = {13'd2704, 7'd73};
      6'd18: entry = {13'd2631, 7'd71};
      6'd19: entry = {13'd2560, 7'd71};
      6'd20: entry = {13'd2489, 7'd70};
      6'd21: entry = {13'd2419, 7'd69};
      6'd22: entry = {13'd2350, 7'd68};
      6'd23: entry = {13'd2282, 7'd68};
      6'd24: entry = {13'd2214, 7'd67};
      6'd25: entry = {13'd2147, 7'd66};
      6'd26: entry = {13'd2081, 7'd65};
      6'd27: entry = {13'd2016, 7'd65};
      6'd28: entry = {13'd1951, 7'd63};
      6'd29: entry = {13'd1888, 7'd64};
      6'd30: entry = {13'd1824, 7'd62};
      6'd31: entry = {13'd1762, 7'd62};
      6'd32: entry = {13'd1700, 7'd61};
      6'd33: entry = {13'd1639, 7'd61};
      6'd34: entry = {13'd1578, 7'd60};
      6'd35: entry = {13'd1518, 7'd59};
      6'd36: entry = {13'd1459, 7'd59};
      6'd37: entry = {13'd1400, 7'd58};
      6'd38: entry = {13'd1342, 7'd58};
      6'd39: entry = {13'd1284, 7'd57};
      6'd40: entry = {13'd1227, 7'd57};
      6'd41: entry = {13'd1170, 7'd56};
      6'd42: entry = {13'd1114, 7'd55};
      6'd43: entry = {13'd1059, 7'd55};
      6'd44: entry = {13'd1004, 7'd54};
      6'd45: entry = {13'd950, 7'd54};
      6'd46: entry = {13'd896, 7'd54};
      6'd47: entry = {13'd842, 7'd53};
      6'd48: entry = {13'd789, 7'd52};
      6'd49: entry = {13'd737, 7'd53};
      6'd50: entry = {13'd684, 7'd51};
      6'd51: entry = {13'd633, 7'd51};
      6'd52: entry = {13'd582, 7'd51};
      6'd53: entry = {13'd531, 7'd50};
      6'd54: entry = {13'd481, 7'd50};
      6'd55: entry = {13'd431, 7'd50};
      6'd56: entry = {13'd381, 7'd49};
      6'd57: entry = {13'd332, 7'd48};
      6'd58: entry = {13'd284, 7'd49};
      6'd59: entry = {13'd235, 7'd47};
      6'd60: entry = {13'd188, 7'd48};
      6'd61: entry = {13'd140, 7'd47};
      6'd62: entry = {13'd93, 7'd47};
      6'd63: entry = {13'd46, 7'd46};
      default: entry = 20'd0;
    endcase
  end

  logic [1:0]  table_tag_q;
  logic [3:0]  exponent_q;
  logic [12:0] base_q;
  logic [6:0]  slope_q;
  logic [8:0]  fraction_q;
  logic        table_clk;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      table_tag_q <= TAG_NONE;
    end else begin
      table_tag_q <= tag_in;
    end
  end

  clock_gate u_table_gate (
    .clk       (clk),
    .enable    (tag_in == TAG_DIVIDE),
    .scan_en   (scan_en),
    .gated_clk (table_clk)
  );

  always_ff @(posedge table_clk or negedge rst_n) begin
    if (!rst_n) begin
      exponent_q <= 4'd0;
      base_q <= 13'd0;
      slope_q <= 7'd0;
      fraction_q <= 9'd0;
    end else begin
      exponent_q <= exponent;
      base_q <= entry[19:7];
      slope_q <= entry[6:0];
      fraction_q <= fraction;
    end
  end

  // LINEAR STEP AND RESULT
  logic [6:0]  step;
  logic [12:0] low;
  logic [4:0]  high;
  logic        capped;
  logic [15:0] corrected;
  logic [15:0] value_next;

  // 65536 - L = (15 - e) * 4096 + (4096 - T[k]) - step, and the low part lies in 1..4096.
  // Only q = 1 gives L below 4096 (L = 0), so the clamp to 65534 needs the carry alone.
  always_comb begin
    step = 7'(({9'd0, slope_q} * {7'd0, fraction_q}) >> 9);
    low = base_q - {6'd0, step};
    high = {1'b0, ~exponent_q} + {4'd0, low[12]};
    capped = high[4];
    corrected = capped ? 16'hFFFE : {high[3:0], low[11:0]};
    case (table_tag_q)
      TAG_DIVIDE: value_next = corrected;
      TAG_TOP: value_next = 16'hFFFF;
      default: value_next = 16'd0;
    endcase
  end

  logic value_clk;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      value_valid <= 1'b0;
    end else begin
      value_valid <= (table_tag_q != TAG_NONE);
    end
  end

  clock_gate u_value_gate (
    .clk       (clk),
    .enable    (table_tag_q != TAG_NONE),
    .scan_en   (scan_en),
    .gated_clk (value_clk)
  );

  always_ff @(posedge value_clk or negedge rst_n) begin
    if (!rst_n) begin
      value_top <= 1'b0;
      value <= 16'd0;
    end else begin
      value_top <= (table_tag_q == TAG_TOP);
      value <= value_next;
    end
  end

endmodule
