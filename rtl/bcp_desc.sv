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

  // registered head of each queue
  output logic [GROUP_PORTS-1:0]                      head_valid,
  output logic [GROUP_PORTS-1:0][CELL_BITS-1:0]       head_cell,
  output logic [GROUP_PORTS-1:0][1:0]                 head_start,
  output logic [GROUP_PORTS-1:0][FRAME_BYTE_BITS-1:0] head_bytes,
  output logic [GROUP_PORTS-1:0]                      head_discard,
  input  logic [GROUP_PORTS-1:0]                      pop,

  // frame credits to the switch core
  output logic                                        sw_cred_valid,
  output logic [1:0]                                  sw_cred_port,
  output logic [FRAME_BYTE_BITS-1:0]                  sw_cred_bytes
);

  localparam int POINTER_BITS = $clog2(DESC_DEPTH);
  localparam int ENTRY_BITS = CELL_BITS + 2 + FRAME_BYTE_BITS + 1;

  logic [ENTRY_BITS-1:0] push_entry;

  assign push_entry = {push_discard, push_bytes, push_start, push_cell};

  for (genvar port = 0; port < GROUP_PORTS; port++) begin : g_queue

    logic [DESC_DEPTH-1:0][ENTRY_BITS-1:0] entry;
    logic [DESC_DEPTH-1:0]                 entry_clock;
    logic [POINTER_BITS-1:0]               write_pointer;
    logic [POINTER_BITS-1:0]               second_pointer;
    logic [POINTER_BITS:0]                 count;
    logic                                  push_here;
    logic                                  head_load;
    logic [ENTRY_BITS-1:0]                 second_entry;
    logic [ENTRY_BITS-1:0]                 head_entry;
    logic [ENTRY_BITS-1:0]                 head_next;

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
    end

    // select the entry behind the head; the depth need not be a power of two
    always_comb begin
      second_entry = '0;
      for (int slot = 0; slot < DESC_DEPTH; slot++) begin
        if (second_pointer == POINTER_BITS'(slot)) begin
          second_entry = entry[slot];
        end
      end
    end

    // refill the head register on a pop, or on a push into an empty queue
    always_comb begin
      head_load = 1'b0;
      head_next = second_entry;
      if (pop[port]) begin
        head_load = 1'b1;
        if (count == (POINTER_BITS+1)'(1)) begin
          head_next = push_entry;
        end
      end else if (count == '0) begin
        head_load = push_here;
        head_next = push_entry;
      end
    end

    // head register, reset because it addresses the store and the link RAMs
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        head_entry <= '0;
      end else if (head_load) begin
        head_entry <= head_next;
      end
    end

    // advance pointers and count
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        write_pointer <= '0;
        second_pointer <= POINTER_BITS'(1);
        count <= '0;
        head_valid[port] <= 1'b0;
      end else begin
        if (push_here) begin
          write_pointer <= (write_pointer == POINTER_BITS'(DESC_DEPTH - 1)) ? '0 : write_pointer + 1'b1;
        end
        if (pop[port]) begin
          second_pointer <= (second_pointer == POINTER_BITS'(DESC_DEPTH - 1)) ? '0 : second_pointer + 1'b1;
        end
        count <= count + (POINTER_BITS+1)'(push_here) - (POINTER_BITS+1)'(pop[port]);
        head_valid[port] <= (count + (POINTER_BITS+1)'(push_here) - (POINTER_BITS+1)'(pop[port])) != '0;
      end
    end

    assign head_cell[port] = head_entry[CELL_BITS-1:0];
    assign head_start[port] = head_entry[CELL_BITS +: 2];
    assign head_bytes[port] = head_entry[CELL_BITS+2 +: FRAME_BYTE_BITS];
    assign head_discard[port] = head_entry[ENTRY_BITS-1];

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
