// Core-side status for the registers: frame count and events held for two core cycles.
module core_status
  import srr_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,
  input  logic [PARTITIONS-1:0] skipped_lsb,     // bit 0 of each partition's skip count
  input  logic                  frame_done,
  input  logic                  frame_dropped,
  output logic [15:0]           frames,
  output logic [4:0]            events           // [3:0] zone skipped, [4] frame dropped
);

  logic [PARTITIONS-1:0] skipped_seen;
  logic [4:0]            event_q;
  logic [4:0]            event_hold;
  logic                  frames_load;
  logic                  frames_clk;

  // EVENTS
  // A skip count only steps by one, so a change of its bit 0 marks a skip.
  // Each event is held for two core cycles, because axi_clk samples every
  // other core edge.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      skipped_seen <= '0;
      event_q <= '0;
      event_hold <= '0;
    end else begin
      skipped_seen <= skipped_lsb;
      event_q <= {frame_dropped, skipped_lsb ^ skipped_seen};
      event_hold <= event_q;
    end
  end

  assign events = event_q | event_hold;

  // FRAME COUNT
  assign frames_load = frame_done && (frames != 16'hFFFF);

  clock_gate u_frames_gate (
    .clk       (clk),
    .enable    (frames_load),
    .scan_en   (scan_en),
    .gated_clk (frames_clk)
  );

  always_ff @(posedge frames_clk or negedge rst_n) begin
    if (!rst_n) begin
      frames <= '0;
    end else begin
      frames <= frames + 16'd1;
    end
  end

endmodule
