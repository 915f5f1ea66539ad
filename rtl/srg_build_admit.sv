// Grant queue and in-order build admission.
module srg_build_admit
  import srg_pkg::*;
(
  input  logic clk,
  input  logic rst_n,

  input  logic grant_valid,
  output logic grant_ready,
  input  logic [8:0] grant_bearer,
  input  logic [11:0] grant_bytes,
  input  logic hold_grants,

  output logic bld_start_valid,
  input  logic bld_start_ready,
  output logic [8:0] bld_start_bearer,
  output logic [1:0] bld_start_tag,

  input  logic [3:0] slice_done,            // last record of the slice's build taken
  output logic [3:0] slice_active,
  output logic [3:0][1:0] slice_tag,

  input  logic release_valid,
  input  logic [5:0] release_rows,
  input  logic tag_release_valid,
  input  logic [1:0] tag_release,

  output logic admit_valid,
  output logic [1:0] admit_tag,
  output logic [3:0][8:0] tag_bearer,
  output logic [3:0][5:0] tag_rows,
  output logic [3:0][5:0] tag_base,
  output logic [3:0][11:0] tag_budget      // bytes left for entries after the header
);

  localparam int QUEUE_W = 9 + 12 + 6;
  localparam int HEADER_BYTES = 3;
  localparam int MAX_BYTES = BUILD_MAX_ROWS * 32;

  logic [6:0] byte_rows;
  logic [5:0] grant_rows;
  logic push;
  logic pop;
  logic [QUEUE_W-1:0] head;
  logic [2:0] queued;
  logic [8:0] head_bearer;
  logic [11:0] head_bytes;
  logic [5:0] head_rows;
  logic [1:0] head_slice;
  logic [3:0] slice_busy;
  logic [3:0] tag_busy;
  logic [1:0] free_tag;
  logic [6:0] free_rows;
  logic [5:0] next_base;
  logic admit_allowed;
  logic admit;
  logic start_taken;
  logic [11:0] budget;
  logic [6:0] rows_after_release;
  logic [6:0] rows_after_admit;
  logic [6:0] rows_after_both;
  logic [6:0] rows_kept;

  // GRANT QUEUE
  // Reserved rows are min(ceil(max(bytes, 3) / 32), 49)
  assign byte_rows = grant_bytes[11:5];

  always_comb begin
    if (byte_rows >= 7'(BUILD_MAX_ROWS)) begin
      grant_rows = 6'(BUILD_MAX_ROWS);
    end else if (grant_bytes[4:0] != 5'd0 || byte_rows == 7'd0) begin
      grant_rows = byte_rows[5:0] + 6'd1;
    end else begin
      grant_rows = byte_rows[5:0];
    end
  end

  assign grant_ready = queued != 3'd4 && !hold_grants;
  assign push = grant_valid && grant_ready;

  srg_build_queue #(.WIDTH(QUEUE_W), .DEPTH(4)) u_grants (
    .clk       (clk),
    .rst_n     (rst_n),
    .push      (push),
    .push_data ({grant_bearer, grant_bytes, grant_rows}),
    .pop       (pop),
    .head      (head),
    .count     (queued)
  );

  assign head_bearer = head[QUEUE_W-1 -: 9];
  assign head_bytes = head[17:6];
  assign head_rows = head[5:0];
  assign head_slice = head_bearer[8:7];

  // ADMISSION
  always_comb begin
    slice_busy = slice_active;
    if (bld_start_valid) begin
      slice_busy[bld_start_bearer[8:7]] = 1'b1;
    end
  end

  always_comb begin
    free_tag = 2'd0;
    for (int t = 3; t >= 0; t--) begin
      if (!tag_busy[t]) begin
        free_tag = 2'(t);
      end
    end
  end

  // The resource check is registered. Only an admission takes resources, and the cycle after
  // one never admits because its build start is still waiting, so the check cannot go stale.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      admit_allowed <= 1'b0;
    end else begin
      admit_allowed <= queued != 3'd0 && !slice_busy[head_slice] && !(&tag_busy) && {1'b0, head_rows} <= free_rows;
    end
  end

  assign admit = admit_allowed && !hold_grants && !bld_start_valid;
  assign pop = admit;
  assign start_taken = bld_start_valid && bld_start_ready;

  // A grant above the largest PDU is cut to its reservation, so a build never writes past its rows
  always_comb begin
    if (head_bytes <= 12'(HEADER_BYTES)) begin
      budget = 12'd0;
    end else if (head_bytes >= 12'(MAX_BYTES)) begin
      budget = 12'(MAX_BYTES - HEADER_BYTES);
    end else begin
      budget = head_bytes - 12'(HEADER_BYTES);
    end
  end

  // BUILD START
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bld_start_valid <= 1'b0;
    end else if (admit) begin
      bld_start_valid <= 1'b1;
    end else if (start_taken) begin
      bld_start_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (admit) begin
      bld_start_bearer <= head_bearer;
      bld_start_tag <= free_tag;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      admit_valid <= 1'b0;
    end else begin
      admit_valid <= admit;
    end
  end

  always_ff @(posedge clk) begin
    if (admit) begin
      admit_tag <= free_tag;
    end
  end

  // SLICES IN FLIGHT
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slice_active <= 4'd0;
    end else begin
      for (int k = 0; k < 4; k++) begin
        if (start_taken && bld_start_bearer[8:7] == 2'(k)) begin
          slice_active[k] <= 1'b1;
        end else if (slice_done[k]) begin
          slice_active[k] <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (start_taken) begin
      slice_tag[bld_start_bearer[8:7]] <= bld_start_tag;
    end
  end

  // TAGS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tag_busy <= 4'd0;
    end else begin
      for (int t = 0; t < 4; t++) begin
        if (admit && free_tag == 2'(t)) begin
          tag_busy[t] <= 1'b1;
        end else if (tag_release_valid && tag_release == 2'(t)) begin
          tag_busy[t] <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (admit) begin
      tag_bearer[free_tag] <= head_bearer;
      tag_rows[free_tag] <= head_rows;
      tag_base[free_tag] <= next_base;
      tag_budget[free_tag] <= budget;
    end
  end

  // RING SPACE
  // release_valid follows status_ready within the cycle, so it only selects
  // among sums that are formed without it.
  assign rows_after_release = free_rows + {1'b0, release_rows};
  assign rows_after_admit = free_rows - {1'b0, head_rows};
  assign rows_after_both = rows_after_release - {1'b0, head_rows};
  assign rows_kept = admit ? rows_after_admit : free_rows;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      free_rows <= 7'(OUT_ROWS);
      next_base <= 6'd0;
    end else begin
      if (release_valid) begin
        free_rows <= admit ? rows_after_both : rows_after_release;
      end else begin
        free_rows <= rows_kept;
      end
      if (admit) begin
        next_base <= next_base + head_rows;
      end
    end
  end

endmodule
