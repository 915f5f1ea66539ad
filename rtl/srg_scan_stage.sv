// Register between the scan input ports and a hardened block's chains, on the block's clock.
module srg_scan_stage #(
  parameter int WIDTH = 8
) (
  input  logic             clk,
  input  logic [WIDTH-1:0] scan_in,
  output logic [WIDTH-1:0] scan_stage
);

  // The tester's scan inputs are timed against the mean arrival of the registers that take
  // them. A block's own registers are out of sight at the top, so its chains start here.
  always_ff @(posedge clk) begin
    scan_stage <= scan_in;
  end

endmodule
