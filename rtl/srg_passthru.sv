// One register stage of the south-to-north pass-through bus.
module srg_passthru (
  input  logic         clk,
  input  logic         scan_en,
  input  logic         in_valid,
  input  logic [7:0]   in_tag,
  input  logic [511:0] in_data,
  output logic         out_valid,
  output logic [7:0]   out_tag,
  output logic [511:0] out_data
);

  // The bus spans the die width, so each 64-bit lane has its own gate to keep every gated tree local
  localparam int LANES = 8;
  localparam int LANE_BITS = 64;

  // VALID
  // No reset: the bus has no ready and its neighbours fix its latency, so it carries every beat
  // through a core reset. It is known two cycles after pt_in_valid is.
  always_ff @(posedge clk) begin
    out_valid <= in_valid;
  end

  // TAG
  logic tag_clk;

  srg_clock_gate u_tag_clock_gate (
    .clk       (clk),
    .enable    (in_valid),
    .scan_en   (scan_en),
    .gated_clk (tag_clk)
  );

  always_ff @(posedge tag_clk) begin
    out_tag <= in_tag;
  end

  // DATA LANES
  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    logic lane_clk;
    logic [LANE_BITS-1:0] lane_data;

    srg_clock_gate u_clock_gate (
      .clk       (clk),
      .enable    (in_valid),
      .scan_en   (scan_en),
      .gated_clk (lane_clk)
    );

    always_ff @(posedge lane_clk) begin
      lane_data <= in_data[lane*LANE_BITS +: LANE_BITS];
    end

    assign out_data[lane*LANE_BITS +: LANE_BITS] = lane_data;
  end

endmodule
