// Four-stage update of one window word after an arrival, a find result or a timer check.
module srg_window_update (
  input  logic          clk,
  input  logic          rst_n,
  input  logic [7:0]    tick,
  input  logic [7:0]    t_reassembly,

  // operation entering the first stage
  input  logic          op_valid,
  input  logic [1:0]    op_kind,
  input  logic [3:0]    op_entry,          // bank and table index
  input  logic [8:0]    op_bearer,
  input  logic [17:0]   op_sn,
  input  logic          op_keep,
  input  logic          op_poll,
  input  logic          op_set,
  input  logic          op_seg_drop,
  input  logic          op_hole,
  input  logic          op_hi_open,
  input  logic          op_may_find,
  input  logic [17:0]   op_run_lo,
  input  logic [17:0]   op_run_hi,
  input  logic [62:0]   op_word,

  // entries of the first three stages, for the issue interlock
  output logic [2:0]    busy_valid,
  output logic [11:0]   busy_entry,
  output logic          busy,

  // last stage
  output logic          write_valid,
  output logic [3:0]    write_entry,
  output logic [62:0]   write_word,
  output logic          write_dirty,
  output logic          finish_may_find,
  output logic [1:0]    finish_slice,
  output logic          grant_valid,
  output logic [8:0]    grant_bearer,
  output logic          find_valid,
  output logic [8:0]    find_bearer,
  output logic          find_expiry,
  output logic [17:0]   find_from,
  output logic [17:0]   find_to,
  output logic [17:0]   find_rx_next,
  output logic          find_repeat,         // the find continues a find result
  output logic          find_finish,         // a find result leaves the pipeline
  output logic          expired,
  output logic          segment_dropped,
  output logic          advance_done         // the final find result of an advance is written
);

  localparam logic [1:0] KIND_DONE = 2'd0;
  localparam logic [1:0] KIND_ADVANCE = 2'd1;
  localparam logic [1:0] KIND_EXPIRY = 2'd2;
  localparam logic [1:0] KIND_SWEEP = 2'd3;

  // FIRST STAGE: DISTANCES FROM RX_NEXT
  logic [17:0] rx_next;
  logic [10:0] highest_offset;
  logic [10:0] trigger_offset;
  logic [7:0]  start_tick;

  assign rx_next = op_word[17:0];
  assign highest_offset = op_word[28:18];
  assign trigger_offset = op_word[50:40];
  assign start_tick = op_word[59:52];

  logic        s2_valid;
  logic [1:0]  s2_kind;
  logic [3:0]  s2_entry;
  logic [8:0]  s2_bearer;
  logic        s2_keep;
  logic        s2_poll;
  logic        s2_set;
  logic        s2_seg_drop;
  logic        s2_hole;
  logic        s2_hi_open;
  logic        s2_may_find;
  logic [17:0] s2_run_hi;
  logic [62:0] s2_word;
  logic [17:0] s2_low;
  logic [17:0] s2_high;
  logic [17:0] s2_sn;
  logic [7:0]  s2_elapsed;
  logic [17:0] s2_trigger_sn;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s2_valid <= 1'b0;
    end else begin
      s2_valid <= op_valid;
    end
  end

  always_ff @(posedge clk) begin
    s2_kind <= op_kind;
    s2_entry <= op_entry;
    s2_bearer <= op_bearer;
    s2_keep <= op_keep;
    s2_poll <= op_poll;
    s2_set <= op_set;
    s2_seg_drop <= op_seg_drop;
    s2_hole <= op_hole;
    s2_hi_open <= op_hi_open;
    s2_may_find <= op_may_find;
    s2_run_hi <= op_run_hi;
    s2_word <= op_word;
    s2_low <= op_run_lo - rx_next;
    s2_high <= op_run_hi - rx_next;
    s2_sn <= op_sn - rx_next;
    s2_elapsed <= tick - start_tick;
    s2_trigger_sn <= rx_next + {7'd0, trigger_offset};
  end

  // SECOND STAGE: WHICH POINTERS THE RUN MOVES
  logic [10:0] s2_highest_offset;
  logic [10:0] s2_status_offset;
  logic        s2_running;
  logic        s2_is_done;
  logic        s2_is_advance;
  logic        s2_is_expiry;
  logic        s2_is_sweep;
  logic        low_reached;
  logic        low_small;
  logic        high_small;
  logic        high_ahead;
  logic        run_valid;
  logic        advance;
  logic        status_in_run;
  logic        status_forward;
  logic        discarded;
  logic        placed;
  logic        highest_update;
  logic [7:0]  t_effective;

  assign s2_highest_offset = s2_word[28:18];
  assign s2_status_offset = s2_word[39:29];
  assign s2_running = s2_word[51];
  assign s2_is_done = (s2_kind == KIND_DONE);
  assign s2_is_advance = (s2_kind == KIND_ADVANCE);
  assign s2_is_expiry = (s2_kind == KIND_EXPIRY);
  assign s2_is_sweep = (s2_kind == KIND_SWEEP);

  // Distances are window relative: bit 17 set means the SN lies below RX_Next.
  assign low_reached = s2_low[17] || (s2_low == 18'd0);
  assign low_small = (s2_low[17:11] == 7'd0);
  assign high_small = (s2_high[17:11] == 7'd0);
  assign high_ahead = high_small && (s2_high[10:0] != 11'd0);

  assign run_valid = (s2_is_done && s2_keep && s2_set) || s2_is_advance;
  assign advance = run_valid && low_reached && high_ahead;
  assign status_in_run = run_valid && high_ahead && (s2_high[10:0] > s2_status_offset) &&
                         (low_reached || (low_small && (s2_low[10:0] <= s2_status_offset)));
  assign status_forward = s2_is_expiry && high_small && (s2_high[10:0] > s2_status_offset);
  // A dropped segment counts as placed, as the standard would have stored it. Only a PDU whose
  // bytes were all received before is discarded, and the slice marks it with set and seg_drop.
  assign discarded = s2_is_done && s2_keep && s2_set && s2_seg_drop;
  assign placed = s2_is_done && s2_keep && !discarded;
  assign highest_update = placed && (s2_sn[17:10] == 8'd0) &&
                          ({1'b0, s2_sn[9:0]} >= s2_highest_offset);
  assign t_effective = (t_reassembly == 8'd0) ? 8'd1 : t_reassembly;

  logic        s3_valid;
  logic [1:0]  s3_kind;
  logic [3:0]  s3_entry;
  logic [8:0]  s3_bearer;
  logic        s3_keep;
  logic        s3_poll;
  logic        s3_seg_drop;
  logic        s3_hole;
  logic        s3_hi_open;
  logic        s3_may_find;
  logic [17:0] s3_run_hi;
  logic [62:0] s3_word;
  logic [17:0] s3_sn;
  logic [17:0] s3_high;
  logic [17:0] s3_trigger_sn;
  logic        s3_advance;
  logic        s3_status_in_run;
  logic        s3_status_forward;
  logic        s3_placed;
  logic        s3_discarded;
  logic        s3_expired;
  logic [10:0] s3_delta;
  logic [10:0] s3_status_relative;
  logic [10:0] s3_highest_relative;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s3_valid <= 1'b0;
    end else begin
      s3_valid <= s2_valid;
    end
  end

  always_ff @(posedge clk) begin
    s3_kind <= s2_kind;
    s3_entry <= s2_entry;
    s3_bearer <= s2_bearer;
    s3_keep <= s2_keep;
    s3_poll <= s2_poll;
    s3_seg_drop <= s2_seg_drop && !s2_set;
    s3_hole <= s2_hole;
    s3_hi_open <= s2_hi_open;
    s3_may_find <= s2_may_find;
    s3_run_hi <= s2_run_hi;
    s3_word <= s2_word;
    s3_sn <= s2_sn;
    s3_high <= s2_high;
    s3_trigger_sn <= s2_trigger_sn;
    s3_advance <= advance;
    s3_status_in_run <= status_in_run;
    s3_status_forward <= status_forward;
    s3_placed <= placed;
    s3_discarded <= discarded;
    s3_expired <= s2_is_sweep && s2_running && (s2_elapsed >= t_effective);
    s3_delta <= advance ? s2_high[10:0] : 11'd0;
    if (status_in_run || status_forward) begin
      s3_status_relative <= s2_high[10:0];
    end else begin
      s3_status_relative <= s2_status_offset;
    end
    if (highest_update) begin
      s3_highest_relative <= {1'b0, s2_sn[9:0]} + 11'd1;
    end else begin
      s3_highest_relative <= s2_highest_offset;
    end
  end

  // THIRD STAGE: OFFSETS FROM THE NEW RX_NEXT
  logic [10:0] s3_trigger_offset;
  logic        s3_is_done;
  logic        s3_is_advance;
  logic        sn_below_status;
  logic        sn_small;
  logic        high_below_highest;
  logic        hole_highest;
  logic        hole_trigger;
  logic        sn_ends_highest;
  logic        sn_ends_trigger;
  logic        find_continue;

  assign s3_trigger_offset = s3_word[50:40];
  assign hole_highest = s3_word[61];
  assign hole_trigger = s3_word[62];
  assign s3_is_done = (s3_kind == KIND_DONE);
  assign s3_is_advance = (s3_kind == KIND_ADVANCE);
  assign sn_small = (s3_sn[17:11] == 7'd0);
  assign sn_below_status = s3_sn[17] || (sn_small && (s3_sn[10:0] < s3_status_relative));
  assign high_below_highest = (s3_high[17:11] == 7'd0) && (s3_high[10:0] < s3_highest_relative);

  // The top sees the segment entry only through arrival results, so the word keeps two flags: a hole
  // in the SDU just below RX_Next_Highest, and one just below the trigger. Only an arrival of that
  // SN changes its SDU, so a flag takes the hole of an arrival of its SN and is kept otherwise. A
  // dropped segment of another SN leaves a hole of its own and must not clear the flag.
  assign sn_ends_highest = (s3_highest_relative != 11'd0) && (s3_sn == {7'd0, s3_highest_relative - 11'd1});
  assign sn_ends_trigger = (s3_trigger_offset != 11'd0) && (s3_sn == {7'd0, s3_trigger_offset - 11'd1});
  // A find result whose run an arrival carried to a piece end is not final either. An advance then
  // stops at the piece end as an arrival would, and an expiry leaves RX_Highest_Status as it was.
  assign find_continue = (s3_advance || s3_status_in_run || s3_status_forward) && s3_hi_open &&
                         high_below_highest;

  logic        s4_valid;
  logic [1:0]  s4_kind;
  logic [3:0]  s4_entry;
  logic [8:0]  s4_bearer;
  logic        s4_keep;
  logic        s4_seg_drop;
  logic        s4_may_find;
  logic [17:0] s4_run_hi;
  logic [62:0] s4_word;
  logic [17:0] s4_trigger_sn;
  logic [17:0] s4_rx_next;
  logic [10:0] s4_highest;
  logic [10:0] s4_status;
  logic [10:0] s4_trigger_left;
  logic        s4_trigger_passed;
  logic        s4_hole_highest;            // hole in the SDU just below RX_Next_Highest
  logic        s4_hole_trigger;            // hole in the SDU just below the trigger
  logic        s4_poll_now;
  logic        s4_poll_hold;
  logic        s4_evaluate_timer;
  logic        s4_find_continue;
  logic        s4_expired;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s4_valid <= 1'b0;
    end else begin
      s4_valid <= s3_valid;
    end
  end

  always_ff @(posedge clk) begin
    s4_kind <= s3_kind;
    s4_entry <= s3_entry;
    s4_bearer <= s3_bearer;
    s4_keep <= s3_keep;
    s4_seg_drop <= s3_seg_drop;
    s4_may_find <= s3_may_find;
    s4_run_hi <= s3_run_hi;
    s4_word <= s3_word;
    s4_trigger_sn <= s3_trigger_sn;
    s4_expired <= s3_expired;
    if (s3_advance) begin
      s4_rx_next <= s3_run_hi;
    end else begin
      s4_rx_next <= s3_word[17:0];
    end
    if (s3_highest_relative >= s3_delta) begin
      s4_highest <= s3_highest_relative - s3_delta;
    end else begin
      s4_highest <= 11'd0;
    end
    if (s3_status_relative >= s3_delta) begin
      s4_status <= s3_status_relative - s3_delta;
    end else begin
      s4_status <= 11'd0;
    end
    s4_trigger_left <= s3_trigger_offset - s3_delta;
    s4_trigger_passed <= (s3_trigger_offset <= s3_delta);
    if (s3_placed && sn_ends_highest) begin
      s4_hole_highest <= s3_hole;
    end else begin
      s4_hole_highest <= hole_highest;
    end
    if (s3_placed && sn_ends_trigger) begin
      s4_hole_trigger <= s3_hole;
    end else begin
      s4_hole_trigger <= hole_trigger;
    end
    s4_poll_now <= s3_is_done && s3_poll && (!s3_keep || s3_discarded || sn_below_status);
    s4_poll_hold <= s3_is_done && s3_poll && s3_keep && !s3_discarded && !sn_below_status;
    s4_evaluate_timer <= s3_placed || s3_advance || s3_is_advance;
    s4_find_continue <= find_continue;
  end

  // FOURTH STAGE: TIMER, POLL AND REQUESTS
  logic        s4_running;
  logic [7:0]  s4_start_tick;
  logic        s4_poll_pending;
  logic [10:0] s4_trigger_offset;
  logic [10:0] s4_highest_offset;
  logic        s4_is_done;
  logic        s4_is_advance;
  logic        s4_is_expiry;
  logic        s4_is_sweep;
  logic        keep_running;
  logic        start_after_arrival;
  logic        start_after_expiry;
  logic        sweep_direct;
  logic        expiry_final;
  logic        status_reached;
  logic        poll_pending;
  logic        raise;
  logic        running_next;
  logic [10:0] trigger_next;
  logic [7:0]  start_next;
  logic [10:0] status_next;
  logic        poll_next;
  logic        hole_trigger_next;

  assign s4_running = s4_word[51];
  assign s4_start_tick = s4_word[59:52];
  assign s4_poll_pending = s4_word[60];
  assign s4_trigger_offset = s4_word[50:40];
  assign s4_highest_offset = s4_word[28:18];
  assign s4_is_done = (s4_kind == KIND_DONE);
  assign s4_is_advance = (s4_kind == KIND_ADVANCE);
  assign s4_is_expiry = (s4_kind == KIND_EXPIRY);
  assign s4_is_sweep = (s4_kind == KIND_SWEEP);

  // Stop and start rules of t-Reassembly, with the segment entry standing for missing byte segments
  assign keep_running = s4_running && !s4_trigger_passed &&
                        !((s4_trigger_left == 11'd1) && !s4_hole_trigger);

  // While a find continues an advance, RX_Next is only the end of a word. The timer may stop there,
  // since the find only moves RX_Next further, but it starts only when the find result is written.
  assign start_after_arrival = !keep_running && !s4_find_continue &&
                               ((s4_highest > 11'd1) || ((s4_highest == 11'd1) && s4_hole_highest));
  assign start_after_expiry = !s4_running &&
                              ((s4_highest > (s4_status + 11'd1)) ||
                               ((s4_highest == (s4_status + 11'd1)) && s4_hole_highest));

  // An empty range from the trigger to RX_Next_Highest needs no find.
  // The expiry is reported once RX_Highest_Status has moved, at the sweep or at the find result.
  assign sweep_direct = s4_expired && (s4_trigger_offset == s4_highest_offset);
  assign expiry_final = sweep_direct || (s4_is_expiry && !s4_find_continue);

  always_comb begin
    running_next = s4_running;
    trigger_next = s4_trigger_left;
    start_next = s4_start_tick;
    status_next = s4_status;
    hole_trigger_next = s4_hole_trigger;
    if (s4_is_sweep) begin
      trigger_next = s4_trigger_offset;
      status_next = s4_word[39:29];
      if (s4_expired) begin
        running_next = 1'b0;
      end
      if (sweep_direct) begin
        status_next = s4_highest_offset;
      end
    end else if (s4_is_expiry) begin
      if (s4_find_continue) begin
        status_next = s4_word[39:29];
      end else if (start_after_expiry) begin
        running_next = 1'b1;
        trigger_next = s4_highest;
        start_next = tick;
        hole_trigger_next = s4_hole_highest;
      end
    end else if (s4_evaluate_timer) begin
      running_next = keep_running || start_after_arrival;
      if (start_after_arrival) begin
        trigger_next = s4_highest;
        start_next = tick;
        hole_trigger_next = s4_hole_highest;
      end
    end
  end

  assign status_reached = (status_next == s4_highest);
  assign poll_pending = s4_poll_pending || s4_poll_hold;
  assign raise = s4_poll_now || (poll_pending && status_reached) || expiry_final;
  assign poll_next = poll_pending && !status_reached && !expiry_final;

  assign write_valid = s4_valid;
  assign write_entry = s4_entry;
  assign write_word = {hole_trigger_next, s4_hole_highest, poll_next, start_next, running_next, trigger_next,
                       status_next, s4_highest, s4_rx_next};
  assign write_dirty = !(s4_is_sweep && !s4_expired) && !(s4_is_done && !s4_keep);

  assign finish_may_find = s4_valid && s4_may_find;
  assign finish_slice = s4_bearer[8:7];

  assign grant_valid = s4_valid && raise;
  assign grant_bearer = s4_bearer;

  // Every find runs to the window end, so that one that meets an arrival of RX_Next_Highest passes it.
  assign find_valid = s4_valid && ((!s4_is_sweep && s4_find_continue) || (s4_expired && !sweep_direct));
  assign find_bearer = s4_bearer;
  assign find_expiry = s4_is_sweep || s4_is_expiry;
  assign find_from = s4_is_sweep ? s4_trigger_sn : s4_run_hi;
  assign find_to = {s4_rx_next[17:10] + 8'd1, s4_rx_next[9:0]};
  assign find_rx_next = s4_rx_next;
  assign find_repeat = s4_is_advance || s4_is_expiry;
  assign find_finish = s4_valid && (s4_is_advance || s4_is_expiry);

  assign expired = s4_valid && s4_expired;
  assign segment_dropped = s4_valid && s4_is_done && s4_seg_drop;
  assign advance_done = s4_valid && s4_is_advance && !s4_find_continue;

  assign busy_valid = {s3_valid, s2_valid, op_valid};
  assign busy_entry = {s3_entry, s2_entry, op_entry};
  assign busy = op_valid || s2_valid || s3_valid || s4_valid;

endmodule
