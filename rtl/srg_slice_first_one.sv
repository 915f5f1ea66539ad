// Position of the lowest set bit of a 513-bit vector, over two register stages.
module srg_slice_first_one (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         in_valid,
  input  logic [512:0] vector,          // bit 512 must be set as a stop
  output logic         out_valid,
  output logic [9:0]   index
);

  localparam int CHUNKS = 17;

  logic [CHUNKS*32-1:0] padded;
  logic [CHUNKS-1:0]    chunk_any;
  logic [4:0]           chunk_index [CHUNKS];
  logic [CHUNKS-1:0]    chunk_any_q;
  logic [4:0]           chunk_index_q [CHUNKS];
  logic                 stage_valid;
  logic [31:0]          chunk_reach;
  logic [31:0]          chunk_first;
  logic [9:0]           index_next;

  assign padded = {{(CHUNKS * 32 - 513){1'b0}}, vector};

  // LOCAL STAGE
  always_comb begin
    for (int c = 0; c < CHUNKS; c++) begin
      chunk_any[c] = |padded[c*32 +: 32];
      chunk_index[c] = 5'd0;
    end
    chunk_reach = '0;
    chunk_first = '0;
    for (int c = 0; c < CHUNKS; c++) begin
      chunk_reach = padded[c*32 +: 32];
      chunk_reach = chunk_reach | (chunk_reach << 1);
      chunk_reach = chunk_reach | (chunk_reach << 2);
      chunk_reach = chunk_reach | (chunk_reach << 4);
      chunk_reach = chunk_reach | (chunk_reach << 8);
      chunk_reach = chunk_reach | (chunk_reach << 16);
      chunk_first = padded[c*32 +: 32] & ~(chunk_reach << 1);
      for (int b = 0; b < 32; b++) begin
        if (chunk_first[b]) begin
          chunk_index[c] = chunk_index[c] | 5'(b);
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage_valid <= 1'b0;
    end else begin
      stage_valid <= in_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (in_valid) begin
      chunk_any_q <= chunk_any;
      for (int c = 0; c < CHUNKS; c++) begin
        chunk_index_q[c] <= chunk_index[c];
      end
    end
  end

  // CHUNK STAGE
  logic [31:0] any_reach;
  logic [31:0] any_first;

  always_comb begin
    any_reach = {{(32 - CHUNKS){1'b0}}, chunk_any_q};
    any_reach = any_reach | (any_reach << 1);
    any_reach = any_reach | (any_reach << 2);
    any_reach = any_reach | (any_reach << 4);
    any_reach = any_reach | (any_reach << 8);
    any_reach = any_reach | (any_reach << 16);
    any_first = {{(32 - CHUNKS){1'b0}}, chunk_any_q} & ~(any_reach << 1);
    index_next = 10'd0;
    for (int c = 0; c < CHUNKS; c++) begin
      if (any_first[c]) begin
        index_next = index_next | {5'(c), chunk_index_q[c]};
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
    end else begin
      out_valid <= stage_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (stage_valid) begin
      index <= index_next;
    end
  end

endmodule
