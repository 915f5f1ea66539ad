// Small queue whose head is read straight from flops.
module srg_build_queue #(
  parameter int WIDTH = 8,
  parameter int DEPTH = 4,
  parameter int COUNT_W = $clog2(DEPTH + 1)
) (
  input  logic clk,
  input  logic rst_n,
  input  logic push,
  input  logic [WIDTH-1:0] push_data,
  input  logic pop,
  output logic [WIDTH-1:0] head,
  output logic [COUNT_W-1:0] count
);

  logic [DEPTH-1:0][WIDTH-1:0] entry;
  logic [COUNT_W-1:0] kept;

  // Entries that stay after this cycle's pop
  assign kept = pop ? count - COUNT_W'(1) : count;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count <= '0;
    end else begin
      count <= kept + COUNT_W'(push);
    end
  end

  // Data shifts toward entry 0 on a pop, and a push lands behind the kept entries
  always_ff @(posedge clk) begin
    for (int i = 0; i < DEPTH; i++) begin
      if (push && kept == COUNT_W'(i)) begin
        entry[i] <= push_data;
      end else if (pop && i + 1 < DEPTH) begin
        entry[i] <= entry[(i + 1) % DEPTH];
      end
    end
  end

  assign head = entry[0];

endmodule
