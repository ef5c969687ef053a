// Port packer with two staged rows

module bcp_packer
  import bcp_pkg::*;
(
  input  logic                       clk,
  input  logic                       rst_n,
  input  logic                       port_rst_n,
  input  logic                       scan_en,

  // MAC receive stream
  input  logic                       mac_valid,
  output logic                       mac_ready,
  input  logic [WORD_BITS-1:0]       mac_data,
  input  logic                       mac_sof,
  input  logic                       mac_eof,
  input  logic [2:0]                 mac_bytes,
  input  logic                       mac_err,

  // credit state of the port
  input  logic                       link_up_next,
  input  logic                       credit_available,
  input  logic [FRAME_CELL_BITS-1:0] cells_per_credit,
  output logic                       frame_start,
  output logic                       frame_discarded,

  // write arbitration
  input  logic [1:0]                 reader_bank,
  input  logic                       reader_busy,
  input  logic                       alloc_ready,
  input  logic [CELL_BITS-1:0]       alloc_cell,
  input  logic [1:0]                 alloc_start,
  input  logic                       end_blocked,
  input  logic                       defer_free,
  output logic                       row_want,
  output logic                       row_full,
  output logic                       row_urgent,
  output logic                       row_cornered,
  output logic                       row_pinned,
  output logic                       row_exposed,
  output logic                       row_waiting,
  output logic [1:0]                 row_waiting_bank,
  input  logic                       row_grant,

  // candidate row
  output logic [ROW_BITS-1:0]        row_data,
  output logic                       row_new_cell,
  output logic                       row_first,
  output logic                       row_last,
  output logic                       row_defer,
  output logic [1:0]                 row_bank,
  output logic [CELL_BITS-1:0]       row_cell,
  output logic [CELL_BITS-1:0]       row_head_cell,
  output logic [1:0]                 row_head_start,
  output logic [FRAME_BYTE_BITS-1:0] row_bytes,
  output logic                       row_discard,
  output logic [CELL_BITS-1:0]       last_cell,

  // end of a cut frame
  output logic                       end_request,
  input  logic                       end_grant,
  output logic [CELL_BITS-1:0]       end_head_cell,
  output logic [1:0]                 end_head_start
);

  localparam int ROW_WORDS = 4;
  localparam int ROW_INDEX_BITS = FRAME_CELL_BITS + 2;

  // fields a finished row carries to the arbiter
  typedef struct packed {
    logic                       new_cell;
    logic [1:0]                 row;
    logic                       first;
    logic                       last;
    logic                       discard;
    logic [FRAME_BYTE_BITS-1:0] bytes;
  } row_fields_t;

  // frame state
  logic                              in_frame;
  logic                              dropping;
  logic                              cut;
  logic                              pending_end;
  logic [1:0]                        word_index;
  logic [ROW_INDEX_BITS-1:0]         row_index;
  logic [FRAME_BYTE_BITS-1:0]        frame_bytes;
  logic [ROW_WORDS-1:0][WORD_BITS-1:0] pack_word;
  logic [ROW_WORDS-1:0]              pack_clock;

  // cells of the frame being written
  logic [CELL_BITS-1:0]              head_cell;
  logic [1:0]                        head_start;
  logic [CELL_BITS-1:0]              current_cell;
  logic [1:0]                        current_start;
  logic [CELL_BITS-1:0]              head_cell_next;
  logic [1:0]                        head_start_next;
  logic [CELL_BITS-1:0]              current_cell_next;
  logic [1:0]                        current_start_next;

  // staged rows, fields fixed at staging
  logic [1:0]                        slot_valid;
  logic [1:0][ROW_BITS-1:0]          slot_data;
  row_fields_t [1:0]                 slot_fields;
  logic [1:0]                        slot_clock;

  // staged rows, fields filled by an allocation
  logic [1:0]                        slot_known;
  logic [1:0][CELL_BITS-1:0]         slot_cell;
  logic [1:0][1:0]                   slot_start;
  logic [1:0]                        slot_head_known;
  logic [1:0][CELL_BITS-1:0]         slot_head_cell;
  logic [1:0][1:0]                   slot_head_start;
  logic                              older;

  // word decisions
  logic                              accept;
  logic                              start_good;
  logic                              start_drop;
  logic                              cut_now;
  logic                              data_word;
  logic                              complete;
  logic [3:0]                        word_bytes;
  logic [FRAME_BYTE_BITS-1:0]        bytes_next;
  logic [1:0]                        word_index_next;
  logic                              stage_slot;
  logic [1:0]                        staged;
  logic [ROW_BITS-1:0]               stage_data;

  // finished row held in the packing row while both slots are taken
  logic                              hold_valid;
  row_fields_t                       hold_fields;
  logic                              hold_load;
  logic                              hold_stage;
  logic                              hold_next;

  // fields of the row finished by this word, and of the row entering a slot
  row_fields_t                       live_fields;
  row_fields_t                       stage_fields;

  // arbitration
  logic [1:0]                        passing;
  logic [1:0]                        crossing;
  logic [1:0]                        eligible;
  logic [1:0]                        writable_next;
  logic [1:0]                        slot_ready;
  logic [1:0]                        movable;
  logic [1:0][1:0]                   slot_bank;
  logic                              oldest;
  logic                              lone;
  logic [1:0]                        packing_bank;
  logic                              candidate;
  logic [1:0]                        written;
  logic [1:0]                        valid_next;
  logic                              pending_end_next;

  // classify the word
  always_comb begin
    accept = mac_valid && mac_ready;
    start_good = accept && !in_frame && mac_sof && credit_available;
    start_drop = accept && !in_frame && mac_sof && !credit_available;
    cut_now = accept && in_frame && !dropping && (word_index == 2'd0) && (row_index == {cells_per_credit, 2'b00});
    data_word = start_good || (accept && in_frame && !dropping && !cut_now);
    complete = data_word && (mac_eof || (word_index == 2'd3));
    if (mac_eof && (mac_bytes != 3'd0)) begin
      word_bytes = {1'b0, mac_bytes};
    end else begin
      word_bytes = 4'd8;
    end
    if (start_good) begin
      bytes_next = FRAME_BYTE_BITS'(word_bytes);
    end else begin
      bytes_next = frame_bytes + FRAME_BYTE_BITS'(word_bytes);
    end
    frame_start = start_good;
    frame_discarded = start_drop || cut_now || (data_word && mac_eof && mac_err);
    word_index_next = word_index;
    if (data_word) begin
      word_index_next = complete ? 2'd0 : word_index + 1'b1;
    end else if (cut_now) begin
      word_index_next = '0;
    end
  end

  // assemble the finished row, the last word straight from the stream
  always_comb begin
    for (int word = 0; word < ROW_WORDS; word++) begin
      if (!hold_valid && ((word_index == 2'(word)) || (word == ROW_WORDS - 1))) begin
        stage_data[word*WORD_BITS +: WORD_BITS] = mac_data;
      end else begin
        stage_data[word*WORD_BITS +: WORD_BITS] = pack_word[word];
      end
    end
  end

  // Stage a finished row into a free slot, else hold it in the packing row. The
  // held row leaves first, and a one-word frame may take the hold as it leaves.
  always_comb begin
    hold_load = complete && ((slot_valid == 2'b11) || hold_valid);
    hold_stage = hold_valid && (slot_valid != 2'b11);
    hold_next = hold_load || (hold_valid && !hold_stage);
    stage_slot = slot_valid[0];
    staged = '0;
    staged[stage_slot] = hold_stage || (complete && !hold_load);

    live_fields.new_cell = row_index[1:0] == 2'd0;
    live_fields.row = row_index[1:0];
    live_fields.first = row_index == '0;
    live_fields.last = mac_eof;
    live_fields.discard = mac_eof && mac_err;
    live_fields.bytes = bytes_next;
    stage_fields = hold_valid ? hold_fields : live_fields;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      hold_valid <= 1'b0;
      hold_fields <= '0;
    end else begin
      hold_valid <= hold_next;
      if (hold_load) begin
        hold_fields <= live_fields;
      end
    end
  end

  // packing row, one gated register per word; the fourth word is kept only for a hold
  for (genvar word = 0; word < ROW_WORDS; word++) begin : g_pack
    logic [WORD_BITS-1:0] word_register;
    logic                 load;

    if (word == ROW_WORDS - 1) begin : g_last
      assign load = data_word && (word_index == 2'(word)) && (slot_valid == 2'b11);
    end else begin : g_first
      assign load = data_word && (word_index == 2'(word));
    end

    bcp_clock_gate u_pack_gate (
      .clk         (clk),
      .enable      (load),
      .test_enable (scan_en),
      .gated_clk   (pack_clock[word])
    );

    always_ff @(posedge pack_clock[word]) begin
      word_register <= mac_data;
    end

    assign pack_word[word] = word_register;
  end

  // Pick the oldest writable row. A frame's last row may pass the older row of its
  // frame, which then carries the frame's end, so the descriptor still follows every
  // row of the frame and a port with two staged rows always has a writable row.
  // A frame's last row may also pass the last row of the frame before, when that row
  // has its cell and the arbiter has room to hold the younger end until the older one
  // is pushed. The port then counts as cornered as before, to keep its turn.
  always_comb begin
    for (int slot = 0; slot < 2; slot++) begin
      logic       younger;
      logic [1:0] bank;
      logic       bank_ok;
      logic       ready;
      logic       cell_ok;
      logic       order_ok;
      logic       ends;
      younger = slot_valid[1-slot] && (older == 1'(1 - slot));
      passing[slot] = younger && slot_fields[slot].last && !slot_fields[1-slot].last;
      crossing[slot] = younger && slot_fields[slot].last && slot_fields[1-slot].last
                       && !slot_fields[1-slot].new_cell && slot_known[1-slot] && defer_free;
      ends = slot_fields[slot].last && !passing[slot];
      bank = slot_start[slot] + slot_fields[slot].row;
      bank_ok = slot_fields[slot].new_cell || !reader_busy || (bank != reader_bank);
      cell_ok = slot_fields[slot].new_cell ? alloc_ready : slot_known[slot];
      order_ok = !younger || passing[slot] || crossing[slot] || (!slot_fields[slot].last && !(slot_fields[slot].new_cell && slot_fields[1-slot].new_cell));
      ready = slot_valid[slot] && cell_ok && order_ok && !(ends && end_blocked)
              && (!ends || slot_fields[slot].first || slot_head_known[slot]);
      eligible[slot] = ready && bank_ok;
      slot_ready[slot] = ready && !crossing[slot];
      movable[slot] = ready;
      slot_bank[slot] = bank;
    end

    // At a cell or frame end the reader jumps to the next start bank, not to the
    // bank after its own, so count a row as writable next cycle only when no one
    // bank can block every ready row of the port.
    for (int slot = 0; slot < 2; slot++) begin
      writable_next[slot] = slot_ready[slot]
                            && (slot_fields[slot].new_cell
                                || (slot_ready[1-slot] && (slot_fields[1-slot].new_cell || (slot_bank[1-slot] != slot_bank[slot]))));
    end
    if (slot_valid == 2'b11) begin
      oldest = older;
    end else begin
      oldest = !slot_valid[0];
    end
    candidate = eligible[oldest] ? oldest : !oldest;

    // the other staged row waits on a bank of an allocated cell
    row_waiting = slot_valid[!candidate] && !slot_fields[!candidate].new_cell;
    row_waiting_bank = slot_bank[!candidate];

    row_want = eligible != '0;
    row_urgent = (slot_valid == 2'b11) && ((word_index == 2'd3) || hold_valid);
    row_cornered = (slot_valid == 2'b11) && (writable_next == '0);

    // Count a port with two staged rows as full only once its next row is under
    // way or its next word starts a frame, so that within a frame a lone row on an
    // allocated cell may go first in the cycle after the port stages its second row.
    // A frame that ends on the first word of a row stalls its port for a cycle when
    // it loses that cycle to such a row.
    row_full = (slot_valid == 2'b11) && ((word_index != 2'd0) || hold_valid || !in_frame);

    // every row that can move is on one bank of an allocated cell
    row_pinned = (movable != '0)
                 && (!movable[0] || !slot_fields[0].new_cell)
                 && (!movable[1] || !slot_fields[1].new_cell)
                 && ((movable != 2'b11) || (slot_bank[0] == slot_bank[1]));

    // A lone row of an allocated cell is exposed when the next row of the port
    // could not leave on another bank: the row being packed falls on the same
    // bank, or a held end of the port keeps the next frame end behind the row.
    lone = slot_valid[0] ^ slot_valid[1];
    packing_bank = current_start + row_index[1:0];
    row_exposed = lone && !slot_fields[slot_valid[1]].new_cell
                  && (!defer_free
                      || (in_frame && !dropping && (row_index[1:0] != 2'd0)
                          && (packing_bank == slot_bank[slot_valid[1]])));
  end

  always_comb begin
    written = '0;
    written[candidate] = row_grant;
  end

  // present the candidate
  always_comb begin
    row_data = slot_data[candidate];
    row_new_cell = slot_fields[candidate].new_cell;
    row_first = slot_fields[candidate].first;
    row_last = slot_fields[candidate].last && !passing[candidate];
    row_defer = crossing[candidate];
    row_bank = slot_start[candidate] + slot_fields[candidate].row;
    row_cell = slot_cell[candidate];
    row_head_cell = slot_head_cell[candidate];
    row_head_start = slot_head_start[candidate];
    row_bytes = slot_fields[candidate].bytes;
    row_discard = slot_fields[candidate].discard;
    last_cell = current_cell;
  end

  // follow the cells of the frame being written
  always_comb begin
    head_cell_next = head_cell;
    head_start_next = head_start;
    current_cell_next = current_cell;
    current_start_next = current_start;
    if (row_grant && row_new_cell) begin
      current_cell_next = alloc_cell;
      current_start_next = alloc_start;
      if (row_first) begin
        head_cell_next = alloc_cell;
        head_start_next = alloc_start;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_cell <= '0;
      head_start <= '0;
      current_cell <= '0;
      current_start <= '0;
    end else begin
      head_cell <= head_cell_next;
      head_start <= head_start_next;
      current_cell <= current_cell_next;
      current_start <= current_start_next;
    end
  end

  // staged row data, one gated register per slot
  for (genvar slot = 0; slot < 2; slot++) begin : g_slot
    logic [ROW_BITS-1:0] data_register;

    bcp_clock_gate u_slot_gate (
      .clk         (clk),
      .enable      (staged[slot]),
      .test_enable (scan_en),
      .gated_clk   (slot_clock[slot])
    );

    always_ff @(posedge slot_clock[slot]) begin
      data_register <= stage_data;
    end

    assign slot_data[slot] = data_register;
  end

  // staged row fields, reset because they steer the arbiter
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slot_fields <= '0;
    end else begin
      for (int slot = 0; slot < 2; slot++) begin
        if (staged[slot]) begin
          slot_fields[slot] <= stage_fields;
        end else if (written[1-slot] && passing[1-slot]) begin
          slot_fields[slot].last <= 1'b1;
          slot_fields[slot].discard <= slot_fields[1-slot].discard;
          slot_fields[slot].bytes <= slot_fields[1-slot].bytes;
        end
      end
    end
  end

  // staged row state and the fields an allocation fills in
  always_comb begin
    for (int slot = 0; slot < 2; slot++) begin
      valid_next[slot] = (slot_valid[slot] && !written[slot]) || staged[slot];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slot_valid <= '0;
      older <= 1'b0;
    end else begin
      slot_valid <= valid_next;
      if (staged != '0) begin
        older <= !stage_slot;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slot_cell <= '0;
      slot_start <= '0;
      slot_known <= '0;
      slot_head_cell <= '0;
      slot_head_start <= '0;
      slot_head_known <= '0;
    end else begin
      for (int slot = 0; slot < 2; slot++) begin
        logic other_waits;
        if (staged[slot]) begin
          other_waits = slot_valid[1-slot] && !written[1-slot];
          slot_cell[slot] <= current_cell_next;
          slot_start[slot] <= current_start_next;
          slot_known[slot] <= !(other_waits && slot_fields[1-slot].new_cell);
          slot_head_cell[slot] <= head_cell_next;
          slot_head_start[slot] <= head_start_next;
          slot_head_known[slot] <= !(other_waits && slot_fields[1-slot].first);
        end else if (written[1-slot] && row_new_cell) begin
          if (!slot_known[slot]) begin
            slot_cell[slot] <= alloc_cell;
            slot_start[slot] <= alloc_start;
            slot_known[slot] <= 1'b1;
          end
          if (!slot_head_known[slot] && row_first) begin
            slot_head_cell[slot] <= alloc_cell;
            slot_head_start[slot] <= alloc_start;
            slot_head_known[slot] <= 1'b1;
          end
        end
      end
    end
  end

  // frame progress
  always_comb begin
    pending_end_next = pending_end;
    if (end_grant) begin
      pending_end_next = 1'b0;
    end
    if ((cut_now || (accept && dropping && cut)) && mac_eof) begin
      pending_end_next = 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_frame <= 1'b0;
      dropping <= 1'b0;
      cut <= 1'b0;
      pending_end <= 1'b0;
      word_index <= '0;
      row_index <= '0;
      frame_bytes <= '0;
    end else begin
      pending_end <= pending_end_next;

      // frame boundaries
      if (start_good || start_drop) begin
        in_frame <= !mac_eof;
        dropping <= start_drop && !mac_eof;
        cut <= 1'b0;
      end else if (cut_now) begin
        in_frame <= !mac_eof;
        dropping <= !mac_eof;
        cut <= !mac_eof;
      end else if (accept && in_frame && mac_eof) begin
        in_frame <= 1'b0;
        dropping <= 1'b0;
        cut <= 1'b0;
      end

      // word and row position
      word_index <= word_index_next;
      if (data_word) begin
        frame_bytes <= bytes_next;
        if (mac_eof) begin
          row_index <= '0;
        end else if (complete) begin
          row_index <= row_index + 1'b1;
        end
      end else if (cut_now) begin
        row_index <= '0;
      end
    end
  end

  // take words while both slots are full; stop only when a held row cannot leave
  always_ff @(posedge clk) begin
    if (!port_rst_n) begin
      mac_ready <= 1'b0;
    end else begin
      mac_ready <= link_up_next && !pending_end_next && !(hold_next && (valid_next == 2'b11));
    end
  end

  // end of a cut frame once its rows are written
  assign end_request = pending_end && (slot_valid == 2'b00) && !hold_valid;
  assign end_head_cell = head_cell;
  assign end_head_start = head_start;

endmodule
