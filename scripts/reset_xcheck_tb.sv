`timescale 1ns/1ps

module reset_xcheck_tb;

  localparam real CORE_PERIOD = 9.259;
  localparam int  CORE_RESET_CYCLES = 8;        // the specification's minimum for rst_n
  localparam int  AXI_RESET_CYCLES = 4;         // and for axi_rst_n, in axi_clk cycles
  localparam int  SETTLE_CYCLES = 800;          // past the histogram clear

  // PORTS
  logic        clk;
  logic        rst_n;
  logic        axi_clk;
  logic        axi_rst_n;
  logic [11:0] ts_pixel [4];
  logic [6:0]  ts_code [4];
  logic [3:0]  ts_valid;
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

  srr_top u_dut (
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

  // CLOCKS
  // axi_clk is the core clock divided by two, rising with every other core edge.
  initial begin
    clk = 1'b0;
    axi_clk = 1'b0;
    forever begin
      #(CORE_PERIOD / 2) clk = 1'b1;
      axi_clk = !axi_clk;
      #(CORE_PERIOD / 2) clk = 1'b0;
    end
  end

  // CONTROL OUTPUTS
  // Sampled in the middle of every core cycle. Each must be known once reset
  // is asserted, and a ready or valid must be low while its domain is in reset.
  int samples;
  int unknown;
  int busy_in_reset;
  bit checking;

  task automatic check_output(string name, logic value, logic domain_in_reset);
    if ($isunknown(value)) begin
      if (unknown < 20) $display("XCHECK %0.1f ns %s unknown", $realtime, name);
      unknown++;
    end else if (domain_in_reset && value) begin
      if (busy_in_reset < 20) $display("XCHECK %0.1f ns %s high in reset", $realtime, name);
      busy_in_reset++;
    end
  endtask

  always @(negedge clk) begin
    if (checking) begin
      samples++;
      check_output("ts_ready", ts_ready, !rst_n);
      check_output("pt_valid", pt_valid, !rst_n);
      check_output("s_axi_awready", s_axi_awready, !axi_rst_n);
      check_output("s_axi_wready", s_axi_wready, !axi_rst_n);
      check_output("s_axi_bvalid", s_axi_bvalid, !axi_rst_n);
      check_output("s_axi_arready", s_axi_arready, !axi_rst_n);
      check_output("s_axi_rvalid", s_axi_rvalid, !axi_rst_n);
      for (int i = 0; i < 20; i++) check_output($sformatf("scan_out[%0d]", i), scan_out[i], 1'b0);
    end
  end

  // STIMULUS
  task automatic idle_inputs();
    for (int p = 0; p < 4; p++) begin
      ts_pixel[p] = '0;
      ts_code[p] = '0;
    end
    ts_valid = '0;
    tc_zone_start = 1'b0;
    tc_zone = '0;
    tc_subphase = '0;
    tc_shot = 1'b0;
    pt_ready = 1'b1;
    s_axi_awaddr = '0;
    s_axi_awvalid = 1'b0;
    s_axi_wdata = '0;
    s_axi_wstrb = '0;
    s_axi_wvalid = 1'b0;
    s_axi_bready = 1'b1;
    s_axi_araddr = '0;
    s_axi_arvalid = 1'b0;
    s_axi_rready = 1'b1;
    scan_en = 1'b0;
    scan_mode = 1'b0;
    scan_in = '0;
  endtask

  // One AXI write and one read, each held until taken or a time limit.
  task automatic axi_access();
    @(negedge axi_clk);
    s_axi_awaddr = 12'h004;
    s_axi_awvalid = 1'b1;
    s_axi_wdata = 32'd5;
    s_axi_wstrb = 4'hf;
    s_axi_wvalid = 1'b1;
    for (int cycle = 0; cycle < 16 && (s_axi_awvalid || s_axi_wvalid); cycle++) begin
      @(posedge axi_clk);
      if (s_axi_awready === 1'b1) s_axi_awvalid <= 1'b0;
      if (s_axi_wready === 1'b1) s_axi_wvalid <= 1'b0;
    end
    @(negedge axi_clk);
    s_axi_awvalid = 1'b0;
    s_axi_wvalid = 1'b0;
    s_axi_araddr = 12'h000;
    s_axi_arvalid = 1'b1;
    for (int cycle = 0; cycle < 16 && s_axi_arvalid; cycle++) begin
      @(posedge axi_clk);
      if (s_axi_arready === 1'b1) s_axi_arvalid <= 1'b0;
    end
    @(negedge axi_clk);
    s_axi_arvalid = 1'b0;
  endtask

  initial begin
    samples = 0;
    unknown = 0;
    busy_in_reset = 0;
    checking = 1'b0;
    idle_inputs();
    rst_n = 1'b1;
    axi_rst_n = 1'b1;

    // Both resets are asserted away from the clock edges, at the minimum length.
    #1.0;
    rst_n = 1'b0;
    axi_rst_n = 1'b0;
    #0.5 checking = 1'b1;
    repeat (CORE_RESET_CYCLES) @(posedge clk);
    repeat (2 * AXI_RESET_CYCLES - CORE_RESET_CYCLES) @(posedge clk);
    @(negedge clk);
    #1.0;
    rst_n = 1'b1;
    axi_rst_n = 1'b1;

    repeat (SETTLE_CYCLES) @(posedge clk);
    axi_access();

    // A zone start, which swaps the banks and loads the configuration.
    @(negedge clk);
    tc_zone_start = 1'b1;
    @(negedge clk);
    tc_zone_start = 1'b0;
    repeat (40) @(posedge clk);

    @(negedge clk);
    $display("XCHECK samples %0d unknown %0d high_in_reset %0d ts_ready %b", samples, unknown, busy_in_reset, ts_ready);
    $finish;
  end

endmodule
