// Merge of one arrival into the bearer's segment entry.
module srg_slice_segment
  import srg_pkg::*;
(
  input  logic [63:0] entry,
  input  logic [17:0] sn,
  input  logic [1:0]  si,
  input  logic [15:0] offset,
  input  logic [16:0] end_offset,       // offset plus length
  input  logic        received,         // the SN reads received in the merged word
  output logic [63:0] next_entry,
  output logic        complete,
  output logic        dropped,
  output logic        discarded,
  output logic        hole
);

  // ENTRY FIELDS
  logic        entry_valid;
  logic        entry_last;
  logic [17:0] entry_sn;
  logic [15:0] entry_low;
  logic [15:0] entry_high;

  assign entry_valid = entry[63];
  assign entry_last = entry[62];
  assign entry_sn = entry[61:44];
  assign entry_low = entry[43:28];
  assign entry_high = entry[27:12];

  // CLASSIFY
  logic whole;
  logic same;
  logic touching;
  logic covered;
  logic take;
  logic extend;

  assign whole = si == SI_FULL;
  assign same = entry_valid && entry_sn == sn;
  assign touching = {1'b0, offset} <= {1'b0, entry_high} && end_offset >= {1'b0, entry_low};
  assign covered = same && offset >= entry_low && end_offset <= {1'b0, entry_high};
  assign take = !whole && !entry_valid;
  assign extend = !whole && same && touching && !covered;

  // A PDU whose bytes were all received before is discarded
  assign discarded = received || (!whole && covered);
  assign dropped = !discarded && !whole && entry_valid && !(same && touching);

  // JOINED RANGE
  logic        merged_last;
  logic [15:0] merged_low;
  logic [15:0] merged_high;
  logic        segment_complete;

  // Byte offsets stay below 65,536 for SDUs of at most 9,000 bytes.
  // The end is kept to 16 bits.
  assign merged_last = (si == SI_LAST) || (extend && entry_last);
  assign merged_low = (extend && entry_low < offset) ? entry_low : offset;
  assign merged_high = (extend && {1'b0, entry_high} > end_offset) ? entry_high : end_offset[15:0];
  assign segment_complete = (take || extend) && merged_low == 16'd0 && merged_last;

  // The receive bit is left out here, which keeps its 512-bit select off the bitmap write data.
  // An SDU received before then has its bit written again with the parity that it already holds.
  assign complete = whole || segment_complete;

  // NEXT ENTRY
  always_comb begin
    next_entry = entry;
    if (!discarded) begin
      if (whole && same) begin
        next_entry = 64'd0;
      end else if (segment_complete) begin
        next_entry = 64'd0;
      end else if (take || extend) begin
        next_entry = {1'b1, merged_last, sn, merged_low, merged_high, 12'd0};
      end
    end
  end

  // A dropped segment leaves its SDU with bytes missing below the last byte sent
  assign hole = dropped ||
                (!discarded && next_entry[63] && next_entry[61:44] == sn && next_entry[43:28] != 16'd0);

endmodule
