`timescale 1ns/1ps

module reset_sim_slice_tb;

  // SETTINGS
  real core_period_ns = 0.709;
  real core_reset_ns = 12.5;
  int run_cycles = 600;
  int settle_cycles = 3;
  int ready_margin = 200;

  // CLOCK AND RESET
  // The slice reset is synchronous. It is released between edges.
  logic clk = 1'b0;
  logic rst_n = 1'b0;

  initial begin
    void'($value$plusargs("core_reset_ns=%f", core_reset_ns));
    void'($value$plusargs("cycles=%d", run_cycles));
    #0.1;
    forever begin
      clk = 1'b1;
      #(core_period_ns / 2);
      clk = 1'b0;
      #(core_period_ns / 2);
    end
  end

  initial begin
    #0.01;
    #(core_reset_ns - 0.01) rst_n = 1'b1;
  end

  // DESIGN
  // Arrivals, requests and initializations are idle and records are taken at once.
  // Only the control outputs are connected.
  logic        arr_done_valid;
  logic        req_ready;
  logic        rec_find_valid;
  logic        rec_valid;
  logic        cfg_init_ready;

  srg_slice dut (
    .clk               (clk),
    .rst_n             (rst_n),
    .test_mode         (1'b0),
    .scan_en           (1'b0),
    .scan_in           ('0),
    .arr_valid         (1'b0),
    .arr_bearer        (7'd0),
    .arr_sn            (18'd0),
    .arr_si            (2'd0),
    .arr_so            (16'd0),
    .arr_len           (16'd0),
    .arr_keep_valid    (1'b0),
    .arr_keep          (1'b0),
    .arr_rx_next       (18'd0),
    .arr_done_valid    (arr_done_valid),
    .req_valid         (1'b0),
    .req_ready         (req_ready),
    .req_kind          (1'b0),
    .req_bearer        (7'd0),
    .req_from          (18'd0),
    .req_to            (18'd0),
    .req_rx_next       (18'd0),
    .req_tag           (2'd0),
    .rec_find_valid    (rec_find_valid),
    .rec_valid         (rec_valid),
    .rec_ready         (1'b1),
    .cfg_init_valid    (1'b0),
    .cfg_init_ready    (cfg_init_ready),
    .cfg_init_bearer   (7'd0),
    .cfg_init_rx_next  (18'd0)
  );

  // CONTROL OUTPUTS
  localparam int CONTROLS = 5;
  string names [CONTROLS] = '{"arr_done_valid", "req_ready", "rec_valid", "rec_find_valid", "cfg_init_ready"};
  logic [CONTROLS-1:0] controls;

  assign controls = {cfg_init_ready, rec_find_valid, rec_valid, req_ready, arr_done_valid};

  // CHECKS
  int unknown_cycles [CONTROLS] = '{default: 0};
  real first_unknown_ns [CONTROLS];
  int checked = 0;
  int cycle = 0;
  int req_ready_cycle = -1;
  int cfg_init_ready_cycle = -1;
  bit released = 1'b0;
  bit running = 1'b1;

  always @(posedge rst_n) released = 1'b1;

  always @(negedge clk) begin
    if (running && released) begin
      cycle++;
      if (cycle > settle_cycles) begin
        checked++;
        for (int i = 0; i < CONTROLS; i++) begin
          if ($isunknown(controls[i])) begin
            if (unknown_cycles[i] == 0) begin
              first_unknown_ns[i] = $realtime;
            end
            unknown_cycles[i]++;
          end
        end
      end
      if (req_ready === 1'b1 && req_ready_cycle < 0) begin
        req_ready_cycle = cycle;
      end
      if (cfg_init_ready === 1'b1 && cfg_init_ready_cycle < 0) begin
        cfg_init_ready_cycle = cycle;
      end
    end
  end

  // VERDICT
  initial begin
    int failures;
    wait (released);
    repeat (run_cycles) @(posedge clk);
    running = 1'b0;
    failures = 0;
    $display("RESET SIM slice reset %0.2f ns, %0d cycles checked", core_reset_ns, checked);
    for (int i = 0; i < CONTROLS; i++) begin
      if (unknown_cycles[i] != 0) begin
        failures++;
        $display("RESET SIM X %s unknown in %0d cycles, first at %0.3f ns",
                 names[i], unknown_cycles[i], first_unknown_ns[i]);
      end
    end
    $display("RESET SIM req_ready first high in cycle %0d, cfg_init_ready in cycle %0d",
             req_ready_cycle, cfg_init_ready_cycle);
    if (req_ready_cycle < 0 || cfg_init_ready_cycle < 0
        || run_cycles - req_ready_cycle < ready_margin || run_cycles - cfg_init_ready_cycle < ready_margin) begin
      failures++;
      $display("RESET SIM the slice was not ready %0d cycles before the end of the run", ready_margin);
    end
    if (failures != 0) begin
      $error("RESET SIM FAIL: %0d outputs unknown or checks missed", failures);
    end else begin
      $display("RESET SIM PASS");
    end
    $finish;
  end

endmodule
