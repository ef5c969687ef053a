// Bus stage of one port group

module bcp_bus_stage
  import bcp_pkg::*;
#(
  parameter logic [$clog2(GROUPS)-1:0] GROUP = '0
) (
  input  logic                         clk,
  input  logic                         rst_n,
  output logic                         partition_rst_n,

  // configuration bus from the west, and on to the next stage
  input  logic                         bus_cfg_valid,
  input  logic [$clog2(GROUPS)-1:0]    bus_cfg_group,
  input  logic                         bus_cfg_write,
  input  logic [CFG_ADDR_BITS-1:0]     bus_cfg_addr,
  input  logic [31:0]                  bus_cfg_wdata,
  output logic                         next_cfg_valid,
  output logic [$clog2(GROUPS)-1:0]    next_cfg_group,
  output logic                         next_cfg_write,
  output logic [CFG_ADDR_BITS-1:0]     next_cfg_addr,
  output logic [31:0]                  next_cfg_wdata,

  // grant bus from the west, and on to the next stage
  input  logic                         bus_lend_valid,
  input  logic [$clog2(GROUPS)-1:0]    bus_lend_group,
  input  logic [1:0]                   bus_lend_port,
  input  logic [COUNT_BITS-1:0]        bus_lend_cells,
  output logic                         next_lend_valid,
  output logic [$clog2(GROUPS)-1:0]    next_lend_group,
  output logic [1:0]                   next_lend_port,
  output logic [COUNT_BITS-1:0]        next_lend_cells,

  // status probe running east, each stage filling in its own group
  input  logic [$clog2(PORTS)-1:0]     probe_scan_port,
  input  logic [COUNT_BITS-1:0]        probe_scan_held,
  input  logic [COUNT_BITS-1:0]        probe_scan_base,
  input  logic [$clog2(PORTS)-1:0]     probe_eval_port,
  input  logic [FRAME_CELL_BITS-1:0]   probe_eval_cells_per_credit,
  input  logic [COUNT_BITS-1:0]        probe_eval_base,
  input  logic [RTT_BITS-1:0]          probe_eval_rtt,
  input  logic                         probe_eval_valid,
  input  logic                         probe_rtt_read,
  input  logic [$clog2(PORTS)-1:0]     probe_rtt_port,
  input  logic                         probe_read_valid,
  input  logic [31:0]                  probe_read_data,
  input  logic [GROUPS-1:0]            probe_lend_ack,
  output logic [$clog2(PORTS)-1:0]     next_scan_port,
  output logic [COUNT_BITS-1:0]        next_scan_held,
  output logic [COUNT_BITS-1:0]        next_scan_base,
  output logic [$clog2(PORTS)-1:0]     next_eval_port,
  output logic [FRAME_CELL_BITS-1:0]   next_eval_cells_per_credit,
  output logic [COUNT_BITS-1:0]        next_eval_base,
  output logic [RTT_BITS-1:0]          next_eval_rtt,
  output logic                         next_eval_valid,
  output logic                         next_rtt_read,
  output logic [$clog2(PORTS)-1:0]     next_rtt_port,
  output logic                         next_read_valid,
  output logic [31:0]                  next_read_data,
  output logic [GROUPS-1:0]            next_lend_ack,

  // the filled probe running back west from the east end
  input  logic [$clog2(PORTS)-1:0]     answer_scan_port,
  input  logic [COUNT_BITS-1:0]        answer_scan_held,
  input  logic [COUNT_BITS-1:0]        answer_scan_base,
  input  logic [$clog2(PORTS)-1:0]     answer_eval_port,
  input  logic [FRAME_CELL_BITS-1:0]   answer_eval_cells_per_credit,
  input  logic [COUNT_BITS-1:0]        answer_eval_base,
  input  logic [RTT_BITS-1:0]          answer_eval_rtt,
  input  logic                         answer_eval_valid,
  input  logic                         answer_read_valid,
  input  logic [31:0]                  answer_read_data,
  input  logic [GROUPS-1:0]            answer_lend_ack,
  output logic [$clog2(PORTS)-1:0]     back_scan_port,
  output logic [COUNT_BITS-1:0]        back_scan_held,
  output logic [COUNT_BITS-1:0]        back_scan_base,
  output logic [$clog2(PORTS)-1:0]     back_eval_port,
  output logic [FRAME_CELL_BITS-1:0]   back_eval_cells_per_credit,
  output logic [COUNT_BITS-1:0]        back_eval_base,
  output logic [RTT_BITS-1:0]          back_eval_rtt,
  output logic                         back_eval_valid,
  output logic                         back_read_valid,
  output logic [31:0]                  back_read_data,
  output logic [GROUPS-1:0]            back_lend_ack,

  // RTT timers of this group
  input  logic [GROUP_PORTS*RTT_BITS-1:0] rtt_results,
  input  logic [GROUP_PORTS-1:0]       rtt_measured,

  // partition inputs
  output logic                         cfg_valid,
  output logic                         cfg_write,
  output logic [CFG_ADDR_BITS-1:0]     cfg_addr,
  output logic [31:0]                  cfg_wdata,
  output logic                         lend_valid,
  output logic [1:0]                   lend_port,
  output logic [COUNT_BITS-1:0]        lend_cells,

  // partition status
  input  logic                         stat_rvalid,
  input  logic [31:0]                  stat_rdata,
  input  logic                         stat_lend_ack,
  input  logic [GROUP_PORTS*COUNT_BITS-1:0] stat_held,
  input  logic [GROUP_PORTS*COUNT_BITS-1:0] stat_base,
  input  logic [GROUP_PORTS*FRAME_CELL_BITS-1:0] stat_cells_per_credit
);

  localparam int PORT_BITS = $clog2(PORTS);

  logic cfg_select;
  logic lend_select;
  logic scan_here;
  logic eval_here;
  logic rtt_here;
  logic [1:0] scan_local;
  logic [1:0] eval_local;
  logic [1:0] rtt_local;

  // partition status at its pins
  logic                                   rvalid;
  logic [31:0]                            rdata;
  logic                                   lend_ack;
  logic [GROUP_PORTS*COUNT_BITS-1:0]      held;
  logic [GROUP_PORTS*COUNT_BITS-1:0]      base;
  logic [GROUP_PORTS*FRAME_CELL_BITS-1:0] cells_per_credit;

  assign cfg_select = bus_cfg_valid && bus_cfg_group == GROUP;
  assign lend_select = bus_lend_valid && bus_lend_group == GROUP;
  assign scan_here = probe_scan_port[PORT_BITS-1:2] == GROUP;
  assign eval_here = probe_eval_port[PORT_BITS-1:2] == GROUP;
  assign rtt_here = probe_rtt_read && probe_rtt_port[PORT_BITS-1:2] == GROUP;
  assign scan_local = probe_scan_port[1:0];
  assign eval_local = probe_eval_port[1:0];
  assign rtt_local = probe_rtt_port[1:0];

  // Register the core reset again under the partition. A single register at the
  // top cannot reach all eight partition inputs within their budget.
  always_ff @(posedge clk) begin
    partition_rst_n <= rst_n;
  end

  // forward this group's accesses
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cfg_valid <= 1'b0;
      cfg_write <= 1'b0;
      cfg_addr <= '0;
      cfg_wdata <= '0;
    end else begin
      cfg_valid <= cfg_select;
      if (cfg_select) begin
        cfg_write <= bus_cfg_write;
        cfg_addr <= bus_cfg_addr;
        cfg_wdata <= bus_cfg_wdata;
      end
    end
  end

  // forward this group's grants
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lend_valid <= 1'b0;
      lend_port <= '0;
      lend_cells <= '0;
    end else begin
      lend_valid <= lend_select;
      if (lend_select) begin
        lend_port <= bus_lend_port;
        lend_cells <= bus_lend_cells;
      end
    end
  end

  // Pass both buses on to the next group. The east end has no next group.
  if (int'(GROUP) == GROUPS - 1) begin : g_east_end
    assign next_cfg_valid = 1'b0;
    assign next_cfg_group = '0;
    assign next_cfg_write = 1'b0;
    assign next_cfg_addr = '0;
    assign next_cfg_wdata = '0;
    assign next_lend_valid = 1'b0;
    assign next_lend_group = '0;
    assign next_lend_port = '0;
    assign next_lend_cells = '0;
  end else begin : g_forward
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        next_cfg_valid <= 1'b0;
        next_cfg_group <= '0;
        next_cfg_write <= 1'b0;
        next_cfg_addr <= '0;
        next_cfg_wdata <= '0;
        next_lend_valid <= 1'b0;
        next_lend_group <= '0;
        next_lend_port <= '0;
        next_lend_cells <= '0;
      end else begin
        next_cfg_valid <= bus_cfg_valid;
        next_cfg_group <= bus_cfg_group;
        next_cfg_write <= bus_cfg_write;
        next_cfg_addr <= bus_cfg_addr;
        next_cfg_wdata <= bus_cfg_wdata;
        next_lend_valid <= bus_lend_valid;
        next_lend_group <= bus_lend_group;
        next_lend_port <= bus_lend_port;
        next_lend_cells <= bus_lend_cells;
      end
    end
  end

  // register the partition's status at its pins
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rvalid <= 1'b0;
      rdata <= '0;
      lend_ack <= 1'b0;
      held <= '0;
      base <= '0;
      cells_per_credit <= '0;
    end else begin
      rvalid <= stat_rvalid;
      rdata <= stat_rdata;
      lend_ack <= stat_lend_ack;
      held <= stat_held;
      base <= stat_base;
      cells_per_credit <= stat_cells_per_credit;
    end
  end

  // Fill in this group's words as the probe passes. The held cells and the
  // grant acknowledge of one probe are taken in the same cycle, so the ledger
  // sees them in the order in which the partition gave them.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      next_scan_port <= '0;
      next_scan_held <= '0;
      next_scan_base <= '0;
      next_eval_port <= '0;
      next_eval_cells_per_credit <= '0;
      next_eval_base <= '0;
      next_eval_rtt <= '0;
      next_eval_valid <= 1'b0;
      next_rtt_read <= 1'b0;
      next_rtt_port <= '0;
      next_read_valid <= 1'b0;
      next_read_data <= '0;
      next_lend_ack <= '0;
    end else begin
      next_scan_port <= probe_scan_port;
      next_eval_port <= probe_eval_port;
      next_rtt_read <= probe_rtt_read;
      next_rtt_port <= probe_rtt_port;

      if (scan_here) begin
        next_scan_held <= held[scan_local*COUNT_BITS +: COUNT_BITS];
        next_scan_base <= base[scan_local*COUNT_BITS +: COUNT_BITS];
      end else begin
        next_scan_held <= probe_scan_held;
        next_scan_base <= probe_scan_base;
      end

      if (eval_here) begin
        next_eval_cells_per_credit <= cells_per_credit[eval_local*FRAME_CELL_BITS +: FRAME_CELL_BITS];
        next_eval_base <= base[eval_local*COUNT_BITS +: COUNT_BITS];
        next_eval_rtt <= rtt_results[eval_local*RTT_BITS +: RTT_BITS];
        next_eval_valid <= rtt_measured[eval_local];
      end else begin
        next_eval_cells_per_credit <= probe_eval_cells_per_credit;
        next_eval_base <= probe_eval_base;
        next_eval_rtt <= probe_eval_rtt;
        next_eval_valid <= probe_eval_valid;
      end

      // one register access runs at a time, so a read answer never meets another
      if (rtt_here) begin
        next_read_valid <= 1'b1;
        next_read_data <= {rtt_measured[rtt_local], (REG_DATA_BITS-RTT_BITS-1)'(0), rtt_results[rtt_local*RTT_BITS +: RTT_BITS]};
      end else if (rvalid) begin
        next_read_valid <= 1'b1;
        next_read_data <= rdata;
      end else begin
        next_read_valid <= probe_read_valid;
        next_read_data <= probe_read_data;
      end

      next_lend_ack <= probe_lend_ack;
      next_lend_ack[GROUP] <= lend_ack;
    end
  end

  // carry the answers west
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      back_scan_port <= '0;
      back_scan_held <= '0;
      back_scan_base <= '0;
      back_eval_port <= '0;
      back_eval_cells_per_credit <= '0;
      back_eval_base <= '0;
      back_eval_rtt <= '0;
      back_eval_valid <= 1'b0;
      back_read_valid <= 1'b0;
      back_read_data <= '0;
      back_lend_ack <= '0;
    end else begin
      back_scan_port <= answer_scan_port;
      back_scan_held <= answer_scan_held;
      back_scan_base <= answer_scan_base;
      back_eval_port <= answer_eval_port;
      back_eval_cells_per_credit <= answer_eval_cells_per_credit;
      back_eval_base <= answer_eval_base;
      back_eval_rtt <= answer_eval_rtt;
      back_eval_valid <= answer_eval_valid;
      back_read_valid <= answer_read_valid;
      back_read_data <= answer_read_data;
      back_lend_ack <= answer_lend_ack;
    end
  end

endmodule
