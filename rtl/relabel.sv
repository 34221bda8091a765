// Eight-row window of per-pixel peaks, neighbor relabel and raster-order points.
module relabel
  import srr_pkg::*;
(
  input  logic                clk,
  input  logic                rst_n,
  input  logic                scan_en,

  // RESULTS IN ZONE ORDER
  input  logic                result_valid,
  input  logic                result_first,
  input  logic                result_last,
  input  logic [6:0]          result_row,
  input  logic [6:0]          result_column,
  input  logic [FLAGS_W-1:0]  result_flags,
  input  logic [PEAK_W-1:0]   result_peak1,
  input  logic [PEAK_W-1:0]   result_peak2,
  output logic                result_ready,

  // SETTINGS
  input  logic [8:0]          tolerance,
  input  logic [7:0]          fraction,

  // POINTS
  output logic                point_valid,
  output logic [POINT_W-1:0]  point_data,
  input  logic                point_ready,

  // EVENTS
  output logic                frame_done,      // last point of a frame taken
  output logic                frame_dropped    // a started frame was abandoned
);

  localparam int LAST_ROW = ROWS - 1;
  localparam int LAST_COLUMN = COLUMNS - 1;
  localparam int LAST_TILE_ROW = TILE_ROWS - 1;
  localparam int LAST_TILE_COLUMN = TILE_COLUMNS - 1;

  typedef enum logic [2:0] {
    WAIT_ROW,
    CENTER,
    FETCH,
    LOAD,
    SCAN,
    DRAIN,
    PUSH
  } state_t;

  // WINDOW OCCUPANCY
  // A pair holds the two rows of one tile row in window rows 2k and 2k+1.
  logic [3:0]             pair_valid;      // rows written and still needed
  logic [3:0]             pair_final;      // rows may be emitted
  logic [3:0]             pair_set;
  logic [3:0]             final_set;
  logic [3:0]             pair_release;

  // WRITE SIDE
  logic                   frame_open;
  logic [5:0]             expect_tile_row;
  logic [3:0]             expect_tile_column;
  logic                   zone_zero;
  logic                   zone_expected;
  logic                   abort;
  logic                   begin_frame;
  logic                   keep;
  logic                   slot_busy;
  logic                   write_now;
  logic                   zone_close;
  logic                   tile_row_close;
  logic [9:0]             write_address;

  // READ SIDE
  state_t                 state;
  logic [6:0]             point_row;
  logic [6:0]             point_column;
  logic [2:0]             offset_row;      // -2 to 2
  logic [2:0]             offset_column;   // -2 to 2
  logic [7:0]             probe_row;
  logic [7:0]             probe_column;
  logic                   probe_inside;
  logic                   probe_last;
  logic [9:0]             probe_address;
  logic                   center_read;
  logic                   probe_read;
  logic                   probe_issued;
  logic                   probe_loaded;
  logic                   point_take;
  logic                   row_end;
  logic                   pair_end;
  logic                   frame_end;

  // MACROS
  logic                   memory_read;
  logic [9:0]             memory_address;
  // verilator lint_off UNUSEDSIGNAL
  logic [31:0]            window_a_data;   // {6'b0, flags, peak1}
  logic [31:0]            window_b_data;   // {9'b0, peak2}
  // verilator lint_on UNUSEDSIGNAL

  // POINT REGISTERS
  logic                   load_clk;
  logic                   settings_clk;
  logic                   settings_load;
  logic [FLAGS_W-1:0]     center_flags;
  logic [PEAK_W-1:0]      center_peak1;
  logic [PEAK_W-1:0]      center_peak2;
  logic [8:0]             tolerance_q;
  logic [7:0]             fraction_q;
  logic                   eligible;

  // NEIGHBOR COMPARE
  logic [FLAGS_W-1:0]     neighbor_flags;
  logic [8:0]             neighbor_range;
  logic [INTENSITY_W-1:0] neighbor_intensity;
  logic [9:0]             range_difference;
  logic [8:0]             range_distance;
  logic                   candidate;
  logic [21:0]            product;
  logic                   candidate_q;
  logic [21:0]            product_q;
  logic                   hit;

  // WRITE DECISION
  // A zone is checked at its first result. A frame opens only at zone 0, and a
  // zone out of sequence closes the open frame before the result is looked at again.
  assign zone_zero = (result_row[6:1] == 6'd0) && (result_column[4:1] == 4'd0);
  assign zone_expected = (result_row[6:1] == expect_tile_row) && (result_column[4:1] == expect_tile_column);
  assign abort = result_valid && result_first && frame_open && !zone_expected;
  assign begin_frame = result_valid && result_first && !frame_open && zone_zero;
  assign keep = frame_open || begin_frame;
  assign slot_busy = pair_valid[result_row[2:1]];
  assign write_now = result_valid && !abort && keep && !slot_busy;
  assign result_ready = !abort && !(keep && slot_busy);
  assign zone_close = write_now && result_last;
  assign tile_row_close = zone_close && (expect_tile_column == 4'(LAST_TILE_COLUMN));
  assign write_address = 10'(result_row[2:0]) * 10'd120 + 10'(result_column);
  assign frame_dropped = abort;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      frame_open <= 1'b0;
      expect_tile_row <= '0;
      expect_tile_column <= '0;
    end else if (abort) begin
      frame_open <= 1'b0;
    end else if (write_now && begin_frame) begin
      frame_open <= 1'b1;
      expect_tile_row <= '0;
      expect_tile_column <= '0;
    end else if (zone_close) begin
      if (tile_row_close) begin
        expect_tile_column <= '0;
        expect_tile_row <= expect_tile_row + 6'd1;
        if (expect_tile_row == 6'(LAST_TILE_ROW)) begin
          frame_open <= 1'b0;
        end
      end else begin
        expect_tile_column <= expect_tile_column + 4'd1;
      end
    end
  end

  // PAIR STATE
  // Tile row t completes pair t and makes pair t-1 final, because rows up to
  // 2t+1 are then present. The last tile row makes its own pair final too.
  always_comb begin
    pair_set = '0;
    final_set = '0;
    if (tile_row_close) begin
      pair_set[expect_tile_row[1:0]] = 1'b1;
      if (expect_tile_row != 6'd0) begin
        final_set[expect_tile_row[1:0] - 2'd1] = 1'b1;
      end
      if (expect_tile_row == 6'(LAST_TILE_ROW)) begin
        final_set[expect_tile_row[1:0]] = 1'b1;
      end
    end
  end

  // A pair is released once the pair after it has been emitted, the last two
  // pairs of a frame together.
  always_comb begin
    pair_release = '0;
    if (point_take && pair_end) begin
      if (point_row[6:1] != 6'd0) begin
        pair_release[point_row[2:1] - 2'd1] = 1'b1;
      end
      if (frame_end) begin
        pair_release[point_row[2:1]] = 1'b1;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pair_valid <= '0;
      pair_final <= '0;
    end else if (abort) begin
      pair_valid <= '0;
      pair_final <= '0;
    end else begin
      pair_valid <= (pair_valid & ~pair_release) | pair_set;
      pair_final <= (pair_final & ~pair_release) | final_set;
    end
  end

  // NEIGHBOR POSITION
  // Offsets stay at zero outside the scan, so the same address serves the center read.
  assign probe_row = 8'(point_row) + {{5{offset_row[2]}}, offset_row};
  assign probe_column = 8'(point_column) + {{5{offset_column[2]}}, offset_column};
  assign probe_inside = (probe_row < 8'(ROWS)) && (probe_column < 8'(COLUMNS)) && !((offset_row == 3'd0) && (offset_column == 3'd0));
  assign probe_last = (offset_row == 3'd2) && (offset_column == 3'd2);
  assign probe_address = 10'(probe_row[2:0]) * 10'd120 + 10'(probe_column[6:0]);

  // MACRO PORT
  // Writes take the port first, and a center or neighbor read waits for a free cycle.
  assign center_read = (state == CENTER) && !write_now;
  assign probe_read = (state == SCAN) && probe_inside && !write_now;
  assign memory_read = center_read || probe_read;
  assign memory_address = write_now ? write_address : probe_address;

  sram_1p_1024x32 u_window_a (
    .clk        (clk),
    .rst_n      (rst_n),
    .write      (write_now),
    .read       (memory_read),
    .address    (memory_address),
    .write_data ({6'd0, result_flags, result_peak1}),
    .write_mask ('1),
    .read_data  (window_a_data)
  );

  sram_1p_1024x32 u_window_b (
    .clk        (clk),
    .rst_n      (rst_n),
    .write      (write_now),
    .read       (center_read),
    .address    (memory_address),
    .write_data ({9'd0, result_peak2}),
    .write_mask ('1),
    .read_data  (window_b_data)
  );

  // SCAN SEQUENCE
  assign point_take = (state == PUSH) && point_ready;
  assign row_end = point_column == 7'(LAST_COLUMN);
  assign pair_end = row_end && point_row[0];
  assign frame_end = pair_end && (point_row == 7'(LAST_ROW));
  assign frame_done = point_take && frame_end;
  assign eligible = !window_a_data[23 + FLAG_SATURATED] && !window_a_data[23 + FLAG_NO_DATA] && window_a_data[23 + FLAG_PEAK2];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= WAIT_ROW;
      point_row <= '0;
      point_column <= '0;
      offset_row <= '0;
      offset_column <= '0;
    end else if (abort) begin
      state <= WAIT_ROW;
      point_row <= '0;
      point_column <= '0;
      offset_row <= '0;
      offset_column <= '0;
    end else begin
      case (state)
        WAIT_ROW: begin
          if (pair_final[point_row[2:1]]) begin
            state <= CENTER;
          end
        end
        CENTER: begin
          if (!write_now) begin
            state <= FETCH;
          end
        end
        FETCH: begin
          state <= LOAD;
        end
        LOAD: begin
          if (eligible) begin
            state <= SCAN;
            offset_row <= 3'b110;
            offset_column <= 3'b110;
          end else begin
            state <= PUSH;
          end
        end
        SCAN: begin
          if (!write_now) begin
            if (probe_last) begin
              state <= DRAIN;
              offset_row <= '0;
              offset_column <= '0;
            end else if (offset_column == 3'd2) begin
              offset_column <= 3'b110;
              offset_row <= offset_row + 3'd1;
            end else begin
              offset_column <= offset_column + 3'd1;
            end
          end
        end
        DRAIN: begin
          if (!probe_issued && !probe_loaded) begin
            state <= PUSH;
          end
        end
        PUSH: begin
          if (point_ready) begin
            state <= WAIT_ROW;
            if (row_end) begin
              point_column <= '0;
              point_row <= frame_end ? 7'd0 : point_row + 7'd1;
            end else begin
              point_column <= point_column + 7'd1;
            end
          end
        end
        default: begin
          state <= WAIT_ROW;
        end
      endcase
    end
  end

  // CENTER PIXEL
  clock_gate u_load_gate (
    .clk       (clk),
    .enable    (state == LOAD),
    .scan_en   (scan_en),
    .gated_clk (load_clk)
  );

  always_ff @(posedge load_clk or negedge rst_n) begin
    if (!rst_n) begin
      center_flags <= '0;
      center_peak1 <= '0;
      center_peak2 <= '0;
    end else begin
      center_flags <= window_a_data[23 +: FLAGS_W];
      center_peak1 <= window_a_data[0 +: PEAK_W];
      center_peak2 <= window_b_data[0 +: PEAK_W];
    end
  end

  // FRAME SETTINGS
  assign settings_load = (state == LOAD) && (point_row == 7'd0) && (point_column == 7'd0);

  clock_gate u_settings_gate (
    .clk       (clk),
    .enable    (settings_load),
    .scan_en   (scan_en),
    .gated_clk (settings_clk)
  );

  always_ff @(posedge settings_clk or negedge rst_n) begin
    if (!rst_n) begin
      tolerance_q <= TOLERANCE_DEFAULT;
      fraction_q <= FRACTION_DEFAULT;
    end else begin
      tolerance_q <= tolerance;
      fraction_q <= fraction;
    end
  end

  // NEIGHBOR COMPARE, FIRST STAGE
  assign neighbor_flags = window_a_data[23 +: FLAGS_W];
  assign neighbor_range = window_a_data[PEAK_W-1 -: BIN_W];
  assign neighbor_intensity = window_a_data[0 +: INTENSITY_W];
  assign range_difference = {1'b0, center_peak1[PEAK_W-1 -: BIN_W]} - {1'b0, neighbor_range};
  assign range_distance = range_difference[9] ? 9'(-range_difference) : range_difference[8:0];
  assign candidate = probe_loaded && neighbor_flags[FLAG_SATURATED] && !neighbor_flags[FLAG_NO_DATA] && (range_distance <= tolerance_q);
  assign product = 22'(fraction_q) * 22'(neighbor_intensity);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      probe_issued <= 1'b0;
      probe_loaded <= 1'b0;
      candidate_q <= 1'b0;
      product_q <= '0;
    end else begin
      probe_issued <= probe_read && !abort;
      probe_loaded <= probe_issued && !abort;
      candidate_q <= candidate && !abort;
      product_q <= product;
    end
  end

  // NEIGHBOR COMPARE, SECOND STAGE
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      hit <= 1'b0;
    end else if (state == LOAD) begin
      hit <= 1'b0;
    end else if (candidate_q && (product_q > {center_peak1[INTENSITY_W-1:0], 8'd0})) begin
      hit <= 1'b1;
    end
  end

  // POINT
  // A relabeled point swaps its peaks, the rest of the word is as stored.
  assign point_valid = state == PUSH;
  assign point_data = {point_row,
                       point_column,
                       center_flags[FLAG_SATURATED],
                       center_flags[FLAG_NO_DATA],
                       hit,
                       center_flags[FLAG_PEAK2],
                       hit ? center_peak2 : center_peak1,
                       hit ? center_peak1 : center_peak2};

endmodule
