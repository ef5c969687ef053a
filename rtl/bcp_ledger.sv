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

  // port scanned, and the answer of the bus stages with each group's acknowledges
  output logic [$clog2(PORTS)-1:0]     scan_port,
  input  logic [$clog2(PORTS)-1:0]     answer_port,
  input  logic [COUNT_BITS-1:0]        answer_held,
  input  logic [COUNT_BITS-1:0]        answer_base,
  input  logic [GROUPS-1:0]            lend_ack,

  // groups with a request, an evaluation or an unacknowledged grant write
  output logic [GROUPS-1:0]            lend_busy,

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
  localparam int RING_CYCLES = 2 * GROUPS;
  localparam logic [4:0] SUM_DONE = 5'(8 + RING_CYCLES);
  localparam logic [COUNT_BITS-1:0] COUNT_MAX = '1;

  typedef enum logic [2:0] {
    IDLE,
    WAIT_ACK,
    SUM,
    LIMIT,
    CLIP,
    DECIDE,
    COMMIT
  } state_t;

  // cut grants awaiting the partition, at most one per group
  logic [GROUPS-1:0]          outstanding;
  logic [GROUPS-1:0]          cut_pending;
  logic [GROUPS*2-1:0]        cut_port;
  logic [GROUPS*COUNT_BITS-1:0] cut_grant;

  // scan over the ports
  logic [PORT_BITS-1:0]       arrived_port;
  logic [COUNT_BITS-1:0]      arrived_held;
  logic [COUNT_BITS-1:0]      arrived_base;
  logic [GROUPS-1:0]          arrived_ack;
  logic [GROUPS*COUNT_BITS-1:0] arrived_lanes;
  logic [PORT_BITS-1:0]       fetch_port;
  logic [COUNT_BITS-1:0]      fetch_borrowed;
  logic [COUNT_BITS-1:0]      fetch_base;
  logic [COUNT_BITS-1:0]      fetch_grant;
  logic [GROUP_BITS-1:0]      count_group;
  logic                       count_first;
  logic                       count_last;
  logic [COUNT_BITS-1:0]      count_cells;
  logic [COUNT_BITS-1:0]      count_others;
  logic [COUNT_BITS-1:0]      count_base;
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
  logic [4:0]                 sum_step;
  logic [STEP_BITS-1:0]       step;
  logic [SUM_BITS:0]          available;
  logic [LIMIT_BITS-1:0]      limit;
  logic [PORTS-1:0]           port_select;
  logic [GROUPS*COUNT_BITS-1:0] old_lanes;
  logic [COUNT_BITS-1:0]      new_grant;
  logic [COUNT_BITS-1:0]      old_grant;
  logic [COUNT_BITS-1:0]      new_requested;

  assign group = port[PORT_BITS-1:2];
  assign request_ready = state == IDLE;

  // Mark a group busy from its request until the acknowledge of its grant write.
  // The request waits at least eight cycles before it is taken, so a settings
  // write that the register port passed just before is applied at the partition
  // before the sum reads the base shares of the group.
  always_comb begin
    lend_busy = outstanding;
    if (request_valid) begin
      lend_busy[request_port[PORT_BITS-1:2]] = 1'b1;
    end
    if (state != IDLE) begin
      lend_busy[group] = 1'b1;
    end
  end

  // Grant a port counts at: the old one while its cut is unacknowledged. The
  // grant comes from lanes selected a cycle before, which is exact during a
  // sum because no grant changes then.
  function automatic logic [COUNT_BITS-1:0] counted_grant(input logic [PORT_BITS-1:0] index,
                                                          input logic [GROUPS*COUNT_BITS-1:0] lanes);
    logic [GROUP_BITS-1:0] index_group;
    index_group = index[PORT_BITS-1:2];
    if (cut_pending[index_group] && cut_port[index_group*2 +: 2] == index[1:0]) begin
      counted_grant = cut_grant[index_group*COUNT_BITS +: COUNT_BITS];
    end else begin
      counted_grant = lanes[index_group*COUNT_BITS +: COUNT_BITS];
    end
  endfunction

  // The bus stages answer a scanned port RING_CYCLES later, with the held cells
  // and any grant acknowledge of its group taken in one cycle. Both are
  // registered here as they arrive, so a cut counts at its old value for every
  // held count taken before its acknowledge.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      scan_port <= '0;
      arrived_port <= '0;
      arrived_held <= '0;
      arrived_base <= '0;
      arrived_ack <= '0;
      arrived_lanes <= '0;
    end else begin
      if (state == SUM && sum_step == '0) begin
        scan_port <= {group, 2'b00};
      end else begin
        scan_port <= scan_port + 1'b1;
      end
      arrived_port <= answer_port;
      arrived_held <= answer_held;
      arrived_base <= answer_base;
      arrived_ack <= lend_ack;
      for (int index = 0; index < GROUPS; index++) begin
        arrived_lanes[index*COUNT_BITS +: COUNT_BITS] <= grant[(GROUP_PORTS*index+int'(answer_port[1:0]))*COUNT_BITS +: COUNT_BITS];
      end
    end
  end

  // fetch the port's borrowed cells and counted grant
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fetch_port <= '0;
      fetch_borrowed <= '0;
      fetch_base <= '0;
      fetch_grant <= '0;
    end else begin
      fetch_port <= arrived_port;
      fetch_borrowed <= arrived_held > arrived_base ? arrived_held - arrived_base : '0;
      fetch_base <= arrived_base;
      fetch_grant <= counted_grant(arrived_port, arrived_lanes);
    end
  end

  // count the port at the larger of its grant and its borrowed cells
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count_group <= '0;
      count_first <= 1'b0;
      count_last <= 1'b0;
      count_cells <= '0;
      count_others <= '0;
      count_base <= '0;
    end else begin
      count_group <= fetch_port[PORT_BITS-1:2];
      count_first <= fetch_port[1:0] == 2'd0;
      count_last <= fetch_port[1:0] == 2'd3;
      count_cells <= fetch_grant > fetch_borrowed ? fetch_grant : fetch_borrowed;
      if (fetch_port == port) begin
        count_others <= '0;
      end else begin
        count_others <= fetch_grant > fetch_borrowed ? fetch_grant : fetch_borrowed;
      end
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
      total_group <= count_group;
      total_done <= count_last;
      if (count_first) begin
        total_used <= SUM_BITS'(count_cells);
        total_base <= SUM_BITS'(count_base);
        total_others <= SUM_BITS'(count_others);
      end else begin
        total_used <= total_used + SUM_BITS'(count_cells);
        total_base <= total_base + SUM_BITS'(count_base);
        total_others <= total_others + SUM_BITS'(count_others);
      end
    end
  end

  assign total_left = POOL_CELLS - {1'b0, total_base} - {1'b0, total_used};

  // Update each group's lendable cells under a decoded select. A field written
  // at a variable offset simulates differently once Yosys has read it.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lendable <= '0;
    end else begin
      for (int index = 0; index < GROUPS; index++) begin
        if (total_done && total_group == GROUP_BITS'(index)) begin
          if (total_left[SUM_BITS]) begin
            lendable[index*COUNT_BITS +: COUNT_BITS] <= '0;
          end else begin
            lendable[index*COUNT_BITS +: COUNT_BITS] <= COUNT_BITS'(total_left);
          end
        end
      end
    end
  end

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
      available <= '0;
      limit <= '0;
      port_select <= '0;
      old_lanes <= '0;
      new_grant <= '0;
      old_grant <= '0;
      new_requested <= '0;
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
        if (arrived_ack[index]) begin
          outstanding[index] <= 1'b0;
          cut_pending[index] <= 1'b0;
        end
      end

      case (state)

        // take a request
        IDLE: begin
          if (request_valid) begin
            port <= request_port;
            port_select <= PORTS'(1) << request_port;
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

        // Restart the scan at the group and take its totals when the fourth port
        // has passed the bus stages, the fetch stages and the adder.
        SUM: begin
          sum_step <= sum_step + 1'b1;
          if (sum_step == SUM_DONE) begin
            available <= POOL_CELLS - {1'b0, total_base} - {1'b0, total_others};
            state <= LIMIT;
          end
        end

        // cells this port may reach, and the grants in effect on its lane
        LIMIT: begin
          for (int index = 0; index < GROUPS; index++) begin
            old_lanes[index*COUNT_BITS +: COUNT_BITS] <= grant[(GROUP_PORTS*index+int'(port[1:0]))*COUNT_BITS +: COUNT_BITS];
          end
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
            state <= DECIDE;
          end
        end

        // take the grant to send and the one in effect
        DECIDE: begin
          if (WIDE_BITS'(cells) > WIDE_BITS'(base)) begin
            new_grant <= COUNT_BITS'(WIDE_BITS'(cells) - WIDE_BITS'(base));
          end else begin
            new_grant <= '0;
          end
          old_grant <= old_lanes[group*COUNT_BITS +: COUNT_BITS];
          if ((WIDE_BITS'(amount) >> COUNT_BITS) != '0) begin
            new_requested <= COUNT_MAX;
          end else begin
            new_requested <= COUNT_BITS'(amount);
          end
          state <= COMMIT;
        end

        // send a changed grant, keeping a cut one counted until its acknowledge
        COMMIT: begin
          for (int index = 0; index < PORTS; index++) begin
            if (port_select[index]) begin
              requested[index*COUNT_BITS +: COUNT_BITS] <= new_requested;
              if (new_grant != old_grant) begin
                grant[index*COUNT_BITS +: COUNT_BITS] <= new_grant;
              end
            end
          end
          if (new_grant != old_grant) begin
            for (int index = 0; index < GROUPS; index++) begin
              if (group == GROUP_BITS'(index)) begin
                outstanding[index] <= 1'b1;
                cut_pending[index] <= new_grant < old_grant;
                cut_port[index*2 +: 2] <= port[1:0];
                cut_grant[index*COUNT_BITS +: COUNT_BITS] <= old_grant;
              end
            end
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

`ifndef SYNTHESIS
  // hold the checks until the first reset, since the state before it is arbitrary
  logic checks_on;
  initial checks_on = 1'b0;
  always @(posedge clk) begin
    if (rst_n !== 1'b1) begin
      checks_on <= 1'b1;
    end
  end

  // Check of the count during a cut, run in simulation only. The grants are taken
  // from the writes on the grant bus, and the count that each scanned port should
  // take is carried alongside the three stages to count_cells.
  logic [COUNT_BITS-1:0]      written_grant [PORTS];
  logic [COUNT_BITS-1:0]      grant_before_cut [PORTS];
  logic [PORTS-1:0]           cut_open;
  logic                       write_here;
  logic [COUNT_BITS-1:0]      sample_grant;
  logic [COUNT_BITS-1:0]      sample_old_grant;
  logic                       sample_cut;
  logic [COUNT_BITS-1:0]      sample_borrowed;
  logic [2:0]                 expect_cut;
  logic [2:0]                 expect_acked;
  logic [COUNT_BITS-1:0]      expect_old [3];
  logic [COUNT_BITS-1:0]      expect_new [3];
  logic [PORT_BITS-1:0]       expect_port [3];
  logic                       count_matches;

  // follow each grant write and keep the grant that a cut replaced until its acknowledge
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cut_open <= '0;
      for (int index = 0; index < PORTS; index++) begin
        written_grant[index] <= '0;
        grant_before_cut[index] <= '0;
      end
    end else begin
      for (int index = 0; index < PORTS; index++) begin
        if (lend_ack[index / GROUP_PORTS]) begin
          cut_open[index] <= 1'b0;
        end
      end
      if (bus_lend_valid) begin
        written_grant[{bus_lend_group, bus_lend_port}] <= bus_lend_cells;
        if (bus_lend_cells < written_grant[{bus_lend_group, bus_lend_port}]) begin
          cut_open[{bus_lend_group, bus_lend_port}] <= 1'b1;
          grant_before_cut[{bus_lend_group, bus_lend_port}] <= written_grant[{bus_lend_group, bus_lend_port}];
        end
      end
    end
  end

  // Judge the port that the bus stages answer for. A cut written in this cycle is
  // already in the grant, so it counts as open. An answer that brings the acknowledge
  // may count either grant, because its held cells are those of the acknowledge.
  always_comb begin
    write_here = bus_lend_valid && ({bus_lend_group, bus_lend_port} == answer_port);
    sample_grant = write_here ? bus_lend_cells : written_grant[answer_port];
    sample_cut = cut_open[answer_port] || (write_here && bus_lend_cells < written_grant[answer_port]);
    sample_old_grant = cut_open[answer_port] ? grant_before_cut[answer_port] : written_grant[answer_port];
    sample_borrowed = answer_held > answer_base ? answer_held - answer_base : '0;
  end

  // carry the expected counts to the count stage
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      expect_cut <= '0;
      expect_acked <= '0;
      for (int stage = 0; stage < 3; stage++) begin
        expect_old[stage] <= '0;
        expect_new[stage] <= '0;
        expect_port[stage] <= '0;
      end
    end else begin
      expect_cut <= {expect_cut[1:0], sample_cut};
      expect_acked <= {expect_acked[1:0], lend_ack[answer_port[PORT_BITS-1:2]]};
      expect_old[0] <= sample_old_grant > sample_borrowed ? sample_old_grant : sample_borrowed;
      expect_new[0] <= sample_grant > sample_borrowed ? sample_grant : sample_borrowed;
      expect_port[0] <= answer_port;
      for (int stage = 1; stage < 3; stage++) begin
        expect_old[stage] <= expect_old[stage-1];
        expect_new[stage] <= expect_new[stage-1];
        expect_port[stage] <= expect_port[stage-1];
      end
    end
  end

  // take either grant at an acknowledge, the old one through the rest of a cut
  always_comb begin
    if (expect_cut[2] && expect_acked[2]) begin
      count_matches = (count_cells == expect_old[2]) || (count_cells == expect_new[2]);
    end else if (expect_cut[2]) begin
      count_matches = count_cells == expect_old[2];
    end else begin
      count_matches = count_cells == expect_new[2];
    end
  end

  cut_counts_old_grant: assert property (@(posedge clk) disable iff (!checks_on || rst_n !== 1'b1)
    count_matches)
    else $error("cut_counts_old_grant: port %0d counted at %0d cells for %0d", $sampled(expect_port[2]),
                $sampled(count_cells), $sampled(expect_cut[2]) ? $sampled(expect_old[2]) : $sampled(expect_new[2]));
`endif

endmodule
