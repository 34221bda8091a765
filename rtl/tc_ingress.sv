// Channel register for the timing controller inputs, fanned out to the partitions.
module tc_ingress
  import srr_pkg::*;
(
  input  logic              clk,
  input  logic              rst_n,
  input  logic              tc_zone_start,
  input  logic [ZONE_W-1:0] tc_zone,
  input  logic [1:0]        tc_subphase,
  input  logic              tc_shot,
  output logic              zone_start,
  output logic [ZONE_W-1:0] zone,
  output logic [1:0]        subphase,
  output logic              shot
);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      zone_start <= 1'b0;
      zone <= '0;
      subphase <= '0;
      shot <= 1'b0;
    end else begin
      zone_start <= tc_zone_start;
      zone <= tc_zone;
      subphase <= tc_subphase;
      shot <= tc_shot;
    end
  end

endmodule
