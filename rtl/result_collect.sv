// Result buffers of the four partitions, read out in zone order under credit.
module result_collect
  import srr_pkg::*;
(
  input  logic                                 clk,
  input  logic                                 rst_n,
  input  logic                                 scan_en,

  // PARTITION RESULTS
  input  logic [PARTITIONS-1:0]                res_valid,
  input  logic [PARTITIONS-1:0][PIXEL_W-1:0]   res_pixel,
  input  logic [PARTITIONS-1:0][FLAGS_W-1:0]   res_flags,
  input  logic [PARTITIONS-1:0][PEAK_W-1:0]    res_peak1,
  input  logic [PARTITIONS-1:0][PEAK_W-1:0]    res_peak2,
  output logic [PARTITIONS-1:0]                res_credit,

  // ZONE-ORDER STREAM
  output logic                                 result_valid,
  output logic                                 result_first,    // slot 0 of partition 0
  output logic                                 result_last,     // slot 3 of partition 3
  output logic [6:0]                           result_row,
  output logic [6:0]                           result_column,   // array column 0 to 119
  output logic [FLAGS_W-1:0]                   result_flags,
  output logic [PEAK_W-1:0]                    result_peak1,
  output logic [PEAK_W-1:0]                    result_peak2,
  input  logic                                 result_ready
);

  localparam int DEPTH = RES_CREDITS;
  localparam int ENTRY_W = 7 + 7 + FLAGS_W + 2 * PEAK_W;

  typedef logic [ENTRY_W-1:0] entry_t;

  entry_t [PARTITIONS-1:0]             incoming;
  entry_t [PARTITIONS-1:0][DEPTH-1:0]  entry;
  logic   [PARTITIONS-1:0][DEPTH-1:0]  entry_load;
  logic   [PARTITIONS-1:0][DEPTH-1:0]  entry_clk;
  logic   [PARTITIONS-1:0][1:0]        write_ptr;
  logic   [PARTITIONS-1:0][1:0]        read_ptr;
  logic   [PARTITIONS-1:0][2:0]        fill;
  logic   [PARTITIONS-1:0]             pop;
  logic   [1:0]                        select_part;
  logic   [1:0]                        select_slot;
  entry_t                              head;
  logic                                take;

  // BUFFER WRITE
  // The column is made global on the way in, so the window sees array columns.
  always_comb begin
    for (int p = 0; p < PARTITIONS; p++) begin
      incoming[p] = {res_pixel[p][11:5],
                     7'(res_pixel[p][4:0]) + 7'(p * PART_COLUMNS),
                     res_flags[p],
                     res_peak1[p],
                     res_peak2[p]};
      for (int i = 0; i < DEPTH; i++) begin
        entry_load[p][i] = res_valid[p] && (write_ptr[p] == 2'(i));
      end
    end
  end

  for (genvar p = 0; p < PARTITIONS; p++) begin : g_part
    for (genvar i = 0; i < DEPTH; i++) begin : g_entry
      entry_t stored;

      clock_gate u_gate (
        .clk       (clk),
        .enable    (entry_load[p][i]),
        .scan_en   (scan_en),
        .gated_clk (entry_clk[p][i])
      );

      always_ff @(posedge entry_clk[p][i] or negedge rst_n) begin
        if (!rst_n) begin
          stored <= '0;
        end else begin
          stored <= incoming[p];
        end
      end

      assign entry[p][i] = stored;
    end
  end

  // BUFFER POINTERS
  always_comb begin
    for (int p = 0; p < PARTITIONS; p++) begin
      pop[p] = take && (select_part == 2'(p));
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_ptr <= '0;
      read_ptr <= '0;
      fill <= '0;
      res_credit <= '0;
    end else begin
      for (int p = 0; p < PARTITIONS; p++) begin
        if (res_valid[p]) begin
          write_ptr[p] <= write_ptr[p] + 2'd1;
        end
        if (pop[p]) begin
          read_ptr[p] <= read_ptr[p] + 2'd1;
        end
        fill[p] <= fill[p] + 3'(res_valid[p]) - 3'(pop[p]);
      end
      res_credit <= pop;
    end
  end

  // ZONE ORDER
  // Each partition sends exactly four results per zone, so taking four from
  // each partition in turn keeps the stream in zone order.
  assign head = entry[select_part][read_ptr[select_part]];
  assign result_valid = fill[select_part] != 3'd0;
  assign result_first = (select_part == 2'd0) && (select_slot == 2'd0);
  assign result_last = (select_part == 2'd3) && (select_slot == 2'd3);
  assign take = result_valid && result_ready;

  assign result_row = head[ENTRY_W-1 -: 7];
  assign result_column = head[ENTRY_W-8 -: 7];
  assign result_flags = head[2*PEAK_W +: FLAGS_W];
  assign result_peak1 = head[PEAK_W +: PEAK_W];
  assign result_peak2 = head[0 +: PEAK_W];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      select_part <= '0;
      select_slot <= '0;
    end else if (take) begin
      select_slot <= select_slot + 2'd1;
      if (select_slot == 2'd3) begin
        select_part <= select_part + 2'd1;
      end
    end
  end

endmodule
