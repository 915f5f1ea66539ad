// Measures joined runs and marks those that give one plain NACK entry.
module srg_build_classify (
  input  logic clk,
  input  logic rst_n,
  input  logic advance,

  input  logic run_valid,
  input  logic [1:0] run_tag,
  input  logic run_kind,
  input  logic [3:0][9:0] run_start,
  input  logic [3:0][10:0] run_end,
  input  logic seg_active,
  input  logic [9:0] seg_offset,
  input  logic [15:0] seg_lo,
  input  logic [15:0] seg_hi,
  input  logic seg_last,

  output logic [3:0][10:0] run_length,
  output logic [3:0] run_plain,             // at most 255 SNs and no segment SN inside

  output logic [3:0] tag_seg_active,
  output logic [3:0][9:0] tag_seg_offset,
  output logic [3:0][15:0] tag_seg_lo,
  output logic [3:0][15:0] tag_seg_hi,
  output logic [3:0] tag_seg_last
);

  import srg_pkg::*;

  logic [3:0] holds_seg;

  // RUN SHAPE
  always_comb begin
    for (int i = 0; i < 4; i++) begin
      run_length[i] = run_end[i] - {1'b0, run_start[i]};
      holds_seg[i] = tag_seg_active[run_tag] && tag_seg_offset[run_tag] >= run_start[i] && {1'b0, tag_seg_offset[run_tag]} < run_end[i];
      run_plain[i] = run_length[i] <= 11'd255 && !holds_seg[i];
    end
  end

  // SEGMENT ENTRY PER BUILD
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tag_seg_active <= 4'd0;
    end else if (advance && run_valid && run_kind == REC_HEADER) begin
      tag_seg_active[run_tag] <= seg_active;
    end
  end

  always_ff @(posedge clk) begin
    if (advance && run_valid && run_kind == REC_HEADER) begin
      tag_seg_offset[run_tag] <= seg_offset;
      tag_seg_lo[run_tag] <= seg_lo;
      tag_seg_hi[run_tag] <= seg_hi;
      tag_seg_last[run_tag] <= seg_last;
    end
  end

endmodule
