// Egress reader

module bcp_egress
  import bcp_pkg::*;
(
  input  logic                                        clk,
  input  logic                                        rst_n,
  input  logic                                        port_rst_n,
  input  logic                                        scan_en,

  // switch-core requests
  input  logic                                        sw_req_valid,
  output logic                                        sw_req_ready,
  input  logic [1:0]                                  sw_req_port,

  // switch-core rows
  output logic                                        sw_row_valid,
  input  logic                                        sw_row_ready,
  output logic [ROW_BITS-1:0]                         sw_row_data,
  output logic                                        sw_row_sof,
  output logic                                        sw_row_eof,
  output logic [4:0]                                  sw_row_bytes,
  output logic [1:0]                                  sw_row_port,

  // descriptor heads
  input  logic [GROUP_PORTS-1:0]                      head_valid,
  input  logic [GROUP_PORTS-1:0][CELL_BITS-1:0]       head_cell,
  input  logic [GROUP_PORTS-1:0][1:0]                 head_start,
  input  logic [GROUP_PORTS-1:0][FRAME_BYTE_BITS-1:0] head_bytes,
  input  logic [GROUP_PORTS-1:0]                      head_discard,
  output logic [GROUP_PORTS-1:0]                      desc_pop,

  // frames stored, for the request check
  input  logic                                        push_valid,
  input  logic [1:0]                                  push_port,
  input  logic                                        push_discard,
  output logic [GROUP_PORTS-1:0]                      request_dropped,

  // chain reads
  output logic                                        chain_request,
  output logic [CELL_BITS-1:0]                        chain_cell,
  input  logic                                        chain_valid,
  input  logic [CELL_BITS-1:0]                        chain_next,
  input  logic [1:0]                                  chain_start,

  // released cells and finished frames
  output logic                                        release_valid,
  output logic [CELL_BITS-1:0]                        release_cell,
  output logic [1:0]                                  release_port,
  output logic                                        frame_done,
  output logic [1:0]                                  frame_done_port,

  // frame store read
  output logic [1:0]                                  reader_bank,
  output logic                                        reader_busy,
  output logic                                        read_valid,
  output logic [CELL_BITS-1:0]                        read_cell,
  input  logic [ROW_BITS-1:0]                         read_row
);

  localparam int ROW_INDEX_BITS = FRAME_CELL_BITS + 2;
  localparam int QUEUE_DEPTH = 2;
  localparam int OUTPUT_SLOTS = 3;

  typedef enum logic [1:0] {
    READER_IDLE,
    READER_READ,
    READER_DISCARD
  } reader_mode_t;

  // request queue
  logic [QUEUE_DEPTH-1:0][1:0]                 queue_port;
  logic [1:0]                                  queue_count;
  logic                                        accept;
  logic                                        enqueue;
  logic                                        dequeue;
  logic [GROUP_PORTS-1:0][CREDIT_BITS-1:0]     unrequested;

  // reader state
  reader_mode_t                                mode;
  logic [1:0]                                  frame_port;
  logic [CELL_BITS-1:0]                        current_cell;
  logic [1:0]                                  cell_start;
  logic [1:0]                                  row;
  logic [ROW_INDEX_BITS-1:0]                   rows_left;
  logic [FRAME_CELL_BITS-1:0]                  cells_left;
  logic [4:0]                                  last_bytes;
  logic                                        first;
  logic                                        next_valid;
  logic [CELL_BITS-1:0]                        next_cell;
  logic [1:0]                                  next_start;

  // view of the row to issue
  logic [1:0]                                  queue_head;
  logic                                        start_read;
  logic                                        start_discard;
  logic [1:0]                                  discard_port;
  logic                                        reading;
  logic [1:0]                                  now_port;
  logic [CELL_BITS-1:0]                        now_cell;
  logic [1:0]                                  now_start;
  logic [1:0]                                  now_row;
  logic [ROW_INDEX_BITS-1:0]                   now_rows_left;
  logic [FRAME_CELL_BITS-1:0]                  now_cells_left;
  logic [4:0]                                  now_last_bytes;
  logic                                        now_first;
  logic                                        next_available;
  logic [CELL_BITS-1:0]                        next_cell_now;
  logic [1:0]                                  next_start_now;
  logic                                        last_row;
  logic                                        cell_end;
  logic                                        take;
  logic                                        credit_ok;
  logic                                        issue;
  logic                                        consume;

  // read pipeline and output buffer
  logic                                        stage2_valid;
  logic                                        stage2_sof;
  logic                                        stage2_eof;
  logic [4:0]                                  stage2_bytes;
  logic [1:0]                                  stage2_port;
  logic                                        stage3_valid;
  logic                                        stage3_sof;
  logic                                        stage3_eof;
  logic [4:0]                                  stage3_bytes;
  logic [1:0]                                  stage3_port;
  logic [1:0]                                  occupancy;
  logic [1:0]                                  skid_valid;
  logic [1:0][ROW_BITS-1:0]                    skid_data;
  logic [1:0]                                  skid_sof;
  logic [1:0]                                  skid_eof;
  logic [1:0][4:0]                             skid_bytes;
  logic [1:0][1:0]                             skid_port;
  logic                                        skid_read;
  logic                                        skid_next_write;
  logic                                        skid_write;
  logic [1:0]                                  skid_clock;
  logic [1:0]                                  skid_load;
  logic                                        output_free;
  logic                                        output_from_skid;
  logic                                        output_load;
  logic                                        output_clock;

  // accept a request, drop it when the port has no unrequested frame
  always_comb begin
    accept = sw_req_valid && sw_req_ready;
    enqueue = accept && (unrequested[sw_req_port] != '0);
    for (int port = 0; port < GROUP_PORTS; port++) begin
      request_dropped[port] = accept && !enqueue && (sw_req_port == 2'(port));
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      unrequested <= '0;
    end else begin
      for (int port = 0; port < GROUP_PORTS; port++) begin
        logic stored;
        logic requested;
        stored = push_valid && !push_discard && (push_port == 2'(port));
        requested = enqueue && (sw_req_port == 2'(port));
        unrequested[port] <= unrequested[port] + CREDIT_BITS'(stored) - CREDIT_BITS'(requested);
      end
    end
  end

  // two-entry request queue
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      queue_count <= '0;
    end else begin
      queue_count <= queue_count + 2'(enqueue) - 2'(dequeue);
    end
  end

  always_ff @(posedge clk) begin
    if (dequeue) begin
      queue_port[0] <= (queue_count == 2'd2) ? queue_port[1] : sw_req_port;
    end else if (enqueue && (queue_count == 2'd0)) begin
      queue_port[0] <= sw_req_port;
    end
    if (enqueue && ((queue_count == 2'd1) ^ dequeue)) begin
      queue_port[1] <= sw_req_port;
    end
  end

  always_ff @(posedge clk) begin
    if (!port_rst_n) begin
      sw_req_ready <= 1'b0;
    end else begin
      sw_req_ready <= (queue_count + 2'(enqueue) - 2'(dequeue)) < 2'(QUEUE_DEPTH);
    end
  end

  // start the next frame, releasing discarded frames of that port first
  always_comb begin
    logic queue_waiting;
    queue_head = queue_port[0];
    queue_waiting = (mode == READER_IDLE) && (queue_count != '0) && head_valid[queue_head];
    start_read = queue_waiting && !head_discard[queue_head];
    start_discard = 1'b0;
    discard_port = queue_head;
    if (queue_waiting && head_discard[queue_head]) begin
      start_discard = 1'b1;
    end else if ((mode == READER_IDLE) && (queue_count == '0)) begin
      for (int port = GROUP_PORTS - 1; port >= 0; port--) begin
        if (head_valid[port] && head_discard[port]) begin
          start_discard = 1'b1;
          discard_port = 2'(port);
        end
      end
    end
    dequeue = start_read;
  end

  // row to issue, from the queue head at a frame start
  always_comb begin
    if (start_read) begin
      now_port = queue_head;
      now_cell = head_cell[queue_head];
      now_start = head_start[queue_head];
      now_row = '0;
      now_rows_left = ROW_INDEX_BITS'((head_bytes[queue_head] + FRAME_BYTE_BITS'(ROW_BYTES - 1)) >> 5);
      now_cells_left = FRAME_CELL_BITS'((head_bytes[queue_head] + FRAME_BYTE_BITS'(CELL_BYTES - 1)) >> 7);
      now_last_bytes = head_bytes[queue_head][4:0];
      now_first = 1'b1;
    end else begin
      now_port = frame_port;
      now_cell = current_cell;
      now_start = cell_start;
      now_row = row;
      now_rows_left = rows_left;
      now_cells_left = cells_left;
      now_last_bytes = last_bytes;
      now_first = first;
    end
    reading = start_read || (mode == READER_READ);
    reader_bank = now_start + now_row;
    reader_busy = reading;
  end

  // follow the chain, the link entry landing in this cycle counts
  always_comb begin
    next_available = next_valid || chain_valid;
    if (next_valid) begin
      next_cell_now = next_cell;
      next_start_now = next_start;
    end else begin
      next_cell_now = chain_next;
      next_start_now = chain_start;
    end
    chain_request = ((mode == READER_READ) || (mode == READER_DISCARD)) && (cells_left != FRAME_CELL_BITS'(1)) && !next_valid && !chain_valid;
    chain_cell = current_cell;
  end

  // issue a row when the output buffer has room for it
  always_comb begin
    last_row = now_rows_left == ROW_INDEX_BITS'(1);
    cell_end = (now_row == 2'd3) || last_row;
    take = sw_row_valid && sw_row_ready;
    credit_ok = (occupancy != 2'(OUTPUT_SLOTS)) || take;
    issue = reading && credit_ok && !((now_row == 2'd3) && !last_row && !next_available);
    read_valid = issue;
    read_cell = now_cell;
    consume = (issue && (now_row == 2'd3) && !last_row)
              || ((mode == READER_DISCARD) && (cells_left != FRAME_CELL_BITS'(1)) && next_available);
  end

  // pop the descriptor at a frame start
  always_comb begin
    desc_pop = '0;
    if (start_read) begin
      desc_pop[queue_head] = 1'b1;
    end else if (start_discard) begin
      desc_pop[discard_port] = 1'b1;
    end
  end

  // reader state
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      mode <= READER_IDLE;
      next_valid <= 1'b0;
    end else begin
      if (start_discard) begin
        mode <= READER_DISCARD;
      end else if (mode == READER_DISCARD) begin
        if (cells_left == FRAME_CELL_BITS'(1)) begin
          mode <= READER_IDLE;
        end
      end else if (issue && last_row) begin
        mode <= READER_IDLE;
      end else if (reading) begin
        mode <= READER_READ;
      end

      if (consume) begin
        next_valid <= 1'b0;
      end else if (chain_valid) begin
        next_valid <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (chain_valid && !consume) begin
      next_cell <= chain_next;
      next_start <= chain_start;
    end

    if (start_discard) begin
      frame_port <= discard_port;
      current_cell <= head_cell[discard_port];
      cells_left <= FRAME_CELL_BITS'((head_bytes[discard_port] + FRAME_BYTE_BITS'(CELL_BYTES - 1)) >> 7);
    end else if (mode == READER_DISCARD) begin
      if (consume) begin
        current_cell <= next_cell_now;
        cells_left <= cells_left - 1'b1;
      end
    end else if (reading) begin
      frame_port <= now_port;
      last_bytes <= now_last_bytes;
      if (issue) begin
        rows_left <= now_rows_left - 1'b1;
        first <= 1'b0;
        if (now_row == 2'd3) begin
          current_cell <= next_cell_now;
          cell_start <= next_start_now;
          row <= '0;
          cells_left <= now_cells_left - 1'b1;
        end else begin
          current_cell <= now_cell;
          cell_start <= now_start;
          row <= now_row + 1'b1;
          cells_left <= now_cells_left;
        end
      end else begin
        rows_left <= now_rows_left;
        first <= now_first;
        current_cell <= now_cell;
        cell_start <= now_start;
        row <= now_row;
        cells_left <= now_cells_left;
      end
    end
  end

  // release each current_cell after its last row, and each discarded current_cell
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      release_valid <= 1'b0;
      frame_done <= 1'b0;
    end else begin
      if (mode == READER_DISCARD) begin
        release_valid <= (cells_left == FRAME_CELL_BITS'(1)) || next_available;
        frame_done <= cells_left == FRAME_CELL_BITS'(1);
      end else begin
        release_valid <= issue && cell_end;
        frame_done <= issue && last_row;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (mode == READER_DISCARD) begin
      release_cell <= current_cell;
    end else begin
      release_cell <= now_cell;
    end
    release_port <= now_port;
    frame_done_port <= now_port;
  end

  // row sideband through the macro stages
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage2_valid <= 1'b0;
      stage3_valid <= 1'b0;
    end else begin
      stage2_valid <= issue;
      stage3_valid <= stage2_valid;
    end
  end

  always_ff @(posedge clk) begin
    stage2_sof <= now_first;
    stage2_eof <= last_row;
    stage2_bytes <= last_row ? now_last_bytes : 5'd0;
    stage2_port <= now_port;
    stage3_sof <= stage2_sof;
    stage3_eof <= stage2_eof;
    stage3_bytes <= stage2_bytes;
    stage3_port <= stage2_port;
  end

  // count rows issued and not yet taken, at most three
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      occupancy <= '0;
    end else begin
      occupancy <= occupancy + 2'(issue) - 2'(take);
    end
  end

  // route the landing row to the output register or the skid entries
  always_comb begin
    output_free = !sw_row_valid || take;
    output_from_skid = skid_valid != '0;
    output_load = output_free && (output_from_skid || stage3_valid);
    skid_write = stage3_valid && !(output_free && !output_from_skid);
    skid_load = '0;
    if (skid_write) begin
      skid_load[skid_next_write] = 1'b1;
    end
  end

  // skid entries, one gated group each
  for (genvar slot = 0; slot < 2; slot++) begin : g_skid
    bcp_clock_gate u_skid_gate (
      .clk         (clk),
      .enable      (skid_load[slot]),
      .test_enable (scan_en),
      .gated_clk   (skid_clock[slot])
    );

    logic [ROW_BITS-1:0] data_register;
    logic                sof_register;
    logic                eof_register;
    logic [4:0]          bytes_register;
    logic [1:0]          port_register;

    always_ff @(posedge skid_clock[slot]) begin
      data_register <= read_row;
      sof_register <= stage3_sof;
      eof_register <= stage3_eof;
      bytes_register <= stage3_bytes;
      port_register <= stage3_port;
    end

    assign skid_data[slot] = data_register;
    assign skid_sof[slot] = sof_register;
    assign skid_eof[slot] = eof_register;
    assign skid_bytes[slot] = bytes_register;
    assign skid_port[slot] = port_register;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      skid_valid <= '0;
      skid_read <= 1'b0;
      skid_next_write <= 1'b0;
    end else begin
      if (skid_write) begin
        skid_next_write <= !skid_next_write;
      end
      for (int slot = 0; slot < 2; slot++) begin
        logic leaving;
        leaving = output_free && output_from_skid && (skid_read == 1'(slot));
        skid_valid[slot] <= (skid_valid[slot] && !leaving) || skid_load[slot];
      end
      if (output_free && output_from_skid) begin
        skid_read <= !skid_read;
      end
    end
  end

  // output register at the north edge
  bcp_clock_gate u_output_gate (
    .clk         (clk),
    .enable      (output_load || !port_rst_n),
    .test_enable (scan_en),
    .gated_clk   (output_clock)
  );

  always_ff @(posedge output_clock) begin
    if (!port_rst_n) begin
      sw_row_data <= '0;
      sw_row_sof <= 1'b0;
      sw_row_eof <= 1'b0;
      sw_row_bytes <= '0;
      sw_row_port <= '0;
    end else if (output_from_skid) begin
      sw_row_data <= skid_data[skid_read];
      sw_row_sof <= skid_sof[skid_read];
      sw_row_eof <= skid_eof[skid_read];
      sw_row_bytes <= skid_bytes[skid_read];
      sw_row_port <= skid_port[skid_read];
    end else begin
      sw_row_data <= read_row;
      sw_row_sof <= stage3_sof;
      sw_row_eof <= stage3_eof;
      sw_row_bytes <= stage3_bytes;
      sw_row_port <= stage3_port;
    end
  end

  always_ff @(posedge clk) begin
    if (!port_rst_n) begin
      sw_row_valid <= 1'b0;
    end else if (output_free) begin
      sw_row_valid <= output_from_skid || stage3_valid;
    end
  end

endmodule
