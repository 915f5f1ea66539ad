// Turns one piece of a bitmap word into its missing mask within the scan range.
module srg_slice_normalize (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         load_read,       // read registers hold this piece's word
  input  logic         load_hold,       // third piece, from the held start word
  input  logic         capture_hold,
  input  logic [511:0] read_data,
  input  logic         hit,
  input  logic [511:0] last_write,
  input  logic [511:0] parity,
  input  logic [8:0]   low,             // piece covers positions [low, high)
  input  logic [9:0]   high,
  input  logic         last_in,
  input  logic         consume,
  output logic         missing_valid,
  output logic [511:0] missing,
  output logic         missing_last
);

  logic [511:0] merged;
  logic [511:0] source;
  logic [511:0] held;
  logic [511:0] below_low;
  logic [511:0] below_high;
  logic [511:0] in_range;

  // IN-FLIGHT MERGE
  assign merged = hit ? last_write : read_data;
  assign source = load_hold ? held : merged;

  always_ff @(posedge clk) begin
    if (capture_hold) begin
      held <= merged;
    end
  end

  // RANGE MASK
  srg_slice_thermometer u_below_low (
    .value (low),
    .below (below_low)
  );

  srg_slice_thermometer u_below_high (
    .value (high[8:0]),
    .below (below_high)
  );

  assign in_range = ~below_low & (below_high | {512{high[9]}});

  // MISSING REGISTER
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      missing_valid <= 1'b0;
    end else if (load_read || load_hold) begin
      missing_valid <= 1'b1;
    end else if (consume) begin
      missing_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (load_read || load_hold) begin
      missing <= (source ^ parity) & in_range;
      missing_last <= last_in;
    end
  end

endmodule
