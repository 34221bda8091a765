`timescale 1ns/1ps

package scan_capture_pkg;
  string phase = "start";
  int    asserted;
endpackage

// RESET PIN WATCH
// Bound into every kit cell with an asynchronous reset or set. The raw reset
// pins are held inactive, so a pin that is ever anything but 1 after time 0
// was driven from scanned state.
module scan_capture_watch (
  input logic reset_n
);

  string flop = $sformatf("%m");

  task automatic check();
    if (reset_n !== 1'b1) begin
      scan_capture_pkg::asserted++;
      if (scan_capture_pkg::asserted <= 20) begin
        $display("CAPTURE reset pin %s is %b in %s", flop, reset_n, scan_capture_pkg::phase);
      end
    end
  endtask

  initial #1 check();
  always @(reset_n) if ($time > 0) check();

endmodule

bind sg13g2_dfrbp_1   scan_capture_watch u_watch_reset (.reset_n(RESET_B));
bind sg13g2_dfrbp_2   scan_capture_watch u_watch_reset (.reset_n(RESET_B));
bind sg13g2_dfrbpq_1  scan_capture_watch u_watch_reset (.reset_n(RESET_B));
bind sg13g2_dfrbpq_2  scan_capture_watch u_watch_reset (.reset_n(RESET_B));
bind sg13g2_sdfrbp_1  scan_capture_watch u_watch_reset (.reset_n(RESET_B));
bind sg13g2_sdfrbp_2  scan_capture_watch u_watch_reset (.reset_n(RESET_B));
bind sg13g2_sdfrbpq_1 scan_capture_watch u_watch_reset (.reset_n(RESET_B));
bind sg13g2_sdfrbpq_2 scan_capture_watch u_watch_reset (.reset_n(RESET_B));
bind sg13g2_sdfbbp_1  scan_capture_watch u_watch_reset (.reset_n(RESET_B));
bind sg13g2_sdfbbp_1  scan_capture_watch u_watch_set (.reset_n(SET_B));
bind sg13g2_dlhr_1    scan_capture_watch u_watch_reset (.reset_n(RESET_B));
bind sg13g2_dlhrq_1   scan_capture_watch u_watch_reset (.reset_n(RESET_B));
bind sg13g2_dllr_1    scan_capture_watch u_watch_reset (.reset_n(RESET_B));
bind sg13g2_dllrq_1   scan_capture_watch u_watch_reset (.reset_n(RESET_B));

// LOAD, CAPTURE AND UNLOAD
// Marked flops get a fixed load value, every other flop a random one. After
// one capture edge each chain is shifted out, and position p (counted from
// scan_out) is the bit sampled p cycles into the unload.
module scan_capture_driver #(
  parameter int CHAINS = 4
) (
  output logic              clk,
  output logic              scan_en,
  output logic [CHAINS-1:0] scan_in,
  input  logic [CHAINS-1:0] scan_out
);

  localparam real PERIOD = 40.0;    // scan_clk

  int   length [CHAINS];
  int   longest;
  int   seed;
  int   marks;
  int   mark_chain [$];
  int   mark_position [$];
  bit   mark_value [$];
  bit   loaded [CHAINS][$];
  logic sampled [CHAINS][$];

  task automatic clock_edge();
    #(PERIOD / 2 - 1.0);
    for (int c = 0; c < CHAINS; c++) sampled[c].push_back(scan_out[c]);
    #1.0 clk = 1'b1;
    #(PERIOD / 2) clk = 1'b0;
  endtask

  initial begin
    clk = 1'b0;
    scan_en = 1'b1;
    scan_in = '0;
    longest = 0;
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    for (int c = 0; c < CHAINS; c++) begin
      if (!$value$plusargs($sformatf("length%0d=%%d", c), length[c])) begin
        $display("CAPTURE chain %0d has no length", c);
        $fatal(1);
      end
      if (length[c] > longest) longest = length[c];
    end
    if (!$value$plusargs("marks=%d", marks)) marks = 0;
    for (int m = 0; m < marks; m++) begin
      string text;
      int chain;
      int position;
      int value;
      if (!$value$plusargs($sformatf("mark%0d=%%s", m), text) ||
          $sscanf(text, "%d,%d,%d", chain, position, value) != 3) begin
        $display("CAPTURE mark %0d is not given as chain,position,value", m);
        $fatal(1);
      end
      mark_chain.push_back(chain);
      mark_position.push_back(position);
      mark_value.push_back(value[0]);
    end
    void'($urandom(seed));

    // Load
    scan_capture_pkg::phase = "load";
    for (int t = 0; t < longest; t++) begin
      for (int c = 0; c < CHAINS; c++) begin
        bit value;
        value = 1'($urandom());
        for (int m = 0; m < marks; m++) begin
          if (mark_chain[m] == c && load_cycle(c, mark_position[m]) == t) value = mark_value[m];
        end
        scan_in[c] = value;
        loaded[c].push_back(value);
      end
      clock_edge();
    end

    // Capture
    scan_capture_pkg::phase = "capture";
    scan_en = 1'b0;
    clock_edge();
    scan_en = 1'b1;

    // Unload
    scan_capture_pkg::phase = "unload";
    for (int t = 0; t < longest; t++) begin
      for (int c = 0; c < CHAINS; c++) scan_in[c] = 1'($urandom());
      clock_edge();
    end

    report();
    $finish;
  end

  // The first bits shifted in travel furthest.
  function automatic int load_cycle(int c, int position);
    return longest - length[c] + position;
  endfunction

  function automatic logic unloaded(int c, int position);
    return sampled[c][longest + 1 + position];
  endfunction

  task automatic report();
    int changed;
    int total;
    for (int m = 0; m < marks; m++) begin
      $display("CAPTURE mark %0d chain %0d position %0d loaded %b unloaded %b", m, mark_chain[m],
               mark_position[m], mark_value[m], unloaded(mark_chain[m], mark_position[m]));
    end
    changed = 0;
    total = 0;
    for (int c = 0; c < CHAINS; c++) begin
      for (int p = 0; p < length[c]; p++) begin
        total++;
        if (unloaded(c, p) !== logic'(loaded[c][load_cycle(c, p)])) changed++;
      end
    end
    $display("CAPTURE changed %0d of %0d flops", changed, total);
    $display("CAPTURE reset pins asserted %0d", scan_capture_pkg::asserted);
  endtask

endmodule

// PARTITION
module scan_capture_srr_partition;

  logic       clk;
  logic       scan_en;
  logic [3:0] scan_in;
  logic [3:0] scan_out;

  scan_capture_driver #(.CHAINS(4)) u_driver (
    .clk      (clk),
    .scan_en  (scan_en),
    .scan_in  (scan_in),
    .scan_out (scan_out)
  );

  // Functional inputs stay open, so flops that take them capture X. The
  // check reads only the reset pins and the marked flops.
  srr_partition u_dut (
    .clk      (clk),
    .rst_n    (1'b1),
    .scan_en  (scan_en),
    .scan_in  (scan_in),
    .scan_out (scan_out)
  );

endmodule

// TOP
module scan_capture_srr_top;

  logic        clk;
  logic        scan_en;
  logic [19:0] scan_in;
  logic [19:0] scan_out;

  scan_capture_driver #(.CHAINS(20)) u_driver (
    .clk      (clk),
    .scan_en  (scan_en),
    .scan_in  (scan_in),
    .scan_out (scan_out)
  );

  srr_top u_dut (
    .clk       (clk),
    .axi_clk   (clk),
    .rst_n     (1'b1),
    .axi_rst_n (1'b1),
    .scan_en   (scan_en),
    .scan_mode (1'b1),
    .scan_in   (scan_in),
    .scan_out  (scan_out)
  );

endmodule
