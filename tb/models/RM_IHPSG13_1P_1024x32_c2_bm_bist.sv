module RM_IHPSG13_1P_1024x32_c2_bm_bist (
  input  logic        A_CLK,
  input  logic        A_MEN,
  input  logic        A_WEN,
  input  logic        A_REN,
  input  logic [9:0]  A_ADDR,
  input  logic [31:0] A_DIN,
  input  logic        A_DLY,
  output logic [31:0] A_DOUT,
  input  logic [31:0] A_BM,
  input  logic        A_BIST_CLK,
  input  logic        A_BIST_EN,
  input  logic        A_BIST_MEN,
  input  logic        A_BIST_WEN,
  input  logic        A_BIST_REN,
  input  logic [9:0]  A_BIST_ADDR,
  input  logic [31:0] A_BIST_DIN,
  input  logic [31:0] A_BIST_BM
);

  import sram_trace_pkg::*;

  localparam int WORDS = 1024;

  logic [31:0] memory [WORDS];
  logic [31:0] data_q;          // changes by nonblocking assignment only
  int          macro_id;

  // START STATE
  initial begin
    macro_id = register_macro($sformatf("%m"), WORDS);
    for (int word = 0; word < WORDS; word++)
      memory[word] = $test$plusargs("sram_ones") ? '1 : $urandom;
    data_q = $urandom;
  end

  // PORT A
  always @(posedge A_CLK) begin
    logic [31:0] written;

    if (A_BIST_EN !== 1'b0)
      $error("%m: A_BIST_EN is not 0");
    if (A_MEN === 1'bx || (A_MEN === 1'b1 && ($isunknown({A_WEN, A_REN}) ||
        ((A_WEN || A_REN) && $isunknown(A_ADDR)) || (A_WEN && $isunknown(A_BM)))))
      note_unknown();

    if (A_MEN === 1'b1 && A_WEN === 1'b1) begin
      written = (memory[A_ADDR] & ~A_BM) | (A_DIN & A_BM);
      memory[A_ADDR] <= written;
      post(macro_id, "A", SRAM_WRITE, A_ADDR, A_DIN, A_BM, 1'b0);
      if (A_REN === 1'b1) begin
        data_q <= written;
        post(macro_id, "A", SRAM_READ, A_ADDR, written, '1, 1'b0);
      end
    end else if (A_MEN === 1'b1 && A_REN === 1'b1) begin
      data_q <= memory[A_ADDR];
      post(macro_id, "A", SRAM_READ, A_ADDR, memory[A_ADDR], '1, 1'b0);
    end
  end

  assign A_DOUT = data_q;

endmodule
