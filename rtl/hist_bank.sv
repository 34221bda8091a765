// Histogram macro with its read-add-write pipeline, drain read and clear.
module hist_bank (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  // UPDATE, DECODE CYCLE
  input  logic        update_valid,
  input  logic [8:0]  update_addr,
  input  logic        update_half,   // 0 low count, 1 high count

  // DRAIN READ AND CLEAR
  input  logic        drain_read,
  input  logic [8:0]  drain_addr,
  input  logic        clear_write,
  input  logic [8:0]  clear_addr,
  output logic [31:0] read_word
);

  localparam logic [15:0] COUNT_MAX = 16'hFFFF;

  // READ STAGE
  logic        read_valid;
  logic [8:0]  read_addr;
  logic        read_half;
  logic        read_older1;    // matches the update one cycle older
  logic        read_older2;    // matches the update two cycles older

  // WRITE STAGE
  logic        write_valid;
  logic [8:0]  write_addr;
  logic        write_half;
  logic        write_older1;
  logic        write_older2;

  // WRITTEN WORDS
  logic        written1_valid;
  logic [31:0] written1_word;
  logic [31:0] written2_word;
  logic        forward_enable;
  logic        forward_clk;

  logic [31:0] macro_read_data;
  logic [31:0] read_data_q;
  logic        match_older1;
  logic        match_older2;
  logic [31:0] base_word;
  logic [15:0] low_count;
  logic [15:0] high_count;
  logic [15:0] low_incremented;
  logic [15:0] high_incremented;
  logic [31:0] new_word;
  logic        port_a_write;
  logic [8:0]  port_a_addr;
  logic [31:0] port_a_data;
  logic [31:0] port_a_mask;
  logic        port_b_read;
  logic [8:0]  port_b_addr;

  // ADDRESS MATCH AGAINST UPDATES IN FLIGHT
  // The word of the update two ahead is written on the edge that samples this
  // read, so the macro returns nothing usable and both halves come from the
  // forwarded word instead.
  assign match_older1 = update_valid & read_valid & (update_addr == read_addr);
  assign match_older2 = update_valid & write_valid & (update_addr == write_addr);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_valid <= 1'b0;
      read_addr <= '0;
      read_half <= 1'b0;
      read_older1 <= 1'b0;
      read_older2 <= 1'b0;
      write_valid <= 1'b0;
      write_addr <= '0;
      write_half <= 1'b0;
      write_older1 <= 1'b0;
      write_older2 <= 1'b0;
    end else begin
      read_valid <= update_valid;
      read_addr <= update_addr;
      read_half <= update_half;
      read_older1 <= match_older1;
      read_older2 <= match_older2;
      write_valid <= read_valid;
      write_addr <= read_addr;
      write_half <= read_half;
      write_older1 <= read_older1;
      write_older2 <= read_older2;
    end
  end

  // PORT B
  assign port_b_read = drain_read | update_valid;
  assign port_b_addr = drain_read ? drain_addr : update_addr;

  // READ DATA AT THE MACRO PINS
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_data_q <= '0;
    end else begin
      read_data_q <= macro_read_data;
    end
  end

  assign read_word = read_data_q;

  // FORWARD, YOUNGEST FIRST
  always_comb begin
    if (write_older1) begin
      base_word = written1_word;
    end else if (write_older2) begin
      base_word = written2_word;
    end else begin
      base_word = read_data_q;
    end
  end

  // SATURATING INCREMENT OF EACH HALF
  assign low_count = base_word[15:0];
  assign high_count = base_word[31:16];
  assign low_incremented = (low_count == COUNT_MAX) ? COUNT_MAX : low_count + 16'd1;
  assign high_incremented = (high_count == COUNT_MAX) ? COUNT_MAX : high_count + 16'd1;
  assign new_word = write_half ? {high_incremented, low_count} : {high_count, low_incremented};

  // WORDS WRITTEN IN THE LAST TWO CYCLES
  assign forward_enable = write_valid | written1_valid;

  clock_gate u_forward_gate (
    .clk       (clk),
    .enable    (forward_enable),
    .scan_en   (scan_en),
    .gated_clk (forward_clk)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      written1_valid <= 1'b0;
    end else begin
      written1_valid <= write_valid;
    end
  end

  always_ff @(posedge forward_clk or negedge rst_n) begin
    if (!rst_n) begin
      written1_word <= '0;
      written2_word <= '0;
    end else begin
      written1_word <= new_word;
      written2_word <= written1_word;
    end
  end

  // PORT A
  // Clear and update writes never meet, because a bank is cleared only while
  // no update is in flight for it.
  assign port_a_write = clear_write | write_valid;
  assign port_a_addr = clear_write ? clear_addr : write_addr;
  assign port_a_data = clear_write ? 32'd0 : new_word;
  always_comb begin
    if (clear_write) begin
      port_a_mask = 32'hFFFF_FFFF;
    end else if (write_half) begin
      port_a_mask = 32'hFFFF_0000;
    end else begin
      port_a_mask = 32'h0000_FFFF;
    end
  end

  sram_2p_512x32 u_sram (
    .clk          (clk),
    .write_enable (port_a_write),
    .write_addr   (port_a_addr),
    .write_data   (port_a_data),
    .write_mask   (port_a_mask),
    .read_enable  (port_b_read),
    .read_addr    (port_b_addr),
    .read_data    (macro_read_data)
  );

endmodule
