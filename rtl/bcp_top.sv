// Buffer-credit pool top

module bcp_top
  import bcp_pkg::*;
(
  input  logic                         clk,
  input  logic                         rst_n,
  input  logic                         reg_clk,
  input  logic                         reg_rst_n,

  // test
  input  logic                         scan_en,
  input  logic [CHAINS-1:0]            scan_in,
  output logic [CHAINS-1:0]            scan_out,

  // MAC receive streams
  input  logic [PORTS-1:0]             mac_rx_valid,
  output logic [PORTS-1:0]             mac_rx_ready,
  input  logic [PORTS*64-1:0]          mac_rx_data,
  input  logic [PORTS-1:0]             mac_rx_sof,
  input  logic [PORTS-1:0]             mac_rx_eof,
  input  logic [PORTS*3-1:0]           mac_rx_bytes,
  input  logic [PORTS-1:0]             mac_rx_err,

  // MAC link, R_RDY and echo events
  input  logic [PORTS-1:0]             mac_link_req,
  output logic [PORTS-1:0]             mac_link_ready,
  output logic [PORTS-1:0]             mac_rrdy,
  input  logic [PORTS-1:0]             mac_echo_tx,
  input  logic [PORTS-1:0]             mac_echo_rx,

  // switch-core frame credits
  output logic [GROUPS-1:0]            sw_cred_valid,
  output logic [GROUPS*2-1:0]          sw_cred_port,
  output logic [GROUPS*FRAME_BYTE_BITS-1:0] sw_cred_bytes,

  // switch-core requests
  input  logic [GROUPS-1:0]            sw_req_valid,
  output logic [GROUPS-1:0]            sw_req_ready,
  input  logic [GROUPS*2-1:0]          sw_req_port,

  // switch-core rows
  output logic [GROUPS-1:0]            sw_row_valid,
  input  logic [GROUPS-1:0]            sw_row_ready,
  output logic [GROUPS*ROW_BITS-1:0]   sw_row_data,
  output logic [GROUPS-1:0]            sw_row_sof,
  output logic [GROUPS-1:0]            sw_row_eof,
  output logic [GROUPS*5-1:0]          sw_row_bytes,
  output logic [GROUPS*2-1:0]          sw_row_port,

  // register port
  input  logic                         reg_req,
  output logic                         reg_ack,
  input  logic                         reg_write,
  input  logic [REG_ADDR_BITS-1:0]     reg_addr,
  input  logic [REG_DATA_BITS-1:0]     reg_wdata,
  output logic [REG_DATA_BITS-1:0]     reg_rdata
);

endmodule
