// Buffer-credit pool reference model

package bcp_ref_pkg;

  import bcp_pkg::*;

  // register map
  localparam int ADDR_BLOCK_ID = 'h000;
  localparam int ADDR_STATUS = 'h001;
  localparam int ADDR_SCRATCH = 'h002;
  localparam int ADDR_GROUP_LENDABLE = 'h010;
  localparam int ADDR_PORT_BLOCK = 'h100;
  localparam int PORT_BLOCK_WORDS = 8;
  localparam int REG_PORT_CFG = 0;
  localparam int REG_BASE_SHARE = 1;
  localparam int REG_GRANT_CFG = 2;
  localparam int REG_RTT = 3;
  localparam int REG_GRANT = 4;
  localparam int REG_CELLS = 5;
  localparam int REG_CREDITS = 6;
  localparam int REG_COUNTS = 7;

  localparam int RTT_MAX = (1 << RTT_BITS) - 1;

  function automatic int port_register(int port, int offset);
    return ADDR_PORT_BLOCK + PORT_BLOCK_WORDS * port + offset;
  endfunction

  // frame geometry
  function automatic int ceil_div(int numerator, int denominator);
    return (numerator + denominator - 1) / denominator;
  endfunction

  // A field size above the standard's largest counts as the largest.
  function automatic int cells_per_credit(int data_field_bytes);
    int bytes;
    bytes = (data_field_bytes > MAX_DATA_FIELD_BYTES) ? MAX_DATA_FIELD_BYTES : data_field_bytes;
    return ceil_div(bytes + FRAME_OVERHEAD_BYTES, CELL_BYTES);
  endfunction

  function automatic int frame_words(int bytes);
    return ceil_div(bytes, WORD_BITS / 8);
  endfunction

  function automatic int frame_rows(int bytes);
    return ceil_div(bytes, ROW_BYTES);
  endfunction

  function automatic int frame_cells(int bytes);
    return ceil_div(bytes, CELL_BYTES);
  endfunction

  // Mix port, frame and word numbers so that every frame has its own contents.
  function automatic bit [63:0] frame_word(int port, int seq, int index);
    bit [63:0] mixed;
    mixed = {port[15:0], seq[23:0], index[23:0]} + 64'h9e37_79b9_7f4a_7c15;
    mixed = (mixed ^ (mixed >> 30)) * 64'hbf58_476d_1ce4_e5b9;
    mixed = (mixed ^ (mixed >> 27)) * 64'h94d0_49bb_1331_11eb;
    return mixed ^ (mixed >> 31);
  endfunction

  // grant arithmetic
  function automatic int grant_credits(int rtt, int average_bytes);
    longint wanted;
    if (average_bytes == 0)
      return DESC_DEPTH;
    wanted = (longint'(rtt) * 8 + average_bytes - 1) / average_bytes;
    return (wanted > DESC_DEPTH) ? DESC_DEPTH : int'(wanted);
  endfunction

  function automatic int grant_request(int credits, int cells_per_credit, int base_share);
    int wanted;
    wanted = credits * cells_per_credit - base_share;
    return (wanted > 0) ? wanted : 0;
  endfunction

  function automatic int grant_clip(int request, int base_share, int cells_per_credit, int available);
    int whole;
    if (request <= available)
      return request;
    whole = ((base_share + available) / cells_per_credit) * cells_per_credit - base_share;
    return (whole > 0) ? whole : 0;
  endfunction

  // one frame as the far end sent it
  class bcp_frame;
    int port;
    int seq;
    int bytes;
    bit err;
    bit cut;
    bit no_credit;

    function new(int port, int seq, int bytes, bit err);
      this.port = port;
      this.seq = seq;
      this.bytes = bytes;
      this.err = err;
      cut = 0;
      no_credit = 0;
    endfunction

    function bit good();
      return !err && !cut && !no_credit;
    endfunction

    function int words();
      return frame_words(bytes);
    endfunction

    function int rows();
      return frame_rows(bytes);
    endfunction

    function int cells();
      return frame_cells(bytes);
    endfunction

    // bytes of one row, 1 to 32
    function int row_bytes(int row);
      int left;
      left = bytes - ROW_BYTES * row;
      return (left > ROW_BYTES) ? ROW_BYTES : left;
    endfunction

    // valid bytes of one MAC word, 1 to 8
    function int word_bytes(int index);
      int left;
      left = bytes - 8 * index;
      return (left > 8) ? 8 : left;
    endfunction

    function bit [63:0] word(int index);
      return frame_word(port, seq, index);
    endfunction

    function string describe();
      return $sformatf("port %0d frame %0d (%0d bytes)", port, seq, bytes);
    endfunction
  endclass

  // one port: configuration, credit and frames in the block
  class bcp_port_model;
    int port;

    // register values as written
    int data_field_bytes;
    int login_credits;
    int base_share;
    int average_bytes;
    bit auto_grant;
    bit pending;

    // values in effect
    int active_data_field_bytes;
    int active_login_credits;
    int active_base_share;

    // link and credit
    bit link_ready;
    int far_credit;
    int in_progress;

    // counters
    int discards;
    int dropped_requests;

    // frames ended good, before and after their switch-core credit
    bcp_frame stored[$];
    bcp_frame credited[$];

    // round-trip time and grant
    bit rtt_valid;
    int rtt;
    int request;
    int grant;
    int grant_ceiling;

    function new(int port);
      this.port = port;
      reset();
    endfunction

    function void reset();
      data_field_bytes = RESET_DATA_FIELD_BYTES;
      login_credits = RESET_LOGIN_CREDITS;
      base_share = RESET_BASE_SHARE;
      average_bytes = RESET_AVERAGE_FRAME_BYTES;
      auto_grant = 0;
      pending = 0;
      active_data_field_bytes = data_field_bytes;
      active_login_credits = login_credits;
      active_base_share = base_share;
      link_ready = 0;
      far_credit = 0;
      in_progress = 0;
      discards = 0;
      dropped_requests = 0;
      stored.delete();
      credited.delete();
      rtt_valid = 0;
      rtt = 0;
      request = 0;
      grant = 0;
      grant_ceiling = 0;
    endfunction

    function int cpc();
      return cells_per_credit(active_data_field_bytes);
    endfunction

    // configuration writes
    function void write_port_cfg(int value);
      data_field_bytes = value & 'hfff;
      login_credits = (value >> 16) & 'h1f;
      pending = 1;
    endfunction

    function void write_base_share(int value);
      base_share = value & 'h1ff;
      pending = 1;
    endfunction

    function void write_grant_cfg(int value);
      average_bytes = value & 'hfff;
      auto_grant = value[16];
    endfunction

    function void apply_pending();
      active_data_field_bytes = data_field_bytes;
      active_login_credits = login_credits;
      active_base_share = base_share;
      pending = 0;
    endfunction

    // link bring-up and loss
    function void link_up();
      apply_pending();
      link_ready = 1;
      far_credit = active_login_credits;
    endfunction

    function void link_down();
      link_ready = 0;
      far_credit = 0;
    endfunction

    // frames from the far end
    function void start_frame(bcp_frame frame);
      if (far_credit == 0) begin
        frame.no_credit = 1;
      end else begin
        far_credit--;
        in_progress++;
      end
      frame.cut = frame.cells() > cpc();
    endfunction

    function void end_frame(bcp_frame frame);
      if (!frame.no_credit)
        in_progress--;
      if (frame.good())
        stored.push_back(frame);
      else
        discards++;
    endfunction

    // The block may release a cell before its row leaves, and a discarded frame from its end on, so
    // only good frames not yet requested count here.
    function int held_floor();
      int cells;
      cells = cpc() * (far_credit + in_progress);
      foreach (stored[i])
        cells += stored[i].cells();
      foreach (credited[i])
        cells += credited[i].cells();
      return cells;
    endfunction

    // A frame in progress keeps the descriptor slot of the credit it was sent on, so R_RDY checks add it.
    function int queued_floor();
      return stored.size() + credited.size();
    endfunction

    function int waiting_rows();
      int rows;
      rows = 0;
      foreach (stored[i])
        rows += stored[i].rows();
      foreach (credited[i])
        rows += credited[i].rows();
      return rows;
    endfunction

    // Check one R_RDY against the credit rules, then give the credit to the far end.
    function string take_rrdy(int group_held_floor);
      string problem;
      problem = "";
      if (!link_ready)
        problem = "R_RDY while the link is down";
      else if (far_credit >= active_login_credits)
        problem = $sformatf("R_RDY takes the far end past its %0d login credits", active_login_credits);
      else if (held_floor() + cpc() > active_base_share + grant_ceiling)
        problem = $sformatf("R_RDY with at least %0d held cells, over base share %0d plus grant %0d less %0d",
                            held_floor(), active_base_share, grant_ceiling, cpc());
      else if (queued_floor() + in_progress + far_credit >= DESC_DEPTH)
        problem = $sformatf("R_RDY with %0d queued frames, %0d in progress and %0d credits", queued_floor(), in_progress,
                            far_credit);
      else if (group_held_floor + cpc() > CELLS)
        problem = $sformatf("R_RDY with at least %0d cells of the group held", group_held_floor);
      far_credit++;
      return problem;
    endfunction

    // switch-core credit for the oldest stored frame
    function string take_credit(int bytes);
      bcp_frame frame;
      if (stored.size() == 0)
        return $sformatf("frame credit of %0d bytes with no stored frame", bytes);
      frame = stored.pop_front();
      credited.push_back(frame);
      if (frame.bytes != bytes)
        return $sformatf("frame credit of %0d bytes for %s", bytes, frame.describe());
      return "";
    endfunction

    // a request takes the oldest credited frame, or is dropped
    function bcp_frame take_request();
      bcp_frame frame;
      if (credited.size() == 0) begin
        dropped_requests++;
        return null;
      end
      frame = credited.pop_front();
      return frame;
    endfunction

    function void set_grant(int value);
      grant = value;
      if (value > grant_ceiling)
        grant_ceiling = value;
    endfunction

    function void settle_grant();
      grant_ceiling = grant;
    endfunction

    // held and borrowed cells with nothing in flight
    function int quiet_held();
      return held_floor();
    endfunction

    function int quiet_borrowed();
      return (quiet_held() > active_base_share) ? quiet_held() - active_base_share : 0;
    endfunction
  endclass

  // the block: 32 ports, grants and registers
  class bcp_ref_model;
    bcp_port_model ports[PORTS];
    int scratch;
    bit core_reset_flag;

    function new();
      foreach (ports[p])
        ports[p] = new(p);
      core_reset();
    endfunction

    function void core_reset();
      foreach (ports[p])
        ports[p].reset();
      scratch = 0;
      core_reset_flag = 1;
    endfunction

    function int group_held_floor(int group);
      int cells;
      cells = 0;
      for (int local_port = 0; local_port < GROUP_PORTS; local_port++)
        cells += ports[GROUP_PORTS * group + local_port].held_floor();
      return cells;
    endfunction

    function int lendable(int group);
      int cells;
      cells = CELLS;
      for (int local_port = 0; local_port < GROUP_PORTS; local_port++)
        cells -= ports[GROUP_PORTS * group + local_port].active_base_share;
      return (cells > 0) ? cells : 0;
    endfunction

    function int lent(int group, int except_port);
      int cells;
      int port;
      cells = 0;
      for (int local_port = 0; local_port < GROUP_PORTS; local_port++) begin
        port = GROUP_PORTS * group + local_port;
        if (port != except_port)
          cells += (ports[port].grant > ports[port].quiet_borrowed()) ? ports[port].grant
                                                                      : ports[port].quiet_borrowed();
      end
      return cells;
    endfunction

    function int group_lendable(int group);
      int left;
      left = lendable(group) - lent(group, -1);
      return (left > 0) ? left : 0;
    endfunction

    // Evaluate one port's grant as the ledger does, with the others as they stand.
    function bit evaluate_port(int port);
      bcp_port_model model;
      int credits;
      int available;
      int grant;
      model = ports[port];
      if (model.auto_grant && model.rtt_valid) begin
        credits = grant_credits(model.rtt, model.average_bytes);
        model.request = grant_request(credits, model.cpc(), model.active_base_share);
        available = lendable(port / GROUP_PORTS) - lent(port / GROUP_PORTS, port);
        if (available < 0)
          available = 0;
        grant = grant_clip(model.request, model.active_base_share, model.cpc(), available);
      end else begin
        model.request = 0;
        grant = 0;
      end
      if (model.request > model.grant_ceiling)
        model.grant_ceiling = model.request;
      if (grant == model.grant)
        return 0;
      model.set_grant(grant);
      return 1;
    endfunction

    // Evaluate the changed port first, then the group in port order until nothing moves.
    function void evaluate_group(int first_port);
      int group;
      bit moved;
      group = first_port / GROUP_PORTS;
      void'(evaluate_port(first_port));
      for (int round = 0; round < 8; round++) begin
        moved = 0;
        for (int local_port = 0; local_port < GROUP_PORTS; local_port++)
          moved |= evaluate_port(GROUP_PORTS * group + local_port);
        if (!moved)
          break;
      end
    endfunction

    // A larger base share is applied only when the group's commitments, each port at the
    // larger of base share plus grant and held cells, fit the pool with it.
    function bit base_fits(int port);
      int total;
      int group;
      int committed;
      bcp_port_model model;
      group = port / GROUP_PORTS;
      if (ports[port].base_share <= ports[port].active_base_share)
        return 1;
      total = 0;
      for (int local_port = 0; local_port < GROUP_PORTS; local_port++) begin
        model = ports[GROUP_PORTS * group + local_port];
        committed = (GROUP_PORTS * group + local_port == port) ? model.base_share : model.active_base_share;
        committed += model.grant;
        total += (model.quiet_held() > committed) ? model.quiet_held() : committed;
      end
      return total <= CELLS;
    endfunction

    function void measure_rtt(int port, int cycles);
      ports[port].rtt = (cycles > RTT_MAX) ? RTT_MAX : cycles;
      ports[port].rtt_valid = 1;
      evaluate_group(port);
    endfunction

    // Credits that the R_RDY rules owe each port of a group once it is quiet.
    function void expected_quiet_credits(int group, output int credits[GROUP_PORTS]);
      int held[GROUP_PORTS];
      int total;
      bit moved;
      bcp_port_model model;
      total = 0;
      for (int local_port = 0; local_port < GROUP_PORTS; local_port++) begin
        model = ports[GROUP_PORTS * group + local_port];
        credits[local_port] = model.far_credit;
        held[local_port] = model.quiet_held();
        total += held[local_port];
      end
      do begin
        moved = 0;
        for (int local_port = 0; local_port < GROUP_PORTS; local_port++) begin
          model = ports[GROUP_PORTS * group + local_port];
          if (model.link_ready
              && credits[local_port] < model.active_login_credits
              && held[local_port] + model.cpc() <= model.active_base_share + model.grant
              && credits[local_port] + model.queued_floor() < DESC_DEPTH
              && total + model.cpc() <= CELLS) begin
            credits[local_port]++;
            held[local_port] += model.cpc();
            total += model.cpc();
            moved = 1;
          end
        end
      end while (moved);
    endfunction

    // register writes
    function void write(int address, bit [31:0] value);
      int port;
      if (address == ADDR_STATUS && value[0])
        core_reset_flag = 0;
      else if (address == ADDR_SCRATCH)
        scratch = value;
      else if (address >= ADDR_PORT_BLOCK && address < ADDR_PORT_BLOCK + PORT_BLOCK_WORDS * PORTS) begin
        port = (address - ADDR_PORT_BLOCK) / PORT_BLOCK_WORDS;
        case ((address - ADDR_PORT_BLOCK) % PORT_BLOCK_WORDS)
          REG_PORT_CFG: ports[port].write_port_cfg(value);
          REG_BASE_SHARE: ports[port].write_base_share(value);
          REG_GRANT_CFG: begin
            ports[port].write_grant_cfg(value);
            evaluate_group(port);
          end
          default: ;
        endcase
      end
    endfunction

    // Expected read value and the bits to compare. Counts that move with traffic are compared only when quiet.
    function void expect_read(int address, bit quiet, output bit [31:0] value, output bit [31:0] mask);
      int port;
      bcp_port_model model;
      value = 0;
      mask = '1;
      if (address == ADDR_BLOCK_ID)
        value = BLOCK_ID;
      else if (address == ADDR_STATUS)
        value = {31'b0, core_reset_flag};
      else if (address == ADDR_SCRATCH)
        value = scratch;
      else if (address >= ADDR_GROUP_LENDABLE && address < ADDR_GROUP_LENDABLE + GROUPS) begin
        value = group_lendable(address - ADDR_GROUP_LENDABLE);
        if (!quiet)
          mask = 32'hffff_fe00;
      end else if (address >= ADDR_PORT_BLOCK && address < ADDR_PORT_BLOCK + PORT_BLOCK_WORDS * PORTS) begin
        port = (address - ADDR_PORT_BLOCK) / PORT_BLOCK_WORDS;
        model = ports[port];
        case ((address - ADDR_PORT_BLOCK) % PORT_BLOCK_WORDS)
          REG_PORT_CFG: value = (model.login_credits << 16) | model.data_field_bytes;
          REG_BASE_SHARE: value = model.base_share;
          REG_GRANT_CFG: value = (model.auto_grant << 16) | model.average_bytes;
          REG_RTT: begin
            value = model.rtt_valid ? ((1 << 31) | model.rtt) : 0;
            mask = 32'hff00_0000;
            if (!model.rtt_valid)
              mask = '1;
          end
          REG_GRANT: begin
            value = (model.request << 16) | model.grant;
            if (!(model.auto_grant && model.rtt_valid))
              mask = 32'hfe00_ffff;
            if (!quiet)
              mask &= 32'hfe00_fe00;
          end
          REG_CELLS: begin
            value = (model.quiet_borrowed() << 16) | model.quiet_held();
            if (!quiet)
              mask = 32'hfe00_fe00;
          end
          REG_CREDITS: begin
            value = (model.pending << 17) | (model.link_ready << 16) | (model.queued_floor() << 8) | model.far_credit;
            if (!quiet)
              mask = 32'hfffc_e0e0;
          end
          REG_COUNTS: begin
            value = ((model.discards & 'hffff) << 16) | (model.dropped_requests & 'hffff);
            if (!quiet)
              mask = 0;
          end
          default: ;
        endcase
      end
    endfunction
  endclass

endpackage
