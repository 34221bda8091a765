// Global timestamp ready: one flop beside the ts_ready pin, fed back to every partition.
module ready_join
  import srr_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic [PARTITIONS-1:0] part_ready,
  output logic                  ts_ready
);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ts_ready <= 1'b0;
    end else begin
      ts_ready <= &part_ready;
    end
  end

endmodule
