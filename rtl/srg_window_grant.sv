// Grant requests: at most one outstanding per bearer, sent in the order they were raised.
module srg_window_grant (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        raise_valid,
  input  logic [8:0]  raise_bearer,
  input  logic        purge_valid,
  input  logic [8:0]  purge_bearer,
  output logic        space,
  output logic        grant_req_valid,
  input  logic        grant_req_ready,
  output logic [8:0]  grant_req_bearer
);

  localparam int DEPTH = 32;

  logic [511:0]     pending;
  logic [8:0]       queue_bearer [DEPTH];
  logic [DEPTH-1:0] queue_live;
  logic [5:0]       write_pointer;             // one wrap bit above the queue index
  logic [5:0]       read_pointer;
  logic [5:0]       count;
  logic             purge_last;
  logic [8:0]       purge_last_bearer;
  logic             next_valid;                // next request, waiting behind the offered one
  logic [8:0]       next_bearer;
  logic             stage_valid;
  logic [8:0]       stage_bearer;

  // The pending vector and the queue take a push or a departure one cycle late, so the ready
  // input of the port reaches only push_last and the output register.
  logic             push_last;
  logic [8:0]       push_last_bearer;
  logic             transfer_last;
  logic [8:0]       transfer_last_bearer;

  // The pending bits of the raised bearer's group of 16 are read in the cycle of the raise, as they
  // stand after the edge, and the bit is picked in the next cycle. The 512-way select then meets
  // neither the push logic nor a long compare.
  logic [15:0]      raise_group;
  logic [15:0]      group_seen;
  logic             pending_seen;

  logic             transfer;
  logic             pending_now;
  logic             offered;
  logic             push;
  logic             pop;
  logic             advance;

  always_comb begin
    raise_group = pending[{raise_bearer[8:4], 4'd0} +: 16];
    for (int i = 0; i < 16; i++) begin
      if (transfer_last && (transfer_last_bearer == {raise_bearer[8:4], 4'(i)})) begin
        raise_group[i] = 1'b0;
      end
      if (push_last && (push_last_bearer == {raise_bearer[8:4], 4'(i)})) begin
        raise_group[i] = 1'b1;
      end
      if (purge_last && (purge_last_bearer == {raise_bearer[8:4], 4'(i)}) &&
          !(grant_req_valid && (grant_req_bearer == purge_last_bearer))) begin
        raise_group[i] = 1'b0;
      end
    end
  end

  assign pending_seen = group_seen[stage_bearer[3:0]];

  assign transfer = grant_req_valid && grant_req_ready;
  assign pending_now = (pending_seen &&
                        !(transfer_last && (transfer_last_bearer == stage_bearer))) ||
                       (push_last && (push_last_bearer == stage_bearer));
  assign offered = grant_req_valid && (grant_req_bearer == stage_bearer);

  // A trigger that meets the departure of its own bearer's request starts a new one.
  assign push = stage_valid && (!pending_now || (offered && transfer));
  // The queue feeds a register behind the offered request, so the ready input of the port never
  // reaches the queue pointers.
  assign pop = (count != 6'd0) && !next_valid;
  assign advance = next_valid && (!grant_req_valid || transfer);
  assign count = write_pointer - read_pointer;

  // Room for every trigger that the update pipeline may still raise
  assign space = (count <= 6'(DEPTH - 8));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage_valid <= 1'b0;
      push_last <= 1'b0;
      transfer_last <= 1'b0;
      purge_last <= 1'b0;
      pending <= '0;
      queue_live <= '0;
      write_pointer <= 6'd0;
      read_pointer <= 6'd0;
      grant_req_valid <= 1'b0;
      next_valid <= 1'b0;
    end else begin
      stage_valid <= raise_valid;
      push_last <= push;
      transfer_last <= transfer;
      purge_last <= purge_valid;

      if (transfer_last) begin
        pending[transfer_last_bearer] <= 1'b0;
      end
      if (push_last) begin
        pending[push_last_bearer] <= 1'b1;
        queue_live[write_pointer[4:0]] <= 1'b1;
        write_pointer <= write_pointer + 6'd1;
      end

      if (pop) begin
        next_valid <= queue_live[read_pointer[4:0]];
        read_pointer <= read_pointer + 6'd1;
      end else if (advance) begin
        next_valid <= 1'b0;
      end
      if (advance) begin
        grant_req_valid <= 1'b1;
      end else if (transfer) begin
        grant_req_valid <= 1'b0;
      end

      // Initialization drops the queued request but keeps the one already offered.
      if (purge_last) begin
        if (!(grant_req_valid && (grant_req_bearer == purge_last_bearer))) begin
          pending[purge_last_bearer] <= 1'b0;
        end
        for (int i = 0; i < DEPTH; i++) begin
          if (queue_bearer[i] == purge_last_bearer) begin
            queue_live[i] <= 1'b0;
          end
        end
        if (next_bearer == purge_last_bearer) begin
          next_valid <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    stage_bearer <= raise_bearer;
    group_seen <= raise_group;
    push_last_bearer <= stage_bearer;
    transfer_last_bearer <= grant_req_bearer;
    purge_last_bearer <= purge_bearer;
    if (push_last) begin
      queue_bearer[write_pointer[4:0]] <= push_last_bearer;
    end
    if (pop) begin
      next_bearer <= queue_bearer[read_pointer[4:0]];
    end
    if (advance) begin
      grant_req_bearer <= next_bearer;
    end
  end

endmodule
