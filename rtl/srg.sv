// Top level of the RLC status-report generator.
module srg (
  // clocks and resets
  input  logic         clk,
  input  logic         rst_n,
  input  logic         hclk,
  input  logic         hresetn,

  // pass-through, south to north
  input  logic         pt_in_valid,
  input  logic [7:0]   pt_in_tag,
  input  logic [511:0] pt_in_data,
  output logic         pt_out_valid,
  output logic [7:0]   pt_out_tag,
  output logic [511:0] pt_out_data,

  // arrival descriptors
  input  logic         pdu_valid,
  output logic         pdu_ready,
  input  logic [63:0]  pdu_desc,

  // grants and grant requests
  input  logic         grant_valid,
  output logic         grant_ready,
  input  logic [8:0]   grant_bearer,
  input  logic [11:0]  grant_bytes,
  output logic         grant_req_valid,
  input  logic         grant_req_ready,
  output logic [8:0]   grant_req_bearer,

  // STATUS PDUs
  output logic         status_valid,
  input  logic         status_ready,
  output logic [255:0] status_data,
  output logic         status_last,
  output logic [8:0]   status_bearer,
  output logic [11:0]  status_len,

  // AHB-Lite
  input  logic         ahb_hsel,
  input  logic [11:0]  ahb_haddr,
  input  logic [1:0]   ahb_htrans,
  input  logic         ahb_hwrite,
  input  logic [2:0]   ahb_hsize,
  input  logic [31:0]  ahb_hwdata,
  input  logic         ahb_hready,
  output logic         ahb_hreadyout,
  output logic [31:0]  ahb_hrdata,
  output logic         ahb_hresp,

  // test
  input  logic         test_mode,
  input  logic         scan_en,
  input  logic [47:0]  scan_in,
  output logic [47:0]  scan_out,
  input  logic         test_clk0,
  input  logic         test_clk1,
  input  logic         test_clk2,
  input  logic         test_clk3
);

  // CLOCKS
  // Each slice has its own mux under its clock pin, so every slice tree starts at the same
  // point of the core trunk as the top's own trees. In shift, slice k runs on test_clk<k>;
  // in capture every slice and the top run on test_clk0.
  logic core_clock;
  logic fabric_clock;
  logic slice0_clock;
  logic slice1_test_clock;
  logic slice1_clock;
  logic slice2_test_clock;
  logic slice2_clock;
  logic slice3_test_clock;
  logic slice3_clock;

  srg_clock_mux u_core_clock_mux (
    .clk0    (clk),
    .clk1    (test_clk0),
    .select  (test_mode),
    .clk_out (core_clock)
  );

  srg_clock_mux u_fabric_clock_mux (
    .clk0    (hclk),
    .clk1    (test_clk0),
    .select  (test_mode),
    .clk_out (fabric_clock)
  );

  srg_clock_mux u_slice0_clock_mux (
    .clk0    (clk),
    .clk1    (test_clk0),
    .select  (test_mode),
    .clk_out (slice0_clock)
  );

  srg_clock_mux u_slice1_shift_clock_mux (
    .clk0    (test_clk0),
    .clk1    (test_clk1),
    .select  (scan_en),
    .clk_out (slice1_test_clock)
  );

  srg_clock_mux u_slice1_clock_mux (
    .clk0    (clk),
    .clk1    (slice1_test_clock),
    .select  (test_mode),
    .clk_out (slice1_clock)
  );

  srg_clock_mux u_slice2_shift_clock_mux (
    .clk0    (test_clk0),
    .clk1    (test_clk2),
    .select  (scan_en),
    .clk_out (slice2_test_clock)
  );

  srg_clock_mux u_slice2_clock_mux (
    .clk0    (clk),
    .clk1    (slice2_test_clock),
    .select  (test_mode),
    .clk_out (slice2_clock)
  );

  srg_clock_mux u_slice3_shift_clock_mux (
    .clk0    (test_clk0),
    .clk1    (test_clk3),
    .select  (scan_en),
    .clk_out (slice3_test_clock)
  );

  srg_clock_mux u_slice3_clock_mux (
    .clk0    (clk),
    .clk1    (slice3_test_clock),
    .select  (test_mode),
    .clk_out (slice3_clock)
  );

  // RESETS
  logic core_reset_n;
  logic fabric_reset_n;

  srg_reset_sync u_core_reset_sync (
    .clk         (core_clock),
    .reset_in_n  (rst_n),
    .test_mode   (test_mode),
    .reset_out_n (core_reset_n)
  );

  srg_reset_sync u_fabric_reset_sync (
    .clk         (fabric_clock),
    .reset_in_n  (hresetn),
    .test_mode   (test_mode),
    .reset_out_n (fabric_reset_n)
  );

  // PASS-THROUGH
  // Stage 1 is placed in the south channel and stage 2 in the north channel.
  logic         pass_valid;
  logic [7:0]   pass_tag;
  logic [511:0] pass_data;

  srg_passthru u_pass_stage1 (
    .clk       (core_clock),
    .scan_en   (scan_en),
    .in_valid  (pt_in_valid),
    .in_tag    (pt_in_tag),
    .in_data   (pt_in_data),
    .out_valid (pass_valid),
    .out_tag   (pass_tag),
    .out_data  (pass_data)
  );

  srg_passthru u_pass_stage2 (
    .clk       (core_clock),
    .scan_en   (scan_en),
    .in_valid  (pass_valid),
    .in_tag    (pass_tag),
    .in_data   (pass_data),
    .out_valid (pt_out_valid),
    .out_tag   (pt_out_tag),
    .out_data  (pt_out_data)
  );

  // SLICE BUSES, slice k at [W*k +: W]
  logic [3:0]   arr_valid;
  logic [6:0]   arr_bearer;
  logic [17:0]  arr_sn;
  logic [1:0]   arr_si;
  logic [15:0]  arr_so;
  logic [15:0]  arr_len;
  logic [3:0]   arr_keep_valid;
  logic         arr_keep;
  logic [17:0]  arr_rx_next;
  logic [3:0]   arr_done_valid;
  logic [27:0]  arr_done_bearer;
  logic [71:0]  arr_done_sn;
  logic [3:0]   arr_done_set;
  logic [3:0]   arr_done_seg_drop;
  logic [3:0]   arr_done_hole;
  logic [71:0]  arr_done_run_lo;
  logic [71:0]  arr_done_run_hi;
  logic [3:0]   arr_done_lo_open;
  logic [3:0]   arr_done_hi_open;
  logic [3:0]   req_valid;
  logic [3:0]   req_ready;
  logic         req_kind;
  logic [6:0]   req_bearer;
  logic [17:0]  req_from;
  logic [17:0]  req_to;
  logic [17:0]  req_rx_next;
  logic [1:0]   req_tag;
  logic [3:0]   rec_find_valid;
  logic [27:0]  rec_find_bearer;
  logic [7:0]   rec_find_tag;
  logic [71:0]  rec_find_sn;
  logic [3:0]   rec_valid;
  logic [3:0]   rec_ready;
  logic [7:0]   rec_tag;
  logic [3:0]   rec_kind;
  logic [3:0]   rec_last;
  logic [11:0]  rec_count;
  logic [159:0] rec_offset;
  logic [159:0] rec_length;
  logic [3:0]   cfg_init_valid;
  logic [3:0]   cfg_init_ready;
  logic [6:0]   cfg_init_bearer;
  logic [17:0]  cfg_init_rx_next;

  // SLICE SCAN INPUTS
  logic [31:0] slice_scan_in;

  srg_scan_stage u_slice0_scan_stage (
    .clk        (slice0_clock),
    .scan_in    (scan_in[7:0]),
    .scan_stage (slice_scan_in[7:0])
  );

  srg_scan_stage u_slice1_scan_stage (
    .clk        (slice1_clock),
    .scan_in    (scan_in[15:8]),
    .scan_stage (slice_scan_in[15:8])
  );

  srg_scan_stage u_slice2_scan_stage (
    .clk        (slice2_clock),
    .scan_in    (scan_in[23:16]),
    .scan_stage (slice_scan_in[23:16])
  );

  srg_scan_stage u_slice3_scan_stage (
    .clk        (slice3_clock),
    .scan_in    (scan_in[31:24]),
    .scan_stage (slice_scan_in[31:24])
  );

  // SLICES
  srg_slice u_slice0 (
    .clk               (slice0_clock),
    .rst_n             (core_reset_n),
    .test_mode         (test_mode),
    .scan_en           (scan_en),
    .scan_in           (slice_scan_in[7:0]),
    .scan_out          (scan_out[7:0]),
    .arr_valid         (arr_valid[0]),
    .arr_bearer        (arr_bearer),
    .arr_sn            (arr_sn),
    .arr_si            (arr_si),
    .arr_so            (arr_so),
    .arr_len           (arr_len),
    .arr_keep_valid    (arr_keep_valid[0]),
    .arr_keep          (arr_keep),
    .arr_rx_next       (arr_rx_next),
    .arr_done_valid    (arr_done_valid[0]),
    .arr_done_bearer   (arr_done_bearer[6:0]),
    .arr_done_sn       (arr_done_sn[17:0]),
    .arr_done_set      (arr_done_set[0]),
    .arr_done_seg_drop (arr_done_seg_drop[0]),
    .arr_done_hole     (arr_done_hole[0]),
    .arr_done_run_lo   (arr_done_run_lo[17:0]),
    .arr_done_run_hi   (arr_done_run_hi[17:0]),
    .arr_done_lo_open  (arr_done_lo_open[0]),
    .arr_done_hi_open  (arr_done_hi_open[0]),
    .req_valid         (req_valid[0]),
    .req_ready         (req_ready[0]),
    .req_kind          (req_kind),
    .req_bearer        (req_bearer),
    .req_from          (req_from),
    .req_to            (req_to),
    .req_rx_next       (req_rx_next),
    .req_tag           (req_tag),
    .rec_find_valid    (rec_find_valid[0]),
    .rec_find_bearer   (rec_find_bearer[6:0]),
    .rec_find_tag      (rec_find_tag[1:0]),
    .rec_find_sn       (rec_find_sn[17:0]),
    .rec_valid         (rec_valid[0]),
    .rec_ready         (rec_ready[0]),
    .rec_tag           (rec_tag[1:0]),
    .rec_kind          (rec_kind[0]),
    .rec_last          (rec_last[0]),
    .rec_count         (rec_count[2:0]),
    .rec_offset        (rec_offset[39:0]),
    .rec_length        (rec_length[39:0]),
    .cfg_init_valid    (cfg_init_valid[0]),
    .cfg_init_ready    (cfg_init_ready[0]),
    .cfg_init_bearer   (cfg_init_bearer),
    .cfg_init_rx_next  (cfg_init_rx_next)
  );

  srg_slice u_slice1 (
    .clk               (slice1_clock),
    .rst_n             (core_reset_n),
    .test_mode         (test_mode),
    .scan_en           (scan_en),
    .scan_in           (slice_scan_in[15:8]),
    .scan_out          (scan_out[15:8]),
    .arr_valid         (arr_valid[1]),
    .arr_bearer        (arr_bearer),
    .arr_sn            (arr_sn),
    .arr_si            (arr_si),
    .arr_so            (arr_so),
    .arr_len           (arr_len),
    .arr_keep_valid    (arr_keep_valid[1]),
    .arr_keep          (arr_keep),
    .arr_rx_next       (arr_rx_next),
    .arr_done_valid    (arr_done_valid[1]),
    .arr_done_bearer   (arr_done_bearer[13:7]),
    .arr_done_sn       (arr_done_sn[35:18]),
    .arr_done_set      (arr_done_set[1]),
    .arr_done_seg_drop (arr_done_seg_drop[1]),
    .arr_done_hole     (arr_done_hole[1]),
    .arr_done_run_lo   (arr_done_run_lo[35:18]),
    .arr_done_run_hi   (arr_done_run_hi[35:18]),
    .arr_done_lo_open  (arr_done_lo_open[1]),
    .arr_done_hi_open  (arr_done_hi_open[1]),
    .req_valid         (req_valid[1]),
    .req_ready         (req_ready[1]),
    .req_kind          (req_kind),
    .req_bearer        (req_bearer),
    .req_from          (req_from),
    .req_to            (req_to),
    .req_rx_next       (req_rx_next),
    .req_tag           (req_tag),
    .rec_find_valid    (rec_find_valid[1]),
    .rec_find_bearer   (rec_find_bearer[13:7]),
    .rec_find_tag      (rec_find_tag[3:2]),
    .rec_find_sn       (rec_find_sn[35:18]),
    .rec_valid         (rec_valid[1]),
    .rec_ready         (rec_ready[1]),
    .rec_tag           (rec_tag[3:2]),
    .rec_kind          (rec_kind[1]),
    .rec_last          (rec_last[1]),
    .rec_count         (rec_count[5:3]),
    .rec_offset        (rec_offset[79:40]),
    .rec_length        (rec_length[79:40]),
    .cfg_init_valid    (cfg_init_valid[1]),
    .cfg_init_ready    (cfg_init_ready[1]),
    .cfg_init_bearer   (cfg_init_bearer),
    .cfg_init_rx_next  (cfg_init_rx_next)
  );

  srg_slice u_slice2 (
    .clk               (slice2_clock),
    .rst_n             (core_reset_n),
    .test_mode         (test_mode),
    .scan_en           (scan_en),
    .scan_in           (slice_scan_in[23:16]),
    .scan_out          (scan_out[23:16]),
    .arr_valid         (arr_valid[2]),
    .arr_bearer        (arr_bearer),
    .arr_sn            (arr_sn),
    .arr_si            (arr_si),
    .arr_so            (arr_so),
    .arr_len           (arr_len),
    .arr_keep_valid    (arr_keep_valid[2]),
    .arr_keep          (arr_keep),
    .arr_rx_next       (arr_rx_next),
    .arr_done_valid    (arr_done_valid[2]),
    .arr_done_bearer   (arr_done_bearer[20:14]),
    .arr_done_sn       (arr_done_sn[53:36]),
    .arr_done_set      (arr_done_set[2]),
    .arr_done_seg_drop (arr_done_seg_drop[2]),
    .arr_done_hole     (arr_done_hole[2]),
    .arr_done_run_lo   (arr_done_run_lo[53:36]),
    .arr_done_run_hi   (arr_done_run_hi[53:36]),
    .arr_done_lo_open  (arr_done_lo_open[2]),
    .arr_done_hi_open  (arr_done_hi_open[2]),
    .req_valid         (req_valid[2]),
    .req_ready         (req_ready[2]),
    .req_kind          (req_kind),
    .req_bearer        (req_bearer),
    .req_from          (req_from),
    .req_to            (req_to),
    .req_rx_next       (req_rx_next),
    .req_tag           (req_tag),
    .rec_find_valid    (rec_find_valid[2]),
    .rec_find_bearer   (rec_find_bearer[20:14]),
    .rec_find_tag      (rec_find_tag[5:4]),
    .rec_find_sn       (rec_find_sn[53:36]),
    .rec_valid         (rec_valid[2]),
    .rec_ready         (rec_ready[2]),
    .rec_tag           (rec_tag[5:4]),
    .rec_kind          (rec_kind[2]),
    .rec_last          (rec_last[2]),
    .rec_count         (rec_count[8:6]),
    .rec_offset        (rec_offset[119:80]),
    .rec_length        (rec_length[119:80]),
    .cfg_init_valid    (cfg_init_valid[2]),
    .cfg_init_ready    (cfg_init_ready[2]),
    .cfg_init_bearer   (cfg_init_bearer),
    .cfg_init_rx_next  (cfg_init_rx_next)
  );

  srg_slice u_slice3 (
    .clk               (slice3_clock),
    .rst_n             (core_reset_n),
    .test_mode         (test_mode),
    .scan_en           (scan_en),
    .scan_in           (slice_scan_in[31:24]),
    .scan_out          (scan_out[31:24]),
    .arr_valid         (arr_valid[3]),
    .arr_bearer        (arr_bearer),
    .arr_sn            (arr_sn),
    .arr_si            (arr_si),
    .arr_so            (arr_so),
    .arr_len           (arr_len),
    .arr_keep_valid    (arr_keep_valid[3]),
    .arr_keep          (arr_keep),
    .arr_rx_next       (arr_rx_next),
    .arr_done_valid    (arr_done_valid[3]),
    .arr_done_bearer   (arr_done_bearer[27:21]),
    .arr_done_sn       (arr_done_sn[71:54]),
    .arr_done_set      (arr_done_set[3]),
    .arr_done_seg_drop (arr_done_seg_drop[3]),
    .arr_done_hole     (arr_done_hole[3]),
    .arr_done_run_lo   (arr_done_run_lo[71:54]),
    .arr_done_run_hi   (arr_done_run_hi[71:54]),
    .arr_done_lo_open  (arr_done_lo_open[3]),
    .arr_done_hi_open  (arr_done_hi_open[3]),
    .req_valid         (req_valid[3]),
    .req_ready         (req_ready[3]),
    .req_kind          (req_kind),
    .req_bearer        (req_bearer),
    .req_from          (req_from),
    .req_to            (req_to),
    .req_rx_next       (req_rx_next),
    .req_tag           (req_tag),
    .rec_find_valid    (rec_find_valid[3]),
    .rec_find_bearer   (rec_find_bearer[27:21]),
    .rec_find_tag      (rec_find_tag[7:6]),
    .rec_find_sn       (rec_find_sn[71:54]),
    .rec_valid         (rec_valid[3]),
    .rec_ready         (rec_ready[3]),
    .rec_tag           (rec_tag[7:6]),
    .rec_kind          (rec_kind[3]),
    .rec_last          (rec_last[3]),
    .rec_count         (rec_count[11:9]),
    .rec_offset        (rec_offset[159:120]),
    .rec_length        (rec_length[159:120]),
    .cfg_init_valid    (cfg_init_valid[3]),
    .cfg_init_ready    (cfg_init_ready[3]),
    .cfg_init_bearer   (cfg_init_bearer),
    .cfg_init_rx_next  (cfg_init_rx_next)
  );

  // WINDOW STATE AND ARRIVALS
  logic        window_pdu_ready;
  logic        window_grant_req_valid;
  logic        bld_start_valid;
  logic        bld_start_ready;
  logic [8:0]  bld_start_bearer;
  logic [1:0]  bld_start_tag;
  logic        bld_info_valid;
  logic [1:0]  bld_info_tag;
  logic [17:0] bld_info_rx_next;
  logic [17:0] bld_info_highest_status;
  logic        hold_grants;
  logic        builds_idle;
  logic [7:0]  cfg_t_reassembly;
  logic [23:0] cfg_tick_div;
  logic        init_cmd_valid;
  logic        init_cmd_ready;
  logic [8:0]  init_cmd_bearer;
  logic [17:0] init_cmd_sn;
  logic        core_ready;
  logic        ev_accepted;
  logic        ev_out_of_window;
  logic        ev_seg_dropped;
  logic        ev_expired;
  logic        ev_status_sent;

  srg_window u_window (
    .clk                     (core_clock),
    .rst_n                   (core_reset_n),
    .pdu_valid               (pdu_valid),
    .pdu_ready               (window_pdu_ready),
    .pdu_desc                (pdu_desc),
    .arr_valid               (arr_valid),
    .arr_bearer              (arr_bearer),
    .arr_sn                  (arr_sn),
    .arr_si                  (arr_si),
    .arr_so                  (arr_so),
    .arr_len                 (arr_len),
    .arr_keep_valid          (arr_keep_valid),
    .arr_keep                (arr_keep),
    .arr_rx_next             (arr_rx_next),
    .arr_done_valid          (arr_done_valid),
    .arr_done_bearer         (arr_done_bearer),
    .arr_done_sn             (arr_done_sn),
    .arr_done_set            (arr_done_set),
    .arr_done_seg_drop       (arr_done_seg_drop),
    .arr_done_hole           (arr_done_hole),
    .arr_done_run_lo         (arr_done_run_lo),
    .arr_done_run_hi         (arr_done_run_hi),
    .arr_done_lo_open        (arr_done_lo_open),
    .arr_done_hi_open        (arr_done_hi_open),
    .req_valid               (req_valid),
    .req_ready               (req_ready),
    .req_kind                (req_kind),
    .req_bearer              (req_bearer),
    .req_from                (req_from),
    .req_to                  (req_to),
    .req_rx_next             (req_rx_next),
    .req_tag                 (req_tag),
    .rec_find_valid          (rec_find_valid),
    .rec_find_bearer         (rec_find_bearer),
    .rec_find_tag            (rec_find_tag),
    .rec_find_sn             (rec_find_sn),
    .cfg_init_valid          (cfg_init_valid),
    .cfg_init_ready          (cfg_init_ready),
    .cfg_init_bearer         (cfg_init_bearer),
    .cfg_init_rx_next        (cfg_init_rx_next),
    .bld_start_valid         (bld_start_valid),
    .bld_start_ready         (bld_start_ready),
    .bld_start_bearer        (bld_start_bearer),
    .bld_start_tag           (bld_start_tag),
    .bld_info_valid          (bld_info_valid),
    .bld_info_tag            (bld_info_tag),
    .bld_info_rx_next        (bld_info_rx_next),
    .bld_info_highest_status (bld_info_highest_status),
    .hold_grants             (hold_grants),
    .builds_idle             (builds_idle),
    .grant_req_valid         (window_grant_req_valid),
    .grant_req_ready         (grant_req_ready),
    .grant_req_bearer        (grant_req_bearer),
    .cfg_t_reassembly        (cfg_t_reassembly),
    .cfg_tick_div            (cfg_tick_div),
    .init_cmd_valid          (init_cmd_valid),
    .init_cmd_ready          (init_cmd_ready),
    .init_cmd_bearer         (init_cmd_bearer),
    .init_cmd_sn             (init_cmd_sn),
    .core_ready              (core_ready),
    .ev_accepted             (ev_accepted),
    .ev_out_of_window        (ev_out_of_window),
    .ev_seg_dropped          (ev_seg_dropped),
    .ev_expired              (ev_expired)
  );

  // STATUS BUILD
  logic build_grant_ready;
  logic build_status_valid;

  srg_build u_build (
    .clk                     (core_clock),
    .rst_n                   (core_reset_n),
    .grant_valid             (grant_valid),
    .grant_ready             (build_grant_ready),
    .grant_bearer            (grant_bearer),
    .grant_bytes             (grant_bytes),
    .status_valid            (build_status_valid),
    .status_ready            (status_ready),
    .status_data             (status_data),
    .status_last             (status_last),
    .status_bearer           (status_bearer),
    .status_len              (status_len),
    .bld_start_valid         (bld_start_valid),
    .bld_start_ready         (bld_start_ready),
    .bld_start_bearer        (bld_start_bearer),
    .bld_start_tag           (bld_start_tag),
    .bld_info_valid          (bld_info_valid),
    .bld_info_tag            (bld_info_tag),
    .bld_info_rx_next        (bld_info_rx_next),
    .bld_info_highest_status (bld_info_highest_status),
    .hold_grants             (hold_grants),
    .builds_idle             (builds_idle),
    .rec_valid               (rec_valid),
    .rec_ready               (rec_ready),
    .rec_tag                 (rec_tag),
    .rec_kind                (rec_kind),
    .rec_last                (rec_last),
    .rec_count               (rec_count),
    .rec_offset              (rec_offset),
    .rec_length              (rec_length),
    .ev_status_sent          (ev_status_sent)
  );

  // CORE PORT HANDSHAKES
  // The reset port enters these at once, ahead of the synchronous clear at the next edge, so
  // no transfer completes while the core reset is asserted. The raw port is used, not the
  // synchronized reset: the synchronizer sits mid-die and its register path to the east edge
  // missed the cycle, while the port path is bounded as an asynchronous input. The handshake
  // registers are still clear when the port releases, so the release cannot raise them.
  assign pdu_ready = window_pdu_ready && rst_n;
  assign grant_ready = build_grant_ready && rst_n;
  assign grant_req_valid = window_grant_req_valid && rst_n;
  assign status_valid = build_status_valid && rst_n;

  // REGISTERS
  logic        config_request;
  logic [7:0]  config_t_reassembly;
  logic [23:0] config_tick_div;
  logic        config_acknowledge;
  logic        count_request;
  logic [2:0]  count_index;
  logic        count_acknowledge;
  logic [31:0] count_value;
  logic        init_request;
  logic [8:0]  init_bearer;
  logic [17:0] init_sn;
  logic        init_acknowledge;
  logic        core_ready_registered;

  srg_regs_fabric u_regs_fabric (
    .clk                 (fabric_clock),
    .rst_n               (fabric_reset_n),
    .reset_in_n          (hresetn),
    .ahb_hsel            (ahb_hsel),
    .ahb_haddr           (ahb_haddr),
    .ahb_htrans          (ahb_htrans),
    .ahb_hwrite          (ahb_hwrite),
    .ahb_hsize           (ahb_hsize),
    .ahb_hwdata          (ahb_hwdata),
    .ahb_hready          (ahb_hready),
    .ahb_hreadyout       (ahb_hreadyout),
    .ahb_hrdata          (ahb_hrdata),
    .ahb_hresp           (ahb_hresp),
    .core_reset_n        (core_reset_n),
    .core_ready          (core_ready_registered),
    .config_request      (config_request),
    .config_t_reassembly (config_t_reassembly),
    .config_tick_div     (config_tick_div),
    .config_acknowledge  (config_acknowledge),
    .count_request       (count_request),
    .count_index         (count_index),
    .count_acknowledge   (count_acknowledge),
    .count_value         (count_value),
    .init_request        (init_request),
    .init_bearer         (init_bearer),
    .init_sn             (init_sn),
    .init_acknowledge    (init_acknowledge)
  );

  srg_regs_core u_regs_core (
    .clk                   (core_clock),
    .rst_n                 (core_reset_n),
    .config_request        (config_request),
    .config_t_reassembly   (config_t_reassembly),
    .config_tick_div       (config_tick_div),
    .config_acknowledge    (config_acknowledge),
    .count_request         (count_request),
    .count_index           (count_index),
    .count_acknowledge     (count_acknowledge),
    .count_value           (count_value),
    .init_request          (init_request),
    .init_bearer           (init_bearer),
    .init_sn               (init_sn),
    .init_acknowledge      (init_acknowledge),
    .cfg_t_reassembly      (cfg_t_reassembly),
    .cfg_tick_div          (cfg_tick_div),
    .init_cmd_valid        (init_cmd_valid),
    .init_cmd_ready        (init_cmd_ready),
    .init_cmd_bearer       (init_cmd_bearer),
    .init_cmd_sn           (init_cmd_sn),
    .core_ready            (core_ready),
    .core_ready_registered (core_ready_registered),
    .ev_accepted           (ev_accepted),
    .ev_out_of_window      (ev_out_of_window),
    .ev_seg_dropped        (ev_seg_dropped),
    .ev_status_sent        (ev_status_sent),
    .ev_expired            (ev_expired)
  );

  // TOP SCAN CHAINS
  // The flow stitches the top's chains onto bits 32 to 47, so the RTL leaves them open.
  assign scan_out[47:32] = '0;

endmodule
