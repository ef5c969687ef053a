// Port-group partition

module bcp_group
  import bcp_pkg::*;
(
  input  logic                         clk,
  input  logic                         rst_n,

  // test
  input  logic                         scan_en,
  input  logic [GROUP_CHAINS-1:0]      scan_in,
  output logic [GROUP_CHAINS-1:0]      scan_out,

  // MAC receive streams
  input  logic [GROUP_PORTS-1:0]       mac_rx_valid,
  output logic [GROUP_PORTS-1:0]       mac_rx_ready,
  input  logic [GROUP_PORTS*64-1:0]    mac_rx_data,
  input  logic [GROUP_PORTS-1:0]       mac_rx_sof,
  input  logic [GROUP_PORTS-1:0]       mac_rx_eof,
  input  logic [GROUP_PORTS*3-1:0]     mac_rx_bytes,
  input  logic [GROUP_PORTS-1:0]       mac_rx_err,

  // MAC link and R_RDY
  input  logic [GROUP_PORTS-1:0]       mac_link_req,
  output logic [GROUP_PORTS-1:0]       mac_link_ready,
  output logic [GROUP_PORTS-1:0]       mac_rrdy,

  // switch-core frame credits
  output logic                         sw_cred_valid,
  output logic [1:0]                   sw_cred_port,
  output logic [FRAME_BYTE_BITS-1:0]   sw_cred_bytes,

  // switch-core requests
  input  logic                         sw_req_valid,
  output logic                         sw_req_ready,
  input  logic [1:0]                   sw_req_port,

  // switch-core rows
  output logic                         sw_row_valid,
  input  logic                         sw_row_ready,
  output logic [ROW_BITS-1:0]          sw_row_data,
  output logic                         sw_row_sof,
  output logic                         sw_row_eof,
  output logic [4:0]                   sw_row_bytes,
  output logic [1:0]                   sw_row_port,

  // configuration from the top
  input  logic                         cfg_valid,
  input  logic                         cfg_write,
  input  logic [CFG_ADDR_BITS-1:0]     cfg_addr,
  input  logic [31:0]                  cfg_wdata,

  // lend grants from the top
  input  logic                         lend_valid,
  input  logic [1:0]                   lend_port,
  input  logic [COUNT_BITS-1:0]        lend_cells,

  // status to the top
  output logic                         stat_rvalid,
  output logic [31:0]                  stat_rdata,
  output logic                         stat_lend_ack,
  output logic [GROUP_PORTS*COUNT_BITS-1:0] stat_held,
  output logic [GROUP_PORTS*COUNT_BITS-1:0] stat_base,
  output logic [GROUP_PORTS*FRAME_CELL_BITS-1:0] stat_cells_per_credit
);

endmodule
