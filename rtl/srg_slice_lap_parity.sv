// Lap parity that each bit of one bitmap word must hold to read received.
module srg_slice_lap_parity (
  input  logic         word,
  input  logic [10:0]  base,            // window base, bits 10:0
  output logic [511:0] parity
);

  logic [511:0] below_base;
  logic         word_before;
  logic         word_same;

  srg_slice_thermometer u_below_base (
    .value (base[8:0]),
    .below (below_base)
  );

  // Positions below the base's own position map to the next lap
  assign word_before = !word && base[9];
  assign word_same = word == base[9];

  for (genvar i = 0; i < 512; i++) begin : g_bit
    assign parity[i] = base[10] ^ (word_before | (word_same & below_base[i]));
  end

endmodule
