// Netlist that still holds the withdrawn two-port 1,024 x 32 macro.
module withdrawn_macro (
  input  wire        clk,
  input  wire [9:0]  addr,
  output wire [31:0] dout
);

  RM_IHPSG13_2P_1024x32_c2_bm_bist u_hist (
    .B_CLK  (clk),
    .B_ADDR (addr),
    .B_DOUT (dout)
  );

endmodule
