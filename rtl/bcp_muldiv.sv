// Grant request multiply-divide unit

module bcp_muldiv
  import bcp_pkg::*;
#(
  parameter int REQUEST_BITS = $clog2(DESC_DEPTH * (2 ** FRAME_CELL_BITS - 1) + 1)
) (
  input  logic                         clk,
  input  logic                         rst_n,

  // measurement of the port under evaluation
  output logic [1:0]                   rtt_port,
  input  logic [GROUPS*RTT_BITS-1:0]   rtt_value,
  input  logic [GROUPS-1:0]            rtt_valid,

  // grant settings and partition status
  input  logic [PORTS*FRAME_BYTE_BITS-1:0] average_frame_bytes,
  input  logic [PORTS-1:0]             auto_grant,
  input  logic [PORTS*FRAME_CELL_BITS-1:0] cells_per_credit,
  input  logic [PORTS*COUNT_BITS-1:0]  base_share,

  // request to the ledger
  output logic                         request_valid,
  input  logic                         request_ready,
  output logic [$clog2(PORTS)-1:0]     request_port,
  output logic [REQUEST_BITS-1:0]      request_cells,
  output logic [REQUEST_BITS-1:0]      request_amount,
  output logic [FRAME_CELL_BITS-1:0]   request_cells_per_credit,
  output logic [COUNT_BITS-1:0]        request_base
);

  localparam int PORT_BITS = $clog2(PORTS);
  localparam int WIDE_BITS = (REQUEST_BITS > COUNT_BITS ? REQUEST_BITS : COUNT_BITS) + 1;
  localparam int CREDIT_COUNT_BITS = $clog2(DESC_DEPTH + 1);
  localparam int STEP_BITS = $clog2(DESC_DEPTH);
  localparam int TARGET_BITS = RTT_BITS + 3;
  localparam int SUM_BITS = $clog2(DESC_DEPTH * (2 ** FRAME_BYTE_BITS - 1) + 1);
  localparam logic [CREDIT_COUNT_BITS-1:0] CREDIT_LIMIT = CREDIT_COUNT_BITS'(DESC_DEPTH);
  localparam logic [STEP_BITS-1:0] LAST_STEP = STEP_BITS'(DESC_DEPTH - 1);

  typedef enum logic [2:0] {
    SELECT,
    LOAD,
    DIVIDE,
    RESULT,
    OFFER
  } state_t;

  state_t                       state;
  logic [PORT_BITS-1:0]         port;
  logic [$clog2(GROUPS)-1:0]    group;
  logic [STEP_BITS-1:0]         step;
  logic [TARGET_BITS-1:0]       target;
  logic [FRAME_BYTE_BITS-1:0]   divisor;
  logic [SUM_BITS-1:0]          bytes;
  logic [CREDIT_COUNT_BITS-1:0] credits;
  logic [REQUEST_BITS-1:0]      cells;
  logic [FRAME_CELL_BITS-1:0]   cells_per_credit_port;
  logic [COUNT_BITS-1:0]        base_port;
  logic                         enabled;

  assign group = port[PORT_BITS-1:2];
  assign rtt_port = port[1:0];

  // evaluate one port at a time, round robin
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= SELECT;
      port <= '0;
      step <= '0;
      target <= '0;
      divisor <= '0;
      bytes <= '0;
      credits <= '0;
      cells <= '0;
      cells_per_credit_port <= '0;
      base_port <= '0;
      enabled <= 1'b0;
      request_valid <= 1'b0;
      request_port <= '0;
      request_cells <= '0;
      request_amount <= '0;
      request_cells_per_credit <= '0;
      request_base <= '0;
    end else begin
      case (state)

        // wait one cycle for the group's timer select
        SELECT: begin
          state <= LOAD;
        end

        // take the operands
        LOAD: begin
          enabled <= auto_grant[port] && rtt_valid[group];
          target <= {rtt_value[group*RTT_BITS +: RTT_BITS], 3'b000};
          divisor <= average_frame_bytes[port*FRAME_BYTE_BITS +: FRAME_BYTE_BITS];
          cells_per_credit_port <= cells_per_credit[port*FRAME_CELL_BITS +: FRAME_CELL_BITS];
          base_port <= base_share[port*COUNT_BITS +: COUNT_BITS];
          bytes <= '0;
          credits <= '0;
          cells <= '0;
          step <= '0;
          state <= DIVIDE;
        end

        // add one credit per step while the RTT outlasts the frames counted
        DIVIDE: begin
          if (enabled && {{(TARGET_BITS-SUM_BITS){1'b0}}, bytes} < target && credits != CREDIT_LIMIT) begin
            bytes <= bytes + SUM_BITS'(divisor);
            credits <= credits + 1'b1;
            cells <= cells + REQUEST_BITS'(cells_per_credit_port);
          end
          step <= step + 1'b1;
          if (step == LAST_STEP) begin
            state <= RESULT;
          end
        end

        // subtract the base share
        RESULT: begin
          request_valid <= 1'b1;
          request_port <= port;
          request_cells <= cells;
          request_amount <= WIDE_BITS'(cells) > WIDE_BITS'(base_port) ? REQUEST_BITS'(WIDE_BITS'(cells) - WIDE_BITS'(base_port)) : '0;
          request_cells_per_credit <= cells_per_credit_port;
          request_base <= base_port;
          state <= OFFER;
        end

        // hand over and move to the next port
        OFFER: begin
          if (request_ready) begin
            request_valid <= 1'b0;
            port <= port + 1'b1;
            state <= SELECT;
          end
        end

        default: begin
          state <= SELECT;
        end

      endcase
    end
  end

endmodule
