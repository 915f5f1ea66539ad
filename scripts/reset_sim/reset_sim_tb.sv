`timescale 1ns/1ps

module reset_sim_tb;

  // SETTINGS
  real core_period_ns = 0.709;
  real fabric_period_ns = 2.5;
  real core_reset_ns = 12.5;
  real fabric_reset_ns = 10.0;
  int run_cycles = 2000;
  int settle_cycles = 5;          // after the synchronizer has released
  int ready_margin = 200;         // cycles that must follow the end of the sweep

  // CLOCKS AND RESETS
  // Both clocks start off the reset release times, so that no release meets an edge.
  logic clk = 1'b0;
  logic hclk = 1'b0;
  logic rst_n = 1'b0;
  logic hresetn = 1'b0;

  initial begin
    void'($value$plusargs("core_reset_ns=%f", core_reset_ns));
    void'($value$plusargs("fabric_reset_ns=%f", fabric_reset_ns));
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
    #0.3;
    forever begin
      hclk = 1'b1;
      #(fabric_period_ns / 2);
      hclk = 1'b0;
      #(fabric_period_ns / 2);
    end
  end

  initial begin
    #0.01;
    #(fabric_reset_ns - 0.01) hresetn = 1'b1;
  end

  initial begin
    #0.01;
    #(core_reset_ns - 0.01) rst_n = 1'b1;
  end

  // DESIGN
  // Every source is idle and every sink ready. Test inputs are held at their functional values.
  // Only the control outputs are connected, so that changes to data ports leave the bench alone.
  logic         pt_out_valid;
  logic         pdu_ready;
  logic         grant_ready;
  logic         grant_req_valid;
  logic         status_valid;
  logic         status_last;
  logic         ahb_hreadyout;
  logic         ahb_hresp;

  srg dut (
    .clk              (clk),
    .rst_n            (rst_n),
    .hclk             (hclk),
    .hresetn          (hresetn),
    .pt_in_valid      (1'b0),
    .pt_in_tag        (8'd0),
    .pt_in_data       (512'd0),
    .pt_out_valid     (pt_out_valid),
    .pdu_valid        (1'b0),
    .pdu_ready        (pdu_ready),
    .pdu_desc         (64'd0),
    .grant_valid      (1'b0),
    .grant_ready      (grant_ready),
    .grant_bearer     (9'd0),
    .grant_bytes      (12'd0),
    .grant_req_valid  (grant_req_valid),
    .grant_req_ready  (1'b1),
    .status_valid     (status_valid),
    .status_ready     (1'b1),
    .status_last      (status_last),
    .ahb_hsel         (1'b0),
    .ahb_haddr        (12'd0),
    .ahb_htrans       (2'd0),
    .ahb_hwrite       (1'b0),
    .ahb_hsize        (3'd2),
    .ahb_hwdata       (32'd0),
    .ahb_hready       (1'b1),
    .ahb_hreadyout    (ahb_hreadyout),
    .ahb_hresp        (ahb_hresp),
    .test_mode        (1'b0),
    .scan_en          (1'b0),
    .scan_in          ('0),
    .test_clk0        (1'b0),
    .test_clk1        (1'b0),
    .test_clk2        (1'b0),
    .test_clk3        (1'b0)
  );

  // CONTROL OUTPUTS
  // scan_out is not a control output: it carries the last flop of each chain, which the
  // tester reads only after a load. Its unknown bits are counted but do not fail the run.
  localparam int CORE_CONTROLS = 6;
  localparam int CONTROLS = 8;
  string names [CONTROLS] = '{"pdu_ready", "grant_ready", "grant_req_valid", "status_valid",
                              "status_last", "pt_out_valid", "ahb_hreadyout", "ahb_hresp"};
  logic [CONTROLS-1:0] controls;

  assign controls = {ahb_hresp, ahb_hreadyout,
                     pt_out_valid, status_last, status_valid, grant_req_valid, grant_ready, pdu_ready};

  // CHECKS
  // Outputs are sampled on the falling edge of their own clock, once per cycle.
  int unknown_cycles [CONTROLS] = '{default: 0};
  real first_unknown_ns [CONTROLS];
  int core_checked = 0;
  int fabric_checked = 0;
  int core_cycle = 0;
  int fabric_cycle = 0;
  int pdu_ready_cycle = -1;
  int grant_ready_cycle = -1;
  int scan_out_unknown = 0;
  bit core_released = 1'b0;
  bit fabric_released = 1'b0;
  bit running = 1'b1;

  function automatic void check_controls(int first, int last);
    for (int i = first; i <= last; i++) begin
      if ($isunknown(controls[i])) begin
        if (unknown_cycles[i] == 0) begin
          first_unknown_ns[i] = $realtime;
        end
        unknown_cycles[i]++;
      end
    end
  endfunction

  always @(posedge rst_n) core_released = 1'b1;
  always @(posedge hresetn) fabric_released = 1'b1;

  always @(negedge clk) begin
    if (running && core_released) begin
      core_cycle++;
      if (core_cycle > 2 + settle_cycles) begin
        core_checked++;
        check_controls(0, CORE_CONTROLS - 1);
        if ($isunknown(dut.scan_out)) begin
          scan_out_unknown++;
        end
      end
      if (pdu_ready === 1'b1 && pdu_ready_cycle < 0) begin
        pdu_ready_cycle = core_cycle;
      end
      if (grant_ready === 1'b1 && grant_ready_cycle < 0) begin
        grant_ready_cycle = core_cycle;
      end
    end
  end

  always @(negedge hclk) begin
    if (running && fabric_released) begin
      fabric_cycle++;
      if (fabric_cycle > 2 + settle_cycles) begin
        fabric_checked++;
        check_controls(CORE_CONTROLS, CONTROLS - 1);
      end
    end
  end

  // VERDICT
  initial begin
    int failures;
    wait (core_released);
    repeat (run_cycles) @(posedge clk);
    running = 1'b0;
    failures = 0;
    $display("RESET SIM core reset %0.2f ns, fabric reset %0.2f ns, %0d core and %0d fabric cycles checked",
             core_reset_ns, fabric_reset_ns, core_checked, fabric_checked);
    for (int i = 0; i < CONTROLS; i++) begin
      if (unknown_cycles[i] != 0) begin
        failures++;
        $display("RESET SIM X %s unknown in %0d cycles, first at %0.3f ns",
                 names[i], unknown_cycles[i], first_unknown_ns[i]);
      end
    end
    $display("RESET SIM pdu_ready first high in core cycle %0d, grant_ready in cycle %0d",
             pdu_ready_cycle, grant_ready_cycle);
    $display("RESET SIM scan_out partly unknown in %0d cycles (not a control output)", scan_out_unknown);
    if (pdu_ready_cycle < 0 || grant_ready_cycle < 0
        || run_cycles - pdu_ready_cycle < ready_margin || run_cycles - grant_ready_cycle < ready_margin) begin
      failures++;
      $display("RESET SIM the initialization sweep did not end %0d cycles before the end of the run",
               ready_margin);
    end
    if (failures != 0) begin
      $error("RESET SIM FAIL: %0d outputs unknown or checks missed", failures);
    end else begin
      $display("RESET SIM PASS");
    end
    $finish;
  end

endmodule
