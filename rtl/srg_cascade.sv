// Ranked run cascade: lists the runs of a 512-bit missing mask in position order, STAGES runs per cycle.
module srg_cascade #(
  parameter int STAGES = 4
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         test_mode,      // the source rule rests in test mode
  input  logic         piece_valid,
  output logic         piece_ready,
  input  logic [511:0] piece_missing,
  input  logic         piece_last,
  output logic         group_valid,
  input  logic         group_ready,
  output logic [2:0]   group_count,
  output logic [35:0]  group_start,
  output logic [39:0]  group_length,
  output logic         group_end,
  output logic         group_last
);

  localparam int CHUNKS = 32;
  localparam int QUADS = 8;
  localparam int COUNT_W = $clog2(STAGES + 1);

  // HANDSHAKE SIGNALS
  logic ranked;
  logic handover;
  logic advance;
  logic active_end;
  logic encoded_free;
  logic push;
  logic main_open;

  // WAITING PIECE
  // The source holds the piece until the transfer, so it is ranked in place and taken only when
  // its ranking is done and the active piece is leaving.
  logic [1:0] waiting_age;        // cycles that the piece has waited, up to 3

  always_ff @(posedge clk) begin
    if (!piece_valid || handover) begin
      waiting_age <= 2'd0;
    end else if (waiting_age != 2'd3) begin
      waiting_age <= waiting_age + 2'd1;
    end
  end

  assign ranked = (waiting_age == 2'd3);
  assign piece_ready = rst_n & handover;

  // CHUNKS
  logic [3:0]          chunk_count [CHUNKS];
  logic [15:0]         held_bits [CHUNKS];
  logic [STAGES-1:0]   stage_inside [CHUNKS];
  logic [3*STAGES-1:0] stage_rank [CHUNKS];
  logic [STAGES-1:0]   start_found [CHUNKS];
  logic [STAGES-1:0]   end_found [CHUNKS];
  logic [4*STAGES-1:0] start_offset [CHUNKS];
  logic [4*STAGES-1:0] end_offset [CHUNKS];

  for (genvar chunk = 0; chunk < CHUNKS; chunk++) begin : g_chunk
    logic waiting_above;
    logic held_below;
    logic held_above;

    if (chunk == 0) begin : g_bottom
      assign held_below = 1'b0;
    end else begin : g_inner_below
      assign held_below = held_bits[chunk-1][15];
    end

    if (chunk == CHUNKS - 1) begin : g_top
      assign waiting_above = 1'b0;
      assign held_above = 1'b0;
    end else begin : g_inner_above
      assign waiting_above = piece_missing[16*chunk+16];
      assign held_above = held_bits[chunk+1][0];
    end

    srg_cascade_chunk #(
      .STAGES (STAGES)
    ) u_chunk (
      .clk           (clk),
      .waiting_bits  (piece_missing[16*chunk +: 16]),
      .waiting_above (waiting_above),
      .end_count     (chunk_count[chunk]),
      .load          (handover),
      .held_bits     (held_bits[chunk]),
      .held_below    (held_below),
      .held_above    (held_above),
      .stage_inside  (stage_inside[chunk]),
      .stage_rank    (stage_rank[chunk]),
      .start_found   (start_found[chunk]),
      .start_offset  (start_offset[chunk]),
      .end_found     (end_found[chunk]),
      .end_offset    (end_offset[chunk])
    );
  end

  // CHUNK PREFIX SUMS
  // These registers run freely and hold the sums of the waiting piece once waiting_age reaches 3
  logic [3:0] count_q [CHUNKS];
  logic [4:0] quad_two [QUADS];     // first two chunks of a quad
  logic [4:0] quad_three [QUADS];   // first three chunks
  logic [5:0] quad_total [QUADS];
  logic [6:0] half_two [2];         // first two quads of a half
  logic [6:0] half_three [2];
  logic [7:0] half_total [2];
  logic [8:0] piece_runs;

  always_ff @(posedge clk) begin
    for (int chunk = 0; chunk < CHUNKS; chunk++) begin
      count_q[chunk] <= chunk_count[chunk];
    end
  end

  for (genvar quad = 0; quad < QUADS; quad++) begin : g_quad
    logic [4:0] low_pair;
    logic [4:0] high_pair;

    assign low_pair = 5'(count_q[4*quad]) + 5'(count_q[4*quad+1]);
    assign high_pair = 5'(count_q[4*quad+2]) + 5'(count_q[4*quad+3]);

    always_ff @(posedge clk) begin
      quad_two[quad] <= low_pair;
      quad_three[quad] <= low_pair + 5'(count_q[4*quad+2]);
      quad_total[quad] <= 6'(low_pair) + 6'(high_pair);
    end
  end

  for (genvar half = 0; half < 2; half++) begin : g_half
    logic [6:0] low_pair;
    logic [6:0] high_pair;

    assign low_pair = 7'(quad_total[4*half]) + 7'(quad_total[4*half+1]);
    assign high_pair = 7'(quad_total[4*half+2]) + 7'(quad_total[4*half+3]);

    always_ff @(posedge clk) begin
      half_two[half] <= low_pair;
      half_three[half] <= low_pair + 7'(quad_total[4*half+2]);
      half_total[half] <= 8'(low_pair) + 8'(high_pair);
    end
  end

  assign piece_runs = 9'(half_total[0]) + 9'(half_total[1]);

  // STAGE WINDOWS
  // Stage k of group p wants run n = STAGES*p + k, which lies in a chunk when n - base is 0 to 7.
  // The in-chunk flag is registered per stage to keep the carry of that test off the encoder path.

  // The bottom chunk has base 0, so a saturating group count is enough there
  localparam int BOTTOM_LIMIT = (8 + STAGES - 1) / STAGES;
  localparam int BOTTOM_W = $clog2(BOTTOM_LIMIT + 1);

  logic [BOTTOM_W-1:0] bottom_group;

  always_ff @(posedge clk) begin
    if (handover) begin
      bottom_group <= '0;
    end else if (advance && bottom_group != BOTTOM_W'(BOTTOM_LIMIT)) begin
      bottom_group <= bottom_group + 1'b1;
    end
  end

  for (genvar stage = 0; stage < STAGES; stage++) begin : g_bottom_stage
    logic [5:0] run;

    assign run = 6'(STAGES) * 6'(bottom_group) + 6'(stage);
    assign stage_inside[0][stage] = (run <= 6'd7);
    assign stage_rank[0][3*stage +: 3] = run[2:0];
  end

  for (genvar chunk = 1; chunk < CHUNKS; chunk++) begin : g_window
    localparam int QUAD = chunk / 4;
    localparam int HALF = QUAD / 4;

    logic [7:0]        half_part;
    logic [7:0]        quad_part;
    logic [7:0]        chunk_part;
    logic [7:0]        chunk_base;    // runs that end below the chunk
    logic              base_small;
    logic [3:0]        base_low;
    logic [STAGES-1:0] first_inside;
    logic [STAGES-1:0] next_inside;
    logic [STAGES-1:0] inside_q;
    logic [8:0]        group_offset;  // chunk base minus the first run number of the group

    // Chunk base = lower half + quads below in the half + chunks below in the quad
    if (HALF == 0) begin : g_low_half
      assign half_part = 8'd0;
    end else begin : g_high_half
      assign half_part = half_total[0];
    end

    if (QUAD % 4 == 0) begin : g_quad_first
      assign quad_part = 8'd0;
    end else if (QUAD % 4 == 1) begin : g_quad_second
      assign quad_part = 8'(quad_total[QUAD-1]);
    end else if (QUAD % 4 == 2) begin : g_quad_third
      assign quad_part = 8'(half_two[HALF]);
    end else begin : g_quad_fourth
      assign quad_part = 8'(half_three[HALF]);
    end

    if (chunk % 4 == 0) begin : g_chunk_first
      assign chunk_part = 8'd0;
    end else if (chunk % 4 == 1) begin : g_chunk_second
      assign chunk_part = 8'(count_q[chunk-1]);
    end else if (chunk % 4 == 2) begin : g_chunk_third
      assign chunk_part = 8'(quad_two[QUAD]);
    end else begin : g_chunk_fourth
      assign chunk_part = 8'(quad_three[QUAD]);
    end

    assign chunk_base = half_part + quad_part + chunk_part;

    // First group: run k is inside when the base is k or less, tested on the parts to skip the carry
    assign base_small = (half_part[7:2] == 6'd0) & (quad_part[7:2] == 6'd0) & (chunk_part[7:2] == 6'd0);
    assign base_low = 4'(half_part[1:0]) + 4'(quad_part[1:0]) + 4'(chunk_part[1:0]);

    for (genvar stage = 0; stage < STAGES; stage++) begin : g_stage
      assign first_inside[stage] = base_small & (base_low <= 4'(stage));
      assign next_inside[stage] = ((9'(stage + STAGES) - group_offset) < 9'd8);
      assign stage_rank[chunk][3*stage +: 3] = 3'(stage) - group_offset[2:0];
    end

    always_ff @(posedge clk) begin
      if (handover) begin
        group_offset <= {1'b0, chunk_base};
        inside_q <= first_inside;
      end else if (advance) begin
        group_offset <= group_offset - 9'(STAGES);
        inside_q <= next_inside;
      end
    end

    assign stage_inside[chunk] = inside_q;
  end

  // ACTIVE PIECE
  logic       active_valid;
  logic       active_last;
  logic [8:0] remaining;          // runs from the current group to the end of the piece

  assign active_end = (remaining <= 9'(STAGES));
  assign advance = active_valid & encoded_free;
  assign handover = ranked & (!active_valid | (advance & active_end));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      active_valid <= 1'b0;
    end else if (handover) begin
      active_valid <= 1'b1;
    end else if (advance & active_end) begin
      active_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (handover) begin
      remaining <= piece_runs;
      active_last <= piece_last;
    end else if (advance) begin
      remaining <= remaining - 9'(STAGES);
    end
  end

  // POSITION ENCODING
  logic [8:0] found_start [STAGES];
  logic [8:0] found_stop [STAGES];

  for (genvar stage = 0; stage < STAGES; stage++) begin : g_encode
    logic [CHUNKS-1:0] start_chunks;
    logic [CHUNKS-1:0] stop_chunks;
    logic [CHUNKS-1:0] start_bits [4];
    logic [CHUNKS-1:0] stop_bits [4];

    for (genvar chunk = 0; chunk < CHUNKS; chunk++) begin : g_gather
      assign start_chunks[chunk] = start_found[chunk][stage];
      assign stop_chunks[chunk] = end_found[chunk][stage];

      for (genvar bit_index = 0; bit_index < 4; bit_index++) begin : g_bit
        assign start_bits[bit_index][chunk] = start_offset[chunk][4*stage+bit_index];
        assign stop_bits[bit_index][chunk] = end_offset[chunk][4*stage+bit_index];
      end
    end

    assign found_start[stage][8] = |(start_chunks & 32'hFFFF0000);
    assign found_start[stage][7] = |(start_chunks & 32'hFF00FF00);
    assign found_start[stage][6] = |(start_chunks & 32'hF0F0F0F0);
    assign found_start[stage][5] = |(start_chunks & 32'hCCCCCCCC);
    assign found_start[stage][4] = |(start_chunks & 32'hAAAAAAAA);

    assign found_stop[stage][8] = |(stop_chunks & 32'hFFFF0000);
    assign found_stop[stage][7] = |(stop_chunks & 32'hFF00FF00);
    assign found_stop[stage][6] = |(stop_chunks & 32'hF0F0F0F0);
    assign found_stop[stage][5] = |(stop_chunks & 32'hCCCCCCCC);
    assign found_stop[stage][4] = |(stop_chunks & 32'hAAAAAAAA);

    for (genvar bit_index = 0; bit_index < 4; bit_index++) begin : g_offset
      assign found_start[stage][bit_index] = |start_bits[bit_index];
      assign found_stop[stage][bit_index] = |stop_bits[bit_index];
    end
  end

  // ENCODED GROUP
  logic               encoded_valid;
  logic [8:0]         encoded_start [STAGES];
  logic [8:0]         encoded_stop [STAGES];
  logic [COUNT_W-1:0] encoded_count;
  logic               encoded_end;
  logic               encoded_last;

  assign encoded_free = !encoded_valid | push;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      encoded_valid <= 1'b0;
    end else if (encoded_free) begin
      encoded_valid <= advance;
    end
  end

  always_ff @(posedge clk) begin
    if (advance) begin
      for (int stage = 0; stage < STAGES; stage++) begin
        encoded_start[stage] <= found_start[stage];
        encoded_stop[stage] <= found_stop[stage];
      end
      encoded_count <= active_end ? COUNT_W'(remaining) : COUNT_W'(STAGES);
      encoded_end <= active_end;
      encoded_last <= active_end & active_last;
    end
  end

  // RUN LENGTHS
  logic [9*STAGES-1:0]  item_start;
  logic [10*STAGES-1:0] item_length;

  // A slot past the count finds no run, so its start is already 0 and only its length is cleared
  for (genvar stage = 0; stage < STAGES; stage++) begin : g_length
    logic [9:0] span;

    assign span = 10'(encoded_stop[stage]) - 10'(encoded_start[stage]) + 10'd1;
    assign item_start[9*stage +: 9] = encoded_start[stage];
    assign item_length[10*stage +: 10] = (COUNT_W'(stage) < encoded_count) ? span : 10'd0;
  end

  // OUTPUT AND SKID REGISTERS
  // The skid entry keeps group_ready off every internal enable.
  logic                 spare_valid;
  logic [9*STAGES-1:0]  spare_start;
  logic [10*STAGES-1:0] spare_length;
  logic [COUNT_W-1:0]   spare_count;
  logic                 spare_end;
  logic                 spare_last;
  logic [9*STAGES-1:0]  main_start;
  logic [10*STAGES-1:0] main_length;
  logic [COUNT_W-1:0]   main_count;
  logic                 main_end;
  logic                 main_last;

  assign push = encoded_valid & !spare_valid;
  assign main_open = !group_valid | group_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      group_valid <= 1'b0;
      spare_valid <= 1'b0;
    end else if (main_open) begin
      group_valid <= spare_valid | push;
      spare_valid <= 1'b0;
    end else if (push) begin
      spare_valid <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (main_open & spare_valid) begin
      main_start <= spare_start;
      main_length <= spare_length;
      main_count <= spare_count;
      main_end <= spare_end;
      main_last <= spare_last;
    end else if (main_open & push) begin
      main_start <= item_start;
      main_length <= item_length;
      main_count <= encoded_count;
      main_end <= encoded_end;
      main_last <= encoded_last;
    end
  end

  always_ff @(posedge clk) begin
    if (!main_open & push) begin
      spare_start <= item_start;
      spare_length <= item_length;
      spare_count <= encoded_count;
      spare_end <= encoded_end;
      spare_last <= encoded_last;
    end
  end

  assign group_count = 3'(main_count);
  assign group_start = 36'(main_start);
  assign group_length = 40'(main_length);
  assign group_end = main_end;
  assign group_last = main_last;

  // SOURCE RULE
  hold_piece : assert property (@(posedge clk) disable iff (!rst_n || test_mode)
    piece_valid && !piece_ready |=> piece_valid && $stable(piece_missing) && $stable(piece_last));

endmodule
