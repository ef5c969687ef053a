// Lending ledger of the eight groups

module bcp_ledger
  import bcp_pkg::*;
#(
  parameter int REQUEST_BITS = $clog2(DESC_DEPTH * (2 ** FRAME_CELL_BITS - 1) + 1)
) (
  input  logic                         clk,
  input  logic                         rst_n,

  // request from the multiply-divide unit
  input  logic                         request_valid,
  output logic                         request_ready,
  input  logic [$clog2(PORTS)-1:0]     request_port,
  input  logic [REQUEST_BITS-1:0]      request_cells,
  input  logic [REQUEST_BITS-1:0]      request_amount,
  input  logic [FRAME_CELL_BITS-1:0]   request_cells_per_credit,
  input  logic [COUNT_BITS-1:0]        request_base,

  // partition status
  input  logic [PORTS*COUNT_BITS-1:0]  held,
  input  logic [PORTS*COUNT_BITS-1:0]  base_share,
  input  logic [GROUPS-1:0]            lend_ack,

  // grant bus
  output logic                         bus_lend_valid,
  output logic [$clog2(GROUPS)-1:0]    bus_lend_group,
  output logic [1:0]                   bus_lend_port,
  output logic [COUNT_BITS-1:0]        bus_lend_cells,

  // register view
  output logic [PORTS*COUNT_BITS-1:0]  grant,
  output logic [PORTS*COUNT_BITS-1:0]  requested,
  output logic [GROUPS*COUNT_BITS-1:0] lendable
);

  localparam int PORT_BITS = $clog2(PORTS);
  localparam int GROUP_BITS = $clog2(GROUPS);
  localparam int SUM_BITS = COUNT_BITS + 2;
  localparam int STEP_BITS = $clog2(DESC_DEPTH);
  localparam int LIMIT_BITS = COUNT_BITS + 1;
  localparam int WIDE_BITS = (REQUEST_BITS > COUNT_BITS ? REQUEST_BITS : COUNT_BITS) + 1;
  localparam logic [SUM_BITS:0] POOL_CELLS = (SUM_BITS+1)'(CELLS);
  localparam logic [STEP_BITS-1:0] LAST_STEP = STEP_BITS'(DESC_DEPTH - 1);
  localparam logic [2:0] SUM_DONE = 3'd7;
  localparam logic [COUNT_BITS-1:0] COUNT_MAX = '1;

  typedef enum logic [2:0] {
    IDLE,
    WAIT_ACK,
    SUM,
    LIMIT,
    CLIP,
    COMMIT
  } state_t;

  // cut grants awaiting the partition, at most one per group
  logic [GROUPS-1:0]          outstanding;
  logic [GROUPS-1:0]          cut_pending;
  logic [GROUPS*2-1:0]        cut_port;
  logic [GROUPS*COUNT_BITS-1:0] cut_grant;

  // scan over the ports
  logic [PORT_BITS-1:0]       scan_port;
  logic [PORT_BITS-1:0]       fetch_port;
  logic [COUNT_BITS-1:0]      fetch_held;
  logic [COUNT_BITS-1:0]      fetch_base;
  logic [COUNT_BITS-1:0]      fetch_grant;
  logic [PORT_BITS-1:0]       count_port;
  logic [COUNT_BITS-1:0]      count_cells;
  logic [COUNT_BITS-1:0]      count_base;
  logic [COUNT_BITS-1:0]      borrowed;
  logic [GROUP_BITS-1:0]      total_group;
  logic                       total_done;
  logic [SUM_BITS-1:0]        total_used;
  logic [SUM_BITS-1:0]        total_base;
  logic [SUM_BITS-1:0]        total_others;
  logic [SUM_BITS:0]          total_left;

  // sequencer
  state_t                     state;
  logic [PORT_BITS-1:0]       port;
  logic [GROUP_BITS-1:0]      group;
  logic [REQUEST_BITS-1:0]    cells;
  logic [REQUEST_BITS-1:0]    amount;
  logic [FRAME_CELL_BITS-1:0] cells_per_credit;
  logic [COUNT_BITS-1:0]      base;
  logic [2:0]                 sum_step;
  logic [STEP_BITS-1:0]       step;
  logic [SUM_BITS-1:0]        others;
  logic [SUM_BITS-1:0]        group_base;
  logic [LIMIT_BITS-1:0]      limit;
  logic [SUM_BITS:0]          available;
  logic [COUNT_BITS-1:0]      new_grant;
  logic [COUNT_BITS-1:0]      old_grant;

  assign group = port[PORT_BITS-1:2];
  assign request_ready = state == IDLE;

  // grant a port counts at: the old one while its cut is unacknowledged
  function automatic logic [COUNT_BITS-1:0] counted_grant(input logic [PORT_BITS-1:0] index);
    logic [GROUP_BITS-1:0] index_group;
    index_group = index[PORT_BITS-1:2];
    if (cut_pending[index_group] && cut_port[index_group*2 +: 2] == index[1:0]) begin
      counted_grant = cut_grant[index_group*COUNT_BITS +: COUNT_BITS];
    end else begin
      counted_grant = grant[index*COUNT_BITS +: COUNT_BITS];
    end
  endfunction

  // fetch one port a cycle
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      scan_port <= '0;
      fetch_port <= '0;
      fetch_held <= '0;
      fetch_base <= '0;
      fetch_grant <= '0;
    end else begin
      if (state == SUM && sum_step == '0) begin
        scan_port <= {group, 2'b00};
      end else begin
        scan_port <= scan_port + 1'b1;
      end
      fetch_port <= scan_port;
      fetch_held <= held[scan_port*COUNT_BITS +: COUNT_BITS];
      fetch_base <= base_share[scan_port*COUNT_BITS +: COUNT_BITS];
      fetch_grant <= counted_grant(scan_port);
    end
  end

  assign borrowed = fetch_held > fetch_base ? fetch_held - fetch_base : '0;

  // count the port at the larger of its grant and its borrowed cells
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count_port <= '0;
      count_cells <= '0;
      count_base <= '0;
    end else begin
      count_port <= fetch_port;
      count_cells <= fetch_grant > borrowed ? fetch_grant : borrowed;
      count_base <= fetch_base;
    end
  end

  // add up each group, leaving out the port under evaluation
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      total_group <= '0;
      total_done <= 1'b0;
      total_used <= '0;
      total_base <= '0;
      total_others <= '0;
    end else begin
      total_group <= count_port[PORT_BITS-1:2];
      total_done <= count_port[1:0] == 2'd3;
      if (count_port[1:0] == 2'd0) begin
        total_used <= SUM_BITS'(count_cells);
        total_base <= SUM_BITS'(count_base);
        total_others <= count_port == port ? '0 : SUM_BITS'(count_cells);
      end else begin
        total_used <= total_used + SUM_BITS'(count_cells);
        total_base <= total_base + SUM_BITS'(count_base);
        if (count_port != port) begin
          total_others <= total_others + SUM_BITS'(count_cells);
        end
      end
    end
  end

  assign total_left = POOL_CELLS - {1'b0, total_base} - {1'b0, total_used};

  // cells each group can still lend
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lendable <= '0;
    end else if (total_done) begin
      if (total_left[SUM_BITS]) begin
        lendable[total_group*COUNT_BITS +: COUNT_BITS] <= '0;
      end else begin
        lendable[total_group*COUNT_BITS +: COUNT_BITS] <= COUNT_BITS'(total_left);
      end
    end
  end

  assign available = POOL_CELLS - {1'b0, group_base} - {1'b0, others};
  assign new_grant = WIDE_BITS'(cells) > WIDE_BITS'(base) ? COUNT_BITS'(WIDE_BITS'(cells) - WIDE_BITS'(base)) : '0;
  assign old_grant = grant[port*COUNT_BITS +: COUNT_BITS];

  // evaluate one request at a time
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= IDLE;
      port <= '0;
      cells <= '0;
      amount <= '0;
      cells_per_credit <= '0;
      base <= '0;
      sum_step <= '0;
      others <= '0;
      group_base <= '0;
      limit <= '0;
      step <= '0;
      outstanding <= '0;
      cut_pending <= '0;
      cut_port <= '0;
      cut_grant <= '0;
      grant <= '0;
      requested <= '0;
      bus_lend_valid <= 1'b0;
      bus_lend_group <= '0;
      bus_lend_port <= '0;
      bus_lend_cells <= '0;
    end else begin
      bus_lend_valid <= 1'b0;

      // close the group's last write
      for (int index = 0; index < GROUPS; index++) begin
        if (lend_ack[index]) begin
          outstanding[index] <= 1'b0;
          cut_pending[index] <= 1'b0;
        end
      end

      case (state)

        // take a request
        IDLE: begin
          if (request_valid) begin
            port <= request_port;
            cells <= request_cells;
            amount <= request_amount;
            cells_per_credit <= request_cells_per_credit;
            base <= request_base;
            state <= WAIT_ACK;
          end
        end

        // hold while the group's last grant write is unacknowledged
        WAIT_ACK: begin
          sum_step <= '0;
          if (!outstanding[group]) begin
            state <= SUM;
          end
        end

        // Restart the scan at the group and take its totals seven cycles later,
        // when the fourth port has passed the two fetch stages and the adder.
        SUM: begin
          sum_step <= sum_step + 1'b1;
          if (sum_step == SUM_DONE) begin
            others <= total_others;
            group_base <= total_base;
            state <= LIMIT;
          end
        end

        // cells this port may reach
        LIMIT: begin
          if (available[SUM_BITS]) begin
            limit <= LIMIT_BITS'(base);
          end else begin
            limit <= LIMIT_BITS'(base) + LIMIT_BITS'(available);
          end
          step <= '0;
          state <= CLIP;
        end

        // drop whole credits until the request fits
        CLIP: begin
          if (WIDE_BITS'(cells) > WIDE_BITS'(limit)) begin
            if (WIDE_BITS'(cells) > WIDE_BITS'(cells_per_credit)) begin
              cells <= cells - REQUEST_BITS'(cells_per_credit);
            end else begin
              cells <= '0;
            end
          end
          step <= step + 1'b1;
          if (step == LAST_STEP) begin
            state <= COMMIT;
          end
        end

        // send a changed grant, keeping a cut one counted until its acknowledge
        COMMIT: begin
          if ((WIDE_BITS'(amount) >> COUNT_BITS) != '0) begin
            requested[port*COUNT_BITS +: COUNT_BITS] <= COUNT_MAX;
          end else begin
            requested[port*COUNT_BITS +: COUNT_BITS] <= COUNT_BITS'(amount);
          end
          if (new_grant != old_grant) begin
            grant[port*COUNT_BITS +: COUNT_BITS] <= new_grant;
            outstanding[group] <= 1'b1;
            cut_pending[group] <= new_grant < old_grant;
            cut_port[group*2 +: 2] <= port[1:0];
            cut_grant[group*COUNT_BITS +: COUNT_BITS] <= old_grant;
            bus_lend_valid <= 1'b1;
            bus_lend_group <= group;
            bus_lend_port <= port[1:0];
            bus_lend_cells <= new_grant;
          end
          state <= IDLE;
        end

        default: begin
          state <= IDLE;
        end

      endcase
    end
  end

endmodule
