// Single-port 1,024 x 32 window memory with its read data registered at the pins.
module sram_1p_1024x32 (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        write,
  input  logic        read,
  input  logic [9:0]  address,
  input  logic [31:0] write_data,
  input  logic [31:0] write_mask,   // 1 writes the bit
  output logic [31:0] read_data     // valid the cycle after the read cycle
);

  logic        enable;
  logic [31:0] macro_data;

  assign enable = write | read;

  RM_IHPSG13_1P_1024x32_c2_bm_bist u_macro (
    .A_CLK       (clk),
    .A_MEN       (enable),
    .A_WEN       (write),
    .A_REN       (read),
    .A_ADDR      (address),
    .A_DIN       (write_data),
    .A_DLY       (1'b1),
    .A_DOUT      (macro_data),
    .A_BM        (write_mask),
    .A_BIST_CLK  (1'b0),
    .A_BIST_EN   (1'b0),
    .A_BIST_MEN  (1'b0),
    .A_BIST_WEN  (1'b0),
    .A_BIST_REN  (1'b0),
    .A_BIST_ADDR (10'd0),
    .A_BIST_DIN  (32'd0),
    .A_BIST_BM   (32'd0)
  );

  // PIN REGISTER
  // The macro output settles 7.25 ns after the clock at the slow corner, so
  // this register takes it with no logic in front.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_data <= '0;
    end else begin
      read_data <= macro_data;
    end
  end

endmodule
