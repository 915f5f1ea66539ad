`timescale 1ns/1ps

module scan_sim_tb;

  `include "scan_sim_sizes.svh"

  // TESTER TIMING
  localparam realtime SHIFT_PERIOD = 5.0;
  localparam realtime PHASE_STEP = 1.25;
  localparam realtime PHASE_TOLERANCE = 0.125;
  localparam realtime SETUP = 0.5;        // scan_in is driven and scan_out read this long before the edge
  localparam int REPORT_LIMIT = 10;

  // TESTER SIGNALS
  // Functional clocks are stopped and resets are inactive. The functional inputs hold one
  // random value for the whole run, so that capture sees varied logic.
  logic [3:0] test_clock = '0;
  logic scan_en = 1'b0;
  logic [SCAN_PORTS-1:0] scan_in = '0;
  wire [SCAN_PORTS-1:0] scan_out;
  logic [1023:0] stimulus;
  int seed = 1;
  string part = "all";

`ifdef SCAN_SIM_SLICE
  srg_slice dut (
    .clk              (test_clock[0]),
    .rst_n            (1'b1),
    .test_mode        (1'b1),
    .scan_en          (scan_en),
    .scan_in          (scan_in),
    .scan_out         (scan_out),
    .arr_valid        (stimulus[0]),
    .arr_bearer       (stimulus[7:1]),
    .arr_sn           (stimulus[25:8]),
    .arr_si           (stimulus[27:26]),
    .arr_so           (stimulus[43:28]),
    .arr_len          (stimulus[59:44]),
    .arr_keep_valid   (stimulus[60]),
    .arr_keep         (stimulus[61]),
    .arr_rx_next      (stimulus[79:62]),
    .req_valid        (stimulus[80]),
    .req_kind         (stimulus[81]),
    .req_bearer       (stimulus[88:82]),
    .req_from         (stimulus[106:89]),
    .req_to           (stimulus[124:107]),
    .req_rx_next      (stimulus[142:125]),
    .req_tag          (stimulus[144:143]),
    .rec_ready        (stimulus[145]),
    .cfg_init_valid   (stimulus[146]),
    .cfg_init_bearer  (stimulus[153:147]),
    .cfg_init_rx_next (stimulus[171:154])
  );
`else
  srg dut (
    .clk             (1'b0),
    .rst_n           (1'b1),
    .hclk            (1'b0),
    .hresetn         (1'b1),
    .pt_in_valid     (stimulus[0]),
    .pt_in_tag       (stimulus[8:1]),
    .pt_in_data      (stimulus[520:9]),
    .pdu_valid       (stimulus[521]),
    .pdu_desc        (stimulus[585:522]),
    .grant_valid     (stimulus[586]),
    .grant_bearer    (stimulus[595:587]),
    .grant_bytes     (stimulus[607:596]),
    .grant_req_ready (stimulus[608]),
    .status_ready    (stimulus[609]),
    .ahb_hsel        (stimulus[610]),
    .ahb_haddr       (stimulus[622:611]),
    .ahb_htrans      (stimulus[624:623]),
    .ahb_hwrite      (stimulus[625]),
    .ahb_hsize       (stimulus[628:626]),
    .ahb_hwdata      (stimulus[660:629]),
    .ahb_hready      (stimulus[661]),
    .test_mode       (1'b1),
    .scan_en         (scan_en),
    .scan_in         (scan_in),
    .scan_out        (scan_out),
    .test_clk0       (test_clock[0]),
    .test_clk1       (test_clock[1]),
    .test_clk2       (test_clock[2]),
    .test_clk3       (test_clock[3])
  );
`endif

  // PATTERNS
  // All values are Q values, the complement of what a flop shows on QN. Each stage inverts,
  // so a flop toggles in a shift only where its Q value xor its position parity differs from
  // its neighbour's. Patterns are therefore random runs of that sum, eight positions long on
  // average, which keeps the simulation fast and still gives every flop both values.
  logic state [CHAINS][LONGEST];                   // loaded by the next shift pass
  logic expected [CHAINS][LONGEST];                // shown by the next unload, x where unknown
  logic capture_pattern [2][CHAINS][LONGEST];
  logic capture_data [2][CHAINS][LONGEST];
  logic capture_enable [2][CHAINS][LONGEST];

  function automatic void fill_state(string kind);
    for (int c = 0; c < CHAINS; c++) begin
      logic run = 1'($urandom);
      for (int i = 0; i < LONGEST; i++) begin
        if ($urandom_range(7) == 0) begin
          run = ~run;
        end
        state[c][i] = kind == "quiet" ? chain_load_parity[c][i] : run ^ chain_load_parity[c][i];
      end
    end
  endfunction

  // ERROR COUNTS
  int state_errors = 0;
  int unload_errors = 0;
  int edge_errors = 0;
  int compared = 0;
  int masked = 0;
  int chain_state_errors [CHAINS];
  int chain_unload_errors [CHAINS];
  int chain_edge_errors [CHAINS];

  function automatic void report_state(string step, int c, int i, string flop);
    state_errors++;
    chain_state_errors[c]++;
    if (state_errors <= REPORT_LIMIT) begin
      $display("SCAN SIM state after %s: chain %0d position %0d (%s) differs from the chain list",
               step, chain_port[c], i, flop);
    end
  endfunction

  // SHIFT EDGES
  // Every scan flop logs the shift edges at its clock pin, as time after the phase-0
  // tester edge of the cycle. A chain on phase k must shift k x 1.25 ns into the cycle.
  // The first and last flop of each chain also count their edges in capture.
  realtime cycle_start = 0.0;
  realtime capture_time = 0.0;
  bit in_capture = 1'b0;
  bit logging = 1'b0;
  int shift_edges [CHAINS][2];
  int capture_edges [CHAINS][2];
  int flop_edges [CHAINS];
  realtime earliest_edge [CHAINS];
  realtime latest_edge [CHAINS];

  function automatic void note_flop_edge(int c);
    realtime offset;
    if (!logging || in_capture) begin
      return;
    end
    offset = $realtime - cycle_start;
    if (flop_edges[c] == 0 || offset < earliest_edge[c]) begin
      earliest_edge[c] = offset;
    end
    if (flop_edges[c] == 0 || offset > latest_edge[c]) begin
      latest_edge[c] = offset;
    end
    flop_edges[c]++;
    if (offset < PHASE_STEP * chain_phase[c] - PHASE_TOLERANCE
        || offset > PHASE_STEP * chain_phase[c] + PHASE_TOLERANCE) begin
      edge_errors++;
      chain_edge_errors[c]++;
      if (edge_errors <= REPORT_LIMIT) begin
        $display("SCAN SIM edge: chain %0d shifted %0.3f ns into its cycle, expected %0.3f ns",
                 chain_port[c], offset, PHASE_STEP * chain_phase[c]);
      end
    end
  endfunction

  function automatic void note_edge(int c, int end_index);
    if (!logging) begin
      return;
    end
    if (in_capture) begin
      capture_edges[c][end_index]++;
      if ($realtime != capture_time) begin
        edge_errors++;
        $display("SCAN SIM edge: chain %0d clocked at %0.3f ns in the capture window, not at %0.3f ns",
                 chain_port[c], $realtime, capture_time);
      end
      return;
    end
    shift_edges[c][end_index]++;
  endfunction

  `include "scan_sim_hooks.svh"

  // SHIFT PASS
  // Shifts LONGEST times: loads state and, when asked, compares scan_out with expected.
  // Shorter chains take padding first. Each stage inverts, so a bit that ends in position
  // j went in as its Q value xor j[0], and the value out after n shifts is position N-1-n
  // inverted n + 1 times.
  realtime next_cycle = 10.0;
  int shifts = 0;

  task automatic wait_until(realtime at);
    #(at - $realtime);
  endtask

  task automatic shift_pass(string step, bit compare);
    for (int n = 0; n < LONGEST; n++) begin
      for (int phase = 0; phase < 4; phase++) begin
        realtime edge_time = next_cycle + PHASE_STEP * phase;
        wait_until(edge_time - SETUP);
        if (phase == 0) begin
          cycle_start = next_cycle;
        end
        for (int c = 0; c < CHAINS; c++) begin
          int length = chain_length[c];
          int position = LONGEST - 1 - n;
          if (chain_phase[c] != phase) begin
            continue;
          end
          if (compare && n < length) begin
            logic value = expected[c][length - 1 - n];
            if ($isunknown(value)) begin
              masked++;
            end else begin
              compared++;
              if (scan_out[chain_port[c]] !== (value ^ chain_unload_parity[c][length - 1 - n])) begin
                unload_errors++;
                chain_unload_errors[c]++;
                if (unload_errors <= REPORT_LIMIT) begin
                  $display("SCAN SIM unload after %s: chain %0d bit %0d (position %0d) is %b, expected %b",
                           step, chain_port[c], n, length - 1 - n, scan_out[chain_port[c]], value ^ chain_unload_parity[c][length - 1 - n]);
                end
              end
            end
          end
          scan_in[chain_port[c]] = position < length ? state[c][position] ^ chain_load_parity[c][position] : 1'b0;
        end
        wait_until(edge_time);
        test_clock[(phase + 2) % 4] = 1'b0;
        test_clock[phase] = 1'b1;
      end
      next_cycle += SHIFT_PERIOD;
    end
    shifts += LONGEST;
    #(SETUP);
    $display("SCAN SIM shift pass %0d ends at %0.1f ns", shifts / LONGEST, $realtime);
  endtask

  // CAPTURE
  // The clocks stop for one period after the last shift, scan_en falls at the given offset
  // after the stopped phase-0 edge, one pulse on test_clk0 captures, the clocks stop for
  // another period and scan_en rises at the same offset.
  int captures = 0;

  task automatic capture(int pattern, realtime scan_en_offset);
    realtime stop = next_cycle;
    wait_until(stop);
    in_capture = 1'b1;
    // The scan stages in front of the slices capture the scan inputs themselves.
    scan_in = '0;
    test_clock[2] = 1'b0;
    if (scan_en_offset == 0.0) begin
      scan_en = 1'b0;
    end
    wait_until(stop + PHASE_STEP);
    test_clock[3] = 1'b0;
    if (scan_en_offset != 0.0) begin
      wait_until(stop + scan_en_offset);
      scan_en = 1'b0;
    end
    capture_time = stop + SHIFT_PERIOD;
    wait_until(capture_time);
    test_clock[0] = 1'b1;
    wait_until(capture_time + SHIFT_PERIOD / 2);
    test_clock[0] = 1'b0;
    wait_until(stop + 2 * SHIFT_PERIOD + scan_en_offset);
    scan_en = 1'b1;
    next_cycle = stop + 3 * SHIFT_PERIOD;
    wait_until(next_cycle - SETUP - 0.1);
    in_capture = 1'b0;
    captures++;

    // A closed clock gate keeps the loaded value, and an unknown gate or D masks the bit.
    for (int c = 0; c < CHAINS; c++) begin
      for (int i = 0; i < chain_length[c]; i++) begin
        case (capture_enable[pattern][c][i])
          1'b1: expected[c][i] = capture_data[pattern][c][i];
          1'b0: expected[c][i] = capture_pattern[pattern][c][i];
          default: expected[c][i] = 1'bx;
        endcase
      end
    end
  endtask

  task automatic finish_shift();
    wait_until(next_cycle);
    test_clock[2] = 1'b0;
    wait_until(next_cycle + PHASE_STEP);
    test_clock[3] = 1'b0;
  endtask

  // SEQUENCE
  initial begin
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("part=%s", part));
    void'($urandom(seed));
    for (int word = 0; word < 32; word++) begin
      stimulus[32 * word +: 32] = $urandom;
    end
    $display("SCAN SIM %0d chains, %0d flops, longest %0d, seed %0d, part %s", CHAINS, FLOPS, LONGEST, seed, part);

    // Expected capture: the netlist evaluated with the flops forced to each capture pattern,
    // scan_en low and every clock stopped. Unforced state (synchronizers, SRAM outputs) is
    // still unknown here, so whatever depends on it is masked.
    scan_in = '0;
    for (int pattern = 0; pattern < 2; pattern++) begin
      fill_state("runs");
      capture_pattern[pattern] = state;
      force_state();
      #1;
      sample_capture(pattern);
    end
    // One aligned pulse with the flops still forced gives every scan flop a known value,
    // which saves the simulator a long first pass through unknown logic.
    fill_state("quiet");
    scan_en = 1'b1;
    #1;
    test_clock = 4'b1111;
    #1;
    test_clock = 4'b0000;
    #1;
    release_state();
    logging = 1'b1;

    // A run takes all steps in one sequence, or one part of them so that parts can run side
    // by side. Each part loads, checks the loaded state and unloads once.
    if (part == "all") begin
      fill_state("runs");
      shift_pass("no unload", 1'b0);
      check_state("the flush load");
      expected = state;
      state = capture_pattern[0];
      shift_pass("the flush", 1'b1);
      check_state("load 1");
      capture(0, 0.0);
      state = capture_pattern[1];
      shift_pass("capture 1 (scan_en at 0 ns)", 1'b1);
      check_state("load 2");
      capture(1, 2.0);
      fill_state("quiet");
      shift_pass("capture 2 (scan_en at 2.0 ns)", 1'b1);
    end else begin
      case (part)
        "flush": fill_state("runs");
        "capture_at_0": state = capture_pattern[0];
        "capture_at_2": state = capture_pattern[1];
        default: $fatal(1, "SCAN SIM unknown part %s", part);
      endcase
      shift_pass("no unload", 1'b0);
      check_state("the load");
      case (part)
        "flush": expected = state;
        "capture_at_0": capture(0, 0.0);
        default: capture(1, 2.0);
      endcase
      fill_state("quiet");
      shift_pass(part, 1'b1);
    end
    finish_shift();

    // VERDICT
    for (int c = 0; c < CHAINS; c++) begin
      for (int end_index = 0; end_index < 2; end_index++) begin
        if (shift_edges[c][end_index] != shifts
            || capture_edges[c][end_index] > captures
            || (!edge_gated[c][end_index] && capture_edges[c][end_index] != captures)) begin
          edge_errors++;
          chain_edge_errors[c]++;
          $display("SCAN SIM edge: chain %0d %s flop saw %0d shift and %0d capture edges, expected %0d and %0d",
                   chain_port[c], end_index ? "last" : "first", shift_edges[c][end_index],
                   capture_edges[c][end_index], shifts, captures);
        end
      end
      if (flop_edges[c] != chain_length[c] * shifts) begin
        edge_errors++;
        chain_edge_errors[c]++;
        $display("SCAN SIM edge: chain %0d flops saw %0d shift edges, expected %0d",
                 chain_port[c], flop_edges[c], chain_length[c] * shifts);
      end
    end

    // CHAIN RESULTS
    for (int c = 0; c < CHAINS; c++) begin
      $display("SCAN SIM chain %0d %s phase %0d flops %0d edges %0d earliest %0.3f latest %0.3f errors %0d %0d %0d",
               chain_port[c], chain_group[c], chain_phase[c], chain_length[c], flop_edges[c],
               earliest_edge[c], latest_edge[c], chain_state_errors[c], chain_unload_errors[c],
               chain_edge_errors[c]);
    end
    $display("SCAN SIM %0d shifts, %0d captures, %0d unloaded bits compared, %0d masked",
             shifts, captures, compared, masked);
    $display("SCAN SIM %0d state, %0d unload and %0d edge mismatches", state_errors, unload_errors, edge_errors);
    if (state_errors + unload_errors + edge_errors != 0) begin
      $error("SCAN SIM FAIL");
    end else begin
      $display("SCAN SIM PASS");
    end
    $finish;
  end

endmodule
