// Builds STATUS PDUs from grants and slice records and sends them on the STATUS port.
module srg_build (
  input  logic clk,
  input  logic rst_n,

  input  logic grant_valid,
  output logic grant_ready,
  input  logic [8:0] grant_bearer,
  input  logic [11:0] grant_bytes,

  output logic status_valid,
  input  logic status_ready,
  output logic [255:0] status_data,
  output logic status_last,
  output logic [8:0] status_bearer,
  output logic [11:0] status_len,

  output logic bld_start_valid,
  input  logic bld_start_ready,
  output logic [8:0] bld_start_bearer,
  output logic [1:0] bld_start_tag,

  input  logic bld_info_valid,
  input  logic [1:0] bld_info_tag,
  input  logic [17:0] bld_info_rx_next,
  input  logic [17:0] bld_info_highest_status,

  input  logic hold_grants,
  output logic builds_idle,

  input  logic [3:0] rec_valid,
  output logic [3:0] rec_ready,
  input  logic [7:0] rec_tag,
  input  logic [3:0] rec_kind,
  input  logic [3:0] rec_last,
  input  logic [11:0] rec_count,
  input  logic [159:0] rec_offset,
  input  logic [159:0] rec_length,

  output logic ev_status_sent
);

  localparam int RUN_W = 10 + 11 + 1;
  localparam int QUEUE_W = 2 + 1 + 1 + 3 + 4 * RUN_W;
  localparam int QUEUE_DEPTH = 4;

  // ADMISSION
  logic [3:0] slice_done;
  logic [3:0] slice_active;
  logic [3:0][1:0] slice_tag;
  logic release_valid;
  logic [5:0] release_rows;
  logic tag_release_valid;
  logic [1:0] tag_release;
  logic admit_valid;
  logic [1:0] admit_tag;
  logic [3:0][8:0] tag_bearer;
  logic [3:0][5:0] tag_rows;
  logic [3:0][5:0] tag_base;
  logic [3:0][11:0] tag_budget;

  srg_build_admit u_admit (
    .clk               (clk),
    .rst_n             (rst_n),
    .grant_valid       (grant_valid),
    .grant_ready       (grant_ready),
    .grant_bearer      (grant_bearer),
    .grant_bytes       (grant_bytes),
    .hold_grants       (hold_grants),
    .bld_start_valid   (bld_start_valid),
    .bld_start_ready   (bld_start_ready),
    .bld_start_bearer  (bld_start_bearer),
    .bld_start_tag     (bld_start_tag),
    .slice_done        (slice_done),
    .slice_active      (slice_active),
    .slice_tag         (slice_tag),
    .release_valid     (release_valid),
    .release_rows      (release_rows),
    .tag_release_valid (tag_release_valid),
    .tag_release       (tag_release),
    .admit_valid       (admit_valid),
    .admit_tag         (admit_tag),
    .tag_bearer        (tag_bearer),
    .tag_rows          (tag_rows),
    .tag_base          (tag_base),
    .tag_budget        (tag_budget)
  );

  assign builds_idle = slice_active == 4'd0;

  // RECORD PIPELINE FLOW
  // The merge, join and queue input move together. They advance while the queue is sure to
  // have room, so the slices' ready can be registered.
  logic advance;
  logic advance_next;
  logic queue_push;
  logic queue_pop;
  logic [2:0] queue_count;

  assign advance_next = 4'(queue_count) + 4'(queue_push) < 4'(QUEUE_DEPTH);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      advance <= 1'b0;
    end else begin
      advance <= advance_next;
    end
  end

  // MERGE
  logic [3:0][17:0] tag_rx_next;
  logic [3:0][10:0] tag_span;
  logic item_valid;
  logic [1:0] item_tag;
  logic item_kind;
  logic item_last;
  logic [2:0] item_count;
  logic [3:0][9:0] item_offset;
  logic [3:0][10:0] item_length;
  logic item_seg_valid;
  logic [17:0] item_seg_sn;
  logic [15:0] item_seg_lo;
  logic [15:0] item_seg_hi;
  logic item_seg_last;

  srg_build_merge u_merge (
    .clk                     (clk),
    .rst_n                   (rst_n),
    .rec_valid               (rec_valid),
    .rec_ready               (rec_ready),
    .rec_tag                 (rec_tag),
    .rec_kind                (rec_kind),
    .rec_last                (rec_last),
    .rec_count               (rec_count),
    .rec_offset              (rec_offset),
    .rec_length              (rec_length),
    .bld_info_valid          (bld_info_valid),
    .bld_info_tag            (bld_info_tag),
    .bld_info_rx_next        (bld_info_rx_next),
    .bld_info_highest_status (bld_info_highest_status[10:0]),
    .tag_release_valid       (tag_release_valid),
    .tag_release             (tag_release),
    .tag_rx_next             (tag_rx_next),
    .tag_span                (tag_span),
    .slice_active            (slice_active),
    .slice_tag               (slice_tag),
    .slice_done              (slice_done),
    .advance                 (advance),
    .advance_next            (advance_next),
    .item_valid              (item_valid),
    .item_tag                (item_tag),
    .item_kind               (item_kind),
    .item_last               (item_last),
    .item_count              (item_count),
    .item_offset             (item_offset),
    .item_length             (item_length),
    .item_seg_valid          (item_seg_valid),
    .item_seg_sn             (item_seg_sn),
    .item_seg_lo             (item_seg_lo),
    .item_seg_hi             (item_seg_hi),
    .item_seg_last           (item_seg_last)
  );

  // JOIN
  logic run_valid;
  logic [1:0] run_tag;
  logic run_kind;
  logic run_last;
  logic [2:0] run_count;
  logic [3:0][9:0] run_start;
  logic [3:0][10:0] run_end;
  logic seg_active;
  logic [9:0] seg_offset;
  logic [15:0] seg_lo;
  logic [15:0] seg_hi;
  logic seg_last;

  srg_build_join u_join (
    .clk            (clk),
    .rst_n          (rst_n),
    .advance        (advance),
    .tag_rx_next    (tag_rx_next),
    .tag_span       (tag_span),
    .item_valid     (item_valid),
    .item_tag       (item_tag),
    .item_kind      (item_kind),
    .item_last      (item_last),
    .item_count     (item_count),
    .item_offset    (item_offset),
    .item_length    (item_length),
    .item_seg_valid (item_seg_valid),
    .item_seg_sn    (item_seg_sn),
    .item_seg_lo    (item_seg_lo),
    .item_seg_hi    (item_seg_hi),
    .item_seg_last  (item_seg_last),
    .run_valid      (run_valid),
    .run_tag        (run_tag),
    .run_kind       (run_kind),
    .run_last       (run_last),
    .run_count      (run_count),
    .run_start      (run_start),
    .run_end        (run_end),
    .seg_active     (seg_active),
    .seg_offset     (seg_offset),
    .seg_lo         (seg_lo),
    .seg_hi         (seg_hi),
    .seg_last       (seg_last)
  );

  // CLASSIFY AND QUEUE
  logic [3:0][10:0] run_length;
  logic [3:0] run_plain;
  logic [3:0] tag_seg_active;
  logic [3:0][9:0] tag_seg_offset;
  logic [3:0][15:0] tag_seg_lo;
  logic [3:0][15:0] tag_seg_hi;
  logic [3:0] tag_seg_last;
  logic [QUEUE_W-1:0] queue_in;
  logic [QUEUE_W-1:0] queue_head;

  srg_build_classify u_classify (
    .clk            (clk),
    .rst_n          (rst_n),
    .advance        (advance),
    .run_valid      (run_valid),
    .run_tag        (run_tag),
    .run_kind       (run_kind),
    .run_start      (run_start),
    .run_end        (run_end),
    .seg_active     (seg_active),
    .seg_offset     (seg_offset),
    .seg_lo         (seg_lo),
    .seg_hi         (seg_hi),
    .seg_last       (seg_last),
    .run_length     (run_length),
    .run_plain      (run_plain),
    .tag_seg_active (tag_seg_active),
    .tag_seg_offset (tag_seg_offset),
    .tag_seg_lo     (tag_seg_lo),
    .tag_seg_hi     (tag_seg_hi),
    .tag_seg_last   (tag_seg_last)
  );

  assign queue_push = advance && run_valid;

  always_comb begin
    queue_in[QUEUE_W-1 -: 7] = {run_tag, run_kind, run_last, run_count};
    for (int i = 0; i < 4; i++) begin
      queue_in[RUN_W*i +: RUN_W] = {run_start[i], run_length[i], run_plain[i]};
    end
  end

  srg_build_queue #(.WIDTH(QUEUE_W), .DEPTH(QUEUE_DEPTH)) u_runs (
    .clk       (clk),
    .rst_n     (rst_n),
    .push      (queue_push),
    .push_data (queue_in),
    .pop       (queue_pop),
    .head      (queue_head),
    .count     (queue_count)
  );

  logic head_valid;
  logic [1:0] head_tag;
  logic head_kind;
  logic head_last;
  logic [2:0] head_count;
  logic [3:0][9:0] head_start;
  logic [3:0][10:0] head_length;
  logic [3:0] head_plain;

  always_comb begin
    head_valid = queue_count != 3'd0;
    {head_tag, head_kind, head_last, head_count} = queue_head[QUEUE_W-1 -: 7];
    for (int i = 0; i < 4; i++) begin
      {head_start[i], head_length[i], head_plain[i]} = queue_head[RUN_W*i +: RUN_W];
    end
  end

  // ENTRIES
  logic token_valid;
  logic [1:0] token_tag;
  logic token_begin;
  logic token_finish;
  logic token_final;
  logic [2:0] token_count;
  logic [3:0][9:0] token_offset;
  logic [3:0] token_e3;
  logic [3:0][7:0] token_range;
  logic [3:0][2:0] token_size;
  logic [3:0][4:0] token_prefix;
  logic token_so;
  logic [15:0] token_so_start;
  logic [15:0] token_so_end;

  srg_build_entries u_entries (
    .clk            (clk),
    .rst_n          (rst_n),
    .head_valid     (head_valid),
    .head_tag       (head_tag),
    .head_kind      (head_kind),
    .head_last      (head_last),
    .head_count     (head_count),
    .head_start     (head_start),
    .head_length    (head_length),
    .head_plain     (head_plain),
    .pop            (queue_pop),
    .tag_seg_active (tag_seg_active),
    .tag_seg_offset (tag_seg_offset),
    .tag_seg_lo     (tag_seg_lo),
    .tag_seg_hi     (tag_seg_hi),
    .tag_seg_last   (tag_seg_last),
    .token_valid    (token_valid),
    .token_tag      (token_tag),
    .token_begin    (token_begin),
    .token_finish   (token_finish),
    .token_final    (token_final),
    .token_count    (token_count),
    .token_offset   (token_offset),
    .token_e3       (token_e3),
    .token_range    (token_range),
    .token_size     (token_size),
    .token_prefix   (token_prefix),
    .token_so       (token_so),
    .token_so_start (token_so_start),
    .token_so_end   (token_so_end)
  );

  // FIT
  logic entry_valid;
  logic [1:0] entry_tag;
  logic entry_finish;
  logic [2:0] entry_count;
  logic [10:0] entry_position;
  logic [3:0][9:0] entry_offset;
  logic [3:0] entry_e1;
  logic [3:0] entry_e3;
  logic [3:0][7:0] entry_range;
  logic [3:0][2:0] entry_size;
  logic [1:0] entry_so;
  logic [1:0][15:0] entry_so_start;
  logic [1:0][15:0] entry_so_end;
  logic [10:0] entry_length;
  logic [10:0] entry_ack_offset;
  logic entry_header_e1;

  srg_build_fit u_fit (
    .clk              (clk),
    .rst_n            (rst_n),
    .tag_budget       (tag_budget),
    .tag_span         (tag_span),
    .token_valid      (token_valid),
    .token_tag        (token_tag),
    .token_begin      (token_begin),
    .token_finish     (token_finish),
    .token_final      (token_final),
    .token_count      (token_count),
    .token_offset     (token_offset),
    .token_e3         (token_e3),
    .token_range      (token_range),
    .token_size       (token_size),
    .token_prefix     (token_prefix),
    .token_so         (token_so),
    .token_so_start   (token_so_start),
    .token_so_end     (token_so_end),
    .entry_valid      (entry_valid),
    .entry_tag        (entry_tag),
    .entry_finish     (entry_finish),
    .entry_count      (entry_count),
    .entry_position   (entry_position),
    .entry_offset     (entry_offset),
    .entry_e1         (entry_e1),
    .entry_e3         (entry_e3),
    .entry_range      (entry_range),
    .entry_size       (entry_size),
    .entry_so         (entry_so),
    .entry_so_start   (entry_so_start),
    .entry_so_end     (entry_so_end),
    .entry_length     (entry_length),
    .entry_ack_offset (entry_ack_offset),
    .entry_header_e1  (entry_header_e1)
  );

  // FORMAT
  logic place_valid;
  logic [1:0] place_tag;
  logic place_finish;
  logic [255:0] place_bytes;
  logic [31:0] place_mask;
  logic [31:0] place_mask_high;
  logic [31:0] place_mask_low;
  logic place_wrap;
  logic [5:0] place_row;
  logic [10:0] place_length;
  logic [23:0] place_header;

  srg_build_format u_format (
    .clk              (clk),
    .rst_n            (rst_n),
    .tag_rx_next      (tag_rx_next),
    .entry_valid      (entry_valid),
    .entry_tag        (entry_tag),
    .entry_finish     (entry_finish),
    .entry_count      (entry_count),
    .entry_position   (entry_position),
    .entry_offset     (entry_offset),
    .entry_e1         (entry_e1),
    .entry_e3         (entry_e3),
    .entry_range      (entry_range),
    .entry_size       (entry_size),
    .entry_so         (entry_so),
    .entry_so_start   (entry_so_start),
    .entry_so_end     (entry_so_end),
    .entry_length     (entry_length),
    .entry_ack_offset (entry_ack_offset),
    .entry_header_e1  (entry_header_e1),
    .place_valid      (place_valid),
    .place_tag        (place_tag),
    .place_finish     (place_finish),
    .place_bytes      (place_bytes),
    .place_mask       (place_mask),
    .place_mask_high  (place_mask_high),
    .place_mask_low   (place_mask_low),
    .place_wrap       (place_wrap),
    .place_row        (place_row),
    .place_length     (place_length),
    .place_header     (place_header)
  );

  // ROWS
  logic write_valid;
  logic [5:0] write_address;
  logic [255:0] write_data;
  logic finish_valid;
  logic [1:0] finish_tag;
  logic [10:0] finish_length;
  logic finish_direct;
  logic [23:0] finish_header;

  srg_build_rows u_rows (
    .clk             (clk),
    .rst_n           (rst_n),
    .tag_base        (tag_base),
    .place_valid     (place_valid),
    .place_tag       (place_tag),
    .place_finish    (place_finish),
    .place_bytes     (place_bytes),
    .place_mask      (place_mask),
    .place_mask_high (place_mask_high),
    .place_mask_low  (place_mask_low),
    .place_wrap      (place_wrap),
    .place_row       (place_row),
    .place_length    (place_length),
    .place_header    (place_header),
    .write_valid     (write_valid),
    .write_address   (write_address),
    .write_data      (write_data),
    .finish_valid    (finish_valid),
    .finish_tag      (finish_tag),
    .finish_length   (finish_length),
    .finish_direct   (finish_direct),
    .finish_header   (finish_header)
  );

  // OUTPUT BUFFER AND STATUS PORT
  srg_build_buffer u_buffer (
    .clk               (clk),
    .rst_n             (rst_n),
    .tag_bearer        (tag_bearer),
    .tag_rows          (tag_rows),
    .tag_base          (tag_base),
    .admit_valid       (admit_valid),
    .admit_tag         (admit_tag),
    .write_valid       (write_valid),
    .write_address     (write_address),
    .write_data        (write_data),
    .finish_valid      (finish_valid),
    .finish_tag        (finish_tag),
    .finish_length     (finish_length),
    .finish_direct     (finish_direct),
    .finish_header     (finish_header),
    .status_valid      (status_valid),
    .status_ready      (status_ready),
    .status_data       (status_data),
    .status_last       (status_last),
    .status_bearer     (status_bearer),
    .status_len        (status_len),
    .ev_status_sent    (ev_status_sent),
    .release_valid     (release_valid),
    .release_rows      (release_rows),
    .tag_release_valid (tag_release_valid),
    .tag_release       (tag_release)
  );

endmodule
