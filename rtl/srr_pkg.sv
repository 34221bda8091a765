// Shared sizes, field layouts and register defaults of the reconstructor.
package srr_pkg;

  // SIZING
  localparam int LANES = 2;                 // correction lanes per partition, 1 or 2

  // ARRAY AND ZONES
  localparam int ROWS = 96;
  localparam int COLUMNS = 120;
  localparam int PARTITIONS = 4;
  localparam int PART_COLUMNS = 30;
  localparam int TILE_COLUMNS = 15;         // zones per tile row in one partition
  localparam int TILE_ROWS = 48;
  localparam int ZONES = 720;               // zones per frame
  localparam int SLOTS = 4;                 // pixels per zone

  // HISTOGRAM
  localparam int CODE_W = 7;
  localparam int SUBPHASE_W = 2;
  localparam int BIN_W = 9;                 // {code, subphase}
  localparam int BINS = 512;
  localparam int COUNT_W = 16;
  localparam int WORD_W = 32;               // two pixels per macro word

  // PORT FIELDS
  localparam int PIXEL_W = 12;              // row [11:5], column [4:0]
  localparam int ZONE_W = 10;
  localparam int INTENSITY_W = 14;
  localparam int PEAK_W = BIN_W + INTENSITY_W;   // {range, intensity}
  localparam int FLAG_SATURATED = 0;
  localparam int FLAG_NO_DATA = 1;
  localparam int FLAG_PEAK2 = 2;
  localparam int FLAGS_W = 3;
  localparam int RES_CREDITS = 4;           // result credits per partition after reset

  // CORRECTION ARITHMETIC
  localparam int CORR_W = 16;               // corrected value, units of ln(2)/4096
  localparam int FILTER_W = 19;             // box sum of up to 8 corrected values
  localparam int MAX_WIDTH = 8;
  localparam logic [CORR_W-1:0] TOP_CODE = 16'hFFFF;

  // POINT STREAM
  localparam int POINT_W = 64;

  // REGISTER DEFAULTS
  localparam logic [31:0] ID_VALUE = 32'h5352_5201;
  localparam logic [2:0] FILTER_DEFAULT = 3'd3;
  localparam logic [13:0] SAT_LEVEL_DEFAULT = 14'd16383;
  localparam logic [15:0] MIN_OPEN_DEFAULT = 16'd8;
  localparam logic [8:0] TOLERANCE_DEFAULT = 9'd4;
  localparam logic [7:0] FRACTION_DEFAULT = 8'd32;

endpackage
