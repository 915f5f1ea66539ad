// Window state of every bearer, arrival intake, t-Reassembly, grant requests and slice requests.
module srg_window
  import srg_pkg::*;
(
  input  logic          clk,
  input  logic          rst_n,

  // descriptors
  input  logic          pdu_valid,
  output logic          pdu_ready,
  input  logic [63:0]   pdu_desc,

  // slice arrival bus
  output logic [3:0]    arr_valid,
  output logic [6:0]    arr_bearer,
  output logic [17:0]   arr_sn,
  output logic [1:0]    arr_si,
  output logic [15:0]   arr_so,
  output logic [15:0]   arr_len,
  output logic [3:0]    arr_keep_valid,
  output logic          arr_keep,
  output logic [17:0]   arr_rx_next,
  input  logic [3:0]    arr_done_valid,
  input  logic [27:0]   arr_done_bearer,
  input  logic [71:0]   arr_done_sn,
  input  logic [3:0]    arr_done_set,
  input  logic [3:0]    arr_done_seg_drop,
  input  logic [3:0]    arr_done_hole,
  input  logic [71:0]   arr_done_run_lo,
  input  logic [71:0]   arr_done_run_hi,
  input  logic [3:0]    arr_done_lo_open,
  input  logic [3:0]    arr_done_hi_open,

  // slice requests
  output logic [3:0]    req_valid,
  input  logic [3:0]    req_ready,
  output logic          req_kind,
  output logic [6:0]    req_bearer,
  output logic [17:0]   req_from,
  output logic [17:0]   req_to,
  output logic [17:0]   req_rx_next,
  output logic [1:0]    req_tag,
  input  logic [3:0]    rec_find_valid,
  input  logic [27:0]   rec_find_bearer,
  input  logic [7:0]    rec_find_tag,
  input  logic [71:0]   rec_find_sn,

  // slice initialization
  output logic [3:0]    cfg_init_valid,
  input  logic [3:0]    cfg_init_ready,
  output logic [6:0]    cfg_init_bearer,
  output logic [17:0]   cfg_init_rx_next,

  // builds
  input  logic          bld_start_valid,
  output logic          bld_start_ready,
  input  logic [8:0]    bld_start_bearer,
  input  logic [1:0]    bld_start_tag,
  output logic          bld_info_valid,
  output logic [1:0]    bld_info_tag,
  output logic [17:0]   bld_info_rx_next,
  output logic [17:0]   bld_info_highest_status,
  output logic          hold_grants,
  input  logic          builds_idle,

  // grant requests
  output logic          grant_req_valid,
  input  logic          grant_req_ready,
  output logic [8:0]    grant_req_bearer,

  // configuration and commands
  input  logic [7:0]    cfg_t_reassembly,
  input  logic [23:0]   cfg_tick_div,
  input  logic          init_cmd_valid,
  output logic          init_cmd_ready,
  input  logic [8:0]    init_cmd_bearer,
  input  logic [17:0]   init_cmd_sn,
  output logic          core_ready,

  // events
  output logic          ev_accepted,
  output logic          ev_out_of_window,
  output logic          ev_seg_dropped,
  output logic          ev_expired
);

  localparam logic [1:0] READ_ARRIVAL = 2'd0;
  localparam logic [1:0] READ_BUILD = 2'd1;
  localparam logic [1:0] READ_SWEEP = 2'd2;
  localparam logic [1:0] READ_FIND = 2'd3;

  localparam logic [1:0] UPDATE_DONE = 2'd0;
  localparam logic [1:0] UPDATE_ADVANCE = 2'd1;
  localparam logic [1:0] UPDATE_EXPIRY = 2'd2;
  localparam logic [1:0] UPDATE_SWEEP = 2'd3;

  localparam int TRACK_DEPTH = 4;
  localparam int FIND_DEPTH = 2;

  // LOCAL RESET
  // The core reset is registered once here, so its tree from the synchronizer ends at this register
  // and the unit's own tree starts beside the unit. The unit enters and leaves reset one cycle
  // after the rest of the core.
  logic local_rst_n;

  always_ff @(posedge clk) begin
    local_rst_n <= rst_n;
  end

  // CONFIGURATION
  // These values change only through a handshake of several cycles, so they are registered once
  // more here, beside their users.
  logic [7:0]  t_reassembly;
  logic [23:0] tick_div;

  always_ff @(posedge clk) begin
    t_reassembly <= cfg_t_reassembly;
    tick_div <= cfg_tick_div;
  end

  // TICK
  // The wrap is found one cycle ahead, so a tick lasts cfg_tick_div + 1 cycles for any value
  // of at least one.
  logic [23:0] tick_countdown;
  logic        tick_wrap;
  logic [7:0]  tick;

  always_ff @(posedge clk) begin
    if (!local_rst_n) begin
      tick_countdown <= 24'd0;
      tick_wrap <= 1'b0;
      tick <= 8'd0;
    end else begin
      tick_wrap <= (tick_countdown <= 24'd1) && !tick_wrap;
      if (tick_wrap) begin
        tick_countdown <= tick_div;
        tick <= tick + 8'd1;
      end else begin
        tick_countdown <= tick_countdown - 24'd1;
      end
    end
  end

  // SLICE INPUT REGISTERS
  // Every slice output is registered here before any logic, because the slices stand up to the
  // die width away. A slice ready falls for the cycle after each transfer, so a transfer seen one
  // cycle late is never taken twice.
  logic [3:0]  done_valid;
  logic [3:0]  done_set;
  logic [3:0]  done_seg_drop;
  logic [3:0]  done_hole;
  logic [3:0]  done_hi_open;
  logic [71:0] done_run_lo;
  logic [71:0] done_run_hi;
  logic [3:0]  found_valid;
  logic [71:0] found_sn;
  logic [3:0]  request_ready;
  logic [3:0]  request_shown;              // req_valid at the last edge
  logic [3:0]  config_ready;
  logic [3:0]  config_shown;               // cfg_init_valid at the last edge

  always_ff @(posedge clk) begin
    if (!local_rst_n) begin
      done_valid <= 4'd0;
      found_valid <= 4'd0;
      request_ready <= 4'd0;
      request_shown <= 4'd0;
      config_ready <= 4'd0;
      config_shown <= 4'd0;
    end else begin
      done_valid <= arr_done_valid;
      found_valid <= rec_find_valid;
      request_ready <= req_ready;
      request_shown <= req_valid;
      config_ready <= cfg_init_ready;
      config_shown <= cfg_init_valid;
    end
  end

  always_ff @(posedge clk) begin
    done_set <= arr_done_set;
    done_seg_drop <= arr_done_seg_drop;
    done_hole <= arr_done_hole;
    done_hi_open <= arr_done_hi_open;
    done_run_lo <= arr_done_run_lo;
    done_run_hi <= arr_done_run_hi;
    found_sn <= rec_find_sn;
  end

  // INITIALIZATION CONTROL
  typedef enum logic [2:0] {
    INIT_RESET,
    INIT_IDLE,
    INIT_DRAIN,
    INIT_WRITE,
    INIT_CONFIG,
    INIT_FINISH
  } init_state_t;

  init_state_t init_state;
  init_state_t init_state_next;
  logic        sweeping;                   // registered decodes of init_state, which fans out far
  logic        idle;
  logic        writing;
  logic        configuring;
  logic        finishing;
  logic        finished;                   // init_cmd_ready was high in the last cycle
  logic        command_valid;              // init_cmd_* registered
  logic [8:0]  command_bearer;
  logic [17:0] command_sn;
  logic        command_start;
  logic [8:0]  fill_address [2];          // reset sweep of each bank, 256 when done
  logic [8:0]  fill_address_next [2];
  logic [7:0]  config_bearer;             // reset sweep of the slices, 128 when done
  logic [3:0]  config_accepted;
  logic [8:0]  init_bearer;
  logic        quiet;
  logic [1:0]  init_request;
  logic [1:0]  init_taken;                 // init write loaded into the bank port at the last edge
  logic [7:0]  init_address [2];
  logic [17:0] init_rx_next;
  logic        purge;
  logic [3:0]  config_transfer;            // transfer at the last edge
  logic [3:0]  config_accepted_next;
  logic [7:0]  config_bearer_next;

  assign config_transfer = config_shown & config_ready;

  // The command is registered on entry. Its valid falls one cycle after init_cmd_ready, and that
  // last cycle is not taken as a new command.
  always_ff @(posedge clk) begin
    if (!local_rst_n) begin
      command_valid <= 1'b0;
      finished <= 1'b0;
    end else begin
      command_valid <= init_cmd_valid;
      finished <= finishing;
    end
  end

  always_ff @(posedge clk) begin
    command_bearer <= init_cmd_bearer;
    command_sn <= init_cmd_sn;
  end

  assign command_start = idle && command_valid && !finished;

  // The reset sweep sends RX_Next 0, the reset value of cfg_init_rx_next.
  assign init_rx_next = cfg_init_rx_next;
  assign purge = configuring && (|config_transfer);

  always_comb begin
    for (int b = 0; b < 2; b++) begin
      fill_address_next[b] = fill_address[b] + {8'd0, sweeping && init_taken[b]};
      init_address[b] = sweeping ? fill_address[b][7:0] : init_bearer[7:0];
    end
  end

  always_comb begin
    config_accepted_next = config_accepted | config_transfer;
    config_bearer_next = config_bearer;
    if (config_accepted_next == 4'hf) begin
      config_accepted_next = 4'd0;
      config_bearer_next = config_bearer + 8'd1;
    end
  end

  // STATE
  always_comb begin
    init_state_next = init_state;
    case (init_state)
      INIT_RESET: begin
        if (fill_address[0][8] && fill_address[1][8] && config_bearer[7]) begin
          init_state_next = INIT_IDLE;
        end
      end
      INIT_IDLE: begin
        if (command_start) begin
          init_state_next = INIT_DRAIN;
        end
      end
      INIT_DRAIN: begin
        if (quiet) begin
          init_state_next = INIT_WRITE;
        end
      end
      INIT_WRITE: begin
        if (|init_taken) begin
          init_state_next = INIT_CONFIG;
        end
      end
      INIT_CONFIG: begin
        if (|config_transfer) begin
          init_state_next = INIT_FINISH;
        end
      end
      default: begin
        init_state_next = INIT_IDLE;
      end
    endcase
  end

  // The bank masks its init request in the cycle after a grant, while this register still shows
  // the old request.
  always_ff @(posedge clk) begin
    if (!local_rst_n) begin
      init_state <= INIT_RESET;
      sweeping <= 1'b1;
      idle <= 1'b0;
      writing <= 1'b0;
      configuring <= 1'b0;
      finishing <= 1'b0;
      init_request <= 2'b11;
    end else begin
      init_state <= init_state_next;
      sweeping <= (init_state_next == INIT_RESET);
      idle <= (init_state_next == INIT_IDLE);
      writing <= (init_state_next == INIT_WRITE);
      configuring <= (init_state_next == INIT_CONFIG);
      finishing <= (init_state_next == INIT_FINISH);
      for (int b = 0; b < 2; b++) begin
        if (init_state_next == INIT_RESET) begin
          init_request[b] <= !fill_address_next[b][8];
        end else begin
          init_request[b] <= (init_state_next == INIT_WRITE) && (init_bearer[8] == 1'(b));
        end
      end
    end
  end

  // SWEEP, COMMAND AND SLICE PORT
  always_ff @(posedge clk) begin
    if (!local_rst_n) begin
      fill_address[0] <= 9'd0;
      fill_address[1] <= 9'd0;
      config_bearer <= 8'd0;
      config_accepted <= 4'd0;
      cfg_init_valid <= 4'd0;
      cfg_init_bearer <= 7'd0;
      cfg_init_rx_next <= 18'd0;
    end else begin
      if (sweeping) begin
        fill_address[0] <= fill_address_next[0];
        fill_address[1] <= fill_address_next[1];
        config_bearer <= config_bearer_next;
        config_accepted <= config_accepted_next;
        cfg_init_valid <= {4{!config_bearer_next[7]}} & ~config_accepted_next;
        cfg_init_bearer <= config_bearer_next[6:0];
      end
      if (command_start) begin
        cfg_init_bearer <= command_bearer[6:0];
        cfg_init_rx_next <= command_sn;
      end
      if (writing && (|init_taken)) begin
        cfg_init_valid[init_bearer[8:7]] <= 1'b1;
      end
      if (configuring && (|config_transfer)) begin
        cfg_init_valid <= 4'd0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (command_start) begin
      init_bearer <= command_bearer;
    end
  end

  assign init_cmd_ready = finishing;
  assign core_ready = !sweeping;
  assign hold_grants = !idle;

  // DESCRIPTOR INTAKE
  logic        accept;
  logic [1:0]  holdoff;
  logic [8:0]  desc_bearer;
  logic [17:0] desc_sn;
  logic        desc_poll;
  logic        arrived;                    // descriptor accepted at the last edge
  logic [1:0]  arrival_take;
  logic [1:0]  bank_room;
  logic [2:0]  track_count;
  logic        track_room;                 // track_count below TRACK_DEPTH

  assign accept = pdu_valid && pdu_ready;
  assign arrival_take[0] = accept && !pdu_desc[8];
  assign arrival_take[1] = accept && pdu_desc[8];

  always_ff @(posedge clk) begin
    if (!local_rst_n) begin
      pdu_ready <= 1'b0;
      holdoff <= 2'd0;
      arrived <= 1'b0;
      arr_valid <= 4'd0;
    end else begin
      pdu_ready <= !accept && (holdoff == 2'd0) && idle && !(command_valid && !finished) &&
                   track_room && (&bank_room);
      if (accept) begin
        holdoff <= 2'd2;
      end else if (holdoff != 2'd0) begin
        holdoff <= holdoff - 2'd1;
      end
      arrived <= accept;
      arr_valid <= 4'd0;
      if (accept) begin
        arr_valid[pdu_desc[8:7]] <= 1'b1;
      end
    end
  end

  // Loaded whenever the port is ready, which keeps pdu_valid off these enables. The register then
  // holds through the three cycles after an acceptance, which covers the verdict. The bearer and SN
  // have their own copies for the slice ports, which drive nothing else.
  always_ff @(posedge clk) begin
    if (pdu_ready) begin
      desc_bearer <= pdu_desc[DESC_BEARER_LSB +: BEARER_W];
      desc_sn <= pdu_desc[DESC_SN_LSB +: SN_W];
      arr_bearer <= pdu_desc[DESC_BEARER_LSB +: SLICE_BEARER_W];
      arr_sn <= pdu_desc[DESC_SN_LSB +: SN_W];
      arr_si <= pdu_desc[DESC_SI_LSB +: 2];
      arr_so <= pdu_desc[DESC_SO_LSB +: 16];
      arr_len <= pdu_desc[DESC_LEN_LSB +: 16];
      desc_poll <= pdu_desc[DESC_POLL_BIT];
    end
  end

  // BANKS
  logic [1:0]   build_request;
  logic [1:0]   build_grant;
  logic [1:0]   sweep_request;
  logic [1:0]   sweep_grant;
  logic [1:0]   find_request;
  logic [1:0]   find_select;
  logic [7:0]   find_address [2];
  logic [1:0]   find_grant;
  logic [1:0]   find_grant_select;
  logic [503:0] table_words [2];
  logic [1:0]   bank_update;
  logic [1:0]   bank_empty;
  logic [1:0]   result_valid;
  logic [1:0]   result_kind [2];
  logic [1:0]   result_select;
  logic [7:0]   result_address [2];
  logic [2:0]   result_index [2];
  logic [1:0]   result_pinned;
  logic [1:0]   result_keep;
  logic [17:0]  result_rx_next [2];
  logic [10:0]  result_status_offset [2];
  logic [1:0]   verdict_next;
  logic [1:0]   verdict_keep_next;
  logic [17:0]  verdict_rx_next [2];

  logic         write_valid;
  logic [3:0]   write_entry;
  logic [62:0]  write_word;
  logic         write_dirty;

  logic [8:0]   build_bearer;

  for (genvar b = 0; b < 2; b++) begin : g_bank
    assign bank_update[b] = write_valid && (write_entry[3] == 1'(b));

    srg_window_bank u_bank (
      .clk                   (clk),
      .rst_n                 (local_rst_n),
      .arrival_take          (arrival_take[b]),
      .arrival_address       (desc_bearer[7:0]),
      .arrival_sn            (desc_sn),
      .build_request         (build_request[b]),
      .build_address         (build_bearer[7:0]),
      .build_grant           (build_grant[b]),
      .sweep_request         (sweep_request[b]),
      .sweep_grant           (sweep_grant[b]),
      .find_request          (find_request[b]),
      .find_select           (find_select[b]),
      .find_address          (find_address[b]),
      .find_grant            (find_grant[b]),
      .find_grant_select     (find_grant_select[b]),
      .init_request          (init_request[b]),
      .init_address          (init_address[b]),
      .init_rx_next          (init_rx_next),
      .init_taken            (init_taken[b]),
      .table_words           (table_words[b]),
      .update_valid          (bank_update[b]),
      .update_index          (write_entry[2:0]),
      .update_word           (write_word),
      .update_dirty          (write_dirty),
      .arrival_room          (bank_room[b]),
      .empty                 (bank_empty[b]),
      .verdict_next          (verdict_next[b]),
      .verdict_keep_next     (verdict_keep_next[b]),
      .verdict_rx_next       (verdict_rx_next[b]),
      .result_valid          (result_valid[b]),
      .result_kind           (result_kind[b]),
      .result_select         (result_select[b]),
      .result_address        (result_address[b]),
      .result_index          (result_index[b]),
      .result_pinned         (result_pinned[b]),
      .result_keep           (result_keep[b]),
      .result_rx_next        (result_rx_next[b]),
      .result_status_offset  (result_status_offset[b])
    );
  end

  // VERDICT
  logic [1:0] arrival_result;
  logic       verdict_valid;
  logic       verdict_keep;
  logic [2:0] verdict_index;

  assign arrival_result[0] = result_valid[0] && (result_kind[0] == READ_ARRIVAL);
  assign arrival_result[1] = result_valid[1] && (result_kind[1] == READ_ARRIVAL);
  assign verdict_valid = |arrival_result;
  assign verdict_keep = (arrival_result[0] && result_keep[0]) || (arrival_result[1] && result_keep[1]);
  assign verdict_index = arrival_result[1] ? result_index[1] : result_index[0];

  // The slice ports take the verdict from registers of their own, loaded in the merge cycle.
  always_ff @(posedge clk) begin
    if (!local_rst_n) begin
      arr_keep_valid <= 4'd0;
    end else begin
      for (int k = 0; k < 4; k++) begin
        arr_keep_valid[k] <= verdict_next[k / 2] && (desc_bearer[8:7] == 2'(k));
      end
    end
  end

  always_ff @(posedge clk) begin
    arr_keep <= desc_bearer[8] ? verdict_keep_next[1] : verdict_keep_next[0];
    arr_rx_next <= desc_bearer[8] ? verdict_rx_next[1] : verdict_rx_next[0];
  end

  // ARRIVAL TRACKER
  // Entries are added from the descriptor register one cycle after acceptance, to keep the
  // descriptor input off the tracker.
  typedef struct packed {
    logic        valid;
    logic [8:0]  bearer;
    logic [17:0] sn;
    logic        poll;
    logic        judged;
    logic        keep;
    logic [2:0]  index;
    logic        done;
    logic        set;
    logic        seg_drop;
    logic        hole;
    logic        hi_open;
    logic [17:0] run_lo;
    logic [17:0] run_hi;
  } track_t;

  track_t     track [TRACK_DEPTH];
  track_t     track_update [TRACK_DEPTH];
  track_t     track_next [TRACK_DEPTH];
  track_t     track_new;
  logic       take_head;                   // the first update stage reads the head this cycle
  logic [2:0] track_count_next;

  always_comb begin
    track_new = '0;
    track_new.valid = 1'b1;
    track_new.bearer = desc_bearer;
    track_new.sn = desc_sn;
    track_new.poll = desc_poll;
  end

  always_comb begin
    logic found;
    for (int i = 0; i < TRACK_DEPTH; i++) begin
      track_update[i] = track[i];
      if (verdict_valid && track[i].valid && !track[i].judged) begin
        track_update[i].judged = 1'b1;
        track_update[i].keep = verdict_keep;
        track_update[i].index = verdict_index;
      end
    end
    for (int k = 0; k < 4; k++) begin
      found = 1'b0;
      for (int i = 0; i < TRACK_DEPTH; i++) begin
        if (!found && done_valid[k] && track[i].valid && !track[i].done &&
            (track[i].bearer[8:7] == 2'(k))) begin
          found = 1'b1;
          track_update[i].done = 1'b1;
          track_update[i].set = done_set[k];
          track_update[i].seg_drop = done_seg_drop[k];
          track_update[i].hole = done_hole[k];
          track_update[i].hi_open = done_hi_open[k];
          track_update[i].run_lo = done_run_lo[18*k +: 18];
          track_update[i].run_hi = done_run_hi[18*k +: 18];
        end
      end
    end
    for (int i = 0; i < TRACK_DEPTH - 1; i++) begin
      track_next[i] = take_head ? track_update[i + 1] : track_update[i];
    end
    track_next[TRACK_DEPTH - 1] = take_head ? '0 : track_update[TRACK_DEPTH - 1];
    if (arrived) begin
      track_next[2'(track_count - {2'd0, take_head})] = track_new;
    end
  end

  assign track_count_next = track_count + {2'd0, arrived} - {2'd0, take_head};

  always_ff @(posedge clk) begin
    if (!local_rst_n) begin
      for (int i = 0; i < TRACK_DEPTH; i++) begin
        track[i] <= '0;
      end
      track_count <= 3'd0;
      track_room <= 1'b1;
    end else begin
      for (int i = 0; i < TRACK_DEPTH; i++) begin
        track[i] <= track_next[i];
      end
      track_count <= track_count_next;
      track_room <= (track_count_next < 3'(TRACK_DEPTH));
    end
  end

  // UPDATE OPERATION
  logic        op_valid;
  logic [1:0]  op_kind;
  logic [3:0]  op_entry;
  logic [8:0]  op_bearer;
  logic [17:0] op_sn;
  logic        op_keep;
  logic        op_poll;
  logic        op_set;
  logic        op_seg_drop;
  logic        op_hole;
  logic        op_hi_open;
  logic        op_may_find;
  logic [17:0] op_run_lo;
  logic [17:0] op_run_hi;
  logic [62:0] op_word;
  logic        update_grant_valid;
  logic [8:0]  update_grant_bearer;
  logic        update_find_repeat;
  logic        update_find_finish;
  logic        update_expired;
  logic        update_segment_dropped;

  // FIND REGISTERS, one find per slice from its launch until its result is written
  // A find result that an arrival carries to a piece end is not final, and its register launches
  // the find that continues it. The register is held until then, so that find needs no queue place.
  typedef enum logic [2:0] {
    FIND_IDLE,
    FIND_FLIGHT,
    FIND_RESULT,
    FIND_READ,
    FIND_PINNED,
    FIND_APPLY,
    FIND_AGAIN
  } find_state_t;

  find_state_t find_state [4];
  logic [6:0]  find_bearer [4];
  logic        find_expiry [4];
  logic [17:0] find_from [4];
  logic [17:0] find_to [4];
  logic [17:0] find_rx_next [4];
  logic [17:0] find_result [4];
  logic        find_open [4];              // the result ends at a piece end that an arrival reached
  logic [2:0]  find_index [4];
  logic [3:0]  find_launch;                // find request loaded into the slice channel
  logic [3:0]  find_again;                 // the launch continues the register's own find
  logic [3:0]  find_taken;                 // pinned find moved into the update queue
  logic [3:0]  find_done;                  // the register's find result left the update pipeline

  // find queues, entry 0 is the head
  logic [6:0]  queue_bearer [4][FIND_DEPTH];
  logic        queue_expiry [4][FIND_DEPTH];
  logic [17:0] queue_from [4][FIND_DEPTH];
  logic [17:0] queue_to [4][FIND_DEPTH];
  logic [17:0] queue_rx_next [4][FIND_DEPTH];
  logic [1:0]  queue_count [4];
  logic [1:0]  queue_reserved [4];

  logic        update_find_valid;
  logic [8:0]  update_find_bearer;
  logic        update_find_expiry;
  logic [17:0] update_find_from;
  logic [17:0] update_find_to;
  logic [17:0] update_find_rx_next;
  logic        finish_may_find;
  logic [1:0]  finish_slice;
  logic [3:0]  reserve;
  logic [3:0]  queue_push;
  logic [3:0]  queue_release;
  logic [1:0]  queue_slot [4];

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      reserve[k] = op_valid && op_may_find && (op_bearer[8:7] == 2'(k));
      queue_push[k] = update_find_valid && !update_find_repeat && (update_find_bearer[8:7] == 2'(k));
      queue_release[k] = finish_may_find && (finish_slice == 2'(k));
      queue_slot[k] = queue_count[k] - {1'b0, find_launch[k] && !find_again[k]};
      find_again[k] = (find_state[k] == FIND_AGAIN);
      find_done[k] = update_find_finish && (update_find_bearer[8:7] == 2'(k));
    end
  end

  for (genvar b = 0; b < 2; b++) begin : g_find_read
    logic waiting_low;
    logic waiting_high;
    logic toggle;

    assign waiting_low = (find_state[2 * b] == FIND_RESULT);
    assign waiting_high = (find_state[2 * b + 1] == FIND_RESULT);
    assign find_request[b] = waiting_low || waiting_high;
    assign find_select[b] = waiting_high && (!waiting_low || toggle);
    assign find_address[b] = find_select[b] ? {1'b1, find_bearer[2 * b + 1]} : {1'b0, find_bearer[2 * b]};

    always_ff @(posedge clk) begin
      if (!local_rst_n) begin
        toggle <= 1'b0;
      end else if (find_grant[b]) begin
        toggle <= !toggle;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!local_rst_n) begin
      for (int k = 0; k < 4; k++) begin
        find_state[k] <= FIND_IDLE;
      end
    end else begin
      for (int k = 0; k < 4; k++) begin
        case (find_state[k])
          FIND_IDLE: begin
            if (find_launch[k]) begin
              find_state[k] <= FIND_FLIGHT;
            end
          end
          FIND_FLIGHT: begin
            if (found_valid[k]) begin
              find_state[k] <= FIND_RESULT;
            end
          end
          FIND_RESULT: begin
            if (find_grant[k / 2] && (find_grant_select[k / 2] == 1'(k % 2))) begin
              find_state[k] <= FIND_READ;
            end
          end
          FIND_READ: begin
            if (result_valid[k / 2] && (result_kind[k / 2] == READ_FIND) &&
                (result_select[k / 2] == 1'(k % 2))) begin
              find_state[k] <= FIND_PINNED;
            end
          end
          FIND_PINNED: begin
            if (find_taken[k]) begin
              find_state[k] <= FIND_APPLY;
            end
          end
          FIND_APPLY: begin
            if (find_done[k] && update_find_valid) begin
              find_state[k] <= FIND_AGAIN;
            end else if (find_done[k]) begin
              find_state[k] <= FIND_IDLE;
            end
          end
          default: begin
            if (find_launch[k]) begin
              find_state[k] <= FIND_FLIGHT;
            end
          end
        endcase
      end
    end
  end

  // OVERTAKEN FIND RESULTS
  // A find result is computed from the bitmap as its last piece was read. An arrival of the result's
  // SN that the read did not see is applied ahead of it, and its run does not hold the stale
  // RX_Next or RX_Highest_Status. The result then moves to the run's end, in the find register or
  // in the holding register, which the arrival's first stage always finds before the result issues.
  // Hazard: this relies on the slice returning a find result less than nine cycles after the last
  // read, while an arrival written after that read reaches the first stage at least ten cycles
  // after it, so no arrival that overtakes a result is applied while the find is in flight.
  logic        head_complete;
  logic [3:0]  find_overtaken;
  logic [17:0] find_result_next [4];
  logic        find_open_next [4];

  assign head_complete = take_head && track[0].keep && track[0].set && !track[0].seg_drop;

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      find_overtaken[k] = head_complete && (track[0].bearer[8:7] == 2'(k)) &&
                          ((find_state[k] == FIND_RESULT) || (find_state[k] == FIND_READ) ||
                           (find_state[k] == FIND_PINNED)) &&
                          (find_bearer[k] == track[0].bearer[6:0]) && (find_result[k] == track[0].sn);
      find_result_next[k] = find_overtaken[k] ? track[0].run_hi : find_result[k];
      find_open_next[k] = find_overtaken[k] ? track[0].hi_open : find_open[k];
    end
  end

  always_ff @(posedge clk) begin
    for (int k = 0; k < 4; k++) begin
      if (find_launch[k] && !find_again[k]) begin
        find_bearer[k] <= queue_bearer[k][0];
        find_expiry[k] <= queue_expiry[k][0];
        find_from[k] <= queue_from[k][0];
        find_to[k] <= queue_to[k][0];
        find_rx_next[k] <= queue_rx_next[k][0];
      end
      if (find_done[k] && update_find_valid) begin
        find_from[k] <= update_find_from;
        find_to[k] <= update_find_to;
        find_rx_next[k] <= update_find_rx_next;
      end
      if (found_valid[k]) begin
        find_result[k] <= found_sn[18*k +: 18];
        find_open[k] <= 1'b0;
      end else begin
        find_result[k] <= find_result_next[k];
        find_open[k] <= find_open_next[k];
      end
      if (result_valid[k / 2] && (result_kind[k / 2] == READ_FIND) && (result_select[k / 2] == 1'(k % 2))) begin
        find_index[k] <= result_index[k / 2];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!local_rst_n) begin
      for (int k = 0; k < 4; k++) begin
        queue_count[k] <= 2'd0;
        queue_reserved[k] <= 2'd0;
      end
    end else begin
      for (int k = 0; k < 4; k++) begin
        queue_count[k] <= queue_count[k] + {1'b0, queue_push[k]} - {1'b0, find_launch[k] && !find_again[k]};
        queue_reserved[k] <= queue_reserved[k] + {1'b0, reserve[k]} - {1'b0, queue_release[k]};
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int k = 0; k < 4; k++) begin
      if (find_launch[k] && !find_again[k]) begin
        queue_bearer[k][0] <= queue_bearer[k][1];
        queue_expiry[k][0] <= queue_expiry[k][1];
        queue_from[k][0] <= queue_from[k][1];
        queue_to[k][0] <= queue_to[k][1];
        queue_rx_next[k][0] <= queue_rx_next[k][1];
      end
      if (queue_push[k]) begin
        queue_bearer[k][queue_slot[k][0]] <= update_find_bearer[6:0];
        queue_expiry[k][queue_slot[k][0]] <= update_find_expiry;
        queue_from[k][queue_slot[k][0]] <= update_find_from;
        queue_to[k][queue_slot[k][0]] <= update_find_to;
        queue_rx_next[k][queue_slot[k][0]] <= update_find_rx_next;
      end
    end
  end

  // SWEEP OF THE TIMERS
  logic [1:0] sweep_busy;                  // sweep read in flight
  logic [1:0] sweep_pinned;                // running timer waiting for its check
  logic [7:0] sweep_address [2];
  logic [2:0] sweep_index [2];
  logic [1:0] sweep_taken;

  assign sweep_request = ~sweep_busy & ~sweep_pinned & {2{idle}};

  always_ff @(posedge clk) begin
    if (!local_rst_n) begin
      sweep_busy <= 2'd0;
      sweep_pinned <= 2'd0;
    end else begin
      for (int b = 0; b < 2; b++) begin
        if (sweep_grant[b]) begin
          sweep_busy[b] <= 1'b1;
        end else if (result_valid[b] && (result_kind[b] == READ_SWEEP)) begin
          sweep_busy[b] <= 1'b0;
        end
        if (result_valid[b] && (result_kind[b] == READ_SWEEP) && result_pinned[b]) begin
          sweep_pinned[b] <= 1'b1;
        end else if (sweep_taken[b]) begin
          sweep_pinned[b] <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int b = 0; b < 2; b++) begin
      if (result_valid[b] && (result_kind[b] == READ_SWEEP)) begin
        sweep_address[b] <= result_address[b];
        sweep_index[b] <= result_index[b];
      end
    end
  end

  // ADVANCES IN FLIGHT
  // An advance that reaches a word end writes RX_Next, and RX_Highest_Status if its run held it, as
  // that word end, and a find continues it. Each slice keeps the bearers of these finds in the order
  // in which it answers them, so that no build reads such a word. A slice holds at most two queued
  // finds, one in flight and two on their way through the update, so six entries never fill.
  localparam int ADVANCE_DEPTH = 6;

  logic [6:0]               advance_bearer [4][ADVANCE_DEPTH];
  logic [ADVANCE_DEPTH-1:0] advance_valid [4];
  logic [ADVANCE_DEPTH-1:0] advance_slot [4];  // first free entry
  logic                     update_advance_done;
  logic                     build_partial;       // the build's bearer waits for a find of an advance

  always_ff @(posedge clk) begin
    if (!local_rst_n) begin
      for (int k = 0; k < 4; k++) begin
        advance_valid[k] <= '0;
      end
    end else begin
      for (int k = 0; k < 4; k++) begin
        if (update_find_valid && !update_find_expiry && !update_find_repeat &&
            (update_find_bearer[8:7] == 2'(k))) begin
          advance_valid[k] <= {advance_valid[k][ADVANCE_DEPTH-2:0], 1'b1};
        end else if (update_advance_done && (update_find_bearer[8:7] == 2'(k))) begin
          advance_valid[k] <= {1'b0, advance_valid[k][ADVANCE_DEPTH-1:1]};
        end
      end
    end
  end

  // The oldest entry sits at the bottom. A find and a find result leave the update pipeline in
  // different cycles, since each is an operation of its own.
  always_comb begin
    for (int k = 0; k < 4; k++) begin
      advance_slot[k] = {advance_valid[k][ADVANCE_DEPTH-2:0], 1'b1} & ~advance_valid[k];
    end
  end

  always_ff @(posedge clk) begin
    for (int k = 0; k < 4; k++) begin
      if (update_advance_done && (update_find_bearer[8:7] == 2'(k))) begin
        for (int i = 0; i < ADVANCE_DEPTH - 1; i++) begin
          advance_bearer[k][i] <= advance_bearer[k][i + 1];
        end
      end
      if (update_find_valid && !update_find_expiry && !update_find_repeat &&
          (update_find_bearer[8:7] == 2'(k))) begin
        for (int i = 0; i < ADVANCE_DEPTH; i++) begin
          if (advance_slot[k][i]) begin
            advance_bearer[k][i] <= update_find_bearer[6:0];
          end
        end
      end
    end
  end

  always_comb begin
    logic [1:0] slice;
    slice = build_bearer[8:7];
    build_partial = 1'b0;
    for (int i = 0; i < ADVANCE_DEPTH; i++) begin
      if (advance_valid[slice][i] && (advance_bearer[slice][i] == build_bearer[6:0])) begin
        build_partial = 1'b1;
      end
    end
  end

  property advance_room;
    @(posedge clk) disable iff (!local_rst_n)
      (update_find_valid && !update_find_expiry && !update_find_repeat) |->
        !advance_valid[update_find_bearer[8:7]][ADVANCE_DEPTH-1];
  endproperty
  assert property (advance_room);

  // A find that continues a find result leaves from the register that the result came from, so
  // only arrivals and timer checks push into the queue, always into a place they held.
  property result_from_register;
    @(posedge clk) disable iff (!local_rst_n)
      update_find_finish |-> (find_state[update_find_bearer[8:7]] == FIND_APPLY);
  endproperty
  assert property (result_from_register);

  for (genvar k = 0; k < 4; k++) begin : g_queue_check
    assert property (@(posedge clk) disable iff (!local_rst_n)
      queue_push[k] |-> ({1'b0, queue_slot[k]} < 3'(FIND_DEPTH)));
  end

  // BUILD START
  typedef enum logic [2:0] {
    BUILD_IDLE,
    BUILD_WAIT,
    BUILD_READ,
    BUILD_READY,
    BUILD_ISSUED
  } build_state_t;

  build_state_t build_state;
  logic [1:0]   build_tag;
  logic [17:0]  build_rx_next;
  logic [17:0]  build_highest_status;
  logic [3:0]   build_launch;
  logic [3:0]   req_transfer;
  logic         build_result;
  logic         build_stale;                // a find of an advance was out since the grant

  assign bld_start_ready = (build_state == BUILD_IDLE) && core_ready;
  assign build_request[0] = (build_state == BUILD_WAIT) && !build_bearer[8] && !build_partial;
  assign build_request[1] = (build_state == BUILD_WAIT) && build_bearer[8] && !build_partial;
  assign build_result = (result_valid[0] && (result_kind[0] == READ_BUILD)) ||
                        (result_valid[1] && (result_kind[1] == READ_BUILD));

  always_ff @(posedge clk) begin
    if (!local_rst_n) begin
      build_state <= BUILD_IDLE;
    end else begin
      case (build_state)
        BUILD_IDLE: begin
          if (bld_start_valid && bld_start_ready) begin
            build_state <= BUILD_WAIT;
          end
        end
        BUILD_WAIT: begin
          if (|build_grant) begin
            build_state <= BUILD_READ;
          end
        end
        BUILD_READ: begin
          if (build_result && (build_stale || build_partial)) begin
            build_state <= BUILD_WAIT;
          end else if (build_result) begin
            build_state <= BUILD_READY;
          end
        end
        BUILD_READY: begin
          if (|build_launch) begin
            build_state <= BUILD_ISSUED;
          end
        end
        default: begin
          if (|req_transfer && (req_kind == REQ_BUILD)) begin
            build_state <= BUILD_IDLE;
          end
        end
      endcase
    end
  end

  // A word read while such a find was out may hold the word end, so it is read again.
  always_ff @(posedge clk) begin
    if (!local_rst_n) begin
      build_stale <= 1'b0;
    end else if (|build_grant) begin
      build_stale <= 1'b0;
    end else if (build_partial) begin
      build_stale <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (bld_start_valid && bld_start_ready) begin
      build_bearer <= bld_start_bearer;
      build_tag <= bld_start_tag;
    end
    if (build_result) begin
      build_rx_next <= build_bearer[8] ? result_rx_next[1] : result_rx_next[0];
      build_highest_status <= build_bearer[8] ? result_rx_next[1] + {7'd0, result_status_offset[1]} :
                                                result_rx_next[0] + {7'd0, result_status_offset[0]};
    end
  end

  assign bld_info_valid = |req_transfer && (req_kind == REQ_BUILD);
  assign bld_info_tag = build_tag;
  assign bld_info_rx_next = build_rx_next;
  assign bld_info_highest_status = build_highest_status;

  // SLICE REQUEST BUS
  // One set of request fields serves the four slices, each with its own valid. A request
  // is loaded only for a slice that showed ready at the last edge without a transfer, so
  // it transfers at the next edge and never holds the bus while another slice waits.
  logic [3:0] build_turn;
  logic [3:0] find_candidate;
  logic [3:0] build_candidate;
  logic [3:0] request_candidate;
  logic [1:0] request_turn;                // slice looked at first
  logic [1:0] request_slice;
  logic       request_found;
  logic       bus_open;

  // transfer at the last edge
  assign req_transfer = request_shown & request_ready;
  assign bus_open = (req_valid & ~req_transfer) == 4'd0;

  for (genvar k = 0; k < 4; k++) begin : g_candidate
    assign find_candidate[k] = ((queue_count[k] != 2'd0) && (find_state[k] == FIND_IDLE)) ||
                               (find_state[k] == FIND_AGAIN);
    assign build_candidate[k] = (build_state == BUILD_READY) && (build_bearer[8:7] == 2'(k));
    assign request_candidate[k] = (find_candidate[k] || build_candidate[k]) &&
                                  request_ready[k] && !req_transfer[k];
  end

  // round robin from request_turn
  always_comb begin
    request_found = 1'b0;
    request_slice = request_turn;
    for (int step = 0; step < 4; step++) begin
      if (!request_found && request_candidate[request_turn + 2'(step)]) begin
        request_found = 1'b1;
        request_slice = request_turn + 2'(step);
      end
    end
  end

  for (genvar k = 0; k < 4; k++) begin : g_channel
    logic picked;

    assign picked = bus_open && request_found && (request_slice == 2'(k));

    // Finds go first, but a build never waits behind more than one find.
    assign build_launch[k] = picked && build_candidate[k] && (!find_candidate[k] || build_turn[k]);
    assign find_launch[k] = picked && find_candidate[k] && !build_launch[k];

    always_ff @(posedge clk) begin
      if (!local_rst_n) begin
        req_valid[k] <= 1'b0;
        build_turn[k] <= 1'b0;
      end else begin
        if (build_launch[k] || find_launch[k]) begin
          req_valid[k] <= 1'b1;
        end else if (req_transfer[k]) begin
          req_valid[k] <= 1'b0;
        end
        if (build_launch[k]) begin
          build_turn[k] <= 1'b0;
        end else if (find_launch[k] && build_candidate[k]) begin
          build_turn[k] <= 1'b1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!local_rst_n) begin
      request_turn <= 2'd0;
    end else if (bus_open && request_found) begin
      request_turn <= request_slice + 2'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (|build_launch) begin
      req_kind <= REQ_BUILD;
      req_bearer <= build_bearer[6:0];
      req_from <= build_rx_next;
      req_to <= build_highest_status;
      req_rx_next <= build_rx_next;
      req_tag <= build_tag;
    end else if (|(find_launch & find_again)) begin
      req_kind <= REQ_FIND;
      req_bearer <= find_bearer[request_slice];
      req_from <= find_from[request_slice];
      req_to <= find_to[request_slice];
      req_rx_next <= find_rx_next[request_slice];
      req_tag <= {1'b0, find_expiry[request_slice]};
    end else if (|find_launch) begin
      req_kind <= REQ_FIND;
      req_bearer <= queue_bearer[request_slice][0];
      req_from <= queue_from[request_slice][0];
      req_to <= queue_to[request_slice][0];
      req_rx_next <= queue_rx_next[request_slice][0];
      req_tag <= {1'b0, queue_expiry[request_slice][0]};
    end
  end

  // UPDATE ISSUE
  // The head of the tracker goes straight into the first stage so that an arrival result
  // reaches the table four cycles after it is captured.
  logic        other_valid;                // holding register of find and sweep work
  logic [1:0]  other_kind;
  logic [3:0]  other_entry;
  logic [8:0]  other_bearer;
  logic [17:0] other_run_lo;
  logic [17:0] other_run_hi;
  logic        other_open;
  logic [2:0]  other_turn;
  logic        take_other;
  logic        issue_head;
  logic        issue_other;
  logic [2:0]  busy_valid;
  logic [11:0] busy_entry;
  logic        update_busy;
  logic        grant_space;
  logic [3:0]  find_room;

  logic        head_done;
  logic        head_set;
  logic        head_hi_open;
  logic        head_may_find;
  logic [3:0]  head_entry;
  logic        head_blocked;
  logic        other_may_find;
  logic        other_blocked;

  // Work that may still push a find holds a place in its slice's queue from the first stage on.
  // A timer check holds its place from the holding register on, because the pinned find that would
  // free a place can only leave through that register.
  logic [3:0] held_place;

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      held_place[k] = other_valid && !take_other && other_may_find && (other_bearer[8:7] == 2'(k));
      find_room[k] = ({1'b0, queue_count[k]} + {1'b0, queue_reserved[k]} +
                      {2'd0, op_valid && op_may_find && (op_bearer[8:7] == 2'(k))} +
                      {2'd0, held_place[k]}) < 3'(FIND_DEPTH);
    end
  end

  assign head_done = track[0].done || done_valid[track[0].bearer[8:7]];
  assign head_set = track[0].done ? track[0].set : done_set[track[0].bearer[8:7]];
  assign head_hi_open = track[0].done ? track[0].hi_open : done_hi_open[track[0].bearer[8:7]];
  assign head_may_find = track[0].keep && head_set && head_hi_open;
  assign head_entry = {track[0].bearer[8], track[0].index};

  always_comb begin
    head_blocked = 1'b0;
    other_blocked = 1'b0;
    for (int i = 0; i < 3; i++) begin
      if (busy_valid[i] && (busy_entry[4*i +: 4] == head_entry)) begin
        head_blocked = 1'b1;
      end
      if (busy_valid[i] && (busy_entry[4*i +: 4] == other_entry)) begin
        other_blocked = 1'b1;
      end
    end
  end

  assign other_may_find = (other_kind == UPDATE_SWEEP);

  assign issue_head = track[0].valid && track[0].judged && head_done && !take_head && !head_blocked &&
                      grant_space && (!head_may_find || find_room[track[0].bearer[8:7]]);
  assign issue_other = !issue_head && other_valid && !take_other && !other_blocked && grant_space;

  always_ff @(posedge clk) begin
    if (!local_rst_n) begin
      take_head <= 1'b0;
      take_other <= 1'b0;
    end else begin
      take_head <= issue_head;
      take_other <= issue_other;
    end
  end

  // Both candidates' words are read a cycle ahead, together with the word written back at the same
  // edge, so the first stage starts from a register.
  logic [62:0] head_table_word;
  logic [62:0] other_table_word;
  logic [62:0] head_word;
  logic [62:0] other_word;
  logic        head_rewritten;
  logic        other_rewritten;

  always_comb begin
    head_table_word = '0;
    other_table_word = '0;
    for (int j = 0; j < 16; j++) begin
      head_table_word = head_table_word |
                        (table_words[j / 8][63*(j % 8) +: 63] & {63{head_entry == 4'(j)}});
      other_table_word = other_table_word |
                         (table_words[j / 8][63*(j % 8) +: 63] & {63{other_entry == 4'(j)}});
    end
  end

  assign head_rewritten = write_valid && write_dirty && (write_entry == head_entry);
  assign other_rewritten = write_valid && write_dirty && (write_entry == other_entry);

  always_ff @(posedge clk) begin
    head_word <= head_rewritten ? write_word : head_table_word;
    other_word <= other_rewritten ? write_word : other_table_word;
  end

  // holding register, filled in turn from the pinned finds and sweeps
  logic [5:0] other_ready;
  logic [2:0] other_choice;
  logic       other_found;
  logic [1:0] sweep_slice [2];
  logic [1:0] sweep_room;

  // A timer check waits for a place in its slice's find queue, and the head takes a place first.
  always_comb begin
    for (int b = 0; b < 2; b++) begin
      sweep_slice[b] = {1'(b), sweep_address[b][7]};
      sweep_room[b] = find_room[sweep_slice[b]] &&
                      !(issue_head && head_may_find && (track[0].bearer[8:7] == sweep_slice[b]));
    end
  end

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      other_ready[k] = (find_state[k] == FIND_PINNED);
    end
    other_ready[4] = sweep_pinned[0] && sweep_room[0];
    other_ready[5] = sweep_pinned[1] && sweep_room[1];
    other_choice = 3'd0;
    other_found = 1'b0;
    for (int i = 0; i < 12; i++) begin
      if (!other_found && (4'(i) >= {1'b0, other_turn}) && other_ready[i % 6]) begin
        other_choice = 3'(i % 6);
        other_found = 1'b1;
      end
    end
  end

  logic other_load;

  assign other_load = other_found && (!other_valid || take_other);

  // An overtaken result in the holding register moves on there, since take_head rules out a load.
  logic other_overtaken;

  assign other_overtaken = head_complete && other_valid && (other_kind != UPDATE_SWEEP) &&
                           (other_bearer == track[0].bearer) && (other_run_hi == track[0].sn);

  always_comb begin
    find_taken = 4'd0;
    sweep_taken = 2'd0;
    if (other_load) begin
      if (other_choice < 3'd4) begin
        find_taken[other_choice[1:0]] = 1'b1;
      end else begin
        sweep_taken[other_choice[0]] = 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!local_rst_n) begin
      other_valid <= 1'b0;
      other_turn <= 3'd0;
    end else begin
      if (other_load) begin
        other_valid <= 1'b1;
        other_turn <= (other_choice == 3'd5) ? 3'd0 : other_choice + 3'd1;
      end else if (take_other) begin
        other_valid <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (other_load) begin
      if (other_choice < 3'd4) begin
        other_kind <= find_expiry[other_choice[1:0]] ? UPDATE_EXPIRY : UPDATE_ADVANCE;
        other_entry <= {other_choice[1], find_index[other_choice[1:0]]};
        other_bearer <= {other_choice[1:0], find_bearer[other_choice[1:0]]};
        other_run_lo <= find_from[other_choice[1:0]];
        other_run_hi <= find_result_next[other_choice[1:0]];
        other_open <= find_open_next[other_choice[1:0]];
      end else begin
        other_kind <= UPDATE_SWEEP;
        other_entry <= {other_choice[0], sweep_index[other_choice[0]]};
        other_bearer <= {other_choice[0], sweep_address[other_choice[0]]};
        other_run_lo <= 18'd0;
        other_run_hi <= 18'd0;
        other_open <= 1'b0;
      end
    end else if (other_overtaken) begin
      other_run_hi <= track[0].run_hi;
      other_open <= track[0].hi_open;
    end
  end

  // UPDATE PIPELINE
  assign op_valid = take_head || take_other;

  always_comb begin
    if (take_head) begin
      op_kind = UPDATE_DONE;
      op_entry = {track[0].bearer[8], track[0].index};
      op_bearer = track[0].bearer;
      op_sn = track[0].sn;
      op_keep = track[0].keep;
      op_poll = track[0].poll;
      op_set = track[0].set;
      op_seg_drop = track[0].seg_drop;
      op_hole = track[0].hole;
      op_hi_open = track[0].hi_open;
      op_may_find = track[0].keep && track[0].set && track[0].hi_open;
      op_run_lo = track[0].run_lo;
      op_run_hi = track[0].run_hi;
    end else begin
      op_kind = other_kind;
      op_entry = other_entry;
      op_bearer = other_bearer;
      op_sn = 18'd0;
      op_keep = 1'b1;
      op_poll = 1'b0;
      op_set = 1'b1;
      op_seg_drop = 1'b0;
      op_hole = 1'b0;
      op_hi_open = other_open;
      op_may_find = (other_kind == UPDATE_SWEEP);
      op_run_lo = other_run_lo;
      op_run_hi = other_run_hi;
    end
  end

  assign op_word = take_head ? head_word : other_word;

  srg_window_update u_update (
    .clk             (clk),
    .rst_n           (local_rst_n),
    .tick            (tick),
    .t_reassembly    (t_reassembly),
    .op_valid        (op_valid),
    .op_kind         (op_kind),
    .op_entry        (op_entry),
    .op_bearer       (op_bearer),
    .op_sn           (op_sn),
    .op_keep         (op_keep),
    .op_poll         (op_poll),
    .op_set          (op_set),
    .op_seg_drop     (op_seg_drop),
    .op_hole         (op_hole),
    .op_hi_open      (op_hi_open),
    .op_may_find     (op_may_find),
    .op_run_lo       (op_run_lo),
    .op_run_hi       (op_run_hi),
    .op_word         (op_word),
    .busy_valid      (busy_valid),
    .busy_entry      (busy_entry),
    .busy            (update_busy),
    .write_valid     (write_valid),
    .write_entry     (write_entry),
    .write_word      (write_word),
    .write_dirty     (write_dirty),
    .finish_may_find (finish_may_find),
    .finish_slice    (finish_slice),
    .grant_valid     (update_grant_valid),
    .grant_bearer    (update_grant_bearer),
    .find_valid      (update_find_valid),
    .find_bearer     (update_find_bearer),
    .find_expiry     (update_find_expiry),
    .find_from       (update_find_from),
    .find_to         (update_find_to),
    .find_rx_next    (update_find_rx_next),
    .find_repeat     (update_find_repeat),
    .find_finish     (update_find_finish),
    .expired         (update_expired),
    .segment_dropped (update_segment_dropped),
    .advance_done    (update_advance_done)
  );

  // GRANT REQUESTS
  srg_window_grant u_grant (
    .clk              (clk),
    .rst_n            (local_rst_n),
    .raise_valid      (update_grant_valid),
    .raise_bearer     (update_grant_bearer),
    .purge_valid      (purge),
    .purge_bearer     (init_bearer),
    .space            (grant_space),
    .grant_req_valid  (grant_req_valid),
    .grant_req_ready  (grant_req_ready),
    .grant_req_bearer (grant_req_bearer)
  );

  // INITIALIZATION BARRIER
  logic find_idle;

  always_comb begin
    find_idle = 1'b1;
    for (int k = 0; k < 4; k++) begin
      if ((find_state[k] != FIND_IDLE) || (queue_count[k] != 2'd0)) begin
        find_idle = 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!local_rst_n) begin
      quiet <= 1'b0;
    end else begin
      quiet <= (init_state == INIT_DRAIN) && (track_count == 3'd0) && !update_busy && !other_valid &&
               find_idle && (sweep_busy == 2'd0) && (sweep_pinned == 2'd0) &&
               (build_state == BUILD_IDLE) && (req_valid == 4'd0) && (request_ready == 4'hf) &&
               builds_idle && (&bank_empty);
    end
  end

  // EVENTS
  always_ff @(posedge clk) begin
    if (!local_rst_n) begin
      ev_accepted <= 1'b0;
      ev_out_of_window <= 1'b0;
      ev_seg_dropped <= 1'b0;
      ev_expired <= 1'b0;
    end else begin
      ev_accepted <= accept;
      ev_out_of_window <= verdict_valid && !verdict_keep;
      ev_seg_dropped <= update_segment_dropped;
      ev_expired <= update_expired;
    end
  end

endmodule
