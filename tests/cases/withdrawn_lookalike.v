// Netlist with legal macros whose names share parts with the withdrawn one.
module withdrawn_lookalike (
  input  wire        clk,
  input  wire [9:0]  addr,
  output wire [31:0] dout,
  output wire [15:0] half
);

  RM_IHPSG13_1P_1024x32_c2_bm_bist u_window (
    .A_CLK  (clk),
    .A_ADDR (addr),
    .A_DOUT (dout)
  );

  RM_IHPSG13_2P_1024x16_c2_bm_bist u_narrow (
    .B_CLK  (clk),
    .B_ADDR (addr),
    .B_DOUT (half)
  );

endmodule
