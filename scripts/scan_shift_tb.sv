`timescale 1ns/1ps

// SHIFT AND COMPARE
// Each chain gets its own random bit stream. A chain of length L must give
// on scan_out, just before each rising edge t, the bit it took at edge t - L.
module scan_shift_driver #(
  parameter int CHAINS = 4
) (
  output logic              clk,
  output logic [CHAINS-1:0] scan_in,
  input  logic [CHAINS-1:0] scan_out
);

  localparam real PERIOD = 40.0;    // scan_clk
  localparam int  TAIL = 96;        // pattern bits compared behind the longest chain

  int expected [CHAINS];
  int longest;
  int cycles;
  int seed;
  bit stream_in [CHAINS][$];
  logic stream_out [CHAINS][$];

  initial begin
    clk = 1'b0;
    scan_in = '0;
    longest = 0;
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    for (int c = 0; c < CHAINS; c++) begin
      string name;
      name = $sformatf("length%0d=%%d", c);
      if (!$value$plusargs(name, expected[c])) begin
        $display("SCAN chain %0d has no expected length", c);
        $fatal(1);
      end
      if (expected[c] > longest) longest = expected[c];
    end
    cycles = longest + TAIL;
    void'($urandom(seed));

    // Outputs are sampled half a period after the falling edge, just before
    // the rising one, and new inputs go on at the falling edge.
    for (int t = 0; t < cycles; t++) begin
      for (int c = 0; c < CHAINS; c++) begin
        bit value;
        value = 1'($urandom());
        scan_in[c] = value;
        stream_in[c].push_back(value);
      end
      #(PERIOD / 2 - 1.0);
      for (int c = 0; c < CHAINS; c++) stream_out[c].push_back(scan_out[c]);
      #1.0 clk = 1'b1;
      #(PERIOD / 2) clk = 1'b0;
    end

    for (int c = 0; c < CHAINS; c++) report_chain(c);
    $finish;
  end

  // The first length whose shifted input matches every compared output bit,
  // or -1. A chain cut anywhere shows only X, or a constant, after the cut.
  function automatic int measured_length(int c);
    for (int length = 1; length + TAIL <= cycles; length++) begin
      bit same;
      same = 1'b1;
      for (int t = length; t < cycles && same; t++) begin
        if (stream_out[c][t] !== logic'(stream_in[c][t - length])) same = 1'b0;
      end
      if (same) return length;
    end
    return -1;
  endfunction

  task automatic report_chain(int c);
    int length;
    int unknown;
    length = measured_length(c);
    unknown = 0;
    for (int t = cycles - TAIL; t < cycles; t++) begin
      if ($isunknown(stream_out[c][t])) unknown++;
    end
    $display("SCAN chain %0d expected %0d measured %0d unknown %0d", c, expected[c], length, unknown);
  endtask

endmodule

// PARTITION
module scan_shift_srr_partition;

  logic       clk;
  logic [3:0] scan_in;
  logic [3:0] scan_out;

  scan_shift_driver #(.CHAINS(4)) u_driver (
    .clk      (clk),
    .scan_in  (scan_in),
    .scan_out (scan_out)
  );

  // Functional inputs are left open: in shift every flop takes its scan input.
  srr_partition u_dut (
    .clk      (clk),
    .rst_n    (1'b1),
    .scan_en  (1'b1),
    .scan_in  (scan_in),
    .scan_out (scan_out)
  );

endmodule

// TOP
module scan_shift_srr_top;

  logic        clk;
  logic [19:0] scan_in;
  logic [19:0] scan_out;

  scan_shift_driver #(.CHAINS(20)) u_driver (
    .clk      (clk),
    .scan_in  (scan_in),
    .scan_out (scan_out)
  );

  // The tester drives one shift clock into both clock pins, and scan_mode
  // hands the resets to the raw pins, which are held inactive.
  srr_top u_dut (
    .clk       (clk),
    .axi_clk   (clk),
    .rst_n     (1'b1),
    .axi_rst_n (1'b1),
    .scan_en   (1'b1),
    .scan_mode (1'b1),
    .scan_in   (scan_in),
    .scan_out  (scan_out)
  );

endmodule
