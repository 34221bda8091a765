// Point stream port with a two-entry skid buffer, so pt_ready reaches only flops.
module point_out
  import srr_pkg::*;
(
  input  logic               clk,
  input  logic               rst_n,
  input  logic               scan_en,
  input  logic               in_valid,
  input  logic [POINT_W-1:0] in_data,
  output logic               in_ready,
  output logic               pt_valid,
  output logic [POINT_W-1:0] pt_data,
  input  logic               pt_ready
);

  logic               in_take;
  logic               out_open;
  logic               skid_valid;
  logic               skid_valid_next;
  logic [POINT_W-1:0] skid_data;
  logic               skid_clk;

  assign in_take = in_valid && in_ready;
  assign out_open = !pt_valid || pt_ready;

  // A point goes to the skid register only when the output is held, but the
  // register loads on every accepted point so that pt_ready stays off its gate.
  assign skid_valid_next = skid_valid ? !out_open : (in_take && !out_open);

  // OUTPUT STAGE
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pt_valid <= 1'b0;
      pt_data <= '0;
    end else if (out_open) begin
      pt_valid <= skid_valid || in_take;
      if (skid_valid) begin
        pt_data <= skid_data;
      end else if (in_take) begin
        pt_data <= in_data;
      end
    end
  end

  // SKID STAGE
  clock_gate u_skid_gate (
    .clk       (clk),
    .enable    (in_take),
    .scan_en   (scan_en),
    .gated_clk (skid_clk)
  );

  always_ff @(posedge skid_clk or negedge rst_n) begin
    if (!rst_n) begin
      skid_data <= '0;
    end else begin
      skid_data <= in_data;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      skid_valid <= 1'b0;
      in_ready <= 1'b0;
    end else begin
      skid_valid <= skid_valid_next;
      in_ready <= !skid_valid_next;
    end
  end

endmodule
