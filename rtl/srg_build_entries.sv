// Cuts runs into NACK entry candidates.
module srg_build_entries (
  input  logic clk,
  input  logic rst_n,

  input  logic head_valid,
  input  logic [1:0] head_tag,
  input  logic head_kind,
  input  logic head_last,
  input  logic [2:0] head_count,
  input  logic [3:0][9:0] head_start,
  input  logic [3:0][10:0] head_length,
  input  logic [3:0] head_plain,
  output logic pop,

  input  logic [3:0] tag_seg_active,
  input  logic [3:0][9:0] tag_seg_offset,
  input  logic [3:0][15:0] tag_seg_lo,
  input  logic [3:0][15:0] tag_seg_hi,
  input  logic [3:0] tag_seg_last,

  output logic token_valid,
  output logic [1:0] token_tag,
  output logic token_begin,                 // first token of a build
  output logic token_finish,                // after the last entries of a build
  output logic token_final,                 // no entry of the build follows these
  output logic [2:0] token_count,
  output logic [3:0][9:0] token_offset,
  output logic [3:0] token_e3,
  output logic [3:0][7:0] token_range,
  output logic [3:0][2:0] token_size,
  output logic [3:0][4:0] token_prefix,     // bytes of candidates 0 to i
  output logic token_so,                    // candidate 0 carries SOstart and SOend
  output logic [15:0] token_so_start,
  output logic [15:0] token_so_end
);

  import srg_pkg::*;

  localparam logic [2:0] SIZE_PLAIN = 3'd3;
  localparam logic [2:0] SIZE_RANGE = 3'd4;
  localparam logic [2:0] SIZE_SO = 3'd7;

  // Cursor over the head item and the run being cut
  logic [2:0] slot;
  logic busy;
  logic [10:0] cut_start;
  logic [10:0] cut_length;
  logic [10:0] cut_seg_distance;
  logic cut_so_high;
  logic finish_pending;
  logic [1:0] finish_tag;
  logic [3:0][2:0] last_size;

  logic [2:0] slot_next;
  logic busy_next;
  logic [10:0] cut_start_next;
  logic [10:0] cut_length_next;
  logic [10:0] cut_seg_distance_next;
  logic cut_so_high_next;
  logic finish_pending_next;
  logic [1:0] finish_tag_next;

  logic emit;
  logic emit_begin;
  logic emit_finish;
  logic emit_final;
  logic [1:0] emit_tag;
  logic [2:0] emit_count;
  logic [3:0][9:0] emit_offset;
  logic [3:0] emit_e3;
  logic [3:0][7:0] emit_range;
  logic [3:0][2:0] emit_size;
  logic emit_so;
  logic [15:0] emit_so_start;
  logic [15:0] emit_so_end;
  logic [3:0][4:0] emit_prefix;

  logic seg_active;
  logic [9:0] seg_offset;
  logic [15:0] seg_lo;
  logic [15:0] seg_hi;
  logic seg_last;
  logic [2:0] previous_size;
  logic [2:0] available;
  logic [3:0] shifted_ok;
  logic [3:0][9:0] shifted_start;
  logic [3:0][10:0] shifted_length;
  logic [2:0] plain_lead;
  logic [2:0] limit;
  logic [2:0] taken;
  logic [1:0] complex_slot;
  logic [3:0][10:0] slot_seg_distance;
  logic seg_here;
  logic seg_cut;
  logic seg_done;
  logic [10:0] cut_start_after;
  logic [10:0] cut_length_after;
  logic [10:0] cut_seg_distance_after;
  logic [10:0] cut_entry_length;

  assign seg_active = tag_seg_active[head_tag];
  assign seg_offset = tag_seg_offset[head_tag];
  assign seg_lo = tag_seg_lo[head_tag];
  assign seg_hi = tag_seg_hi[head_tag];
  assign seg_last = tag_seg_last[head_tag];
  assign previous_size = last_size[head_tag];

  // PLAIN RUNS FROM THE CURSOR
  assign available = head_count - slot;

  always_comb begin
    for (int i = 0; i < 4; i++) begin
      shifted_ok[i] = 3'(i) < available && head_plain[2'(slot) + 2'(i)];
      shifted_start[i] = head_start[2'(slot) + 2'(i)];
      shifted_length[i] = head_length[2'(slot) + 2'(i)];
    end
    plain_lead = 3'd0;
    for (int i = 3; i >= 0; i--) begin
      if (!shifted_ok[i]) begin
        plain_lead = 3'(i);
      end
    end
    if (&shifted_ok) begin
      plain_lead = 3'd4;
    end
  end

  // Candidates per cycle are capped so that the held entry plus what is written stays
  // within the 16-byte packing width.
  always_comb begin
    if (head_last && previous_size != 3'd0) begin
      limit = previous_size == SIZE_SO ? 3'd2 : 3'd3;
    end else begin
      limit = previous_size == SIZE_SO ? 3'd3 : 3'd4;
    end
    taken = plain_lead < limit ? plain_lead : limit;
    complex_slot = 2'd0;
    for (int i = 3; i >= 0; i--) begin
      if (3'(i) >= slot && 3'(i) < head_count && !head_plain[i]) begin
        complex_slot = 2'(i);
      end
    end
    for (int i = 0; i < 4; i++) begin
      slot_seg_distance[i] = {1'b0, seg_offset} - {1'b0, head_start[i]};
    end
  end

  // CUTTING A RUN
  // Each outcome of a step has its own adders, and the step only selects among them.
  always_comb begin
    seg_here = seg_active && cut_seg_distance == 11'd0;
    seg_cut = seg_active && cut_seg_distance != 11'd0 && cut_seg_distance < cut_length && cut_seg_distance < 11'd255;
    seg_done = cut_so_high || seg_lo == 16'd0 || seg_last;
    if (seg_here) begin
      cut_entry_length = 11'd1;
      cut_start_after = seg_done ? cut_start + 11'd1 : cut_start;
      cut_length_after = seg_done ? cut_length - 11'd1 : cut_length;
      cut_seg_distance_after = seg_done ? 11'h7FF : 11'd0;
    end else if (seg_cut) begin
      cut_entry_length = cut_seg_distance;
      cut_start_after = cut_start + cut_seg_distance;
      cut_length_after = cut_length - cut_seg_distance;
      cut_seg_distance_after = 11'd0;
    end else if (cut_length > 11'd255) begin
      cut_entry_length = 11'd255;
      cut_start_after = cut_start + 11'd255;
      cut_length_after = cut_length - 11'd255;
      cut_seg_distance_after = cut_seg_distance - 11'd255;
    end else begin
      cut_entry_length = cut_length;
      cut_start_after = cut_start + cut_length;
      cut_length_after = 11'd0;
      cut_seg_distance_after = cut_seg_distance - cut_length;
    end
  end

  // STEP
  always_comb begin
    pop = 1'b0;
    slot_next = slot;
    busy_next = busy;
    cut_start_next = cut_start;
    cut_length_next = cut_length;
    cut_seg_distance_next = cut_seg_distance;
    cut_so_high_next = cut_so_high;
    finish_pending_next = finish_pending;
    finish_tag_next = finish_tag;
    emit = 1'b0;
    emit_begin = 1'b0;
    emit_finish = 1'b0;
    emit_final = 1'b0;
    emit_tag = head_tag;
    emit_count = 3'd0;
    emit_offset = '0;
    emit_e3 = '0;
    emit_range = '0;
    emit_size = '0;
    emit_so = 1'b0;
    emit_so_start = 16'd0;
    emit_so_end = 16'd0;

    if (finish_pending) begin
      emit = 1'b1;
      emit_finish = 1'b1;
      emit_tag = finish_tag;
      finish_pending_next = 1'b0;
    end else if (head_valid && head_kind == REC_HEADER) begin
      emit = 1'b1;
      emit_begin = 1'b1;
      pop = 1'b1;
      finish_pending_next = head_last;
      finish_tag_next = head_tag;
    end else if (head_valid && busy) begin
      emit = 1'b1;
      emit_count = 3'd1;
      emit_offset[0] = cut_start[9:0];
      if (seg_here) begin
        emit_so = 1'b1;
        emit_size[0] = SIZE_SO;
        if (!cut_so_high && seg_lo != 16'd0) begin
          emit_so_start = 16'd0;
          emit_so_end = seg_lo - 16'd1;
        end else begin
          emit_so_start = seg_hi;
          emit_so_end = 16'hFFFF;
        end
        cut_so_high_next = !seg_done;
      end else begin
        emit_e3[0] = cut_entry_length != 11'd1;
        emit_range[0] = cut_entry_length[7:0];
        emit_size[0] = cut_entry_length != 11'd1 ? SIZE_RANGE : SIZE_PLAIN;
      end
      cut_start_next = cut_start_after;
      cut_length_next = cut_length_after;
      cut_seg_distance_next = cut_seg_distance_after;
      if (cut_length_after == 11'd0) begin
        busy_next = 1'b0;
        if (slot == head_count) begin
          pop = 1'b1;
          slot_next = 3'd0;
          emit_final = head_last;
          finish_pending_next = head_last;
          finish_tag_next = head_tag;
        end
      end
    end else if (head_valid) begin
      emit_count = taken;
      for (int i = 0; i < 4; i++) begin
        emit_offset[i] = shifted_start[i];
        emit_e3[i] = shifted_length[i] != 11'd1;
        emit_range[i] = shifted_length[i][7:0];
        emit_size[i] = shifted_length[i] != 11'd1 ? SIZE_RANGE : SIZE_PLAIN;
      end
      if (taken < plain_lead) begin
        slot_next = slot + taken;
      end else if (plain_lead == available) begin
        pop = 1'b1;
        slot_next = 3'd0;
        emit_final = head_last;
        finish_pending_next = head_last;
        finish_tag_next = head_tag;
      end else begin
        busy_next = 1'b1;
        slot_next = slot + plain_lead + 3'd1;
        cut_start_next = {1'b0, head_start[complex_slot]};
        cut_length_next = head_length[complex_slot];
        cut_seg_distance_next = slot_seg_distance[complex_slot];
        cut_so_high_next = 1'b0;
      end
      emit = taken != 3'd0 || emit_final;
    end
  end

  always_comb begin
    emit_prefix[0] = {2'b00, emit_size[0]};
    emit_prefix[1] = {2'b00, emit_size[0]} + {2'b00, emit_size[1]};
    emit_prefix[2] = {2'b00, emit_size[0]} + {2'b00, emit_size[1]} + {2'b00, emit_size[2]};
    emit_prefix[3] = {2'b00, emit_size[0]} + {2'b00, emit_size[1]} + {2'b00, emit_size[2]} + {2'b00, emit_size[3]};
  end

  // STATE
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slot <= 3'd0;
      busy <= 1'b0;
      finish_pending <= 1'b0;
    end else begin
      slot <= slot_next;
      busy <= busy_next;
      finish_pending <= finish_pending_next;
    end
  end

  always_ff @(posedge clk) begin
    cut_start <= cut_start_next;
    cut_length <= cut_length_next;
    cut_seg_distance <= cut_seg_distance_next;
    cut_so_high <= cut_so_high_next;
    finish_tag <= finish_tag_next;
  end

  // Size of the last candidate of each build, which the next stage holds back
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      last_size <= '0;
    end else if (emit && (emit_begin || emit_finish)) begin
      last_size[emit_tag] <= 3'd0;
    end else if (emit && emit_count != 3'd0) begin
      last_size[emit_tag] <= emit_size[emit_count[1:0] - 2'd1];
    end
  end

  // TOKEN OUT
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      token_valid <= 1'b0;
    end else begin
      token_valid <= emit;
    end
  end

  always_ff @(posedge clk) begin
    token_tag <= emit_tag;
    token_begin <= emit_begin;
    token_finish <= emit_finish;
    token_final <= emit_final;
    token_count <= emit_count;
    token_offset <= emit_offset;
    token_e3 <= emit_e3;
    token_range <= emit_range;
    token_size <= emit_size;
    token_prefix <= emit_prefix;
    token_so <= emit_so;
    token_so_start <= emit_so_start;
    token_so_end <= emit_so_end;
  end

endmodule
