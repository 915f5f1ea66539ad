// Thermometer decode of a 9-bit position: bit i is set when i is below the value.
module srg_slice_thermometer (
  input  logic [8:0]   value,
  output logic [511:0] below
);

  // Position i is split into a 16-entry group and a 32-entry offset
  logic [15:0] group_below;
  logic [15:0] group_equal;
  logic [31:0] offset_below;

  for (genvar g = 0; g < 16; g++) begin : g_group
    assign group_below[g] = 4'(g) < value[8:5];
    assign group_equal[g] = 4'(g) == value[8:5];
  end

  for (genvar k = 0; k < 32; k++) begin : g_offset
    assign offset_below[k] = 5'(k) < value[4:0];
  end

  for (genvar i = 0; i < 512; i++) begin : g_bit
    assign below[i] = group_below[i / 32] | (group_equal[i / 32] & offset_below[i % 32]);
  end

endmodule
