// Bearer initialization: writes both bitmap words and clears the segment entry.
module srg_slice_init (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        allowed,          // next cycle finds no scan and no arrival in flight
  input  logic        cfg_init_valid,
  output logic        cfg_init_ready,
  input  logic [6:0]  cfg_init_bearer,
  input  logic [10:0] cfg_init_base,    // cfg_init_rx_next[10:0]
  input  logic        grant,
  output logic        busy,
  output logic        accept,
  output logic [7:0]  address,
  output logic        segment,
  output logic        word,
  output logic [10:0] base
);

  logic [6:0] bearer;

  assign accept = cfg_init_valid && cfg_init_ready;

  // Ready is registered for the port budget, and drops for the cycle after each command.
  // An arrival in flight would delay the first write past the next arrival of the same bearer.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cfg_init_ready <= 1'b0;
    end else begin
      cfg_init_ready <= allowed && !busy && !accept;
    end
  end
  assign address = {bearer, word};
  assign segment = !word;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      busy <= 1'b0;
      word <= 1'b0;
    end else if (accept) begin
      busy <= 1'b1;
      word <= 1'b0;
    end else if (busy && grant) begin
      busy <= !word;
      word <= !word;
    end
  end

  always_ff @(posedge clk) begin
    if (accept) begin
      bearer <= cfg_init_bearer;
      base <= cfg_init_base;
    end
  end

endmodule
