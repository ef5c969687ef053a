// Cell linker and free lists

module bcp_linker
  import bcp_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,

  // free lists ready after the link RAMs are initialized
  output logic                 init_done,

  // allocation for the row 0 of a cell
  output logic                 alloc_ready,
  output logic [CELL_BITS-1:0] alloc_cell,
  input  logic                 alloc_take,

  // successor link, written with the allocation
  input  logic                 link_write,
  input  logic [CELL_BITS-1:0] link_cell,
  input  logic [1:0]           link_start,

  // release committed in this cycle
  input  logic                 release_valid,
  input  logic [CELL_BITS-1:0] release_cell,

  // chain reads for the reader
  input  logic                 chain_request,
  input  logic [CELL_BITS-1:0] chain_cell,
  output logic                 chain_valid,
  output logic [CELL_BITS-1:0] chain_next,
  output logic [1:0]           chain_start
);

  localparam int INDEX_BITS = CELL_BITS - 1;
  localparam int LIST_CELLS = CELLS / 2;
  localparam int WINDOW = 3;
  localparam int ENTRY_BITS = CELL_BITS + 2;

  // link RAM ports
  logic [1:0]                  read_enable;
  logic [1:0][INDEX_BITS-1:0]  read_address;
  logic [1:0][63:0]            read_data;
  logic [1:0]                  write_enable;
  logic [1:0][INDEX_BITS-1:0]  write_address;
  logic [1:0][63:0]            write_data;

  // initialization
  logic [INDEX_BITS:0]         init_count;

  // write stage, shared by both RAMs
  logic                        stage_valid;
  logic                        stage_ram;
  logic [INDEX_BITS-1:0]       stage_address;
  logic [ENTRY_BITS-1:0]       stage_data;

  // read bookkeeping
  logic [1:0]                  prefetch_read;
  logic [1:0]                  prefetch_chained;
  logic                        chain_grant;
  logic [1:0]                  chain_read;
  logic [1:0]                  prefetch_landing;
  logic                        chain_landing;
  logic                        chain_ram;
  logic [1:0]                  forward_hit;
  logic [ENTRY_BITS-1:0]       forward_data;
  logic [1:0][ENTRY_BITS-1:0]  read_result;

  // free list registers
  logic [1:0][WINDOW-1:0][INDEX_BITS-1:0] window_index;
  logic [1:0][WINDOW-1:0]                 window_valid;
  logic [1:0][INDEX_BITS-1:0]             fetch_index;
  logic [1:0][INDEX_BITS-1:0]             tail_index;
  logic [1:0][INDEX_BITS:0]               ram_count;
  logic                                   turn;

  // allocation and release decisions
  logic                        take_list;
  logic [1:0]                  pop;
  logic [1:0]                  append;
  logic [1:0]                  append_window;
  logic [1:0]                  append_ram;
  logic [1:0]                  insert;
  logic [1:0][INDEX_BITS-1:0]  insert_index;

  // initialize the free chains, one entry per RAM per cycle
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      init_count <= '0;
    end else if (!init_done) begin
      init_count <= init_count + 1'b1;
    end
  end

  assign init_done = init_count[INDEX_BITS];

  // pick the list for an allocation, the other parity when the turn list is empty
  always_comb begin
    if (window_valid[turn][0]) begin
      take_list = turn;
    end else begin
      take_list = !turn;
    end
  end

  // hand a released cell straight to a same-cycle allocation
  always_comb begin
    alloc_ready = init_done && (release_valid || window_valid[0][0] || window_valid[1][0]);
    if (release_valid) begin
      alloc_cell = release_cell;
    end else begin
      alloc_cell = {window_index[take_list][0], take_list};
    end
  end

  // classify list events
  always_comb begin
    for (int list = 0; list < 2; list++) begin
      pop[list] = alloc_take && !release_valid && (take_list == 1'(list));
      append[list] = release_valid && !alloc_take && (release_cell[0] == 1'(list));
      append_window[list] = append[list] && (ram_count[list] == '0) && !prefetch_landing[list] && !window_valid[list][WINDOW-1];
      append_ram[list] = append[list] && !append_window[list];
      insert[list] = prefetch_landing[list] || append_window[list];
      if (prefetch_landing[list]) begin
        insert_index[list] = read_result[list][CELL_BITS-1:1];
      end else begin
        insert_index[list] = release_cell[CELL_BITS-1:1];
      end
    end
  end

  // Prefetch the next free cell, never from the tail. A read landing in this cycle
  // addresses the next read straight from the RAM output, so one list alone keeps
  // up with an allocation every cycle; that chained read yields to the reader.
  always_comb begin
    for (int list = 0; list < 2; list++) begin
      prefetch_chained[list] = prefetch_landing[list] && !window_valid[list][WINDOW-2]
                               && !(chain_request && (chain_cell[0] == 1'(list)));
      prefetch_read[list] = init_done && (ram_count[list] != '0)
                            && (prefetch_chained[list] || (!prefetch_landing[list] && !window_valid[list][WINDOW-1]));
    end
  end

  // give the reader a RAM that the prefetch leaves free
  always_comb begin
    chain_grant = chain_request && init_done && !prefetch_read[chain_cell[0]];
    for (int ram = 0; ram < 2; ram++) begin
      chain_read[ram] = chain_grant && (chain_cell[0] == 1'(ram));
      read_enable[ram] = prefetch_read[ram] || chain_read[ram];
      if (prefetch_read[ram] && prefetch_landing[ram]) begin
        read_address[ram] = read_result[ram][CELL_BITS-1:1];
      end else if (prefetch_read[ram]) begin
        read_address[ram] = fetch_index[ram];
      end else begin
        read_address[ram] = chain_cell[CELL_BITS-1:1];
      end
    end
  end

  // track reads and forward a write staged in the read cycle
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      prefetch_landing <= '0;
      chain_landing <= 1'b0;
      chain_ram <= 1'b0;
      forward_hit <= '0;
    end else begin
      prefetch_landing <= prefetch_read;
      chain_landing <= chain_grant;
      chain_ram <= chain_cell[0];
      for (int ram = 0; ram < 2; ram++) begin
        forward_hit[ram] <= read_enable[ram] && stage_valid && (stage_ram == 1'(ram)) && (stage_address == read_address[ram]);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      forward_data <= '0;
    end else begin
      forward_data <= stage_data;
    end
  end

  always_comb begin
    for (int ram = 0; ram < 2; ram++) begin
      if (forward_hit[ram]) begin
        read_result[ram] = forward_data;
      end else begin
        read_result[ram] = read_data[ram][ENTRY_BITS-1:0];
      end
    end
  end

  // return chain reads to the reader
  assign chain_valid = chain_landing;
  assign chain_next = read_result[chain_ram][CELL_BITS-1:0];
  assign chain_start = read_result[chain_ram][ENTRY_BITS-1:CELL_BITS];

  // stage one link write per cycle, a successor link or an append
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage_valid <= 1'b0;
    end else begin
      stage_valid <= (alloc_take && link_write) || (append_ram != '0);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage_ram <= 1'b0;
      stage_address <= '0;
      stage_data <= '0;
    end else if (alloc_take && link_write) begin
      stage_ram <= link_cell[0];
      stage_address <= link_cell[CELL_BITS-1:1];
      stage_data <= {link_start, alloc_cell};
    end else begin
      stage_ram <= release_cell[0];
      stage_address <= tail_index[release_cell[0]];
      stage_data <= {2'b00, release_cell};
    end
  end

  // drive the RAM write ports, chains of c to c+2 during initialization
  always_comb begin
    for (int ram = 0; ram < 2; ram++) begin
      if (!init_done) begin
        write_enable[ram] = 1'b1;
        write_address[ram] = init_count[INDEX_BITS-1:0];
        write_data[ram] = {{(64-CELL_BITS){1'b0}}, init_count[INDEX_BITS-1:0] + 1'b1, 1'(ram)};
      end else begin
        write_enable[ram] = stage_valid && (stage_ram == 1'(ram));
        write_address[ram] = stage_address;
        write_data[ram] = {{(64-ENTRY_BITS){1'b0}}, stage_data};
      end
    end
  end

  // update the head, prefetch, tail and count of each list
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int list = 0; list < 2; list++) begin
        for (int slot = 0; slot < WINDOW; slot++) begin
          window_index[list][slot] <= INDEX_BITS'(slot);
          window_valid[list][slot] <= 1'b1;
        end
        fetch_index[list] <= INDEX_BITS'(WINDOW - 1);
        tail_index[list] <= INDEX_BITS'(LIST_CELLS - 1);
        ram_count[list] <= (INDEX_BITS+1)'(LIST_CELLS - WINDOW);
      end
      turn <= 1'b0;
    end else begin
      for (int list = 0; list < 2; list++) begin
        logic [WINDOW-1:0][INDEX_BITS-1:0] shifted_index;
        logic [WINDOW-1:0]                 shifted_valid;
        logic                              placed;

        // shift out the head on a pop
        if (pop[list]) begin
          for (int slot = 0; slot < WINDOW - 1; slot++) begin
            shifted_index[slot] = window_index[list][slot+1];
            shifted_valid[slot] = window_valid[list][slot+1];
          end
          shifted_index[WINDOW-1] = window_index[list][WINDOW-1];
          shifted_valid[WINDOW-1] = 1'b0;
        end else begin
          shifted_index = window_index[list];
          shifted_valid = window_valid[list];
        end

        // fill the first empty register
        placed = 1'b0;
        for (int slot = 0; slot < WINDOW; slot++) begin
          if (insert[list] && !shifted_valid[slot] && !placed) begin
            shifted_index[slot] = insert_index[list];
            shifted_valid[slot] = 1'b1;
            placed = 1'b1;
          end
        end
        window_index[list] <= shifted_index;
        window_valid[list] <= shifted_valid;

        if (insert[list]) begin
          fetch_index[list] <= insert_index[list];
        end

        if (append[list]) begin
          tail_index[list] <= release_cell[CELL_BITS-1:1];
        end

        ram_count[list] <= ram_count[list] + (INDEX_BITS+1)'(append_ram[list]) - (INDEX_BITS+1)'(prefetch_read[list]);
      end

      // alternate lists after each allocation taken from them
      if (alloc_take && !release_valid) begin
        turn <= !take_list;
      end
    end
  end

  // link RAMs, even cells and odd cells
  bcp_link_ram u_link_ram0 (
    .clk           (clk),
    .read_enable   (read_enable[0]),
    .read_address  (read_address[0]),
    .read_data     (read_data[0]),
    .write_enable  (write_enable[0]),
    .write_address (write_address[0]),
    .write_data    (write_data[0])
  );

  bcp_link_ram u_link_ram1 (
    .clk           (clk),
    .read_enable   (read_enable[1]),
    .read_address  (read_address[1]),
    .read_data     (read_data[1]),
    .write_enable  (write_enable[1]),
    .write_address (write_address[1]),
    .write_data    (write_data[1])
  );

`ifndef SYNTHESIS
  // hold the checks until the first reset, since the state before it is arbitrary
  logic checks_on;
  initial checks_on = 1'b0;
  always @(posedge clk) begin
    if (rst_n !== 1'b1) begin
      checks_on <= 1'b1;
    end
  end

  // Checks of the free lists, run in simulation only. The cell vector and the link
  // model are shadow state for the assertions and are not built.
  logic [CELLS-1:0]            cell_used;
  logic [CELL_BITS:0]          free_cells;
  logic [ENTRY_BITS-1:0]       link_model [2][LIST_CELLS];
  logic [1:0][ENTRY_BITS-1:0]  link_expected;
  logic [1:0]                  window_fault;

  // track the cells in use, a release before the allocation of the same cycle
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cell_used <= '0;
    end else begin
      if (release_valid) begin
        cell_used[release_cell] <= 1'b0;
      end
      if (alloc_take) begin
        cell_used[alloc_cell] <= 1'b1;
      end
    end
  end

  // count the free cells, a prefetch in flight included
  always_comb begin
    free_cells = '0;
    for (int list = 0; list < 2; list++) begin
      free_cells = free_cells + (CELL_BITS+1)'(ram_count[list]) + (CELL_BITS+1)'(prefetch_landing[list]);
      for (int slot = 0; slot < WINDOW; slot++) begin
        free_cells = free_cells + (CELL_BITS+1)'(window_valid[list][slot]);
      end
    end
  end

  // find a window cell in use, a cell held twice, or a landing cell of either kind
  always_comb begin
    for (int list = 0; list < 2; list++) begin
      window_fault[list] = prefetch_landing[list] && ((read_result[list][0] != 1'(list))
                                                      || cell_used[read_result[list][CELL_BITS-1:0]]);
      for (int slot = 0; slot < WINDOW; slot++) begin
        if (window_valid[list][slot]) begin
          window_fault[list] |= cell_used[{window_index[list][slot], 1'(list)}];
          window_fault[list] |= prefetch_landing[list] && (read_result[list][CELL_BITS-1:1] == window_index[list][slot]);
          for (int other = slot + 1; other < WINDOW; other++) begin
            window_fault[list] |= window_valid[list][other] && (window_index[list][other] == window_index[list][slot]);
          end
        end
      end
    end
  end

  // model each link RAM with its queued write, and keep what each read should return
  always_ff @(posedge clk) begin
    for (int ram = 0; ram < 2; ram++) begin
      if (write_enable[ram]) begin
        link_model[ram][write_address[ram]] <= write_data[ram][ENTRY_BITS-1:0];
      end
      if (write_enable[ram] && (write_address[ram] == read_address[ram])) begin
        link_expected[ram] <= write_data[ram][ENTRY_BITS-1:0];
      end else begin
        link_expected[ram] <= link_model[ram][read_address[ram]];
      end
    end
  end

  release_to_allocation: assert property (@(posedge clk) disable iff (!checks_on || rst_n !== 1'b1)
    alloc_take && release_valid |-> (alloc_cell == release_cell) && (pop == '0) && (append == '0))
    else $error("release_to_allocation: cell %0d released while cell %0d is allocated", $sampled(release_cell),
                $sampled(alloc_cell));

  link_write_once: assert property (@(posedge clk) disable iff (!checks_on || rst_n !== 1'b1)
    init_done |-> !(alloc_take && link_write && (append_ram != '0)) && (append_ram != 2'b11)
                  && (write_enable != 2'b11))
    else $error("link_write_once: more than one link-RAM write in a cycle");

  cell_free_on_allocation: assert property (@(posedge clk) disable iff (!checks_on || rst_n !== 1'b1)
    alloc_take && !release_valid |-> !cell_used[alloc_cell])
    else $error("cell_free_on_allocation: cell %0d allocated while in use", $sampled(alloc_cell));

  cell_used_on_release: assert property (@(posedge clk) disable iff (!checks_on || rst_n !== 1'b1)
    release_valid |-> cell_used[release_cell])
    else $error("cell_used_on_release: cell %0d released while free", $sampled(release_cell));

  for (genvar list = 0; list < 2; list++) begin : g_list_check
    list_cells_free: assert property (@(posedge clk) disable iff (!checks_on || rst_n !== 1'b1)
      !window_fault[list])
      else $error("list_cells_free: list %0d holds a cell in use, a cell twice or a cell of the other parity", list);
  end

  cells_add_up: assert property (@(posedge clk) disable iff (!checks_on || rst_n !== 1'b1)
    free_cells + (CELL_BITS+1)'($countones(cell_used)) == (CELL_BITS+1)'(CELLS))
    else $error("cells_add_up: %0d free and %0d used cells", $sampled(free_cells), $countones($sampled(cell_used)));

  other_list_on_empty: assert property (@(posedge clk) disable iff (!checks_on || rst_n !== 1'b1)
    init_done && !window_valid[turn][0] && window_valid[!turn][0] && !release_valid
    |-> alloc_ready && (alloc_cell == {window_index[!turn][0], !turn}))
    else $error("other_list_on_empty: list %0d is empty and list %0d does not give cell %0d", $sampled(turn),
                !$sampled(turn), $sampled({window_index[!turn][0], !turn}));

  for (genvar ram = 0; ram < 2; ram++) begin : g_read_check
    link_read_current: assert property (@(posedge clk) disable iff (!checks_on || rst_n !== 1'b1)
      prefetch_landing[ram] || (chain_landing && (chain_ram == 1'(ram)))
      |-> read_result[ram] == link_expected[ram])
      else $error("link_read_current: link RAM %0d returned %h for %h", ram, $sampled(read_result[ram]),
                  $sampled(link_expected[ram]));
  end
`endif

endmodule
