// Glitch-prone static clock select, switched only while both clocks are stopped.
module srg_clock_mux (
  input  logic clk0,
  input  logic clk1,
  input  logic select,
  output logic clk_out
);

  // Kept as one cell so the clock tree builder and the timer see a single mux
  (* keep *) logic selected;

  assign selected = select ? clk1 : clk0;
  assign clk_out = selected;

endmodule
