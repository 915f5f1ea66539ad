// Find and build request control: reads the pieces of a window in SN order.
module srg_slice_scan
  import srg_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        running,
  input  logic        init_busy,
  input  logic        init_accept,
  output logic        accept,

  // REQUEST PORTS
  input  logic        req_valid,
  output logic        req_ready,
  input  logic        req_kind,
  input  logic [6:0]  req_bearer,
  input  logic [17:0] req_from,
  input  logic [17:0] req_to,
  input  logic [10:0] req_base,         // req_rx_next[10:0]
  input  logic [1:0]  req_tag,

  // SRAM PORT
  output logic        scan_request,
  output logic [7:0]  scan_address,
  output logic        scan_segment,
  input  logic        scan_grant,
  input  logic        scan_merge,

  // NORMALIZER
  output logic        load_read,
  output logic        load_hold,
  output logic        capture_hold,
  output logic        piece_word,
  output logic [10:0] piece_base,
  output logic [8:0]  piece_low,
  output logic [9:0]  piece_high,
  output logic        piece_last,
  input  logic        missing_valid,
  output logic        consume,
  output logic        cascade_valid,
  input  logic        cascade_ready,

  // FIND ENCODER
  output logic        find_valid,
  input  logic        found_valid,
  input  logic [9:0]  found_index,      // 512 when the piece has no missing SN

  // RECORDS
  output logic        header_valid,
  output logic        header_last,
  output logic [8:0]  start_position,
  output logic [1:0]  tag,
  input  logic        build_done,

  // FIND RESULT PORTS
  output logic        rec_find_valid,
  output logic [6:0]  rec_find_bearer,
  output logic [1:0]  rec_find_tag,
  output logic [17:0] rec_find_sn,

  output logic        idle
);

  typedef enum logic [2:0] {
    IDLE,
    SETUP,
    READ,
    WAIT,
    PIECE,
    FIND,
    DRAIN
  } state_t;

  state_t state;

  // REQUEST REGISTERS
  logic        kind;
  logic [6:0]  bearer;
  logic [17:0] from;
  logic [17:0] to;
  logic [10:0] limit;                   // start position plus range length, 0 to 1,535
  logic        empty;
  logic [1:0]  piece;
  logic [10:0] setup_limit;

  assign idle = state == IDLE;
  assign accept = req_valid && req_ready;

  // Ready is registered for the port budget, and drops for the cycle after each request
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      req_ready <= 1'b0;
    end else begin
      req_ready <= running && idle && !accept && !init_busy && !init_accept;
    end
  end

  always_ff @(posedge clk) begin
    if (accept) begin
      kind <= req_kind;
      bearer <= req_bearer;
      from <= req_from;
      to <= req_to;
      piece_base <= req_base;
      tag <= req_tag;
    end
  end

  // The range is at most 1,024 SNs.
  // Bits 10:9 of to - from + from[8:0] then need only a 2-bit difference.
  assign setup_limit = {to[10:9] - from[10:9], to[8:0]};

  always_ff @(posedge clk) begin
    if (state == SETUP) begin
      limit <= setup_limit;
      empty <= setup_limit == {2'b00, from[8:0]};
    end
  end

  assign start_position = from[8:0];

  // PIECE LIMITS
  logic        advance;
  logic [8:0]  next_low;
  logic [9:0]  next_high;
  logic        next_last;

  always_comb begin
    next_low = 9'd0;
    next_high = {1'b0, limit[8:0]};
    next_last = 1'b1;
    if (piece == 2'd1) begin
      next_high = limit[10] ? 10'd512 : {1'b0, limit[8:0]};
      next_last = !limit[10] || limit[9:0] == 10'd0;
    end
  end

  always_ff @(posedge clk) begin
    if (state == SETUP) begin
      piece <= 2'd1;
      piece_low <= from[8:0];
      piece_high <= (setup_limit[10] || setup_limit[9]) ? 10'd512 : setup_limit[9:0];
      piece_last <= setup_limit <= 11'd512;
    end else if (advance) begin
      piece <= piece + 2'd1;
      piece_low <= next_low;
      piece_high <= next_high;
      piece_last <= next_last;
    end
  end

  assign piece_word = (piece == 2'd2) ? !from[9] : from[9];

  // SEQUENCE
  logic found;

  assign found = !found_index[9];
  assign scan_request = state == READ && piece != 2'd3;
  assign scan_address = {bearer, piece_word};
  assign scan_segment = kind == REQ_BUILD && piece == 2'd1;
  assign load_hold = state == READ && piece == 2'd3;
  assign load_read = state == WAIT && scan_merge && !empty;
  assign capture_hold = state == WAIT && scan_merge && piece == 2'd1 && limit[10] && limit[9:0] != 10'd0;
  assign header_valid = state == WAIT && scan_merge && kind == REQ_BUILD && piece == 2'd1;
  assign header_last = empty;
  assign cascade_valid = state == PIECE && missing_valid && kind == REQ_BUILD;
  assign find_valid = state == PIECE && missing_valid && kind == REQ_FIND;
  assign consume = cascade_valid ? cascade_ready : find_valid;
  assign advance = (cascade_valid && cascade_ready && !piece_last) || (state == FIND && found_valid && !found && !piece_last);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= IDLE;
    end else begin
      case (state)
        IDLE: begin
          if (accept) begin
            state <= SETUP;
          end
        end
        SETUP: begin
          state <= READ;
        end
        READ: begin
          if (load_hold || scan_grant) begin
            state <= load_hold ? PIECE : WAIT;
          end
        end
        WAIT: begin
          if (scan_merge) begin
            state <= empty ? DRAIN : PIECE;
          end
        end
        PIECE: begin
          if (find_valid) begin
            state <= FIND;
          end else if (cascade_valid && cascade_ready) begin
            state <= piece_last ? DRAIN : READ;
          end
        end
        FIND: begin
          if (found_valid) begin
            state <= (found || piece_last) ? IDLE : READ;
          end
        end
        DRAIN: begin
          if (build_done) begin
            state <= IDLE;
          end
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // FIND RESULT
  logic [8:0] found_word_base;

  // Piece n starts n - 1 words above the word base of req_from
  assign found_word_base = from[17:9] + {7'd0, piece} - 9'd1;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rec_find_valid <= 1'b0;
    end else begin
      rec_find_valid <= state == FIND && found_valid && (found || piece_last);
    end
  end

  always_ff @(posedge clk) begin
    if (state == FIND && found_valid) begin
      rec_find_bearer <= bearer;
      rec_find_tag <= tag;
      rec_find_sn <= found ? {found_word_base, found_index[8:0]} : to;
    end
  end

endmodule
