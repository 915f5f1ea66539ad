// Round-robin merge of the slices' build records.
module srg_build_merge (
  input  logic clk,
  input  logic rst_n,

  input  logic [3:0] rec_valid,
  output logic [3:0] rec_ready,
  input  logic [7:0] rec_tag,
  input  logic [3:0] rec_kind,
  input  logic [3:0] rec_last,
  input  logic [11:0] rec_count,
  input  logic [159:0] rec_offset,
  input  logic [159:0] rec_length,

  input  logic bld_info_valid,
  input  logic [1:0] bld_info_tag,
  input  logic [17:0] bld_info_rx_next,
  input  logic [10:0] bld_info_highest_status,   // low bits suffice for the span
  input  logic tag_release_valid,
  input  logic [1:0] tag_release,
  output logic [3:0][17:0] tag_rx_next,
  output logic [3:0][10:0] tag_span,        // RX_Highest_Status - RX_Next

  input  logic [3:0] slice_active,
  input  logic [3:0][1:0] slice_tag,
  output logic [3:0] slice_done,

  input  logic advance,
  input  logic advance_next,

  output logic item_valid,
  output logic [1:0] item_tag,
  output logic item_kind,
  output logic item_last,
  output logic [2:0] item_count,
  output logic [3:0][9:0] item_offset,
  output logic [3:0][10:0] item_length,
  output logic item_seg_valid,
  output logic [17:0] item_seg_sn,
  output logic [15:0] item_seg_lo,
  output logic [15:0] item_seg_hi,
  output logic item_seg_last
);

  import srg_pkg::*;

  logic [3:0] info_ready;
  logic [10:0] info_span;
  logic [3:0] captured;                     // the slice's entry holds a record
  logic [3:0][1:0] captured_tag;
  logic [3:0] captured_kind;
  logic [3:0] captured_last;
  logic [3:0][2:0] captured_count;
  logic [3:0][39:0] captured_offset;
  logic [3:0][39:0] captured_length;
  logic [3:0] serve;                        // one-hot, the entry taken this cycle if it holds a record
  logic [3:0] take;
  logic taking;
  logic [1:0] selected;
  logic selected_last;
  logic selected_kind;
  logic [2:0] selected_count;
  logic split;
  logic split_second;
  logic split_second_next;
  logic [3:0] eligible;
  logic [3:0] held;
  logic [3:0] waiting;
  logic [3:0] continuing;
  logic [1:0] last_served;
  logic [1:0] served;
  logic [3:0] pick;
  logic [1:0] order;
  logic [3:0] serve_next;
  logic [3:0] empty_next;
  logic [39:0] item_offsets;               // four ranges, or the header's segment SN and flags
  logic [39:0] item_lengths;               // four ranges, or the header's byte range

  // BUILD INFORMATION
  // The scan is at most 1,024 SNs, so the low 11 bits of the difference carry it
  assign info_span = bld_info_highest_status[10:0] - bld_info_rx_next[10:0];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      info_ready <= 4'd0;
    end else begin
      for (int t = 0; t < 4; t++) begin
        if (bld_info_valid && bld_info_tag == 2'(t)) begin
          info_ready[t] <= 1'b1;
        end else if (tag_release_valid && tag_release == 2'(t)) begin
          info_ready[t] <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (bld_info_valid) begin
      tag_rx_next[bld_info_tag] <= bld_info_rx_next;
      tag_span[bld_info_tag] <= info_span;
    end
  end

  // RECORD CAPTURE
  // Every slice's record is registered in its own entry before any merge logic, because the
  // record buses cross most of the die. An entry loads while its ready is high. Ready is raised
  // only for an entry that is empty or taken in that cycle, and a record is never overwritten.
  always_ff @(posedge clk) begin
    for (int k = 0; k < 4; k++) begin
      if (rec_ready[k]) begin
        captured_tag[k] <= rec_tag[2*k +: 2];
        captured_kind[k] <= rec_kind[k];
        captured_last[k] <= rec_last[k];
        captured_count[k] <= rec_count[3*k +: 3];
        captured_offset[k] <= rec_offset[40*k +: 40];
        captured_length[k] <= rec_length[40*k +: 40];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      captured <= 4'd0;
    end else begin
      for (int k = 0; k < 4; k++) begin
        if (rec_ready[k]) begin
          captured[k] <= rec_valid[k];
        end else if (take[k]) begin
          captured[k] <= 1'b0;
        end
      end
    end
  end

  // TRANSFER
  // Serve is set only in a cycle with advance and without the second half of a split. A served
  // entry that holds a record is therefore always taken.
  assign take = serve & captured;
  assign taking = |take;

  always_comb begin
    selected = 2'd0;
    for (int k = 0; k < 4; k++) begin
      if (serve[k]) begin
        selected = 2'(k);
      end
    end
  end

  assign selected_last = captured_last[selected];
  assign selected_kind = captured_kind[selected];
  assign selected_count = captured_count[selected];
  assign slice_done = take & captured_last;

  // A last record with four ranges leaves as two items, the ranges and then an empty last
  // one, because the join may close five runs on it and passes at most four per cycle.
  assign split = taking && selected_last && selected_kind == REC_RANGES && selected_count == 3'd4;

  always_comb begin
    if (split_second) begin
      split_second_next = !advance;
    end else begin
      split_second_next = split;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      split_second <= 1'b0;
    end else begin
      split_second <= split_second_next;
    end
  end

  // MERGED ITEM
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      item_valid <= 1'b0;
    end else if (advance) begin
      item_valid <= split_second || taking;
    end
  end

  always_ff @(posedge clk) begin
    if (advance) begin
      if (split_second) begin
        item_count <= 3'd0;
        item_last <= 1'b1;
      end else if (taking) begin
        item_tag <= captured_tag[selected];
        item_kind <= selected_kind;
        item_last <= selected_last && !split;
        item_count <= selected_count;
        item_offsets <= captured_offset[selected];
        item_lengths <= captured_length[selected];
      end
    end
  end

  // RANGE FIELDS
  // A range inside one piece is at most 512 SNs. Lengths widen to 11 bits here because a
  // joined run reaches 1,024.
  always_comb begin
    for (int i = 0; i < 4; i++) begin
      item_offset[i] = item_offsets[10*i +: 10];
      item_length[i] = {1'b0, item_lengths[10*i +: 10]};
    end
  end

  // HEADER FIELDS
  assign item_seg_sn = item_offsets[17:0];
  assign item_seg_valid = item_offsets[18];
  assign item_seg_last = item_offsets[19];
  assign item_seg_lo = item_lengths[15:0];
  assign item_seg_hi = item_lengths[31:16];

  // ROUND ROBIN
  // The next cycle goes to the first entry after the one served last that keeps a record.
  // When none waits, the slice served now keeps its turn, because its next record may land at
  // this edge. A lone build then streams one record per cycle.
  always_comb begin
    for (int k = 0; k < 4; k++) begin
      eligible[k] = slice_active[k] && info_ready[slice_tag[k]] && !slice_done[k];
    end
  end

  assign held = captured & ~take;
  assign waiting = held & eligible;
  assign continuing = serve & eligible;
  assign served = taking ? selected : last_served;

  always_comb begin
    pick = 4'd0;
    for (int step = 4; step >= 1; step--) begin
      order = served + 2'(step);
      if (waiting[order]) begin
        pick = 4'd0;
        pick[order] = 1'b1;
      end
    end
  end

  always_comb begin
    if (!advance_next || split_second_next) begin
      serve_next = 4'd0;
    end else if (waiting != 4'd0) begin
      serve_next = pick;
    end else begin
      serve_next = continuing;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      last_served <= 2'd0;
    end else if (taking) begin
      last_served <= selected;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      serve <= 4'd0;
    end else begin
      serve <= serve_next;
    end
  end

  // READY
  // An entry whose ready is high may take a record at the edge, and is known to be empty only
  // a cycle later. Ready therefore drops for one cycle after such an edge unless the entry is
  // served next.
  assign empty_next = ~rec_ready & ~held;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rec_ready <= 4'd0;
    end else begin
      rec_ready <= serve_next | empty_next;
    end
  end

endmodule
