// Fits NACK entries into the grant and sets E1 and ACK_SN.
module srg_build_fit (
  input  logic clk,
  input  logic rst_n,

  input  logic [3:0][11:0] tag_budget,
  input  logic [3:0][10:0] tag_span,

  input  logic token_valid,
  input  logic [1:0] token_tag,
  input  logic token_begin,
  input  logic token_finish,
  input  logic token_final,
  input  logic [2:0] token_count,
  input  logic [3:0][9:0] token_offset,
  input  logic [3:0] token_e3,
  input  logic [3:0][7:0] token_range,
  input  logic [3:0][2:0] token_size,
  input  logic [3:0][4:0] token_prefix,
  input  logic token_so,
  input  logic [15:0] token_so_start,
  input  logic [15:0] token_so_end,

  output logic entry_valid,
  output logic [1:0] entry_tag,
  output logic entry_finish,
  output logic [2:0] entry_count,
  output logic [10:0] entry_position,       // PDU byte of the first entry
  output logic [3:0][9:0] entry_offset,
  output logic [3:0] entry_e1,
  output logic [3:0] entry_e3,
  output logic [3:0][7:0] entry_range,
  output logic [3:0][2:0] entry_size,
  output logic [1:0] entry_so,
  output logic [1:0][15:0] entry_so_start,
  output logic [1:0][15:0] entry_so_end,
  output logic [10:0] entry_length,         // PDU bytes, on a finish
  output logic [10:0] entry_ack_offset,     // ACK_SN - RX_Next, on a finish
  output logic entry_header_e1
);

  localparam logic [10:0] HEADER_BYTES = 11'd3;

  // PER-BUILD STATE
  logic [3:0][11:0] remaining;
  logic [3:0] stopped;
  logic [3:0][9:0] stop_offset;
  logic [3:0] any_entry;
  logic [3:0] held_valid;
  logic [3:0][9:0] held_offset;
  logic [3:0] held_e3;
  logic [3:0][7:0] held_range;
  logic [3:0][2:0] held_size;
  logic [3:0] held_so;
  logic [3:0][15:0] held_so_start;
  logic [3:0][15:0] held_so_end;

  logic [11:0] room;
  logic [3:0] fits;
  logic [2:0] fit_count;
  logic stop_now;
  logic flush;
  logic [10:0] used;
  logic [4:0][11:0] room_after;
  logic hold;
  logic [2:0] list_count;
  logic [2:0] out_count;
  logic entries;

  logic [4:0][9:0] list_offset;
  logic [4:0] list_e3;
  logic [4:0][7:0] list_range;
  logic [4:0][2:0] list_size;
  logic [1:0] list_so;
  logic [1:0][15:0] list_so_start;
  logic [1:0][15:0] list_so_end;
  logic [1:0] last_fit;

  assign hold = held_valid[token_tag];
  assign room = remaining[token_tag];
  assign entries = token_valid && !token_begin && !token_finish && !stopped[token_tag];

  // FIT
  // The room left is formed for every candidate count, and the fit picks one, to keep the
  // subtraction off the compare. Bytes used follow from the room and are not kept.
  always_comb begin
    for (int i = 0; i < 4; i++) begin
      fits[i] = 3'(i) < token_count && (room[11:5] != 7'd0 || token_prefix[i] <= room[4:0]);
    end
    fit_count = 3'd0;
    for (int i = 0; i < 4; i++) begin
      if (fits[i]) begin
        fit_count = 3'(i + 1);
      end
    end
    last_fit = fit_count[1:0] - 2'd1;
    stop_now = fit_count < token_count;
    flush = token_final || stop_now;
    room_after[0] = room;
    for (int i = 0; i < 4; i++) begin
      room_after[i+1] = room - {7'd0, token_prefix[i]};
    end
  end

  assign used = 11'(tag_budget[token_tag] + {1'b0, HEADER_BYTES} - room);

  // HELD ENTRY AND FITTING CANDIDATES
  always_comb begin
    list_offset = '0;
    list_e3 = '0;
    list_range = '0;
    list_size = '0;
    list_so = '0;
    list_so_start = '0;
    list_so_end = '0;
    if (hold) begin
      list_offset[0] = held_offset[token_tag];
      list_e3[0] = held_e3[token_tag];
      list_range[0] = held_range[token_tag];
      list_size[0] = held_size[token_tag];
      list_so[0] = held_so[token_tag];
      list_so_start[0] = held_so_start[token_tag];
      list_so_end[0] = held_so_end[token_tag];
      for (int i = 0; i < 4; i++) begin
        list_offset[i+1] = token_offset[i];
        list_e3[i+1] = token_e3[i];
        list_range[i+1] = token_range[i];
        list_size[i+1] = token_size[i];
      end
      list_so[1] = token_so;
      list_so_start[1] = token_so_start;
      list_so_end[1] = token_so_end;
    end else begin
      for (int i = 0; i < 4; i++) begin
        list_offset[i] = token_offset[i];
        list_e3[i] = token_e3[i];
        list_range[i] = token_range[i];
        list_size[i] = token_size[i];
      end
      list_so[0] = token_so;
      list_so_start[0] = token_so_start;
      list_so_end[0] = token_so_end;
    end
    list_count = fit_count + 3'(hold);
    if (flush || list_count == 3'd0) begin
      out_count = list_count;
    end else begin
      out_count = list_count - 3'd1;
    end
  end

  // STATE
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      held_valid <= 4'd0;
      stopped <= 4'd0;
      any_entry <= 4'd0;
    end else if (token_valid && token_begin) begin
      held_valid[token_tag] <= 1'b0;
      stopped[token_tag] <= 1'b0;
      any_entry[token_tag] <= 1'b0;
    end else if (entries) begin
      if (flush) begin
        held_valid[token_tag] <= 1'b0;
      end else if (fit_count != 3'd0) begin
        held_valid[token_tag] <= 1'b1;
      end
      if (stop_now) begin
        stopped[token_tag] <= 1'b1;
      end
      if (fit_count != 3'd0) begin
        any_entry[token_tag] <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (token_valid && token_begin) begin
      remaining[token_tag] <= tag_budget[token_tag];
    end else if (entries) begin
      remaining[token_tag] <= room_after[fit_count];
      if (stop_now) begin
        stop_offset[token_tag] <= token_offset[fit_count[1:0]];
      end
      if (!flush && fit_count != 3'd0) begin
        held_offset[token_tag] <= token_offset[last_fit];
        held_e3[token_tag] <= token_e3[last_fit];
        held_range[token_tag] <= token_range[last_fit];
        held_size[token_tag] <= token_size[last_fit];
        held_so[token_tag] <= token_so && last_fit == 2'd0;
        held_so_start[token_tag] <= token_so_start;
        held_so_end[token_tag] <= token_so_end;
      end
    end
  end

  // ENTRIES OUT
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      entry_valid <= 1'b0;
    end else begin
      entry_valid <= (token_valid && token_finish) || (entries && out_count != 3'd0);
    end
  end

  always_ff @(posedge clk) begin
    entry_tag <= token_tag;
    entry_finish <= token_finish;
    entry_count <= out_count;
    entry_position <= used - (hold ? {8'd0, held_size[token_tag]} : 11'd0);
    for (int i = 0; i < 4; i++) begin
      entry_offset[i] <= list_offset[i];
      entry_e3[i] <= list_e3[i];
      entry_range[i] <= list_range[i];
      entry_size[i] <= list_size[i];
      entry_e1[i] <= !(flush && 3'(i + 1) == out_count);
    end
    entry_so <= list_so;
    entry_so_start <= list_so_start;
    entry_so_end <= list_so_end;
    entry_length <= used;
    entry_ack_offset <= stopped[token_tag] ? {1'b0, stop_offset[token_tag]} : tag_span[token_tag];
    entry_header_e1 <= any_entry[token_tag];
  end

endmodule
