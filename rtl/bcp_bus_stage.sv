// Bus stage of one port group

module bcp_bus_stage
  import bcp_pkg::*;
#(
  parameter logic [$clog2(GROUPS)-1:0] GROUP = '0
) (
  input  logic                         clk,
  input  logic                         rst_n,

  // configuration bus from the register port
  input  logic                         bus_cfg_valid,
  input  logic [$clog2(GROUPS)-1:0]    bus_cfg_group,
  input  logic                         bus_cfg_write,
  input  logic [CFG_ADDR_BITS-1:0]     bus_cfg_addr,
  input  logic [31:0]                  bus_cfg_wdata,

  // grant bus from the ledger
  input  logic                         bus_lend_valid,
  input  logic [$clog2(GROUPS)-1:0]    bus_lend_group,
  input  logic [1:0]                   bus_lend_port,
  input  logic [COUNT_BITS-1:0]        bus_lend_cells,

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
  input  logic [GROUP_PORTS*FRAME_CELL_BITS-1:0] stat_cells_per_credit,

  // status towards the top
  output logic                         group_rvalid,
  output logic [31:0]                  group_rdata,
  output logic                         group_lend_ack,
  output logic [GROUP_PORTS*COUNT_BITS-1:0] group_held,
  output logic [GROUP_PORTS*COUNT_BITS-1:0] group_base,
  output logic [GROUP_PORTS*FRAME_CELL_BITS-1:0] group_cells_per_credit
);

  logic cfg_select;
  logic lend_select;

  assign cfg_select = bus_cfg_valid && bus_cfg_group == GROUP;
  assign lend_select = bus_lend_valid && bus_lend_group == GROUP;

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

  // return status
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      group_rvalid <= 1'b0;
      group_rdata <= '0;
      group_lend_ack <= 1'b0;
      group_held <= '0;
      group_base <= '0;
      group_cells_per_credit <= '0;
    end else begin
      group_rvalid <= stat_rvalid;
      group_rdata <= stat_rdata;
      group_lend_ack <= stat_lend_ack;
      group_held <= stat_held;
      group_base <= stat_base;
      group_cells_per_credit <= stat_cells_per_credit;
    end
  end

endmodule
