// Event counters, configuration copy and initialization command on the core clock.
module srg_regs_core (
  input  logic        clk,
  input  logic        rst_n,

  // configuration copy
  input  logic        config_request,
  input  logic [7:0]  config_t_reassembly,
  input  logic [23:0] config_tick_div,
  output logic        config_acknowledge,

  // counter read
  input  logic        count_request,
  input  logic [2:0]  count_index,
  output logic        count_acknowledge,
  output logic [31:0] count_value,

  // initialization command
  input  logic        init_request,
  input  logic [8:0]  init_bearer,
  input  logic [17:0] init_sn,
  output logic        init_acknowledge,

  // window state unit
  output logic [7:0]  cfg_t_reassembly,
  output logic [23:0] cfg_tick_div,
  output logic        init_cmd_valid,
  input  logic        init_cmd_ready,
  output logic [8:0]  init_cmd_bearer,
  output logic [17:0] init_cmd_sn,
  input  logic        core_ready,
  output logic        core_ready_registered,   // source of the fabric copy

  // events, one-cycle pulses
  input  logic        ev_accepted,
  input  logic        ev_out_of_window,
  input  logic        ev_seg_dropped,
  input  logic        ev_status_sent,
  input  logic        ev_expired
);

  localparam logic [7:0] T_REASSEMBLY_RESET = 8'h10;
  localparam logic [23:0] TICK_DIV_RESET = 24'h0007FF;
  localparam int COUNTERS = 5;

  // SYNCHRONIZERS
  logic config_request_sync;
  logic count_request_sync;
  logic init_request_sync;

  srg_sync u_config_request_sync (
    .clk      (clk),
    .data_in  (config_request),
    .data_out (config_request_sync)
  );

  srg_sync u_count_request_sync (
    .clk      (clk),
    .data_in  (count_request),
    .data_out (count_request_sync)
  );

  srg_sync u_init_request_sync (
    .clk      (clk),
    .data_in  (init_request),
    .data_out (init_request_sync)
  );

  // CONFIGURATION COPY
  logic config_take;
  logic config_held;                       // value taken, until the request falls

  assign config_take = config_request_sync && !config_held;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      config_held <= 1'b0;
      cfg_t_reassembly <= T_REASSEMBLY_RESET;
      cfg_tick_div <= TICK_DIV_RESET;
    end else if (config_take) begin
      config_held <= 1'b1;
      cfg_t_reassembly <= config_t_reassembly;
      cfg_tick_div <= config_tick_div;
    end else if (!config_request_sync) begin
      config_held <= 1'b0;
    end
  end

  // EVENT COUNTERS
  logic [COUNTERS-1:0] event_registered;
  logic [31:0] counter [COUNTERS];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      event_registered <= '0;
    end else begin
      event_registered <= {ev_expired, ev_status_sent, ev_seg_dropped, ev_out_of_window, ev_accepted};
    end
  end

  for (genvar index = 0; index < COUNTERS; index++) begin : g_counter
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        counter[index] <= '0;
      end else if (event_registered[index]) begin
        counter[index] <= counter[index] + 32'd1;
      end
    end
  end

  // COUNTER READ
  logic count_take;
  logic count_held;                        // value taken, until the request falls
  logic [31:0] count_selected;

  // No take during a core reset: the reset clears count_held while the fabric still holds its
  // request, and the fabric can still capture count_value for two of its edges.
  assign count_take = count_request_sync && !count_held && rst_n;

  always_comb begin
    case (count_index)
      3'd0: count_selected = counter[0];
      3'd1: count_selected = counter[1];
      3'd2: count_selected = counter[2];
      3'd3: count_selected = counter[3];
      3'd4: count_selected = counter[4];
      default: count_selected = '0;
    endcase
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count_held <= 1'b0;
    end else if (count_take) begin
      count_held <= 1'b1;
    end else if (!count_request_sync) begin
      count_held <= 1'b0;
    end
  end

  // No reset, so a core reset cannot change the value while the fabric captures it
  always_ff @(posedge clk) begin
    if (count_take) begin
      count_value <= count_selected;
    end
  end

  // INITIALIZATION COMMAND
  // The acknowledge stays high until the command is done and the request has fallen, so the
  // fabric sees completion as the falling acknowledge, also after its own reset.
  logic init_take;
  logic init_held;                         // command taken, until done and the request falls

  assign init_take = init_request_sync && !init_held;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      init_cmd_valid <= 1'b0;
      init_held <= 1'b0;
    end else begin
      if (init_take) begin
        init_cmd_valid <= 1'b1;
      end else if (init_cmd_ready) begin
        init_cmd_valid <= 1'b0;
      end
      if (init_take) begin
        init_held <= 1'b1;
      end else if (!init_request_sync && !init_cmd_valid) begin
        init_held <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (init_take) begin
      init_cmd_bearer <= init_bearer;
      init_cmd_sn <= init_sn;
    end
  end

  // CORE STATUS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      core_ready_registered <= 1'b0;
    end else begin
      core_ready_registered <= core_ready;
    end
  end

  // ACKNOWLEDGES
  // Each acknowledge to the fabric leaves from a register of its own, a cycle after the
  // state it copies, so its long wire to the west region loads none of the logic here.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      config_acknowledge <= 1'b0;
      count_acknowledge <= 1'b0;
      init_acknowledge <= 1'b0;
    end else begin
      config_acknowledge <= config_held;
      count_acknowledge <= count_held;
      init_acknowledge <= init_held;
    end
  end

endmodule
