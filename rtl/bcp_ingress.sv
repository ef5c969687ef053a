// Ingress writer

module bcp_ingress
  import bcp_pkg::*;
(
  input  logic                                        clk,
  input  logic                                        rst_n,
  input  logic                                        port_rst_n,
  input  logic                                        scan_en,

  // MAC receive streams
  input  logic [GROUP_PORTS-1:0]                      mac_rx_valid,
  output logic [GROUP_PORTS-1:0]                      mac_rx_ready,
  input  logic [GROUP_PORTS*WORD_BITS-1:0]            mac_rx_data,
  input  logic [GROUP_PORTS-1:0]                      mac_rx_sof,
  input  logic [GROUP_PORTS-1:0]                      mac_rx_eof,
  input  logic [GROUP_PORTS*3-1:0]                    mac_rx_bytes,
  input  logic [GROUP_PORTS-1:0]                      mac_rx_err,

  // credit state
  input  logic [GROUP_PORTS-1:0]                      link_up_next,
  input  logic [GROUP_PORTS-1:0]                      credit_available,
  input  logic [GROUP_PORTS-1:0][FRAME_CELL_BITS-1:0] cells_per_credit,
  output logic [GROUP_PORTS-1:0]                      frame_start,
  output logic [GROUP_PORTS-1:0]                      frame_discarded,
  output logic                                        frame_end,
  output logic [1:0]                                  frame_end_port,
  output logic [FRAME_CELL_BITS-1:0]                  frame_end_cells,

  // bank the reader may use in the next cycle
  input  logic [1:0]                                  reader_bank,
  input  logic                                        reader_busy,

  // linker
  input  logic                                        alloc_ready,
  input  logic [CELL_BITS-1:0]                        alloc_cell,
  output logic                                        alloc_take,
  output logic                                        link_write,
  output logic [CELL_BITS-1:0]                        link_cell,
  output logic [1:0]                                  link_start,

  // frame store write
  output logic                                        write_valid,
  output logic [1:0]                                  write_bank,
  output logic [CELL_BITS-1:0]                        write_cell,
  output logic [ROW_BITS-1:0]                         write_row,

  // descriptor push
  output logic                                        push_valid,
  output logic [1:0]                                  push_port,
  output logic [CELL_BITS-1:0]                        push_cell,
  output logic [1:0]                                  push_start,
  output logic [FRAME_BYTE_BITS-1:0]                  push_bytes,
  output logic                                        push_discard
);

  // packer outputs
  logic [GROUP_PORTS-1:0]                        row_want;
  logic [GROUP_PORTS-1:0]                        row_full;
  logic [GROUP_PORTS-1:0]                        row_urgent;
  logic [GROUP_PORTS-1:0]                        row_cornered;
  logic [GROUP_PORTS-1:0]                        row_grant;
  logic [GROUP_PORTS-1:0][ROW_BITS-1:0]          row_data;
  logic [GROUP_PORTS-1:0]                        row_new_cell;
  logic [GROUP_PORTS-1:0]                        row_first;
  logic [GROUP_PORTS-1:0]                        row_last;
  logic [GROUP_PORTS-1:0][1:0]                   row_bank;
  logic [GROUP_PORTS-1:0][CELL_BITS-1:0]         row_cell;
  logic [GROUP_PORTS-1:0][CELL_BITS-1:0]         row_head_cell;
  logic [GROUP_PORTS-1:0][1:0]                   row_head_start;
  logic [GROUP_PORTS-1:0][FRAME_BYTE_BITS-1:0]   row_bytes;
  logic [GROUP_PORTS-1:0][FRAME_CELL_BITS-1:0]   row_cells;
  logic [GROUP_PORTS-1:0]                        row_discard;
  logic [GROUP_PORTS-1:0][CELL_BITS-1:0]         last_cell;
  logic [GROUP_PORTS-1:0]                        end_request;
  logic [GROUP_PORTS-1:0]                        end_grant;
  logic [GROUP_PORTS-1:0][CELL_BITS-1:0]         end_head_cell;
  logic [GROUP_PORTS-1:0][1:0]                   end_head_start;

  // arbitration
  logic [1:0]                                    alloc_start;
  logic                                          end_blocked;
  logic [1:0]                                    end_port;
  logic [GROUP_PORTS-1:0]                        contenders;
  logic [GROUP_PORTS-1:0]                        soon;
  logic [1:0]                                    pick_pointer;
  logic                                          picked;
  logic [1:0]                                    picked_port;
  logic                                          end_valid;
  logic [1:0]                                    end_port_selected;
  logic [CELL_BITS-1:0]                          end_cell;
  logic [1:0]                                    end_start;
  logic [FRAME_BYTE_BITS-1:0]                    end_bytes;
  logic                                          end_discard;
  logic [FRAME_CELL_BITS-1:0]                    end_cells;

  // start a new cell opposite the reader's bank
  assign alloc_start = reader_bank + 2'd2;

  // four port packers
  for (genvar port = 0; port < GROUP_PORTS; port++) begin : g_port
    bcp_packer u_packer (
      .clk              (clk),
      .rst_n            (rst_n),
      .port_rst_n       (port_rst_n),
      .scan_en          (scan_en),
      .mac_valid        (mac_rx_valid[port]),
      .mac_ready        (mac_rx_ready[port]),
      .mac_data         (mac_rx_data[port*WORD_BITS +: WORD_BITS]),
      .mac_sof          (mac_rx_sof[port]),
      .mac_eof          (mac_rx_eof[port]),
      .mac_bytes        (mac_rx_bytes[port*3 +: 3]),
      .mac_err          (mac_rx_err[port]),
      .link_up_next     (link_up_next[port]),
      .credit_available (credit_available[port]),
      .cells_per_credit (cells_per_credit[port]),
      .frame_start      (frame_start[port]),
      .frame_discarded  (frame_discarded[port]),
      .reader_bank      (reader_bank),
      .reader_busy      (reader_busy),
      .alloc_ready      (alloc_ready),
      .alloc_cell       (alloc_cell),
      .alloc_start      (alloc_start),
      .end_blocked      (end_blocked),
      .row_want         (row_want[port]),
      .row_full         (row_full[port]),
      .row_urgent       (row_urgent[port]),
      .row_cornered     (row_cornered[port]),
      .row_grant        (row_grant[port]),
      .row_data         (row_data[port]),
      .row_new_cell     (row_new_cell[port]),
      .row_first        (row_first[port]),
      .row_last         (row_last[port]),
      .row_bank         (row_bank[port]),
      .row_cell         (row_cell[port]),
      .row_head_cell    (row_head_cell[port]),
      .row_head_start   (row_head_start[port]),
      .row_bytes        (row_bytes[port]),
      .row_cells        (row_cells[port]),
      .row_discard      (row_discard[port]),
      .last_cell        (last_cell[port]),
      .end_request      (end_request[port]),
      .end_grant        (end_grant[port]),
      .end_head_cell    (end_head_cell[port]),
      .end_head_start   (end_head_start[port])
    );
  end

  // close one cut frame per cycle, lowest port first, with no row end in that cycle
  always_comb begin
    end_blocked = end_request != '0;
    end_port = '0;
    for (int port = GROUP_PORTS - 1; port >= 0; port--) begin
      if (end_request[port]) begin
        end_port = 2'(port);
      end
    end
    end_grant = '0;
    end_grant[end_port] = end_blocked;
  end

  // Pick a row, ports with two staged rows first, round-robin among equals. A full
  // port whose next word ends a row goes before the others, since it stalls otherwise,
  // and then a full port that has no row to write if the reader steps to the next bank.
  // Among equals a row on the bank after the reader's goes first: the reader steps one
  // bank a cycle, and round-robin in step with it would leave that row blocked.
  always_comb begin
    if ((row_want & row_urgent) != '0) begin
      contenders = row_want & row_urgent;
    end else if ((row_want & row_cornered) != '0) begin
      contenders = row_want & row_cornered;
    end else if ((row_want & row_full) != '0) begin
      contenders = row_want & row_full;
    end else begin
      contenders = row_want;
    end
    for (int port = 0; port < GROUP_PORTS; port++) begin
      soon[port] = contenders[port] && !row_new_cell[port] && (row_bank[port] == reader_bank + 2'd1);
    end
    if (soon != '0) begin
      contenders = soon;
    end
    picked = contenders != '0;
    picked_port = pick_pointer;
    for (int offset = GROUP_PORTS - 1; offset >= 0; offset--) begin
      logic [1:0] port;
      port = pick_pointer + 2'(offset);
      if (contenders[port]) begin
        picked_port = port;
      end
    end
    row_grant = '0;
    row_grant[picked_port] = picked;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pick_pointer <= '0;
    end else if (picked) begin
      pick_pointer <= picked_port + 2'd1;
    end
  end

  // drive the store, the linker and the descriptor queues
  always_comb begin
    write_valid = picked;
    write_row = row_data[picked_port];
    if (row_new_cell[picked_port]) begin
      write_bank = alloc_start;
      write_cell = alloc_cell;
    end else begin
      write_bank = row_bank[picked_port];
      write_cell = row_cell[picked_port];
    end

    alloc_take = picked && row_new_cell[picked_port];
    link_write = alloc_take && !row_first[picked_port];
    link_cell = last_cell[picked_port];
    link_start = alloc_start;

    if (end_blocked) begin
      end_valid = 1'b1;
      end_port_selected = end_port;
      end_cell = end_head_cell[end_port];
      end_start = end_head_start[end_port];
      end_bytes = FRAME_BYTE_BITS'({cells_per_credit[end_port], 7'd0});
      end_discard = 1'b1;
      end_cells = cells_per_credit[end_port];
    end else begin
      end_valid = picked && row_last[picked_port];
      end_port_selected = picked_port;
      if (row_first[picked_port]) begin
        end_cell = alloc_cell;
        end_start = alloc_start;
      end else begin
        end_cell = row_head_cell[picked_port];
        end_start = row_head_start[picked_port];
      end
      end_bytes = row_bytes[picked_port];
      end_discard = row_discard[picked_port];
      end_cells = row_cells[picked_port];
    end
  end

  // push the descriptor one cycle after its last row is picked, the cycle the row is written
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      push_valid <= 1'b0;
    end else begin
      push_valid <= end_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      push_port <= '0;
      push_cell <= '0;
      push_start <= '0;
      push_bytes <= '0;
      push_discard <= 1'b0;
      frame_end_cells <= '0;
    end else begin
      push_port <= end_port_selected;
      push_cell <= end_cell;
      push_start <= end_start;
      push_bytes <= end_bytes;
      push_discard <= end_discard;
      frame_end_cells <= end_cells;
    end
  end

  assign frame_end = push_valid;
  assign frame_end_port = push_port;

`ifndef SYNTHESIS
  // hold the checks until the first reset, since the state before it is arbitrary
  logic checks_on;
  initial checks_on = 1'b0;
  always @(posedge clk) begin
    if (rst_n !== 1'b1) begin
      checks_on <= 1'b1;
    end
  end

  // check the start bank of a new cell, in simulation only
  start_bank_free: assert property (@(posedge clk) disable iff (!checks_on || rst_n !== 1'b1)
    alloc_take && reader_busy |-> write_bank != reader_bank)
    else $error("start_bank_free: row 0 of cell %0d on bank %0d, which the reader uses", $sampled(write_cell),
                $sampled(write_bank));
`endif

endmodule
