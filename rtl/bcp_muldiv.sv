// Grant request multiply-divide unit

module bcp_muldiv
  import bcp_pkg::*;
#(
  parameter int REQUEST_BITS = $clog2(DESC_DEPTH * (2 ** FRAME_CELL_BITS - 1) + 1)
) (
  input  logic                         clk,
  input  logic                         rst_n,

  // port under evaluation, and the answer of the bus stages
  output logic [$clog2(PORTS)-1:0]     eval_port,
  input  logic [$clog2(PORTS)-1:0]     answer_port,
  input  logic [RTT_BITS-1:0]          answer_rtt,
  input  logic                         answer_rtt_valid,
  input  logic [FRAME_CELL_BITS-1:0]   answer_cells_per_credit,
  input  logic [COUNT_BITS-1:0]        answer_base,

  // grant settings
  input  logic [PORTS*FRAME_BYTE_BITS-1:0] average_frame_bytes,
  input  logic [PORTS-1:0]             auto_grant,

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
    SUBTRACT,
    RESULT,
    OFFER
  } state_t;

  state_t                       state;
  logic [PORT_BITS-1:0]         port;
  logic [STEP_BITS-1:0]         step;
  logic [TARGET_BITS-1:0]       target;
  logic [FRAME_BYTE_BITS-1:0]   divisor;
  logic [SUM_BITS-1:0]          bytes;
  logic [CREDIT_COUNT_BITS-1:0] credits;
  logic [REQUEST_BITS-1:0]      cells;
  logic [REQUEST_BITS-1:0]      amount;
  logic [FRAME_CELL_BITS-1:0]   cells_per_credit_port;
  logic [COUNT_BITS-1:0]        base_port;
  logic                         enabled;
  logic                         automatic_grant;

  // answer of the bus stages, registered as it arrives
  logic [PORT_BITS-1:0]         arrived_port;
  logic [RTT_BITS-1:0]          arrived_rtt;
  logic                         arrived_rtt_valid;
  logic [FRAME_CELL_BITS-1:0]   arrived_cells_per_credit;
  logic [COUNT_BITS-1:0]        arrived_base;

  // grant settings of the port in each group
  logic [GROUPS*FRAME_BYTE_BITS-1:0] group_frame_bytes;
  logic [GROUPS-1:0]            group_automatic;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      arrived_port <= '0;
      arrived_rtt <= '0;
      arrived_rtt_valid <= 1'b0;
      arrived_cells_per_credit <= '0;
      arrived_base <= '0;
    end else begin
      arrived_port <= answer_port;
      arrived_rtt <= answer_rtt;
      arrived_rtt_valid <= answer_rtt_valid;
      arrived_cells_per_credit <= answer_cells_per_credit;
      arrived_base <= answer_base;
    end
  end

  // Select the settings in two steps while the bus stages answer, because the
  // GRANT_CFG registers of all 32 ports are spread over the west end.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      group_frame_bytes <= '0;
      group_automatic <= '0;
    end else begin
      for (int index = 0; index < GROUPS; index++) begin
        group_frame_bytes[index*FRAME_BYTE_BITS +: FRAME_BYTE_BITS] <= average_frame_bytes[(GROUP_PORTS*index+int'(port[1:0]))*FRAME_BYTE_BITS +: FRAME_BYTE_BITS];
        group_automatic[index] <= auto_grant[GROUP_PORTS*index+int'(port[1:0])];
      end
    end
  end

  // evaluate one port at a time, round robin
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= SELECT;
      port <= '0;
      eval_port <= '0;
      step <= '0;
      target <= '0;
      divisor <= '0;
      bytes <= '0;
      credits <= '0;
      cells <= '0;
      amount <= '0;
      cells_per_credit_port <= '0;
      base_port <= '0;
      enabled <= 1'b0;
      automatic_grant <= 1'b0;
      request_valid <= 1'b0;
      request_port <= '0;
      request_cells <= '0;
      request_amount <= '0;
      request_cells_per_credit <= '0;
      request_base <= '0;
    end else begin
      case (state)

        // Wait for the bus stages to answer for the port. The port changes at
        // every evaluation, so the first answer that names it is a fresh one.
        SELECT: begin
          divisor <= group_frame_bytes[port[PORT_BITS-1:2]*FRAME_BYTE_BITS +: FRAME_BYTE_BITS];
          automatic_grant <= group_automatic[port[PORT_BITS-1:2]];
          if (arrived_port == port) begin
            enabled <= arrived_rtt_valid;
            target <= {arrived_rtt, 3'b000};
            cells_per_credit_port <= arrived_cells_per_credit;
            base_port <= arrived_base;
            state <= LOAD;
          end
        end

        // take the settings
        LOAD: begin
          enabled <= enabled && automatic_grant;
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
            state <= SUBTRACT;
          end
        end

        // subtract the base share
        SUBTRACT: begin
          if (WIDE_BITS'(cells) > WIDE_BITS'(base_port)) begin
            amount <= REQUEST_BITS'(WIDE_BITS'(cells) - WIDE_BITS'(base_port));
          end else begin
            amount <= '0;
          end
          state <= RESULT;
        end

        // offer the request
        RESULT: begin
          request_valid <= 1'b1;
          request_port <= port;
          request_cells <= cells;
          request_amount <= amount;
          request_cells_per_credit <= cells_per_credit_port;
          request_base <= base_port;
          state <= OFFER;
        end

        // hand over and move to the next port
        OFFER: begin
          if (request_ready) begin
            request_valid <= 1'b0;
            port <= port + 1'b1;
            eval_port <= port + 1'b1;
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
