// Core-side configuration: staged at a zone start, made active three cycles later.
module cfg_commit
  import srr_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        axi_rst_raw_n,     // AXI reset pin, before its synchronizer
  input  logic        zone_start,        // after the channel register
  input  logic [2:0]  axi_filter_width,
  input  logic [13:0] axi_sat_level,
  input  logic [15:0] axi_min_open,
  input  logic [8:0]  axi_tolerance,
  input  logic [7:0]  axi_fraction,
  output logic [2:0]  filter_width,
  output logic [13:0] sat_level,
  output logic [15:0] min_open,
  output logic [8:0]  tolerance,
  output logic [7:0]  fraction
);

  localparam int CONFIG_W = 3 + 14 + 16 + 9 + 8;
  localparam logic [CONFIG_W-1:0] CONFIG_DEFAULT = {FILTER_DEFAULT, SAT_LEVEL_DEFAULT, MIN_OPEN_DEFAULT,
                                                    TOLERANCE_DEFAULT, FRACTION_DEFAULT};

  logic                axi_reset_sync;
  logic                axi_reset_sync_q;
  logic                axi_reset_seen;
  logic [2:0]          commit_delay;
  logic                commit;
  logic                stage_clk;
  logic                active_clk;
  logic [CONFIG_W-1:0] stage;
  logic [CONFIG_W-1:0] active;

  // AXI RESET SEEN
  // The AXI registers are cleared asynchronously, so a stage taken while that
  // reset was asserted may hold a torn value. It is not made active.
  signal_sync u_axi_reset_sync (
    .clk      (clk),
    .rst_n    (rst_n),
    .async_in (!axi_rst_raw_n),
    .sync_out (axi_reset_sync)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      axi_reset_sync_q <= 1'b0;
      commit_delay <= '0;
    end else begin
      axi_reset_sync_q <= axi_reset_sync;
      commit_delay <= {commit_delay[1:0], zone_start};
    end
  end

  assign axi_reset_seen = axi_reset_sync || axi_reset_sync_q;
  assign commit = commit_delay[2] && !axi_reset_seen;

  // STAGE
  clock_gate u_stage_gate (
    .clk       (clk),
    .enable    (zone_start),
    .scan_en   (scan_en),
    .gated_clk (stage_clk)
  );

  always_ff @(posedge stage_clk or negedge rst_n) begin
    if (!rst_n) begin
      stage <= CONFIG_DEFAULT;
    end else begin
      stage <= {axi_filter_width, axi_sat_level, axi_min_open, axi_tolerance, axi_fraction};
    end
  end

  // ACTIVE
  clock_gate u_active_gate (
    .clk       (clk),
    .enable    (commit),
    .scan_en   (scan_en),
    .gated_clk (active_clk)
  );

  always_ff @(posedge active_clk or negedge rst_n) begin
    if (!rst_n) begin
      active <= CONFIG_DEFAULT;
    end else begin
      active <= stage;
    end
  end

  assign {filter_width, sat_level, min_open, tolerance, fraction} = active;

endmodule
