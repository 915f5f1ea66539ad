// Encodes STATUS PDU bytes (TS 38.322 section 6.2.2.5, 18-bit SN) and places them in the row.
module srg_build_format (
  input  logic clk,
  input  logic rst_n,

  input  logic [3:0][17:0] tag_rx_next,

  input  logic entry_valid,
  input  logic [1:0] entry_tag,
  input  logic entry_finish,
  input  logic [2:0] entry_count,
  input  logic [10:0] entry_position,
  input  logic [3:0][9:0] entry_offset,
  input  logic [3:0] entry_e1,
  input  logic [3:0] entry_e3,
  input  logic [3:0][7:0] entry_range,
  input  logic [3:0][2:0] entry_size,
  input  logic [1:0] entry_so,
  input  logic [1:0][15:0] entry_so_start,
  input  logic [1:0][15:0] entry_so_end,
  input  logic [10:0] entry_length,
  input  logic [10:0] entry_ack_offset,
  input  logic entry_header_e1,

  output logic place_valid,
  output logic [1:0] place_tag,
  output logic place_finish,
  output logic [255:0] place_bytes,
  output logic [31:0] place_mask,
  output logic [31:0] place_mask_high,     // new bytes in the current row
  output logic [31:0] place_mask_low,      // new bytes spilling into the next row
  output logic place_wrap,                 // the current row is complete
  output logic [5:0] place_row,
  output logic [10:0] place_length,
  output logic [23:0] place_header
);

  // ENCODE
  logic [17:0] rx_next;
  logic [3:0][17:0] nack_sn;
  logic [3:0][55:0] encoded;
  logic [3:1][4:0] start_byte;
  logic [4:0] total_bytes;
  logic [17:0] ack_sn;

  logic code_valid;
  logic [1:0] code_tag;
  logic code_finish;
  logic [3:0][55:0] code_entry;
  logic [3:1][3:0] code_start;
  logic [4:0] code_total;
  logic [10:0] code_position;
  logic [10:0] code_length;
  logic [23:0] code_header;

  logic [7:0] rx_next_high_step;
  logic [6:0] rx_next_ack_step;
  logic [10:0] nack_low;
  logic [11:0] ack_low;

  // Offsets add to the low bits, and the high bits only take the carry
  assign rx_next = tag_rx_next[entry_tag];
  assign rx_next_high_step = rx_next[17:10] + 8'd1;
  assign rx_next_ack_step = rx_next[17:11] + 7'd1;
  assign ack_low = {1'b0, rx_next[10:0]} + {1'b0, entry_ack_offset};
  assign ack_sn = {ack_low[11] ? rx_next_ack_step : rx_next[17:11], ack_low[10:0]};

  always_comb begin
    for (int i = 0; i < 4; i++) begin
      nack_low = {1'b0, rx_next[9:0]} + {1'b0, entry_offset[i]};
      nack_sn[i] = {nack_low[10] ? rx_next_high_step : rx_next[17:10], nack_low[9:0]};
      encoded[i] = '0;
      if (3'(i) < entry_count) begin
        encoded[i][7:0] = nack_sn[i][17:10];
        encoded[i][15:8] = nack_sn[i][9:2];
        encoded[i][23:16] = {nack_sn[i][1:0], entry_e1[i], 1'b0, entry_e3[i], 3'b000};
        if (i < 2 && entry_so[i % 2]) begin
          encoded[i][20] = 1'b1;
          encoded[i][31:24] = entry_so_start[i % 2][15:8];
          encoded[i][39:32] = entry_so_start[i % 2][7:0];
          encoded[i][47:40] = entry_so_end[i % 2][15:8];
          encoded[i][55:48] = entry_so_end[i % 2][7:0];
        end else if (entry_e3[i]) begin
          encoded[i][31:24] = entry_range[i];
        end
      end
    end
  end

  // Sizes are taken whole here and the count picks the total, to keep the adders off the
  // count decode.
  always_comb begin
    start_byte[1] = {2'b00, entry_size[0]};
    start_byte[2] = {2'b00, entry_size[0]} + {2'b00, entry_size[1]};
    start_byte[3] = {2'b00, entry_size[0]} + {2'b00, entry_size[1]} + {2'b00, entry_size[2]};
    case (entry_count)
      3'd1: total_bytes = start_byte[1];
      3'd2: total_bytes = start_byte[2];
      3'd3: total_bytes = start_byte[3];
      3'd4: total_bytes = start_byte[3] + {2'b00, entry_size[3]};
      default: total_bytes = 5'd0;
    endcase
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      code_valid <= 1'b0;
    end else begin
      code_valid <= entry_valid;
    end
  end

  always_ff @(posedge clk) begin
    code_tag <= entry_tag;
    code_finish <= entry_finish;
    code_entry <= encoded;
    for (int i = 1; i < 4; i++) begin
      code_start[i] <= start_byte[i][3:0];
    end
    code_total <= entry_finish ? 5'd0 : total_bytes;
    code_position <= entry_position;
    code_length <= entry_length;
    code_header <= {ack_sn[5:0], entry_header_e1, 1'b0, ack_sn[13:6], 4'b0000, ack_sn[17:14]};
  end

  // PACK
  logic [127:0] packed_bytes;
  logic pack_valid;
  logic [1:0] pack_tag;
  logic pack_finish;
  logic [127:0] pack_bytes;
  logic [4:0] pack_total;
  logic [10:0] pack_position;
  logic [10:0] pack_length;
  logic [23:0] pack_header;

  // The second entry starts within 7 bytes and the others within 15, so the shifts are cut
  // to those widths.
  always_comb begin
    packed_bytes = {72'd0, code_entry[0]};
    packed_bytes = packed_bytes | ({72'd0, code_entry[1]} << {code_start[1][2:0], 3'b000});
    packed_bytes = packed_bytes | ({72'd0, code_entry[2]} << {code_start[2], 3'b000});
    packed_bytes = packed_bytes | ({72'd0, code_entry[3]} << {code_start[3], 3'b000});
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pack_valid <= 1'b0;
    end else begin
      pack_valid <= code_valid;
    end
  end

  always_ff @(posedge clk) begin
    pack_tag <= code_tag;
    pack_finish <= code_finish;
    pack_bytes <= packed_bytes;
    pack_total <= code_total;
    pack_position <= code_position;
    pack_length <= code_length;
    pack_header <= code_header;
  end

  // ROTATE INTO THE ROW
  logic [4:0] column;
  logic [255:0] wide_bytes;
  logic [255:0] rotated_bytes;
  logic [31:0] count_mask;
  logic [31:0] rotated_mask;
  logic [31:0] at_or_above;
  logic row_full;

  assign column = pack_position[4:0];
  assign wide_bytes = {128'd0, pack_bytes};
  assign rotated_bytes = (wide_bytes << {column, 3'b000}) | (wide_bytes >> (9'd256 - {1'b0, column, 3'b000}));
  assign count_mask = (32'd1 << pack_total) - 32'd1;
  assign rotated_mask = (count_mask << column) | (count_mask >> (6'd32 - {1'b0, column}));
  assign at_or_above = ~((32'd1 << column) - 32'd1);
  assign row_full = {1'b0, column} + {1'b0, pack_total} >= 6'd32;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      place_valid <= 1'b0;
    end else begin
      place_valid <= pack_valid;
    end
  end

  always_ff @(posedge clk) begin
    place_tag <= pack_tag;
    place_finish <= pack_finish;
    place_bytes <= rotated_bytes;
    place_mask <= rotated_mask;
    place_mask_high <= rotated_mask & at_or_above;
    place_mask_low <= rotated_mask & ~at_or_above;
    place_wrap <= row_full;
    place_row <= pack_position[10:5];
    place_length <= pack_length;
    place_header <= pack_header;
  end

endmodule
