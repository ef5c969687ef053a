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
  logic [GROUP_PORTS-1:0]                        row_pinned;
  logic [GROUP_PORTS-1:0]                        row_exposed;
  logic [GROUP_PORTS-1:0]                        row_waiting;
  logic [GROUP_PORTS-1:0][1:0]                   row_waiting_bank;
  logic [GROUP_PORTS-1:0]                        row_grant;
  logic [GROUP_PORTS-1:0][ROW_BITS-1:0]          row_data;
  logic [GROUP_PORTS-1:0]                        row_new_cell;
  logic [GROUP_PORTS-1:0]                        row_first;
  logic [GROUP_PORTS-1:0]                        row_last;
  logic [GROUP_PORTS-1:0]                        row_defer;
  logic [GROUP_PORTS-1:0][1:0]                   row_bank;
  logic [GROUP_PORTS-1:0][CELL_BITS-1:0]         row_cell;
  logic [GROUP_PORTS-1:0][CELL_BITS-1:0]         row_head_cell;
  logic [GROUP_PORTS-1:0][1:0]                   row_head_start;
  logic [GROUP_PORTS-1:0][FRAME_BYTE_BITS-1:0]   row_bytes;
  logic [GROUP_PORTS-1:0]                        row_discard;
  logic [GROUP_PORTS-1:0][CELL_BITS-1:0]         last_cell;
  logic [GROUP_PORTS-1:0]                        end_request;
  logic [GROUP_PORTS-1:0]                        end_grant;
  logic [GROUP_PORTS-1:0][CELL_BITS-1:0]         end_head_cell;
  logic [GROUP_PORTS-1:0][1:0]                   end_head_start;

  // arbitration
  logic [1:0]                                    turn_start;
  logic [1:0]                                    alloc_start;
  logic [1:0]                                    last_start;
  logic                                          end_blocked;
  logic [GROUP_PORTS-1:0]                        close_request;
  logic [1:0]                                    end_port;
  logic [GROUP_PORTS-1:0]                        contenders;
  logic [GROUP_PORTS-1:0]                        soon;
  logic [GROUP_PORTS-1:0]                        settled;
  logic [GROUP_PORTS-1:0]                        crowded;
  logic [GROUP_PORTS-1:0]                        pinned;
  logic                                          cornered_class;
  logic [GROUP_PORTS-1:0]                        pinned_soon;
  logic [1:0]                                    pick_pointer;
  logic                                          picked;
  logic [1:0]                                    picked_port;
  logic                                          end_valid;
  logic [1:0]                                    end_port_selected;
  logic [CELL_BITS-1:0]                          end_cell;
  logic [1:0]                                    end_start;
  logic [FRAME_BYTE_BITS-1:0]                    end_bytes;
  logic                                          end_discard;
  logic                                          row_end;
  logic [CELL_BITS-1:0]                          row_end_cell;
  logic [1:0]                                    row_end_start;

  // frame ends held until the older end of their port is pushed, two per port
  logic [GROUP_PORTS-1:0]                        defer_valid;
  logic [GROUP_PORTS-1:0]                        defer_second;
  logic [GROUP_PORTS-1:0]                        defer_wait;
  logic [GROUP_PORTS-1:0]                        defer_free;
  logic [GROUP_PORTS-1:0]                        defer_ready;
  logic [GROUP_PORTS-1:0][1:0][CELL_BITS-1:0]    defer_cell;
  logic [GROUP_PORTS-1:0][1:0][1:0]              defer_start;
  logic [GROUP_PORTS-1:0][1:0][FRAME_BYTE_BITS-1:0] defer_bytes;
  logic [GROUP_PORTS-1:0][1:0]                   defer_discard;
  logic                                          defer_take;
  logic                                          defer_push;
  logic                                          defer_chain;
  logic                                          defer_shift;
  logic                                          defer_later;
  logic [1:0]                                    defer_port;

  // Start a new cell on the first bank after the last start that the reader does
  // not take. Starting opposite the reader put every cell allocated while the
  // reader sat on one bank on one start bank, and one-row cells read back to back
  // then held the reader there again.
  always_comb begin
    turn_start = last_start + 2'd3;
    for (int step = 2; step >= 1; step--) begin
      logic [1:0] bank;
      bank = last_start + 2'(step);
      if (bank != reader_bank) begin
        turn_start = bank;
      end
    end
  end

  // Start the new cell of a port with a row waiting on a bank on that bank, or
  // on the next when the reader has it, so its own later rows fall on that bank
  // last.
  always_comb begin
    alloc_start = turn_start;
    if (row_waiting[picked_port]) begin
      alloc_start = row_waiting_bank[picked_port] + 2'(row_waiting_bank[picked_port] == reader_bank);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      last_start <= '0;
    end else if (alloc_take) begin
      last_start <= alloc_start;
    end
  end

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
      .defer_free       (defer_free[port]),
      .row_want         (row_want[port]),
      .row_full         (row_full[port]),
      .row_urgent       (row_urgent[port]),
      .row_cornered     (row_cornered[port]),
      .row_pinned       (row_pinned[port]),
      .row_exposed      (row_exposed[port]),
      .row_waiting      (row_waiting[port]),
      .row_waiting_bank (row_waiting_bank[port]),
      .row_grant        (row_grant[port]),
      .row_data         (row_data[port]),
      .row_new_cell     (row_new_cell[port]),
      .row_first        (row_first[port]),
      .row_last         (row_last[port]),
      .row_defer        (row_defer[port]),
      .row_bank         (row_bank[port]),
      .row_cell         (row_cell[port]),
      .row_head_cell    (row_head_cell[port]),
      .row_head_start   (row_head_start[port]),
      .row_bytes        (row_bytes[port]),
      .row_discard      (row_discard[port]),
      .last_cell        (last_cell[port]),
      .end_request      (end_request[port]),
      .end_grant        (end_grant[port]),
      .end_head_cell    (end_head_cell[port]),
      .end_head_start   (end_head_start[port])
    );
  end

  // Close one cut frame per cycle, lowest port first, with no row end in that cycle.
  // A port with a held frame end closes nothing until that end is pushed.
  always_comb begin
    close_request = end_request & ~defer_valid;
    end_blocked = close_request != '0;
    end_port = '0;
    for (int port = GROUP_PORTS - 1; port >= 0; port--) begin
      if (close_request[port]) begin
        end_port = 2'(port);
      end
    end
    end_grant = '0;
    end_grant[end_port] = end_blocked;
  end

  // Pick a row, ports with two staged rows first once a third row or a frame has
  // begun, round-robin among equals. A full port whose next word ends a row goes before the others, since
  // it stalls otherwise, and then a full port whose ready rows could all be blocked by
  // one bank. Within these two classes a port whose rows all wait on one bank of an
  // allocated cell goes first, that on the bank after the reader's first of all, since
  // the reader can stay on one bank for several cycles. Among the other ports an
  // exposed lone row goes first, since the next row of its port could not leave on
  // another bank. Then among equals a row that shares its bank with another port's row
  // goes first, then a row on the bank after the reader's, then any row of a cell
  // already allocated. Rows on one bank need as many cycles without the reader
  // there, the reader steps one bank a cycle inside a cell, and a row for a new cell can
  // go to any bank, so it is kept for a cycle in which every other row is blocked.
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
    cornered_class = ((row_want & row_urgent) != '0) || ((row_want & row_cornered) != '0);
    if ((contenders & row_exposed) != '0) begin
      contenders = contenders & row_exposed;
    end
    for (int port = 0; port < GROUP_PORTS; port++) begin
      settled[port] = contenders[port] && !row_new_cell[port];
      soon[port] = settled[port] && (row_bank[port] == reader_bank + 2'd1);
      pinned[port] = cornered_class && settled[port] && row_pinned[port];
      pinned_soon[port] = cornered_class && soon[port] && row_pinned[port];
    end
    for (int port = 0; port < GROUP_PORTS; port++) begin
      crowded[port] = 1'b0;
      for (int other = 0; other < GROUP_PORTS; other++) begin
        if (other != port && settled[port] && settled[other] && (row_bank[port] == row_bank[other])) begin
          crowded[port] = 1'b1;
        end
      end
    end
    if (pinned_soon != '0) begin
      contenders = pinned_soon;
    end else if (pinned != '0) begin
      contenders = pinned;
    end else if (crowded != '0) begin
      contenders = crowded;
    end else if (soon != '0) begin
      contenders = soon;
    end else if (settled != '0) begin
      contenders = settled;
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

    // Push a held end in a cycle without a close or a row end, or in place of a
    // later end of its own port, which is then held in its stead.
    defer_take = picked && row_defer[picked_port];
    row_end = picked && row_last[picked_port] && !row_defer[picked_port];
    defer_ready = defer_valid & ~defer_wait;
    defer_port = picked_port;
    if (!row_end) begin
      for (int port = GROUP_PORTS - 1; port >= 0; port--) begin
        if (defer_ready[port]) begin
          defer_port = 2'(port);
        end
      end
    end
    defer_push = defer_ready[defer_port] && !end_blocked;
    defer_chain = defer_push && row_end;
    if (row_first[picked_port]) begin
      row_end_cell = alloc_cell;
      row_end_start = alloc_start;
    end else begin
      row_end_cell = row_head_cell[picked_port];
      row_end_start = row_head_start[picked_port];
    end
    if (defer_push) begin
      end_valid = 1'b1;
      end_port_selected = defer_port;
      end_cell = defer_cell[defer_port][0];
      end_start = defer_start[defer_port][0];
      end_bytes = defer_bytes[defer_port][0];
      end_discard = defer_discard[defer_port][0];
    end else if (end_blocked) begin
      end_valid = 1'b1;
      end_port_selected = end_port;
      end_cell = end_head_cell[end_port];
      end_start = end_head_start[end_port];
      end_bytes = FRAME_BYTE_BITS'({cells_per_credit[end_port], 7'd0});
      end_discard = 1'b1;
    end else begin
      end_valid = row_end;
      end_port_selected = picked_port;
      end_cell = row_end_cell;
      end_start = row_end_start;
      end_bytes = row_bytes[picked_port];
      end_discard = row_discard[picked_port];
    end
  end

  // A held end waits for the older end of its port, which is the next row end
  // picked there, since no other end of the port may pass that row. A second end
  // may be held only behind the same older end, so one wait flag serves both, and
  // an end chained in place of a pushed one joins the back.
  always_comb begin
    defer_free = ~defer_valid | (~defer_second & defer_wait);
    defer_shift = defer_push && defer_second[defer_port];
    defer_later = (defer_take && defer_valid[picked_port]) || (defer_chain && defer_second[picked_port]);
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      defer_valid <= '0;
      defer_second <= '0;
      defer_wait <= '0;
    end else begin
      if (defer_push) begin
        defer_valid[defer_port] <= defer_second[defer_port];
        defer_second[defer_port] <= 1'b0;
      end
      if (picked && row_last[picked_port]) begin
        defer_wait[picked_port] <= 1'b0;
      end
      if (defer_take || defer_chain) begin
        defer_valid[picked_port] <= 1'b1;
        defer_wait[picked_port] <= defer_take;
      end
      if (defer_later) begin
        defer_second[picked_port] <= 1'b1;
      end
    end
  end

  // store the held ends
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      defer_cell <= '0;
      defer_start <= '0;
      defer_bytes <= '0;
      defer_discard <= '0;
    end else begin
      if (defer_shift) begin
        defer_cell[defer_port][0] <= defer_cell[defer_port][1];
        defer_start[defer_port][0] <= defer_start[defer_port][1];
        defer_bytes[defer_port][0] <= defer_bytes[defer_port][1];
        defer_discard[defer_port][0] <= defer_discard[defer_port][1];
      end
      if (defer_take || defer_chain) begin
        defer_cell[picked_port][defer_later] <= row_end_cell;
        defer_start[picked_port][defer_later] <= row_end_start;
        defer_bytes[picked_port][defer_later] <= row_bytes[picked_port];
        defer_discard[picked_port][defer_later] <= row_discard[picked_port];
      end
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
    end else begin
      push_port <= end_port_selected;
      push_cell <= end_cell;
      push_start <= end_start;
      push_bytes <= end_bytes;
      push_discard <= end_discard;
    end
  end

  // Work out the cells of a finished frame from its bytes, which for a cut frame
  // are those of its credit.
  assign frame_end = push_valid;
  assign frame_end_port = push_port;
  assign frame_end_cells = push_bytes[FRAME_BYTE_BITS-1:7] + FRAME_CELL_BITS'(push_bytes[6:0] != '0);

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
