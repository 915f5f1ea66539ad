// Output buffer and STATUS port.
module srg_build_buffer (
  input  logic clk,
  input  logic rst_n,

  input  logic [3:0][8:0] tag_bearer,
  input  logic [3:0][5:0] tag_rows,
  input  logic [3:0][5:0] tag_base,
  input  logic admit_valid,
  input  logic [1:0] admit_tag,

  input  logic write_valid,
  input  logic [5:0] write_address,
  input  logic [255:0] write_data,
  input  logic finish_valid,
  input  logic [1:0] finish_tag,
  input  logic [10:0] finish_length,
  input  logic finish_direct,
  input  logic [23:0] finish_header,

  output logic status_valid,
  input  logic status_ready,
  output logic [255:0] status_data,
  output logic status_last,
  output logic [8:0] status_bearer,
  output logic [11:0] status_len,
  output logic ev_status_sent,

  output logic release_valid,
  output logic [5:0] release_rows,
  output logic tag_release_valid,
  output logic [1:0] tag_release
);

  localparam int OUT_DEPTH = 4;
  localparam int META_W = 1 + 6 + 9 + 12;   // last, rows freed, bearer, length
  localparam int OUT_W = 256 + META_W;

  typedef enum logic [1:0] {
    REWRITE_IDLE,
    REWRITE_READ,
    REWRITE_WRITE
  } rewrite_state_t;

  // SRAM PORT REGISTERS
  logic memory_enable;
  logic memory_write;
  logic [5:0] memory_address;
  logic [255:0] memory_write_data;
  logic [255:0] memory_read_data;

  sram_64x256 u_buffer (
    .clk        (clk),
    .enable     (memory_enable),
    .write      (memory_write),
    .address    (memory_address),
    .write_data (memory_write_data),
    .read_data  (memory_read_data)
  );

  // PER-BUILD RESULT
  logic [3:0] done;
  logic [3:0] header_pending;
  logic [3:0][23:0] header;
  logic [3:0][10:0] length;
  logic [3:0][5:0] last_row;
  logic [5:0] finish_last_row;

  // Index of the row that holds the last byte
  assign finish_last_row = 6'((finish_length - 11'd1) >> 5);

  always_ff @(posedge clk) begin
    if (finish_valid) begin
      length[finish_tag] <= finish_length;
      last_row[finish_tag] <= finish_last_row;
      header[finish_tag] <= finish_header;
    end
  end

  // GRANT ORDER
  logic [1:0] order_head;
  logic [2:0] order_count;
  logic order_pop;

  srg_build_queue #(.WIDTH(2), .DEPTH(4)) u_order (
    .clk       (clk),
    .rst_n     (rst_n),
    .push      (admit_valid),
    .push_data (admit_tag),
    .pop       (order_pop),
    .head      (order_head),
    .count     (order_count)
  );

  // PORT ARBITRATION
  // Row writes always win because the packer pipeline never stalls. The header rewrite
  // comes next, and STATUS reads take what is left.
  rewrite_state_t rewrite_state;
  logic [1:0] rewrite_tag;
  logic [1:0] pending_pick;
  logic rewrite_read;
  logic rewrite_write;
  logic status_read;
  logic [5:0] read_index;
  logic [2:0] credit;
  logic out_pop;
  logic read_last;
  logic [5:0] read_rows_freed;
  logic [1:0] head_tag;

  assign head_tag = order_head;

  always_comb begin
    pending_pick = 2'd0;
    for (int t = 3; t >= 0; t--) begin
      if (header_pending[t]) begin
        pending_pick = 2'(t);
      end
    end
  end

  assign rewrite_read = !write_valid && rewrite_state == REWRITE_IDLE && header_pending != 4'd0;
  assign rewrite_write = !write_valid && rewrite_state == REWRITE_WRITE;
  assign status_read = !write_valid && rewrite_state == REWRITE_IDLE && header_pending == 4'd0 && order_count != 3'd0 && done[head_tag] && credit != 3'(OUT_DEPTH);
  assign read_last = read_index == last_row[head_tag];
  assign read_rows_freed = read_last ? tag_rows[head_tag] - read_index : 6'd1;
  assign order_pop = status_read && read_last;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      memory_enable <= 1'b0;
      memory_write <= 1'b0;
    end else begin
      memory_enable <= write_valid || rewrite_read || rewrite_write || status_read;
      memory_write <= write_valid || rewrite_write;
    end
  end

  logic [255:0] read_row;

  always_ff @(posedge clk) begin
    if (write_valid) begin
      memory_address <= write_address;
      memory_write_data <= write_data;
    end else if (rewrite_read) begin
      memory_address <= tag_base[pending_pick];
    end else if (rewrite_write) begin
      memory_address <= tag_base[rewrite_tag];
      memory_write_data <= {read_row[255:24], header[rewrite_tag]};
    end else if (status_read) begin
      memory_address <= tag_base[head_tag] + read_index;
    end
  end

  // HEADER REWRITE
  logic [2:0] read_flight;                  // read in the port register, the macro, the row register
  logic [2:0] read_is_status;
  logic [2:0][META_W-1:0] read_meta;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rewrite_state <= REWRITE_IDLE;
    end else begin
      case (rewrite_state)
        REWRITE_IDLE: begin
          if (rewrite_read) begin
            rewrite_state <= REWRITE_READ;
          end
        end
        REWRITE_READ: begin
          if (read_flight[1] && !read_is_status[1]) begin
            rewrite_state <= REWRITE_WRITE;
          end
        end
        REWRITE_WRITE: begin
          if (rewrite_write) begin
            rewrite_state <= REWRITE_IDLE;
          end
        end
        default: begin
          rewrite_state <= REWRITE_IDLE;
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (rewrite_read) begin
      rewrite_tag <= pending_pick;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      header_pending <= 4'd0;
      done <= 4'd0;
    end else begin
      for (int t = 0; t < 4; t++) begin
        if (finish_valid && finish_tag == 2'(t)) begin
          header_pending[t] <= !finish_direct;
          done[t] <= finish_direct;
        end else if (rewrite_write && rewrite_tag == 2'(t)) begin
          header_pending[t] <= 1'b0;
          done[t] <= 1'b1;
        end else if (order_pop && head_tag == 2'(t)) begin
          done[t] <= 1'b0;
        end
      end
    end
  end

  // STATUS READS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_index <= 6'd0;
    end else if (status_read) begin
      read_index <= read_last ? 6'd0 : read_index + 6'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_flight <= 3'd0;
    end else begin
      read_flight <= {read_flight[1:0], rewrite_read || status_read};
    end
  end

  always_ff @(posedge clk) begin
    read_is_status <= {read_is_status[1:0], status_read};
    read_meta[0] <= {read_last, read_rows_freed, tag_bearer[head_tag], 1'b0, length[head_tag]};
    read_meta[1] <= read_meta[0];
    read_meta[2] <= read_meta[1];
  end

  // The macro output goes straight into this register
  always_ff @(posedge clk) begin
    if (read_flight[1]) begin
      read_row <= memory_read_data;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credit <= 3'd0;
    end else begin
      credit <= credit + 3'(status_read) - 3'(out_pop);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tag_release_valid <= 1'b0;
    end else begin
      tag_release_valid <= order_pop;
    end
  end

  always_ff @(posedge clk) begin
    if (order_pop) begin
      tag_release <= head_tag;
    end
  end

  // STATUS PORT
  logic [OUT_W-1:0] out_head;
  logic [2:0] out_count;
  logic out_push;

  assign out_push = read_flight[2] && read_is_status[2];

  srg_build_out_queue #(.WIDTH(OUT_W), .DEPTH(OUT_DEPTH)) u_out (
    .clk       (clk),
    .rst_n     (rst_n),
    .push      (out_push),
    .push_data ({read_meta[2], read_row}),
    .pop       (out_pop),
    .head      (out_head),
    .count     (out_count)
  );

  assign status_valid = out_count != 3'd0;
  assign out_pop = status_valid && status_ready;
  assign status_data = out_head[255:0];
  assign status_len = out_head[256 +: 12];
  assign status_bearer = out_head[268 +: 9];
  assign release_rows = out_head[277 +: 6];
  assign status_last = status_valid && out_head[283];
  assign release_valid = out_pop;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ev_status_sent <= 1'b0;
    end else begin
      ev_status_sent <= out_pop && status_last;
    end
  end

endmodule
