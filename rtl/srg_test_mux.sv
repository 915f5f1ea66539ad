// Static select between a functional and a test signal, built from two kit cells.
module srg_test_mux (
  input  logic functional,
  input  logic test,
  input  logic test_mode,
  output logic selected
);

  logic test_mode_n;

  // Kit cells, so that case analysis on test_mode leaves exactly one input timed
  INVx1_ASAP7_75t_R u_select_inverter (
    .A (test_mode),
    .Y (test_mode_n)
  );

  AO22x1_ASAP7_75t_R u_cell (
    .A1 (test),
    .A2 (test_mode),
    .B1 (functional),
    .B2 (test_mode_n),
    .Y  (selected)
  );

endmodule
