`timescale 1ns / 1ps

module srg_tb;

  import srg_ref_model_pkg::*;

  // REGISTER MAP
  localparam logic [11:0] REG_ID = 12'h000;
  localparam logic [11:0] REG_T_REASSEMBLY = 12'h004;
  localparam logic [11:0] REG_TICK_DIV = 12'h008;
  localparam logic [11:0] REG_INIT_CMD = 12'h010;
  localparam logic [11:0] REG_INIT_SN = 12'h014;
  localparam logic [11:0] REG_CNT_ACCEPTED = 12'h020;
  localparam logic [11:0] REG_CNT_OUT_OF_WINDOW = 12'h024;
  localparam logic [11:0] REG_CNT_SEG_DROPPED = 12'h028;
  localparam logic [11:0] REG_CNT_STATUS_SENT = 12'h02C;
  localparam logic [11:0] REG_CNT_EXPIRED = 12'h030;
  localparam logic [11:0] REG_STATE = 12'h040;
  localparam logic [31:0] ID_VALUE = 32'h5352_4701;

  // BENCH LIMITS
  localparam int MIN_SWEEP_CYCLES = 256;  // every bitmap word is written once after a core reset
  localparam int ORDER_SLACK = 32;        // request raise times closer than this may swap
  localparam int MAX_ERRORS = 20;
  localparam int CROWD_ARRIVALS = 6;      // arrivals of one bank that can fill its table in flight
  localparam int CROWD_CYCLES = 48;
  localparam real HCLK_NS = 2.5;
  localparam real TEST_CLK_NS = 5.0;
  localparam real FABRIC_RESET_NS = 4 * HCLK_NS;

  // CLOCKS, RESETS AND PORTS
  real period_ns = 0.709;
  real quarter_ns = 0.17725;
  logic clk = 1'b0;
  logic hclk = 1'b0;
  logic test_clk0 = 1'b0;
  logic test_clk1 = 1'b0;
  logic test_clk2 = 1'b0;
  logic test_clk3 = 1'b0;
  logic rst_n = 1'b0;
  logic hresetn = 1'b0;

  logic pt_in_valid = 1'b0;
  logic [7:0] pt_in_tag = '0;
  logic [511:0] pt_in_data = '0;
  logic pt_out_valid;
  logic [7:0] pt_out_tag;
  logic [511:0] pt_out_data;

  logic pdu_valid = 1'b0;
  logic pdu_ready;
  logic [63:0] pdu_desc = '0;

  logic grant_valid = 1'b0;
  logic grant_ready;
  logic [8:0] grant_bearer = '0;
  logic [11:0] grant_bytes = '0;
  logic grant_req_valid;
  logic grant_req_ready = 1'b1;
  logic [8:0] grant_req_bearer;

  logic status_valid;
  logic status_ready = 1'b1;
  logic [255:0] status_data;
  logic status_last;
  logic [8:0] status_bearer;
  logic [11:0] status_len;

  logic ahb_hsel = 1'b0;
  logic [11:0] ahb_haddr = '0;
  logic [1:0] ahb_htrans = '0;
  logic ahb_hwrite = 1'b0;
  logic [2:0] ahb_hsize = 3'd2;
  logic [31:0] ahb_hwdata = '0;
  logic ahb_hready;
  logic ahb_hreadyout;
  logic [31:0] ahb_hrdata;
  logic ahb_hresp;

  logic test_mode = 1'b0;
  logic scan_en = 1'b0;
  logic [47:0] scan_in = '0;
  logic [47:0] scan_out;

  // On a shared bus HREADY comes from the interconnect, high unless this block's data phase waits
  bit shared_bus = 0;
  bit shared_data_phase = 0;

  assign ahb_hready = (shared_bus && !shared_data_phase) || ahb_hreadyout;

  srg dut (
    .clk              (clk),
    .rst_n            (rst_n),
    .hclk             (hclk),
    .hresetn          (hresetn),
    .pt_in_valid      (pt_in_valid),
    .pt_in_tag        (pt_in_tag),
    .pt_in_data       (pt_in_data),
    .pt_out_valid     (pt_out_valid),
    .pt_out_tag       (pt_out_tag),
    .pt_out_data      (pt_out_data),
    .pdu_valid        (pdu_valid),
    .pdu_ready        (pdu_ready),
    .pdu_desc         (pdu_desc),
    .grant_valid      (grant_valid),
    .grant_ready      (grant_ready),
    .grant_bearer     (grant_bearer),
    .grant_bytes      (grant_bytes),
    .grant_req_valid  (grant_req_valid),
    .grant_req_ready  (grant_req_ready),
    .grant_req_bearer (grant_req_bearer),
    .status_valid     (status_valid),
    .status_ready     (status_ready),
    .status_data      (status_data),
    .status_last      (status_last),
    .status_bearer    (status_bearer),
    .status_len       (status_len),
    .ahb_hsel         (ahb_hsel),
    .ahb_haddr        (ahb_haddr),
    .ahb_htrans       (ahb_htrans),
    .ahb_hwrite       (ahb_hwrite),
    .ahb_hsize        (ahb_hsize),
    .ahb_hwdata       (ahb_hwdata),
    .ahb_hready       (ahb_hready),
    .ahb_hreadyout    (ahb_hreadyout),
    .ahb_hrdata       (ahb_hrdata),
    .ahb_hresp        (ahb_hresp),
    .test_mode        (test_mode),
    .scan_en          (scan_en),
    .scan_in          (scan_in),
    .scan_out         (scan_out),
    .test_clk0        (test_clk0),
    .test_clk1        (test_clk1),
    .test_clk2        (test_clk2),
    .test_clk3        (test_clk3)
  );

  // BENCH STATE
  srg_ref_model model;
  string test_name = "smoke";
  int seed = 1;
  int errors = 0;
  longint cycle = 0;
  bit monitor_on = 0;

  class expected_pdu;
    int bearer;
    int bytes;
    longint accept_cycle;
    bit exact;
    bit loose;
    int length;
    byte unsigned data[$];
    logic [17:0] rx_next_at_grant;
  endclass

  expected_pdu expected[$];
  logic [17:0] last_complete_ack [BEARERS];
  bit ack_known [BEARERS];
  bit merge_possible [BEARERS];
  longint merged_time [BEARERS];

  // Core domain
  int shadow = 0;
  bit core_in_reset = 1;
  int reset_age = 0;
  longint release_cycle = 0;
  bit sweep_done = 0;
  longint sweep_done_cycle = 0;
  bit init_window = 0;
  bit init_applied = 1;
  int init_bearer_pending = 0;
  logic [17:0] init_sn_pending = '0;
  int pdu_accepts = 0;
  longint bank_accepts [2][$];
  int grant_accepts = 0;
  longint last_accept_cycle = 0;
  int status_stall_percent = 0;
  int request_stall_percent = 0;
  int pt_valid_percent = 50;
  bit pt_enable = 1;

  // Status row collection
  byte unsigned rows[$];
  int row_count = 0;
  logic [8:0] row_bearer = '0;
  logic [11:0] row_length = '0;
  bit status_held = 0;
  logic [255:0] held_data;
  logic held_last;
  logic [8:0] held_bearer;
  logic [11:0] held_length;
  bit request_held = 0;
  logic [8:0] held_request;
  longint last_pdu_done_cycle = 0;
  longint first_row_cycle = 0;
  int peak_builds = 0;

  // Pass-through model
  bit pt_stage1_valid = 0;
  bit pt_stage2_valid = 0;
  bit pt_valid_known = 0;
  bit pt_stage1_known = 0;
  bit pt_stage2_known = 0;
  logic [7:0] pt_stage1_tag;
  logic [7:0] pt_stage2_tag;
  logic [511:0] pt_stage1_data;
  logic [511:0] pt_stage2_data;
  int pt_hold_off = 0;
  bit pt_through_resets = 0;              // traffic goes on while the core is in reset

  // Fabric domain
  bit ahb_data_phase = 0;
  bit ahb_aligned = 0;
  bit fabric_in_reset = 1;
  int fabric_reset_age = 0;
  int fabric_reset_count = 0;
  int core_reset_count = 0;

  // REPORTING
  function automatic void fail(string message);
    errors++;
    $display("ERROR [%0.3f ns, cycle %0d] %s", $realtime, cycle, message);
    if (errors >= MAX_ERRORS) begin
      $display("BENCH FAIL: too many errors");
      $finish;
    end
  endfunction

  function automatic void check_open_cases();
    if (model.open_cases != 0) begin
      fail($sformatf("bench built a case that the contract leaves open: %s", model.open_note));
      model.open_cases = 0;
    end
  endfunction

  // CLOCK GENERATION
  initial begin
    forever begin
      #(period_ns / 2.0) clk = ~clk;
    end
  end

  realtime last_rise = 0.0;

  always @(posedge clk) begin
    cycle <= cycle + 1;
    last_rise = $realtime;
  end

  initial begin
    forever begin
      #(HCLK_NS / 2.0) hclk = ~hclk;
    end
  end

  // Test clocks run 1.25 ns apart, as the tester drives them in shift
  initial begin
    #(0.1);
    forever begin
      test_clk0 = 1'b1;
      #(TEST_CLK_NS / 2.0) test_clk0 = 1'b0;
      #(TEST_CLK_NS / 2.0);
    end
  end

  initial begin
    #(0.1 + TEST_CLK_NS / 4.0);
    forever begin
      test_clk1 = 1'b1;
      #(TEST_CLK_NS / 2.0) test_clk1 = 1'b0;
      #(TEST_CLK_NS / 2.0);
    end
  end

  initial begin
    #(0.1 + TEST_CLK_NS / 2.0);
    forever begin
      test_clk2 = 1'b1;
      #(TEST_CLK_NS / 2.0) test_clk2 = 1'b0;
      #(TEST_CLK_NS / 2.0);
    end
  end

  initial begin
    #(0.1 + 3.0 * TEST_CLK_NS / 4.0);
    forever begin
      test_clk3 = 1'b1;
      #(TEST_CLK_NS / 2.0) test_clk3 = 1'b0;
      #(TEST_CLK_NS / 2.0);
    end
  end

  // TIME HELPERS
  task automatic next_cycle();
    @(posedge clk);
    #(quarter_ns);
  endtask

  // Moves to the core drive point unless already there
  task automatic align_core();
    realtime since;
    since = $realtime - last_rise;
    if (since < quarter_ns - 0.0005 || since > quarter_ns + 0.0005) begin
      next_cycle();
    end
  endtask

  task automatic wait_cycles(int count);
    repeat (count) begin
      next_cycle();
    end
  endtask

  task automatic next_hclk();
    @(posedge hclk);
    #(HCLK_NS / 4.0);
  endtask

  // DESCRIPTORS
  function automatic logic [63:0] make_desc(int bearer, logic [17:0] sn, logic [1:0] si = 2'b00,
                                            int so = 0, int length = 100, bit poll = 0);
    logic [63:0] desc;
    desc = '0;
    desc[8:0] = 9'(bearer);
    desc[26:9] = sn;
    desc[28:27] = si;
    desc[44:29] = 16'(so);
    desc[60:45] = 16'(length);
    desc[61] = poll;
    desc[63:62] = 2'($urandom);
    return desc;
  endfunction

  task automatic send_desc(logic [63:0] desc);
    int accepts_before;
    int waited;
    int resets;
    accepts_before = pdu_accepts;
    align_core();
    resets = core_reset_count;
    pdu_valid = 1'b1;
    pdu_desc = desc;
    waited = 0;
    while (pdu_accepts == accepts_before && resets == core_reset_count) begin
      next_cycle();
      waited++;
      if (waited > 20000) begin
        fail("descriptor never accepted");
        break;
      end
    end
    pdu_valid = 1'b0;
    pdu_desc = {$urandom, $urandom};
  endtask

  task automatic send_sns(int bearer, logic [17:0] first, int count, int stride = 1);
    for (int i = 0; i < count; i++) begin
      send_desc(make_desc(bearer, first + 18'(i * stride)));
    end
  endtask

  // GRANTS
  task automatic send_grant(int bearer, int bytes, bit need_exact = 1);
    int accepts_before;
    int waited;
    int resets;
    accepts_before = grant_accepts;
    align_core();
    resets = core_reset_count;
    grant_valid = 1'b1;
    grant_bearer = 9'(bearer);
    grant_bytes = 12'(bytes);
    waited = 0;
    while (grant_accepts == accepts_before && resets == core_reset_count) begin
      next_cycle();
      waited++;
      if (waited > 20000) begin
        fail("grant never accepted");
        break;
      end
    end
    grant_valid = 1'b0;
    grant_bearer = 9'($urandom);
    grant_bytes = 12'($urandom);
    if (need_exact && grant_accepts != accepts_before && expected.size() > 0) begin
      if (!expected[expected.size() - 1].exact) begin
        fail($sformatf("bench granted bearer %0d while it was not quiet", bearer));
      end
    end
  endtask

  task automatic wait_pdus(int limit = 20000);
    int waited;
    waited = 0;
    while (expected.size() > 0) begin
      next_cycle();
      waited++;
      if (waited > limit) begin
        fail($sformatf("%0d STATUS PDUs still missing (bearer %0d first)", expected.size(),
                       expected[0].bearer));
        expected.delete();
        break;
      end
    end
  endtask

  task automatic grant_and_wait(int bearer, int bytes);
    send_grant(bearer, bytes, 1);
    wait_pdus();
  endtask

  function automatic bit expiry_due();
    for (int b = 0; b < BEARERS; b++) begin
      if (model.timer_running[b]) begin
        return 1;
      end
    end
    return 0;
  endfunction

  // Waits until every running t-Reassembly has expired and been seen
  task automatic wait_expiries(int limit = 40000);
    int waited;
    waited = 0;
    while (expiry_due()) begin
      wait_cycles(16);
      waited += 16;
      if (waited > limit) begin
        fail("t-Reassembly still running at the end of the wait");
        break;
      end
    end
    wait_cycles(QUIET_CYCLES);
  endtask

  task automatic wait_status(int bearer, logic [17:0] sn, int limit = 40000);
    int waited;
    waited = 0;
    while (model.rx_highest_status[bearer] != sn) begin
      wait_cycles(16);
      waited += 16;
      if (waited > limit) begin
        fail($sformatf("RX_Highest_Status of bearer %0d never reaches %0d", bearer, sn));
        break;
      end
    end
  endtask

  task automatic wait_expiry(int bearer, int limit = 40000);
    int waited;
    waited = 0;
    while (model.timer_running[bearer]) begin
      wait_cycles(16);
      waited += 16;
      if (waited > limit) begin
        fail($sformatf("t-Reassembly of bearer %0d never expired", bearer));
        break;
      end
    end
    wait_cycles(QUIET_CYCLES);
  endtask

  // AHB-LITE MASTER
  // Data phase: write data held until ahb_hreadyout, or until a fabric reset
  task automatic ahb_data(logic [31:0] write_data, int resets, output bit ready, output logic [31:0] read_data);
    int waited;
    ahb_data_phase = 1;
    ahb_hwdata = write_data;
    waited = 0;
    do begin
      @(negedge hclk);
      ready = ahb_hreadyout;
      read_data = ahb_hrdata;
      @(posedge hclk);
      waited++;
    end while (!ready && waited < 400 && resets == fabric_reset_count);
    ahb_data_phase = 0;
  endtask

  task automatic ahb_transfer(bit write, logic [11:0] address, logic [31:0] write_data,
                              logic [2:0] size, output logic [31:0] read_data, output bit aborted);
    bit ready;
    int waited;
    int resets;
    resets = fabric_reset_count;
    aborted = 0;
    read_data = '0;
    if (ahb_aligned) begin
      ahb_aligned = 0;
    end else begin
      next_hclk();
    end
    ahb_hsel = 1'b1;
    ahb_htrans = 2'b10;
    ahb_haddr = address;
    ahb_hwrite = write;
    ahb_hsize = size;
    waited = 0;
    do begin
      @(negedge hclk);
      ready = ahb_hreadyout;
      @(posedge hclk);
      waited++;
    end while (!ready && waited < 200 && resets == fabric_reset_count);
    #(HCLK_NS / 4.0);
    ahb_hsel = 1'($urandom);
    ahb_htrans = 2'b00;
    ahb_haddr = 12'($urandom);
    ahb_hwrite = 1'($urandom);
    ahb_hsize = 3'($urandom);
    if (resets != fabric_reset_count) begin
      aborted = 1;
      return;
    end
    ahb_data(write_data, resets, ready, read_data);
    #(HCLK_NS / 4.0);
    ahb_hwdata = $urandom;
    if (resets != fabric_reset_count) begin
      aborted = 1;
    end else if (!ready) begin
      fail($sformatf("AHB transfer to 0x%03h hangs", address));
    end
  endtask

  task automatic ahb_write(logic [11:0] address, logic [31:0] data, logic [2:0] size = 3'd2);
    logic [31:0] unused;
    bit aborted;
    ahb_transfer(1, address, data, size, unused, aborted);
  endtask

  task automatic ahb_read(logic [11:0] address, output logic [31:0] data, input logic [2:0] size = 3'd2);
    bit aborted;
    ahb_transfer(0, address, '0, size, data, aborted);
  endtask

  task automatic ahb_expect(logic [11:0] address, logic [31:0] value, logic [31:0] mask = '1,
                            logic [2:0] size = 3'd2);
    logic [31:0] data;
    ahb_read(address, data, size);
    if ((data & mask) !== (value & mask)) begin
      fail($sformatf("register 0x%03h reads 0x%08h, expected 0x%08h", address, data, value & mask));
    end
  endtask

  task automatic set_timer(int ticks, int divider = 2047);
    ahb_write(REG_TICK_DIV, 32'(divider));
    ahb_write(REG_T_REASSEMBLY, 32'(ticks));
    model.tick_div = divider;
    model.t_reassembly = ticks;
  endtask

  task automatic check_counters();
    wait_cycles(QUIET_CYCLES);
    ahb_expect(REG_CNT_ACCEPTED, model.count_accepted);
    ahb_expect(REG_CNT_OUT_OF_WINDOW, model.count_out_of_window);
    ahb_expect(REG_CNT_SEG_DROPPED, model.count_segment_dropped);
    ahb_expect(REG_CNT_STATUS_SENT, model.count_status_sent);
    expect_expired();
  endtask

  // The sweep counts an expiry when it sees it, up to a tick before the bench sees the request.
  function automatic int expiries_unseen(longint now);
    int count;
    count = 0;
    for (int b = 0; b < BEARERS; b++) begin
      if (model.timer_running[b] && now >= model.timer_earliest(b)) begin
        count++;
      end
    end
    return count;
  endfunction

  task automatic expect_expired();
    logic [31:0] data;
    int unsigned known;
    known = model.count_expired;
    ahb_read(REG_CNT_EXPIRED, data);
    if (data < known || data > model.count_expired + 32'(expiries_unseen(cycle))) begin
      fail($sformatf("register 0x%03h reads %0d, expected %0d to %0d", REG_CNT_EXPIRED, data, known,
                     model.count_expired + 32'(expiries_unseen(cycle))));
    end
  endtask

  // BEARER INITIALIZATION
  task automatic init_bearer(int bearer, logic [17:0] sn);
    logic [31:0] data;
    int polls;
    ahb_write(REG_INIT_SN, 32'(sn));
    init_bearer_pending = bearer;
    init_sn_pending = sn;
    init_applied = 0;
    init_window = 1;
    ahb_write(REG_INIT_CMD, 32'h8000_0000 | 32'(bearer));
    polls = 0;
    do begin
      ahb_read(REG_INIT_CMD, data);
      polls++;
    end while (data[31] && polls < 200);
    if (data[31]) begin
      fail($sformatf("initialization of bearer %0d never finishes", bearer));
    end
    @(negedge clk);
    if (!init_applied) begin
      apply_init(cycle);
    end
    init_window = 0;
    next_cycle();
  endtask

  function automatic void downgrade(int bearer, bit loose);
    foreach (expected[i]) begin
      if (expected[i].bearer == bearer) begin
        expected[i].exact = 0;
        if (loose) begin
          expected[i].loose = 1;
        end
      end
    end
  endfunction

  function automatic void apply_init(longint now);
    bit offered;
    longint raised;
    offered = 0;
    if (grant_req_valid && int'(grant_req_bearer) == init_bearer_pending) begin
      foreach (model.request_queue[i]) begin
        if (model.request_queue[i] == init_bearer_pending) begin
          offered = 1;
          raised = model.request_time[i];
        end
      end
    end
    model.init_bearer(init_bearer_pending, init_sn_pending, now);

    // A request already offered on the port stays valid through the initialization
    if (offered) begin
      model.request_queue.push_front(init_bearer_pending);
      model.request_time.push_front(raised);
      model.request_outstanding[init_bearer_pending] = 1;
    end
    downgrade(init_bearer_pending, 1);
    ack_known[init_bearer_pending] = 0;
    merge_possible[init_bearer_pending] = 0;
    init_applied = 1;
  endfunction

  // GRANT REQUESTS
  function automatic void on_request(int bearer, longint now);
    int index;
    longint raised;
    index = -1;
    foreach (model.request_queue[i]) begin
      if (index < 0 && model.request_queue[i] == bearer) begin
        index = i;
      end
    end
    if (index >= 0) begin
      raised = model.request_time[index];
      for (int i = 0; i < index; i++) begin
        if (model.request_time[i] + ORDER_SLACK < raised) begin
          fail($sformatf("grant request for bearer %0d overtook bearer %0d", bearer, model.request_queue[i]));
        end
      end
      model.request_queue.delete(index);
      model.request_time.delete(index);
      model.request_outstanding[bearer] = 0;
      if (model.timer_running[bearer] && now >= model.timer_earliest(bearer)) begin
        merge_possible[bearer] = 1;
      end
    end else if (model.timer_running[bearer] && now >= model.timer_earliest(bearer)) begin
      for (int i = 0; i < model.request_queue.size(); i++) begin
        if (model.request_time[i] + ORDER_SLACK < model.timer_earliest(bearer)) begin
          fail($sformatf("expiry request for bearer %0d overtook bearer %0d", bearer, model.request_queue[i]));
        end
      end
      model.expire(bearer, now);
      downgrade(bearer, 0);
      model.request_queue.delete(model.request_queue.size() - 1);
      model.request_time.delete(model.request_time.size() - 1);
      model.request_outstanding[bearer] = 0;
      merge_possible[bearer] = 0;
    end else if (now - merged_time[bearer] < 2 * QUIET_CYCLES) begin
      merged_time[bearer] = -100000;
    end else if (model.timer_running[bearer]) begin
      fail($sformatf("grant request for bearer %0d before its t-Reassembly could expire (%0d cycles early)",
                     bearer, model.timer_earliest(bearer) - now));
    end else begin
      fail($sformatf("unexpected grant request for bearer %0d", bearer));
    end
  endfunction

  function automatic void sweep_timers(longint now);
    for (int b = 0; b < BEARERS; b++) begin
      if (model.timer_running[b] && now > model.timer_latest(b)) begin
        if (!merge_possible[b]) begin
          fail($sformatf("t-Reassembly of bearer %0d did not raise a request in time", b));
        end
        model.expire(b, now);
        downgrade(b, 0);
        model.request_queue.delete(model.request_queue.size() - 1);
        model.request_time.delete(model.request_time.size() - 1);
        model.request_outstanding[b] = 0;
        merge_possible[b] = 0;
      end
    end
  endfunction

  // STATUS PDU CHECKS
  function automatic void finish_pdu(longint now);
    expected_pdu head;
    byte unsigned pdu[$];
    logic [17:0] ack_sn;
    nack_entry_t entries[$];
    int budget;
    int rows_needed;
    logic [17:0] previous_end;
    if (expected.size() == 0) begin
      fail($sformatf("STATUS PDU for bearer %0d without a grant", row_bearer));
      return;
    end
    head = expected.pop_front();
    model.count_status_sent++;
    last_pdu_done_cycle = now;
    if (head.bearer != row_bearer) begin
      fail($sformatf("STATUS PDU for bearer %0d, grant order expects bearer %0d", row_bearer, head.bearer));
      return;
    end
    budget = head.bytes < 3 ? 3 : head.bytes;
    rows_needed = (int'(row_length) + 31) / 32;
    if (row_length < 3 || row_length > budget) begin
      fail($sformatf("bearer %0d: status_len %0d outside 3 to %0d", row_bearer, row_length, budget));
      return;
    end
    if (row_count != rows_needed) begin
      fail($sformatf("bearer %0d: %0d rows for status_len %0d", row_bearer, row_count, row_length));
      return;
    end
    for (int k = int'(row_length); k < row_count * 32; k++) begin
      if (rows[k] != 0) begin
        fail($sformatf("bearer %0d: byte %0d past status_len is 0x%02h", row_bearer, k, rows[k]));
        break;
      end
    end
    for (int k = 0; k < int'(row_length); k++) begin
      pdu.push_back(rows[k]);
    end
    if (head.exact) begin
      if (head.length != int'(row_length)) begin
        fail($sformatf("bearer %0d: status_len %0d, model %0d", row_bearer, row_length, head.length));
        return;
      end
      for (int k = 0; k < head.length; k++) begin
        if (pdu[k] != head.data[k]) begin
          fail($sformatf("bearer %0d: STATUS byte %0d is 0x%02h, model 0x%02h", row_bearer, k, pdu[k],
                         head.data[k]));
          return;
        end
      end
    end
    if (!decode_status(pdu, int'(row_length), ack_sn, entries)) begin
      fail($sformatf("bearer %0d: STATUS PDU does not parse", row_bearer));
      return;
    end
    if (head.loose) begin
      return;
    end

    // Invariants that hold under traffic
    previous_end = entries.size() > 0 ? entries[0].sn : ack_sn;
    foreach (entries[i]) begin
      if (sn_offset(entries[i].sn, previous_end) >= 2 * WINDOW && !(entries[i].has_so && i > 0 &&
          entries[i - 1].has_so && entries[i - 1].sn == entries[i].sn)) begin
        fail($sformatf("bearer %0d: NACK_SN %0d out of order", row_bearer, entries[i].sn));
        return;
      end
      if ((sn_offset(ack_sn, entries[i].sn) < entries[i].count && !entries[i].has_so) ||
          sn_offset(ack_sn, entries[i].sn) > 2 * WINDOW) begin
        fail($sformatf("bearer %0d: NACK_SN %0d not below ACK_SN %0d", row_bearer, entries[i].sn, ack_sn));
        return;
      end
      if (!entries[i].has_so) begin
        for (int k = 0; k < int'(entries[i].count); k++) begin
          if (model.complete_before(row_bearer, entries[i].sn + 18'(k), head.accept_cycle - QUIET_CYCLES)) begin
            fail($sformatf("bearer %0d: SN %0d NACKed though received", row_bearer, entries[i].sn + 18'(k)));
            return;
          end
        end
      end
      previous_end = entries[i].has_so ? entries[i].sn : entries[i].sn + 18'(entries[i].count);
    end
    if (budget - int'(row_length) >= 8) begin
      if (ack_known[row_bearer] && sn_offset(ack_sn, last_complete_ack[row_bearer]) >= 2 * WINDOW) begin
        fail($sformatf("bearer %0d: ACK_SN %0d went back from %0d", row_bearer, ack_sn,
                       last_complete_ack[row_bearer]));
      end
      last_complete_ack[row_bearer] = ack_sn;
      ack_known[row_bearer] = 1;
    end
  endfunction

  function automatic void on_grant(int bearer, int bytes, longint now);
    expected_pdu entry;
    entry = new();
    entry.bearer = bearer;
    entry.bytes = bytes;
    entry.accept_cycle = now;
    entry.rx_next_at_grant = model.rx_next[bearer];
    entry.exact = now - model.touched[bearer] >= QUIET_CYCLES && !model.timer_near(bearer, now) &&
                  !init_window;
    entry.loose = init_window;
    entry.length = model.build(bearer, bytes, entry.data);
    expected.push_back(entry);
  endfunction

  function automatic int builds_in_flight();
    bit [3:0] slices;
    int count;
    slices = '0;
    foreach (expected[i]) begin
      slices[expected[i].bearer[8:7]] = 1'b1;
    end
    count = 0;
    for (int s = 0; s < 4; s++) begin
      count += slices[s];
    end
    return count;
  endfunction

  // A window bank's table of arrivals in flight can only be full after a run of arrivals to that bank
  function automatic bit bank_crowded(longint now);
    for (int bank = 0; bank < 2; bank++) begin
      if (bank_accepts[bank].size() == CROWD_ARRIVALS && now - bank_accepts[bank][0] <= CROWD_CYCLES) begin
        return 1;
      end
    end
    return 0;
  endfunction

  // CORE MONITOR
  // Samples at the falling edge; a transfer seen here happens at the next rising edge.
  always @(negedge clk) begin
    if (monitor_on && !test_mode) begin
      core_monitor();
    end
  end

  function automatic void core_monitor();
    longint now;
    now = cycle;

    // Resets and the initialization sweep
    if (!rst_n) begin
      if (!core_in_reset) begin
        core_in_reset = 1;
        reset_age = 0;
        rows.delete();
        row_count = 0;
        status_held = 0;
        request_held = 0;
      end
      reset_age++;
      sweep_done = 0;
      shadow = 0;
      if (reset_age > 2) begin
        if (pdu_ready || grant_ready) begin
          fail("a ready is high during the core reset");
        end
        if (status_valid || grant_req_valid) begin
          fail("a valid is high during the core reset");
        end
      end
      return;
    end
    if (core_in_reset) begin
      core_in_reset = 0;
      release_cycle = now;
    end
    if (!sweep_done) begin
      if (pdu_ready || grant_ready) begin
        if (now - release_cycle < MIN_SWEEP_CYCLES) begin
          fail($sformatf("ready raised %0d cycles after the core reset, before the sweep can be done",
                         now - release_cycle));
        end
        sweep_done = 1;
        sweep_done_cycle = now;
      end else begin
        if (status_valid || grant_req_valid) begin
          fail("a valid is high before the initialization sweep is done");
        end
        pt_check();
        return;
      end
    end

    // Descriptor port
    if (shadow > 0 && pdu_ready) begin
      fail("pdu_ready high within three cycles of an accepted descriptor");
    end
    if (init_window && !init_applied) begin
      if ((!pdu_ready && shadow == 0) || (!grant_ready && expected.size() == 0)) begin
        apply_init(now);
      end
    end
    if (!init_window && shadow == 0 && !pdu_ready && now - sweep_done_cycle > 4 && !bank_crowded(now) &&
        !finds_crowded()) begin
      fail("pdu_ready low with nothing to hold it");
    end
    if (!init_window && !grant_ready && expected.size() == 0 && now - sweep_done_cycle > 4) begin
      fail("grant_ready low with an empty grant queue");
    end
    if (shadow > 0) begin
      shadow--;
    end
    if (pdu_valid && pdu_ready) begin
      model.arrival(pdu_desc, now);
      downgrade(int'(pdu_desc[8:0]), 0);
      check_open_cases();
      shadow = 3;
      bank_accepts[pdu_desc[8]].push_back(now);
      if (bank_accepts[pdu_desc[8]].size() > CROWD_ARRIVALS) begin
        void'(bank_accepts[pdu_desc[8]].pop_front());
      end
      last_accept_cycle = now;
      pdu_accepts++;
    end

    // Grant port
    if (grant_valid && grant_ready) begin
      on_grant(int'(grant_bearer), int'(grant_bytes), now);
      grant_accepts++;
      if (builds_in_flight() > peak_builds) begin
        peak_builds = builds_in_flight();
      end
    end

    // Grant requests
    if (request_held) begin
      if (!grant_req_valid || grant_req_bearer != held_request) begin
        fail("grant request changed before it was taken");
      end
    end
    request_held = grant_req_valid && !grant_req_ready;
    held_request = grant_req_bearer;
    if (grant_req_valid && grant_req_ready) begin
      on_request(int'(grant_req_bearer), now);
    end
    if (now % 16 == 0) begin
      sweep_timers(now);
    end

    // STATUS port
    if (status_held) begin
      if (!status_valid || status_data != held_data || status_last != held_last ||
          status_bearer != held_bearer || status_len != held_length) begin
        fail("STATUS row changed before it was taken");
      end
    end
    status_held = status_valid && !status_ready;
    held_data = status_data;
    held_last = status_last;
    held_bearer = status_bearer;
    held_length = status_len;
    if (row_count > 0 && status_valid && (status_bearer != row_bearer || status_len != row_length)) begin
      fail("status_bearer or status_len changed inside a PDU");
    end
    if (status_valid && status_ready) begin
      if (row_count == 0) begin
        row_bearer = status_bearer;
        row_length = status_len;
        first_row_cycle = now;
      end
      for (int k = 0; k < 32; k++) begin
        rows.push_back(status_data[8 * k +: 8]);
      end
      row_count++;
      if (row_count > 49) begin
        fail("STATUS PDU longer than 49 rows");
      end
      if (status_last) begin
        finish_pdu(now);
        rows.delete();
        row_count = 0;
      end
    end
    pt_check();
  endfunction

  // PASS-THROUGH
  function automatic void pt_check();
    if (pt_hold_off > 0) begin
      pt_hold_off--;
      pt_valid_known = 0;
    end
    if (pt_valid_known && pt_out_valid !== pt_stage2_valid) begin
      fail($sformatf("pt_out_valid is %b, expected %b", pt_out_valid, pt_stage2_valid));
    end
    if (pt_stage2_known && (pt_out_tag !== pt_stage2_tag || pt_out_data !== pt_stage2_data)) begin
      fail("pt_out_tag or pt_out_data differs from the input two cycles earlier");
    end
    if (pt_stage1_valid) begin
      pt_stage2_tag = pt_stage1_tag;
      pt_stage2_data = pt_stage1_data;
      pt_stage2_known = pt_stage1_known;
    end
    pt_stage2_valid = pt_stage1_valid;
    pt_stage1_valid = pt_in_valid;
    if (pt_in_valid) begin
      pt_stage1_tag = pt_in_tag;
      pt_stage1_data = pt_in_data;
      pt_stage1_known = 1;
    end
    if (pt_hold_off == 0 && !pt_valid_known) begin
      pt_valid_known = 1;
      pt_stage1_valid = 0;
      pt_stage2_valid = 0;
    end
  endfunction

  // Random pass-through traffic, held idle around core resets
  initial begin
    forever begin
      next_cycle();
      if (pt_enable && (pt_through_resets || (rst_n && !core_in_reset && pt_hold_off == 0))) begin
        pt_in_valid = ($urandom % 100) < pt_valid_percent;
      end else begin
        pt_in_valid = 1'b0;
      end
      pt_in_tag = 8'($urandom);
      for (int w = 0; w < 16; w++) begin
        pt_in_data[32 * w +: 32] = $urandom;
      end
    end
  end

  // Back-pressure on the STATUS and request ports
  initial begin
    forever begin
      next_cycle();
      status_ready = ($urandom % 100) >= status_stall_percent;
      grant_req_ready = ($urandom % 100) >= request_stall_percent;
    end
  end

  // FABRIC MONITOR
  always @(negedge hclk) begin
    if (!hresetn) begin
      fabric_in_reset = 1;
      fabric_reset_age = 0;
    end else if (fabric_in_reset) begin
      fabric_reset_age++;
      if (fabric_reset_age > 2) begin
        fabric_in_reset = 0;
      end
    end else if (monitor_on && !test_mode) begin
      if (ahb_hresp !== 1'b0) begin
        fail("ahb_hresp is not OKAY");
      end
      if (!ahb_data_phase && ahb_hreadyout !== 1'b1) begin
        fail("ahb_hreadyout low outside a data phase");
      end
    end
  end

  // FABRIC RESET MONITOR
  // AHB-Lite Protocol Specification, Reset: hresetn is asserted asynchronously, and during reset
  // every slave keeps HREADYOUT high. So ahb_hreadyout must be high 0.1 ns after hresetn falls,
  // which is before the next hclk edge at every fall that the bench makes, and at each hclk edge
  // while hresetn stays low.
  always @(negedge hresetn) begin
    if (monitor_on && !test_mode) begin
      #(0.1);
      if (!hresetn && ahb_hreadyout !== 1'b1) begin
        fail("ahb_hreadyout low 0.1 ns after hresetn fell");
      end
    end
  end

  always @(posedge hclk) begin
    if (monitor_on && !test_mode && !hresetn && ahb_hreadyout !== 1'b1) begin
      fail("ahb_hreadyout low at an hclk edge with hresetn low");
    end
  end

  // RESETS
  // Asserted at a drive point, so no transfer can meet the edge that follows.
  task automatic core_reset(real length_ns = 0.0, bit offer = 0);
    real hold;
    hold = length_ns > 0.0 ? length_ns : FABRIC_RESET_NS;
    if (hold < 8.0 * period_ns) begin
      hold = 8.0 * period_ns;
    end
    align_core();
    pdu_valid = 1'b0;
    grant_valid = 1'b0;
    pt_hold_off = 1000000;
    pt_stage1_known = 0;
    pt_stage2_known = 0;
    rst_n = 1'b0;
    core_reset_count++;
    if (offer) begin
      #(period_ns);
      pdu_valid = 1'b1;
      pdu_desc = make_desc(264, 18'd0);
      grant_valid = 1'b1;
      grant_bearer = 9'd392;
      grant_bytes = 12'd40;
    end
    #(hold);
    @(posedge clk);
    #(quarter_ns);
    rst_n = 1'b1;
    model.reset_core(cycle);
    expected.delete();
    for (int b = 0; b < BEARERS; b++) begin
      ack_known[b] = 0;
      merge_possible[b] = 0;
    end
    shadow = 0;
    pt_hold_off = 6;
  endtask

  // The fall comes offset_ns after the next hclk edge, a quarter period unless given.
  task automatic fabric_reset(real length_ns = 0.0, real offset_ns = HCLK_NS / 4.0);
    real hold;
    hold = length_ns > 0.0 ? length_ns : FABRIC_RESET_NS;
    if (hold < 8.0 * period_ns) begin
      hold = 8.0 * period_ns;
    end
    @(posedge hclk);
    #(offset_ns);
    hresetn = 1'b0;
    fabric_reset_count++;
    ahb_hsel = 1'b0;
    ahb_htrans = 2'b00;
    ahb_data_phase = 0;
    #(hold);
    @(posedge hclk);
    #(HCLK_NS / 4.0);
    hresetn = 1'b1;
    ahb_aligned = 1;
    model.t_reassembly = 16;
    model.tick_div = 2047;
  endtask

  task automatic wait_sweep();
    int waited;
    waited = 0;
    @(negedge clk);
    while (!sweep_done || rst_n !== 1'b1) begin
      @(negedge clk);
      waited++;
      if (waited > 20000) begin
        fail("readies never rise after the core reset");
        break;
      end
    end
    wait_cycles(8);
  endtask

  // TESTS
  // PLANNED ARRIVALS
  // Up to eight bearers' descriptor lists, sent round robin at the full rate
  logic [63:0] plans [8][$];

  task automatic clear_plans();
    for (int k = 0; k < 8; k++) begin
      plans[k].delete();
    end
  endtask

  task automatic send_plans();
    bit any;
    do begin
      any = 0;
      for (int k = 0; k < 8; k++) begin
        if (plans[k].size() > 0) begin
          send_desc(plans[k].pop_front());
          any = 1;
        end
      end
    end while (any);
  endtask

  // The top SN goes first so that one expiry takes RX_Highest_Status to the window's end.
  task automatic plan_window(int slot, int bearer, logic [17:0] base, int span, int percent, int stride = 0);
    plans[slot].push_back(make_desc(bearer, base + 18'(span - 1)));
    for (int i = 0; i < span - 1; i++) begin
      if (stride > 0 ? (i % stride) == stride - 1 : ($urandom % 100) < percent) begin
        plans[slot].push_back(make_desc(bearer, base + 18'(i)));
      end
    end
  endtask

  // MODEL SPOT CHECKS
  // Hand-worked expectations that keep the reference model honest
  task automatic model_expect(int bearer, int bytes, logic [17:0] ack, int entry_count, logic [17:0] first_nack = '0,
                              int first_count = 1);
    byte unsigned pdu[$];
    int length;
    logic [17:0] ack_sn;
    nack_entry_t entries[$];
    length = model.build(bearer, bytes, pdu);
    if (!decode_status(pdu, length, ack_sn, entries)) begin
      fail($sformatf("model PDU for bearer %0d does not parse", bearer));
      return;
    end
    if (ack_sn != ack || entries.size() != entry_count) begin
      fail($sformatf("model bearer %0d: ACK_SN %0d with %0d entries, worked case says %0d with %0d",
                     bearer, ack_sn, entries.size(), ack, entry_count));
      return;
    end
    if (entry_count > 0 && (entries[0].sn != first_nack || entries[0].count != first_count)) begin
      fail($sformatf("model bearer %0d: first NACK %0d+%0d, worked case says %0d+%0d", bearer,
                     entries[0].sn, entries[0].count, first_nack, first_count));
    end
  endtask

  // SMOKE
  task automatic run_smoke();
    int bearers [4];
    byte unsigned pdu[$];
    int length;
    bearers = '{5, 133, 261, 389};

    // Registers
    ahb_expect(REG_ID, ID_VALUE);
    ahb_expect(REG_T_REASSEMBLY, 32'd2);
    ahb_expect(REG_TICK_DIV, 32'd2047);
    ahb_expect(REG_STATE, 32'd1);
    ahb_expect(REG_INIT_SN, 32'd0);
    ahb_expect(REG_INIT_CMD, 32'd0, 32'h8000_0000);
    ahb_expect(12'h00C, 32'd0);
    ahb_expect(12'h034, 32'd0);
    ahb_expect(12'h044, 32'd0);
    ahb_expect(12'hFFC, 32'd0);
    ahb_expect(REG_ID, 32'd0, '1, 3'd1);
    ahb_expect(REG_ID, 32'd0, '1, 3'd0);
    ahb_write(REG_T_REASSEMBLY, 32'h55, 3'd0);
    ahb_write(REG_ID, 32'h0);
    ahb_write(REG_CNT_ACCEPTED, 32'h5);
    ahb_expect(REG_T_REASSEMBLY, 32'd2);
    ahb_expect(REG_ID, ID_VALUE);
    ahb_write(REG_INIT_SN, 32'hFFFF_FFFF);
    ahb_expect(REG_INIT_SN, 32'h3_FFFF);
    ahb_write(REG_INIT_SN, 32'h0);
    ahb_write(REG_T_REASSEMBLY, 32'hFFFF_FF02);
    ahb_expect(REG_T_REASSEMBLY, 32'h02);
    ahb_write(REG_TICK_DIV, 32'hFF00_07FF);
    ahb_expect(REG_TICK_DIV, 32'h07FF);
    ahb_expect(REG_CNT_ACCEPTED, 32'd0);

    // Gaps at SN 3 and 7 on one bearer of each slice, SN 9 first for a single expiry
    foreach (bearers[i]) begin
      send_desc(make_desc(bearers[i], 18'd9));
    end
    for (int sn = 0; sn < 9; sn++) begin
      foreach (bearers[i]) begin
        if (sn != 3 && sn != 7) begin
          send_desc(make_desc(bearers[i], 18'(sn)));
        end
      end
    end
    wait_cycles(QUIET_CYCLES);
    model_expect(5, 100, 18'd3, 0);
    foreach (bearers[i]) begin
      send_grant(bearers[i], 100);
    end
    wait_pdus();

    // Both gaps after t-Reassembly, checked byte for byte once
    wait_expiries();
    length = model.build(5, 100, pdu);
    if (length != 9 || pdu[0] != 8'h00 || pdu[1] != 8'h00 || pdu[2] != 8'h2A || pdu[3] != 8'h00 ||
        pdu[4] != 8'h00 || pdu[5] != 8'hE0 || pdu[6] != 8'h00 || pdu[7] != 8'h01 || pdu[8] != 8'hC0) begin
      fail("model STATUS PDU for NACK 3, NACK 7, ACK_SN 10 is wrong");
    end
    foreach (bearers[i]) begin
      send_grant(bearers[i], 100);
      send_grant(bearers[i], 3);
      send_grant(bearers[i], 6);
      send_grant(bearers[i], 0);
    end
    wait_pdus();
    check_counters();

    // Out of window, then the gaps filled
    send_desc(make_desc(5, 18'd2000));
    send_desc(make_desc(133, 18'h3FFFF));
    foreach (bearers[i]) begin
      send_desc(make_desc(bearers[i], 18'd3));
      send_desc(make_desc(bearers[i], 18'd7));
    end
    wait_cycles(QUIET_CYCLES);
    model_expect(261, 50, 18'd10, 0);
    foreach (bearers[i]) begin
      send_grant(bearers[i], 50);
    end
    wait_pdus();
  endtask

  // IN-ORDER STREAMS
  task automatic stream(int first_bearer, int bearer_count, int total, int stride = 1);
    logic [17:0] next_sn [8];
    for (int k = 0; k < bearer_count; k++) begin
      next_sn[k] = model.rx_next[first_bearer + k * stride];
    end
    for (int i = 0; i < total; i++) begin
      send_desc(make_desc(first_bearer + (i % bearer_count) * stride, next_sn[i % bearer_count]));
      next_sn[i % bearer_count]++;
    end
  endtask

  task automatic run_inorder();
    longint granted;

    // Ninth bearer for the R11 case, prepared first so that its expiry falls in the streams
    send_desc(make_desc(24, 18'd1));
    send_desc(make_desc(24, 18'd3));
    send_desc(make_desc(24, 18'd40));
    send_desc(make_desc(26, 18'd5));
    send_desc(make_desc(26, 18'd2, 2'b11, 100, 50));

    stream(1, 1, 4096);
    wait_cycles(QUIET_CYCLES);
    model_expect(1, 100, 18'd4096, 0);
    grant_and_wait(1, 100);
    stream(385, 1, 1100);
    wait_cycles(QUIET_CYCLES);
    grant_and_wait(385, 100);

    // Two bearers on slices 1 and 2, then three on slice 0, each past one full window
    stream(130, 2, 2060, 128);
    wait_cycles(QUIET_CYCLES);
    model_expect(258, 100, 18'd1030, 0);
    send_grant(130, 100);
    send_grant(258, 100);
    wait_pdus();

    stream(5, 3, 3090);
    wait_cycles(QUIET_CYCLES);
    model_expect(7, 100, 18'd1030, 0);
    send_grant(5, 100);
    send_grant(6, 100);
    send_grant(7, 100);
    wait_pdus();
    wait_expiries();

    // Eight in-order streams on slice 0 while bearers 24 and 26 are granted.
    // The build of bearer 26 reads its segment entry in slots next to the streams' reads.
    model_expect(26, 100, 18'd6, 4, 18'd0, 2);
    fork
      stream(16, 8, 800);
      begin
        wait_cycles(800);
        send_grant(24, 200);
        granted = expected[expected.size() - 1].accept_cycle;
        wait_pdus();
        $display("FIGURE r11_latency_cycles %0d", last_pdu_done_cycle - granted);
        for (int i = 0; i < 12; i++) begin
          wait_cycles(i % 5);
          grant_and_wait(26, 100);
        end
      end
    join
    wait_cycles(QUIET_CYCLES);
    for (int b = 16; b < 24; b++) begin
      send_grant(b, 100);
    end
    wait_pdus();
  endtask

  // CROWDED FINDS AND TIMER CHECKS
  // Expiry finds, advance finds and timer checks of one slice meet in the window unit's find
  // queue and holding register. Every expiry and advance must finish, and the unit must drain.
  localparam int CROWD_LOW_CYCLES = 256;
  int crowd_first = 0;
  int crowd_last = -1;
  int crowd_requests = 0;
  bit crowd_burst = 0;
  int crowd_low = 0;

  // Arrivals whose advances need finds of one slice may fill the tracker while they wait for places
  // in the find queue. pdu_ready may then be low, but only for a while.
  function automatic bit finds_crowded();
    return crowd_burst;
  endfunction

  always @(negedge clk) begin
    if (monitor_on && grant_req_valid && grant_req_ready && int'(grant_req_bearer) >= crowd_first &&
        int'(grant_req_bearer) <= crowd_last) begin
      crowd_requests++;
    end
    crowd_low = (crowd_burst && !pdu_ready && shadow == 0) ? crowd_low + 1 : 0;
    if (crowd_low == CROWD_LOW_CYCLES) begin
      fail($sformatf("pdu_ready low for %0d cycles while arrivals wait for finds", crowd_low));
      finish_run();
    end
  end

  // An initialization must finish and pdu_ready come back, as it can only once the unit is idle
  task automatic expect_drain(int bearer, logic [17:0] sn);
    int waited;
    init_bearer(bearer, sn);
    waited = 0;
    while (!pdu_ready && waited < 64) begin
      next_cycle();
      waited++;
    end
    if (!pdu_ready) begin
      fail("pdu_ready still low 64 cycles after an initialization");
    end
  endtask

  // 48 bearers of slice 0 with SN 0 missing, SN 1 and SN 4 received. Each t-Reassembly expires,
  // restarts and expires again.
  task automatic crowd_expiries();
    logic [31:0] expired_before;
    logic [31:0] expired_after;
    int waited;
    wait_expiries();
    set_timer(1);
    ahb_read(REG_CNT_EXPIRED, expired_before);
    crowd_first = 56;
    crowd_last = 103;
    crowd_requests = 0;
    for (int b = crowd_first; b <= crowd_last; b++) begin
      send_desc(make_desc(b, 18'd1));
    end
    for (int b = crowd_first; b <= crowd_last; b++) begin
      send_desc(make_desc(b, 18'd4));
    end
    waited = 0;
    while (crowd_requests < 96 && waited < 6 * 2048) begin
      wait_cycles(16);
      waited += 16;
    end
    if (crowd_requests != 96) begin
      fail($sformatf("%0d of 96 t-Reassembly expiries requested on slice 0", crowd_requests));
    end
    ahb_read(REG_CNT_EXPIRED, expired_after);
    if (expired_after - expired_before != 32'd96) begin
      fail($sformatf("%0d of 96 t-Reassembly expiries counted on slice 0", expired_after - expired_before));
    end
    crowd_last = -1;
    expect_drain(crowd_first, 18'd0);
    set_timer(2);
  endtask

  // 8 bearers of each slice of window bank 1, each with its SNs x+1 to x+k-1 received across its
  // word end and x missing, so the timer runs. Then x of every bearer at the full rate, so that
  // each advance needs a find. Every fourth bearer of the bank keeps a timer running as well, so
  // the bank's sweep finds running timers of a crowded slice wherever it stands.
  task automatic crowd_advances();
    int bearers [16];
    logic [17:0] low [16];
    int span [16];
    int longest;
    set_timer(255);
    for (int b = 259; b < 512; b += 4) begin
      send_desc(make_desc(b, 18'd1));
    end
    longest = 0;
    for (int i = 0; i < 16; i++) begin
      bearers[i] = 256 + 128 * (i % 2) + 16 * (i / 2);
      low[i] = 18'(512 * (1 + int'($urandom % 400)) - 1 - int'($urandom % 24));
      span[i] = 30 + int'($urandom % 91);
      if (span[i] > longest) begin
        longest = span[i];
      end
      init_bearer(bearers[i], low[i]);
    end
    for (int n = 1; n < longest; n++) begin
      for (int i = 0; i < 16; i++) begin
        if (n < span[i]) begin
          send_desc(make_desc(bearers[i], low[i] + 18'(n)));
        end
      end
    end
    crowd_burst = 1;
    for (int i = 0; i < 16; i++) begin
      send_desc(make_desc(bearers[i], low[i]));
    end
    wait_cycles(1000);
    crowd_burst = 0;
    for (int i = 0; i < 16; i++) begin
      send_grant(bearers[i], 100);
    end
    wait_pdus();
    for (int i = 0; i < 16; i++) begin
      if (!ack_known[bearers[i]] || last_complete_ack[bearers[i]] != low[i] + 18'(span[i])) begin
        fail($sformatf("bearer %0d: RX_Next stops at %0d, short of %0d", bearers[i],
                       last_complete_ack[bearers[i]], low[i] + 18'(span[i])));
      end
    end

    // SN 0 stops the other timers
    for (int b = 259; b < 512; b += 4) begin
      send_desc(make_desc(b, 18'd0));
    end
    expect_drain(bearers[0], 18'd0);
    set_timer(2);
  endtask

  // A DESCRIPTOR JUDGED AGAINST THE RX_NEXT BEFORE AN ADVANCE
  // On each slice RX_Next is B with B[8:0] from 2 to 471, B+1022 and B+1 to B+k are received and
  // t-Reassembly takes RX_Highest_Status to B+1023. Then B, whose advance takes RX_Next to B+k+1,
  // and B+1023 next, which the slice judges against the older RX_Next B. B+1023 lies in the third
  // piece of that window, in the word of B just below it, where the bits of B to B+k hold the lap
  // below. Its run must stop at B+1024, the end of that window, so RX_Highest_Status moves to
  // B+1024 and B+1024 to B+k+1024 stay missing. The slice's result for B leaves it eight cycles
  // after B enters it, and B+1023, taken up to six cycles after B, is still judged against B.
  localparam int BEHIND_CYCLES = 6;

  task automatic window_end_behind_advance();
    int bearers [4];
    logic [17:0] base [4];
    int received [4];
    longint accepted;
    bearers = '{24, 152, 280, 408};
    foreach (bearers[i]) begin
      base[i] = 18'($urandom);
      base[i][8:0] = 9'(2 + $urandom % 470);
      received[i] = 1 + int'($urandom % 20);
      init_bearer(bearers[i], base[i]);
      send_desc(make_desc(bearers[i], base[i] + 18'd1022));
      send_sns(bearers[i], base[i] + 18'd1, received[i]);
    end
    wait_expiries();
    foreach (bearers[i]) begin
      if (model.rx_highest_status[bearers[i]] != base[i] + 18'd1023) begin
        fail($sformatf("bearer %0d: the case needs RX_Highest_Status %0d before the advance, the model has %0d",
                       bearers[i], base[i] + 18'd1023, model.rx_highest_status[bearers[i]]));
      end
    end
    foreach (bearers[i]) begin
      send_desc(make_desc(bearers[i], base[i]));
      accepted = last_accept_cycle;
      send_desc(make_desc(bearers[i], base[i] + 18'd1023));
      if (last_accept_cycle - accepted > BEHIND_CYCLES) begin
        fail($sformatf("bearer %0d: SN %0d accepted %0d cycles after SN %0d; the case needs it within %0d",
                       bearers[i], base[i] + 18'd1023, last_accept_cycle - accepted, base[i], BEHIND_CYCLES));
      end
    end
    wait_expiries();
    foreach (bearers[i]) begin
      model_expect(bearers[i], 4095, base[i] + 18'd1024, 4, base[i] + 18'(received[i] + 1), 255);
      send_grant(bearers[i], 4095);
    end
    wait_pdus();
  endtask

  // WINDOWS
  task automatic run_windows();
    int bearers [5];
    int base;
    int span;
    byte unsigned pdu[$];
    logic [17:0] ack_sn;
    nack_entry_t entries[$];
    int length;
    int covered;
    logic [17:0] find_base [4];

    // RX_Next 700 with scattered receptions
    init_bearer(40, 18'd700);
    plans[0].push_back(make_desc(40, 18'd1700));
    for (int sn = 701; sn <= 730; sn++) plans[0].push_back(make_desc(40, 18'(sn)));
    plans[0].push_back(make_desc(40, 18'd760));
    for (int sn = 800; sn <= 820; sn++) plans[0].push_back(make_desc(40, 18'(sn)));
    plans[0].push_back(make_desc(40, 18'd1100));
    for (int sn = 1500; sn <= 1510; sn++) plans[0].push_back(make_desc(40, 18'(sn)));

    // RX_Next 1300, RX_Next_Highest 2100, gaps at 1324 and 2058
    init_bearer(41, 18'd1300);
    plans[1].push_back(make_desc(41, 18'd2099));
    for (int sn = 1300; sn < 2099; sn++) begin
      if (sn != 1324 && sn != 2058) begin
        plans[1].push_back(make_desc(41, 18'(sn)));
      end
    end

    // Random windows with RX_Next[8:0] != 0 and 837 to 1,024 SNs, on every slice
    bearers = '{42, 170, 300, 430, 45};
    foreach (bearers[i]) begin
      base = int'($urandom % 262144);
      if (base % 512 == 0) begin
        base++;
      end
      span = 837 + int'($urandom % 188);
      init_bearer(bearers[i], 18'(base));
      plan_window(2 + i, bearers[i], 18'(base), span, 5 + int'($urandom % 25));

      // Bearers 106 and 364 share every bitmap address bit with 42 and 300 but bearer bit 6
      if (i == 0 || i == 2) begin
        init_bearer(bearers[i] + 64, 18'(base));
        plan_window(2 + i, bearers[i] + 64, 18'(base), span, 5 + int'($urandom % 25));
      end

      // A second bearer of the slice waits one SN short of a piece end, in the other lap parity
      if (i < 4) begin
        find_base[i] = 18'(base);
        find_base[i][10] = ~find_base[i][10];
        find_base[i][8:0] = 9'd500;
        init_bearer(bearers[i] + 6, find_base[i]);
        plans[7].push_back(make_desc(bearers[i] + 6, find_base[i] + 18'd600));
        for (int sn = 1; sn < 12 + int'($urandom % 100); sn++) begin
          plans[7].push_back(make_desc(bearers[i] + 6, find_base[i] + 18'(sn)));
        end
      end
    end

    // RX_Highest_Status in the other word of the next lap, on every slice
    for (int k = 0; k < 4; k++) begin
      init_bearer(49 + 128 * k, 18'd700);
      plans[7].push_back(make_desc(49 + 128 * k, 18'd1100));
      plans[7].push_back(make_desc(49 + 128 * k, 18'd1110));
    end

    // Fully missing windows, one segment of the last SN each
    init_bearer(47, 18'd77777);
    send_desc(make_desc(46, 18'd1023, 2'b01, 0, 100));
    send_desc(make_desc(47, 18'd77777 + 18'd1023, 2'b01, 0, 60));

    send_plans();
    wait_expiries();

    // Worked cases first, then the design against the model
    model_expect(40, 6, 18'd731, 1, 18'd700);
    model_expect(41, 6, 18'd2058, 1, 18'd1324);
    model_expect(41, 4095, 18'd2100, 2, 18'd1324);
    model_expect(46, 4095, 18'd1024, 6, 18'd0, 255);
    length = model.build(46, 4095, pdu);
    void'(decode_status(pdu, length, ack_sn, entries));
    covered = 0;
    foreach (entries[i]) begin
      if (!entries[i].has_so) begin
        if (entries[i].sn != 18'(covered)) begin
          fail("model leaves a hole in the fully missing window");
        end
        covered += entries[i].count;
      end
    end
    if (covered != 1023 || !entries[entries.size() - 1].has_so) begin
      fail($sformatf("model NACKs %0d SNs of the fully missing window", covered));
    end
    for (int b = 40; b <= 47; b++) begin
      if (b < 42 || b > 45) begin
        send_grant(b, 4095);
        send_grant(b, 3 + int'($urandom % 60));
      end
    end
    foreach (bearers[i]) begin
      send_grant(bearers[i], 4095);
      send_grant(bearers[i], 3 + int'($urandom % 60));
      if (i == 0 || i == 2) begin
        send_grant(bearers[i] + 64, 4095);
      end
    end
    wait_pdus();

    // On each slice a find is offered while a build of up to three pieces runs
    for (int i = 0; i < 4; i++) begin
      send_grant(bearers[i], 4095);
      send_desc(make_desc(bearers[i] + 6, find_base[i]));
    end
    wait_pdus();
    wait_cycles(QUIET_CYCLES);
    for (int i = 0; i < 4; i++) begin
      send_grant(bearers[i] + 6, 4095);
    end
    wait_pdus();

    // SN 1111 is RX_Highest_Status and joins 1112 and 1113
    model_expect(49, 4095, 18'd1111, 3, 18'd700, 255);
    for (int k = 0; k < 4; k++) begin
      send_desc(make_desc(49 + 128 * k, 18'd1112));
      send_desc(make_desc(49 + 128 * k, 18'd1113));
    end
    for (int k = 0; k < 4; k++) begin
      send_desc(make_desc(49 + 128 * k, 18'd1111));
    end
    wait_cycles(QUIET_CYCLES);
    model_expect(49, 4095, 18'd1114, 3, 18'd700, 255);
    for (int k = 0; k < 4; k++) begin
      send_grant(49 + 128 * k, 4095);
    end
    wait_pdus();

    // Advance across pieces, then a run above 255 SNs
    send_desc(make_desc(40, 18'd700));
    send_desc(make_desc(41, 18'd1324));
    wait_cycles(QUIET_CYCLES);
    send_desc(make_desc(41, 18'd2400));
    wait_cycles(QUIET_CYCLES);
    model_expect(40, 4095, 18'd1701, 7, 18'd731, 29);
    send_grant(40, 4095);
    wait_pdus();
    wait_expiries();
    model_expect(41, 4095, 18'd2401, 3, 18'd2058, 1);
    send_grant(41, 4095);
    send_grant(41, 7);
    wait_pdus();

    window_end_behind_advance();
    crowd_expiries();
    crowd_advances();
  endtask

  // REORDERING
  task automatic run_reorder();
    init_bearer(60, 18'd100);
    for (int sn = 100; sn <= 104; sn++) begin
      send_desc(make_desc(60, 18'(sn)));
    end
    send_desc(make_desc(60, 18'd106));
    wait_cycles(QUIET_CYCLES);
    model_expect(60, 100, 18'd105, 0);
    grant_and_wait(60, 100);

    wait_expiry(60);
    model_expect(60, 100, 18'd107, 1, 18'd105);
    grant_and_wait(60, 100);

    // RX_Highest_Status moves when its own SN arrives above the gap
    send_desc(make_desc(60, 18'd107));
    wait_cycles(QUIET_CYCLES);
    model_expect(60, 100, 18'd108, 1, 18'd105);
    grant_and_wait(60, 100);

    // The late SN with a poll below RX_Highest_Status gives an immediate request
    request_stall_percent = 50;
    send_desc(make_desc(60, 18'd105, 2'b00, 0, 100, 1));
    wait_cycles(QUIET_CYCLES);
    model_expect(60, 100, 18'd108, 0);
    grant_and_wait(60, 100);

    // Poll out of window: immediate
    send_desc(make_desc(61, 18'd5000, 2'b00, 0, 100, 1));
    wait_cycles(QUIET_CYCLES);

    // Delayed poll released when the gap fills
    send_desc(make_desc(62, 18'd0));
    send_desc(make_desc(62, 18'd2, 2'b00, 0, 100, 1));
    wait_cycles(QUIET_CYCLES);
    if (model.request_queue.size() != 0) begin
      fail("model raised the delayed poll early");
    end
    send_desc(make_desc(62, 18'd1));
    wait_cycles(QUIET_CYCLES);

    // Delayed poll released by the expiry, as one request
    send_desc(make_desc(63, 18'd0));
    send_desc(make_desc(63, 18'd3, 2'b00, 0, 100, 1));
    send_desc(make_desc(63, 18'd5));
    request_stall_percent = 0;
    wait_expiries();
    model_expect(63, 100, 18'd6, 2, 18'd1, 2);
    grant_and_wait(63, 100);
    grant_and_wait(62, 100);

    // An expiry find whose first piece is all received, on every slice
    for (int k = 0; k < 4; k++) begin
      send_desc(make_desc(50 + 128 * k, 18'd509));
      send_desc(make_desc(50 + 128 * k, 18'd510));
      send_desc(make_desc(50 + 128 * k, 18'd511));
      send_desc(make_desc(50 + 128 * k, 18'd517));
    end
    for (int k = 0; k < 4; k++) begin
      wait_status(50 + 128 * k, 18'd512);
    end
    wait_cycles(QUIET_CYCLES);
    model_expect(50, 4095, 18'd512, 2, 18'd0, 255);
    for (int k = 0; k < 4; k++) begin
      send_grant(50 + 128 * k, 4095);
    end
    wait_pdus();

    // Initialization drops queued requests but keeps the one already offered
    request_stall_percent = 100;
    for (int b = 64; b < 69; b++) begin
      send_desc(make_desc(b, 18'd9000, 2'b00, 0, 100, 1));
    end
    wait_cycles(QUIET_CYCLES);
    init_bearer(66, 18'd0);
    init_bearer(65, 18'd0);
    init_bearer(64, 18'd0);
    request_stall_percent = 0;
    wait_cycles(QUIET_CYCLES);
  endtask

  // SEGMENTS
  // The same case on every slice, with byte offsets and lengths scaled by slice so that
  // concurrent builds carry different segment ranges
  task automatic send_each_slice(logic [63:0] desc);
    logic [63:0] copy;
    for (int k = 0; k < 4; k++) begin
      copy = desc;
      copy[8:0] = desc[8:0] + 9'(128 * k);
      copy[44:29] = desc[44:29] * 16'(k + 1);
      copy[60:45] = desc[60:45] * 16'(k + 1);
      send_desc(copy);
    end
  endtask

  task automatic grant_each_slice(int bearer, int bytes);
    for (int k = 0; k < 4; k++) begin
      send_grant(bearer + 128 * k, bytes);
    end
  endtask

  // DISCARDED PDUS, DROPPED SEGMENTS AND PARTIAL STATE
  // TS 38.322 section 5.3.4 answers a poll on a discarded PDU at once
  task automatic expect_request(int bearer);
    int waited;
    waited = 0;
    while (model.request_outstanding[bearer] && waited < 64) begin
      next_cycle();
      waited++;
    end
    if (model.request_outstanding[bearer]) begin
      fail($sformatf("poll of bearer %0d not answered at once", bearer));
    end
  endtask

  task automatic wait_next_expiry(int bearer, int limit = 20000);
    longint seen;
    int waited;
    seen = model.expired_at[bearer];
    waited = 0;
    while (model.expired_at[bearer] == seen) begin
      next_cycle();
      waited++;
      if (waited > limit) begin
        fail($sformatf("no expiry of bearer %0d", bearer));
        break;
      end
    end
  endtask

  // A grant that the bench takes as exact although the bearer is not quiet
  task automatic grant_exact(int bearer, int bytes);
    send_grant(bearer, bytes, 0);
    expected[expected.size() - 1].exact = 1;
  endtask

  task automatic run_arrival_rules();
    // Bearer 86: x missing and x+1 to x+599 received, for one expiry
    send_sns(86, 18'd1, 599);

    // Bearer 80: a segment of a received SN, then a segment of x+1
    send_desc(make_desc(80, 18'd2));
    send_desc(make_desc(80, 18'd2, 2'b01, 0, 50));
    send_desc(make_desc(80, 18'd1, 2'b01, 0, 10));

    // Bearer 81: one expiry takes RX_Highest_Status to RX_Next_Highest
    send_desc(make_desc(81, 18'd1));
    send_desc(make_desc(81, 18'd2));

    // Polls on a received SN and on byte ranges inside the stored one
    send_desc(make_desc(82, 18'd1));
    send_desc(make_desc(82, 18'd3));
    send_desc(make_desc(82, 18'd1, 2'b00, 0, 100, 1));
    expect_request(82);
    send_desc(make_desc(83, 18'd1));
    send_desc(make_desc(83, 18'd5, 2'b01, 0, 200));
    send_desc(make_desc(83, 18'd5, 2'b01, 0, 100, 1));
    expect_request(83);
    send_desc(make_desc(84, 18'd0, 2'b01, 0, 200));
    send_desc(make_desc(84, 18'd0, 2'b01, 0, 100, 1));
    expect_request(84);

    // Bearer 85: bytes 0 to 15 of x, then x+1 in three segments that the busy entry drops
    send_desc(make_desc(85, 18'd0, 2'b01, 0, 16));
    send_desc(make_desc(85, 18'd1, 2'b01, 0, 16));
    send_desc(make_desc(85, 18'd1, 2'b11, 16, 16));
    send_desc(make_desc(85, 18'd1, 2'b10, 32, 8, 1));
    wait_expiries();
    model_expect(80, 100, 18'd3, 2, 18'd0);
    model_expect(85, 100, 18'd2, 2, 18'd0);
    model_expect(86, 100, 18'd600, 1, 18'd0);
    grant_and_wait(80, 100);
    grant_and_wait(85, 100);
    grant_and_wait(86, 100);

    // x, whose run crosses a word end, then x+602, x+603 and x+1023, one every four cycles
    send_desc(make_desc(86, 18'd0));
    send_desc(make_desc(86, 18'd602));
    send_desc(make_desc(86, 18'd603));
    send_desc(make_desc(86, 18'd1023));

    // x and x+1 complete, RX_Next passes x+2, and a middle segment of x+4 takes the free entry
    send_desc(make_desc(80, 18'd0));
    send_desc(make_desc(80, 18'd1));
    send_desc(make_desc(80, 18'd4, 2'b11, 100, 50));

    // The repeated whole SDU starts no timer
    send_desc(make_desc(81, 18'd1));

    // The sender repeats x+1, its poll now below RX_Highest_Status
    send_desc(make_desc(85, 18'd1, 2'b01, 0, 16));
    send_desc(make_desc(85, 18'd1, 2'b11, 16, 16));
    send_desc(make_desc(85, 18'd1, 2'b10, 32, 8, 1));
    expect_request(85);

    // Both expiries of bearer 86 outlast a timer that the repeated SDU might have started
    wait_next_expiry(86);
    wait_cycles(QUIET_CYCLES);
    model_expect(86, 100, 18'd604, 1, 18'd600, 2);
    grant_and_wait(86, 100);
    wait_expiries();
    model_expect(80, 100, 18'd5, 3, 18'd3);
    model_expect(86, 100, 18'd1024, 3, 18'd600, 2);
    for (int b = 80; b <= 86; b++) begin
      send_grant(b, 100);
    end
    wait_pdus();
    check_counters();
  endtask

  // x one to four SNs below the word end W, x+1 to W+511 and W+513 to W+520 received. Then x, whose
  // advance continues with a find from W, and W+512 while that find is out. Eight bearers of slice
  // 2 take W+512 24 to 31 cycles after x, and RX_Next must end at W+521 whichever comes first.
  task automatic advance_find_overtaken();
    int bearer;
    int below;
    set_timer(255);
    clear_plans();
    for (int slot = 0; slot < 8; slot++) begin
      bearer = 260 + slot;
      below = 1 + slot % 4;
      init_bearer(bearer, 18'(1024 - below));
      for (int sn = 1025 - below; sn < 1024 + 521; sn++) begin
        if (sn != 1024 + 512) begin
          plans[slot].push_back(make_desc(bearer, 18'(sn)));
        end
      end
    end
    send_plans();
    wait_cycles(QUIET_CYCLES);
    for (int slot = 0; slot < 8; slot++) begin
      bearer = 260 + slot;
      below = 1 + slot % 4;
      send_desc(make_desc(bearer, 18'(1024 - below)));
      wait_cycles(24 + slot - 1);
      send_desc(make_desc(bearer, 18'(1024 + 512)));
      wait_cycles(400);
      model_expect(bearer, 4095, 18'(1024 + 521), 0);
      send_grant(bearer, 4095);
      wait_pdus();
    end
    set_timer(2);
  endtask

  task automatic run_grant_timing();
    int delays [5];
    logic [17:0] ack;
    delays = '{0, 3, 10, 16, 40};
    advance_find_overtaken();
    set_timer(1);

    // x missing, x+1 then x+4: the expiry's find moves RX_Highest_Status to x+2
    foreach (delays[i]) begin
      send_desc(make_desc(96 + i, 18'd1));
      send_desc(make_desc(96 + i, 18'd4));
      wait_next_expiry(96 + i);
      model_expect(96 + i, 100, 18'd2, 1, 18'd0);
      wait_cycles(delays[i]);
      grant_exact(96 + i, 100);
      wait_pdus();
    end

    // x four SNs below a word end and x+1 to x+12 received, then x with a grant while its find runs.
    // Each delay takes a bearer of its own, so that no earlier find of the same bearer is remembered.
    for (int delay = 8; delay <= 24; delay += 2) begin
      int bearer;
      bearer = 101 + (delay - 8) / 2;
      init_bearer(bearer, 18'd508);
      send_sns(bearer, 18'd509, 12);
      wait_cycles(QUIET_CYCLES);
      send_desc(make_desc(bearer, 18'd508));
      wait_cycles(delay - 1);
      send_grant(bearer, 100, 0);
      wait_pdus();
      ack = last_complete_ack[bearer];
      if (ack != 18'd508 && ack != 18'd521) begin
        fail($sformatf("grant %0d cycles after x: ACK_SN %0d, neither x nor the first missing SN", delay, ack));
      end
    end

    // The same in slice 1, while whole SDUs of other bearers pass the update pipeline behind x, so
    // that the table must hold the bearer whose find is out against the results that follow it
    for (int delay = 8; delay <= 24; delay += 4) begin
      int bearer;
      int first_other;
      bit x_sent;
      bearer = 238 + (delay - 8) / 4;
      first_other = 110 + 4 * ((delay - 8) / 4);
      init_bearer(bearer, 18'd508);
      send_sns(bearer, 18'd509, 12);
      wait_cycles(QUIET_CYCLES);
      x_sent = 0;
      fork
        begin
          send_desc(make_desc(bearer, 18'd508));
          x_sent = 1;
          for (int other = first_other; other < first_other + 4; other++) begin
            send_desc(make_desc(other, 18'd0));
          end
        end
        begin
          wait (x_sent);
          wait_cycles(delay - 1);
          send_grant(bearer, 100, 0);
        end
      join
      wait_pdus();
      ack = last_complete_ack[bearer];
      if (ack != 18'd508 && ack != 18'd521) begin
        fail($sformatf("grant %0d cycles after x in slice 1: ACK_SN %0d, neither x nor the first missing SN", delay, ack));
      end
    end

    // A second trigger while the bearer's request waits is merged into it
    request_stall_percent = 100;
    send_desc(make_desc(121, 18'd9000, 2'b00, 0, 100, 1));
    send_desc(make_desc(121, 18'd9001, 2'b00, 0, 100, 1));
    wait_cycles(QUIET_CYCLES);
    request_stall_percent = 0;
    wait_cycles(QUIET_CYCLES);
    set_timer(2);
  endtask

  // Holes that dropped segments leave must survive a dropped segment of another SN. Bearer 87 keeps
  // t-Reassembly running with RX_Next just below the trigger, bearer 88 starts it with RX_Next just
  // below RX_Next_Highest. A tick is 4,096 cycles, so every descriptor lands well inside one tick.
  task automatic dropped_hole_timers();
    set_timer(2, 4095);
    init_bearer(87, 18'd4000);
    init_bearer(88, 18'd6000);

    // Bearer 87: the entry holds x, then x+2 and x+1 are dropped; x and x+1 complete
    send_desc(make_desc(87, 18'd4000, 2'b01, 0, 10));
    send_desc(make_desc(87, 18'd4002, 2'b01, 0, 10));
    send_desc(make_desc(87, 18'd4002, 2'b10, 10, 10));
    send_desc(make_desc(87, 18'd4001, 2'b01, 0, 10));
    send_desc(make_desc(87, 18'd4000));
    send_desc(make_desc(87, 18'd4001));

    // Bearer 88: x+3 dropped behind x+2, then x+2 dropped and completed; x takes RX_Next to x+3
    send_desc(make_desc(88, 18'd6001));
    send_desc(make_desc(88, 18'd6002, 2'b01, 0, 10));
    send_desc(make_desc(88, 18'd6003, 2'b01, 0, 10));
    send_desc(make_desc(88, 18'd6002, 2'b11, 50, 10));
    send_desc(make_desc(88, 18'd6002));
    send_desc(make_desc(88, 18'd6000));

    wait_expiries();
    model_expect(87, 4095, 18'd4003, 1, 18'd4002);
    model_expect(88, 4095, 18'd6004, 1, 18'd6003);
    send_grant(87, 4095);
    send_grant(88, 4095);
    wait_pdus();
    set_timer(2);
  endtask

  task automatic run_segments();
    // A segment, then the whole PDU, then a segmented SDU for the next SN
    send_each_slice(make_desc(20, 18'd0, 2'b01, 0, 100));
    send_each_slice(make_desc(20, 18'd0));
    send_each_slice(make_desc(20, 18'd1, 2'b01, 0, 50));
    send_each_slice(make_desc(20, 18'd1, 2'b11, 50, 70));
    send_each_slice(make_desc(20, 18'd1, 2'b10, 120, 80));
    wait_cycles(QUIET_CYCLES);
    model_expect(20, 100, 18'd2, 0);
    grant_each_slice(20, 100);
    wait_pdus();

    // SO NACKs: a middle segment, then a last segment of another SDU
    for (int sn = 0; sn < 5; sn++) begin
      send_each_slice(make_desc(21, 18'(sn)));
    end
    send_each_slice(make_desc(21, 18'd5, 2'b11, 100, 100));
    send_each_slice(make_desc(21, 18'd6));
    send_each_slice(make_desc(25, 18'd0));
    send_each_slice(make_desc(25, 18'd1, 2'b10, 300, 100));
    send_each_slice(make_desc(25, 18'd3));

    // Dropped segments: another SN while busy, and a range that does not touch
    send_each_slice(make_desc(22, 18'd0));
    send_each_slice(make_desc(22, 18'd1));
    send_each_slice(make_desc(22, 18'd3, 2'b01, 0, 50));
    send_each_slice(make_desc(22, 18'd2, 2'b01, 0, 50));
    send_each_slice(make_desc(22, 18'd3, 2'b11, 80, 10));
    send_each_slice(make_desc(22, 18'd3, 2'b11, 50, 10));

    // Busy test across the two bitmap words
    for (int k = 0; k < 4; k++) begin
      init_bearer(23 + 128 * k, 18'd50);
    end
    send_each_slice(make_desc(23, 18'd600, 2'b01, 0, 40));
    send_each_slice(make_desc(23, 18'd600));
    send_each_slice(make_desc(23, 18'd50, 2'b01, 0, 30));
    send_each_slice(make_desc(23, 18'd50, 2'b10, 30, 30));
    wait_cycles(QUIET_CYCLES);
    if (model.count_segment_dropped != 8) begin
      fail("model dropped the wrong segments");
    end
    check_counters();

    wait_expiries();
    model_expect(21, 100, 18'd7, 2, 18'd5, 1);
    model_expect(21, 10, 18'd5, 1, 18'd5, 1);
    model_expect(25, 100, 18'd4, 2, 18'd1, 1);
    model_expect(23, 100, 18'd601, 3, 18'd51, 255);
    for (int bytes = 3; bytes <= 18; bytes++) begin
      grant_each_slice(21, bytes);
    end
    grant_each_slice(25, 100);
    grant_each_slice(25, 9);
    grant_each_slice(22, 100);
    grant_each_slice(23, 100);
    grant_each_slice(20, 100);
    wait_pdus();

    // Complete the held SDUs and see the entries freed
    send_each_slice(make_desc(21, 18'd5, 2'b01, 0, 100));
    send_each_slice(make_desc(21, 18'd5, 2'b10, 200, 10));
    send_each_slice(make_desc(22, 18'd3, 2'b10, 50, 20));
    send_each_slice(make_desc(22, 18'd2));
    send_each_slice(make_desc(25, 18'd1, 2'b01, 0, 300));
    wait_cycles(QUIET_CYCLES);
    model_expect(21, 100, 18'd7, 0);
    grant_each_slice(21, 100);
    grant_each_slice(22, 100);
    grant_each_slice(25, 100);
    wait_pdus();
    run_arrival_rules();
    dropped_hole_timers();
  endtask

  // BEARER INITIALIZATION
  task automatic run_init();
    int bearer;
    int lead;

    // A build in flight is prepared first; it expires while the races run
    plan_window(0, 50, 18'd0, 512, 0, 2);
    send_plans();

    // Initialization racing a descriptor that would advance RX_Next by 41
    for (int i = 0; i < 16; i++) begin
      bearer = 30 + i;
      init_bearer(bearer, 18'd2000);
      for (int sn = 2001; sn <= 2040; sn++) begin
        send_desc(make_desc(bearer, 18'(sn)));
      end
      wait_cycles(QUIET_CYCLES);
      lead = i;
      fork
        begin
          wait_cycles(lead);
          send_desc(make_desc(bearer, 18'd2000));
        end
        init_bearer(bearer, 18'd1990);
      join
      send_desc(make_desc(bearer, 18'd2050));
    end
    wait_expiries();
    for (int i = 0; i < 16; i++) begin
      send_grant(30 + i, 100);
    end
    wait_pdus();

    // Re-initialization over received SNs in both words and a held segment
    for (int sn = 0; sn < 10; sn++) begin
      if (sn != 5) begin
        send_desc(make_desc(51, 18'(sn)));
      end
    end
    send_desc(make_desc(51, 18'd600));
    send_desc(make_desc(51, 18'd700, 2'b11, 40, 30));
    wait_cycles(QUIET_CYCLES);
    init_bearer(51, 18'd0);
    send_desc(make_desc(51, 18'd800));

    // Initialization during a long build
    send_grant(50, 4095, 0);
    init_bearer(50, 18'd3000);
    send_desc(make_desc(50, 18'd3010));
    wait_pdus();
    wait_expiries();
    model_expect(50, 100, 18'd3011, 1, 18'd3000, 10);
    grant_and_wait(50, 100);
    model_expect(51, 4095, 18'd801, 4, 18'd0, 255);
    grant_and_wait(51, 4095);
  endtask

  // GRANTS
  task automatic run_grants();
    int bearers [4];
    bearers = '{70, 198, 326, 454};
    foreach (bearers[i]) begin
      plan_window(i, bearers[i], 18'd0, 512, 0, 2);
    end
    send_plans();
    wait_expiries();

    // One full-size grant per slice, with STATUS back-pressure
    status_stall_percent = 30;
    foreach (bearers[i]) begin
      send_grant(bearers[i], 4095);
    end
    wait_pdus();
    foreach (bearers[i]) begin
      send_grant(bearers[i], 4095);
      send_grant(bearers[i], 3);
      send_grant(bearers[i], 6);
      send_grant(bearers[i], 7);
      send_grant(bearers[i], 1);
      send_grant(bearers[i], 33);
    end
    wait_pdus();

    // Grants queued on one slice
    status_stall_percent = 70;
    for (int i = 0; i < 12; i++) begin
      send_grant(70, 100 + 37 * i);
    end
    wait_pdus();
    status_stall_percent = 0;
    for (int i = 0; i < 8; i++) begin
      send_grant(bearers[i % 4], 512);
    end
    wait_pdus();
    run_grant_timing();
  endtask

  // LOSS BURST
  task automatic run_workload();
    int bearers [4];
    logic [17:0] fill_sn [4];
    longint burst_first;
    real per_arrival;
    bit burst_on;
    bearers = '{9, 137, 265, 393};
    set_timer(1);
    foreach (bearers[i]) begin
      plan_window(i, bearers[i], 18'd0, 1024, 0, 2);
      fill_sn[i] = 18'd0;
    end
    send_plans();
    wait_expiries();

    burst_on = 1;
    peak_builds = 0;
    $display("FIGURE burst_start_ns %0d", longint'($realtime));
    fork
      begin
        for (int i = 0; i < 800; i++) begin
          send_desc(make_desc(bearers[i % 4], fill_sn[i % 4]));
          fill_sn[i % 4] += 2;
          if (i == 0) begin
            burst_first = last_accept_cycle;
          end
        end
        burst_on = 0;
      end
      begin
        while (burst_on) begin
          for (int i = 0; i < 4 && burst_on; i++) begin
            send_grant(bearers[i], 480, 0);
          end
        end
      end
    join
    per_arrival = real'(last_accept_cycle - burst_first) / 799.0;
    $display("FIGURE burst_end_ns %0d", longint'($realtime));
    $display("FIGURE cycles_per_arrival %0.3f", per_arrival);
    $display("FIGURE peak_builds %0d", peak_builds);
    if (per_arrival > 4.0) begin
      fail("more than four cycles per arrival");
    end
    wait_pdus();
  endtask

  // LONE BUILD
  task automatic run_lone_build();
    longint granted;
    longint full_latency;
    longint reference_latency;
    set_timer(1);
    plan_window(0, 3, 18'd0, 1024, 0, 2);
    plans[1].push_back(make_desc(4, 18'd1023));
    for (int sn = 1; sn < 512; sn += 2) begin
      plans[1].push_back(make_desc(4, 18'(sn)));
    end
    plans[1].push_back(make_desc(4, 18'd600));
    plans[1].push_back(make_desc(4, 18'd700));
    plans[1].push_back(make_desc(4, 18'd800));
    send_plans();
    wait_expiries();
    model_expect(3, 4095, 18'd1024, 512, 18'd0, 1);
    model_expect(4, 4095, 18'd1024, 260, 18'd0, 1);

    // Range rate from two lone builds that differ only in the second piece: 256 runs against 4.
    // The header row leaves after the last entry is packed, so grant to first row covers the whole
    // emission, and the difference of the two latencies is the time of the 252 extra ranges.
    send_grant(4, 4095);
    granted = expected[0].accept_cycle;
    wait_pdus();
    reference_latency = first_row_cycle - granted;

    send_grant(3, 4095);
    granted = expected[0].accept_cycle;
    wait_pdus();
    full_latency = first_row_cycle - granted;

    $display("FIGURE lone_build_cycles %0d", last_pdu_done_cycle - granted);
    $display("FIGURE lone_build_first_row_cycles %0d", full_latency);
    $display("FIGURE nack_ranges_per_cycle %0.3f", 252.0 / real'(full_latency - reference_latency));
  endtask

  // RESETS
  bit traffic_on = 0;

  task automatic background_traffic();
    logic [17:0] next_sn [4];
    int bearers [4];
    int k;
    bearers = '{8, 136, 264, 392};
    foreach (bearers[i]) begin
      next_sn[i] = model.rx_next[bearers[i]];
    end
    k = 0;
    while (traffic_on) begin
      send_desc(make_desc(bearers[k % 4], next_sn[k % 4]));
      next_sn[k % 4] = model.rx_next[bearers[k % 4]];
      if (k % 16 == 5) begin
        send_grant(bearers[k % 4], 64, 0);
      end
      k++;
    end
  endtask

  // PASS-THROUGH ACROSS CORE RESETS
  bit pt_watch_on = 0;
  int pt_beats = 0;
  int pt_beats_lost = 0;
  int pt_beats_wrong = 0;

  // Compares pt_out at each falling edge with pt_in two falling edges earlier
  task automatic watch_pass_through();
    logic valid_seen [2];
    logic [7:0] tag_seen [2];
    logic [511:0] data_seen [2];
    int samples;
    samples = 0;
    while (pt_watch_on) begin
      @(negedge clk);
      if (samples >= 2) begin
        if (valid_seen[1]) begin
          pt_beats++;
          if (pt_out_valid !== 1'b1) begin
            pt_beats_lost++;
          end else if (pt_out_tag !== tag_seen[1] || pt_out_data !== data_seen[1]) begin
            pt_beats_wrong++;
          end
        end else if (pt_out_valid !== 1'b0) begin
          pt_beats_wrong++;
        end
      end
      valid_seen[1] = valid_seen[0];
      tag_seen[1] = tag_seen[0];
      data_seen[1] = data_seen[0];
      valid_seen[0] = pt_in_valid;
      tag_seen[0] = pt_in_tag;
      data_seen[0] = pt_in_data;
      samples++;
    end
  endtask

  // The core monitor's own pass-through model stops during a reset, so it is held off while
  // the bus carries traffic through one.
  task automatic pass_through_resets();
    int percent;
    percent = pt_valid_percent;
    pt_valid_percent = 90;
    pt_through_resets = 1;
    pt_beats = 0;
    pt_beats_lost = 0;
    pt_beats_wrong = 0;
    pt_watch_on = 1;
    fork
      watch_pass_through();
      begin
        wait_cycles(20);
        core_reset(12.5);
        pt_hold_off = 1000000;
        wait_sweep();
        core_reset(40.0);
        pt_hold_off = 1000000;
        wait_cycles(20);
        pt_watch_on = 0;
      end
    join
    $display("RESETS pass-through: %0d beats, %0d lost, %0d wrong over core resets of 12.5 and 40 ns",
             pt_beats, pt_beats_lost, pt_beats_wrong);
    if (pt_beats_lost != 0 || pt_beats_wrong != 0) begin
      fail($sformatf("pass-through lost %0d and changed %0d of %0d beats across core resets", pt_beats_lost,
                     pt_beats_wrong, pt_beats));
    end
    pt_through_resets = 0;
    pt_valid_percent = percent;
    pt_hold_off = 6;
    wait_sweep();
  endtask

  // FIRST ACCESS AFTER A FABRIC RESET
  // A master on a shared bus sees HREADY from the interconnect, so it can address the block in
  // the first cycle after hresetn rises without having seen ahb_hreadyout.
  task automatic shared_bus_transfer(bit write, logic [11:0] address, logic [31:0] write_data,
                                     output logic [31:0] read_data);
    bit ready;
    shared_bus = 1;
    ahb_hsel = 1'b1;
    ahb_htrans = 2'b10;
    ahb_haddr = address;
    ahb_hwrite = write;
    ahb_hsize = 3'd2;
    @(posedge hclk);
    #(HCLK_NS / 4.0);
    ahb_hsel = 1'b0;
    ahb_htrans = 2'b00;
    ahb_haddr = 12'($urandom);
    shared_data_phase = 1;
    ahb_data(write_data, fabric_reset_count, ready, read_data);
    shared_data_phase = 0;
    shared_bus = 0;
    #(HCLK_NS / 4.0);
    ahb_hwdata = $urandom;
    if (!ready) begin
      fail($sformatf("AHB transfer to 0x%03h hangs after a fabric reset", address));
    end
  endtask

  // Each fabric reset length, with the address phase at the first and at the second edge after release
  task automatic first_access_after_fabric_reset();
    real lengths [2] = '{FABRIC_RESET_NS, 17.5};
    logic [31:0] data;
    logic [31:0] value;
    int unsigned count;
    send_sns(8, model.rx_next[8], 3);
    wait_cycles(QUIET_CYCLES);
    count = model.count_accepted;
    for (int k = 0; k < 4; k++) begin
      value = 32'(40 + k);
      fabric_reset(lengths[k / 2]);
      ahb_aligned = 0;
      if (k % 2 == 1) begin
        next_hclk();
      end
      shared_bus_transfer(1, REG_T_REASSEMBLY, value, data);
      ahb_read(REG_T_REASSEMBLY, data);
      $display("RESETS fabric reset %0.1f ns, write at edge %0d after release: T_REASSEMBLY reads 0x%02h, wrote 0x%02h",
               lengths[k / 2], 1 + k % 2, data, value);
      if (data !== value) begin
        fail($sformatf("write in the first cycle after a fabric reset lost, T_REASSEMBLY reads 0x%02h", data));
      end
      fabric_reset(lengths[k / 2]);
      ahb_aligned = 0;
      if (k % 2 == 1) begin
        next_hclk();
      end
      shared_bus_transfer(0, REG_CNT_ACCEPTED, '0, data);
      $display("RESETS fabric reset %0.1f ns, counter read at edge %0d after release: %0d, expected %0d",
               lengths[k / 2], 1 + k % 2, data, count);
      if (data !== count) begin
        fail($sformatf("counter read in the first cycle after a fabric reset returns %0d, expected %0d", data, count));
      end
    end
    set_timer(2);
  endtask

  // FABRIC RESET WHILE AHB_HREADYOUT IS LOW
  // hresetn falls 0.5 ns after an hclk edge at the three points where ahb_hreadyout is low: while
  // a counter read waits in its data phase for the count from the core, and in the first and in
  // the second cycle after a release. The fabric reset monitor checks ahb_hreadyout at each fall;
  // this case fails if a fall did not meet ahb_hreadyout low, so that it cannot pass unexercised.
  task automatic fabric_reset_meets_wait();
    logic [31:0] data;
    bit aborted;
    bit waiting;
    for (int k = 0; k < 3; k++) begin
      if (k == 0) begin
        fork
          ahb_transfer(0, REG_CNT_ACCEPTED, '0, 3'd2, data, aborted);
          begin
            wait (ahb_data_phase);
            @(posedge hclk);
            #(0.5);
            waiting = ahb_hreadyout === 1'b0;
            hresetn = 1'b0;
            fabric_reset_count++;
            ahb_hsel = 1'b0;
            ahb_htrans = 2'b00;
            ahb_data_phase = 0;
            #(FABRIC_RESET_NS);
            @(posedge hclk);
            #(HCLK_NS / 4.0);
            hresetn = 1'b1;
            ahb_aligned = 1;
            model.t_reassembly = 16;
            model.tick_div = 2047;
          end
        join
      end else begin
        fabric_reset();
        ahb_aligned = 0;
        if (k == 2) begin
          @(posedge hclk);
        end
        fork
          fabric_reset(0.0, 0.5);
          begin
            @(posedge hclk);
            #(0.4);
            waiting = ahb_hreadyout === 1'b0;
          end
        join
      end
      $display("RESETS hresetn falls 0.5 ns after an hclk edge %s: ahb_hreadyout was %s before the fall",
               k == 0 ? "in a counter read's data phase" : (k == 1 ? "in the first cycle after a release"
                                                            : "in the second cycle after a release"),
               waiting ? "low" : "not low");
      if (!waiting) begin
        fail("a fabric reset case did not meet ahb_hreadyout low");
      end
    end
    ahb_expect(REG_T_REASSEMBLY, 32'h10);
    set_timer(2);
  endtask

  // COUNTER READ MEETING A CORE RESET
  // The fabric cannot see the core in reset before the second hclk edge after rst_n falls, so a
  // read that ends by the third edge was answered from the core's value and must return the count.
  int hclk_edges = 0;

  always @(posedge hclk) begin
    hclk_edges++;
  end

  task automatic counter_read_core_reset();
    logic [31:0] data;
    logic [31:0] next_data;
    int unsigned count;
    int fall_edge;
    int end_edge;
    int after;
    for (int k = 0; k < 20; k++) begin
      send_sns(8, model.rx_next[8], 2);
      wait_cycles(QUIET_CYCLES);
      count = model.count_accepted;
      next_hclk();
      ahb_aligned = 1;
      fork
        begin
          ahb_read(REG_CNT_ACCEPTED, data);
          end_edge = hclk_edges;

          // The next read starts after the fall, so the core holds no count for it
          ahb_aligned = 1;
          ahb_read(REG_CNT_ACCEPTED, next_data);
        end
        begin
          align_core();
          wait_cycles(k);
          fall_edge = hclk_edges;
          core_reset(12.5);
        end
      join
      after = end_edge - fall_edge;
      $display("RESETS core reset %0d core cycles into a counter read: read ends %0d hclk edges after the fall, returns %0d of %0d",
               k, after, data, count);
      if (data !== count && (data !== 0 || after <= 3)) begin
        fail($sformatf("counter read met by a core reset returns %0d, %0d hclk edges after the fall (count %0d)",
                       data, after, count));
      end

      if (next_data !== 0) begin
        fail($sformatf("counter read started %0d hclk edges after a core reset fell returns %0d", after + 1, next_data));
      end
      wait_sweep();
    end
    set_timer(2);
  endtask

  task automatic run_resets();
    logic [31:0] data;
    int unsigned count_before;
    bit aborted;

    pass_through_resets();
    fabric_reset_meets_wait();
    first_access_after_fabric_reset();
    counter_read_core_reset();

    // Core reset alone, mid-traffic, with accesses in the first cycle after it
    traffic_on = 1;
    fork
      background_traffic();
      begin
        wait_cycles(300);
        traffic_on = 0;
        core_reset();
        fork
          send_desc(make_desc(8, 18'd0));
          send_grant(136, 50, 0);
          ahb_expect(REG_CNT_ACCEPTED, 32'd0);
        join
      end
    join
    wait_sweep();
    wait_pdus();
    ahb_expect(REG_T_REASSEMBLY, 32'd2);
    check_counters();

    // Fabric reset alone, mid-traffic
    traffic_on = 1;
    fork
      background_traffic();
      begin
        wait_cycles(200);
        fabric_reset();
        ahb_expect(REG_T_REASSEMBLY, 32'h10);
        ahb_expect(REG_TICK_DIV, 32'h7FF);
        traffic_on = 0;
      end
    join
    set_timer(2);
    wait_pdus();
    check_counters();

    // Both together at the longer minimum, with the ports offered throughout
    traffic_on = 1;
    fork
      background_traffic();
      begin
        wait_cycles(150);
        traffic_on = 0;
        fork
          core_reset(0.0, 1);
          fabric_reset();
        join
      end
    join
    fork
      send_desc(make_desc(264, 18'd0));
      send_grant(392, 40, 0);
      ahb_expect(REG_T_REASSEMBLY, 32'h10);
    join
    wait_sweep();
    set_timer(2);
    wait_pdus();
    check_counters();

    // A core reset in each cycle of a counter read
    send_sns(8, model.rx_next[8], 20);
    for (int k = 0; k < 8; k++) begin
      count_before = model.count_accepted;
      fork
        ahb_read(REG_CNT_ACCEPTED, data);
        begin
          repeat (k) begin
            next_hclk();
          end
          core_reset();
        end
      join
      if (data != count_before && data != 0) begin
        fail($sformatf("counter read cut by a core reset returns %0d", data));
      end
      wait_sweep();
      ahb_expect(REG_CNT_ACCEPTED, 32'd0);
      send_sns(8, 18'd0, 3);
      wait_cycles(QUIET_CYCLES);
    end

    // A fabric reset in each cycle of a counter read
    for (int k = 0; k < 8; k++) begin
      fork
        ahb_transfer(0, REG_CNT_ACCEPTED, '0, 3'd2, data, aborted);
        begin
          repeat (k) begin
            next_hclk();
          end
          fabric_reset();
        end
      join
      ahb_expect(REG_CNT_ACCEPTED, model.count_accepted);
    end
    set_timer(2);
    check_counters();
  endtask

  // RANDOM TRAFFIC
  int random_bearers [16] = '{0, 1, 2, 17, 38, 64, 77, 100, 126, 127, 128, 200, 256, 333, 384, 511};

  function automatic bit pick_desc(longint now, output logic [63:0] desc);
    int bearer;
    logic [17:0] sn;
    int unsigned span;
    int choice;
    bit poll;
    bearer = random_bearers[$urandom % 16];
    if (model.timer_near(bearer, now)) begin
      return 0;
    end

    // The expiry's find result sets the new trigger a few cycles after the request
    if (now - model.expired_at[bearer] < QUIET_CYCLES) begin
      return 0;
    end
    choice = int'($urandom % 100);
    poll = ($urandom % 100) < 5;
    if (choice < 4) begin
      sn = model.rx_next[bearer] + 18'(2048 + $urandom % 200000);
      desc = make_desc(bearer, sn, 2'b00, 0, 100, poll);
      return 1;
    end
    span = model.offset(bearer, model.rx_next_highest[bearer]) + 40;
    if (span > WINDOW) begin
      span = WINDOW;
    end
    sn = model.rx_next[bearer] + 18'($urandom % span);
    if (!model.window_verdict_certain(bearer, sn, now) || model.is_received(bearer, sn)) begin
      return 0;
    end
    if (poll && sn == model.rx_highest_status[bearer]) begin
      poll = 0;
    end
    if (model.segment_valid[bearer] && model.segment_sn[bearer] == sn) begin
      if (model.segment_lo[bearer] > 0) begin
        desc = make_desc(bearer, sn, 2'b01, 0, model.segment_lo[bearer], poll);
      end else begin
        desc = make_desc(bearer, sn, ($urandom % 2 == 1) ? 2'b11 : 2'b10, model.segment_hi[bearer],
                         1 + int'($urandom % 300), poll);
      end
    end else if (!model.segment_valid[bearer] && choice < 20) begin
      desc = make_desc(bearer, sn, 2'b11, 1 + int'($urandom % 500), 1 + int'($urandom % 300), poll);
    end else begin
      desc = make_desc(bearer, sn, 2'b00, 0, 100, poll);
    end
    return 1;
  endfunction

  // An expiry seen just before the grant, or one due while it queues, makes the build inexact.
  function automatic bit grant_quiet(int bearer, longint now);
    if (now - model.touched[bearer] < QUIET_CYCLES) begin
      return 0;
    end
    return !model.timer_running[bearer] || now + 4 * QUIET_CYCLES < model.timer_earliest(bearer);
  endfunction

  task automatic run_random();
    logic [63:0] desc;
    bit busy;
    int bearer;
    int phases;
    phases = 5;
    for (int phase = 0; phase < phases; phase++) begin
      status_stall_percent = int'($urandom % 40);
      request_stall_percent = int'($urandom % 20);
      busy = 1;
      fork
        begin
          for (int i = 0; i < 400; i++) begin
            if (pick_desc(cycle, desc)) begin
              send_desc(desc);
            end else begin
              next_cycle();
            end
            if ($urandom % 8 == 0) begin
              wait_cycles(int'($urandom % 12));
            end
          end
          busy = 0;
        end
        begin
          while (busy) begin
            wait_cycles(40 + int'($urandom % 120));
            if (busy) begin
              send_grant(random_bearers[$urandom % 16], 3 + int'($urandom % 700), 0);
            end
          end
        end
        begin
          logic [31:0] data;
          while (busy) begin
            ahb_read(12'(4 * ($urandom % 20)), data);
          end
        end
      join

      // Quiet point: exact PDUs and counters
      wait_pdus();
      wait_cycles(QUIET_CYCLES);
      for (int i = 0; i < 6; i++) begin
        bearer = random_bearers[$urandom % 16];
        if (grant_quiet(bearer, cycle)) begin
          send_grant(bearer, 3 + int'($urandom % 400));
        end
      end
      wait_pdus();
      check_counters();
      if (phase == 2) begin
        bearer = random_bearers[$urandom % 16];
        if (!model.timer_running[bearer]) begin
          init_bearer(bearer, 18'($urandom));
        end
      end
    end
    wait_expiries();
    foreach (random_bearers[i]) begin
      send_grant(random_bearers[i], 4095);
    end
    wait_pdus();
  endtask

  // SHIFT
  task automatic run_shift();
    int cycles;
    test_mode = 1'b1;
    scan_en = 1'b1;
    rst_n = 1'b0;
    hresetn = 1'b0;
    #(4 * TEST_CLK_NS);
    rst_n = 1'b1;
    hresetn = 1'b1;
    cycles = 0;
    repeat (2000) begin
      @(posedge test_clk0);
      #(0.5);
      scan_in = {16'($urandom), 32'($urandom)};
      if (cycles >= 1000 && $isunknown(scan_out)) begin
        fail("scan_out unknown after 1,000 shift cycles");
      end
      cycles++;
    end
  endtask

  // MAIN SEQUENCE
  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    if ($value$plusargs("period_ns=%f", period_ns)) begin
      quarter_ns = period_ns / 4.0;
    end
    void'($urandom(seed));
    model = new();
    for (int b = 0; b < BEARERS; b++) begin
      ack_known[b] = 0;
      merge_possible[b] = 0;
      merged_time[b] = -100000;
    end
    if (test_name == "shift") begin
      run_shift();
      finish_run();
    end

    // Reset from whatever state the inputs and the design start in
    rst_n = 1'b0;
    hresetn = 1'b0;
    pt_hold_off = 1000000;
    #(16 * HCLK_NS);
    monitor_on = 1;
    @(posedge clk);
    #(quarter_ns);
    rst_n = 1'b1;
    hresetn = 1'b1;
    pt_hold_off = 6;
    wait_sweep();
    set_timer(2);

    case (test_name)
      "smoke": run_smoke();
      "inorder": run_inorder();
      "windows": run_windows();
      "reorder": run_reorder();
      "segments": run_segments();
      "init": run_init();
      "grants": run_grants();
      "workload": run_workload();
      "lone_build": run_lone_build();
      "resets": run_resets();
      "random": run_random();
      default: fail($sformatf("unknown test %s", test_name));
    endcase

    wait_pdus();
    wait_expiries();
    wait_cycles(QUIET_CYCLES);
    if (model.request_queue.size() != 0) begin
      fail($sformatf("grant request for bearer %0d never raised", model.request_queue[0]));
    end
    check_counters();
    finish_run();
  end

  task automatic finish_run();
    $display("FIGURE cycles %0d", cycle);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d errors", errors);
    end
    $finish;
  endtask

  // Watchdog for a hung design or bench
  initial begin
    #(2_000_000.0);
    $display("BENCH FAIL: watchdog at %0t ns", $realtime);
    $finish;
  end

endmodule
