// Port-group partition

module bcp_group
  import bcp_pkg::*;
(
  input  logic                         clk,
  input  logic                         rst_n,

  // test
  input  logic                         scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [GROUP_CHAINS-1:0]      scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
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

  // reset, registered once at the input
  logic                                        reset_stage;
  logic                                        port_rst_n;

  // configuration in effect
  logic [GROUP_PORTS-1:0][FRAME_CELL_BITS-1:0] cells_per_credit;
  logic [GROUP_PORTS-1:0][CREDIT_BITS-1:0]     login_credits;
  logic [GROUP_PORTS-1:0][COUNT_BITS-1:0]      base_share;
  logic [GROUP_PORTS-1:0]                      base_fits;
  logic [GROUP_PORTS-1:0][COUNT_BITS:0]        share_limit;
  logic [GROUP_PORTS-1:0][COUNT_BITS+1:0]      share_margin;
  logic [GROUP_PORTS-1:0]                      apply_config;
  logic [GROUP_PORTS-1:0]                      config_pending;

  // credit state
  logic [GROUP_PORTS-1:0]                      link_up_next;
  logic [GROUP_PORTS-1:0]                      credit_available;
  logic [GROUP_PORTS-1:0][CREDIT_BITS-1:0]     credit_count;
  logic [GROUP_PORTS-1:0][CREDIT_BITS-1:0]     queued_frames;
  logic [GROUP_PORTS-1:0][$clog2(DESC_DEPTH)-1:0] held_entries;
  logic [GROUP_PORTS-1:0][COUNT_BITS-1:0]      held_cells;
  logic [GROUP_PORTS-1:0]                      frame_start;
  logic [GROUP_PORTS-1:0]                      frame_discarded;
  logic                                        frame_end;
  logic [1:0]                                  frame_end_port;
  logic [FRAME_CELL_BITS-1:0]                  frame_end_cells;

  // linker
  logic                                        init_done;
  logic                                        alloc_ready;
  logic [CELL_BITS-1:0]                        alloc_cell;
  logic                                        alloc_take;
  logic                                        link_write;
  logic [CELL_BITS-1:0]                        link_cell;
  logic [1:0]                                  link_start;
  logic                                        chain_request;
  logic [CELL_BITS-1:0]                        chain_cell;
  logic                                        chain_valid;
  logic [CELL_BITS-1:0]                        chain_next;
  logic [1:0]                                  chain_start;
  logic                                        release_valid;
  logic [CELL_BITS-1:0]                        release_cell;
  logic [1:0]                                  release_port;
  logic                                        frame_done;
  logic [1:0]                                  frame_done_port;

  // frame store
  logic                                        write_valid;
  logic [1:0]                                  write_bank;
  logic [CELL_BITS-1:0]                        write_cell;
  logic [ROW_BITS-1:0]                         write_row;
  logic [1:0]                                  reader_bank;
  logic                                        reader_busy;
  logic                                        read_valid;
  logic [CELL_BITS-1:0]                        read_cell;
  logic [ROW_BITS-1:0]                         read_row;

  // descriptor queues
  logic                                        push_valid;
  logic [1:0]                                  push_port;
  logic [CELL_BITS-1:0]                        push_cell;
  logic [1:0]                                  push_start;
  logic [FRAME_BYTE_BITS-1:0]                  push_bytes;
  logic                                        push_discard;
  logic [GROUP_PORTS-1:0]                      head_valid;
  logic [GROUP_PORTS-1:0][CELL_BITS-1:0]       head_cell;
  logic [GROUP_PORTS-1:0][1:0]                 head_start;
  logic [GROUP_PORTS-1:0][FRAME_BYTE_BITS-1:0] head_bytes;
  logic [GROUP_PORTS-1:0]                      desc_pop;
  logic [GROUP_PORTS-1:0]                      discard_valid;
  logic [GROUP_PORTS-1:0][CELL_BITS-1:0]       discard_cell;
  logic [GROUP_PORTS-1:0][FRAME_CELL_BITS-1:0] discard_cells;
  logic [GROUP_PORTS-1:0]                      discard_pop;
  logic [GROUP_PORTS-1:0]                      request_dropped;

  // register the reset; pin registers also clear while the input is low
  always_ff @(posedge clk) begin
    reset_stage <= rst_n;
  end

  assign port_rst_n = rst_n && reset_stage;

  // chains are stitched by the flow
  assign scan_out = '0;

  bcp_gcfg u_gcfg (
    .clk              (clk),
    .rst_n            (reset_stage),
    .port_rst_n       (port_rst_n),
    .cfg_valid        (cfg_valid),
    .cfg_write        (cfg_write),
    .cfg_addr         (cfg_addr),
    .cfg_wdata        (cfg_wdata),
    .stat_rvalid      (stat_rvalid),
    .stat_rdata       (stat_rdata),
    .lend_valid       (lend_valid),
    .lend_port        (lend_port),
    .lend_cells       (lend_cells),
    .stat_lend_ack    (stat_lend_ack),
    .apply_config     (apply_config),
    .cells_per_credit (cells_per_credit),
    .login_credits    (login_credits),
    .base_share       (base_share),
    .share_limit      (share_limit),
    .share_margin     (share_margin),
    .base_fits        (base_fits),
    .config_pending   (config_pending),
    .credit_count     (credit_count),
    .queued_frames    (queued_frames),
    .held_cells       (held_cells),
    .link_ready       (mac_link_ready),
    .request_dropped  (request_dropped),
    .frame_discarded  (frame_discarded)
  );

  bcp_credit u_credit (
    .clk              (clk),
    .rst_n            (reset_stage),
    .port_rst_n       (port_rst_n),
    .cells_per_credit (cells_per_credit),
    .login_credits    (login_credits),
    .share_limit      (share_limit),
    .share_margin     (share_margin),
    .apply_config     (apply_config),
    .base_fits        (base_fits),
    .config_pending   (config_pending),
    .init_done        (init_done),
    .mac_link_req     (mac_link_req),
    .mac_link_ready   (mac_link_ready),
    .link_up_next     (link_up_next),
    .mac_rrdy         (mac_rrdy),
    .frame_start      (frame_start),
    .credit_available (credit_available),
    .frame_end        (frame_end),
    .frame_end_port   (frame_end_port),
    .frame_end_cells  (frame_end_cells),
    .release_valid    (release_valid),
    .release_port     (release_port),
    .frame_done       (frame_done),
    .frame_done_port  (frame_done_port),
    .held_entries     (held_entries),
    .credit_count     (credit_count),
    .queued_frames    (queued_frames),
    .held_cells       (held_cells)
  );

  bcp_ingress u_ingress (
    .clk              (clk),
    .rst_n            (reset_stage),
    .port_rst_n       (port_rst_n),
    .scan_en          (scan_en),
    .mac_rx_valid     (mac_rx_valid),
    .mac_rx_ready     (mac_rx_ready),
    .mac_rx_data      (mac_rx_data),
    .mac_rx_sof       (mac_rx_sof),
    .mac_rx_eof       (mac_rx_eof),
    .mac_rx_bytes     (mac_rx_bytes),
    .mac_rx_err       (mac_rx_err),
    .link_up_next     (link_up_next),
    .credit_available (credit_available),
    .cells_per_credit (cells_per_credit),
    .frame_start      (frame_start),
    .frame_discarded  (frame_discarded),
    .frame_end        (frame_end),
    .frame_end_port   (frame_end_port),
    .frame_end_cells  (frame_end_cells),
    .reader_bank      (reader_bank),
    .reader_busy      (reader_busy),
    .alloc_ready      (alloc_ready),
    .alloc_cell       (alloc_cell),
    .alloc_take       (alloc_take),
    .link_write       (link_write),
    .link_cell        (link_cell),
    .link_start       (link_start),
    .write_valid      (write_valid),
    .write_bank       (write_bank),
    .write_cell       (write_cell),
    .write_row        (write_row),
    .push_valid       (push_valid),
    .push_port        (push_port),
    .push_cell        (push_cell),
    .push_start       (push_start),
    .push_bytes       (push_bytes),
    .push_discard     (push_discard)
  );

  bcp_linker u_linker (
    .clk              (clk),
    .rst_n            (reset_stage),
    .init_done        (init_done),
    .alloc_ready      (alloc_ready),
    .alloc_cell       (alloc_cell),
    .alloc_take       (alloc_take),
    .link_write       (link_write),
    .link_cell        (link_cell),
    .link_start       (link_start),
    .release_valid    (release_valid),
    .release_cell     (release_cell),
    .chain_request    (chain_request),
    .chain_cell       (chain_cell),
    .chain_valid      (chain_valid),
    .chain_next       (chain_next),
    .chain_start      (chain_start)
  );

  bcp_desc u_desc (
    .clk              (clk),
    .rst_n            (reset_stage),
    .port_rst_n       (port_rst_n),
    .scan_en          (scan_en),
    .push_valid       (push_valid),
    .push_port        (push_port),
    .push_cell        (push_cell),
    .push_start       (push_start),
    .push_bytes       (push_bytes),
    .push_discard     (push_discard),
    .head_valid       (head_valid),
    .head_cell        (head_cell),
    .head_start       (head_start),
    .head_bytes       (head_bytes),
    .pop              (desc_pop),
    .discard_valid    (discard_valid),
    .discard_cell     (discard_cell),
    .discard_cells    (discard_cells),
    .discard_pop      (discard_pop),
    .held_entries     (held_entries),
    .sw_cred_valid    (sw_cred_valid),
    .sw_cred_port     (sw_cred_port),
    .sw_cred_bytes    (sw_cred_bytes)
  );

  bcp_store u_store (
    .clk              (clk),
    .rst_n            (reset_stage),
    .write_valid      (write_valid),
    .write_bank       (write_bank),
    .write_cell       (write_cell),
    .write_row        (write_row),
    .read_valid       (read_valid),
    .read_bank        (reader_bank),
    .read_cell        (read_cell),
    .read_row         (read_row)
  );

  bcp_egress u_egress (
    .clk              (clk),
    .rst_n            (reset_stage),
    .port_rst_n       (port_rst_n),
    .scan_en          (scan_en),
    .sw_req_valid     (sw_req_valid),
    .sw_req_ready     (sw_req_ready),
    .sw_req_port      (sw_req_port),
    .sw_row_valid     (sw_row_valid),
    .sw_row_ready     (sw_row_ready),
    .sw_row_data      (sw_row_data),
    .sw_row_sof       (sw_row_sof),
    .sw_row_eof       (sw_row_eof),
    .sw_row_bytes     (sw_row_bytes),
    .sw_row_port      (sw_row_port),
    .head_valid       (head_valid),
    .head_cell        (head_cell),
    .head_start       (head_start),
    .head_bytes       (head_bytes),
    .desc_pop         (desc_pop),
    .discard_valid    (discard_valid),
    .discard_cell     (discard_cell),
    .discard_cells    (discard_cells),
    .discard_pop      (discard_pop),
    .push_valid       (push_valid),
    .push_port        (push_port),
    .push_discard     (push_discard),
    .request_dropped  (request_dropped),
    .chain_request    (chain_request),
    .chain_cell       (chain_cell),
    .chain_valid      (chain_valid),
    .chain_next       (chain_next),
    .chain_start      (chain_start),
    .release_valid    (release_valid),
    .release_cell     (release_cell),
    .release_port     (release_port),
    .frame_done       (frame_done),
    .frame_done_port  (frame_done_port),
    .reader_bank      (reader_bank),
    .reader_busy      (reader_busy),
    .read_valid       (read_valid),
    .read_cell        (read_cell),
    .read_row         (read_row)
  );

  // status to the top
  always_comb begin
    for (int port = 0; port < GROUP_PORTS; port++) begin
      stat_held[port*COUNT_BITS +: COUNT_BITS] = held_cells[port];
      stat_base[port*COUNT_BITS +: COUNT_BITS] = base_share[port];
      stat_cells_per_credit[port*FRAME_CELL_BITS +: FRAME_CELL_BITS] = cells_per_credit[port];
    end
  end

`ifndef SYNTHESIS
  // hold the checks until the first reset, since the state before it is arbitrary
  logic checks_on;
  initial checks_on = 1'b0;
  always @(posedge clk) begin
    if (reset_stage !== 1'b1) begin
      checks_on <= 1'b1;
    end
  end

  // Checks across the units, run in simulation only. A release in this cycle adds one
  // cell to both sides of the pool check, so it is left out of both.
  pool_within_free: assert property (@(posedge clk) disable iff (!checks_on || reset_stage !== 1'b1)
    u_credit.available_cells <= u_linker.free_cells)
    else $error("pool_within_free: pool count %0d with %0d cells free", $sampled(u_credit.available_cells),
                $sampled(u_linker.free_cells));

  read_of_used: assert property (@(posedge clk) disable iff (!checks_on || reset_stage !== 1'b1)
    read_valid |-> u_linker.cell_used[read_cell])
    else $error("read_of_used: row read from cell %0d, which is free", $sampled(read_cell));
`endif

endmodule
