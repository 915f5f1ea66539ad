// Arrival pipeline: bitmap and segment read-modify-write, then the received run around the SN.
module srg_slice_arrival (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         running,

  // ARRIVAL PORTS
  input  logic         arr_valid,
  input  logic [6:0]   arr_bearer,
  input  logic [17:0]  arr_sn,
  input  logic [1:0]   arr_si,
  input  logic [15:0]  arr_so,
  input  logic [15:0]  arr_len,
  input  logic         arr_keep_valid,
  input  logic         arr_keep,
  input  logic [10:0]  arr_base,        // arr_rx_next[10:0]

  // SRAM PORT
  output logic         read_request,
  output logic [7:0]   read_address,
  output logic         write_soon,
  output logic         write_slot,
  output logic [7:0]   write_address,
  output logic [511:0] write_data,
  output logic [63:0]  segment_data,
  input  logic [511:0] bitmap_read_data,
  input  logic [63:0]  segment_read_data,
  input  logic         bitmap_hit,
  input  logic [511:0] bitmap_last_write,

  // RESULT PORTS
  output logic         arr_done_valid,
  output logic [6:0]   arr_done_bearer,
  output logic [17:0]  arr_done_sn,
  output logic         arr_done_set,
  output logic         arr_done_seg_drop,
  output logic         arr_done_hole,
  output logic [17:0]  arr_done_run_lo,
  output logic [17:0]  arr_done_run_hi,
  output logic         arr_done_lo_open,
  output logic         arr_done_hi_open,

  output logic         next_in_flight   // an arrival will sit in cycles 1 to 3 next cycle
);

  assign read_request = arr_valid && running;
  assign read_address = {arr_bearer, arr_sn[9]};

  // CYCLES 1 TO 3
  logic        stage1_valid;
  logic [6:0]  stage1_bearer;
  logic [17:0] stage1_sn;
  logic [1:0]  stage1_si;
  logic [15:0] stage1_so;
  logic [15:0] stage1_len;
  logic        stage2_valid;
  logic [6:0]  stage2_bearer;
  logic [17:0] stage2_sn;
  logic [1:0]  stage2_si;
  logic [15:0] stage2_so;
  logic [16:0] stage2_end;
  logic        stage3_valid;
  logic [6:0]  stage3_bearer;
  logic [17:0] stage3_sn;
  logic [1:0]  stage3_si;
  logic [15:0] stage3_so;
  logic [16:0] stage3_end;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage1_valid <= 1'b0;
      stage2_valid <= 1'b0;
      stage3_valid <= 1'b0;
    end else begin
      stage1_valid <= read_request;
      stage2_valid <= stage1_valid;
      stage3_valid <= stage2_valid;
    end
  end

  // The arrival bus changes only with a descriptor, so its capture needs no enable
  always_ff @(posedge clk) begin
    stage1_bearer <= arr_bearer;
    stage1_sn <= arr_sn;
    stage1_si <= arr_si;
    stage1_so <= arr_so;
    stage1_len <= arr_len;
  end

  always_ff @(posedge clk) begin
    if (stage1_valid) begin
      stage2_bearer <= stage1_bearer;
      stage2_sn <= stage1_sn;
      stage2_si <= stage1_si;
      stage2_so <= stage1_so;
      stage2_end <= {1'b0, stage1_so} + {1'b0, stage1_len};
    end
    if (stage2_valid) begin
      stage3_bearer <= stage2_bearer;
      stage3_sn <= stage2_sn;
      stage3_si <= stage2_si;
      stage3_so <= stage2_so;
      stage3_end <= stage2_end;
    end
  end

  assign next_in_flight = read_request || stage1_valid || stage2_valid;
  assign write_soon = stage2_valid;
  assign write_slot = stage3_valid;

  // MERGE
  logic [63:0]  entry;
  logic [63:0]  merged_entry;
  logic [511:0] word;
  logic         received;
  logic         complete;
  logic         dropped;
  logic         discarded;
  logic         hole;
  logic         verdict;
  logic         keep;

  // An initialization clears the entry before any arrival of its bearer can read it.
  // Only the word needs the last-write check.
  assign entry = segment_read_data;
  assign word = bitmap_hit ? bitmap_last_write : bitmap_read_data;
  assign received = word[stage3_sn[8:0]] == stage3_sn[10];

  srg_slice_segment u_segment (
    .entry      (entry),
    .sn         (stage3_sn),
    .si         (stage3_si),
    .offset     (stage3_so),
    .end_offset (stage3_end),
    .received   (received),
    .next_entry (merged_entry),
    .complete   (complete),
    .dropped    (dropped),
    .discarded  (discarded),
    .hole       (hole)
  );

  assign verdict = stage3_valid && arr_keep_valid;
  assign keep = verdict && arr_keep;
  assign write_address = {stage3_bearer, stage3_sn[9]};

  // The arrival always writes in its slot, and a dropped one writes the word and entry back unchanged.
  // The verdict then reaches only the data and never the write enables, which keeps its port path short.
  assign segment_data = keep ? merged_entry : entry;

  for (genvar j = 0; j < 512; j++) begin : g_merge
    assign write_data[j] = (keep && complete && stage3_sn[8:0] == 9'(j)) ? stage3_sn[10] : word[j];
  end

  // CYCLE 4: RUN STOPS
  logic        stage4_valid;
  logic [6:0]  stage4_bearer;
  logic [17:0] stage4_sn;
  logic        stage4_set;
  logic        stage4_drop;
  logic        stage4_hole;
  logic [10:0] stage4_base;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage4_valid <= 1'b0;
    end else begin
      stage4_valid <= verdict;
    end
  end

  always_ff @(posedge clk) begin
    if (verdict) begin
      stage4_bearer <= stage3_bearer;
      stage4_sn <= stage3_sn;
      stage4_set <= keep && (complete || discarded);
      stage4_drop <= keep && (dropped || discarded);
      stage4_hole <= keep && hole;
      stage4_base <= arr_base;
    end
  end

  // The merged word is read back from the write data register, which no write replaces before cycle 6
  logic [511:0] parity;
  logic [511:0] below_sn;
  logic [511:0] missing;
  logic         same_word;
  logic         piece_first;
  logic         piece_third;
  logic [512:0] stop_above;
  logic [512:0] stop_below;

  srg_slice_lap_parity u_parity (
    .word   (stage4_sn[9]),
    .base   (stage4_base),
    .parity (parity)
  );

  srg_slice_thermometer u_below_sn (
    .value (stage4_sn[8:0]),
    .below (below_sn)
  );

  assign missing = bitmap_last_write ^ parity;
  assign same_word = stage4_sn[9] == stage4_base[9];
  assign piece_first = same_word && stage4_sn[8:0] >= stage4_base[8:0];
  assign piece_third = same_word && stage4_sn[8:0] < stage4_base[8:0];

  // In the start word, parity xor base[10] is the base thermometer
  for (genvar j = 0; j < 512; j++) begin : g_stop
    assign stop_above[j] = (missing[j] && !below_sn[j]) || (piece_third && !(parity[j] ^ stage4_base[10]));
    assign stop_below[511 - j] = (missing[j] && below_sn[j]) || (piece_first && (parity[j] ^ stage4_base[10]));
  end

  assign stop_above[512] = 1'b1;
  assign stop_below[512] = 1'b1;

  // CYCLES 5 TO 7: ENCODE
  logic        stage5_valid;
  logic [6:0]  stage5_bearer;
  logic [17:0] stage5_sn;
  logic        stage5_set;
  logic        stage5_drop;
  logic        stage5_hole;
  logic [8:0]  stage5_start;
  logic [9:0]  stage5_end;
  logic [512:0] stage5_above;
  logic [512:0] stage5_below;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage5_valid <= 1'b0;
    end else begin
      stage5_valid <= stage4_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (stage4_valid) begin
      stage5_bearer <= stage4_bearer;
      stage5_sn <= stage4_sn;
      stage5_set <= stage4_set;
      stage5_drop <= stage4_drop;
      stage5_hole <= stage4_hole;
      stage5_start <= piece_first ? stage4_base[8:0] : 9'd0;
      stage5_end <= piece_third ? {1'b0, stage4_base[8:0]} : 10'd512;
      stage5_above <= stop_above;
      stage5_below <= stop_below;
    end
  end

  logic       above_valid;
  logic [9:0] above_index;
  logic [9:0] below_index;

  srg_slice_first_one u_above (
    .clk       (clk),
    .rst_n     (rst_n),
    .in_valid  (stage5_valid),
    .vector    (stage5_above),
    .out_valid (above_valid),
    .index     (above_index)
  );

  srg_slice_first_one u_below (
    .clk       (clk),
    .rst_n     (rst_n),
    .in_valid  (stage5_valid),
    .vector    (stage5_below),
    .out_valid (),
    .index     (below_index)
  );

  logic [6:0]  stage6_bearer;
  logic [17:0] stage6_sn;
  logic        stage6_set;
  logic        stage6_drop;
  logic        stage6_hole;
  logic [8:0]  stage6_start;
  logic [9:0]  stage6_end;
  logic [6:0]  stage7_bearer;
  logic [17:0] stage7_sn;
  logic        stage7_set;
  logic        stage7_drop;
  logic        stage7_hole;
  logic [8:0]  stage7_start;
  logic [9:0]  stage7_end;
  logic        stage6_valid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage6_valid <= 1'b0;
    end else begin
      stage6_valid <= stage5_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (stage5_valid) begin
      stage6_bearer <= stage5_bearer;
      stage6_sn <= stage5_sn;
      stage6_set <= stage5_set;
      stage6_drop <= stage5_drop;
      stage6_hole <= stage5_hole;
      stage6_start <= stage5_start;
      stage6_end <= stage5_end;
    end
    if (stage6_valid) begin
      stage7_bearer <= stage6_bearer;
      stage7_sn <= stage6_sn;
      stage7_set <= stage6_set;
      stage7_drop <= stage6_drop;
      stage7_hole <= stage6_hole;
      stage7_start <= stage6_start;
      stage7_end <= stage6_end;
    end
  end

  // CYCLE 7: RESULT
  logic [9:0] low_position;
  logic [8:0] next_word_base;

  // The lower stop list is reversed, and its bit 512 stands for position -1
  assign low_position = 10'd512 - below_index;
  assign next_word_base = stage7_sn[17:9] + 9'd1;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      arr_done_valid <= 1'b0;
    end else begin
      arr_done_valid <= above_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (above_valid) begin
      arr_done_bearer <= stage7_bearer;
      arr_done_sn <= stage7_sn;
      arr_done_set <= stage7_set;
      arr_done_seg_drop <= stage7_drop;
      arr_done_hole <= stage7_hole;
      arr_done_run_lo <= {stage7_sn[17:9], low_position[8:0]};
      arr_done_run_hi <= above_index[9] ? {next_word_base, 9'd0} : {stage7_sn[17:9], above_index[8:0]};
      arr_done_lo_open <= low_position == {1'b0, stage7_start};
      arr_done_hi_open <= above_index == stage7_end;
    end
  end

endmodule
