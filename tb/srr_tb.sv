module srr_tb;

  import srr_ref_pkg::*;
  import sram_trace_pkg::*;

  // BENCH CONSTANTS
  localparam int PARTITIONS = 4;
  localparam int WORKLOAD_ZONE = 2500;                  // shortest zone exposure
  localparam int UPDATE_BOUND = 5;
  localparam int DRAIN_BOUND = 2048;                    // drain_cycles x lanes
  localparam int CLEAR_LIMIT = 1500;                    // cycles from reset release to ts_ready
  localparam int READY_RISE = 516;                      // edge after rst_n rises at which ts_ready rises
  localparam int WRITE_TIMEOUT = 16;
  localparam int CORE_RESET_MIN = 8;                    // core cycles
  localparam int AXI_RESET_MIN = 4;                     // axi_clk cycles
  localparam logic [31:0] ID_VALUE = 32'h5352_5201;

  // ADDRESS MAP
  localparam logic [11:0] ADDR_ID = 12'h000;
  localparam logic [11:0] ADDR_FILTER = 12'h004;
  localparam logic [11:0] ADDR_SAT_LEVEL = 12'h008;
  localparam logic [11:0] ADDR_MIN_OPEN = 12'h00C;
  localparam logic [11:0] ADDR_RELABEL = 12'h010;
  localparam logic [11:0] ADDR_DROPPED = 12'h020;
  localparam logic [11:0] ADDR_SKIPPED = 12'h030;
  localparam logic [11:0] ADDR_STATUS = 12'h040;
  localparam logic [11:0] ADDR_EVENTS = 12'h044;
  localparam logic [11:0] ADDR_FRAMES = 12'h048;

  localparam logic [1:0] RESP_OKAY = 2'b00;
  localparam logic [1:0] RESP_SLVERR = 2'b10;

  // RUN SETTINGS
  // The lane count is the design's sizing parameter, planned at 2; a design
  // built with one lane runs with +lanes=1.
  int          lanes = 2;
  int          drain_reads = 1024;                      // read cycles of one bank's drain
  int          fast_zone = 1100;                        // shortest zone the functional runs use
  string       test_name = "smoke";
  int          seed = 1;
  real         period_ns = 9.259;
  longint      cycle_limit = 400000;

  // CLOCKS
  logic        clk = 1'b0;
  logic        axi_clk = 1'b0;
  longint      edge_count = 0;         // rising core edges so far
  longint      axi_edge_count = 0;

  // DUT PORTS
  logic        rst_n = 1'b1;
  logic        axi_rst_n = 1'b1;
  logic [11:0] ts_pixel [PARTITIONS];
  logic [6:0]  ts_code [PARTITIONS];
  logic        ts_valid [PARTITIONS];
  logic        ts_ready;
  logic        tc_zone_start;
  logic [9:0]  tc_zone;
  logic [1:0]  tc_subphase;
  logic        tc_shot;
  logic        pt_valid;
  logic [63:0] pt_data;
  logic        pt_ready;
  logic [11:0] s_axi_awaddr;
  logic        s_axi_awvalid;
  logic        s_axi_awready;
  logic [31:0] s_axi_wdata;
  logic [3:0]  s_axi_wstrb;
  logic        s_axi_wvalid;
  logic        s_axi_wready;
  logic [1:0]  s_axi_bresp;
  logic        s_axi_bvalid;
  logic        s_axi_bready;
  logic [11:0] s_axi_araddr;
  logic        s_axi_arvalid;
  logic        s_axi_arready;
  logic [31:0] s_axi_rdata;
  logic [1:0]  s_axi_rresp;
  logic        s_axi_rvalid;
  logic        s_axi_rready;
  logic        scan_en;
  logic        scan_mode;
  logic [19:0] scan_in;
  logic [19:0] scan_out;

  srr_top dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .axi_clk       (axi_clk),
    .axi_rst_n     (axi_rst_n),
    .ts0_pixel     (ts_pixel[0]),
    .ts0_code      (ts_code[0]),
    .ts0_valid     (ts_valid[0]),
    .ts1_pixel     (ts_pixel[1]),
    .ts1_code      (ts_code[1]),
    .ts1_valid     (ts_valid[1]),
    .ts2_pixel     (ts_pixel[2]),
    .ts2_code      (ts_code[2]),
    .ts2_valid     (ts_valid[2]),
    .ts3_pixel     (ts_pixel[3]),
    .ts3_code      (ts_code[3]),
    .ts3_valid     (ts_valid[3]),
    .ts_ready      (ts_ready),
    .tc_zone_start (tc_zone_start),
    .tc_zone       (tc_zone),
    .tc_subphase   (tc_subphase),
    .tc_shot       (tc_shot),
    .pt_valid      (pt_valid),
    .pt_data       (pt_data),
    .pt_ready      (pt_ready),
    .s_axi_awaddr  (s_axi_awaddr),
    .s_axi_awvalid (s_axi_awvalid),
    .s_axi_awready (s_axi_awready),
    .s_axi_wdata   (s_axi_wdata),
    .s_axi_wstrb   (s_axi_wstrb),
    .s_axi_wvalid  (s_axi_wvalid),
    .s_axi_wready  (s_axi_wready),
    .s_axi_bresp   (s_axi_bresp),
    .s_axi_bvalid  (s_axi_bvalid),
    .s_axi_bready  (s_axi_bready),
    .s_axi_araddr  (s_axi_araddr),
    .s_axi_arvalid (s_axi_arvalid),
    .s_axi_arready (s_axi_arready),
    .s_axi_rdata   (s_axi_rdata),
    .s_axi_rresp   (s_axi_rresp),
    .s_axi_rvalid  (s_axi_rvalid),
    .s_axi_rready  (s_axi_rready),
    .scan_en       (scan_en),
    .scan_mode     (scan_mode),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // Both clocks change in one step of one process, so every flop of either
  // domain samples the values from before the shared edge.
  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever begin
      #(period_ns / 2.0);
      clk = ~clk;
      if (clk)
        axi_clk = ~axi_clk;
    end
  end

  always @(posedge clk)
    edge_count = edge_count + 1;

  always @(posedge axi_clk)
    axi_edge_count = axi_edge_count + 1;

  // REPORTING
  int error_count = 0;

  function automatic void fail(string message);
    error_count++;
    if (error_count <= 40)
      $display("ERROR cycle %0d: %s", edge_count, message);
    else if (error_count == 41)
      $display("ERROR further errors not printed");
  endfunction

  function automatic void info(string message);
    $display("NOTE cycle %0d: %s", edge_count, message);
  endfunction

  // RESET LENGTHS
  // A run at the minimum lengths must stay legal, so every pulse that the
  // bench applies is timed against the interface's minimum.
  realtime core_reset_fall = 0.0;
  realtime axi_reset_fall = 0.0;

  always @(negedge rst_n)
    core_reset_fall = $realtime;

  always @(negedge axi_rst_n)
    axi_reset_fall = $realtime;

  always @(posedge rst_n)
    if ($realtime - core_reset_fall < CORE_RESET_MIN * period_ns - 0.001)
      fail($sformatf("rst_n low for %.3f ns, under the minimum of %.3f ns",
                     $realtime - core_reset_fall, CORE_RESET_MIN * period_ns));

  always @(posedge axi_rst_n)
    if ($realtime - axi_reset_fall < 2 * AXI_RESET_MIN * period_ns - 0.001)
      fail($sformatf("axi_rst_n low for %.3f ns, under the minimum of %.3f ns",
                     $realtime - axi_reset_fall, 2 * AXI_RESET_MIN * period_ns));

  // RANDOM NUMBERS
  // An own generator keeps runs equal in both simulators.
  longint unsigned random_state = 64'h9E37_79B9_7F4A_7C15;

  function automatic int unsigned random_next();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 7;
    random_state ^= random_state << 17;
    return random_state[47:16];
  endfunction

  function automatic int random_below(int limit);
    if (limit <= 1)
      return 0;
    return int'(random_next() % limit);
  endfunction

  function automatic bit random_chance(int percent);
    return random_below(100) < percent;
  endfunction

  // SATURATING ARITHMETIC
  function automatic int saturate16(int value);
    return (value > COUNT_MAX) ? COUNT_MAX : value;
  endfunction

`include "srr_tb_axi.svh"
`include "srr_tb_core.svh"
`include "srr_tb_tests.svh"
`include "srr_tb_settings.svh"
`include "srr_tb_resets2.svh"
`include "srr_tb_frame.svh"

endmodule
