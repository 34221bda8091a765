// AXI4-Lite slave on axi_clk: configuration, status and event registers.
module axi_regs
  import srr_pkg::*;
(
  input  logic                              clk,
  input  logic                              rst_n,
  input  logic                              scan_en,
  input  logic                              core_rst_raw_n,   // core reset pin, before its synchronizer

  // WRITE CHANNELS
  // Addresses are decoded by word, so bits 1:0 are not read.
  // verilator lint_off UNUSEDSIGNAL
  input  logic [11:0]                       s_axi_awaddr,
  // verilator lint_on UNUSEDSIGNAL
  input  logic                              s_axi_awvalid,
  output logic                              s_axi_awready,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [31:0]                       s_axi_wdata,
  input  logic [3:0]                        s_axi_wstrb,
  // verilator lint_on UNUSEDSIGNAL
  input  logic                              s_axi_wvalid,
  output logic                              s_axi_wready,
  output logic [1:0]                        s_axi_bresp,
  output logic                              s_axi_bvalid,
  input  logic                              s_axi_bready,

  // READ CHANNELS
  // verilator lint_off UNUSEDSIGNAL
  input  logic [11:0]                       s_axi_araddr,
  // verilator lint_on UNUSEDSIGNAL
  input  logic                              s_axi_arvalid,
  output logic                              s_axi_arready,
  output logic [31:0]                       s_axi_rdata,
  output logic [1:0]                        s_axi_rresp,
  output logic                              s_axi_rvalid,
  input  logic                              s_axi_rready,

  // CONFIGURATION
  output logic [2:0]                        filter_width,
  output logic [13:0]                       sat_level,
  output logic [15:0]                       min_open,
  output logic [8:0]                        tolerance,
  output logic [7:0]                        fraction,

  // CORE STATUS
  input  logic [PARTITIONS-1:0][15:0]       dropped,
  input  logic [PARTITIONS-1:0][15:0]       skipped,
  input  logic                              clearing,
  input  logic [15:0]                       frames,
  input  logic [4:0]                        events
);

  // WORD ADDRESSES
  localparam logic [9:0] WORD_ID = 10'h000;
  localparam logic [9:0] WORD_FILTER = 10'h001;
  localparam logic [9:0] WORD_SAT_LEVEL = 10'h002;
  localparam logic [9:0] WORD_MIN_OPEN = 10'h003;
  localparam logic [9:0] WORD_RELABEL = 10'h004;
  localparam logic [9:0] WORD_DROPPED = 10'h008;     // four words
  localparam logic [9:0] WORD_SKIPPED = 10'h00C;     // four words
  localparam logic [9:0] WORD_STATUS = 10'h010;
  localparam logic [9:0] WORD_EVENTS = 10'h011;
  localparam logic [9:0] WORD_FRAMES = 10'h012;

  localparam logic [1:0] RESP_OKAY = 2'b00;
  localparam logic [1:0] RESP_SLVERR = 2'b10;
  localparam logic [31:0] STATUS_IN_RESET = 32'h0000_0002;

  // CORE RESET SEEN
  logic        core_reset_sync;
  logic        core_reset_sync_q;
  logic        core_reset_seen;

  // WRITE SIDE
  logic        aw_take;
  logic        w_take;
  logic        aw_full;
  logic        w_full;
  logic        aw_full_next;
  logic        w_full_next;
  logic        write_do;
  logic [9:0]  write_word;
  logic [23:0] write_data;          // no register field above bit 23
  logic [2:0]  write_strobe;
  logic        write_mapped;
  logic        aw_clk;
  logic        w_clk;

  // REGISTERS
  logic        filter_clk;
  logic        sat_level_clk;
  logic        min_open_clk;
  logic        relabel_clk;
  logic        filter_write;
  logic        sat_level_write;
  logic        min_open_write;
  logic        relabel_write;
  logic [4:0]  event_sticky;
  logic [4:0]  event_clear;

  // READ SIDE
  logic        ar_take;
  logic        read_active;
  logic        read_active_next;
  logic [1:0]  read_wait;
  logic [9:0]  read_word;
  logic [31:0] read_value;
  logic        read_mapped;
  logic        read_core;
  logic        read_status;
  logic        read_core_q;
  logic        read_status_q;
  logic        hold_load;
  logic        hold_poison;
  logic        hold_clk;

  function automatic logic word_mapped(logic [9:0] word);
    return (word <= WORD_RELABEL) || ((word >= WORD_DROPPED) && (word <= WORD_FRAMES));
  endfunction

  // CORE RESET SEEN
  signal_sync u_core_reset_sync (
    .clk      (clk),
    .rst_n    (rst_n),
    .async_in (!core_rst_raw_n),
    .sync_out (core_reset_sync)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      core_reset_sync_q <= 1'b0;
    end else begin
      core_reset_sync_q <= core_reset_sync;
    end
  end

  assign core_reset_seen = core_reset_sync || core_reset_sync_q;

  // WRITE HANDSHAKES
  // Address and data are held apart and the register is written once both are
  // in and the previous response has gone.
  assign aw_take = s_axi_awvalid && s_axi_awready;
  assign w_take = s_axi_wvalid && s_axi_wready;
  assign write_do = aw_full && w_full && !s_axi_bvalid;
  assign aw_full_next = (aw_full && !write_do) || aw_take;
  assign w_full_next = (w_full && !write_do) || w_take;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      aw_full <= 1'b0;
      w_full <= 1'b0;
      s_axi_awready <= 1'b0;
      s_axi_wready <= 1'b0;
    end else begin
      aw_full <= aw_full_next;
      w_full <= w_full_next;
      s_axi_awready <= !aw_full_next;
      s_axi_wready <= !w_full_next;
    end
  end

  clock_gate u_aw_gate (
    .clk       (clk),
    .enable    (aw_take),
    .scan_en   (scan_en),
    .gated_clk (aw_clk)
  );

  always_ff @(posedge aw_clk or negedge rst_n) begin
    if (!rst_n) begin
      write_word <= '0;
    end else begin
      write_word <= s_axi_awaddr[11:2];
    end
  end

  clock_gate u_w_gate (
    .clk       (clk),
    .enable    (w_take),
    .scan_en   (scan_en),
    .gated_clk (w_clk)
  );

  always_ff @(posedge w_clk or negedge rst_n) begin
    if (!rst_n) begin
      write_data <= '0;
      write_strobe <= '0;
    end else begin
      write_data <= s_axi_wdata[23:0];
      write_strobe <= s_axi_wstrb[2:0];
    end
  end

  // WRITE RESPONSE
  assign write_mapped = word_mapped(write_word);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s_axi_bvalid <= 1'b0;
      s_axi_bresp <= RESP_OKAY;
    end else if (write_do) begin
      s_axi_bvalid <= 1'b1;
      s_axi_bresp <= write_mapped ? RESP_OKAY : RESP_SLVERR;
    end else if (s_axi_bready) begin
      s_axi_bvalid <= 1'b0;
    end
  end

  // CONFIGURATION REGISTERS
  assign filter_write = write_do && (write_word == WORD_FILTER) && write_strobe[0];
  assign sat_level_write = write_do && (write_word == WORD_SAT_LEVEL) && (write_strobe[1:0] != 2'b00);
  assign min_open_write = write_do && (write_word == WORD_MIN_OPEN) && (write_strobe[1:0] != 2'b00);
  assign relabel_write = write_do && (write_word == WORD_RELABEL) && (write_strobe[2:0] != 3'b000);

  clock_gate u_filter_gate (
    .clk       (clk),
    .enable    (filter_write),
    .scan_en   (scan_en),
    .gated_clk (filter_clk)
  );

  always_ff @(posedge filter_clk or negedge rst_n) begin
    if (!rst_n) begin
      filter_width <= FILTER_DEFAULT;
    end else begin
      filter_width <= write_data[2:0];
    end
  end

  clock_gate u_sat_level_gate (
    .clk       (clk),
    .enable    (sat_level_write),
    .scan_en   (scan_en),
    .gated_clk (sat_level_clk)
  );

  always_ff @(posedge sat_level_clk or negedge rst_n) begin
    if (!rst_n) begin
      sat_level <= SAT_LEVEL_DEFAULT;
    end else begin
      if (write_strobe[0]) begin
        sat_level[7:0] <= write_data[7:0];
      end
      if (write_strobe[1]) begin
        sat_level[13:8] <= write_data[13:8];
      end
    end
  end

  clock_gate u_min_open_gate (
    .clk       (clk),
    .enable    (min_open_write),
    .scan_en   (scan_en),
    .gated_clk (min_open_clk)
  );

  always_ff @(posedge min_open_clk or negedge rst_n) begin
    if (!rst_n) begin
      min_open <= MIN_OPEN_DEFAULT;
    end else begin
      if (write_strobe[0]) begin
        min_open[7:0] <= write_data[7:0];
      end
      if (write_strobe[1]) begin
        min_open[15:8] <= write_data[15:8];
      end
    end
  end

  clock_gate u_relabel_gate (
    .clk       (clk),
    .enable    (relabel_write),
    .scan_en   (scan_en),
    .gated_clk (relabel_clk)
  );

  always_ff @(posedge relabel_clk or negedge rst_n) begin
    if (!rst_n) begin
      tolerance <= TOLERANCE_DEFAULT;
      fraction <= FRACTION_DEFAULT;
    end else begin
      if (write_strobe[0]) begin
        tolerance[7:0] <= write_data[7:0];
      end
      if (write_strobe[1]) begin
        tolerance[8] <= write_data[8];
      end
      if (write_strobe[2]) begin
        fraction <= write_data[23:16];
      end
    end
  end

  // EVENTS
  // An event arriving in the cycle of its clear stays set.
  assign event_clear = (write_do && (write_word == WORD_EVENTS) && write_strobe[0]) ? write_data[4:0] : 5'd0;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      event_sticky <= '0;
    end else begin
      event_sticky <= (event_sticky & ~event_clear) | events;
    end
  end

  // READ SELECT
  assign ar_take = s_axi_arvalid && s_axi_arready;
  assign read_word = s_axi_araddr[11:2];
  assign read_mapped = word_mapped(read_word);
  assign read_status = read_word == WORD_STATUS;
  assign read_core = (read_word >= WORD_DROPPED) && (read_word <= WORD_FRAMES) && (read_word != WORD_EVENTS);

  always_comb begin
    read_value = '0;
    case (read_word)
      WORD_ID: read_value = ID_VALUE;
      WORD_FILTER: read_value = 32'(filter_width);
      WORD_SAT_LEVEL: read_value = 32'(sat_level);
      WORD_MIN_OPEN: read_value = 32'(min_open);
      WORD_RELABEL: read_value = {8'd0, fraction, 7'd0, tolerance};
      WORD_DROPPED: read_value = 32'(dropped[0]);
      WORD_DROPPED + 10'd1: read_value = 32'(dropped[1]);
      WORD_DROPPED + 10'd2: read_value = 32'(dropped[2]);
      WORD_DROPPED + 10'd3: read_value = 32'(dropped[3]);
      WORD_SKIPPED: read_value = 32'(skipped[0]);
      WORD_SKIPPED + 10'd1: read_value = 32'(skipped[1]);
      WORD_SKIPPED + 10'd2: read_value = 32'(skipped[2]);
      WORD_SKIPPED + 10'd3: read_value = 32'(skipped[3]);
      WORD_STATUS: read_value = {30'd0, core_reset_seen, clearing};
      WORD_EVENTS: read_value = 32'(event_sticky);
      WORD_FRAMES: read_value = 32'(frames);
      default: read_value = '0;
    endcase
  end

  // READ HOLD
  // Core values are taken at the address handshake and answered three cycles
  // later. A core reset seen in any of those cycles may have torn the value,
  // so the read returns zero, or the in-reset bit alone for STATUS.
  assign hold_poison = (read_wait != 2'd0) && read_core_q && core_reset_seen;
  assign hold_load = ar_take || hold_poison;

  clock_gate u_hold_gate (
    .clk       (clk),
    .enable    (hold_load),
    .scan_en   (scan_en),
    .gated_clk (hold_clk)
  );

  always_ff @(posedge hold_clk or negedge rst_n) begin
    if (!rst_n) begin
      s_axi_rdata <= '0;
    end else if (ar_take) begin
      if (read_core && core_reset_seen) begin
        s_axi_rdata <= read_status ? STATUS_IN_RESET : 32'd0;
      end else begin
        s_axi_rdata <= read_value;
      end
    end else begin
      s_axi_rdata <= read_status_q ? STATUS_IN_RESET : 32'd0;
    end
  end

  // READ RESPONSE
  assign read_active_next = (read_active && !(s_axi_rvalid && s_axi_rready)) || ar_take;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_active <= 1'b0;
      read_wait <= '0;
      read_core_q <= 1'b0;
      read_status_q <= 1'b0;
      s_axi_arready <= 1'b0;
      s_axi_rvalid <= 1'b0;
      s_axi_rresp <= RESP_OKAY;
    end else begin
      read_active <= read_active_next;
      s_axi_arready <= !read_active_next;
      if (ar_take) begin
        read_wait <= 2'd1;
        read_core_q <= read_core;
        read_status_q <= read_status;
        s_axi_rresp <= read_mapped ? RESP_OKAY : RESP_SLVERR;
      end else if (read_wait == 2'd3) begin
        read_wait <= 2'd0;
        s_axi_rvalid <= 1'b1;
      end else if (read_wait != 2'd0) begin
        read_wait <= read_wait + 2'd1;
      end else if (s_axi_rready) begin
        s_axi_rvalid <= 1'b0;
      end
    end
  end

endmodule
