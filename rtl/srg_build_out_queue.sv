// STATUS output queue whose head is one of two slots, picked by a register.
module srg_build_out_queue #(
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

  // pop follows status_ready late in the cycle, so it only clears a slot and turns the
  // head pointer. Slots are filled in the following cycles from the ring behind them, and
  // the head reaches the port through one 2:1 mux. The ring holds two entries fewer than
  // DEPTH, which suffices because the buffer reads a row only against a credit, so no push
  // meets a full queue, pop or not.
  localparam int RING = DEPTH - 2;
  localparam int POINTER_W = (RING > 1) ? $clog2(RING) : 1;
  localparam int RING_COUNT_W = $clog2(RING + 1);

  logic [1:0][WIDTH-1:0] slot;
  logic [1:0] slot_valid;
  logic head_slot;                         // slot of the oldest entry
  logic [RING-1:0][WIDTH-1:0] ring;
  logic [POINTER_W-1:0] read_pointer;
  logic [POINTER_W-1:0] write_pointer;
  logic [RING_COUNT_W-1:0] ring_count;
  logic fill_valid;
  logic fill_slot;
  logic fill_from_ring;
  logic ring_write;

  // FILL
  // The oldest free slot takes the oldest entry waiting in the ring, or a push that finds
  // the ring empty.
  assign fill_slot = slot_valid[head_slot] ? !head_slot : head_slot;
  assign fill_from_ring = ring_count != '0;
  assign fill_valid = !(&slot_valid) && (fill_from_ring || push);
  assign ring_write = push && !(fill_valid && !fill_from_ring);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slot_valid <= 2'd0;
      head_slot <= 1'b0;
      read_pointer <= '0;
      write_pointer <= '0;
      ring_count <= '0;
      count <= '0;
    end else begin
      for (int s = 0; s < 2; s++) begin
        if (fill_valid && fill_slot == 1'(s)) begin
          slot_valid[s] <= 1'b1;
        end else if (pop && head_slot == 1'(s)) begin
          slot_valid[s] <= 1'b0;
        end
      end
      if (pop) begin
        head_slot <= !head_slot;
      end
      if (fill_valid && fill_from_ring) begin
        read_pointer <= (read_pointer == POINTER_W'(RING - 1)) ? '0 : read_pointer + POINTER_W'(1);
      end
      if (ring_write) begin
        write_pointer <= (write_pointer == POINTER_W'(RING - 1)) ? '0 : write_pointer + POINTER_W'(1);
      end
      ring_count <= ring_count + RING_COUNT_W'(ring_write) - RING_COUNT_W'(fill_valid && fill_from_ring);
      count <= count - COUNT_W'(pop) + COUNT_W'(push);
    end
  end

  always_ff @(posedge clk) begin
    if (fill_valid) begin
      slot[fill_slot] <= fill_from_ring ? ring[read_pointer] : push_data;
    end
    if (ring_write) begin
      ring[write_pointer] <= push_data;
    end
  end

  assign head = slot[head_slot];

endmodule
