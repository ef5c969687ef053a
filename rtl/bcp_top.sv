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

  localparam int REQUEST_BITS = $clog2(DESC_DEPTH * (2 ** FRAME_CELL_BITS - 1) + 1);

  // core reset, registered once before it fans out
  logic core_rst_n;

  // broadcast buses from the register port and the ledger
  logic                         bus_cfg_valid;
  logic [$clog2(GROUPS)-1:0]    bus_cfg_group;
  logic                         bus_cfg_write;
  logic [CFG_ADDR_BITS-1:0]     bus_cfg_addr;
  logic [31:0]                  bus_cfg_wdata;
  logic                         bus_lend_valid;
  logic [$clog2(GROUPS)-1:0]    bus_lend_group;
  logic [1:0]                   bus_lend_port;
  logic [COUNT_BITS-1:0]        bus_lend_cells;

  // bus stage to partition
  logic [GROUPS-1:0]            partition_cfg_valid;
  logic [GROUPS-1:0]            partition_cfg_write;
  logic [GROUPS*CFG_ADDR_BITS-1:0] partition_cfg_addr;
  logic [GROUPS*32-1:0]         partition_cfg_wdata;
  logic [GROUPS-1:0]            partition_lend_valid;
  logic [GROUPS*2-1:0]          partition_lend_port;
  logic [GROUPS*COUNT_BITS-1:0] partition_lend_cells;

  // partition to bus stage
  logic [GROUPS-1:0]            partition_rvalid;
  logic [GROUPS*32-1:0]         partition_rdata;
  logic [GROUPS-1:0]            partition_lend_ack;
  logic [PORTS*COUNT_BITS-1:0]  partition_held;
  logic [PORTS*COUNT_BITS-1:0]  partition_base;
  logic [PORTS*FRAME_CELL_BITS-1:0] partition_cells_per_credit;

  // bus stage to the shared logic
  logic [GROUPS-1:0]            group_rvalid;
  logic [GROUPS*32-1:0]         group_rdata;
  logic [GROUPS-1:0]            group_lend_ack;
  logic [PORTS*COUNT_BITS-1:0]  held;
  logic [PORTS*COUNT_BITS-1:0]  base_share;
  logic [PORTS*FRAME_CELL_BITS-1:0] cells_per_credit;

  // RTT timers
  logic [1:0]                   rtt_port;
  logic [GROUPS*RTT_BITS-1:0]   rtt_value;
  logic [GROUPS-1:0]            rtt_valid;
  logic [1:0]                   rtt_read_port;
  logic [GROUPS*REG_DATA_BITS-1:0] rtt_read_word;

  // grant settings and ledger
  logic [PORTS*FRAME_BYTE_BITS-1:0] average_frame_bytes;
  logic [PORTS-1:0]             auto_grant;
  logic                         request_valid;
  logic                         request_ready;
  logic [$clog2(PORTS)-1:0]     request_port;
  logic [REQUEST_BITS-1:0]      request_cells;
  logic [REQUEST_BITS-1:0]      request_amount;
  logic [FRAME_CELL_BITS-1:0]   request_cells_per_credit;
  logic [COUNT_BITS-1:0]        request_base;
  logic [PORTS*COUNT_BITS-1:0]  grant;
  logic [PORTS*COUNT_BITS-1:0]  requested;
  logic [GROUPS*COUNT_BITS-1:0] lendable;

  // register the core reset
  always_ff @(posedge clk) begin
    core_rst_n <= rst_n;
  end

  // The top's own chains are stitched after placement.
  assign scan_out[CHAINS-1:GROUPS*GROUP_CHAINS] = '0;

  // group 0, ports 0 to 3
  bcp_group u_group0 (
    .clk                   (clk),
    .rst_n                 (core_rst_n),
    .scan_en               (scan_en),
    .scan_in               (scan_in[3:0]),
    .scan_out              (scan_out[3:0]),
    .mac_rx_valid          (mac_rx_valid[3:0]),
    .mac_rx_ready          (mac_rx_ready[3:0]),
    .mac_rx_data           (mac_rx_data[255:0]),
    .mac_rx_sof            (mac_rx_sof[3:0]),
    .mac_rx_eof            (mac_rx_eof[3:0]),
    .mac_rx_bytes          (mac_rx_bytes[11:0]),
    .mac_rx_err            (mac_rx_err[3:0]),
    .mac_link_req          (mac_link_req[3:0]),
    .mac_link_ready        (mac_link_ready[3:0]),
    .mac_rrdy              (mac_rrdy[3:0]),
    .sw_cred_valid         (sw_cred_valid[0]),
    .sw_cred_port          (sw_cred_port[1:0]),
    .sw_cred_bytes         (sw_cred_bytes[11:0]),
    .sw_req_valid          (sw_req_valid[0]),
    .sw_req_ready          (sw_req_ready[0]),
    .sw_req_port           (sw_req_port[1:0]),
    .sw_row_valid          (sw_row_valid[0]),
    .sw_row_ready          (sw_row_ready[0]),
    .sw_row_data           (sw_row_data[255:0]),
    .sw_row_sof            (sw_row_sof[0]),
    .sw_row_eof            (sw_row_eof[0]),
    .sw_row_bytes          (sw_row_bytes[4:0]),
    .sw_row_port           (sw_row_port[1:0]),
    .cfg_valid             (partition_cfg_valid[0]),
    .cfg_write             (partition_cfg_write[0]),
    .cfg_addr              (partition_cfg_addr[4:0]),
    .cfg_wdata             (partition_cfg_wdata[31:0]),
    .lend_valid            (partition_lend_valid[0]),
    .lend_port             (partition_lend_port[1:0]),
    .lend_cells            (partition_lend_cells[8:0]),
    .stat_rvalid           (partition_rvalid[0]),
    .stat_rdata            (partition_rdata[31:0]),
    .stat_lend_ack         (partition_lend_ack[0]),
    .stat_held             (partition_held[35:0]),
    .stat_base             (partition_base[35:0]),
    .stat_cells_per_credit (partition_cells_per_credit[19:0])
  );

  bcp_rtt u_rtt0 (
    .clk        (clk),
    .rst_n      (core_rst_n),
    .scan_en    (scan_en),
    .echo_tx    (mac_echo_tx[3:0]),
    .echo_rx    (mac_echo_rx[3:0]),
    .eval_port  (rtt_port),
    .eval_rtt   (rtt_value[23:0]),
    .eval_valid (rtt_valid[0]),
    .read_port  (rtt_read_port),
    .read_word  (rtt_read_word[31:0])
  );

  bcp_bus_stage #(
    .GROUP (3'd0)
  ) u_bus0 (
    .clk                    (clk),
    .rst_n                  (core_rst_n),
    .bus_cfg_valid          (bus_cfg_valid),
    .bus_cfg_group          (bus_cfg_group),
    .bus_cfg_write          (bus_cfg_write),
    .bus_cfg_addr           (bus_cfg_addr),
    .bus_cfg_wdata          (bus_cfg_wdata),
    .bus_lend_valid         (bus_lend_valid),
    .bus_lend_group         (bus_lend_group),
    .bus_lend_port          (bus_lend_port),
    .bus_lend_cells         (bus_lend_cells),
    .cfg_valid              (partition_cfg_valid[0]),
    .cfg_write              (partition_cfg_write[0]),
    .cfg_addr               (partition_cfg_addr[4:0]),
    .cfg_wdata              (partition_cfg_wdata[31:0]),
    .lend_valid             (partition_lend_valid[0]),
    .lend_port              (partition_lend_port[1:0]),
    .lend_cells             (partition_lend_cells[8:0]),
    .stat_rvalid            (partition_rvalid[0]),
    .stat_rdata             (partition_rdata[31:0]),
    .stat_lend_ack          (partition_lend_ack[0]),
    .stat_held              (partition_held[35:0]),
    .stat_base              (partition_base[35:0]),
    .stat_cells_per_credit  (partition_cells_per_credit[19:0]),
    .group_rvalid           (group_rvalid[0]),
    .group_rdata            (group_rdata[31:0]),
    .group_lend_ack         (group_lend_ack[0]),
    .group_held             (held[35:0]),
    .group_base             (base_share[35:0]),
    .group_cells_per_credit (cells_per_credit[19:0])
  );

  // group 1, ports 4 to 7
  bcp_group u_group1 (
    .clk                   (clk),
    .rst_n                 (core_rst_n),
    .scan_en               (scan_en),
    .scan_in               (scan_in[7:4]),
    .scan_out              (scan_out[7:4]),
    .mac_rx_valid          (mac_rx_valid[7:4]),
    .mac_rx_ready          (mac_rx_ready[7:4]),
    .mac_rx_data           (mac_rx_data[511:256]),
    .mac_rx_sof            (mac_rx_sof[7:4]),
    .mac_rx_eof            (mac_rx_eof[7:4]),
    .mac_rx_bytes          (mac_rx_bytes[23:12]),
    .mac_rx_err            (mac_rx_err[7:4]),
    .mac_link_req          (mac_link_req[7:4]),
    .mac_link_ready        (mac_link_ready[7:4]),
    .mac_rrdy              (mac_rrdy[7:4]),
    .sw_cred_valid         (sw_cred_valid[1]),
    .sw_cred_port          (sw_cred_port[3:2]),
    .sw_cred_bytes         (sw_cred_bytes[23:12]),
    .sw_req_valid          (sw_req_valid[1]),
    .sw_req_ready          (sw_req_ready[1]),
    .sw_req_port           (sw_req_port[3:2]),
    .sw_row_valid          (sw_row_valid[1]),
    .sw_row_ready          (sw_row_ready[1]),
    .sw_row_data           (sw_row_data[511:256]),
    .sw_row_sof            (sw_row_sof[1]),
    .sw_row_eof            (sw_row_eof[1]),
    .sw_row_bytes          (sw_row_bytes[9:5]),
    .sw_row_port           (sw_row_port[3:2]),
    .cfg_valid             (partition_cfg_valid[1]),
    .cfg_write             (partition_cfg_write[1]),
    .cfg_addr              (partition_cfg_addr[9:5]),
    .cfg_wdata             (partition_cfg_wdata[63:32]),
    .lend_valid            (partition_lend_valid[1]),
    .lend_port             (partition_lend_port[3:2]),
    .lend_cells            (partition_lend_cells[17:9]),
    .stat_rvalid           (partition_rvalid[1]),
    .stat_rdata            (partition_rdata[63:32]),
    .stat_lend_ack         (partition_lend_ack[1]),
    .stat_held             (partition_held[71:36]),
    .stat_base             (partition_base[71:36]),
    .stat_cells_per_credit (partition_cells_per_credit[39:20])
  );

  bcp_rtt u_rtt1 (
    .clk        (clk),
    .rst_n      (core_rst_n),
    .scan_en    (scan_en),
    .echo_tx    (mac_echo_tx[7:4]),
    .echo_rx    (mac_echo_rx[7:4]),
    .eval_port  (rtt_port),
    .eval_rtt   (rtt_value[47:24]),
    .eval_valid (rtt_valid[1]),
    .read_port  (rtt_read_port),
    .read_word  (rtt_read_word[63:32])
  );

  bcp_bus_stage #(
    .GROUP (3'd1)
  ) u_bus1 (
    .clk                    (clk),
    .rst_n                  (core_rst_n),
    .bus_cfg_valid          (bus_cfg_valid),
    .bus_cfg_group          (bus_cfg_group),
    .bus_cfg_write          (bus_cfg_write),
    .bus_cfg_addr           (bus_cfg_addr),
    .bus_cfg_wdata          (bus_cfg_wdata),
    .bus_lend_valid         (bus_lend_valid),
    .bus_lend_group         (bus_lend_group),
    .bus_lend_port          (bus_lend_port),
    .bus_lend_cells         (bus_lend_cells),
    .cfg_valid              (partition_cfg_valid[1]),
    .cfg_write              (partition_cfg_write[1]),
    .cfg_addr               (partition_cfg_addr[9:5]),
    .cfg_wdata              (partition_cfg_wdata[63:32]),
    .lend_valid             (partition_lend_valid[1]),
    .lend_port              (partition_lend_port[3:2]),
    .lend_cells             (partition_lend_cells[17:9]),
    .stat_rvalid            (partition_rvalid[1]),
    .stat_rdata             (partition_rdata[63:32]),
    .stat_lend_ack          (partition_lend_ack[1]),
    .stat_held              (partition_held[71:36]),
    .stat_base              (partition_base[71:36]),
    .stat_cells_per_credit  (partition_cells_per_credit[39:20]),
    .group_rvalid           (group_rvalid[1]),
    .group_rdata            (group_rdata[63:32]),
    .group_lend_ack         (group_lend_ack[1]),
    .group_held             (held[71:36]),
    .group_base             (base_share[71:36]),
    .group_cells_per_credit (cells_per_credit[39:20])
  );

  // group 2, ports 8 to 11
  bcp_group u_group2 (
    .clk                   (clk),
    .rst_n                 (core_rst_n),
    .scan_en               (scan_en),
    .scan_in               (scan_in[11:8]),
    .scan_out              (scan_out[11:8]),
    .mac_rx_valid          (mac_rx_valid[11:8]),
    .mac_rx_ready          (mac_rx_ready[11:8]),
    .mac_rx_data           (mac_rx_data[767:512]),
    .mac_rx_sof            (mac_rx_sof[11:8]),
    .mac_rx_eof            (mac_rx_eof[11:8]),
    .mac_rx_bytes          (mac_rx_bytes[35:24]),
    .mac_rx_err            (mac_rx_err[11:8]),
    .mac_link_req          (mac_link_req[11:8]),
    .mac_link_ready        (mac_link_ready[11:8]),
    .mac_rrdy              (mac_rrdy[11:8]),
    .sw_cred_valid         (sw_cred_valid[2]),
    .sw_cred_port          (sw_cred_port[5:4]),
    .sw_cred_bytes         (sw_cred_bytes[35:24]),
    .sw_req_valid          (sw_req_valid[2]),
    .sw_req_ready          (sw_req_ready[2]),
    .sw_req_port           (sw_req_port[5:4]),
    .sw_row_valid          (sw_row_valid[2]),
    .sw_row_ready          (sw_row_ready[2]),
    .sw_row_data           (sw_row_data[767:512]),
    .sw_row_sof            (sw_row_sof[2]),
    .sw_row_eof            (sw_row_eof[2]),
    .sw_row_bytes          (sw_row_bytes[14:10]),
    .sw_row_port           (sw_row_port[5:4]),
    .cfg_valid             (partition_cfg_valid[2]),
    .cfg_write             (partition_cfg_write[2]),
    .cfg_addr              (partition_cfg_addr[14:10]),
    .cfg_wdata             (partition_cfg_wdata[95:64]),
    .lend_valid            (partition_lend_valid[2]),
    .lend_port             (partition_lend_port[5:4]),
    .lend_cells            (partition_lend_cells[26:18]),
    .stat_rvalid           (partition_rvalid[2]),
    .stat_rdata            (partition_rdata[95:64]),
    .stat_lend_ack         (partition_lend_ack[2]),
    .stat_held             (partition_held[107:72]),
    .stat_base             (partition_base[107:72]),
    .stat_cells_per_credit (partition_cells_per_credit[59:40])
  );

  bcp_rtt u_rtt2 (
    .clk        (clk),
    .rst_n      (core_rst_n),
    .scan_en    (scan_en),
    .echo_tx    (mac_echo_tx[11:8]),
    .echo_rx    (mac_echo_rx[11:8]),
    .eval_port  (rtt_port),
    .eval_rtt   (rtt_value[71:48]),
    .eval_valid (rtt_valid[2]),
    .read_port  (rtt_read_port),
    .read_word  (rtt_read_word[95:64])
  );

  bcp_bus_stage #(
    .GROUP (3'd2)
  ) u_bus2 (
    .clk                    (clk),
    .rst_n                  (core_rst_n),
    .bus_cfg_valid          (bus_cfg_valid),
    .bus_cfg_group          (bus_cfg_group),
    .bus_cfg_write          (bus_cfg_write),
    .bus_cfg_addr           (bus_cfg_addr),
    .bus_cfg_wdata          (bus_cfg_wdata),
    .bus_lend_valid         (bus_lend_valid),
    .bus_lend_group         (bus_lend_group),
    .bus_lend_port          (bus_lend_port),
    .bus_lend_cells         (bus_lend_cells),
    .cfg_valid              (partition_cfg_valid[2]),
    .cfg_write              (partition_cfg_write[2]),
    .cfg_addr               (partition_cfg_addr[14:10]),
    .cfg_wdata              (partition_cfg_wdata[95:64]),
    .lend_valid             (partition_lend_valid[2]),
    .lend_port              (partition_lend_port[5:4]),
    .lend_cells             (partition_lend_cells[26:18]),
    .stat_rvalid            (partition_rvalid[2]),
    .stat_rdata             (partition_rdata[95:64]),
    .stat_lend_ack          (partition_lend_ack[2]),
    .stat_held              (partition_held[107:72]),
    .stat_base              (partition_base[107:72]),
    .stat_cells_per_credit  (partition_cells_per_credit[59:40]),
    .group_rvalid           (group_rvalid[2]),
    .group_rdata            (group_rdata[95:64]),
    .group_lend_ack         (group_lend_ack[2]),
    .group_held             (held[107:72]),
    .group_base             (base_share[107:72]),
    .group_cells_per_credit (cells_per_credit[59:40])
  );

  // group 3, ports 12 to 15
  bcp_group u_group3 (
    .clk                   (clk),
    .rst_n                 (core_rst_n),
    .scan_en               (scan_en),
    .scan_in               (scan_in[15:12]),
    .scan_out              (scan_out[15:12]),
    .mac_rx_valid          (mac_rx_valid[15:12]),
    .mac_rx_ready          (mac_rx_ready[15:12]),
    .mac_rx_data           (mac_rx_data[1023:768]),
    .mac_rx_sof            (mac_rx_sof[15:12]),
    .mac_rx_eof            (mac_rx_eof[15:12]),
    .mac_rx_bytes          (mac_rx_bytes[47:36]),
    .mac_rx_err            (mac_rx_err[15:12]),
    .mac_link_req          (mac_link_req[15:12]),
    .mac_link_ready        (mac_link_ready[15:12]),
    .mac_rrdy              (mac_rrdy[15:12]),
    .sw_cred_valid         (sw_cred_valid[3]),
    .sw_cred_port          (sw_cred_port[7:6]),
    .sw_cred_bytes         (sw_cred_bytes[47:36]),
    .sw_req_valid          (sw_req_valid[3]),
    .sw_req_ready          (sw_req_ready[3]),
    .sw_req_port           (sw_req_port[7:6]),
    .sw_row_valid          (sw_row_valid[3]),
    .sw_row_ready          (sw_row_ready[3]),
    .sw_row_data           (sw_row_data[1023:768]),
    .sw_row_sof            (sw_row_sof[3]),
    .sw_row_eof            (sw_row_eof[3]),
    .sw_row_bytes          (sw_row_bytes[19:15]),
    .sw_row_port           (sw_row_port[7:6]),
    .cfg_valid             (partition_cfg_valid[3]),
    .cfg_write             (partition_cfg_write[3]),
    .cfg_addr              (partition_cfg_addr[19:15]),
    .cfg_wdata             (partition_cfg_wdata[127:96]),
    .lend_valid            (partition_lend_valid[3]),
    .lend_port             (partition_lend_port[7:6]),
    .lend_cells            (partition_lend_cells[35:27]),
    .stat_rvalid           (partition_rvalid[3]),
    .stat_rdata            (partition_rdata[127:96]),
    .stat_lend_ack         (partition_lend_ack[3]),
    .stat_held             (partition_held[143:108]),
    .stat_base             (partition_base[143:108]),
    .stat_cells_per_credit (partition_cells_per_credit[79:60])
  );

  bcp_rtt u_rtt3 (
    .clk        (clk),
    .rst_n      (core_rst_n),
    .scan_en    (scan_en),
    .echo_tx    (mac_echo_tx[15:12]),
    .echo_rx    (mac_echo_rx[15:12]),
    .eval_port  (rtt_port),
    .eval_rtt   (rtt_value[95:72]),
    .eval_valid (rtt_valid[3]),
    .read_port  (rtt_read_port),
    .read_word  (rtt_read_word[127:96])
  );

  bcp_bus_stage #(
    .GROUP (3'd3)
  ) u_bus3 (
    .clk                    (clk),
    .rst_n                  (core_rst_n),
    .bus_cfg_valid          (bus_cfg_valid),
    .bus_cfg_group          (bus_cfg_group),
    .bus_cfg_write          (bus_cfg_write),
    .bus_cfg_addr           (bus_cfg_addr),
    .bus_cfg_wdata          (bus_cfg_wdata),
    .bus_lend_valid         (bus_lend_valid),
    .bus_lend_group         (bus_lend_group),
    .bus_lend_port          (bus_lend_port),
    .bus_lend_cells         (bus_lend_cells),
    .cfg_valid              (partition_cfg_valid[3]),
    .cfg_write              (partition_cfg_write[3]),
    .cfg_addr               (partition_cfg_addr[19:15]),
    .cfg_wdata              (partition_cfg_wdata[127:96]),
    .lend_valid             (partition_lend_valid[3]),
    .lend_port              (partition_lend_port[7:6]),
    .lend_cells             (partition_lend_cells[35:27]),
    .stat_rvalid            (partition_rvalid[3]),
    .stat_rdata             (partition_rdata[127:96]),
    .stat_lend_ack          (partition_lend_ack[3]),
    .stat_held              (partition_held[143:108]),
    .stat_base              (partition_base[143:108]),
    .stat_cells_per_credit  (partition_cells_per_credit[79:60]),
    .group_rvalid           (group_rvalid[3]),
    .group_rdata            (group_rdata[127:96]),
    .group_lend_ack         (group_lend_ack[3]),
    .group_held             (held[143:108]),
    .group_base             (base_share[143:108]),
    .group_cells_per_credit (cells_per_credit[79:60])
  );

  // group 4, ports 16 to 19
  bcp_group u_group4 (
    .clk                   (clk),
    .rst_n                 (core_rst_n),
    .scan_en               (scan_en),
    .scan_in               (scan_in[19:16]),
    .scan_out              (scan_out[19:16]),
    .mac_rx_valid          (mac_rx_valid[19:16]),
    .mac_rx_ready          (mac_rx_ready[19:16]),
    .mac_rx_data           (mac_rx_data[1279:1024]),
    .mac_rx_sof            (mac_rx_sof[19:16]),
    .mac_rx_eof            (mac_rx_eof[19:16]),
    .mac_rx_bytes          (mac_rx_bytes[59:48]),
    .mac_rx_err            (mac_rx_err[19:16]),
    .mac_link_req          (mac_link_req[19:16]),
    .mac_link_ready        (mac_link_ready[19:16]),
    .mac_rrdy              (mac_rrdy[19:16]),
    .sw_cred_valid         (sw_cred_valid[4]),
    .sw_cred_port          (sw_cred_port[9:8]),
    .sw_cred_bytes         (sw_cred_bytes[59:48]),
    .sw_req_valid          (sw_req_valid[4]),
    .sw_req_ready          (sw_req_ready[4]),
    .sw_req_port           (sw_req_port[9:8]),
    .sw_row_valid          (sw_row_valid[4]),
    .sw_row_ready          (sw_row_ready[4]),
    .sw_row_data           (sw_row_data[1279:1024]),
    .sw_row_sof            (sw_row_sof[4]),
    .sw_row_eof            (sw_row_eof[4]),
    .sw_row_bytes          (sw_row_bytes[24:20]),
    .sw_row_port           (sw_row_port[9:8]),
    .cfg_valid             (partition_cfg_valid[4]),
    .cfg_write             (partition_cfg_write[4]),
    .cfg_addr              (partition_cfg_addr[24:20]),
    .cfg_wdata             (partition_cfg_wdata[159:128]),
    .lend_valid            (partition_lend_valid[4]),
    .lend_port             (partition_lend_port[9:8]),
    .lend_cells            (partition_lend_cells[44:36]),
    .stat_rvalid           (partition_rvalid[4]),
    .stat_rdata            (partition_rdata[159:128]),
    .stat_lend_ack         (partition_lend_ack[4]),
    .stat_held             (partition_held[179:144]),
    .stat_base             (partition_base[179:144]),
    .stat_cells_per_credit (partition_cells_per_credit[99:80])
  );

  bcp_rtt u_rtt4 (
    .clk        (clk),
    .rst_n      (core_rst_n),
    .scan_en    (scan_en),
    .echo_tx    (mac_echo_tx[19:16]),
    .echo_rx    (mac_echo_rx[19:16]),
    .eval_port  (rtt_port),
    .eval_rtt   (rtt_value[119:96]),
    .eval_valid (rtt_valid[4]),
    .read_port  (rtt_read_port),
    .read_word  (rtt_read_word[159:128])
  );

  bcp_bus_stage #(
    .GROUP (3'd4)
  ) u_bus4 (
    .clk                    (clk),
    .rst_n                  (core_rst_n),
    .bus_cfg_valid          (bus_cfg_valid),
    .bus_cfg_group          (bus_cfg_group),
    .bus_cfg_write          (bus_cfg_write),
    .bus_cfg_addr           (bus_cfg_addr),
    .bus_cfg_wdata          (bus_cfg_wdata),
    .bus_lend_valid         (bus_lend_valid),
    .bus_lend_group         (bus_lend_group),
    .bus_lend_port          (bus_lend_port),
    .bus_lend_cells         (bus_lend_cells),
    .cfg_valid              (partition_cfg_valid[4]),
    .cfg_write              (partition_cfg_write[4]),
    .cfg_addr               (partition_cfg_addr[24:20]),
    .cfg_wdata              (partition_cfg_wdata[159:128]),
    .lend_valid             (partition_lend_valid[4]),
    .lend_port              (partition_lend_port[9:8]),
    .lend_cells             (partition_lend_cells[44:36]),
    .stat_rvalid            (partition_rvalid[4]),
    .stat_rdata             (partition_rdata[159:128]),
    .stat_lend_ack          (partition_lend_ack[4]),
    .stat_held              (partition_held[179:144]),
    .stat_base              (partition_base[179:144]),
    .stat_cells_per_credit  (partition_cells_per_credit[99:80]),
    .group_rvalid           (group_rvalid[4]),
    .group_rdata            (group_rdata[159:128]),
    .group_lend_ack         (group_lend_ack[4]),
    .group_held             (held[179:144]),
    .group_base             (base_share[179:144]),
    .group_cells_per_credit (cells_per_credit[99:80])
  );

  // group 5, ports 20 to 23
  bcp_group u_group5 (
    .clk                   (clk),
    .rst_n                 (core_rst_n),
    .scan_en               (scan_en),
    .scan_in               (scan_in[23:20]),
    .scan_out              (scan_out[23:20]),
    .mac_rx_valid          (mac_rx_valid[23:20]),
    .mac_rx_ready          (mac_rx_ready[23:20]),
    .mac_rx_data           (mac_rx_data[1535:1280]),
    .mac_rx_sof            (mac_rx_sof[23:20]),
    .mac_rx_eof            (mac_rx_eof[23:20]),
    .mac_rx_bytes          (mac_rx_bytes[71:60]),
    .mac_rx_err            (mac_rx_err[23:20]),
    .mac_link_req          (mac_link_req[23:20]),
    .mac_link_ready        (mac_link_ready[23:20]),
    .mac_rrdy              (mac_rrdy[23:20]),
    .sw_cred_valid         (sw_cred_valid[5]),
    .sw_cred_port          (sw_cred_port[11:10]),
    .sw_cred_bytes         (sw_cred_bytes[71:60]),
    .sw_req_valid          (sw_req_valid[5]),
    .sw_req_ready          (sw_req_ready[5]),
    .sw_req_port           (sw_req_port[11:10]),
    .sw_row_valid          (sw_row_valid[5]),
    .sw_row_ready          (sw_row_ready[5]),
    .sw_row_data           (sw_row_data[1535:1280]),
    .sw_row_sof            (sw_row_sof[5]),
    .sw_row_eof            (sw_row_eof[5]),
    .sw_row_bytes          (sw_row_bytes[29:25]),
    .sw_row_port           (sw_row_port[11:10]),
    .cfg_valid             (partition_cfg_valid[5]),
    .cfg_write             (partition_cfg_write[5]),
    .cfg_addr              (partition_cfg_addr[29:25]),
    .cfg_wdata             (partition_cfg_wdata[191:160]),
    .lend_valid            (partition_lend_valid[5]),
    .lend_port             (partition_lend_port[11:10]),
    .lend_cells            (partition_lend_cells[53:45]),
    .stat_rvalid           (partition_rvalid[5]),
    .stat_rdata            (partition_rdata[191:160]),
    .stat_lend_ack         (partition_lend_ack[5]),
    .stat_held             (partition_held[215:180]),
    .stat_base             (partition_base[215:180]),
    .stat_cells_per_credit (partition_cells_per_credit[119:100])
  );

  bcp_rtt u_rtt5 (
    .clk        (clk),
    .rst_n      (core_rst_n),
    .scan_en    (scan_en),
    .echo_tx    (mac_echo_tx[23:20]),
    .echo_rx    (mac_echo_rx[23:20]),
    .eval_port  (rtt_port),
    .eval_rtt   (rtt_value[143:120]),
    .eval_valid (rtt_valid[5]),
    .read_port  (rtt_read_port),
    .read_word  (rtt_read_word[191:160])
  );

  bcp_bus_stage #(
    .GROUP (3'd5)
  ) u_bus5 (
    .clk                    (clk),
    .rst_n                  (core_rst_n),
    .bus_cfg_valid          (bus_cfg_valid),
    .bus_cfg_group          (bus_cfg_group),
    .bus_cfg_write          (bus_cfg_write),
    .bus_cfg_addr           (bus_cfg_addr),
    .bus_cfg_wdata          (bus_cfg_wdata),
    .bus_lend_valid         (bus_lend_valid),
    .bus_lend_group         (bus_lend_group),
    .bus_lend_port          (bus_lend_port),
    .bus_lend_cells         (bus_lend_cells),
    .cfg_valid              (partition_cfg_valid[5]),
    .cfg_write              (partition_cfg_write[5]),
    .cfg_addr               (partition_cfg_addr[29:25]),
    .cfg_wdata              (partition_cfg_wdata[191:160]),
    .lend_valid             (partition_lend_valid[5]),
    .lend_port              (partition_lend_port[11:10]),
    .lend_cells             (partition_lend_cells[53:45]),
    .stat_rvalid            (partition_rvalid[5]),
    .stat_rdata             (partition_rdata[191:160]),
    .stat_lend_ack          (partition_lend_ack[5]),
    .stat_held              (partition_held[215:180]),
    .stat_base              (partition_base[215:180]),
    .stat_cells_per_credit  (partition_cells_per_credit[119:100]),
    .group_rvalid           (group_rvalid[5]),
    .group_rdata            (group_rdata[191:160]),
    .group_lend_ack         (group_lend_ack[5]),
    .group_held             (held[215:180]),
    .group_base             (base_share[215:180]),
    .group_cells_per_credit (cells_per_credit[119:100])
  );

  // group 6, ports 24 to 27
  bcp_group u_group6 (
    .clk                   (clk),
    .rst_n                 (core_rst_n),
    .scan_en               (scan_en),
    .scan_in               (scan_in[27:24]),
    .scan_out              (scan_out[27:24]),
    .mac_rx_valid          (mac_rx_valid[27:24]),
    .mac_rx_ready          (mac_rx_ready[27:24]),
    .mac_rx_data           (mac_rx_data[1791:1536]),
    .mac_rx_sof            (mac_rx_sof[27:24]),
    .mac_rx_eof            (mac_rx_eof[27:24]),
    .mac_rx_bytes          (mac_rx_bytes[83:72]),
    .mac_rx_err            (mac_rx_err[27:24]),
    .mac_link_req          (mac_link_req[27:24]),
    .mac_link_ready        (mac_link_ready[27:24]),
    .mac_rrdy              (mac_rrdy[27:24]),
    .sw_cred_valid         (sw_cred_valid[6]),
    .sw_cred_port          (sw_cred_port[13:12]),
    .sw_cred_bytes         (sw_cred_bytes[83:72]),
    .sw_req_valid          (sw_req_valid[6]),
    .sw_req_ready          (sw_req_ready[6]),
    .sw_req_port           (sw_req_port[13:12]),
    .sw_row_valid          (sw_row_valid[6]),
    .sw_row_ready          (sw_row_ready[6]),
    .sw_row_data           (sw_row_data[1791:1536]),
    .sw_row_sof            (sw_row_sof[6]),
    .sw_row_eof            (sw_row_eof[6]),
    .sw_row_bytes          (sw_row_bytes[34:30]),
    .sw_row_port           (sw_row_port[13:12]),
    .cfg_valid             (partition_cfg_valid[6]),
    .cfg_write             (partition_cfg_write[6]),
    .cfg_addr              (partition_cfg_addr[34:30]),
    .cfg_wdata             (partition_cfg_wdata[223:192]),
    .lend_valid            (partition_lend_valid[6]),
    .lend_port             (partition_lend_port[13:12]),
    .lend_cells            (partition_lend_cells[62:54]),
    .stat_rvalid           (partition_rvalid[6]),
    .stat_rdata            (partition_rdata[223:192]),
    .stat_lend_ack         (partition_lend_ack[6]),
    .stat_held             (partition_held[251:216]),
    .stat_base             (partition_base[251:216]),
    .stat_cells_per_credit (partition_cells_per_credit[139:120])
  );

  bcp_rtt u_rtt6 (
    .clk        (clk),
    .rst_n      (core_rst_n),
    .scan_en    (scan_en),
    .echo_tx    (mac_echo_tx[27:24]),
    .echo_rx    (mac_echo_rx[27:24]),
    .eval_port  (rtt_port),
    .eval_rtt   (rtt_value[167:144]),
    .eval_valid (rtt_valid[6]),
    .read_port  (rtt_read_port),
    .read_word  (rtt_read_word[223:192])
  );

  bcp_bus_stage #(
    .GROUP (3'd6)
  ) u_bus6 (
    .clk                    (clk),
    .rst_n                  (core_rst_n),
    .bus_cfg_valid          (bus_cfg_valid),
    .bus_cfg_group          (bus_cfg_group),
    .bus_cfg_write          (bus_cfg_write),
    .bus_cfg_addr           (bus_cfg_addr),
    .bus_cfg_wdata          (bus_cfg_wdata),
    .bus_lend_valid         (bus_lend_valid),
    .bus_lend_group         (bus_lend_group),
    .bus_lend_port          (bus_lend_port),
    .bus_lend_cells         (bus_lend_cells),
    .cfg_valid              (partition_cfg_valid[6]),
    .cfg_write              (partition_cfg_write[6]),
    .cfg_addr               (partition_cfg_addr[34:30]),
    .cfg_wdata              (partition_cfg_wdata[223:192]),
    .lend_valid             (partition_lend_valid[6]),
    .lend_port              (partition_lend_port[13:12]),
    .lend_cells             (partition_lend_cells[62:54]),
    .stat_rvalid            (partition_rvalid[6]),
    .stat_rdata             (partition_rdata[223:192]),
    .stat_lend_ack          (partition_lend_ack[6]),
    .stat_held              (partition_held[251:216]),
    .stat_base              (partition_base[251:216]),
    .stat_cells_per_credit  (partition_cells_per_credit[139:120]),
    .group_rvalid           (group_rvalid[6]),
    .group_rdata            (group_rdata[223:192]),
    .group_lend_ack         (group_lend_ack[6]),
    .group_held             (held[251:216]),
    .group_base             (base_share[251:216]),
    .group_cells_per_credit (cells_per_credit[139:120])
  );

  // group 7, ports 28 to 31
  bcp_group u_group7 (
    .clk                   (clk),
    .rst_n                 (core_rst_n),
    .scan_en               (scan_en),
    .scan_in               (scan_in[31:28]),
    .scan_out              (scan_out[31:28]),
    .mac_rx_valid          (mac_rx_valid[31:28]),
    .mac_rx_ready          (mac_rx_ready[31:28]),
    .mac_rx_data           (mac_rx_data[2047:1792]),
    .mac_rx_sof            (mac_rx_sof[31:28]),
    .mac_rx_eof            (mac_rx_eof[31:28]),
    .mac_rx_bytes          (mac_rx_bytes[95:84]),
    .mac_rx_err            (mac_rx_err[31:28]),
    .mac_link_req          (mac_link_req[31:28]),
    .mac_link_ready        (mac_link_ready[31:28]),
    .mac_rrdy              (mac_rrdy[31:28]),
    .sw_cred_valid         (sw_cred_valid[7]),
    .sw_cred_port          (sw_cred_port[15:14]),
    .sw_cred_bytes         (sw_cred_bytes[95:84]),
    .sw_req_valid          (sw_req_valid[7]),
    .sw_req_ready          (sw_req_ready[7]),
    .sw_req_port           (sw_req_port[15:14]),
    .sw_row_valid          (sw_row_valid[7]),
    .sw_row_ready          (sw_row_ready[7]),
    .sw_row_data           (sw_row_data[2047:1792]),
    .sw_row_sof            (sw_row_sof[7]),
    .sw_row_eof            (sw_row_eof[7]),
    .sw_row_bytes          (sw_row_bytes[39:35]),
    .sw_row_port           (sw_row_port[15:14]),
    .cfg_valid             (partition_cfg_valid[7]),
    .cfg_write             (partition_cfg_write[7]),
    .cfg_addr              (partition_cfg_addr[39:35]),
    .cfg_wdata             (partition_cfg_wdata[255:224]),
    .lend_valid            (partition_lend_valid[7]),
    .lend_port             (partition_lend_port[15:14]),
    .lend_cells            (partition_lend_cells[71:63]),
    .stat_rvalid           (partition_rvalid[7]),
    .stat_rdata            (partition_rdata[255:224]),
    .stat_lend_ack         (partition_lend_ack[7]),
    .stat_held             (partition_held[287:252]),
    .stat_base             (partition_base[287:252]),
    .stat_cells_per_credit (partition_cells_per_credit[159:140])
  );

  bcp_rtt u_rtt7 (
    .clk        (clk),
    .rst_n      (core_rst_n),
    .scan_en    (scan_en),
    .echo_tx    (mac_echo_tx[31:28]),
    .echo_rx    (mac_echo_rx[31:28]),
    .eval_port  (rtt_port),
    .eval_rtt   (rtt_value[191:168]),
    .eval_valid (rtt_valid[7]),
    .read_port  (rtt_read_port),
    .read_word  (rtt_read_word[255:224])
  );

  bcp_bus_stage #(
    .GROUP (3'd7)
  ) u_bus7 (
    .clk                    (clk),
    .rst_n                  (core_rst_n),
    .bus_cfg_valid          (bus_cfg_valid),
    .bus_cfg_group          (bus_cfg_group),
    .bus_cfg_write          (bus_cfg_write),
    .bus_cfg_addr           (bus_cfg_addr),
    .bus_cfg_wdata          (bus_cfg_wdata),
    .bus_lend_valid         (bus_lend_valid),
    .bus_lend_group         (bus_lend_group),
    .bus_lend_port          (bus_lend_port),
    .bus_lend_cells         (bus_lend_cells),
    .cfg_valid              (partition_cfg_valid[7]),
    .cfg_write              (partition_cfg_write[7]),
    .cfg_addr               (partition_cfg_addr[39:35]),
    .cfg_wdata              (partition_cfg_wdata[255:224]),
    .lend_valid             (partition_lend_valid[7]),
    .lend_port              (partition_lend_port[15:14]),
    .lend_cells             (partition_lend_cells[71:63]),
    .stat_rvalid            (partition_rvalid[7]),
    .stat_rdata             (partition_rdata[255:224]),
    .stat_lend_ack          (partition_lend_ack[7]),
    .stat_held              (partition_held[287:252]),
    .stat_base              (partition_base[287:252]),
    .stat_cells_per_credit  (partition_cells_per_credit[159:140]),
    .group_rvalid           (group_rvalid[7]),
    .group_rdata            (group_rdata[255:224]),
    .group_lend_ack         (group_lend_ack[7]),
    .group_held             (held[287:252]),
    .group_base             (base_share[287:252]),
    .group_cells_per_credit (cells_per_credit[159:140])
  );

  // register port and top registers
  bcp_regs u_regs (
    .clk                 (clk),
    .rst_n               (core_rst_n),
    .reg_clk             (reg_clk),
    .reg_rst_n           (reg_rst_n),
    .reg_req             (reg_req),
    .reg_ack             (reg_ack),
    .reg_write           (reg_write),
    .reg_addr            (reg_addr),
    .reg_wdata           (reg_wdata),
    .reg_rdata           (reg_rdata),
    .bus_cfg_valid       (bus_cfg_valid),
    .bus_cfg_group       (bus_cfg_group),
    .bus_cfg_write       (bus_cfg_write),
    .bus_cfg_addr        (bus_cfg_addr),
    .bus_cfg_wdata       (bus_cfg_wdata),
    .group_rvalid        (group_rvalid),
    .group_rdata         (group_rdata),
    .rtt_read_port       (rtt_read_port),
    .rtt_read_word       (rtt_read_word),
    .average_frame_bytes (average_frame_bytes),
    .auto_grant          (auto_grant),
    .grant               (grant),
    .requested           (requested),
    .lendable            (lendable)
  );

  // grant requests from RTT
  bcp_muldiv #(
    .REQUEST_BITS (REQUEST_BITS)
  ) u_muldiv (
    .clk                      (clk),
    .rst_n                    (core_rst_n),
    .rtt_port                 (rtt_port),
    .rtt_value                (rtt_value),
    .rtt_valid                (rtt_valid),
    .average_frame_bytes      (average_frame_bytes),
    .auto_grant               (auto_grant),
    .cells_per_credit         (cells_per_credit),
    .base_share               (base_share),
    .request_valid            (request_valid),
    .request_ready            (request_ready),
    .request_port             (request_port),
    .request_cells            (request_cells),
    .request_amount           (request_amount),
    .request_cells_per_credit (request_cells_per_credit),
    .request_base             (request_base)
  );

  // lending ledger
  bcp_ledger #(
    .REQUEST_BITS (REQUEST_BITS)
  ) u_ledger (
    .clk                      (clk),
    .rst_n                    (core_rst_n),
    .request_valid            (request_valid),
    .request_ready            (request_ready),
    .request_port             (request_port),
    .request_cells            (request_cells),
    .request_amount           (request_amount),
    .request_cells_per_credit (request_cells_per_credit),
    .request_base             (request_base),
    .held                     (held),
    .base_share               (base_share),
    .lend_ack                 (group_lend_ack),
    .bus_lend_valid           (bus_lend_valid),
    .bus_lend_group           (bus_lend_group),
    .bus_lend_port            (bus_lend_port),
    .bus_lend_cells           (bus_lend_cells),
    .grant                    (grant),
    .requested                (requested),
    .lendable                 (lendable)
  );

endmodule
