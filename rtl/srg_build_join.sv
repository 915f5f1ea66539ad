// Joins ranges that meet, across records of one build, into runs of missing SNs.
module srg_build_join (
  input  logic clk,
  input  logic rst_n,
  input  logic advance,

  input  logic [3:0][17:0] tag_rx_next,
  input  logic [3:0][10:0] tag_span,

  input  logic item_valid,
  input  logic [1:0] item_tag,
  input  logic item_kind,
  input  logic item_last,
  input  logic [2:0] item_count,
  input  logic [3:0][9:0] item_offset,
  input  logic [3:0][10:0] item_length,
  input  logic item_seg_valid,
  input  logic [17:0] item_seg_sn,
  input  logic [15:0] item_seg_lo,
  input  logic [15:0] item_seg_hi,
  input  logic item_seg_last,

  output logic run_valid,
  output logic [1:0] run_tag,
  output logic run_kind,
  output logic run_last,
  output logic [2:0] run_count,
  output logic [3:0][9:0] run_start,
  output logic [3:0][10:0] run_end,
  output logic seg_active,                  // segment SN lies in the scan and has missing bytes
  output logic [9:0] seg_offset,
  output logic [15:0] seg_lo,
  output logic [15:0] seg_hi,
  output logic seg_last
);

  import srg_pkg::*;

  logic ends_valid;
  logic [1:0] ends_tag;
  logic ends_kind;
  logic ends_last;
  logic [2:0] ends_count;
  logic [3:0][9:0] ends_start;
  logic [3:0][10:0] ends_end;
  logic [3:0] ends_meet;                    // range i starts where range i-1 ends
  logic ends_seg_valid;
  logic [11:0] ends_seg_low;               // low 11 bits of SN - RX_Next, with the borrow
  logic [6:0] ends_seg_sn_high;
  logic [6:0] ends_rx_next_high;
  logic [15:0] ends_seg_lo;
  logic [15:0] ends_seg_hi;
  logic ends_seg_last;

  logic [3:0][10:0] range_end;
  logic [3:0] closes;
  logic [3:0] first_chain;
  logic [3:0][9:0] chain_start;
  logic [1:0] inner_count;
  logic [2:0][9:0] inner_start;
  logic [2:0][10:0] inner_end;
  logic [2:0] inner_first;
  logic [1:0] tail_index;
  logic [10:0] span;
  logic [6:0] seg_high_distance;
  logic in_scan;

  logic chain_valid;
  logic [1:0] chain_tag;
  logic chain_kind;
  logic chain_last;
  logic chain_ranges;                       // a range record with at least one range
  logic [9:0] chain_head;
  logic [1:0] chain_count;
  logic [2:0][9:0] chain_start_out;
  logic [2:0][10:0] chain_end_out;
  logic [2:0] chain_first;                  // chain holds the record's first range
  logic [9:0] chain_tail_start;
  logic [10:0] chain_tail_end;
  logic chain_tail_first;
  logic chain_seg_valid;
  logic [9:0] chain_seg_offset;
  logic [15:0] chain_seg_lo;
  logic [15:0] chain_seg_hi;
  logic chain_seg_last;

  logic [3:0] pending_valid;
  logic [3:0][9:0] pending_start;
  logic [3:0][10:0] pending_end;
  logic [3:0] head_meets;
  logic meets_pending;
  logic pending_closes;
  logic [2:0][9:0] joined_start;
  logic [9:0] tail_start;
  logic [2:0] closed_count;
  logic [3:0][9:0] closed_start;
  logic [3:0][10:0] closed_end;

  // RANGE ENDS
  always_comb begin
    for (int i = 0; i < 4; i++) begin
      range_end[i] = {1'b0, item_offset[i]} + item_length[i];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ends_valid <= 1'b0;
    end else if (advance) begin
      ends_valid <= item_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (advance) begin
      ends_tag <= item_tag;
      ends_kind <= item_kind;
      ends_last <= item_last;
      ends_count <= item_count;
      ends_start <= item_offset;
      ends_end <= range_end;
      ends_meet[0] <= 1'b0;
      for (int i = 1; i < 4; i++) begin
        ends_meet[i] <= {1'b0, item_offset[i]} == range_end[i-1];
      end
      ends_seg_valid <= item_seg_valid;
      ends_seg_low <= {1'b0, item_seg_sn[10:0]} - {1'b0, tag_rx_next[item_tag][10:0]};
      ends_seg_sn_high <= item_seg_sn[17:11];
      ends_rx_next_high <= tag_rx_next[item_tag][17:11];
      ends_seg_lo <= item_seg_lo;
      ends_seg_hi <= item_seg_hi;
      ends_seg_last <= item_seg_last;
    end
  end

  // CHAINS INSIDE THE RECORD
  always_comb begin
    for (int i = 0; i < 4; i++) begin
      if (3'(i) >= ends_count) begin
        closes[i] = 1'b0;
      end else if (3'(i + 1) < ends_count) begin
        closes[i] = !ends_meet[(i + 1) % 4];
      end else begin
        closes[i] = ends_last;
      end
    end
  end

  always_comb begin
    chain_start[0] = ends_start[0];
    chain_start[1] = ends_meet[1] ? ends_start[0] : ends_start[1];
    chain_start[2] = ends_meet[2] ? (ends_meet[1] ? ends_start[0] : ends_start[1]) : ends_start[2];
    chain_start[3] = ends_meet[3] ? (ends_meet[2] ? (ends_meet[1] ? ends_start[0] : ends_start[1]) : ends_start[2]) : ends_start[3];
    first_chain[0] = 1'b1;
    first_chain[1] = ends_meet[1];
    first_chain[2] = ends_meet[2] && ends_meet[1];
    first_chain[3] = ends_meet[3] && ends_meet[2] && ends_meet[1];
  end

  // At most three chains close inside a record, because a record of four ranges is never last
  always_comb begin
    inner_count = 2'd0;
    inner_start = '0;
    inner_end = '0;
    inner_first = '0;
    for (int i = 0; i < 4; i++) begin
      if (closes[i]) begin
        inner_start[inner_count] = chain_start[i];
        inner_end[inner_count] = ends_end[i];
        inner_first[inner_count] = first_chain[i];
        inner_count = inner_count + 2'd1;
      end
    end
    tail_index = ends_count[1:0] - 2'd1;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      chain_valid <= 1'b0;
    end else if (advance) begin
      chain_valid <= ends_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (advance) begin
      chain_tag <= ends_tag;
      chain_kind <= ends_kind;
      chain_last <= ends_last;
      chain_ranges <= ends_kind == REC_RANGES && ends_count != 3'd0;
      chain_head <= ends_start[0];
      chain_count <= inner_count;
      chain_start_out <= inner_start;
      chain_end_out <= inner_end;
      chain_first <= inner_first;
      chain_tail_start <= chain_start[tail_index];
      chain_tail_end <= ends_end[tail_index];
      chain_tail_first <= first_chain[tail_index];
      chain_seg_valid <= ends_seg_valid && in_scan && !(ends_seg_lo == 16'd0 && ends_seg_last);
      chain_seg_offset <= ends_seg_low[9:0];
      chain_seg_lo <= ends_seg_lo;
      chain_seg_hi <= ends_seg_hi;
      chain_seg_last <= ends_seg_last;
    end
  end

  // SEGMENT ENTRY
  assign span = tag_span[ends_tag];
  // The distance is split at bit 11 to keep the subtraction out of one long carry chain
  assign seg_high_distance = ends_seg_sn_high - ends_rx_next_high - {6'd0, ends_seg_low[11]};
  assign in_scan = seg_high_distance == 7'd0 && ends_seg_low[10:0] < span;

  // JOIN WITH THE PENDING RUN
  always_comb begin
    for (int t = 0; t < 4; t++) begin
      head_meets[t] = {1'b0, chain_head} == pending_end[t];
    end
  end

  assign meets_pending = pending_valid[chain_tag] && chain_ranges && head_meets[chain_tag];

  always_comb begin
    if (chain_ranges) begin
      pending_closes = pending_valid[chain_tag] && !meets_pending;
    end else begin
      pending_closes = pending_valid[chain_tag] && chain_last;
    end
    for (int i = 0; i < 3; i++) begin
      joined_start[i] = (chain_first[i] && meets_pending) ? pending_start[chain_tag] : chain_start_out[i];
    end
    tail_start = (chain_tail_first && meets_pending) ? pending_start[chain_tag] : chain_tail_start;
  end

  always_comb begin
    closed_start = '0;
    closed_end = '0;
    if (pending_closes) begin
      closed_start[0] = pending_start[chain_tag];
      closed_end[0] = pending_end[chain_tag];
      for (int i = 0; i < 3; i++) begin
        closed_start[i+1] = joined_start[i];
        closed_end[i+1] = chain_end_out[i];
      end
      closed_count = {1'b0, chain_count} + 3'd1;
    end else begin
      for (int i = 0; i < 3; i++) begin
        closed_start[i] = joined_start[i];
        closed_end[i] = chain_end_out[i];
      end
      closed_count = {1'b0, chain_count};
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pending_valid <= 4'd0;
    end else if (advance && chain_valid) begin
      if (chain_kind == REC_HEADER || chain_last) begin
        pending_valid[chain_tag] <= 1'b0;
      end else if (chain_ranges) begin
        pending_valid[chain_tag] <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (advance && chain_valid && chain_ranges) begin
      pending_start[chain_tag] <= tail_start;
      pending_end[chain_tag] <= chain_tail_end;
    end
  end

  // RUNS OUT
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      run_valid <= 1'b0;
    end else if (advance) begin
      run_valid <= chain_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (advance) begin
      run_tag <= chain_tag;
      run_kind <= chain_kind;
      run_last <= chain_last;
      run_count <= chain_kind == REC_HEADER ? 3'd0 : closed_count;
      run_start <= closed_start;
      run_end <= closed_end;
      seg_active <= chain_seg_valid;
      seg_offset <= chain_seg_offset;
      seg_lo <= chain_seg_lo;
      seg_hi <= chain_seg_hi;
      seg_last <= chain_seg_last;
    end
  end

endmodule
