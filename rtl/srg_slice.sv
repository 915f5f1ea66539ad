// One slice of the status-report generator: receive bitmaps, segment entries and scans of 128 bearers.
module srg_slice #(
  parameter int STAGES = 4
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,
  input  logic        scan_en,
  input  logic [7:0]  scan_in,
  output logic [7:0]  scan_out,

  // ARRIVALS
  input  logic        arr_valid,
  input  logic [6:0]  arr_bearer,
  input  logic [17:0] arr_sn,
  input  logic [1:0]  arr_si,
  input  logic [15:0] arr_so,
  input  logic [15:0] arr_len,
  input  logic        arr_keep_valid,
  input  logic        arr_keep,
  input  logic [17:0] arr_rx_next,
  output logic        arr_done_valid,
  output logic [6:0]  arr_done_bearer,
  output logic [17:0] arr_done_sn,
  output logic        arr_done_set,
  output logic        arr_done_seg_drop,
  output logic        arr_done_hole,
  output logic [17:0] arr_done_run_lo,
  output logic [17:0] arr_done_run_hi,
  output logic        arr_done_lo_open,
  output logic        arr_done_hi_open,

  // REQUESTS
  input  logic        req_valid,
  output logic        req_ready,
  input  logic        req_kind,
  input  logic [6:0]  req_bearer,
  input  logic [17:0] req_from,
  input  logic [17:0] req_to,
  input  logic [17:0] req_rx_next,
  input  logic [1:0]  req_tag,
  output logic        rec_find_valid,
  output logic [6:0]  rec_find_bearer,
  output logic [1:0]  rec_find_tag,
  output logic [17:0] rec_find_sn,
  output logic        rec_valid,
  input  logic        rec_ready,
  output logic [1:0]  rec_tag,
  output logic        rec_kind,
  output logic        rec_last,
  output logic [2:0]  rec_count,
  output logic [39:0] rec_offset,
  output logic [39:0] rec_length,

  // INITIALIZATION
  input  logic        cfg_init_valid,
  output logic        cfg_init_ready,
  input  logic [6:0]  cfg_init_bearer,
  input  logic [17:0] cfg_init_rx_next
);

  // Chains are stitched after synthesis
  assign scan_out = 8'd0;

  // RESET
  logic running;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      running <= 1'b0;
    end else begin
      running <= 1'b1;
    end
  end

  // SRAM COMMANDS
  logic         bitmap_enable;
  logic         bitmap_write;
  logic [7:0]   bitmap_address;
  logic [511:0] bitmap_write_data;
  logic [511:0] bitmap_sram_data;
  logic         segment_enable;
  logic         segment_write;
  logic [6:0]   segment_address;
  logic [63:0]  segment_write_data;
  logic [63:0]  segment_sram_data;
  logic [511:0] bitmap_read_data;
  logic [63:0]  segment_read_data;
  logic         bitmap_hit;
  logic         segment_hit;

  // BITMAP AND SEGMENT MACROS
  for (genvar m = 0; m < 8; m++) begin : g_bitmap
    sram_256x64 u_sram (
      .clk        (clk),
      .enable     (bitmap_enable),
      .write      (bitmap_write),
      .address    (bitmap_address),
      .write_data (bitmap_write_data[64*m +: 64]),
      .read_data  (bitmap_sram_data[64*m +: 64])
    );
  end

  sram_128x64 u_segment_sram (
    .clk        (clk),
    .enable     (segment_enable),
    .write      (segment_write),
    .address    (segment_address),
    .write_data (segment_write_data),
    .read_data  (segment_sram_data)
  );

  // ARRIVAL
  logic         arrival_read;
  logic [7:0]   arrival_read_address;
  logic         arrival_write_soon;
  logic         arrival_write_slot;
  logic         arrival_next_in_flight;
  logic [7:0]   arrival_write_address;
  logic [511:0] arrival_write_data;
  logic [63:0]  arrival_segment_data;

  srg_slice_arrival u_arrival (
    .clk                (clk),
    .rst_n              (rst_n),
    .running            (running),
    .arr_valid          (arr_valid),
    .arr_bearer         (arr_bearer),
    .arr_sn             (arr_sn),
    .arr_si             (arr_si),
    .arr_so             (arr_so),
    .arr_len            (arr_len),
    .arr_keep_valid     (arr_keep_valid),
    .arr_keep           (arr_keep),
    .arr_base           (arr_rx_next[10:0]),
    .read_request       (arrival_read),
    .read_address       (arrival_read_address),
    .write_soon         (arrival_write_soon),
    .write_slot         (arrival_write_slot),
    .write_address      (arrival_write_address),
    .write_data         (arrival_write_data),
    .segment_data       (arrival_segment_data),
    .bitmap_read_data   (bitmap_read_data),
    .segment_read_data  (segment_read_data),
    .bitmap_hit         (bitmap_hit),
    .bitmap_last_write  (bitmap_write_data),
    .arr_done_valid     (arr_done_valid),
    .arr_done_bearer    (arr_done_bearer),
    .arr_done_sn        (arr_done_sn),
    .arr_done_set       (arr_done_set),
    .arr_done_seg_drop  (arr_done_seg_drop),
    .arr_done_hole      (arr_done_hole),
    .arr_done_run_lo    (arr_done_run_lo),
    .arr_done_run_hi    (arr_done_run_hi),
    .arr_done_lo_open   (arr_done_lo_open),
    .arr_done_hi_open   (arr_done_hi_open),
    .next_in_flight     (arrival_next_in_flight)
  );

  // INITIALIZATION
  logic         init_busy;
  logic         init_grant;
  logic [7:0]   init_address;
  logic         init_segment;
  logic         init_word;
  logic [10:0]  init_base;
  logic         scan_idle;
  logic         request_accept;
  logic         init_accept;
  logic [511:0] parity;

  srg_slice_init u_init (
    .clk             (clk),
    .rst_n           (rst_n),
    .allowed         (running && scan_idle && !request_accept && !arrival_next_in_flight),
    .cfg_init_valid  (cfg_init_valid),
    .cfg_init_ready  (cfg_init_ready),
    .cfg_init_bearer (cfg_init_bearer),
    .cfg_init_base   (cfg_init_rx_next[10:0]),
    .grant           (init_grant),
    .busy            (init_busy),
    .accept          (init_accept),
    .address         (init_address),
    .segment         (init_segment),
    .word            (init_word),
    .base            (init_base)
  );

  // SCAN CONTROL
  logic         scan_request;
  logic [7:0]   scan_address;
  logic         scan_segment;
  logic         scan_grant;
  logic         scan_merge;
  logic         load_read;
  logic         load_hold;
  logic         capture_hold;
  logic         piece_word;
  logic [10:0]  piece_base;
  logic [8:0]   piece_low;
  logic [9:0]   piece_high;
  logic         piece_last;
  logic         missing_valid;
  logic [511:0] missing;
  logic         missing_last;
  logic         consume;
  logic         cascade_valid;
  logic         cascade_ready;
  logic         find_valid;
  logic         found_valid;
  logic [9:0]   found_index;
  logic         header_valid;
  logic         header_last;
  logic [8:0]   start_position;
  logic [1:0]   tag;
  logic         build_done;

  srg_slice_scan u_scan (
    .clk             (clk),
    .rst_n           (rst_n),
    .running         (running),
    .init_busy       (init_busy),
    .init_accept     (init_accept),
    .accept          (request_accept),
    .req_valid       (req_valid),
    .req_ready       (req_ready),
    .req_kind        (req_kind),
    .req_bearer      (req_bearer),
    .req_from        (req_from),
    .req_to          (req_to),
    .req_base        (req_rx_next[10:0]),
    .req_tag         (req_tag),
    .scan_request    (scan_request),
    .scan_address    (scan_address),
    .scan_segment    (scan_segment),
    .scan_grant      (scan_grant),
    .scan_merge      (scan_merge),
    .load_read       (load_read),
    .load_hold       (load_hold),
    .capture_hold    (capture_hold),
    .piece_word      (piece_word),
    .piece_base      (piece_base),
    .piece_low       (piece_low),
    .piece_high      (piece_high),
    .piece_last      (piece_last),
    .missing_valid   (missing_valid),
    .consume         (consume),
    .cascade_valid   (cascade_valid),
    .cascade_ready   (cascade_ready),
    .find_valid      (find_valid),
    .found_valid     (found_valid),
    .found_index     (found_index),
    .header_valid    (header_valid),
    .header_last     (header_last),
    .start_position  (start_position),
    .tag             (tag),
    .build_done      (build_done),
    .rec_find_valid  (rec_find_valid),
    .rec_find_bearer (rec_find_bearer),
    .rec_find_tag    (rec_find_tag),
    .rec_find_sn     (rec_find_sn),
    .idle            (scan_idle)
  );

  // LAP PARITY
  // Scans and initialization never overlap and share one parity generator
  srg_slice_lap_parity u_parity (
    .word   (init_busy ? init_word : piece_word),
    .base   (init_busy ? init_base : piece_base),
    .parity (parity)
  );

  // PORT
  srg_slice_port u_port (
    .clk                   (clk),
    .rst_n                 (rst_n),
    .test_mode             (test_mode),
    .arrival_read          (arrival_read),
    .arrival_read_address  (arrival_read_address),
    .arrival_write_soon    (arrival_write_soon),
    .arrival_write_slot    (arrival_write_slot),
    .arrival_write_address (arrival_write_address),
    .arrival_write_data    (arrival_write_data),
    .arrival_segment_data  (arrival_segment_data),
    .init_request          (init_busy),
    .init_address          (init_address),
    .init_segment          (init_segment),
    .init_data             (~parity),
    .init_grant            (init_grant),
    .scan_request          (scan_request),
    .scan_address          (scan_address),
    .scan_segment          (scan_segment),
    .scan_grant            (scan_grant),
    .scan_merge            (scan_merge),
    .bitmap_enable         (bitmap_enable),
    .bitmap_write          (bitmap_write),
    .bitmap_address        (bitmap_address),
    .bitmap_write_data     (bitmap_write_data),
    .segment_enable        (segment_enable),
    .segment_write         (segment_write),
    .segment_address       (segment_address),
    .segment_write_data    (segment_write_data),
    .bitmap_sram_data      (bitmap_sram_data),
    .segment_sram_data     (segment_sram_data),
    .bitmap_read_data      (bitmap_read_data),
    .segment_read_data     (segment_read_data),
    .bitmap_hit            (bitmap_hit),
    .segment_hit           (segment_hit)
  );

  // NORMALIZER
  srg_slice_normalize u_normalize (
    .clk           (clk),
    .rst_n         (rst_n),
    .load_read     (load_read),
    .load_hold     (load_hold),
    .capture_hold  (capture_hold),
    .read_data     (bitmap_read_data),
    .hit           (bitmap_hit),
    .last_write    (bitmap_write_data),
    .parity        (parity),
    .low           (piece_low),
    .high          (piece_high),
    .last_in       (piece_last),
    .consume       (consume),
    .missing_valid (missing_valid),
    .missing       (missing),
    .missing_last  (missing_last)
  );

  // FIND
  srg_slice_first_one u_find (
    .clk       (clk),
    .rst_n     (rst_n),
    .in_valid  (find_valid),
    .vector    ({1'b1, missing}),
    .out_valid (found_valid),
    .index     (found_index)
  );

  // CASCADE
  logic        group_valid;
  logic        group_ready;
  logic [2:0]  group_count;
  logic [35:0] group_start;
  logic [39:0] group_length;
  logic        group_end;
  logic        group_last;

  srg_cascade #(
    .STAGES (STAGES)
  ) u_cascade (
    .clk           (clk),
    .rst_n         (rst_n),
    .test_mode     (test_mode),
    .piece_valid   (cascade_valid),
    .piece_ready   (cascade_ready),
    .piece_missing (missing),
    .piece_last    (missing_last),
    .group_valid   (group_valid),
    .group_ready   (group_ready),
    .group_count   (group_count),
    .group_start   (group_start),
    .group_length  (group_length),
    .group_end     (group_end),
    .group_last    (group_last)
  );

  // RECORDS
  logic [63:0] header_entry;

  assign header_entry = segment_hit ? segment_write_data : segment_read_data;

  srg_slice_record u_record (
    .clk            (clk),
    .rst_n          (rst_n),
    .start_position (start_position),
    .tag            (tag),
    .header_valid   (header_valid),
    .header_last    (header_last),
    .header_entry   (header_entry[63:12]),
    .build_done     (build_done),
    .group_valid    (group_valid),
    .group_ready    (group_ready),
    .group_count    (group_count),
    .group_start    (group_start),
    .group_length   (group_length),
    .group_end      (group_end),
    .group_last     (group_last),
    .rec_valid      (rec_valid),
    .rec_ready      (rec_ready),
    .rec_tag        (rec_tag),
    .rec_kind       (rec_kind),
    .rec_last       (rec_last),
    .rec_count      (rec_count),
    .rec_offset     (rec_offset),
    .rec_length     (rec_length)
  );

  // CONTRACT CHECKS
  // In test mode the top's scan chains drive these inputs at will, so the checks rest.
  // Arrivals come at least four cycles apart, and the verdict three cycles after each
  assert property (@(posedge clk) disable iff (!rst_n || test_mode)
    arr_valid |-> !$past(arr_valid) && !$past(arr_valid, 2) && !$past(arr_valid, 3));

  assert property (@(posedge clk) disable iff (!rst_n || test_mode)
    arr_keep_valid == arrival_write_slot);

  // Each ready falls in the cycle after its transfer; the top's registered inputs rely on it
  assert property (@(posedge clk) disable iff (!rst_n || test_mode)
    (req_valid && req_ready) |=> !req_ready);

  assert property (@(posedge clk) disable iff (!rst_n || test_mode)
    (cfg_init_valid && cfg_init_ready) |=> !cfg_init_ready);

  // An arrival of a bearer under initialization waits two cycles after the command.
  // Both initialization writes then land before the arrival's own write.
  assert property (@(posedge clk) disable iff (!rst_n || test_mode)
    arr_valid |-> !(init_accept && arr_bearer == cfg_init_bearer) && !($past(init_accept) && arr_bearer == $past(cfg_init_bearer)));

endmodule
