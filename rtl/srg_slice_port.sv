// Bitmap and segment SRAM port: slot schedule, command registers, read registers and last-write check.
module srg_slice_port (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         test_mode,           // the checks below rest in test mode

  // ARRIVAL
  input  logic         arrival_read,        // arrival in its cycle 0
  input  logic [7:0]   arrival_read_address,
  input  logic         arrival_write_soon,  // arrival in its cycle 2
  input  logic         arrival_write_slot,  // arrival in its cycle 3, writes next cycle
  input  logic [7:0]   arrival_write_address,
  input  logic [511:0] arrival_write_data,
  input  logic [63:0]  arrival_segment_data,

  // INITIALIZATION
  input  logic         init_request,
  input  logic [7:0]   init_address,
  input  logic         init_segment,        // clear the segment entry in the same cycle
  input  logic [511:0] init_data,
  output logic         init_grant,

  // SCAN
  input  logic         scan_request,
  input  logic [7:0]   scan_address,
  input  logic         scan_segment,        // read the segment entry in the same cycle
  output logic         scan_grant,
  output logic         scan_merge,          // read registers hold the scan word

  // SRAM COMMANDS
  output logic         bitmap_enable,
  output logic         bitmap_write,
  output logic [7:0]   bitmap_address,
  output logic [511:0] bitmap_write_data,
  output logic         segment_enable,
  output logic         segment_write,
  output logic [6:0]   segment_address,
  output logic [63:0]  segment_write_data,
  input  logic [511:0] bitmap_sram_data,
  input  logic [63:0]  segment_sram_data,

  // MERGE CYCLE
  output logic [511:0] bitmap_read_data,
  output logic [63:0]  segment_read_data,
  output logic         bitmap_hit,
  output logic         segment_hit
);

  // SLOT SCHEDULE
  logic take_arrival_write;
  logic write_now;
  logic init_write;

  // Initialization writes keep a free cycle on each side of any other write.
  // A read then misses at most one write before its merge cycle.
  assign write_now = bitmap_enable && bitmap_write;
  assign take_arrival_write = arrival_write_slot;
  assign init_grant = init_request && !arrival_read && !arrival_write_slot && !arrival_write_soon && !write_now;
  assign init_write = init_grant;
  assign scan_grant = scan_request && !arrival_read && !arrival_write_slot && !init_request;

  // COMMAND REGISTERS
  logic       next_write;
  logic [7:0] next_write_address;
  logic       next_segment_write;
  logic [6:0] next_segment_address;

  assign next_write = take_arrival_write || init_write;
  assign next_write_address = take_arrival_write ? arrival_write_address : init_address;
  assign next_segment_write = take_arrival_write || (init_write && init_segment);
  assign next_segment_address = next_write_address[7:1];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bitmap_enable <= 1'b0;
      bitmap_write <= 1'b0;
      segment_enable <= 1'b0;
      segment_write <= 1'b0;
    end else begin
      bitmap_enable <= arrival_read || next_write || scan_grant;
      bitmap_write <= next_write;
      segment_enable <= arrival_read || next_segment_write || (scan_grant && scan_segment);
      segment_write <= next_segment_write;
    end
  end

  always_ff @(posedge clk) begin
    if (arrival_read) begin
      bitmap_address <= arrival_read_address;
      segment_address <= arrival_read_address[7:1];
    end else if (next_write) begin
      bitmap_address <= next_write_address;
      segment_address <= next_segment_address;
    end else if (scan_grant) begin
      bitmap_address <= scan_address;
      segment_address <= scan_address[7:1];
    end
  end

  // Write data registers load only on writes and hold the last written word and entry
  always_ff @(posedge clk) begin
    if (take_arrival_write) begin
      bitmap_write_data <= arrival_write_data;
    end else if (init_write) begin
      bitmap_write_data <= init_data;
    end
  end

  always_ff @(posedge clk) begin
    if (take_arrival_write) begin
      segment_write_data <= arrival_segment_data;
    end else if (init_write && init_segment) begin
      segment_write_data <= 64'd0;
    end
  end

  // LAST WRITE
  logic       last_valid;
  logic [7:0] last_address;
  logic       last_segment_valid;
  logic [6:0] last_segment_address;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      last_valid <= 1'b0;
      last_segment_valid <= 1'b0;
    end else begin
      if (next_write) begin
        last_valid <= 1'b1;
      end
      if (next_segment_write) begin
        last_segment_valid <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (next_write) begin
      last_address <= next_write_address;
    end
    if (next_segment_write) begin
      last_segment_address <= next_segment_address;
    end
  end

  // READ PIPELINE
  logic       read_pending;
  logic       read_segment;
  logic       read_scan;
  logic [7:0] read_address;
  logic       hit_next;
  logic       segment_hit_next;
  logic       command_arrival;

  // The arrival owns the read that follows its cycle 0
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      command_arrival <= 1'b0;
    end else begin
      command_arrival <= arrival_read;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_pending <= 1'b0;
      read_segment <= 1'b0;
      read_scan <= 1'b0;
      scan_merge <= 1'b0;
    end else begin
      read_pending <= bitmap_enable && !bitmap_write;
      read_segment <= segment_enable && !segment_write;
      read_scan <= bitmap_enable && !bitmap_write && !command_arrival;
      scan_merge <= read_scan;
    end
  end

  always_ff @(posedge clk) begin
    read_address <= bitmap_address;
  end

  // Compare against the write that will be newest in the merge cycle, one cycle early
  assign hit_next = next_write ? next_write_address == read_address : last_valid && last_address == read_address;
  assign segment_hit_next = next_segment_write ? next_segment_address == read_address[7:1] : last_segment_valid && last_segment_address == read_address[7:1];

  always_ff @(posedge clk) begin
    if (read_pending) begin
      bitmap_read_data <= bitmap_sram_data;
      bitmap_hit <= hit_next;
    end
    if (read_segment) begin
      segment_read_data <= segment_sram_data;
      segment_hit <= segment_hit_next;
    end
  end

  // PORT USE CHECKS
  logic arrival_use;
  logic other_use;

  assign arrival_use = arrival_read || arrival_write_slot;
  assign other_use = init_grant || scan_grant;

  assert property (@(posedge clk) disable iff (!rst_n || test_mode)
    $onehot0({arrival_read, take_arrival_write, init_grant, scan_grant}));

  assert property (@(posedge clk) disable iff (!rst_n || test_mode)
    arrival_use |-> !other_use);

  // Within any four cycles an arrival holds at most its read and its write slot
  assert property (@(posedge clk) disable iff (!rst_n || test_mode)
    3'(arrival_use) + 3'($past(arrival_use)) + 3'($past(arrival_use, 2)) + 3'($past(arrival_use, 3)) <= 3'd2);

  // Two writes never sit in adjacent cycles
  assert property (@(posedge clk) disable iff (!rst_n || test_mode)
    next_write |-> !write_now);

endmodule
