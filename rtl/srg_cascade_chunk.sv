// One 16-bit chunk of the run cascade: pair ranks, the held piece and the selection of each stage.
module srg_cascade_chunk #(
  parameter int STAGES = 4
) (
  input  logic                clk,

  // RANKING
  input  logic [15:0]         waiting_bits,
  input  logic                waiting_above,  // waiting bit just above the chunk
  output logic [3:0]          end_count,      // runs that end inside the chunk

  // HELD PIECE
  input  logic                load,
  output logic [15:0]         held_bits,
  input  logic                held_below,
  input  logic                held_above,

  // SELECTION
  input  logic [STAGES-1:0]   stage_inside,   // the stage's run lies in this chunk if it exists
  input  logic [3*STAGES-1:0] stage_rank,     // its rank among the runs of the chunk
  output logic [STAGES-1:0]   start_found,
  output logic [4*STAGES-1:0] start_offset,
  output logic [STAGES-1:0]   end_found,
  output logic [4*STAGES-1:0] end_offset
);

  // RUN ENDS OF THE WAITING PIECE
  logic [15:0] waiting_ends;
  logic [7:0]  waiting_pair_ends;

  assign waiting_ends = waiting_bits & ~{waiting_above, waiting_bits[15:1]};

  // Run ends are never adjacent, so a bit pair holds at most one of them
  for (genvar pair = 0; pair < 8; pair++) begin : g_waiting_pair
    assign waiting_pair_ends[pair] = waiting_ends[2*pair] | waiting_ends[2*pair+1];
  end

  // PAIR PREFIX COUNT
  // Sklansky prefix over the eight pairs, one level per span doubling
  logic [3:0] prefix_one [8];
  logic [3:0] prefix_two [8];
  logic [3:0] prefix_four [8];
  logic [3:0] prefix_eight [8];   // ends in this pair and all pairs below it

  for (genvar pair = 0; pair < 8; pair++) begin : g_prefix
    assign prefix_one[pair] = {3'd0, waiting_pair_ends[pair]};

    if (pair % 2 == 1) begin : g_two_add
      assign prefix_two[pair] = prefix_one[pair] + prefix_one[pair-1];
    end else begin : g_two_pass
      assign prefix_two[pair] = prefix_one[pair];
    end

    if (pair % 4 >= 2) begin : g_four_add
      assign prefix_four[pair] = prefix_two[pair] + prefix_two[(pair / 4) * 4 + 1];
    end else begin : g_four_pass
      assign prefix_four[pair] = prefix_two[pair];
    end

    if (pair >= 4) begin : g_eight_add
      assign prefix_eight[pair] = prefix_four[pair] + prefix_four[3];
    end else begin : g_eight_pass
      assign prefix_eight[pair] = prefix_four[pair];
    end
  end

  assign end_count = prefix_eight[7];

  // HELD PIECE
  logic [15:0] held_q;
  logic [2:0]  held_rank [8];     // runs that end in the chunk below the pair

  always_ff @(posedge clk) begin
    if (load) begin
      held_q <= waiting_bits;
    end
  end

  assign held_bits = held_q;
  assign held_rank[0] = 3'd0;

  // Each rank is kept at the width that its pair can reach, so no register bit stays constant
  for (genvar pair = 1; pair < 8; pair++) begin : g_rank
    localparam int WIDTH = $clog2(pair + 1);

    logic [WIDTH-1:0] rank_q;

    always_ff @(posedge clk) begin
      if (load) begin
        rank_q <= WIDTH'(prefix_eight[pair-1]);
      end
    end

    assign held_rank[pair] = 3'(rank_q);
  end

  // RUN STARTS AND ENDS OF THE HELD PIECE
  logic [15:0] held_starts;
  logic [15:0] held_ends;
  logic [7:0]  pair_starts;
  logic [7:0]  pair_ends;
  logic [7:0]  odd_starts;
  logic [7:0]  odd_ends;

  assign held_starts = held_q & ~{held_q[14:0], held_below};
  assign held_ends = held_q & ~{held_above, held_q[15:1]};

  for (genvar pair = 0; pair < 8; pair++) begin : g_held_pair
    assign pair_starts[pair] = held_starts[2*pair] | held_starts[2*pair+1];
    assign pair_ends[pair] = held_ends[2*pair] | held_ends[2*pair+1];
    assign odd_starts[pair] = held_starts[2*pair+1];
    assign odd_ends[pair] = held_ends[2*pair+1];
  end

  // SELECTION PER STAGE
  for (genvar stage = 0; stage < STAGES; stage++) begin : g_stage
    logic [7:0] pair_hit;
    logic [7:0] start_pairs;
    logic [7:0] end_pairs;

    for (genvar pair = 0; pair < 8; pair++) begin : g_pair
      assign pair_hit[pair] = stage_inside[stage] & (held_rank[pair] == stage_rank[3*stage +: 3]);
    end

    assign start_pairs = pair_hit & pair_starts;
    assign end_pairs = pair_hit & pair_ends;

    assign start_found[stage] = |start_pairs;
    assign start_offset[4*stage+3] = |(start_pairs & 8'hF0);
    assign start_offset[4*stage+2] = |(start_pairs & 8'hCC);
    assign start_offset[4*stage+1] = |(start_pairs & 8'hAA);
    assign start_offset[4*stage] = |(pair_hit & odd_starts);

    assign end_found[stage] = |end_pairs;
    assign end_offset[4*stage+3] = |(end_pairs & 8'hF0);
    assign end_offset[4*stage+2] = |(end_pairs & 8'hCC);
    assign end_offset[4*stage+1] = |(end_pairs & 8'hAA);
    assign end_offset[4*stage] = |(pair_hit & odd_ends);
  end

endmodule
