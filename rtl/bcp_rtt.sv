// Round-trip timers of one port group

module bcp_rtt
  import bcp_pkg::*;
(
  input  logic                         clk,
  input  logic                         rst_n,
  input  logic                         scan_en,

  // echo events from the MACs
  input  logic [GROUP_PORTS-1:0]       echo_tx,
  input  logic [GROUP_PORTS-1:0]       echo_rx,

  // last measurement of each port, selected by the bus stage
  output logic [GROUP_PORTS*RTT_BITS-1:0] results,
  output logic [GROUP_PORTS-1:0]       measured
);

  localparam logic [RTT_BITS-1:0] RTT_MAX = '1;

  logic [GROUP_PORTS-1:0] tx_event;
  logic [GROUP_PORTS-1:0] rx_event;
  logic [GROUP_PORTS-1:0] running;
  logic [GROUP_PORTS-1:0] timer_enable;
  logic [GROUP_PORTS-1:0] result_enable;
  logic [GROUP_PORTS-1:0] timer_clk;
  logic [GROUP_PORTS-1:0] result_clk;

  // register echo events at the pins
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tx_event <= '0;
      rx_event <= '0;
    end else begin
      tx_event <= echo_tx;
      rx_event <= echo_rx;
    end
  end

  // track echoes in flight and valid measurements
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      running <= '0;
      measured <= '0;
    end else begin
      running <= tx_event | (running & ~rx_event);
      measured <= measured | (running & rx_event);
    end
  end

  for (genvar port = 0; port < GROUP_PORTS; port++) begin : timers

    // gate each timer and its result
    logic [RTT_BITS-1:0] timer;
    logic [RTT_BITS-1:0] result;

    assign timer_enable[port] = !rst_n || tx_event[port] || (running[port] && timer != RTT_MAX);
    assign result_enable[port] = !rst_n || (running[port] && rx_event[port]);

    bcp_clock_gate u_timer_gate (
      .clk         (clk),
      .enable      (timer_enable[port]),
      .test_enable (scan_en),
      .gated_clk   (timer_clk[port])
    );

    bcp_clock_gate u_result_gate (
      .clk         (clk),
      .enable      (result_enable[port]),
      .test_enable (scan_en),
      .gated_clk   (result_clk[port])
    );

    // restart on an echo, count up to saturation
    always_ff @(posedge timer_clk[port]) begin
      if (!rst_n) begin
        timer <= '0;
      end else if (tx_event[port]) begin
        timer <= RTT_BITS'(1);
      end else if (running[port] && timer != RTT_MAX) begin
        timer <= timer + 1'b1;
      end
    end

    // keep the count at the reply
    always_ff @(posedge result_clk[port]) begin
      if (!rst_n) begin
        result <= '0;
      end else if (running[port] && rx_event[port]) begin
        result <= timer;
      end
    end

    assign results[port*RTT_BITS +: RTT_BITS] = result;

  end

endmodule
