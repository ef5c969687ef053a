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

  // descriptor heads of good and discarded frames
  input  logic [GROUP_PORTS-1:0]                      head_valid,
  input  logic [GROUP_PORTS-1:0][CELL_BITS-1:0]       head_cell,
  input  logic [GROUP_PORTS-1:0][1:0]                 head_start,
  input  logic [GROUP_PORTS-1:0][FRAME_BYTE_BITS-1:0] head_bytes,
  output logic [GROUP_PORTS-1:0]                      desc_pop,
  input  logic [GROUP_PORTS-1:0]                      discard_valid,
  input  logic [GROUP_PORTS-1:0][CELL_BITS-1:0]       discard_cell,
  input  logic [GROUP_PORTS-1:0][FRAME_CELL_BITS-1:0] discard_cells,
  output logic [GROUP_PORTS-1:0]                      discard_pop,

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
  localparam int OUTPUT_SLOTS = 4;
  localparam int SKID_SLOTS = OUTPUT_SLOTS - 1;
  localparam int WAIT_DEPTH = 2;

  typedef enum logic {
    READER_IDLE,
    READER_READ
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

  // next frame of each port, taken off its descriptor queue ahead of its request
  logic [GROUP_PORTS-1:0]                      staged_valid;
  logic [GROUP_PORTS-1:0][CELL_BITS-1:0]       staged_cell;
  logic [GROUP_PORTS-1:0][1:0]                 staged_start;
  logic [GROUP_PORTS-1:0][FRAME_BYTE_BITS-1:0] staged_bytes;

  // discarded frames taken for release, and the one being released
  logic [WAIT_DEPTH-1:0][CELL_BITS-1:0]        wait_cell;
  logic [WAIT_DEPTH-1:0][FRAME_CELL_BITS-1:0]  wait_cells;
  logic [WAIT_DEPTH-1:0][1:0]                  wait_port;
  logic [1:0]                                  wait_count;
  logic                                        wait_read;
  logic                                        wait_write;
  logic                                        walk_valid;
  logic [1:0]                                  walk_port;
  logic [CELL_BITS-1:0]                        walk_cell;
  logic [FRAME_CELL_BITS-1:0]                  walk_left;
  logic                                        walk_next_valid;
  logic [CELL_BITS-1:0]                        walk_next_cell;
  logic                                        chain_to_walk;

  // view of the row to issue
  logic [1:0]                                  queue_head;
  logic                                        start_read;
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
  logic                                        room;
  logic                                        issue;
  logic                                        consume;

  // descriptors taken, chain reads and releases
  logic [GROUP_PORTS-1:0]                      stage_taken;
  logic [GROUP_PORTS-1:0]                      stage_load;
  logic                                        take_discard;
  logic [1:0]                                  take_port;
  logic [1:0]                                  take_pointer;
  logic                                        reader_chain;
  logic                                        reader_landing;
  logic                                        walk_chain;
  logic                                        walk_landing;
  logic                                        walk_next_available;
  logic                                        reader_release;
  logic                                        walk_release;
  logic                                        walk_step;
  logic                                        walk_done;
  logic                                        walk_load;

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
  logic [2:0]                                  occupancy;
  logic [SKID_SLOTS-1:0]                       skid_valid;
  logic [SKID_SLOTS-1:0][ROW_BITS-1:0]         skid_data;
  logic [SKID_SLOTS-1:0]                       skid_sof;
  logic [SKID_SLOTS-1:0]                       skid_eof;
  logic [SKID_SLOTS-1:0][4:0]                  skid_bytes;
  logic [SKID_SLOTS-1:0][1:0]                  skid_port;
  logic [1:0]                                  skid_read;
  logic [1:0]                                  skid_next_write;
  logic                                        skid_write;
  logic [SKID_SLOTS-1:0]                       skid_clock;
  logic [SKID_SLOTS-1:0]                       skid_load;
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
    if (!rst_n) begin
      queue_port <= '0;
    end else begin
      if (dequeue) begin
        queue_port[0] <= (queue_count == 2'd2) ? queue_port[1] : sw_req_port;
      end else if (enqueue && (queue_count == 2'd0)) begin
        queue_port[0] <= sw_req_port;
      end
      if (enqueue && ((queue_count == 2'd1) ^ dequeue)) begin
        queue_port[1] <= sw_req_port;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!port_rst_n) begin
      sw_req_ready <= 1'b0;
    end else begin
      sw_req_ready <= (queue_count + 2'(enqueue) - 2'(dequeue)) < 2'(QUEUE_DEPTH);
    end
  end

  // start the next frame from the staged descriptor of its port
  always_comb begin
    queue_head = queue_port[0];
    start_read = (mode == READER_IDLE) && (queue_count != '0) && staged_valid[queue_head];
    dequeue = start_read;
  end

  // stage the next good descriptor of each port
  always_comb begin
    for (int port = 0; port < GROUP_PORTS; port++) begin
      stage_taken[port] = start_read && (queue_head == 2'(port));
      stage_load[port] = head_valid[port] && (!staged_valid[port] || stage_taken[port]);
    end
  end

  // Take discarded descriptors in turn over the ports, from registers alone,
  // so that the walk's end does not reach the descriptor queues.
  always_comb begin
    take_port = take_pointer;
    for (int offset = GROUP_PORTS - 1; offset >= 0; offset--) begin
      logic [1:0] port;
      port = take_pointer + 2'(offset);
      if (discard_valid[port]) begin
        take_port = port;
      end
    end
    take_discard = (discard_valid != '0) && (wait_count != 2'(WAIT_DEPTH));
    discard_pop = '0;
    discard_pop[take_port] = take_discard;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      take_pointer <= '0;
    end else if (take_discard) begin
      take_pointer <= take_port + 2'd1;
    end
  end

  // row to issue, from the queue head at a frame start
  always_comb begin
    if (start_read) begin
      now_port = queue_head;
      now_cell = staged_cell[queue_head];
      now_start = staged_start[queue_head];
      now_row = '0;
      now_rows_left = ROW_INDEX_BITS'((staged_bytes[queue_head] + FRAME_BYTE_BITS'(ROW_BYTES - 1)) >> 5);
      now_cells_left = FRAME_CELL_BITS'((staged_bytes[queue_head] + FRAME_BYTE_BITS'(CELL_BYTES - 1)) >> 7);
      now_last_bytes = staged_bytes[queue_head][4:0];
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
  end

  // Follow both chains through one read port, the reader's first. A link entry
  // landing in this cycle counts.
  always_comb begin
    reader_landing = chain_valid && !chain_to_walk;
    walk_landing = chain_valid && chain_to_walk;
    next_available = next_valid || reader_landing;
    walk_next_available = walk_next_valid || walk_landing;
    if (next_valid) begin
      next_cell_now = next_cell;
      next_start_now = next_start;
    end else begin
      next_cell_now = chain_next;
      next_start_now = chain_start;
    end
    reader_chain = (mode == READER_READ) && (cells_left != FRAME_CELL_BITS'(1)) && !next_valid && !reader_landing;
    walk_chain = walk_valid && (walk_left != FRAME_CELL_BITS'(1)) && !walk_next_valid && !walk_landing;
    chain_request = reader_chain || walk_chain;
    chain_cell = reader_chain ? current_cell : walk_cell;
  end

  // Issue a row when the output buffer had room at the start of the cycle. The
  // fourth slot keeps one row per cycle without the take of this cycle, so the
  // bank is claimed only by a read and never through sw_row_ready. The wait for
  // the next cell is taken from the registers, since a frame start is at row 0.
  always_comb begin
    last_row = now_rows_left == ROW_INDEX_BITS'(1);
    cell_end = (now_row == 2'd3) || last_row;
    take = sw_row_valid && sw_row_ready;
    room = occupancy != 3'(OUTPUT_SLOTS);
    issue = reading && room && !((mode == READER_READ) && (row == 2'd3) && (rows_left != ROW_INDEX_BITS'(1)) && !next_available);
    reader_busy = issue;
    read_valid = issue;
    read_cell = now_cell;
    consume = issue && (now_row == 2'd3) && !last_row;
  end

  // Release a cell after its last row is read, and a discarded cell in any
  // other cycle once the link entry after it is known.
  always_comb begin
    reader_release = issue && cell_end;
    walk_release = walk_valid && ((walk_left == FRAME_CELL_BITS'(1)) || walk_next_available) && !reader_release;
    walk_step = walk_release && (walk_left != FRAME_CELL_BITS'(1));
    walk_done = walk_release && (walk_left == FRAME_CELL_BITS'(1));
    walk_load = (wait_count != '0) && (!walk_valid || walk_done);
  end

  assign desc_pop = stage_load;

  // staged descriptors, reset because they address the store
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      staged_valid <= '0;
      staged_cell <= '0;
      staged_start <= '0;
      staged_bytes <= '0;
    end else begin
      for (int port = 0; port < GROUP_PORTS; port++) begin
        if (stage_load[port]) begin
          staged_valid[port] <= 1'b1;
          staged_cell[port] <= head_cell[port];
          staged_start[port] <= head_start[port];
          staged_bytes[port] <= head_bytes[port];
        end else if (stage_taken[port]) begin
          staged_valid[port] <= 1'b0;
        end
      end
    end
  end

  // reader state
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      mode <= READER_IDLE;
      next_valid <= 1'b0;
    end else begin
      if (issue && last_row) begin
        mode <= READER_IDLE;
      end else if (reading) begin
        mode <= READER_READ;
      end

      if (consume) begin
        next_valid <= 1'b0;
      end else if (reader_landing) begin
        next_valid <= 1'b1;
      end
    end
  end

  // the idle reader's bank steers the start bank of new cells, so these reset too
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      next_cell <= '0;
      next_start <= '0;
      frame_port <= '0;
      current_cell <= '0;
      cell_start <= '0;
      row <= '0;
      rows_left <= '0;
      cells_left <= '0;
      last_bytes <= '0;
      first <= 1'b0;
    end else begin
      if (reader_landing && !consume) begin
        next_cell <= chain_next;
        next_start <= chain_start;
      end

      if (reading) begin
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
  end

  // waiting discarded frames, one taken and one loaded per cycle at most
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      wait_count <= '0;
      wait_read <= '0;
      wait_write <= '0;
    end else begin
      wait_count <= wait_count + 2'(take_discard) - 2'(walk_load);
      if (take_discard) begin
        wait_write <= wait_write + 1'b1;
      end
      if (walk_load) begin
        wait_read <= wait_read + 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (take_discard) begin
      wait_cell[wait_write] <= discard_cell[take_port];
      wait_cells[wait_write] <= discard_cells[take_port];
      wait_port[wait_write] <= take_port;
    end
  end

  // walk the chain of the discarded frame being released
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      walk_valid <= 1'b0;
      walk_next_valid <= 1'b0;
      chain_to_walk <= 1'b0;
    end else begin
      if (walk_load) begin
        walk_valid <= 1'b1;
      end else if (walk_done) begin
        walk_valid <= 1'b0;
      end

      if (walk_load || walk_step) begin
        walk_next_valid <= 1'b0;
      end else if (walk_landing) begin
        walk_next_valid <= 1'b1;
      end

      chain_to_walk <= !reader_chain;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      walk_port <= '0;
      walk_cell <= '0;
      walk_left <= '0;
      walk_next_cell <= '0;
    end else begin
      if (walk_load) begin
        walk_port <= wait_port[wait_read];
        walk_cell <= wait_cell[wait_read];
        walk_left <= wait_cells[wait_read];
      end else if (walk_step) begin
        walk_cell <= walk_next_valid ? walk_next_cell : chain_next;
        walk_left <= walk_left - 1'b1;
      end

      if (walk_landing && !walk_step) begin
        walk_next_cell <= chain_next;
      end
    end
  end

  // one release per cycle, the reader's first
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      release_valid <= 1'b0;
      frame_done <= 1'b0;
    end else begin
      release_valid <= reader_release || walk_release;
      frame_done <= (issue && last_row) || walk_done;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      release_cell <= '0;
      release_port <= '0;
      frame_done_port <= '0;
    end else begin
      if (reader_release) begin
        release_cell <= now_cell;
        release_port <= now_port;
        frame_done_port <= now_port;
      end else begin
        release_cell <= walk_cell;
        release_port <= walk_port;
        frame_done_port <= walk_port;
      end
    end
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
    if (!rst_n) begin
      stage2_sof <= 1'b0;
      stage2_eof <= 1'b0;
      stage2_bytes <= '0;
      stage2_port <= '0;
      stage3_sof <= 1'b0;
      stage3_eof <= 1'b0;
      stage3_bytes <= '0;
      stage3_port <= '0;
    end else begin
      stage2_sof <= now_first;
      stage2_eof <= last_row;
      stage2_bytes <= last_row ? now_last_bytes : 5'd0;
      stage2_port <= now_port;
      stage3_sof <= stage2_sof;
      stage3_eof <= stage2_eof;
      stage3_bytes <= stage2_bytes;
      stage3_port <= stage2_port;
    end
  end

  // count rows issued and not yet taken, at most four
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      occupancy <= '0;
    end else begin
      occupancy <= occupancy + 3'(issue) - 3'(take);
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
  for (genvar slot = 0; slot < SKID_SLOTS; slot++) begin : g_skid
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

  // skid entries leave in the order they were written
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      skid_valid <= '0;
      skid_read <= '0;
      skid_next_write <= '0;
    end else begin
      if (skid_write) begin
        skid_next_write <= (skid_next_write == 2'(SKID_SLOTS - 1)) ? '0 : skid_next_write + 1'b1;
      end
      for (int slot = 0; slot < SKID_SLOTS; slot++) begin
        logic leaving;
        leaving = output_free && output_from_skid && (skid_read == 2'(slot));
        skid_valid[slot] <= (skid_valid[slot] && !leaving) || skid_load[slot];
      end
      if (output_free && output_from_skid) begin
        skid_read <= (skid_read == 2'(SKID_SLOTS - 1)) ? '0 : skid_read + 1'b1;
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
