// AHB-Lite register slave on the fabric clock and the fabric half of the crossings to the core.
module srg_regs_fabric (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        reset_in_n,         // hresetn before its synchronizer

  // AHB-Lite slave
  input  logic        ahb_hsel,
  input  logic [11:0] ahb_haddr,
  input  logic [1:0]  ahb_htrans,
  input  logic        ahb_hwrite,
  input  logic [2:0]  ahb_hsize,
  input  logic [31:0] ahb_hwdata,
  input  logic        ahb_hready,
  output logic        ahb_hreadyout,
  output logic [31:0] ahb_hrdata,
  output logic        ahb_hresp,

  // core status, both from core registers
  input  logic        core_reset_n,
  input  logic        core_ready,

  // configuration copy
  output logic        config_request,
  output logic [7:0]  config_t_reassembly,
  output logic [23:0] config_tick_div,
  input  logic        config_acknowledge,

  // counter read
  output logic        count_request,
  output logic [2:0]  count_index,
  input  logic        count_acknowledge,
  input  logic [31:0] count_value,

  // initialization command
  output logic        init_request,
  output logic [8:0]  init_bearer,
  output logic [17:0] init_sn,
  input  logic        init_acknowledge
);

  // ADDRESS MAP
  localparam logic [11:0] ADDR_ID = 12'h000;
  localparam logic [11:0] ADDR_T_REASSEMBLY = 12'h004;
  localparam logic [11:0] ADDR_TICK_DIV = 12'h008;
  localparam logic [11:0] ADDR_INIT_CMD = 12'h010;
  localparam logic [11:0] ADDR_INIT_SN = 12'h014;
  localparam logic [11:0] ADDR_CNT_ACCEPTED = 12'h020;
  localparam logic [11:0] ADDR_CNT_OUT_OF_WINDOW = 12'h024;
  localparam logic [11:0] ADDR_CNT_SEG_DROPPED = 12'h028;
  localparam logic [11:0] ADDR_CNT_STATUS_SENT = 12'h02C;
  localparam logic [11:0] ADDR_CNT_EXPIRED = 12'h030;
  localparam logic [11:0] ADDR_STATE = 12'h040;

  localparam logic [31:0] ID_VALUE = 32'h5352_4701;
  localparam logic [7:0] T_REASSEMBLY_RESET = 8'h10;
  localparam logic [23:0] TICK_DIV_RESET = 24'h0007FF;
  localparam logic [2:0] SIZE_WORD = 3'd2;

  // SYNCHRONIZERS
  logic core_running;
  logic core_ready_sync;
  logic config_acknowledge_sync;
  logic count_acknowledge_sync;
  logic init_acknowledge_sync;

  srg_sync u_core_running_sync (
    .clk      (clk),
    .data_in  (core_reset_n),
    .data_out (core_running)
  );

  srg_sync u_core_ready_sync (
    .clk      (clk),
    .data_in  (core_ready),
    .data_out (core_ready_sync)
  );

  srg_sync u_config_acknowledge_sync (
    .clk      (clk),
    .data_in  (config_acknowledge),
    .data_out (config_acknowledge_sync)
  );

  srg_sync u_count_acknowledge_sync (
    .clk      (clk),
    .data_in  (count_acknowledge),
    .data_out (count_acknowledge_sync)
  );

  srg_sync u_init_acknowledge_sync (
    .clk      (clk),
    .data_in  (init_acknowledge),
    .data_out (init_acknowledge_sync)
  );

  // ADDRESS PHASE
  logic address_phase;
  logic address_word;
  logic address_counter;
  logic counter_start;

  assign address_phase = ahb_hsel && ahb_htrans[1] && ahb_hready;
  assign address_word = ahb_hsize == SIZE_WORD;
  assign address_counter = ahb_haddr >= ADDR_CNT_ACCEPTED && ahb_haddr <= ADDR_CNT_EXPIRED && ahb_haddr[1:0] == 2'b00;
  assign counter_start = address_phase && !ahb_hwrite && address_word && address_counter;

  logic phase_valid;
  logic phase_write;
  logic phase_word;
  logic [11:0] phase_address;

  // The bus may address the block in the first cycle after hresetn rises, while the synchronized
  // reset is still low, so the flops that take the address phase are cleared by the port itself.
  // hresetn rises synchronously to hclk, as AHB-Lite requires, so its release meets their setup
  // and hold like any other AHB-Lite input and needs no synchronizer here.
  always_ff @(posedge clk) begin
    if (!reset_in_n) begin
      phase_valid <= 1'b0;
    end else if (ahb_hready) begin
      phase_valid <= ahb_hsel && ahb_htrans[1];
    end
  end

  always_ff @(posedge clk) begin
    if (ahb_hready) begin
      phase_write <= ahb_hwrite;
      phase_word <= address_word;
      phase_address <= ahb_haddr;
    end
  end

  // DATA PHASE
  logic write_enable;
  logic read_enable;

  assign write_enable = phase_valid && phase_write && phase_word;
  assign read_enable = phase_valid && !phase_write && phase_word;

  // FABRIC REGISTERS
  logic [7:0] t_reassembly;
  logic [23:0] tick_div;
  logic [17:0] init_sn_register;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      t_reassembly <= T_REASSEMBLY_RESET;
      tick_div <= TICK_DIV_RESET;
      init_sn_register <= '0;
    end else if (write_enable) begin
      case (phase_address)
        ADDR_T_REASSEMBLY: t_reassembly <= ahb_hwdata[7:0];
        ADDR_TICK_DIV: tick_div <= ahb_hwdata[23:0];
        ADDR_INIT_SN: init_sn_register <= ahb_hwdata[17:0];
        default: ;
      endcase
    end
  end

  // CONFIGURATION COPY
  // A copy waits while the core is in reset and starts again once it is out, because the core
  // returns its copy to the reset values.
  logic config_dirty;
  logic config_written;
  logic config_start;

  assign config_written = write_enable && (phase_address == ADDR_T_REASSEMBLY || phase_address == ADDR_TICK_DIV);
  assign config_start = config_dirty && !config_request && !config_acknowledge_sync && core_running;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      config_dirty <= 1'b1;
      config_request <= 1'b0;
    end else begin
      config_dirty <= config_written || !core_running || (config_dirty && !config_start);
      if (config_start) begin
        config_request <= 1'b1;
      end else if (config_acknowledge_sync || !core_running) begin
        config_request <= 1'b0;
      end
    end
  end

  // Held from the request until the next one, which waits for the acknowledge to fall
  always_ff @(posedge clk) begin
    if (config_start) begin
      config_t_reassembly <= t_reassembly;
      config_tick_div <= tick_div;
    end
  end

  // COUNTER READ
  logic count_pending;
  logic count_done;
  logic ready;
  logic [31:0] count_data;

  assign count_done = count_pending && ((count_request && count_acknowledge_sync) || !core_running);

  always_ff @(posedge clk) begin
    if (!reset_in_n) begin
      count_pending <= 1'b0;
      ready <= 1'b1;
    end else if (counter_start && core_running) begin
      count_pending <= 1'b1;
      ready <= 1'b0;
    end else if (count_done) begin
      count_pending <= 1'b0;
      ready <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count_request <= 1'b0;
    end else if (count_pending && !count_request && !count_acknowledge_sync && core_running) begin
      count_request <= 1'b1;
    end else if (count_acknowledge_sync || !core_running) begin
      count_request <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (counter_start) begin
      count_index <= ahb_haddr[4:2];
    end
  end

  // A read while the core is in reset returns 0 at once
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count_data <= '0;
    end else if (counter_start && !core_running) begin
      count_data <= '0;
    end else if (count_done) begin
      count_data <= core_running ? count_value : '0;
    end
  end

  // INITIALIZATION COMMAND
  // A core reset cancels the command, because the sweep after it initializes every bearer anyway.
  logic init_busy;
  logic init_taken;
  logic init_accept;

  assign init_accept = write_enable && phase_address == ADDR_INIT_CMD && ahb_hwdata[31] && !init_busy && core_running;

  always_ff @(posedge clk) begin
    if (!rst_n || !core_running) begin
      init_busy <= 1'b0;
      init_request <= 1'b0;
      init_taken <= 1'b0;
    end else begin
      if (init_accept) begin
        init_busy <= 1'b1;
      end else if (init_taken && !init_acknowledge_sync) begin
        init_busy <= 1'b0;
      end
      if (init_busy && !init_request && !init_taken && !init_acknowledge_sync) begin
        init_request <= 1'b1;
      end else if (init_acknowledge_sync) begin
        init_request <= 1'b0;
      end
      if (init_request && init_acknowledge_sync) begin
        init_taken <= 1'b1;
      end else if (!init_acknowledge_sync) begin
        init_taken <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (init_accept) begin
      init_bearer <= ahb_hwdata[8:0];
      init_sn <= init_sn_register;
    end
  end

  // READ DATA
  logic [31:0] read_value;

  always_comb begin
    read_value = '0;
    case (phase_address)
      ADDR_ID: read_value = ID_VALUE;
      ADDR_T_REASSEMBLY: read_value[7:0] = t_reassembly;
      ADDR_TICK_DIV: read_value[23:0] = tick_div;
      ADDR_INIT_CMD: read_value[31] = init_busy;
      ADDR_INIT_SN: read_value[17:0] = init_sn_register;
      ADDR_CNT_ACCEPTED: read_value = count_data;
      ADDR_CNT_OUT_OF_WINDOW: read_value = count_data;
      ADDR_CNT_SEG_DROPPED: read_value = count_data;
      ADDR_CNT_STATUS_SENT: read_value = count_data;
      ADDR_CNT_EXPIRED: read_value = count_data;
      ADDR_STATE: read_value[0] = core_ready_sync && core_running;
      default: ;
    endcase
  end

  assign ahb_hrdata = read_enable ? read_value : '0;

  // RESPONSE
  // HREADYOUT is registered, so that no clocked input reaches it within a cycle. hresetn sets the
  // register asynchronously, as it clears the fabric reset synchronizer, so that ahb_hreadyout is
  // high from the fall of hresetn and for as long as it stays low, as AHB-Lite requires during
  // reset. hresetn releases the set synchronously to hclk. ahb_hreadyout is low from the first
  // edge after the release until the edge after the synchronized reset follows, so that a
  // transfer taken in that time waits in its data phase until the registers leave reset.
  // Otherwise it takes the value that ready takes.
  logic hreadyout;

  always_ff @(posedge clk or negedge reset_in_n) begin
    if (!reset_in_n) begin
      hreadyout <= 1'b1;
    end else begin
      hreadyout <= rst_n && !(counter_start && core_running) && (ready || count_done);
    end
  end

  assign ahb_hreadyout = hreadyout;
  assign ahb_hresp = 1'b0;

endmodule
