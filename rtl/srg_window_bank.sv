// One bank of window state: 256 bearer words, the port schedule and the table of words in flight.
module srg_window_bank (
  input  logic          clk,
  input  logic          rst_n,

  // arrival read, loaded at the acceptance edge
  input  logic          arrival_take,
  input  logic [7:0]    arrival_address,
  input  logic [17:0]   arrival_sn,

  // users served in turn
  input  logic          build_request,
  input  logic [7:0]    build_address,
  output logic          build_grant,
  input  logic          sweep_request,
  output logic          sweep_grant,
  input  logic          find_request,
  input  logic          find_select,
  input  logic [7:0]    find_address,
  output logic          find_grant,
  output logic          find_grant_select,
  input  logic          init_request,
  input  logic [7:0]    init_address,
  input  logic [17:0]   init_rx_next,
  output logic          init_taken,            // the init write entered the port at the last edge

  // table access of the update pipeline
  output logic [503:0]  table_words,
  input  logic          update_valid,
  input  logic [2:0]    update_index,
  input  logic [62:0]   update_word,
  input  logic          update_dirty,

  output logic          arrival_room,
  output logic          empty,

  // arrival verdict in the merge cycle, for the registers on the slice ports
  output logic          verdict_next,
  output logic          verdict_keep_next,
  output logic [17:0]   verdict_rx_next,

  // read results, registered after the merge cycle
  output logic          result_valid,
  output logic [1:0]    result_kind,
  output logic          result_select,
  output logic [7:0]    result_address,
  output logic [2:0]    result_index,
  output logic          result_pinned,
  output logic          result_keep,
  output logic [17:0]   result_rx_next,
  output logic [10:0]   result_status_offset   // RX_Highest_Status - RX_Next
);

  localparam int ENTRIES = 8;
  localparam int RUNNING_BIT = 51;

  localparam logic [1:0] KIND_ARRIVAL = 2'd0;
  localparam logic [1:0] KIND_BUILD = 2'd1;
  localparam logic [1:0] KIND_SWEEP = 2'd2;
  localparam logic [1:0] KIND_FIND = 2'd3;

  localparam logic [1:0] TURN_BUILD = 2'd0;
  localparam logic [1:0] TURN_SWEEP = 2'd1;
  localparam logic [1:0] TURN_FIND = 2'd2;
  localparam logic [1:0] TURN_INIT = 2'd3;

  // IN-FLIGHT TABLE
  logic               room;
  logic [ENTRIES-1:0] entry_valid;
  logic [ENTRIES-1:0] entry_dirty;
  logic [7:0]         entry_address [ENTRIES];
  logic [62:0]        entry_word [ENTRIES];
  logic [2:0]         entry_pins [ENTRIES];
  logic [1:0]         entry_age [ENTRIES];
  logic [3:0]         used;                    // valid entries plus reads that may still allocate

  // PORT AND READ PIPELINE
  logic               arrival_cycle;           // the arrival drives the macro in this cycle
  logic               port_valid;              // an operation waits in the port registers
  logic               port_writeback;
  logic [2:0]         port_index;
  logic               port_allocate_next;
  logic               executed;
  logic               port_free;
  logic               load;
  logic               port_enable;
  logic               port_write;
  logic               port_write_pin;
  logic [7:0]         port_address;
  logic [7:0]         port_pin_address;
  logic [63:0]        port_data;
  logic [1:0]         port_kind;
  logic               port_select;
  logic [63:0]        read_data;

  logic               read_valid;
  logic [1:0]         read_kind;
  logic               read_select;
  logic [7:0]         read_address;

  logic               data_valid;
  logic [1:0]         data_kind;
  logic               data_select;
  logic [7:0]         data_address;
  logic [62:0]        data_word;
  logic [ENTRIES-1:0] data_hit;
  logic               data_hit_any;
  logic [62:0]        data_entry_word;
  logic               data_same;               // same address as the read ahead of it
  logic               data_updated;            // the hit entry took an update at the last edge
  logic [62:0]        update_word_held;

  // allocation, written into the entry one cycle later
  logic [ENTRIES-1:0] fill_onehot;
  logic               fill_pending;
  logic [62:0]        fill_word;

  logic [7:0]         sweep_address;
  logic [1:0]         turn;
  logic               writeback_last;

  // PORT SCHEDULE
  logic [2:0]         writeback_index;
  logic               writeback_want;
  logic [3:0]         requests;
  logic               shared_want;
  logic               writeback_pick;
  logic               shared_pick;
  logic               writeback_go;
  logic [1:0]         choice;
  logic [7:0]         other_address;
  logic [1:0]         other_kind;
  logic               other_select;

  // The entry already waiting in the port registers is not picked again.
  logic [ENTRIES-1:0] writeback_candidates;

  always_comb begin
    writeback_candidates = entry_dirty;
    if (port_valid && port_writeback) begin
      writeback_candidates[port_index] = 1'b0;
    end
    writeback_index = 3'd0;
    for (int i = ENTRIES - 1; i >= 0; i--) begin
      if (writeback_candidates[i]) begin
        writeback_index = 3'(i);
      end
    end
  end

  assign writeback_want = |writeback_candidates;

  // Other users wait in the port registers and yield to an arrival, which drives the macro from the
  // descriptor register in its cycle. The descriptor input then reaches only arrival_cycle.

  assign executed = port_valid && !arrival_cycle;
  assign port_free = !port_valid || executed;

  // Build and find requests are registered here, beside the macro. They leave only by their grant,
  // so each is masked in the cycle after its grant, while the register still shows it.
  logic       build_waiting;
  logic [7:0] build_waiting_address;
  logic       find_waiting;
  logic       find_waiting_select;
  logic [7:0] find_waiting_address;
  logic [3:0] grants;
  logic [3:0] taken;                         // grant of each user at the last edge

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      build_waiting <= 1'b0;
      find_waiting <= 1'b0;
      taken <= 4'd0;
    end else begin
      build_waiting <= build_request;
      find_waiting <= find_request;
      taken <= grants;
    end
  end

  always_ff @(posedge clk) begin
    build_waiting_address <= build_address;
    find_waiting_select <= find_select;
    find_waiting_address <= find_address;
  end

  always_comb begin
    requests[TURN_BUILD] = build_waiting && !taken[TURN_BUILD];
    requests[TURN_SWEEP] = sweep_request && room;
    requests[TURN_FIND] = find_waiting && !taken[TURN_FIND] && room;
    requests[TURN_INIT] = init_request && !taken[TURN_INIT];
  end

  assign shared_want = |requests;

  // Write-backs and the shared users alternate when both wait, so neither can hold the port.
  assign writeback_pick = writeback_want && (!shared_want || !writeback_last);
  assign shared_pick = shared_want && !writeback_pick;
  assign load = port_free && (writeback_pick || shared_pick);
  assign port_allocate_next = shared_pick && ((choice == TURN_SWEEP) || (choice == TURN_FIND));

  always_comb begin
    logic found;
    logic [1:0] candidate;
    choice = turn;
    found = 1'b0;
    for (int i = 0; i < 4; i++) begin
      candidate = turn + 2'(i);
      if (!found && requests[candidate]) begin
        choice = candidate;
        found = 1'b1;
      end
    end
  end

  // Users are granted when their operation enters the port registers. The init grant reaches the
  // window one cycle late, so the window's state does not wait on this arbiter.
  always_comb begin
    for (int u = 0; u < 4; u++) begin
      grants[u] = port_free && shared_pick && (choice == 2'(u));
    end
  end

  assign build_grant = grants[TURN_BUILD];
  assign sweep_grant = grants[TURN_SWEEP];
  assign find_grant = grants[TURN_FIND];
  assign find_grant_select = find_waiting_select;
  assign init_taken = taken[TURN_INIT];

  always_comb begin
    other_kind = KIND_BUILD;
    other_select = 1'b0;
    if (writeback_pick) begin
      other_address = entry_address[writeback_index];
    end else begin
      case (choice)
        TURN_BUILD: begin
          other_address = build_waiting_address;
        end
        TURN_SWEEP: begin
          other_address = sweep_address;
          other_kind = KIND_SWEEP;
        end
        TURN_FIND: begin
          other_address = find_waiting_address;
          other_kind = KIND_FIND;
          other_select = find_waiting_select;
        end
        default: begin
          other_address = init_address;
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      arrival_cycle <= 1'b0;
      port_valid <= 1'b0;
      port_writeback <= 1'b0;
      port_write <= 1'b0;
      turn <= 2'd0;
      writeback_last <= 1'b0;
      sweep_address <= 8'd0;
    end else begin
      arrival_cycle <= arrival_take;
      if (port_free) begin
        port_valid <= writeback_pick || shared_pick;
        port_writeback <= writeback_pick;
        port_write <= writeback_pick || (shared_pick && (choice == TURN_INIT));
      end
      if (port_free && shared_pick) begin
        turn <= choice + 2'd1;
      end
      if (port_free && writeback_pick) begin
        writeback_last <= 1'b1;
      end else if (port_free && shared_pick) begin
        writeback_last <= 1'b0;
      end
      if (executed && !port_write && (port_kind == KIND_SWEEP)) begin
        sweep_address <= sweep_address + 8'd1;
      end
    end
  end

  // A write-back that waits behind an arrival takes any newer word written into its entry.
  always_ff @(posedge clk) begin
    if (port_free) begin
      port_address <= other_address;
      port_kind <= other_kind;
      port_select <= other_select;
      port_index <= writeback_index;
      if (writeback_pick && update_valid && update_dirty && (update_index == writeback_index)) begin
        port_data <= {1'd0, update_word};
      end else if (writeback_pick) begin
        port_data <= {1'd0, entry_word[writeback_index]};
      end else begin
        port_data <= {46'd0, init_rx_next};
      end
    end else if (port_writeback && update_valid && update_dirty && (update_index == port_index)) begin
      port_data <= {1'd0, update_word};
    end
  end

  assign writeback_go = executed && port_writeback;

  // MACRO PINS
  assign port_enable = arrival_cycle || port_valid;
  assign port_write_pin = !arrival_cycle && port_write;
  assign port_pin_address = arrival_cycle ? arrival_address : port_address;

  sram_256x64 u_sram (
    .clk        (clk),
    .enable     (port_enable),
    .write      (port_write_pin),
    .address    (port_pin_address),
    .write_data (port_data),
    .read_data  (read_data)
  );

  // READ STAGE TAGS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_valid <= 1'b0;
    end else begin
      read_valid <= arrival_cycle || (executed && !port_write);
    end
  end

  always_ff @(posedge clk) begin
    if (arrival_cycle) begin
      read_kind <= KIND_ARRIVAL;
      read_select <= 1'b0;
    end else begin
      read_kind <= port_kind;
      read_select <= port_select;
    end
    read_address <= port_pin_address;
  end

  // READ STAGE: TABLE COMPARE
  // The update written at the end of this cycle and an allocation in the merge stage are left out
  // here and forwarded in the merge stage instead, so neither reaches this compare.
  logic [ENTRIES-1:0] hit_next;
  logic [62:0]        current_word [ENTRIES];
  logic [62:0]        hit_word_next;

  always_comb begin
    for (int j = 0; j < ENTRIES; j++) begin
      hit_next[j] = read_valid && entry_valid[j] && (entry_address[j] == read_address);
      current_word[j] = fill_onehot[j] ? fill_word : entry_word[j];
    end
  end

  always_comb begin
    hit_word_next = '0;
    for (int j = 0; j < ENTRIES; j++) begin
      hit_word_next = hit_word_next | (current_word[j] & {63{hit_next[j]}});
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      data_valid <= 1'b0;
      data_hit <= '0;
      data_hit_any <= 1'b0;
      data_same <= 1'b0;
      data_updated <= 1'b0;
    end else begin
      data_valid <= read_valid;
      data_hit <= hit_next;
      data_hit_any <= |hit_next;
      data_same <= read_valid && data_valid && (read_address == data_address);
      data_updated <= update_valid && update_dirty && hit_next[update_index];
    end
  end

  always_ff @(posedge clk) begin
    data_kind <= read_kind;
    data_select <= read_select;
    data_address <= read_address;
    data_word <= read_data[62:0];
    data_entry_word <= hit_word_next;
    update_word_held <= update_word;
  end

  // MERGE STAGE
  // A read right behind an allocation of its own address takes the allocated word and pins that
  // entry, which its compare one stage earlier could not yet see.
  logic               forward_fill;
  logic [62:0]        base_word;
  logic [ENTRIES-1:0] hit_onehot;
  logic               hit_any;
  logic               reserving;               // the read holds a place counted in used
  logic               pin_want;
  logic               allocate;
  logic [ENTRIES-1:0] allocate_onehot;
  logic [ENTRIES-1:0] pin_onehot;
  logic [ENTRIES-1:0] entry_free;
  logic [3:0]         free_count;
  logic [2:0]         pin_index;

  assign forward_fill = data_same && fill_pending;

  always_comb begin
    if (forward_fill) begin
      base_word = fill_word;
    end else if (data_updated) begin
      base_word = update_word_held;
    end else if (data_hit_any) begin
      base_word = data_entry_word;
    end else begin
      base_word = data_word;
    end
  end

  assign hit_onehot = data_hit | (fill_onehot & {ENTRIES{data_same}});
  assign hit_any = data_hit_any || forward_fill;
  assign reserving = data_valid && (data_kind != KIND_BUILD);
  assign pin_want = reserving && ((data_kind != KIND_SWEEP) || base_word[RUNNING_BIT]);
  assign allocate = pin_want && !hit_any;

  always_comb begin
    logic found;
    allocate_onehot = '0;
    found = 1'b0;
    for (int j = 0; j < ENTRIES; j++) begin
      if (!found && !entry_valid[j]) begin
        allocate_onehot[j] = 1'b1;
        found = 1'b1;
      end
    end
  end

  assign pin_onehot = hit_any ? hit_onehot : allocate_onehot;

  always_comb begin
    pin_index = 3'd0;
    for (int j = 0; j < ENTRIES; j++) begin
      if (pin_onehot[j]) begin
        pin_index = 3'(j);
      end
    end
  end

  // An entry stays until its write-back has reached the macro and no read in flight has found it.
  // The match of the read stage is taken from a compare one stage earlier. An entry allocated in
  // between is pinned, so it cannot be freed anyway.
  logic [ENTRIES-1:0] read_match;

  always_ff @(posedge clk) begin
    for (int j = 0; j < ENTRIES; j++) begin
      read_match[j] <= entry_valid[j] && (entry_address[j] == port_pin_address);
    end
  end

  always_comb begin
    free_count = 4'd0;
    for (int j = 0; j < ENTRIES; j++) begin
      entry_free[j] = entry_valid[j] && (entry_pins[j] == 3'd0) && !entry_dirty[j] &&
                      (entry_age[j] == 2'd0) && !(read_valid && read_match[j]) &&
                      !(data_valid && data_hit[j]);
      free_count = free_count + {3'd0, entry_free[j]};
    end
  end

  // The verdicts of the allocated word and of the word written back are formed a cycle ahead, which
  // is possible because arrival_sn holds from the acceptance through the verdict. They then only
  // select the result at the end of the merge cycle.
  logic               fill_keep;
  logic               update_keep;
  logic [17:0]        update_distance;
  logic [17:0]        stored_rx_next;
  logic [17:0]        stored_distance;

  assign update_distance = arrival_sn - update_word[17:0];

  always_ff @(posedge clk) begin
    fill_keep <= verdict_keep_next;
    update_keep <= (update_distance[17:10] == 8'd0);
  end

  assign stored_rx_next = data_hit_any ? data_entry_word[17:0] : data_word[17:0];
  assign stored_distance = arrival_sn - stored_rx_next;

  always_comb begin
    if (forward_fill) begin
      verdict_keep_next = fill_keep;
    end else if (data_updated) begin
      verdict_keep_next = update_keep;
    end else begin
      verdict_keep_next = (stored_distance[17:10] == 8'd0);
    end
  end

  assign verdict_next = data_valid && (data_kind == KIND_ARRIVAL);
  assign verdict_rx_next = base_word[17:0];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      result_valid <= 1'b0;
      result_pinned <= 1'b0;
      result_keep <= 1'b0;
    end else begin
      result_valid <= data_valid;
      result_pinned <= pin_want;
      result_keep <= verdict_keep_next;
    end
  end

  always_ff @(posedge clk) begin
    result_kind <= data_kind;
    result_select <= data_select;
    result_address <= data_address;
    result_index <= pin_index;
    result_rx_next <= base_word[17:0];
    result_status_offset <= base_word[39:29];
  end

  // TABLE STATE
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      entry_valid <= '0;
      entry_dirty <= '0;
      fill_onehot <= '0;
      fill_pending <= 1'b0;
      for (int j = 0; j < ENTRIES; j++) begin
        entry_pins[j] <= 3'd0;
        entry_age[j] <= 2'd0;
      end
    end else begin
      fill_onehot <= allocate_onehot & {ENTRIES{allocate}};
      fill_pending <= allocate;
      for (int j = 0; j < ENTRIES; j++) begin
        if (pin_want && pin_onehot[j]) begin
          entry_valid[j] <= 1'b1;
        end else if (entry_free[j]) begin
          entry_valid[j] <= 1'b0;
        end
        entry_pins[j] <= entry_pins[j] + {2'd0, pin_want && pin_onehot[j]} -
                         {2'd0, update_valid && (update_index == 3'(j))};
        if (update_valid && update_dirty && (update_index == 3'(j))) begin
          entry_dirty[j] <= 1'b1;
        end else if (writeback_go && (port_index == 3'(j))) begin
          entry_dirty[j] <= 1'b0;
        end
        if (writeback_go && (port_index == 3'(j))) begin
          entry_age[j] <= 2'd1;
        end else if (entry_age[j] != 2'd0) begin
          entry_age[j] <= entry_age[j] - 2'd1;
        end
      end
    end
  end

  // The first free entry takes the address whether or not it is allocated, which keeps the
  // allocation off these enables. The address of a free entry is never compared.
  always_ff @(posedge clk) begin
    fill_word <= base_word;
    for (int j = 0; j < ENTRIES; j++) begin
      if (allocate_onehot[j]) begin
        entry_address[j] <= data_address;
      end
      if (update_valid && update_dirty && (update_index == 3'(j))) begin
        entry_word[j] <= update_word;
      end else if (fill_onehot[j]) begin
        entry_word[j] <= fill_word;
      end
    end
  end

  // Reads that may allocate count from the port load (an arrival from its cycle), so an accepted
  // arrival always finds a free entry. A read gives its place back in the merge stage unless it
  // allocates.
  logic [3:0] used_rest;
  logic [3:0] used_next;

  assign used_rest = used + {3'd0, arrival_cycle} + {3'd0, load && port_allocate_next} - free_count;
  assign used_next = used_rest - {3'd0, reserving && !allocate};

  // A sweep or find may wait in the port registers behind an arrival, and an arrival is counted one
  // cycle late, so a sweep or find asks for one entry more than an arrival does.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      used <= 4'd0;
      room <= 1'b1;
      arrival_room <= 1'b1;
      empty <= 1'b1;
    end else begin
      used <= used_next;
      room <= (used_next <= 4'(ENTRIES - 3));
      arrival_room <= (used_next <= 4'(ENTRIES - 2));
      empty <= (used_next == 4'd0);
    end
  end


  always_comb begin
    for (int j = 0; j < ENTRIES; j++) begin
      table_words[63*j +: 63] = entry_word[j];
    end
  end

  // ASSERTIONS
  property allocation_fits;
    @(posedge clk) disable iff (!rst_n) allocate |-> (entry_valid != '1);
  endproperty
  assert property (allocation_fits);

  property unpin_only_pinned;
    @(posedge clk) disable iff (!rst_n) update_valid |-> (entry_pins[update_index] != 3'd0);
  endproperty
  assert property (unpin_only_pinned);

endmodule
