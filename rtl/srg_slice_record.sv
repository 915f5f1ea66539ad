// Build record output: header, cascade groups turned into ranges, and a two-entry output buffer.
module srg_slice_record
  import srg_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,

  // BUILD
  input  logic [8:0]  start_position,   // req_from[8:0]
  input  logic [1:0]  tag,
  input  logic        header_valid,
  input  logic        header_last,
  input  logic [51:0] header_entry,     // segment entry bits 63:12
  output logic        build_done,

  // CASCADE GROUPS
  input  logic        group_valid,
  output logic        group_ready,
  input  logic [2:0]  group_count,
  input  logic [35:0] group_start,
  input  logic [39:0] group_length,
  input  logic        group_end,
  input  logic        group_last,

  // RECORD PORTS
  output logic        rec_valid,
  input  logic        rec_ready,
  output logic [1:0]  rec_tag,
  output logic        rec_kind,
  output logic        rec_last,
  output logic [2:0]  rec_count,
  output logic [39:0] rec_offset,
  output logic [39:0] rec_length
);

  // Record layout: tag, kind, last, count, offsets, lengths
  localparam int RECORD_W = 2 + 1 + 1 + 3 + 40 + 40;

  logic                input_valid;
  logic                input_ready;
  logic [RECORD_W-1:0] input_record;
  logic                skid_valid;
  logic [RECORD_W-1:0] skid_record;
  logic [RECORD_W-1:0] output_record;

  // HEADER
  logic        header_pending;
  logic        header_end;
  logic        segment_valid;
  logic        segment_last;
  logic [17:0] segment_sn;
  logic [15:0] segment_low;
  logic [15:0] segment_high;
  logic [39:0] header_offsets;
  logic [39:0] header_lengths;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      header_pending <= 1'b0;
    end else if (header_valid) begin
      header_pending <= 1'b1;
    end else if (input_ready) begin
      header_pending <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (header_valid) begin
      segment_valid <= header_entry[51];
      segment_last <= header_entry[50];
      segment_sn <= header_entry[49:32];
      segment_low <= header_entry[31:16];
      segment_high <= header_entry[15:0];
      header_end <= header_last;
    end
  end

  // The header carries the segment entry in the range fields to keep the record bus narrow
  assign header_offsets = {20'd0, segment_last, segment_valid, segment_sn};
  assign header_lengths = {8'd0, segment_high, segment_low};

  // RANGE OFFSETS
  logic [1:0] piece;
  logic [9:0] start_base;               // offset of position 0 of the start word, from req_from

  always_ff @(posedge clk) begin
    if (header_valid) begin
      piece <= 2'd1;
      start_base <= 10'd0 - {1'b0, start_position};
    end else if (group_valid && group_ready && group_end) begin
      piece <= piece + 2'd1;
    end
  end

  logic [9:0]  piece_base;
  logic [39:0] offsets;

  // The second piece is the other word, 512 SNs further on.
  // The third wraps back onto the start word.
  assign piece_base = start_base ^ ((piece == 2'd2) ? 10'd512 : 10'd0);

  for (genvar i = 0; i < 4; i++) begin : g_range
    assign offsets[10*i +: 10] = (3'(i) < group_count) ? piece_base + {1'b0, group_start[9*i +: 9]} : 10'd0;
  end

  // BUFFER INPUT

  assign input_valid = header_pending || group_valid;
  assign input_ready = !skid_valid;
  assign group_ready = input_ready && !header_pending;
  assign input_record = header_pending
      ? {tag, REC_HEADER, header_end, 3'd0, header_offsets, header_lengths}
      : {tag, REC_RANGES, group_last, group_count, offsets, group_length};
  assign build_done = input_valid && input_ready && (header_pending ? header_end : group_last);

  // OUTPUT BUFFER
  logic output_free;

  assign output_free = !rec_valid || rec_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rec_valid <= 1'b0;
      skid_valid <= 1'b0;
    end else if (output_free) begin
      rec_valid <= skid_valid || input_valid;
      skid_valid <= 1'b0;
    end else if (input_valid && input_ready) begin
      skid_valid <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (output_free) begin
      output_record <= skid_valid ? skid_record : input_record;
    end else if (input_valid && input_ready) begin
      skid_record <= input_record;
    end
  end

  assign {rec_tag, rec_kind, rec_last, rec_count, rec_offset, rec_length} = output_record;

endmodule
