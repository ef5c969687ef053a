// Frame descriptor queues

module bcp_desc
  import bcp_pkg::*;
(
  input  logic                                        clk,
  input  logic                                        rst_n,
  input  logic                                        port_rst_n,
  input  logic                                        scan_en,

  // push of a finished frame, one per cycle
  input  logic                                        push_valid,
  input  logic [1:0]                                  push_port,
  input  logic [CELL_BITS-1:0]                        push_cell,
  input  logic [1:0]                                  push_start,
  input  logic [FRAME_BYTE_BITS-1:0]                  push_bytes,
  input  logic                                        push_discard,

  // registered oldest good frame of each port
  output logic [GROUP_PORTS-1:0]                      head_valid,
  output logic [GROUP_PORTS-1:0][CELL_BITS-1:0]       head_cell,
  output logic [GROUP_PORTS-1:0][1:0]                 head_start,
  output logic [GROUP_PORTS-1:0][FRAME_BYTE_BITS-1:0] head_bytes,
  input  logic [GROUP_PORTS-1:0]                      pop,

  // registered oldest discarded frame of each port
  output logic [GROUP_PORTS-1:0]                      discard_valid,
  output logic [GROUP_PORTS-1:0][CELL_BITS-1:0]       discard_cell,
  output logic [GROUP_PORTS-1:0][FRAME_CELL_BITS-1:0] discard_cells,
  input  logic [GROUP_PORTS-1:0]                      discard_pop,

  // entries held behind an older frame, for the R_RDY rule
  output logic [GROUP_PORTS-1:0][$clog2(DESC_DEPTH)-1:0] held_entries,

  // frame credits to the switch core
  output logic                                        sw_cred_valid,
  output logic [1:0]                                  sw_cred_port,
  output logic [FRAME_BYTE_BITS-1:0]                  sw_cred_bytes
);

  localparam int POINTER_BITS = $clog2(DESC_DEPTH);
  localparam int ENTRY_BITS = CELL_BITS + 2 + FRAME_BYTE_BITS + 1;
  localparam int DISCARD_BITS = CELL_BITS + FRAME_CELL_BITS;

  logic [FRAME_CELL_BITS-1:0]  push_cells;
  logic [FRAME_BYTE_BITS-1:0]  push_size;
  logic [ENTRY_BITS-1:0]       push_entry;
  logic [DISCARD_BITS-1:0]     push_release;

  // A discarded frame keeps its cell count in place of its bytes, which only
  // the reads of good frames need.
  assign push_cells = push_bytes[FRAME_BYTE_BITS-1:7] + FRAME_CELL_BITS'(push_bytes[6:0] != '0);
  assign push_size = push_discard ? FRAME_BYTE_BITS'(push_cells) : push_bytes;
  assign push_entry = {push_discard, push_size, push_start, push_cell};
  assign push_release = {push_cells, push_cell};

  // first slot of a mask at or after the tail, in ring order
  function automatic logic [DESC_DEPTH-1:0] first_from(logic [DESC_DEPTH-1:0] mask,
                                                       logic [DESC_DEPTH-1:0] from_tail);
    logic [DESC_DEPTH-1:0] upper;
    logic [DESC_DEPTH-1:0] pick;
    logic                  found;
    upper = mask & from_tail;
    if (upper == '0) begin
      upper = mask;
    end
    pick = '0;
    found = 1'b0;
    for (int slot = 0; slot < DESC_DEPTH; slot++) begin
      if (upper[slot] && !found) begin
        pick[slot] = 1'b1;
        found = 1'b1;
      end
    end
    return pick;
  endfunction

  function automatic logic [POINTER_BITS-1:0] slot_index(logic [DESC_DEPTH-1:0] one_hot);
    logic [POINTER_BITS-1:0] index;
    index = '0;
    for (int slot = 0; slot < DESC_DEPTH; slot++) begin
      if (one_hot[slot]) begin
        index = index | POINTER_BITS'(slot);
      end
    end
    return index;
  endfunction

  // Each port keeps good and discarded frames in one ring of DESC_DEPTH
  // entries, written in order. Good frames leave it in order, and so do
  // discarded ones, each kind past the other, so neither waits for the other.
  // The tail passes one free entry per cycle and stops at an entry in use, so
  // entries that left behind an older one stay held and count against the
  // port's R_RDYs until the tail passes them.
  for (genvar port = 0; port < GROUP_PORTS; port++) begin : g_queue

    logic [DESC_DEPTH-1:0][ENTRY_BITS-1:0] entry;
    logic [DESC_DEPTH-1:0]                 entry_clock;
    logic [DESC_DEPTH-1:0]                 waiting;
    logic [DESC_DEPTH-1:0]                 discarded;
    logic [DESC_DEPTH-1:0]                 from_tail;
    logic [DESC_DEPTH-1:0]                 second_good;
    logic [DESC_DEPTH-1:0]                 second_discard;
    logic [POINTER_BITS-1:0]               write_pointer;
    logic [POINTER_BITS-1:0]               tail;
    logic [POINTER_BITS-1:0]               head_slot;
    logic [POINTER_BITS-1:0]               discard_slot;
    logic [POINTER_BITS:0]                 count;
    logic [POINTER_BITS-1:0]               held;
    logic                                  push_here;
    logic                                  tail_busy;
    logic                                  advance;
    logic                                  good_wants;
    logic [DESC_DEPTH-1:0]                 read_pick;
    logic [ENTRY_BITS-1:0]                 read_entry;
    logic                                  head_load;
    logic                                  head_valid_next;
    logic [POINTER_BITS-1:0]               head_slot_next;
    logic [ENTRY_BITS-1:0]                 head_entry;
    logic [ENTRY_BITS-1:0]                 head_next;
    logic                                  discard_load;
    logic                                  discard_valid_next;
    logic [POINTER_BITS-1:0]               discard_slot_next;
    logic [DISCARD_BITS-1:0]               discard_entry;
    logic [DISCARD_BITS-1:0]               discard_next;
    logic                                  bypass_good;
    logic                                  bypass_discard;

    assign push_here = push_valid && (push_port == 2'(port));

    // store entries, each behind its own clock gate
    for (genvar slot = 0; slot < DESC_DEPTH; slot++) begin : g_entry
      bcp_clock_gate u_entry_gate (
        .clk         (clk),
        .enable      (push_here && (write_pointer == POINTER_BITS'(slot))),
        .test_enable (scan_en),
        .gated_clk   (entry_clock[slot])
      );

      logic [ENTRY_BITS-1:0] entry_register;

      always_ff @(posedge entry_clock[slot]) begin
        entry_register <= push_entry;
      end

      assign entry[slot] = entry_register;
      assign discarded[slot] = entry_register[ENTRY_BITS-1];
      assign from_tail[slot] = POINTER_BITS'(slot) >= tail;
    end

    // find the next frame of each kind from the registers alone
    always_comb begin
      second_good = first_from(waiting & ~discarded, from_tail);
      second_discard = first_from(waiting & discarded, from_tail);
    end

    // Read one entry a cycle for both heads, the good head first. A discard
    // head that loses the read stays empty for a cycle, which only delays its
    // release.
    always_comb begin
      good_wants = (pop[port] || !head_valid[port]) && (second_good != '0);
      read_pick = good_wants ? second_good : second_discard;
      read_entry = '0;
      for (int slot = 0; slot < DESC_DEPTH; slot++) begin
        if (read_pick[slot]) begin
          read_entry = read_entry | entry[slot];
        end
      end
    end

    // refill the good head on a pop, or straight from a push with none waiting
    always_comb begin
      head_load = pop[port] || !head_valid[port];
      bypass_good = head_load && !good_wants && push_here && !push_discard;
      head_valid_next = good_wants || bypass_good;
      head_slot_next = slot_index(second_good);
      head_next = read_entry;
      if (bypass_good) begin
        head_slot_next = write_pointer;
        head_next = push_entry;
      end
    end

    // refill the discard head the same way, once the read is free
    always_comb begin
      discard_load = discard_pop[port] || !discard_valid[port];
      bypass_discard = discard_load && (second_discard == '0) && push_here && push_discard;
      discard_valid_next = ((second_discard != '0) && !good_wants) || bypass_discard;
      discard_slot_next = slot_index(second_discard);
      discard_next = {read_entry[CELL_BITS+2 +: FRAME_CELL_BITS], read_entry[CELL_BITS-1:0]};
      if (bypass_discard) begin
        discard_slot_next = write_pointer;
        discard_next = push_release;
      end
    end

    // pass the tail over one entry that is no longer in use
    always_comb begin
      tail_busy = waiting[tail]
                  || (head_valid[port] && !pop[port] && (head_slot == tail))
                  || (discard_valid[port] && !discard_pop[port] && (discard_slot == tail));
      advance = (count != '0) && !tail_busy;
    end

    // heads, reset because they address the store and the link RAMs
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        head_valid[port] <= 1'b0;
        head_slot <= '0;
        head_entry <= '0;
        discard_valid[port] <= 1'b0;
        discard_slot <= '0;
        discard_entry <= '0;
      end else begin
        if (head_load) begin
          head_valid[port] <= head_valid_next;
          head_slot <= head_slot_next;
          head_entry <= head_next;
        end
        if (discard_load) begin
          discard_valid[port] <= discard_valid_next;
          discard_slot <= discard_slot_next;
          discard_entry <= discard_next;
        end
      end
    end

    // advance the ring
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        waiting <= '0;
        write_pointer <= '0;
        tail <= '0;
        count <= '0;
        held <= '0;
      end else begin
        for (int slot = 0; slot < DESC_DEPTH; slot++) begin
          if (good_wants && second_good[slot]) begin
            waiting[slot] <= 1'b0;
          end
          if (discard_load && !good_wants && second_discard[slot]) begin
            waiting[slot] <= 1'b0;
          end
        end
        if (push_here) begin
          waiting[write_pointer] <= !(bypass_good || bypass_discard);
          write_pointer <= (write_pointer == POINTER_BITS'(DESC_DEPTH - 1)) ? '0 : write_pointer + 1'b1;
        end
        if (advance) begin
          tail <= (tail == POINTER_BITS'(DESC_DEPTH - 1)) ? '0 : tail + 1'b1;
        end
        count <= count + (POINTER_BITS+1)'(push_here) - (POINTER_BITS+1)'(advance);
        held <= held + POINTER_BITS'(pop[port]) + POINTER_BITS'(discard_pop[port]) - POINTER_BITS'(advance);
      end
    end

    assign head_cell[port] = head_entry[CELL_BITS-1:0];
    assign head_start[port] = head_entry[CELL_BITS +: 2];
    assign head_bytes[port] = head_entry[CELL_BITS+2 +: FRAME_BYTE_BITS];
    assign discard_cell[port] = discard_entry[CELL_BITS-1:0];
    assign discard_cells[port] = discard_entry[CELL_BITS +: FRAME_CELL_BITS];
    assign held_entries[port] = held;

`ifndef SYNTHESIS
    // hold the checks until the first reset, since the state before it is arbitrary
    logic checks_on;
    initial checks_on = 1'b0;
    always @(posedge clk) begin
      if (rst_n !== 1'b1) begin
        checks_on <= 1'b1;
      end
    end

    // Checks of the ring, run in simulation only
    ring_push_free: assert property (@(posedge clk) disable iff (!checks_on || rst_n !== 1'b1)
      push_here |-> (count != (POINTER_BITS+1)'(DESC_DEPTH)) && !waiting[write_pointer]
                    && !(head_valid[port] && (head_slot == write_pointer))
                    && !(discard_valid[port] && (discard_slot == write_pointer)))
      else $error("ring_push_free: port %0d pushes into slot %0d, which is in use", port, $sampled(write_pointer));

    ring_counts: assert property (@(posedge clk) disable iff (!checks_on || rst_n !== 1'b1)
      (POINTER_BITS+1)'($countones(waiting)) + (POINTER_BITS+1)'(head_valid[port]) + (POINTER_BITS+1)'(discard_valid[port])
      + (POINTER_BITS+1)'(held) == count)
      else $error("ring_counts: port %0d holds %0d frames and %0d entries behind them in a span of %0d", port,
                  $countones($sampled(waiting)) + $sampled(head_valid[port]) + $sampled(discard_valid[port]),
                  $sampled(held), $sampled(count));
`endif

  end

  // credit each good frame to the switch core
  always_ff @(posedge clk) begin
    if (!port_rst_n) begin
      sw_cred_valid <= 1'b0;
      sw_cred_port <= '0;
      sw_cred_bytes <= '0;
    end else begin
      sw_cred_valid <= push_valid && !push_discard;
      if (push_valid && !push_discard) begin
        sw_cred_port <= push_port;
        sw_cred_bytes <= push_bytes;
      end
    end
  end

endmodule
