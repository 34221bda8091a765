// Timestamp and timing-controller capture, zone check and bin decode.
module ts_ingress (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  // PINS
  input  logic [11:0] ts_pixel,
  input  logic [6:0]  ts_code,
  input  logic        ts_valid,
  input  logic        ts_ready_in,
  input  logic        tc_zone_start,
  input  logic [9:0]  tc_zone,
  input  logic [1:0]  tc_subphase,
  input  logic        tc_shot,

  // TIMING CONTROLLER, DECODE CYCLE
  output logic        zone_start,
  output logic [9:0]  zone_next,
  output logic [1:0]  subphase,
  output logic        shot,

  // BANK STATE, DECODE CYCLE
  input  logic        zone_open,        // a zone is current, accumulated or skipped
  input  logic        accumulate,       // the current zone has a bank
  input  logic        accumulate_bank,
  input  logic [9:0]  current_zone,     // zone before this cycle's zone start

  // UPDATES TO THE FOUR MACROS
  output logic [3:0]  update_valid,
  output logic [8:0]  update_addr,
  output logic        update_half,

  output logic [15:0] dropped
);

  localparam logic [15:0] DROPPED_MAX = 16'hFFFF;

  // PIN FLOPS
  logic [11:0] pin_pixel;
  logic [6:0]  pin_code;
  logic        pin_valid;
  logic        pin_ready;

  // SECOND REGISTER
  logic        stamp_valid;
  logic [9:0]  stamp_zone;
  logic        stamp_in_part;
  logic [1:0]  stamp_slot;
  logic [6:0]  stamp_code;

  logic [5:0]  tile_row;
  logic [3:0]  tile_col;
  logic [9:0]  pixel_zone;
  logic [9:0]  zone_now;
  logic        zone_hit;
  logic        drop_now;
  logic        drop_pulse;
  logic        dropped_enable;
  logic        dropped_clk;
  logic [1:0]  macro_index;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pin_pixel <= '0;
      pin_code <= '0;
      pin_valid <= 1'b0;
      pin_ready <= 1'b0;
      zone_start <= 1'b0;
      zone_next <= '0;
      subphase <= '0;
      shot <= 1'b0;
    end else begin
      pin_pixel <= ts_pixel;
      pin_code <= ts_code;
      pin_valid <= ts_valid;
      pin_ready <= ts_ready_in;
      zone_start <= tc_zone_start;
      zone_next <= tc_zone;
      subphase <= tc_subphase;
      shot <= tc_shot;
    end
  end

  // ZONE OF THE PIXEL
  // Comparing zone indices avoids dividing tc_zone by 15 in the decode cycle.
  assign tile_row = pin_pixel[11:6];
  assign tile_col = pin_pixel[4:1];
  assign pixel_zone = ({tile_row, 4'd0} - {4'd0, tile_row}) + {6'd0, tile_col};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stamp_valid <= 1'b0;
      stamp_zone <= '0;
      stamp_in_part <= 1'b0;
      stamp_slot <= '0;
      stamp_code <= '0;
    end else begin
      stamp_valid <= pin_valid & pin_ready;
      stamp_zone <= pixel_zone;
      stamp_in_part <= (tile_col != 4'd15);
      stamp_slot <= {pin_pixel[5], pin_pixel[0]};
      stamp_code <= pin_code;
    end
  end

  // ZONE CHECK AND DECODE
  assign zone_now = zone_start ? zone_next : current_zone;
  assign zone_hit = stamp_in_part & (stamp_zone == zone_now);
  assign macro_index = {stamp_slot[1], accumulate_bank};

  always_comb begin
    for (int m = 0; m < 4; m++) begin
      update_valid[m] = stamp_valid & accumulate & zone_hit & (macro_index == 2'(m));
    end
  end

  assign update_addr = {stamp_code, subphase};
  assign update_half = stamp_slot[0];
  assign drop_now = stamp_valid & zone_open & ~zone_hit;

  // DROP COUNT
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      drop_pulse <= 1'b0;
    end else begin
      drop_pulse <= drop_now;
    end
  end

  assign dropped_enable = drop_pulse & (dropped != DROPPED_MAX);

  clock_gate u_dropped_gate (
    .clk       (clk),
    .enable    (dropped_enable),
    .scan_en   (scan_en),
    .gated_clk (dropped_clk)
  );

  always_ff @(posedge dropped_clk or negedge rst_n) begin
    if (!rst_n) begin
      dropped <= '0;
    end else begin
      dropped <= dropped + 16'd1;
    end
  end

endmodule
