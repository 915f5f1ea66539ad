// Shared sizes, field layouts and codes of the status-report generator.
package srg_pkg;

  // SIZES
  localparam int SN_W = 18;
  localparam int BEARER_W = 9;
  localparam int SLICE_BEARER_W = 7;
  localparam int WINDOW = 1024;
  localparam int WORD_BITS = 512;
  localparam int OFFSET_W = 10;          // SN offset inside a window
  localparam int LENGTH_W = 11;          // run length, 1 to 1024
  localparam int MAX_RANGES = 4;         // record slots per cycle, whatever STAGES is
  localparam int SLICE_CHAINS = 8;       // scan chains per slice
  localparam int TOP_CHAINS = 16;        // scan chains of the top level, about 13,900 flops after the timing work
  localparam int SCAN_CHAINS = 4 * SLICE_CHAINS + TOP_CHAINS;
  localparam int TICK_W = 8;             // t-Reassembly time base
  localparam int OUT_ROWS = 64;
  localparam int BUILD_MAX_ROWS = 49;    // largest STATUS PDU of a 1,024-SN window

  // DESCRIPTOR FIELDS
  localparam int DESC_BEARER_LSB = 0;
  localparam int DESC_SN_LSB = 9;
  localparam int DESC_SI_LSB = 27;
  localparam int DESC_SO_LSB = 29;
  localparam int DESC_LEN_LSB = 45;
  localparam int DESC_POLL_BIT = 61;

  // SEGMENT INFORMATION
  localparam logic [1:0] SI_FULL = 2'b00;
  localparam logic [1:0] SI_FIRST = 2'b01;
  localparam logic [1:0] SI_LAST = 2'b10;
  localparam logic [1:0] SI_MIDDLE = 2'b11;

  // SLICE REQUEST KINDS
  localparam logic REQ_FIND = 1'b0;
  localparam logic REQ_BUILD = 1'b1;

  // SLICE RECORD KINDS
  localparam logic REC_HEADER = 1'b0;
  localparam logic REC_RANGES = 1'b1;

endpackage
