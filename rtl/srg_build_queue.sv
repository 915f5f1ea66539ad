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

  // The entries behind the head form a ring that only push writes, so pop, which can
  // follow a port's ready late in the cycle, only selects the head's next value.
  localparam int RING = DEPTH - 1;
  localparam int POINTER_W = (RING > 1) ? $clog2(RING) : 1;

  logic [RING-1:0][WIDTH-1:0] ring;
  logic [POINTER_W-1:0] read_pointer;
  logic [POINTER_W-1:0] write_pointer;
  logic ring_write;
  logic read_advance;
  logic head_fill;
  logic [WIDTH-1:0] head_next;

  // A push beside a pop of the last entry goes to the head, and its ring copy is skipped
  assign ring_write = push && (count != '0);
  assign read_advance = pop && ((count != COUNT_W'(1)) || push);
  assign head_fill = push && (count == '0);
  assign head_next = (count > COUNT_W'(1)) ? ring[read_pointer] : push_data;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count <= '0;
      read_pointer <= '0;
      write_pointer <= '0;
    end else begin
      count <= count - COUNT_W'(pop) + COUNT_W'(push);
      if (read_advance) begin
        read_pointer <= (read_pointer == POINTER_W'(RING - 1)) ? '0 : read_pointer + POINTER_W'(1);
      end
      if (ring_write) begin
        write_pointer <= (write_pointer == POINTER_W'(RING - 1)) ? '0 : write_pointer + POINTER_W'(1);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (ring_write) begin
      ring[write_pointer] <= push_data;
    end
  end

  always_ff @(posedge clk) begin
    if (pop) begin
      head <= head_next;
    end else if (head_fill) begin
      head <= push_data;
    end
  end

endmodule
