package srg_ref_model_pkg;

  // SIZES
  localparam int BEARERS = 512;
  localparam int WINDOW = 1024;
  localparam int SEGMENT_RANGE = 255;     // SNs per NACK range entry
  localparam int QUIET_CYCLES = 64;       // settle time before a build counts as exact
  localparam int LAG_CYCLES = 24;         // span of the lagging window base
  localparam int EXPIRY_MARGIN = 256;     // request latency on top of the one-tick sweep bound

  // One NACK entry of a STATUS PDU
  typedef struct packed {
    logic [17:0] sn;
    logic [8:0]  count;                   // SNs covered, 1 to 255
    logic        has_so;
    logic [15:0] so_start;
    logic [15:0] so_end;
  } nack_entry_t;

  function automatic int entry_bytes(nack_entry_t entry);
    if (entry.has_so) begin
      return 7;
    end
    if (entry.count > 1) begin
      return 4;
    end
    return 3;
  endfunction

  function automatic int unsigned sn_offset(logic [17:0] sn, logic [17:0] base);
    logic [17:0] difference;
    difference = sn - base;
    return int'(difference);
  endfunction

  // PDU DECODER
  // Parses a STATUS PDU; returns 0 when the layout is broken.
  function automatic bit decode_status(input byte unsigned pdu[$], input int length,
                                       output logic [17:0] ack_sn, output nack_entry_t entries[$]);
    int position;
    bit more;
    nack_entry_t entry;
    entries.delete();
    ack_sn = '0;
    if (length < 3 || pdu.size() < length) begin
      return 0;
    end
    if (pdu[0][7:4] != 4'b0000 || pdu[2][0] != 1'b0) begin
      return 0;
    end
    ack_sn = {pdu[0][3:0], pdu[1], pdu[2][7:2]};
    more = pdu[2][1];
    position = 3;
    while (more) begin
      if (position + 3 > length) begin
        return 0;
      end
      entry = '0;
      entry.sn = {pdu[position], pdu[position + 1], pdu[position + 2][7:6]};
      more = pdu[position + 2][5];
      entry.has_so = pdu[position + 2][4];
      entry.count = 1;
      if (pdu[position + 2][2:0] != 3'b000) begin
        return 0;
      end
      position += 3;
      if (entry.has_so) begin
        if (position + 4 > length) begin
          return 0;
        end
        entry.so_start = {pdu[position], pdu[position + 1]};
        entry.so_end = {pdu[position + 2], pdu[position + 3]};
        position += 4;
      end
      if (pdu[position - (entry.has_so ? 7 : 3) + 2][3]) begin
        if (position + 1 > length) begin
          return 0;
        end
        entry.count = {1'b0, pdu[position]};
        position += 1;
        if (entry.count < 2) begin
          return 0;
        end
      end
      entries.push_back(entry);
    end
    return position == length;
  endfunction

  class srg_ref_model;

    // WINDOW STATE
    logic [17:0] rx_next [BEARERS];
    logic [17:0] rx_next_highest [BEARERS];
    logic [17:0] rx_highest_status [BEARERS];
    logic [17:0] status_trigger [BEARERS];
    bit timer_running [BEARERS];
    longint timer_start_early [BEARERS];
    longint timer_start_late [BEARERS];
    bit poll_pending [BEARERS];

    // RECEIVE STATE, indexed by SN[9:0] inside the window
    bit [WINDOW-1:0] received [BEARERS];
    longint complete_cycle [BEARERS][WINDOW];
    bit segment_valid [BEARERS];
    logic [17:0] segment_sn [BEARERS];
    int segment_lo [BEARERS];
    int segment_hi [BEARERS];
    bit segment_end [BEARERS];
    bit [WINDOW-1:0] segment_hole [BEARERS];  // hole left by the last PDU placed for each SN

    // HISTORY FOR THE LAGGING BASE AND QUIET CHECKS
    logic [17:0] base_history [BEARERS][2];
    longint accept_history [BEARERS][2];
    longint touched [BEARERS];
    longint expired_at [BEARERS];

    // SETTINGS AND COUNTERS
    int t_reassembly;
    int tick_div;
    int unsigned count_accepted;
    int unsigned count_out_of_window;
    int unsigned count_segment_dropped;
    int unsigned count_status_sent;
    int unsigned count_expired;

    // GRANT REQUESTS
    int request_queue[$];
    longint request_time[$];
    bit request_outstanding [BEARERS];

    // Cases that the contract leaves open; the bench must never build one
    int open_cases;
    string open_note;

    function new();
      t_reassembly = 16;
      tick_div = 2047;
      reset_core(0);
    endfunction

    function void reset_core(longint now);
      for (int b = 0; b < BEARERS; b++) begin
        init_bearer(b, '0, now);
      end
      count_accepted = 0;
      count_out_of_window = 0;
      count_segment_dropped = 0;
      count_status_sent = 0;
      count_expired = 0;
      request_queue.delete();
      request_time.delete();
      for (int b = 0; b < BEARERS; b++) begin
        request_outstanding[b] = 0;
      end
    endfunction

    function void init_bearer(int b, logic [17:0] sn, longint now);
      rx_next[b] = sn;
      rx_next_highest[b] = sn;
      rx_highest_status[b] = sn;
      status_trigger[b] = sn;
      timer_running[b] = 0;
      timer_start_early[b] = 0;
      timer_start_late[b] = 0;
      poll_pending[b] = 0;
      received[b] = '0;
      segment_valid[b] = 0;
      segment_sn[b] = '0;
      segment_lo[b] = 0;
      segment_hi[b] = 0;
      segment_end[b] = 0;
      segment_hole[b] = '0;
      base_history[b][0] = sn;
      base_history[b][1] = sn;
      accept_history[b][0] = -1000;
      accept_history[b][1] = -1000;
      touched[b] = now;
      expired_at[b] = -100000;
      if (request_outstanding[b]) begin
        for (int i = request_queue.size() - 1; i >= 0; i--) begin
          if (request_queue[i] == b) begin
            request_queue.delete(i);
            request_time.delete(i);
          end
        end
        request_outstanding[b] = 0;
      end
    endfunction

    function void open_case(string note);
      open_cases++;
      open_note = note;
    endfunction

    // QUERIES
    function int unsigned offset(int b, logic [17:0] sn);
      return sn_offset(sn, rx_next[b]);
    endfunction

    function bit in_window(int b, logic [17:0] sn);
      return offset(b, sn) < WINDOW;
    endfunction

    function bit is_received(int b, logic [17:0] sn);
      return in_window(b, sn) && received[b][sn[9:0]];
    endfunction

    // Missing bytes below the last received byte. A dropped segment leaves them, since its bytes are lost.
    function bit hole_at(int b, logic [17:0] sn);
      return segment_hole[b][sn[9:0]];
    endfunction

    function logic [17:0] first_missing_from(int b, logic [17:0] sn);
      logic [17:0] x;
      x = sn;
      while (is_received(b, x)) begin
        x = x + 1;
      end
      return x;
    endfunction

    // Oldest window base that a descriptor accepted now may still be checked against
    function logic [17:0] lag_base(int b, longint now);
      if (now - accept_history[b][1] <= LAG_CYCLES) begin
        return base_history[b][1];
      end
      if (now - accept_history[b][0] <= LAG_CYCLES) begin
        return base_history[b][0];
      end
      return rx_next[b];
    endfunction

    // True when the lagging base and the current base agree on the verdict
    function bit window_verdict_certain(int b, logic [17:0] sn, longint now);
      logic [17:0] lagging;
      lagging = lag_base(b, now);
      return (sn_offset(sn, lagging) < WINDOW) == in_window(b, sn);
    endfunction

    function longint timer_earliest(int b);
      int ticks;
      ticks = t_reassembly == 0 ? 1 : t_reassembly;
      return timer_start_early[b] + longint'(ticks - 1) * (tick_div + 1);
    endfunction

    function longint timer_latest(int b);
      int ticks;
      ticks = t_reassembly == 0 ? 1 : t_reassembly;
      return timer_start_late[b] + longint'(ticks + 1) * (tick_div + 1) + EXPIRY_MARGIN;
    endfunction

    // Bearer must be left alone while its timer may expire
    function bit timer_near(int b, longint now);
      return timer_running[b] && now + QUIET_CYCLES >= timer_earliest(b);
    endfunction

    // STATE CHANGES
    function void complete(int b, logic [17:0] sn, longint now);
      logic [17:0] next;
      received[b][sn[9:0]] = 1;
      complete_cycle[b][sn[9:0]] = now;
      if (segment_valid[b] && segment_sn[b] == sn) begin
        segment_valid[b] = 0;
      end
      if (sn == rx_highest_status[b]) begin
        rx_highest_status[b] = first_missing_from(b, sn + 1);
      end
      if (sn == rx_next[b]) begin
        next = first_missing_from(b, sn + 1);
        for (logic [17:0] x = sn; x != next; x++) begin
          received[b][x[9:0]] = 0;
        end
        rx_next[b] = next;
      end
    endfunction

    function void raise_request(int b, longint now);
      if (!request_outstanding[b]) begin
        request_queue.push_back(b);
        request_time.push_back(now);
        request_outstanding[b] = 1;
      end
      poll_pending[b] = 0;
    endfunction

    function void check_poll(int b, longint now);
      if (poll_pending[b] && rx_highest_status[b] == rx_next_highest[b]) begin
        raise_request(b, now);
      end
    endfunction

    function void start_timer(int b, longint early, longint late);
      timer_running[b] = 1;
      status_trigger[b] = rx_next_highest[b];
      timer_start_early[b] = early;
      timer_start_late[b] = late;
    endfunction

    // Section 5.2.3.2.3 after a PDU is placed
    function void timer_update(int b, longint now);
      int unsigned trigger;
      int unsigned highest;
      trigger = offset(b, status_trigger[b]);
      highest = offset(b, rx_next_highest[b]);
      if (timer_running[b]) begin
        if (trigger == 0 || (trigger == 1 && !hole_at(b, rx_next[b])) || trigger > WINDOW) begin
          timer_running[b] = 0;
        end
      end
      if (!timer_running[b]) begin
        if (highest > 1 || (highest == 1 && hole_at(b, rx_next[b]))) begin
          start_timer(b, now, now + 16);
        end
      end
    endfunction

    function void arrival(logic [63:0] desc, longint now);
      int b;
      logic [17:0] sn;
      logic [1:0] si;
      int so;
      int length;
      bit poll;
      bit duplicate;
      bit dropped;
      bit joined;
      int unsigned status_before;
      int unsigned sn_position;
      logic [17:0] base;
      b = int'(desc[8:0]);
      sn = desc[26:9];
      si = desc[28:27];
      so = int'(desc[44:29]);
      length = int'(desc[60:45]);
      poll = desc[61];
      count_accepted++;
      touched[b] = now;
      if (!window_verdict_certain(b, sn, now)) begin
        open_case($sformatf("bearer %0d SN %0d between the lagging and the current window", b, sn));
      end
      base_history[b][1] = base_history[b][0];
      accept_history[b][1] = accept_history[b][0];
      base_history[b][0] = rx_next[b];
      accept_history[b][0] = now;

      if (!in_window(b, sn)) begin
        count_out_of_window++;
        if (poll) begin
          raise_request(b, now);
        end
        return;
      end

      base = rx_next[b];
      sn_position = offset(b, sn);
      status_before = offset(b, rx_highest_status[b]);

      // Section 5.2.3.2.2: a PDU whose bytes were all received before is discarded, and a poll
      // on it is answered at once
      duplicate = is_received(b, sn) ||
                  (si != 2'b00 && segment_valid[b] && segment_sn[b] == sn && so >= segment_lo[b] &&
                   so + length <= segment_hi[b]);
      if (duplicate) begin
        if (poll) begin
          raise_request(b, now);
        end
        return;
      end

      // Placed: a segment that the one entry cannot hold is dropped, but counts as placed
      dropped = 0;
      joined = 0;
      if (si != 2'b00 && segment_valid[b]) begin
        joined = segment_sn[b] == sn && so <= segment_hi[b] && so + length >= segment_lo[b];
        dropped = !joined;
      end
      if (sn_position >= offset(b, rx_next_highest[b])) begin
        rx_next_highest[b] = sn + 1;
      end

      if (si == 2'b00) begin
        complete(b, sn, now);
      end else if (dropped) begin
        count_segment_dropped++;
      end else begin
        if (!segment_valid[b]) begin
          segment_valid[b] = 1;
          segment_sn[b] = sn;
          segment_lo[b] = so;
          segment_hi[b] = so + length;
          segment_end[b] = 0;
        end else begin
          segment_lo[b] = so < segment_lo[b] ? so : segment_lo[b];
          segment_hi[b] = so + length > segment_hi[b] ? so + length : segment_hi[b];
        end
        if (si == 2'b10) begin
          segment_end[b] = 1;
        end
        if (segment_lo[b] == 0 && segment_end[b]) begin
          complete(b, sn, now);
        end
      end
      segment_hole[b][sn[9:0]] = dropped || (segment_valid[b] && segment_sn[b] == sn && segment_lo[b] > 0);

      timer_update(b, now);

      if (poll) begin
        if (sn_position < sn_offset(rx_highest_status[b], base)) begin
          if (sn_position >= status_before && rx_highest_status[b] != rx_next_highest[b]) begin
            open_case("poll on the SN that moved RX_Highest_Status");
          end
          raise_request(b, now);
        end else begin
          poll_pending[b] = 1;
        end
      end
      check_poll(b, now);
    endfunction

    // Section 5.2.3.2.4, applied when the request is seen
    function void expire(int b, longint now);
      rx_highest_status[b] = first_missing_from(b, status_trigger[b]);
      count_expired++;
      touched[b] = now;
      expired_at[b] = now;
      raise_request(b, now);
      timer_running[b] = 0;
      if (offset(b, rx_next_highest[b]) > offset(b, rx_highest_status[b]) + 1 ||
          (offset(b, rx_next_highest[b]) == offset(b, rx_highest_status[b]) + 1 &&
           hole_at(b, rx_highest_status[b]))) begin
        start_timer(b, now - EXPIRY_MARGIN, now);
      end
    endfunction

    // STATUS BUILD
    function void push_run(ref nack_entry_t entries[$], input logic [17:0] first, input int unsigned length);
      nack_entry_t entry;
      while (length > 0) begin
        entry = '0;
        entry.sn = first;
        entry.count = 9'(length > SEGMENT_RANGE ? SEGMENT_RANGE : length);
        entries.push_back(entry);
        first = first + entry.count;
        length -= entry.count;
      end
    endfunction

    function void all_entries(int b, ref nack_entry_t entries[$]);
      logic [17:0] x;
      logic [17:0] run_start;
      nack_entry_t entry;
      entries.delete();
      x = rx_next[b];
      while (x != rx_highest_status[b]) begin
        if (is_received(b, x)) begin
          x = x + 1;
          continue;
        end
        run_start = x;
        while (x != rx_highest_status[b] && !is_received(b, x)) begin
          x = x + 1;
        end
        if (segment_valid[b] && sn_offset(segment_sn[b], run_start) < sn_offset(x, run_start)) begin
          push_run(entries, run_start, sn_offset(segment_sn[b], run_start));
          if (segment_lo[b] > 0) begin
            entry = '0;
            entry.sn = segment_sn[b];
            entry.count = 1;
            entry.has_so = 1;
            entry.so_start = 0;
            entry.so_end = 16'(segment_lo[b] - 1);
            entries.push_back(entry);
          end
          if (!segment_end[b]) begin
            entry = '0;
            entry.sn = segment_sn[b];
            entry.count = 1;
            entry.has_so = 1;
            entry.so_start = 16'(segment_hi[b]);
            entry.so_end = 16'hFFFF;
            entries.push_back(entry);
          end
          push_run(entries, segment_sn[b] + 1, sn_offset(x, segment_sn[b] + 1));
        end else begin
          push_run(entries, run_start, sn_offset(x, run_start));
        end
      end
    endfunction

    // Encodes the PDU for a grant; returns its length in bytes
    function int build(int b, int grant_bytes, ref byte unsigned pdu[$]);
      nack_entry_t entries[$];
      int budget;
      int size;
      int fitting;
      logic [17:0] ack_sn;
      nack_entry_t entry;
      all_entries(b, entries);
      budget = grant_bytes < 3 ? 3 : grant_bytes;
      size = 3;
      fitting = 0;
      ack_sn = rx_highest_status[b];
      foreach (entries[i]) begin
        if (size + entry_bytes(entries[i]) > budget) begin
          ack_sn = entries[i].sn;
          break;
        end
        size += entry_bytes(entries[i]);
        fitting++;
      end
      pdu.delete();
      pdu.push_back({4'b0000, ack_sn[17:14]});
      pdu.push_back(ack_sn[13:6]);
      pdu.push_back({ack_sn[5:0], fitting > 0, 1'b0});
      for (int i = 0; i < fitting; i++) begin
        entry = entries[i];
        pdu.push_back(entry.sn[17:10]);
        pdu.push_back(entry.sn[9:2]);
        pdu.push_back({entry.sn[1:0], i + 1 < fitting, entry.has_so, entry.count > 1, 3'b000});
        if (entry.has_so) begin
          pdu.push_back(entry.so_start[15:8]);
          pdu.push_back(entry.so_start[7:0]);
          pdu.push_back(entry.so_end[15:8]);
          pdu.push_back(entry.so_end[7:0]);
        end
        if (entry.count > 1) begin
          pdu.push_back(entry.count[7:0]);
        end
      end
      return size;
    endfunction

    // Missing SNs that a PDU may NACK during traffic: not complete before the given cycle
    function bit complete_before(int b, logic [17:0] sn, longint cycle);
      return is_received(b, sn) && complete_cycle[b][sn[9:0]] < cycle;
    endfunction

  endclass

endpackage
