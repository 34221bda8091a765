module RM_IHPSG13_2P_512x32_c2_bm_bist (
  input  logic        A_CLK,
  input  logic        A_MEN,
  input  logic        A_WEN,
  input  logic        A_REN,
  input  logic [8:0]  A_ADDR,
  input  logic [31:0] A_DIN,
  input  logic        A_DLY,
  output logic [31:0] A_DOUT,
  input  logic [31:0] A_BM,
  input  logic        A_BIST_CLK,
  input  logic        A_BIST_EN,
  input  logic        A_BIST_MEN,
  input  logic        A_BIST_WEN,
  input  logic        A_BIST_REN,
  input  logic [8:0]  A_BIST_ADDR,
  input  logic [31:0] A_BIST_DIN,
  input  logic [31:0] A_BIST_BM,
  input  logic        B_CLK,
  input  logic        B_MEN,
  input  logic        B_WEN,
  input  logic        B_REN,
  input  logic [8:0]  B_ADDR,
  input  logic [31:0] B_DIN,
  input  logic        B_DLY,
  output logic [31:0] B_DOUT,
  input  logic [31:0] B_BM,
  input  logic        B_BIST_CLK,
  input  logic        B_BIST_EN,
  input  logic        B_BIST_MEN,
  input  logic        B_BIST_WEN,
  input  logic        B_BIST_REN,
  input  logic [8:0]  B_BIST_ADDR,
  input  logic [31:0] B_BIST_DIN,
  input  logic [31:0] B_BIST_BM
);

  import sram_trace_pkg::*;

  localparam int WORDS = 512;

  logic [31:0] memory [WORDS];
  int          macro_id;

  // SAME-EDGE BOOKKEEPING
  // Blocking variables record each port's accesses of the current edge, so the
  // port whose process runs second can spoil the other port's read.
  realtime     a_read_time = -1.0;
  realtime     a_write_time = -1.0;
  realtime     b_read_time = -1.0;
  realtime     b_write_time = -1.0;
  logic [8:0]  a_read_address;
  logic [8:0]  a_write_address;
  logic [8:0]  b_read_address;
  logic [8:0]  b_write_address;
  int unsigned a_read_count = 0;
  int unsigned b_read_count = 0;
  logic [31:0] a_random_next;
  logic [31:0] b_random_next;

  // OUTPUT REGISTERS
  // Everything that drives a DOUT pin changes by nonblocking assignment only,
  // so a flop that captures DOUT on the same edge still sees the old word.
  logic [31:0] a_data_q;
  logic [31:0] b_data_q;
  logic [31:0] a_random_q;
  logic [31:0] b_random_q;
  logic        a_spoiled_own_q = 1'b0;
  logic        b_spoiled_own_q = 1'b0;
  int unsigned a_read_number_q = 0;
  int unsigned b_read_number_q = 0;
  int unsigned a_spoiled_number_q = '1;   // written by port B
  int unsigned b_spoiled_number_q = '1;   // written by port A

  // START STATE
  initial begin
    macro_id = register_macro($sformatf("%m"), WORDS);
    for (int word = 0; word < WORDS; word++)
      memory[word] = $test$plusargs("sram_ones") ? '1 : $urandom;
    a_data_q = $urandom;
    b_data_q = $urandom;
    a_random_q = a_data_q;
    b_random_q = b_data_q;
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
      if (b_write_time == $realtime && b_write_address == A_ADDR)
        written = $urandom;
      memory[A_ADDR] <= written;
      a_write_time = $realtime;
      a_write_address = A_ADDR;
      post(macro_id, "A", SRAM_WRITE, A_ADDR, A_DIN, A_BM, 1'b0);
      if (b_read_time == $realtime && b_read_address == A_ADDR) begin
        b_spoiled_number_q <= b_read_count;
        mark_collision(macro_id, "B", b_random_next);
      end
      if (A_REN === 1'b1) begin
        a_read_count = a_read_count + 1;
        a_read_number_q <= a_read_count;
        a_spoiled_own_q <= 1'b0;
        a_data_q <= written;
        post(macro_id, "A", SRAM_READ, A_ADDR, written, '1, 1'b0);
      end
    end else if (A_MEN === 1'b1 && A_REN === 1'b1) begin
      a_read_count = a_read_count + 1;
      a_read_time = $realtime;
      a_read_address = A_ADDR;
      a_random_next = $urandom;
      a_read_number_q <= a_read_count;
      a_data_q <= memory[A_ADDR];
      a_random_q <= a_random_next;
      if (b_write_time == $realtime && b_write_address == A_ADDR) begin
        a_spoiled_own_q <= 1'b1;
        post(macro_id, "A", SRAM_READ, A_ADDR, a_random_next, '1, 1'b1);
      end else begin
        a_spoiled_own_q <= 1'b0;
        post(macro_id, "A", SRAM_READ, A_ADDR, memory[A_ADDR], '1, 1'b0);
      end
    end
  end

  // PORT B
  always @(posedge B_CLK) begin
    logic [31:0] written;

    if (B_BIST_EN !== 1'b0)
      $error("%m: B_BIST_EN is not 0");
    if (B_MEN === 1'bx || (B_MEN === 1'b1 && ($isunknown({B_WEN, B_REN}) ||
        ((B_WEN || B_REN) && $isunknown(B_ADDR)) || (B_WEN && $isunknown(B_BM)))))
      note_unknown();

    if (B_MEN === 1'b1 && B_WEN === 1'b1) begin
      written = (memory[B_ADDR] & ~B_BM) | (B_DIN & B_BM);
      if (a_write_time == $realtime && a_write_address == B_ADDR)
        written = $urandom;
      memory[B_ADDR] <= written;
      b_write_time = $realtime;
      b_write_address = B_ADDR;
      post(macro_id, "B", SRAM_WRITE, B_ADDR, B_DIN, B_BM, 1'b0);
      if (a_read_time == $realtime && a_read_address == B_ADDR) begin
        a_spoiled_number_q <= a_read_count;
        mark_collision(macro_id, "A", a_random_next);
      end
      if (B_REN === 1'b1) begin
        b_read_count = b_read_count + 1;
        b_read_number_q <= b_read_count;
        b_spoiled_own_q <= 1'b0;
        b_data_q <= written;
        post(macro_id, "B", SRAM_READ, B_ADDR, written, '1, 1'b0);
      end
    end else if (B_MEN === 1'b1 && B_REN === 1'b1) begin
      b_read_count = b_read_count + 1;
      b_read_time = $realtime;
      b_read_address = B_ADDR;
      b_random_next = $urandom;
      b_read_number_q <= b_read_count;
      b_data_q <= memory[B_ADDR];
      b_random_q <= b_random_next;
      if (a_write_time == $realtime && a_write_address == B_ADDR) begin
        b_spoiled_own_q <= 1'b1;
        post(macro_id, "B", SRAM_READ, B_ADDR, b_random_next, '1, 1'b1);
      end else begin
        b_spoiled_own_q <= 1'b0;
        post(macro_id, "B", SRAM_READ, B_ADDR, memory[B_ADDR], '1, 1'b0);
      end
    end
  end

  // READ DATA
  assign A_DOUT = (a_spoiled_own_q || a_spoiled_number_q == a_read_number_q) ? a_random_q : a_data_q;
  assign B_DOUT = (b_spoiled_own_q || b_spoiled_number_q == b_read_number_q) ? b_random_q : b_data_q;

endmodule
