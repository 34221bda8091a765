  // AXI REGISTER MODEL
  typedef struct {
    logic [31:0] filter;
    logic [31:0] sat_level;
    logic [31:0] min_open;
    logic [31:0] relabel;
  } config_regs_t;

  typedef struct {
    longint       clock_edge;
    config_regs_t regs;
  } config_change_t;

  localparam config_regs_t CONFIG_DEFAULTS = '{filter: 32'd3, sat_level: 32'd16383, min_open: 32'd8,
                                               relabel: 32'h0020_0004};

  config_regs_t   axi_regs = CONFIG_DEFAULTS;
  config_change_t config_history[$];
  longint         axi_reset_edges[$];   // core edges at which axi_rst_n was asserted or released

  function automatic lane_config_t lane_settings(config_regs_t regs);
    lane_config_t settings;
    settings.width_m1 = regs.filter[2:0];
    settings.sat_level = regs.sat_level[13:0];
    settings.min_open = regs.min_open[15:0];
    return settings;
  endfunction

  function automatic relabel_config_t relabel_settings(config_regs_t regs);
    relabel_config_t settings;
    settings.tolerance = regs.relabel[8:0];
    settings.fraction = regs.relabel[23:16];
    return settings;
  endfunction

  function automatic bit same_regs(config_regs_t a, config_regs_t b);
    return a.filter == b.filter && a.sat_level == b.sat_level && a.min_open == b.min_open &&
           a.relabel == b.relabel;
  endfunction

  function automatic void note_config_change();
    config_change_t change;
    change.clock_edge = edge_count;
    change.regs = axi_regs;
    config_history.push_back(change);
  endfunction

  function automatic config_regs_t regs_at(longint clock_edge);
    config_regs_t regs;
    regs = CONFIG_DEFAULTS;
    foreach (config_history[index])
      if (config_history[index].clock_edge <= clock_edge)
        regs = config_history[index].regs;
    return regs;
  endfunction

  function automatic bit axi_mapped(logic [11:0] address);
    case (address)
      ADDR_ID, ADDR_FILTER, ADDR_SAT_LEVEL, ADDR_MIN_OPEN, ADDR_RELABEL,
      12'h020, 12'h024, 12'h028, 12'h02C, 12'h030, 12'h034, 12'h038, 12'h03C,
      ADDR_STATUS, ADDR_EVENTS, ADDR_FRAMES:
        return 1'b1;
      default:
        return 1'b0;
    endcase
  endfunction

  function automatic bit axi_core_status(logic [11:0] address);
    return address >= 12'h020 && address <= ADDR_FRAMES && axi_mapped(address);
  endfunction

  function automatic logic [31:0] field_mask(logic [11:0] address);
    case (address)
      ADDR_FILTER: return 32'h0000_0007;
      ADDR_SAT_LEVEL: return 32'h0000_3FFF;
      ADDR_MIN_OPEN: return 32'h0000_FFFF;
      ADDR_RELABEL: return 32'h00FF_01FF;
      default: return 32'h0;
    endcase
  endfunction

  function automatic logic [31:0] merge_strobes(logic [31:0] old_value, logic [31:0] data, logic [3:0] strobe,
                                                logic [31:0] mask);
    logic [31:0] merged;
    merged = old_value;
    for (int lane = 0; lane < 4; lane++)
      if (strobe[lane])
        merged[lane*8 +: 8] = data[lane*8 +: 8];
    return merged & mask;
  endfunction

  function automatic logic [31:0] config_value(logic [11:0] address);
    case (address)
      ADDR_ID: return ID_VALUE;
      ADDR_FILTER: return axi_regs.filter;
      ADDR_SAT_LEVEL: return axi_regs.sat_level;
      ADDR_MIN_OPEN: return axi_regs.min_open;
      ADDR_RELABEL: return axi_regs.relabel;
      default: return 32'h0;
    endcase
  endfunction

  function automatic void model_axi_write(logic [11:0] address, logic [31:0] data, logic [3:0] strobe);
    config_regs_t earlier;
    earlier = axi_regs;
    case (address)
      ADDR_FILTER: axi_regs.filter = merge_strobes(axi_regs.filter, data, strobe, field_mask(address));
      ADDR_SAT_LEVEL: axi_regs.sat_level = merge_strobes(axi_regs.sat_level, data, strobe, field_mask(address));
      ADDR_MIN_OPEN: axi_regs.min_open = merge_strobes(axi_regs.min_open, data, strobe, field_mask(address));
      ADDR_RELABEL: axi_regs.relabel = merge_strobes(axi_regs.relabel, data, strobe, field_mask(address));
      default: ;
    endcase
    if (!same_regs(earlier, axi_regs))
      note_config_change();
  endfunction

  // AXI DRIVER
  // Inputs change and outputs are sampled at the core falling edge inside the
  // high phase of axi_clk, half a core cycle after each AXI edge.
  bit     axi_abort = 1'b0;
  int     axi_busy = 0;
  int     axi_read_latency_max = 0;
  int     axi_read_latency_last = 0;      // axi_clk cycles from the last read's address to its data
  longint axi_write_done_edge;           // core edge of the last completed write handshake
  longint axi_read_address_edge;         // core edge of the last read address handshake

  task automatic axi_tick();
    do
      @(negedge clk);
    while (axi_clk !== 1'b1);
  endtask

  task automatic axi_idle_signals();
    s_axi_awvalid = 1'b0;
    s_axi_wvalid = 1'b0;
    s_axi_arvalid = 1'b0;
    s_axi_bready = 1'b0;
    s_axi_rready = 1'b0;
    s_axi_awaddr = 12'(random_next());
    s_axi_wdata = random_next();
    s_axi_wstrb = 4'(random_next());
    s_axi_araddr = 12'(random_next());
  endtask

  task automatic axi_write(input logic [11:0] address, input logic [31:0] data, input logic [3:0] strobe,
                           output logic [1:0] response, output bit completed,
                           input int address_delay = 0, input int data_delay = 0, input int response_delay = 0);
    bit address_done;
    bit data_done;
    bit address_shake;
    bit data_shake;
    int waited;

    axi_busy++;
    completed = 1'b0;
    response = 2'bxx;
    address_done = 1'b0;
    data_done = 1'b0;
    waited = 0;

    // address and data channels
    while (!(address_done && data_done)) begin
      if (axi_abort) begin
        s_axi_awvalid = 1'b0;
        s_axi_wvalid = 1'b0;
        axi_busy--;
        return;
      end
      s_axi_awvalid = !address_done && address_delay <= 0;
      s_axi_awaddr = address;
      s_axi_wvalid = !data_done && data_delay <= 0;
      s_axi_wdata = data;
      s_axi_wstrb = strobe;
      address_shake = s_axi_awvalid && s_axi_awready;
      data_shake = s_axi_wvalid && s_axi_wready;
      axi_tick();
      address_done |= address_shake;
      data_done |= data_shake;
      address_delay--;
      data_delay--;
      waited++;
      if (waited > 200) begin
        fail($sformatf("AXI write to 0x%03h: no address or data handshake in 200 cycles", address));
        s_axi_awvalid = 1'b0;
        s_axi_wvalid = 1'b0;
        axi_busy--;
        return;
      end
    end
    s_axi_awvalid = 1'b0;
    s_axi_wvalid = 1'b0;
    s_axi_awaddr = 12'(random_next());
    s_axi_wdata = random_next();
    axi_write_done_edge = edge_count;
    model_axi_write(address, data, strobe);

    // response channel
    waited = 0;
    forever begin
      bit response_shake;
      if (axi_abort) begin
        s_axi_bready = 1'b0;
        axi_busy--;
        return;
      end
      s_axi_bready = response_delay <= 0;
      response_shake = s_axi_bvalid && s_axi_bready;
      if (response_shake)
        response = s_axi_bresp;
      axi_tick();
      response_delay--;
      if (response_shake)
        break;
      waited++;
      if (waited > 200) begin
        fail($sformatf("AXI write to 0x%03h: no response in 200 cycles", address));
        s_axi_bready = 1'b0;
        axi_busy--;
        return;
      end
    end
    s_axi_bready = 1'b0;
    completed = 1'b1;
    axi_busy--;
  endtask

  task automatic axi_read(input logic [11:0] address, output logic [31:0] data, output logic [1:0] response,
                          output bit completed, input int address_delay = 0, input int response_delay = 0);
    bit     address_shake;
    int     waited;
    longint address_edge;

    axi_busy++;
    completed = 1'b0;
    data = 'x;
    response = 2'bxx;
    waited = 0;

    // address channel
    forever begin
      if (axi_abort) begin
        s_axi_arvalid = 1'b0;
        axi_busy--;
        return;
      end
      s_axi_arvalid = address_delay <= 0;
      s_axi_araddr = address;
      address_shake = s_axi_arvalid && s_axi_arready;
      axi_tick();
      address_delay--;
      if (address_shake)
        break;
      waited++;
      if (waited > 200) begin
        fail($sformatf("AXI read of 0x%03h: no address handshake in 200 cycles", address));
        axi_busy--;
        return;
      end
    end
    s_axi_arvalid = 1'b0;
    s_axi_araddr = 12'(random_next());
    address_edge = axi_edge_count;
    axi_read_address_edge = edge_count;

    // data channel
    waited = 0;
    forever begin
      bit data_shake;
      if (axi_abort) begin
        s_axi_rready = 1'b0;
        axi_busy--;
        return;
      end
      s_axi_rready = response_delay <= 0;
      data_shake = s_axi_rvalid && s_axi_rready;
      if (data_shake) begin
        data = s_axi_rdata;
        response = s_axi_rresp;
        axi_read_latency_last = int'(axi_edge_count - address_edge);
        if (axi_edge_count - address_edge > axi_read_latency_max)
          axi_read_latency_max = int'(axi_edge_count - address_edge);
      end
      axi_tick();
      response_delay--;
      if (data_shake)
        break;
      waited++;
      if (waited > 200) begin
        fail($sformatf("AXI read of 0x%03h: no data in 200 cycles", address));
        s_axi_rready = 1'b0;
        axi_busy--;
        return;
      end
    end
    s_axi_rready = 1'b0;
    completed = 1'b1;
    axi_busy--;
  endtask

  // AXI CHECKS
  task automatic write_register(logic [11:0] address, logic [31:0] data, logic [3:0] strobe = 4'hF);
    logic [1:0] response;
    bit         completed;

    axi_write(address, data, strobe, response, completed);
    if (!completed && (axi_abort || axi_rst_n !== 1'b1))
      info($sformatf("AXI write to 0x%03h lost in reset", address));
    else if (!completed)
      fail($sformatf("AXI write to 0x%03h did not complete", address));
    else if (response !== (axi_mapped(address) ? RESP_OKAY : RESP_SLVERR))
      fail($sformatf("AXI write to 0x%03h: response %b, expected %b", address, response,
                     axi_mapped(address) ? RESP_OKAY : RESP_SLVERR));
  endtask

  task automatic read_register(logic [11:0] address, output logic [31:0] data);
    logic [1:0] response;
    bit         completed;

    axi_read(address, data, response, completed);
    if (!completed && (axi_abort || axi_rst_n !== 1'b1))
      info($sformatf("AXI read of 0x%03h lost in reset", address));
    else if (!completed)
      fail($sformatf("AXI read of 0x%03h did not complete", address));
    else if (response !== (axi_mapped(address) ? RESP_OKAY : RESP_SLVERR))
      fail($sformatf("AXI read of 0x%03h: response %b, expected %b", address, response,
                     axi_mapped(address) ? RESP_OKAY : RESP_SLVERR));
    else if (!axi_mapped(address) && data !== 32'h0)
      fail($sformatf("AXI read of unmapped 0x%03h: data 0x%08h, expected 0", address, data));
  endtask

  task automatic expect_register(logic [11:0] address, logic [31:0] expected, string what = "");
    logic [31:0] data;
    read_register(address, data);
    if (axi_abort || axi_rst_n !== 1'b1)
      return;
    if (data !== expected)
      fail($sformatf("AXI read of 0x%03h %s: 0x%08h, expected 0x%08h", address, what, data, expected));
  endtask

  task automatic expect_config_registers();
    expect_register(ADDR_ID, ID_VALUE, "ID");
    expect_register(ADDR_FILTER, axi_regs.filter, "FILTER");
    expect_register(ADDR_SAT_LEVEL, axi_regs.sat_level, "SAT_LEVEL");
    expect_register(ADDR_MIN_OPEN, axi_regs.min_open, "MIN_OPEN");
    expect_register(ADDR_RELABEL, axi_regs.relabel, "RELABEL");
  endtask

  task automatic write_settings(lane_config_t lane, relabel_config_t relabel);
    write_register(ADDR_FILTER, lane.width_m1);
    write_register(ADDR_SAT_LEVEL, lane.sat_level);
    write_register(ADDR_MIN_OPEN, lane.min_open);
    write_register(ADDR_RELABEL, {8'h00, 8'(relabel.fraction), 7'h00, 9'(relabel.tolerance)});
  endtask

  // AXI RESET
  // Transfers in flight are abandoned, as the specification's reset rule loses them.
  task automatic axi_reset_pulse(int axi_cycles);
    realtime start = $realtime;

    axi_abort = 1'b1;
    axi_rst_n = 1'b0;
    axi_reset_edges.push_back(edge_count);
    axi_regs = CONFIG_DEFAULTS;
    note_config_change();
    axi_idle_signals();
    for (int cycle = 0; cycle < axi_cycles; cycle++) begin
      axi_tick();
      axi_idle_signals();
      if (cycle > 0)
        check_axi_quiet();
    end
    // A pulse that starts in the low phase of axi_clk would end one core
    // cycle short of its length, below the minimum.
    while ($realtime - start < 2 * axi_cycles * period_ns - 0.001)
      @(negedge clk);
    axi_rst_n = 1'b1;
    axi_reset_edges.push_back(edge_count);
    axi_abort = 1'b0;
  endtask

  function automatic void check_axi_quiet();
    if (s_axi_awready !== 1'b0 || s_axi_wready !== 1'b0 || s_axi_arready !== 1'b0 ||
        s_axi_bvalid !== 1'b0 || s_axi_rvalid !== 1'b0)
      fail($sformatf("AXI port active in reset: awready %b wready %b arready %b bvalid %b rvalid %b",
                     s_axi_awready, s_axi_wready, s_axi_arready, s_axi_bvalid, s_axi_rvalid));
  endfunction

  function automatic bit axi_reset_near(longint clock_edge, int earlier, int after);
    bit low;
    low = 1'b0;
    // a reset interval overlaps the window around clock_edge
    for (int index = 0; index < axi_reset_edges.size(); index += 2) begin
      longint asserted;
      longint released;
      asserted = axi_reset_edges[index];
      released = (index + 1 < axi_reset_edges.size()) ? axi_reset_edges[index + 1] : clock_edge + after + 1;
      if (asserted <= clock_edge + after && released >= clock_edge - earlier)
        low = 1'b1;
    end
    return low;
  endfunction

  // axi_rst_n is low at every core edge from clock_edge - earlier to clock_edge + after
  function automatic bit axi_reset_covers(longint clock_edge, int earlier, int after);
    for (int index = 0; index < axi_reset_edges.size(); index += 2) begin
      longint asserted;
      longint released;
      asserted = axi_reset_edges[index];
      released = (index + 1 < axi_reset_edges.size()) ? axi_reset_edges[index + 1] : clock_edge + after;
      if (asserted < clock_edge - earlier && released >= clock_edge + after)
        return 1'b1;
    end
    return 1'b0;
  endfunction

  // AXI OPERATION QUEUE
  // Tests queue register accesses and keep clocking the core while they run.
  typedef enum {
    OP_WRITE,
    OP_EXPECT,
    OP_STATUS_QUIET,
    OP_READ_SKIPPED
  } axi_op_kind_e;

  typedef struct {
    axi_op_kind_e kind;
    logic [11:0]  address;
    logic [31:0]  data;
    logic [3:0]   strobe;
  } axi_op_t;

  axi_op_t axi_ops [$];
  bit      axi_op_active = 1'b0;
  int      skipped_read [PARTITIONS];
  logic [31:0] events_read;

  function automatic void queue_write(logic [11:0] address, logic [31:0] data, logic [3:0] strobe = 4'hF);
    axi_op_t op;
    op.kind = OP_WRITE;
    op.address = address;
    op.data = data;
    op.strobe = strobe;
    axi_ops.push_back(op);
  endfunction

  function automatic void queue_expect(logic [11:0] address, logic [31:0] data);
    axi_op_t op;
    op.kind = OP_EXPECT;
    op.address = address;
    op.data = data;
    op.strobe = 4'hF;
    axi_ops.push_back(op);
  endfunction

  function automatic void queue_kind(axi_op_kind_e kind);
    axi_op_t op;
    op.kind = kind;
    op.address = 12'h0;
    op.data = 32'h0;
    op.strobe = 4'hF;
    axi_ops.push_back(op);
  endfunction

  function automatic void queue_settings(lane_config_t lane, relabel_config_t relabel);
    queue_write(ADDR_FILTER, lane.width_m1);
    queue_write(ADDR_SAT_LEVEL, lane.sat_level);
    queue_write(ADDR_MIN_OPEN, lane.min_open);
    queue_write(ADDR_RELABEL, {8'h00, 8'(relabel.fraction), 7'h00, 9'(relabel.tolerance)});
  endfunction

