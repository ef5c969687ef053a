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

  // buses from the register port and the ledger, entering the west stage
  logic                         bus_cfg_valid;
  logic [$clog2(GROUPS)-1:0]    bus_cfg_group;
  logic                         bus_cfg_write;
  logic [CFG_ADDR_BITS-1:0]     bus_cfg_addr;
  logic [31:0]                  bus_cfg_wdata;
  logic                         bus_lend_valid;
  logic [$clog2(GROUPS)-1:0]    bus_lend_group;
  logic [1:0]                   bus_lend_port;
  logic [COUNT_BITS-1:0]        bus_lend_cells;

  // the same buses leaving each stage for the next one east
  logic [(GROUPS-1)-1:0]               east_cfg_valid;
  logic [(GROUPS-1)*$clog2(GROUPS)-1:0]east_cfg_group;
  logic [(GROUPS-1)-1:0]               east_cfg_write;
  logic [(GROUPS-1)*CFG_ADDR_BITS-1:0] east_cfg_addr;
  logic [(GROUPS-1)*32-1:0]            east_cfg_wdata;
  logic [(GROUPS-1)-1:0]               east_lend_valid;
  logic [(GROUPS-1)*$clog2(GROUPS)-1:0]east_lend_group;
  logic [(GROUPS-1)*2-1:0]             east_lend_port;
  logic [(GROUPS-1)*COUNT_BITS-1:0]    east_lend_cells;

  // probe leaving each stage for the next one east
  logic [GROUPS*$clog2(PORTS)-1:0]     probe_scan_port;
  logic [GROUPS*COUNT_BITS-1:0]        probe_scan_held;
  logic [GROUPS*COUNT_BITS-1:0]        probe_scan_base;
  logic [GROUPS*$clog2(PORTS)-1:0]     probe_eval_port;
  logic [GROUPS*FRAME_CELL_BITS-1:0]   probe_eval_cells_per_credit;
  logic [GROUPS*COUNT_BITS-1:0]        probe_eval_base;
  logic [GROUPS*RTT_BITS-1:0]          probe_eval_rtt;
  logic [GROUPS-1:0]                   probe_eval_valid;
  logic [(GROUPS-1)-1:0]               probe_rtt_read;
  logic [(GROUPS-1)*$clog2(PORTS)-1:0] probe_rtt_port;
  logic [GROUPS-1:0]                   probe_read_valid;
  logic [GROUPS*32-1:0]                probe_read_data;
  logic [GROUPS*GROUPS-1:0]            probe_lend_ack;

  // answer leaving each stage for the next one west
  logic [GROUPS*$clog2(PORTS)-1:0]     answer_scan_port;
  logic [GROUPS*COUNT_BITS-1:0]        answer_scan_held;
  logic [GROUPS*COUNT_BITS-1:0]        answer_scan_base;
  logic [GROUPS*$clog2(PORTS)-1:0]     answer_eval_port;
  logic [GROUPS*FRAME_CELL_BITS-1:0]   answer_eval_cells_per_credit;
  logic [GROUPS*COUNT_BITS-1:0]        answer_eval_base;
  logic [GROUPS*RTT_BITS-1:0]          answer_eval_rtt;
  logic [GROUPS-1:0]                   answer_eval_valid;
  logic [GROUPS-1:0]                   answer_read_valid;
  logic [GROUPS*32-1:0]                answer_read_data;
  logic [GROUPS*GROUPS-1:0]            answer_lend_ack;

  // ports asked for at the west end
  logic [$clog2(PORTS)-1:0]     scan_port;
  logic [$clog2(PORTS)-1:0]     eval_port;
  logic                         rtt_read;
  logic [$clog2(PORTS)-1:0]     rtt_port;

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

  // RTT timers to bus stage
  logic [PORTS*RTT_BITS-1:0]    rtt_results;
  logic [PORTS-1:0]             rtt_measured;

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
  logic [GROUPS-1:0]            lend_busy;
  logic [GROUPS-1:0]            partition_rst_n;

  // register the core reset
  always_ff @(posedge clk) begin
    core_rst_n <= rst_n;
  end

  // The top's own chains are stitched after placement.
  assign scan_out[CHAINS-1:GROUPS*GROUP_CHAINS] = '0;

  // group 0, ports 0 to 3
  bcp_group u_group0 (
    .clk                   (clk),
    .rst_n                 (partition_rst_n[0]),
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
    .results    (rtt_results[95:0]),
    .measured   (rtt_measured[3:0])
  );

  bcp_bus_stage #(
    .GROUP (3'd0)
  ) u_bus0 (
    .clk                          (clk),
    .rst_n                        (core_rst_n),
    .partition_rst_n              (partition_rst_n[0]),
    .bus_cfg_valid                (bus_cfg_valid),
    .bus_cfg_group                (bus_cfg_group),
    .bus_cfg_write                (bus_cfg_write),
    .bus_cfg_addr                 (bus_cfg_addr),
    .bus_cfg_wdata                (bus_cfg_wdata),
    .bus_lend_valid               (bus_lend_valid),
    .bus_lend_group               (bus_lend_group),
    .bus_lend_port                (bus_lend_port),
    .bus_lend_cells               (bus_lend_cells),
    .next_cfg_valid               (east_cfg_valid[0]),
    .next_cfg_group               (east_cfg_group[2:0]),
    .next_cfg_write               (east_cfg_write[0]),
    .next_cfg_addr                (east_cfg_addr[4:0]),
    .next_cfg_wdata               (east_cfg_wdata[31:0]),
    .next_lend_valid              (east_lend_valid[0]),
    .next_lend_group              (east_lend_group[2:0]),
    .next_lend_port               (east_lend_port[1:0]),
    .next_lend_cells              (east_lend_cells[8:0]),
    .probe_scan_port              (scan_port),
    .probe_scan_held              ('0),
    .probe_scan_base              ('0),
    .probe_eval_port              (eval_port),
    .probe_eval_cells_per_credit  ('0),
    .probe_eval_base              ('0),
    .probe_eval_rtt               ('0),
    .probe_eval_valid             (1'b0),
    .probe_rtt_read               (rtt_read),
    .probe_rtt_port               (rtt_port),
    .probe_read_valid             (1'b0),
    .probe_read_data              ('0),
    .probe_lend_ack               ('0),
    .next_scan_port               (probe_scan_port[4:0]),
    .next_scan_held               (probe_scan_held[8:0]),
    .next_scan_base               (probe_scan_base[8:0]),
    .next_eval_port               (probe_eval_port[4:0]),
    .next_eval_cells_per_credit   (probe_eval_cells_per_credit[4:0]),
    .next_eval_base               (probe_eval_base[8:0]),
    .next_eval_rtt                (probe_eval_rtt[23:0]),
    .next_eval_valid              (probe_eval_valid[0]),
    .next_rtt_read                (probe_rtt_read[0]),
    .next_rtt_port                (probe_rtt_port[4:0]),
    .next_read_valid              (probe_read_valid[0]),
    .next_read_data               (probe_read_data[31:0]),
    .next_lend_ack                (probe_lend_ack[7:0]),
    .answer_scan_port             (answer_scan_port[9:5]),
    .answer_scan_held             (answer_scan_held[17:9]),
    .answer_scan_base             (answer_scan_base[17:9]),
    .answer_eval_port             (answer_eval_port[9:5]),
    .answer_eval_cells_per_credit (answer_eval_cells_per_credit[9:5]),
    .answer_eval_base             (answer_eval_base[17:9]),
    .answer_eval_rtt              (answer_eval_rtt[47:24]),
    .answer_eval_valid            (answer_eval_valid[1]),
    .answer_read_valid            (answer_read_valid[1]),
    .answer_read_data             (answer_read_data[63:32]),
    .answer_lend_ack              (answer_lend_ack[15:8]),
    .back_scan_port               (answer_scan_port[4:0]),
    .back_scan_held               (answer_scan_held[8:0]),
    .back_scan_base               (answer_scan_base[8:0]),
    .back_eval_port               (answer_eval_port[4:0]),
    .back_eval_cells_per_credit   (answer_eval_cells_per_credit[4:0]),
    .back_eval_base               (answer_eval_base[8:0]),
    .back_eval_rtt                (answer_eval_rtt[23:0]),
    .back_eval_valid              (answer_eval_valid[0]),
    .back_read_valid              (answer_read_valid[0]),
    .back_read_data               (answer_read_data[31:0]),
    .back_lend_ack                (answer_lend_ack[7:0]),
    .rtt_results                  (rtt_results[95:0]),
    .rtt_measured                 (rtt_measured[3:0]),
    .cfg_valid                    (partition_cfg_valid[0]),
    .cfg_write                    (partition_cfg_write[0]),
    .cfg_addr                     (partition_cfg_addr[4:0]),
    .cfg_wdata                    (partition_cfg_wdata[31:0]),
    .lend_valid                   (partition_lend_valid[0]),
    .lend_port                    (partition_lend_port[1:0]),
    .lend_cells                   (partition_lend_cells[8:0]),
    .stat_rvalid                  (partition_rvalid[0]),
    .stat_rdata                   (partition_rdata[31:0]),
    .stat_lend_ack                (partition_lend_ack[0]),
    .stat_held                    (partition_held[35:0]),
    .stat_base                    (partition_base[35:0]),
    .stat_cells_per_credit        (partition_cells_per_credit[19:0])
  );

  // group 1, ports 4 to 7
  bcp_group u_group1 (
    .clk                   (clk),
    .rst_n                 (partition_rst_n[1]),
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
    .results    (rtt_results[191:96]),
    .measured   (rtt_measured[7:4])
  );

  bcp_bus_stage #(
    .GROUP (3'd1)
  ) u_bus1 (
    .clk                          (clk),
    .rst_n                        (core_rst_n),
    .partition_rst_n              (partition_rst_n[1]),
    .bus_cfg_valid                (east_cfg_valid[0]),
    .bus_cfg_group                (east_cfg_group[2:0]),
    .bus_cfg_write                (east_cfg_write[0]),
    .bus_cfg_addr                 (east_cfg_addr[4:0]),
    .bus_cfg_wdata                (east_cfg_wdata[31:0]),
    .bus_lend_valid               (east_lend_valid[0]),
    .bus_lend_group               (east_lend_group[2:0]),
    .bus_lend_port                (east_lend_port[1:0]),
    .bus_lend_cells               (east_lend_cells[8:0]),
    .next_cfg_valid               (east_cfg_valid[1]),
    .next_cfg_group               (east_cfg_group[5:3]),
    .next_cfg_write               (east_cfg_write[1]),
    .next_cfg_addr                (east_cfg_addr[9:5]),
    .next_cfg_wdata               (east_cfg_wdata[63:32]),
    .next_lend_valid              (east_lend_valid[1]),
    .next_lend_group              (east_lend_group[5:3]),
    .next_lend_port               (east_lend_port[3:2]),
    .next_lend_cells              (east_lend_cells[17:9]),
    .probe_scan_port              (probe_scan_port[4:0]),
    .probe_scan_held              (probe_scan_held[8:0]),
    .probe_scan_base              (probe_scan_base[8:0]),
    .probe_eval_port              (probe_eval_port[4:0]),
    .probe_eval_cells_per_credit  (probe_eval_cells_per_credit[4:0]),
    .probe_eval_base              (probe_eval_base[8:0]),
    .probe_eval_rtt               (probe_eval_rtt[23:0]),
    .probe_eval_valid             (probe_eval_valid[0]),
    .probe_rtt_read               (probe_rtt_read[0]),
    .probe_rtt_port               (probe_rtt_port[4:0]),
    .probe_read_valid             (probe_read_valid[0]),
    .probe_read_data              (probe_read_data[31:0]),
    .probe_lend_ack               (probe_lend_ack[7:0]),
    .next_scan_port               (probe_scan_port[9:5]),
    .next_scan_held               (probe_scan_held[17:9]),
    .next_scan_base               (probe_scan_base[17:9]),
    .next_eval_port               (probe_eval_port[9:5]),
    .next_eval_cells_per_credit   (probe_eval_cells_per_credit[9:5]),
    .next_eval_base               (probe_eval_base[17:9]),
    .next_eval_rtt                (probe_eval_rtt[47:24]),
    .next_eval_valid              (probe_eval_valid[1]),
    .next_rtt_read                (probe_rtt_read[1]),
    .next_rtt_port                (probe_rtt_port[9:5]),
    .next_read_valid              (probe_read_valid[1]),
    .next_read_data               (probe_read_data[63:32]),
    .next_lend_ack                (probe_lend_ack[15:8]),
    .answer_scan_port             (answer_scan_port[14:10]),
    .answer_scan_held             (answer_scan_held[26:18]),
    .answer_scan_base             (answer_scan_base[26:18]),
    .answer_eval_port             (answer_eval_port[14:10]),
    .answer_eval_cells_per_credit (answer_eval_cells_per_credit[14:10]),
    .answer_eval_base             (answer_eval_base[26:18]),
    .answer_eval_rtt              (answer_eval_rtt[71:48]),
    .answer_eval_valid            (answer_eval_valid[2]),
    .answer_read_valid            (answer_read_valid[2]),
    .answer_read_data             (answer_read_data[95:64]),
    .answer_lend_ack              (answer_lend_ack[23:16]),
    .back_scan_port               (answer_scan_port[9:5]),
    .back_scan_held               (answer_scan_held[17:9]),
    .back_scan_base               (answer_scan_base[17:9]),
    .back_eval_port               (answer_eval_port[9:5]),
    .back_eval_cells_per_credit   (answer_eval_cells_per_credit[9:5]),
    .back_eval_base               (answer_eval_base[17:9]),
    .back_eval_rtt                (answer_eval_rtt[47:24]),
    .back_eval_valid              (answer_eval_valid[1]),
    .back_read_valid              (answer_read_valid[1]),
    .back_read_data               (answer_read_data[63:32]),
    .back_lend_ack                (answer_lend_ack[15:8]),
    .rtt_results                  (rtt_results[191:96]),
    .rtt_measured                 (rtt_measured[7:4]),
    .cfg_valid                    (partition_cfg_valid[1]),
    .cfg_write                    (partition_cfg_write[1]),
    .cfg_addr                     (partition_cfg_addr[9:5]),
    .cfg_wdata                    (partition_cfg_wdata[63:32]),
    .lend_valid                   (partition_lend_valid[1]),
    .lend_port                    (partition_lend_port[3:2]),
    .lend_cells                   (partition_lend_cells[17:9]),
    .stat_rvalid                  (partition_rvalid[1]),
    .stat_rdata                   (partition_rdata[63:32]),
    .stat_lend_ack                (partition_lend_ack[1]),
    .stat_held                    (partition_held[71:36]),
    .stat_base                    (partition_base[71:36]),
    .stat_cells_per_credit        (partition_cells_per_credit[39:20])
  );

  // group 2, ports 8 to 11
  bcp_group u_group2 (
    .clk                   (clk),
    .rst_n                 (partition_rst_n[2]),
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
    .results    (rtt_results[287:192]),
    .measured   (rtt_measured[11:8])
  );

  bcp_bus_stage #(
    .GROUP (3'd2)
  ) u_bus2 (
    .clk                          (clk),
    .rst_n                        (core_rst_n),
    .partition_rst_n              (partition_rst_n[2]),
    .bus_cfg_valid                (east_cfg_valid[1]),
    .bus_cfg_group                (east_cfg_group[5:3]),
    .bus_cfg_write                (east_cfg_write[1]),
    .bus_cfg_addr                 (east_cfg_addr[9:5]),
    .bus_cfg_wdata                (east_cfg_wdata[63:32]),
    .bus_lend_valid               (east_lend_valid[1]),
    .bus_lend_group               (east_lend_group[5:3]),
    .bus_lend_port                (east_lend_port[3:2]),
    .bus_lend_cells               (east_lend_cells[17:9]),
    .next_cfg_valid               (east_cfg_valid[2]),
    .next_cfg_group               (east_cfg_group[8:6]),
    .next_cfg_write               (east_cfg_write[2]),
    .next_cfg_addr                (east_cfg_addr[14:10]),
    .next_cfg_wdata               (east_cfg_wdata[95:64]),
    .next_lend_valid              (east_lend_valid[2]),
    .next_lend_group              (east_lend_group[8:6]),
    .next_lend_port               (east_lend_port[5:4]),
    .next_lend_cells              (east_lend_cells[26:18]),
    .probe_scan_port              (probe_scan_port[9:5]),
    .probe_scan_held              (probe_scan_held[17:9]),
    .probe_scan_base              (probe_scan_base[17:9]),
    .probe_eval_port              (probe_eval_port[9:5]),
    .probe_eval_cells_per_credit  (probe_eval_cells_per_credit[9:5]),
    .probe_eval_base              (probe_eval_base[17:9]),
    .probe_eval_rtt               (probe_eval_rtt[47:24]),
    .probe_eval_valid             (probe_eval_valid[1]),
    .probe_rtt_read               (probe_rtt_read[1]),
    .probe_rtt_port               (probe_rtt_port[9:5]),
    .probe_read_valid             (probe_read_valid[1]),
    .probe_read_data              (probe_read_data[63:32]),
    .probe_lend_ack               (probe_lend_ack[15:8]),
    .next_scan_port               (probe_scan_port[14:10]),
    .next_scan_held               (probe_scan_held[26:18]),
    .next_scan_base               (probe_scan_base[26:18]),
    .next_eval_port               (probe_eval_port[14:10]),
    .next_eval_cells_per_credit   (probe_eval_cells_per_credit[14:10]),
    .next_eval_base               (probe_eval_base[26:18]),
    .next_eval_rtt                (probe_eval_rtt[71:48]),
    .next_eval_valid              (probe_eval_valid[2]),
    .next_rtt_read                (probe_rtt_read[2]),
    .next_rtt_port                (probe_rtt_port[14:10]),
    .next_read_valid              (probe_read_valid[2]),
    .next_read_data               (probe_read_data[95:64]),
    .next_lend_ack                (probe_lend_ack[23:16]),
    .answer_scan_port             (answer_scan_port[19:15]),
    .answer_scan_held             (answer_scan_held[35:27]),
    .answer_scan_base             (answer_scan_base[35:27]),
    .answer_eval_port             (answer_eval_port[19:15]),
    .answer_eval_cells_per_credit (answer_eval_cells_per_credit[19:15]),
    .answer_eval_base             (answer_eval_base[35:27]),
    .answer_eval_rtt              (answer_eval_rtt[95:72]),
    .answer_eval_valid            (answer_eval_valid[3]),
    .answer_read_valid            (answer_read_valid[3]),
    .answer_read_data             (answer_read_data[127:96]),
    .answer_lend_ack              (answer_lend_ack[31:24]),
    .back_scan_port               (answer_scan_port[14:10]),
    .back_scan_held               (answer_scan_held[26:18]),
    .back_scan_base               (answer_scan_base[26:18]),
    .back_eval_port               (answer_eval_port[14:10]),
    .back_eval_cells_per_credit   (answer_eval_cells_per_credit[14:10]),
    .back_eval_base               (answer_eval_base[26:18]),
    .back_eval_rtt                (answer_eval_rtt[71:48]),
    .back_eval_valid              (answer_eval_valid[2]),
    .back_read_valid              (answer_read_valid[2]),
    .back_read_data               (answer_read_data[95:64]),
    .back_lend_ack                (answer_lend_ack[23:16]),
    .rtt_results                  (rtt_results[287:192]),
    .rtt_measured                 (rtt_measured[11:8]),
    .cfg_valid                    (partition_cfg_valid[2]),
    .cfg_write                    (partition_cfg_write[2]),
    .cfg_addr                     (partition_cfg_addr[14:10]),
    .cfg_wdata                    (partition_cfg_wdata[95:64]),
    .lend_valid                   (partition_lend_valid[2]),
    .lend_port                    (partition_lend_port[5:4]),
    .lend_cells                   (partition_lend_cells[26:18]),
    .stat_rvalid                  (partition_rvalid[2]),
    .stat_rdata                   (partition_rdata[95:64]),
    .stat_lend_ack                (partition_lend_ack[2]),
    .stat_held                    (partition_held[107:72]),
    .stat_base                    (partition_base[107:72]),
    .stat_cells_per_credit        (partition_cells_per_credit[59:40])
  );

  // group 3, ports 12 to 15
  bcp_group u_group3 (
    .clk                   (clk),
    .rst_n                 (partition_rst_n[3]),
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
    .results    (rtt_results[383:288]),
    .measured   (rtt_measured[15:12])
  );

  bcp_bus_stage #(
    .GROUP (3'd3)
  ) u_bus3 (
    .clk                          (clk),
    .rst_n                        (core_rst_n),
    .partition_rst_n              (partition_rst_n[3]),
    .bus_cfg_valid                (east_cfg_valid[2]),
    .bus_cfg_group                (east_cfg_group[8:6]),
    .bus_cfg_write                (east_cfg_write[2]),
    .bus_cfg_addr                 (east_cfg_addr[14:10]),
    .bus_cfg_wdata                (east_cfg_wdata[95:64]),
    .bus_lend_valid               (east_lend_valid[2]),
    .bus_lend_group               (east_lend_group[8:6]),
    .bus_lend_port                (east_lend_port[5:4]),
    .bus_lend_cells               (east_lend_cells[26:18]),
    .next_cfg_valid               (east_cfg_valid[3]),
    .next_cfg_group               (east_cfg_group[11:9]),
    .next_cfg_write               (east_cfg_write[3]),
    .next_cfg_addr                (east_cfg_addr[19:15]),
    .next_cfg_wdata               (east_cfg_wdata[127:96]),
    .next_lend_valid              (east_lend_valid[3]),
    .next_lend_group              (east_lend_group[11:9]),
    .next_lend_port               (east_lend_port[7:6]),
    .next_lend_cells              (east_lend_cells[35:27]),
    .probe_scan_port              (probe_scan_port[14:10]),
    .probe_scan_held              (probe_scan_held[26:18]),
    .probe_scan_base              (probe_scan_base[26:18]),
    .probe_eval_port              (probe_eval_port[14:10]),
    .probe_eval_cells_per_credit  (probe_eval_cells_per_credit[14:10]),
    .probe_eval_base              (probe_eval_base[26:18]),
    .probe_eval_rtt               (probe_eval_rtt[71:48]),
    .probe_eval_valid             (probe_eval_valid[2]),
    .probe_rtt_read               (probe_rtt_read[2]),
    .probe_rtt_port               (probe_rtt_port[14:10]),
    .probe_read_valid             (probe_read_valid[2]),
    .probe_read_data              (probe_read_data[95:64]),
    .probe_lend_ack               (probe_lend_ack[23:16]),
    .next_scan_port               (probe_scan_port[19:15]),
    .next_scan_held               (probe_scan_held[35:27]),
    .next_scan_base               (probe_scan_base[35:27]),
    .next_eval_port               (probe_eval_port[19:15]),
    .next_eval_cells_per_credit   (probe_eval_cells_per_credit[19:15]),
    .next_eval_base               (probe_eval_base[35:27]),
    .next_eval_rtt                (probe_eval_rtt[95:72]),
    .next_eval_valid              (probe_eval_valid[3]),
    .next_rtt_read                (probe_rtt_read[3]),
    .next_rtt_port                (probe_rtt_port[19:15]),
    .next_read_valid              (probe_read_valid[3]),
    .next_read_data               (probe_read_data[127:96]),
    .next_lend_ack                (probe_lend_ack[31:24]),
    .answer_scan_port             (answer_scan_port[24:20]),
    .answer_scan_held             (answer_scan_held[44:36]),
    .answer_scan_base             (answer_scan_base[44:36]),
    .answer_eval_port             (answer_eval_port[24:20]),
    .answer_eval_cells_per_credit (answer_eval_cells_per_credit[24:20]),
    .answer_eval_base             (answer_eval_base[44:36]),
    .answer_eval_rtt              (answer_eval_rtt[119:96]),
    .answer_eval_valid            (answer_eval_valid[4]),
    .answer_read_valid            (answer_read_valid[4]),
    .answer_read_data             (answer_read_data[159:128]),
    .answer_lend_ack              (answer_lend_ack[39:32]),
    .back_scan_port               (answer_scan_port[19:15]),
    .back_scan_held               (answer_scan_held[35:27]),
    .back_scan_base               (answer_scan_base[35:27]),
    .back_eval_port               (answer_eval_port[19:15]),
    .back_eval_cells_per_credit   (answer_eval_cells_per_credit[19:15]),
    .back_eval_base               (answer_eval_base[35:27]),
    .back_eval_rtt                (answer_eval_rtt[95:72]),
    .back_eval_valid              (answer_eval_valid[3]),
    .back_read_valid              (answer_read_valid[3]),
    .back_read_data               (answer_read_data[127:96]),
    .back_lend_ack                (answer_lend_ack[31:24]),
    .rtt_results                  (rtt_results[383:288]),
    .rtt_measured                 (rtt_measured[15:12]),
    .cfg_valid                    (partition_cfg_valid[3]),
    .cfg_write                    (partition_cfg_write[3]),
    .cfg_addr                     (partition_cfg_addr[19:15]),
    .cfg_wdata                    (partition_cfg_wdata[127:96]),
    .lend_valid                   (partition_lend_valid[3]),
    .lend_port                    (partition_lend_port[7:6]),
    .lend_cells                   (partition_lend_cells[35:27]),
    .stat_rvalid                  (partition_rvalid[3]),
    .stat_rdata                   (partition_rdata[127:96]),
    .stat_lend_ack                (partition_lend_ack[3]),
    .stat_held                    (partition_held[143:108]),
    .stat_base                    (partition_base[143:108]),
    .stat_cells_per_credit        (partition_cells_per_credit[79:60])
  );

  // group 4, ports 16 to 19
  bcp_group u_group4 (
    .clk                   (clk),
    .rst_n                 (partition_rst_n[4]),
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
    .results    (rtt_results[479:384]),
    .measured   (rtt_measured[19:16])
  );

  bcp_bus_stage #(
    .GROUP (3'd4)
  ) u_bus4 (
    .clk                          (clk),
    .rst_n                        (core_rst_n),
    .partition_rst_n              (partition_rst_n[4]),
    .bus_cfg_valid                (east_cfg_valid[3]),
    .bus_cfg_group                (east_cfg_group[11:9]),
    .bus_cfg_write                (east_cfg_write[3]),
    .bus_cfg_addr                 (east_cfg_addr[19:15]),
    .bus_cfg_wdata                (east_cfg_wdata[127:96]),
    .bus_lend_valid               (east_lend_valid[3]),
    .bus_lend_group               (east_lend_group[11:9]),
    .bus_lend_port                (east_lend_port[7:6]),
    .bus_lend_cells               (east_lend_cells[35:27]),
    .next_cfg_valid               (east_cfg_valid[4]),
    .next_cfg_group               (east_cfg_group[14:12]),
    .next_cfg_write               (east_cfg_write[4]),
    .next_cfg_addr                (east_cfg_addr[24:20]),
    .next_cfg_wdata               (east_cfg_wdata[159:128]),
    .next_lend_valid              (east_lend_valid[4]),
    .next_lend_group              (east_lend_group[14:12]),
    .next_lend_port               (east_lend_port[9:8]),
    .next_lend_cells              (east_lend_cells[44:36]),
    .probe_scan_port              (probe_scan_port[19:15]),
    .probe_scan_held              (probe_scan_held[35:27]),
    .probe_scan_base              (probe_scan_base[35:27]),
    .probe_eval_port              (probe_eval_port[19:15]),
    .probe_eval_cells_per_credit  (probe_eval_cells_per_credit[19:15]),
    .probe_eval_base              (probe_eval_base[35:27]),
    .probe_eval_rtt               (probe_eval_rtt[95:72]),
    .probe_eval_valid             (probe_eval_valid[3]),
    .probe_rtt_read               (probe_rtt_read[3]),
    .probe_rtt_port               (probe_rtt_port[19:15]),
    .probe_read_valid             (probe_read_valid[3]),
    .probe_read_data              (probe_read_data[127:96]),
    .probe_lend_ack               (probe_lend_ack[31:24]),
    .next_scan_port               (probe_scan_port[24:20]),
    .next_scan_held               (probe_scan_held[44:36]),
    .next_scan_base               (probe_scan_base[44:36]),
    .next_eval_port               (probe_eval_port[24:20]),
    .next_eval_cells_per_credit   (probe_eval_cells_per_credit[24:20]),
    .next_eval_base               (probe_eval_base[44:36]),
    .next_eval_rtt                (probe_eval_rtt[119:96]),
    .next_eval_valid              (probe_eval_valid[4]),
    .next_rtt_read                (probe_rtt_read[4]),
    .next_rtt_port                (probe_rtt_port[24:20]),
    .next_read_valid              (probe_read_valid[4]),
    .next_read_data               (probe_read_data[159:128]),
    .next_lend_ack                (probe_lend_ack[39:32]),
    .answer_scan_port             (answer_scan_port[29:25]),
    .answer_scan_held             (answer_scan_held[53:45]),
    .answer_scan_base             (answer_scan_base[53:45]),
    .answer_eval_port             (answer_eval_port[29:25]),
    .answer_eval_cells_per_credit (answer_eval_cells_per_credit[29:25]),
    .answer_eval_base             (answer_eval_base[53:45]),
    .answer_eval_rtt              (answer_eval_rtt[143:120]),
    .answer_eval_valid            (answer_eval_valid[5]),
    .answer_read_valid            (answer_read_valid[5]),
    .answer_read_data             (answer_read_data[191:160]),
    .answer_lend_ack              (answer_lend_ack[47:40]),
    .back_scan_port               (answer_scan_port[24:20]),
    .back_scan_held               (answer_scan_held[44:36]),
    .back_scan_base               (answer_scan_base[44:36]),
    .back_eval_port               (answer_eval_port[24:20]),
    .back_eval_cells_per_credit   (answer_eval_cells_per_credit[24:20]),
    .back_eval_base               (answer_eval_base[44:36]),
    .back_eval_rtt                (answer_eval_rtt[119:96]),
    .back_eval_valid              (answer_eval_valid[4]),
    .back_read_valid              (answer_read_valid[4]),
    .back_read_data               (answer_read_data[159:128]),
    .back_lend_ack                (answer_lend_ack[39:32]),
    .rtt_results                  (rtt_results[479:384]),
    .rtt_measured                 (rtt_measured[19:16]),
    .cfg_valid                    (partition_cfg_valid[4]),
    .cfg_write                    (partition_cfg_write[4]),
    .cfg_addr                     (partition_cfg_addr[24:20]),
    .cfg_wdata                    (partition_cfg_wdata[159:128]),
    .lend_valid                   (partition_lend_valid[4]),
    .lend_port                    (partition_lend_port[9:8]),
    .lend_cells                   (partition_lend_cells[44:36]),
    .stat_rvalid                  (partition_rvalid[4]),
    .stat_rdata                   (partition_rdata[159:128]),
    .stat_lend_ack                (partition_lend_ack[4]),
    .stat_held                    (partition_held[179:144]),
    .stat_base                    (partition_base[179:144]),
    .stat_cells_per_credit        (partition_cells_per_credit[99:80])
  );

  // group 5, ports 20 to 23
  bcp_group u_group5 (
    .clk                   (clk),
    .rst_n                 (partition_rst_n[5]),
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
    .results    (rtt_results[575:480]),
    .measured   (rtt_measured[23:20])
  );

  bcp_bus_stage #(
    .GROUP (3'd5)
  ) u_bus5 (
    .clk                          (clk),
    .rst_n                        (core_rst_n),
    .partition_rst_n              (partition_rst_n[5]),
    .bus_cfg_valid                (east_cfg_valid[4]),
    .bus_cfg_group                (east_cfg_group[14:12]),
    .bus_cfg_write                (east_cfg_write[4]),
    .bus_cfg_addr                 (east_cfg_addr[24:20]),
    .bus_cfg_wdata                (east_cfg_wdata[159:128]),
    .bus_lend_valid               (east_lend_valid[4]),
    .bus_lend_group               (east_lend_group[14:12]),
    .bus_lend_port                (east_lend_port[9:8]),
    .bus_lend_cells               (east_lend_cells[44:36]),
    .next_cfg_valid               (east_cfg_valid[5]),
    .next_cfg_group               (east_cfg_group[17:15]),
    .next_cfg_write               (east_cfg_write[5]),
    .next_cfg_addr                (east_cfg_addr[29:25]),
    .next_cfg_wdata               (east_cfg_wdata[191:160]),
    .next_lend_valid              (east_lend_valid[5]),
    .next_lend_group              (east_lend_group[17:15]),
    .next_lend_port               (east_lend_port[11:10]),
    .next_lend_cells              (east_lend_cells[53:45]),
    .probe_scan_port              (probe_scan_port[24:20]),
    .probe_scan_held              (probe_scan_held[44:36]),
    .probe_scan_base              (probe_scan_base[44:36]),
    .probe_eval_port              (probe_eval_port[24:20]),
    .probe_eval_cells_per_credit  (probe_eval_cells_per_credit[24:20]),
    .probe_eval_base              (probe_eval_base[44:36]),
    .probe_eval_rtt               (probe_eval_rtt[119:96]),
    .probe_eval_valid             (probe_eval_valid[4]),
    .probe_rtt_read               (probe_rtt_read[4]),
    .probe_rtt_port               (probe_rtt_port[24:20]),
    .probe_read_valid             (probe_read_valid[4]),
    .probe_read_data              (probe_read_data[159:128]),
    .probe_lend_ack               (probe_lend_ack[39:32]),
    .next_scan_port               (probe_scan_port[29:25]),
    .next_scan_held               (probe_scan_held[53:45]),
    .next_scan_base               (probe_scan_base[53:45]),
    .next_eval_port               (probe_eval_port[29:25]),
    .next_eval_cells_per_credit   (probe_eval_cells_per_credit[29:25]),
    .next_eval_base               (probe_eval_base[53:45]),
    .next_eval_rtt                (probe_eval_rtt[143:120]),
    .next_eval_valid              (probe_eval_valid[5]),
    .next_rtt_read                (probe_rtt_read[5]),
    .next_rtt_port                (probe_rtt_port[29:25]),
    .next_read_valid              (probe_read_valid[5]),
    .next_read_data               (probe_read_data[191:160]),
    .next_lend_ack                (probe_lend_ack[47:40]),
    .answer_scan_port             (answer_scan_port[34:30]),
    .answer_scan_held             (answer_scan_held[62:54]),
    .answer_scan_base             (answer_scan_base[62:54]),
    .answer_eval_port             (answer_eval_port[34:30]),
    .answer_eval_cells_per_credit (answer_eval_cells_per_credit[34:30]),
    .answer_eval_base             (answer_eval_base[62:54]),
    .answer_eval_rtt              (answer_eval_rtt[167:144]),
    .answer_eval_valid            (answer_eval_valid[6]),
    .answer_read_valid            (answer_read_valid[6]),
    .answer_read_data             (answer_read_data[223:192]),
    .answer_lend_ack              (answer_lend_ack[55:48]),
    .back_scan_port               (answer_scan_port[29:25]),
    .back_scan_held               (answer_scan_held[53:45]),
    .back_scan_base               (answer_scan_base[53:45]),
    .back_eval_port               (answer_eval_port[29:25]),
    .back_eval_cells_per_credit   (answer_eval_cells_per_credit[29:25]),
    .back_eval_base               (answer_eval_base[53:45]),
    .back_eval_rtt                (answer_eval_rtt[143:120]),
    .back_eval_valid              (answer_eval_valid[5]),
    .back_read_valid              (answer_read_valid[5]),
    .back_read_data               (answer_read_data[191:160]),
    .back_lend_ack                (answer_lend_ack[47:40]),
    .rtt_results                  (rtt_results[575:480]),
    .rtt_measured                 (rtt_measured[23:20]),
    .cfg_valid                    (partition_cfg_valid[5]),
    .cfg_write                    (partition_cfg_write[5]),
    .cfg_addr                     (partition_cfg_addr[29:25]),
    .cfg_wdata                    (partition_cfg_wdata[191:160]),
    .lend_valid                   (partition_lend_valid[5]),
    .lend_port                    (partition_lend_port[11:10]),
    .lend_cells                   (partition_lend_cells[53:45]),
    .stat_rvalid                  (partition_rvalid[5]),
    .stat_rdata                   (partition_rdata[191:160]),
    .stat_lend_ack                (partition_lend_ack[5]),
    .stat_held                    (partition_held[215:180]),
    .stat_base                    (partition_base[215:180]),
    .stat_cells_per_credit        (partition_cells_per_credit[119:100])
  );

  // group 6, ports 24 to 27
  bcp_group u_group6 (
    .clk                   (clk),
    .rst_n                 (partition_rst_n[6]),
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
    .results    (rtt_results[671:576]),
    .measured   (rtt_measured[27:24])
  );

  bcp_bus_stage #(
    .GROUP (3'd6)
  ) u_bus6 (
    .clk                          (clk),
    .rst_n                        (core_rst_n),
    .partition_rst_n              (partition_rst_n[6]),
    .bus_cfg_valid                (east_cfg_valid[5]),
    .bus_cfg_group                (east_cfg_group[17:15]),
    .bus_cfg_write                (east_cfg_write[5]),
    .bus_cfg_addr                 (east_cfg_addr[29:25]),
    .bus_cfg_wdata                (east_cfg_wdata[191:160]),
    .bus_lend_valid               (east_lend_valid[5]),
    .bus_lend_group               (east_lend_group[17:15]),
    .bus_lend_port                (east_lend_port[11:10]),
    .bus_lend_cells               (east_lend_cells[53:45]),
    .next_cfg_valid               (east_cfg_valid[6]),
    .next_cfg_group               (east_cfg_group[20:18]),
    .next_cfg_write               (east_cfg_write[6]),
    .next_cfg_addr                (east_cfg_addr[34:30]),
    .next_cfg_wdata               (east_cfg_wdata[223:192]),
    .next_lend_valid              (east_lend_valid[6]),
    .next_lend_group              (east_lend_group[20:18]),
    .next_lend_port               (east_lend_port[13:12]),
    .next_lend_cells              (east_lend_cells[62:54]),
    .probe_scan_port              (probe_scan_port[29:25]),
    .probe_scan_held              (probe_scan_held[53:45]),
    .probe_scan_base              (probe_scan_base[53:45]),
    .probe_eval_port              (probe_eval_port[29:25]),
    .probe_eval_cells_per_credit  (probe_eval_cells_per_credit[29:25]),
    .probe_eval_base              (probe_eval_base[53:45]),
    .probe_eval_rtt               (probe_eval_rtt[143:120]),
    .probe_eval_valid             (probe_eval_valid[5]),
    .probe_rtt_read               (probe_rtt_read[5]),
    .probe_rtt_port               (probe_rtt_port[29:25]),
    .probe_read_valid             (probe_read_valid[5]),
    .probe_read_data              (probe_read_data[191:160]),
    .probe_lend_ack               (probe_lend_ack[47:40]),
    .next_scan_port               (probe_scan_port[34:30]),
    .next_scan_held               (probe_scan_held[62:54]),
    .next_scan_base               (probe_scan_base[62:54]),
    .next_eval_port               (probe_eval_port[34:30]),
    .next_eval_cells_per_credit   (probe_eval_cells_per_credit[34:30]),
    .next_eval_base               (probe_eval_base[62:54]),
    .next_eval_rtt                (probe_eval_rtt[167:144]),
    .next_eval_valid              (probe_eval_valid[6]),
    .next_rtt_read                (probe_rtt_read[6]),
    .next_rtt_port                (probe_rtt_port[34:30]),
    .next_read_valid              (probe_read_valid[6]),
    .next_read_data               (probe_read_data[223:192]),
    .next_lend_ack                (probe_lend_ack[55:48]),
    .answer_scan_port             (answer_scan_port[39:35]),
    .answer_scan_held             (answer_scan_held[71:63]),
    .answer_scan_base             (answer_scan_base[71:63]),
    .answer_eval_port             (answer_eval_port[39:35]),
    .answer_eval_cells_per_credit (answer_eval_cells_per_credit[39:35]),
    .answer_eval_base             (answer_eval_base[71:63]),
    .answer_eval_rtt              (answer_eval_rtt[191:168]),
    .answer_eval_valid            (answer_eval_valid[7]),
    .answer_read_valid            (answer_read_valid[7]),
    .answer_read_data             (answer_read_data[255:224]),
    .answer_lend_ack              (answer_lend_ack[63:56]),
    .back_scan_port               (answer_scan_port[34:30]),
    .back_scan_held               (answer_scan_held[62:54]),
    .back_scan_base               (answer_scan_base[62:54]),
    .back_eval_port               (answer_eval_port[34:30]),
    .back_eval_cells_per_credit   (answer_eval_cells_per_credit[34:30]),
    .back_eval_base               (answer_eval_base[62:54]),
    .back_eval_rtt                (answer_eval_rtt[167:144]),
    .back_eval_valid              (answer_eval_valid[6]),
    .back_read_valid              (answer_read_valid[6]),
    .back_read_data               (answer_read_data[223:192]),
    .back_lend_ack                (answer_lend_ack[55:48]),
    .rtt_results                  (rtt_results[671:576]),
    .rtt_measured                 (rtt_measured[27:24]),
    .cfg_valid                    (partition_cfg_valid[6]),
    .cfg_write                    (partition_cfg_write[6]),
    .cfg_addr                     (partition_cfg_addr[34:30]),
    .cfg_wdata                    (partition_cfg_wdata[223:192]),
    .lend_valid                   (partition_lend_valid[6]),
    .lend_port                    (partition_lend_port[13:12]),
    .lend_cells                   (partition_lend_cells[62:54]),
    .stat_rvalid                  (partition_rvalid[6]),
    .stat_rdata                   (partition_rdata[223:192]),
    .stat_lend_ack                (partition_lend_ack[6]),
    .stat_held                    (partition_held[251:216]),
    .stat_base                    (partition_base[251:216]),
    .stat_cells_per_credit        (partition_cells_per_credit[139:120])
  );

  // group 7, ports 28 to 31
  bcp_group u_group7 (
    .clk                   (clk),
    .rst_n                 (partition_rst_n[7]),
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
    .results    (rtt_results[767:672]),
    .measured   (rtt_measured[31:28])
  );

  // The east stage passes nothing further east.
  bcp_bus_stage #(
    .GROUP (3'd7)
  ) u_bus7 (
    .clk                          (clk),
    .rst_n                        (core_rst_n),
    .partition_rst_n              (partition_rst_n[7]),
    .bus_cfg_valid                (east_cfg_valid[6]),
    .bus_cfg_group                (east_cfg_group[20:18]),
    .bus_cfg_write                (east_cfg_write[6]),
    .bus_cfg_addr                 (east_cfg_addr[34:30]),
    .bus_cfg_wdata                (east_cfg_wdata[223:192]),
    .bus_lend_valid               (east_lend_valid[6]),
    .bus_lend_group               (east_lend_group[20:18]),
    .bus_lend_port                (east_lend_port[13:12]),
    .bus_lend_cells               (east_lend_cells[62:54]),
    .next_cfg_valid               (),
    .next_cfg_group               (),
    .next_cfg_write               (),
    .next_cfg_addr                (),
    .next_cfg_wdata               (),
    .next_lend_valid              (),
    .next_lend_group              (),
    .next_lend_port               (),
    .next_lend_cells              (),
    .probe_scan_port              (probe_scan_port[34:30]),
    .probe_scan_held              (probe_scan_held[62:54]),
    .probe_scan_base              (probe_scan_base[62:54]),
    .probe_eval_port              (probe_eval_port[34:30]),
    .probe_eval_cells_per_credit  (probe_eval_cells_per_credit[34:30]),
    .probe_eval_base              (probe_eval_base[62:54]),
    .probe_eval_rtt               (probe_eval_rtt[167:144]),
    .probe_eval_valid             (probe_eval_valid[6]),
    .probe_rtt_read               (probe_rtt_read[6]),
    .probe_rtt_port               (probe_rtt_port[34:30]),
    .probe_read_valid             (probe_read_valid[6]),
    .probe_read_data              (probe_read_data[223:192]),
    .probe_lend_ack               (probe_lend_ack[55:48]),
    .next_scan_port               (probe_scan_port[39:35]),
    .next_scan_held               (probe_scan_held[71:63]),
    .next_scan_base               (probe_scan_base[71:63]),
    .next_eval_port               (probe_eval_port[39:35]),
    .next_eval_cells_per_credit   (probe_eval_cells_per_credit[39:35]),
    .next_eval_base               (probe_eval_base[71:63]),
    .next_eval_rtt                (probe_eval_rtt[191:168]),
    .next_eval_valid              (probe_eval_valid[7]),
    .next_rtt_read                (),
    .next_rtt_port                (),
    .next_read_valid              (probe_read_valid[7]),
    .next_read_data               (probe_read_data[255:224]),
    .next_lend_ack                (probe_lend_ack[63:56]),
    .answer_scan_port             (probe_scan_port[39:35]),
    .answer_scan_held             (probe_scan_held[71:63]),
    .answer_scan_base             (probe_scan_base[71:63]),
    .answer_eval_port             (probe_eval_port[39:35]),
    .answer_eval_cells_per_credit (probe_eval_cells_per_credit[39:35]),
    .answer_eval_base             (probe_eval_base[71:63]),
    .answer_eval_rtt              (probe_eval_rtt[191:168]),
    .answer_eval_valid            (probe_eval_valid[7]),
    .answer_read_valid            (probe_read_valid[7]),
    .answer_read_data             (probe_read_data[255:224]),
    .answer_lend_ack              (probe_lend_ack[63:56]),
    .back_scan_port               (answer_scan_port[39:35]),
    .back_scan_held               (answer_scan_held[71:63]),
    .back_scan_base               (answer_scan_base[71:63]),
    .back_eval_port               (answer_eval_port[39:35]),
    .back_eval_cells_per_credit   (answer_eval_cells_per_credit[39:35]),
    .back_eval_base               (answer_eval_base[71:63]),
    .back_eval_rtt                (answer_eval_rtt[191:168]),
    .back_eval_valid              (answer_eval_valid[7]),
    .back_read_valid              (answer_read_valid[7]),
    .back_read_data               (answer_read_data[255:224]),
    .back_lend_ack                (answer_lend_ack[63:56]),
    .rtt_results                  (rtt_results[767:672]),
    .rtt_measured                 (rtt_measured[31:28]),
    .cfg_valid                    (partition_cfg_valid[7]),
    .cfg_write                    (partition_cfg_write[7]),
    .cfg_addr                     (partition_cfg_addr[39:35]),
    .cfg_wdata                    (partition_cfg_wdata[255:224]),
    .lend_valid                   (partition_lend_valid[7]),
    .lend_port                    (partition_lend_port[15:14]),
    .lend_cells                   (partition_lend_cells[71:63]),
    .stat_rvalid                  (partition_rvalid[7]),
    .stat_rdata                   (partition_rdata[255:224]),
    .stat_lend_ack                (partition_lend_ack[7]),
    .stat_held                    (partition_held[287:252]),
    .stat_base                    (partition_base[287:252]),
    .stat_cells_per_credit        (partition_cells_per_credit[159:140])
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
    .rtt_read            (rtt_read),
    .rtt_port            (rtt_port),
    .answer_valid        (answer_read_valid[0]),
    .answer_data         (answer_read_data[31:0]),
    .average_frame_bytes (average_frame_bytes),
    .auto_grant          (auto_grant),
    .grant               (grant),
    .requested           (requested),
    .lendable            (lendable),
    .lend_busy           (lend_busy)
  );

  // grant requests from RTT
  bcp_muldiv #(
    .REQUEST_BITS (REQUEST_BITS)
  ) u_muldiv (
    .clk                      (clk),
    .rst_n                    (core_rst_n),
    .eval_port                (eval_port),
    .answer_port              (answer_eval_port[4:0]),
    .answer_rtt               (answer_eval_rtt[23:0]),
    .answer_rtt_valid         (answer_eval_valid[0]),
    .answer_cells_per_credit  (answer_eval_cells_per_credit[4:0]),
    .answer_base              (answer_eval_base[8:0]),
    .average_frame_bytes      (average_frame_bytes),
    .auto_grant               (auto_grant),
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
    .scan_port                (scan_port),
    .answer_port              (answer_scan_port[4:0]),
    .answer_held              (answer_scan_held[8:0]),
    .answer_base              (answer_scan_base[8:0]),
    .lend_ack                 (answer_lend_ack[7:0]),
    .lend_busy                (lend_busy),
    .bus_lend_valid           (bus_lend_valid),
    .bus_lend_group           (bus_lend_group),
    .bus_lend_port            (bus_lend_port),
    .bus_lend_cells           (bus_lend_cells),
    .grant                    (grant),
    .requested                (requested),
    .lendable                 (lendable)
  );

`ifndef SYNTHESIS
  // hold the checks until the first reset, since the state before it is arbitrary
  logic checks_on;
  initial checks_on = 1'b0;
  always @(posedge clk) begin
    if (core_rst_n !== 1'b1) begin
      checks_on <= 1'b1;
    end
  end

  // Check of the settings hold, run in simulation only. A group's grant write is
  // open from its cycle on the grant bus until its acknowledge is back at the west
  // end. Both buses run through the same stages, so a write that enters after the
  // acknowledge also reaches the partition after it.
  logic [GROUPS-1:0] grant_open;
  logic              settings_write;
  logic              grant_write_here;

  // open a group at its grant write, close it at the returned acknowledge
  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      grant_open <= '0;
    end else begin
      grant_open <= grant_open & ~answer_lend_ack[GROUPS-1:0];
      if (bus_lend_valid) begin
        grant_open[bus_lend_group] <= 1'b1;
      end
    end
  end

  // PORT_CFG and BASE_SHARE are offsets 0 and 1
  assign settings_write = bus_cfg_valid && bus_cfg_write && bus_cfg_addr[2:1] == 2'b00;
  assign grant_write_here = bus_lend_valid && bus_lend_group == bus_cfg_group;

  settings_held_for_grant: assert property (@(posedge clk) disable iff (!checks_on || core_rst_n !== 1'b1)
    settings_write |-> !grant_open[bus_cfg_group] && !grant_write_here)
    else $error("settings_held_for_grant: settings write to port %0d while a grant write of its group awaits its acknowledge",
                $sampled({bus_cfg_group, bus_cfg_addr[4:3]}));
`endif

endmodule
