// Row accumulators, one per build.
module srg_build_rows (
  input  logic clk,
  input  logic rst_n,

  input  logic [3:0][5:0] tag_base,

  input  logic place_valid,
  input  logic [1:0] place_tag,
  input  logic place_finish,
  input  logic [255:0] place_bytes,
  input  logic [31:0] place_mask,
  input  logic [31:0] place_mask_high,
  input  logic [31:0] place_mask_low,
  input  logic place_wrap,
  input  logic [5:0] place_row,
  input  logic [10:0] place_length,
  input  logic [23:0] place_header,

  output logic write_valid,
  output logic [5:0] write_address,
  output logic [255:0] write_data,

  output logic finish_valid,
  output logic [1:0] finish_tag,
  output logic [10:0] finish_length,
  output logic finish_direct,               // header went out with the last row
  output logic [23:0] finish_header
);

  logic [3:0][255:0] row;
  logic [255:0] current;
  logic [255:0] merged;
  logic [255:0] completed;
  logic [255:0] spilled;
  logic [5:0] base;
  logic single_row;

  assign current = row[place_tag];
  assign base = tag_base[place_tag];
  assign single_row = place_length[10:5] == 6'd0;

  // BYTE MERGE
  always_comb begin
    for (int j = 0; j < 32; j++) begin
      merged[8*j +: 8] = place_mask[j] ? place_bytes[8*j +: 8] : current[8*j +: 8];
      completed[8*j +: 8] = place_mask_high[j] ? place_bytes[8*j +: 8] : current[8*j +: 8];
      spilled[8*j +: 8] = place_mask_low[j] ? place_bytes[8*j +: 8] : 8'd0;
    end
  end

  // ROW WRITES
  always_comb begin
    write_valid = 1'b0;
    write_address = base + place_row;
    write_data = completed;
    if (place_valid && place_finish) begin
      write_valid = place_length[4:0] != 5'd0;
      write_address = base + place_length[10:5];
      write_data = single_row ? {current[255:24], place_header} : current;
    end else if (place_valid) begin
      write_valid = place_wrap;
    end
  end

  assign finish_valid = place_valid && place_finish;
  assign finish_tag = place_tag;
  assign finish_length = place_length;
  assign finish_direct = single_row;
  assign finish_header = place_header;

  // ACCUMULATORS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      row <= '0;
    end else if (place_valid) begin
      if (place_finish) begin
        row[place_tag] <= '0;
      end else if (place_wrap) begin
        row[place_tag] <= spilled;
      end else begin
        row[place_tag] <= merged;
      end
    end
  end

endmodule
