// Partition testbench

module bcp_group_tb;

  import bcp_pkg::*;
  import bcp_ref_pkg::*;

  localparam int MAX_MISSES = 10;
  localparam int READ_LATENCY = 4;
  localparam int INIT_CYCLES = 128;
  localparam int LINK_TIMEOUT = 3000;
  localparam int RETRY_CYCLES = 12;
  localparam int DRAIN_TIMEOUT = 20000;
  localparam int RELEASE_BASE = 6;

  // request orders of the switch core
  localparam int ORDER_RANDOM = 0;
  localparam int ORDER_LOWEST = 1;
  localparam int ORDER_CREDITS = 2;
  localparam int LOWEST_WINDOW = 30000;
  localparam int CREDITS_WINDOW = 50000;
  localparam int unsigned LOWEST_LOAD = 761;
  localparam int unsigned CREDITS_LOAD = 0;
  localparam int ERRORS_WINDOW = 30000;
  localparam int unsigned ERRORS_LOAD = 0;
  localparam int ERRORS_PERCENT = 20;

  // run settings
  string test_name;
  real period_ns;
  int unsigned seed;
  int unsigned random_state;
  longint watchdog_cycles;

  // Clock and reset start at 0 in their declarations, since a change from X at
  // time 0 would be a falling edge in four states.
  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic scan_en;
  logic [GROUP_CHAINS-1:0] scan_in;
  wire [GROUP_CHAINS-1:0] scan_out;

  // MAC side
  logic [GROUP_PORTS-1:0] mac_rx_valid;
  wire [GROUP_PORTS-1:0] mac_rx_ready;
  logic [GROUP_PORTS*64-1:0] mac_rx_data;
  logic [GROUP_PORTS-1:0] mac_rx_sof;
  logic [GROUP_PORTS-1:0] mac_rx_eof;
  logic [GROUP_PORTS*3-1:0] mac_rx_bytes;
  logic [GROUP_PORTS-1:0] mac_rx_err;
  logic [GROUP_PORTS-1:0] mac_link_req;
  wire [GROUP_PORTS-1:0] mac_link_ready;
  wire [GROUP_PORTS-1:0] mac_rrdy;

  // switch-core side
  wire sw_cred_valid;
  wire [1:0] sw_cred_port;
  wire [FRAME_BYTE_BITS-1:0] sw_cred_bytes;
  logic sw_req_valid;
  wire sw_req_ready;
  logic [1:0] sw_req_port;
  wire sw_row_valid;
  logic sw_row_ready;
  wire [ROW_BITS-1:0] sw_row_data;
  wire sw_row_sof;
  wire sw_row_eof;
  wire [4:0] sw_row_bytes;
  wire [1:0] sw_row_port;

  // partition ports
  logic cfg_valid;
  logic cfg_write;
  logic [CFG_ADDR_BITS-1:0] cfg_addr;
  logic [31:0] cfg_wdata;
  logic lend_valid;
  logic [1:0] lend_port;
  logic [COUNT_BITS-1:0] lend_cells;
  wire stat_rvalid;
  wire [31:0] stat_rdata;
  wire stat_lend_ack;
  wire [GROUP_PORTS*COUNT_BITS-1:0] stat_held;
  wire [GROUP_PORTS*COUNT_BITS-1:0] stat_base;
  wire [GROUP_PORTS*FRAME_CELL_BITS-1:0] stat_cells_per_credit;

  bcp_group dut (
    .clk                   (clk),
    .rst_n                 (rst_n),
    .scan_en               (scan_en),
    .scan_in               (scan_in),
    .scan_out              (scan_out),
    .mac_rx_valid          (mac_rx_valid),
    .mac_rx_ready          (mac_rx_ready),
    .mac_rx_data           (mac_rx_data),
    .mac_rx_sof            (mac_rx_sof),
    .mac_rx_eof            (mac_rx_eof),
    .mac_rx_bytes          (mac_rx_bytes),
    .mac_rx_err            (mac_rx_err),
    .mac_link_req          (mac_link_req),
    .mac_link_ready        (mac_link_ready),
    .mac_rrdy              (mac_rrdy),
    .sw_cred_valid         (sw_cred_valid),
    .sw_cred_port          (sw_cred_port),
    .sw_cred_bytes         (sw_cred_bytes),
    .sw_req_valid          (sw_req_valid),
    .sw_req_ready          (sw_req_ready),
    .sw_req_port           (sw_req_port),
    .sw_row_valid          (sw_row_valid),
    .sw_row_ready          (sw_row_ready),
    .sw_row_data           (sw_row_data),
    .sw_row_sof            (sw_row_sof),
    .sw_row_eof            (sw_row_eof),
    .sw_row_bytes          (sw_row_bytes),
    .sw_row_port           (sw_row_port),
    .cfg_valid             (cfg_valid),
    .cfg_write             (cfg_write),
    .cfg_addr              (cfg_addr),
    .cfg_wdata             (cfg_wdata),
    .lend_valid            (lend_valid),
    .lend_port             (lend_port),
    .lend_cells            (lend_cells),
    .stat_rvalid           (stat_rvalid),
    .stat_rdata            (stat_rdata),
    .stat_lend_ack         (stat_lend_ack),
    .stat_held             (stat_held),
    .stat_base             (stat_base),
    .stat_cells_per_credit (stat_cells_per_credit)
  );

  // A frame in the partition, from its first word to its last release
  class group_frame;
    bcp_frame frame;
    int cells;
    int end_return;
    bit discard;
    bit ended;
    longint ended_at;
    longint freed_at;
    bit requested;
    longint accepted;
    longint row0;
    int discards_before;
    int rows_out;
    int goods_before;
    int discarded_before;
  endclass

  // one register access or grant write of the top
  typedef struct {
    bit write;
    int port;
    int offset;
    bit [31:0] data;
  } access_t;

  typedef struct {
    int port;
    int cells;
  } lend_t;

  // progress and results
  longint cycle;
  int misses;
  string first_miss;
  bit finished;
  int frames_sent;
  int rows_checked;
  int rrdy_seen;
  int decisions_checked;
  int release_decisions;
  int unsure_decisions;
  int cut_decisions;
  int lend_decisions;
  int reads_checked;
  int discards_released;
  int entry_decisions;
  int longest_release;
  int latency_checks;
  int discard_latency_checks;
  int abandoned_claims;

  // ---------------------------------------------------------------------------
  // Test intent, set by the test process on rising edges

  bit reset_hold;
  bit reset_end_access;
  bcp_frame send_queue[GROUP_PORTS][$];
  bit link_want[GROUP_PORTS];
  int gap_percent[GROUP_PORTS];
  int stall_word[GROUP_PORTS];
  int stall_cycles[GROUP_PORTS];
  bit full_rate;
  int request_percent;
  int repeat_percent;
  int last_request;
  bit request_dropped_ports;
  int request_next;
  int request_after_eof;
  int request_order;
  int ready_percent;
  access_t access_queue[$];
  lend_t lend_queue[$];

  // ---------------------------------------------------------------------------
  // State the bench keeps from the ports

  // reset history: rst_n of the last two cycles
  bit [1:0] rst_history;
  longint live_since;

  // settings as written, and in effect from bring-up
  int pending_field[GROUP_PORTS];
  int pending_login[GROUP_PORTS];
  int pending_base[GROUP_PORTS];
  bit pending_flag[GROUP_PORTS];
  bit pending_unsure[GROUP_PORTS];
  int active_login[GROUP_PORTS];
  int grant[GROUP_PORTS];

  // credit counts and reservations
  int credit[GROUP_PORTS];
  int reserved[GROUP_PORTS];
  int queued[GROUP_PORTS];
  int rrdy_pointer;

  // releases of each port's frames still held, and the bounds on how many of
  // them went to its requested frames rather than to its discarded ones
  int port_released[GROUP_PORTS];
  int read_low[GROUP_PORTS];
  int read_high[GROUP_PORTS];

  // frames
  group_frame held_frames[GROUP_PORTS][$];
  int end_returns[GROUP_PORTS][$];
  group_frame good_ended[GROUP_PORTS][$];
  group_frame unrequested[GROUP_PORTS][$];
  int credit_ports[$];
  group_frame requests[$];
  int discards[GROUP_PORTS];
  int discards_since_good[GROUP_PORTS];
  int dropped[GROUP_PORTS];
  longint last_count_event;
  longint last_eof_take;

  // MAC side of each port
  int far_credit[GROUP_PORTS];
  bcp_frame mac_frame[GROUP_PORTS];
  group_frame mac_entry[GROUP_PORTS];
  int mac_word[GROUP_PORTS];
  bit mac_credited[GROUP_PORTS];
  int seq[GROUP_PORTS];

  // register port and grant bus
  bit lend_waiting;
  longint lend_sent;
  bit grant_unacked;
  bit [31:0] read_value[$];
  bit [31:0] read_mask[$];
  int read_queued_low[$];
  int read_queued_high[$];
  string read_name[$];

  // inputs and outputs of the cycle before
  logic [GROUP_PORTS-1:0] prev_valid;
  logic [GROUP_PORTS-1:0] prev_ready;
  logic [GROUP_PORTS-1:0] prev_sof;
  logic [GROUP_PORTS-1:0] prev_eof;
  logic [GROUP_PORTS-1:0] prev_err;
  logic [GROUP_PORTS-1:0] prev_link;
  logic [GROUP_PORTS-1:0] prev_req;
  logic [GROUP_PORTS-1:0] prev2_req;
  logic [GROUP_PORTS-1:0] prev_rrdy;
  logic [GROUP_PORTS*COUNT_BITS-1:0] prev_held;
  int ended_good[GROUP_PORTS];
  int ended_discarded[GROUP_PORTS];
  int entry_bound[GROUP_PORTS];
  logic [GROUP_PORTS*COUNT_BITS-1:0] prev_base;
  logic [GROUP_PORTS*FRAME_CELL_BITS-1:0] prev_cpc;
  logic prev_lend_valid;
  logic [1:0] prev_lend_port;
  logic [COUNT_BITS-1:0] prev_lend_cells;
  logic prev_req_valid;
  logic prev_req_ready;
  logic [1:0] prev_req_port;
  logic prev_row_valid;
  logic prev_row_ready;
  logic [ROW_BITS-1:0] prev_row_data;
  logic prev_row_sof;
  logic prev_row_eof;
  logic [4:0] prev_row_bytes;
  logic [1:0] prev_row_port;
  bit prev_live;

  // ---------------------------------------------------------------------------
  // Messages

  function automatic void note(string text);
    $display("[%0d] %s", cycle, text);
  endfunction

  function automatic void miss(string check, string text);
    string line;
    line = $sformatf("cycle %0d: %s: %s", cycle, check, text);
    $display("MISS %s", line);
    if (misses == 0)
      first_miss = line;
    misses++;
  endfunction

  function automatic int unsigned next_random();
    random_state = random_state * 1664525 + 1013904223;
    return random_state >> 8;
  endfunction

  function automatic int pick(int low, int high);
    return low + int'(next_random() % unsigned'(high - low + 1));
  endfunction

  function automatic bit chance(int percent);
    return int'(next_random() % 100) < percent;
  endfunction

  function automatic int held_of(logic [GROUP_PORTS*COUNT_BITS-1:0] bus, int port);
    return int'(bus[COUNT_BITS*port +: COUNT_BITS]);
  endfunction

  function automatic int cpc_of(logic [GROUP_PORTS*FRAME_CELL_BITS-1:0] bus, int port);
    return int'(bus[FRAME_CELL_BITS*port +: FRAME_CELL_BITS]);
  endfunction

  // ---------------------------------------------------------------------------
  // Clock and watchdog

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 1.176;
    forever #(period_ns / 2.0) clk = ~clk;
  end

  always @(posedge clk) begin
    if (!finished && cycle >= watchdog_cycles) begin
      miss("watchdog", $sformatf("the run did not finish in %0d cycles", watchdog_cycles));
      finish_run();
    end
  end

  // ---------------------------------------------------------------------------
  // Model state at reset

  function automatic void clear_state();
    for (int port = 0; port < GROUP_PORTS; port++) begin
      pending_field[port] = RESET_DATA_FIELD_BYTES;
      pending_login[port] = RESET_LOGIN_CREDITS;
      pending_base[port] = RESET_BASE_SHARE;
      pending_flag[port] = 0;
      pending_unsure[port] = 0;
      active_login[port] = RESET_LOGIN_CREDITS;
      grant[port] = 0;
      credit[port] = 0;
      reserved[port] = 0;
      queued[port] = 0;
      ended_good[port] = 0;
      ended_discarded[port] = 0;
      entry_bound[port] = 0;
      port_released[port] = 0;
      read_low[port] = 0;
      read_high[port] = 0;
      held_frames[port].delete();
      end_returns[port].delete();
      good_ended[port].delete();
      unrequested[port].delete();
      discards[port] = 0;
      discards_since_good[port] = 0;
      dropped[port] = 0;
      far_credit[port] = 0;
      mac_frame[port] = null;
      mac_entry[port] = null;
      mac_word[port] = 0;
      mac_credited[port] = 0;
    end
    requests.delete();
    credit_ports.delete();
    rrdy_pointer = 0;
    lend_waiting = 0;
    grant_unacked = 0;
    read_value.delete();
    read_mask.delete();
    read_queued_low.delete();
    read_queued_high.delete();
    read_name.delete();
    last_count_event = cycle;
    last_eof_take = -100;
  endfunction

  // ---------------------------------------------------------------------------
  // Reset: every ready, valid and R_RDY output is low while the partition is
  // in reset, which lasts one cycle beyond rst_n, since the partition
  // registers its reset once at its input.

  function automatic void check_quiet();
    if (mac_rx_ready !== '0 || mac_link_ready !== '0 || mac_rrdy !== '0 || sw_req_ready !== 1'b0
        || sw_row_valid !== 1'b0 || sw_cred_valid !== 1'b0 || stat_rvalid !== 1'b0 || stat_lend_ack !== 1'b0)
      miss("reset", $sformatf("outputs not low in reset: rx_ready %b link_ready %b rrdy %b req_ready %b row_valid %b cred_valid %b rvalid %b lend_ack %b",
                              mac_rx_ready, mac_link_ready, mac_rrdy, sw_req_ready, sw_row_valid, sw_cred_valid,
                              stat_rvalid, stat_lend_ack));
  endfunction

  // the counts and settings in effect right after reset
  function automatic void check_reset_status();
    for (int port = 0; port < GROUP_PORTS; port++) begin
      if (held_of(stat_held, port) != 0 || held_of(stat_base, port) != RESET_BASE_SHARE
          || cpc_of(stat_cells_per_credit, port) != cells_per_credit(RESET_DATA_FIELD_BYTES))
        miss("reset", $sformatf("port %0d: held %0d, base share %0d, %0d cells per credit after reset", port,
                                held_of(stat_held, port), held_of(stat_base, port), cpc_of(stat_cells_per_credit, port)));
    end
  endfunction

  // ---------------------------------------------------------------------------
  // R_RDY rules, from the counts of the cycle before

  function automatic bit qualifies(int port, bit released, int frames, output string view);
    int held;
    int base;
    int cpc;
    int free_cells;
    string release_text;
    held = held_of(prev_held, port);
    base = held_of(prev_base, port);
    cpc = cpc_of(prev_cpc, port);
    free_cells = CELLS;
    for (int other = 0; other < GROUP_PORTS; other++)
      free_cells -= held_of(prev_held, other);
    release_text = "";
    if (released)
      release_text = " and one released";
    view = $sformatf("link %0d, credits %0d of %0d, held %0d, base share %0d plus grant %0d, %0d cells per credit, %0d queued, %0d free%s",
                     prev_link[port], credit[port], active_login[port], held, base, grant[port], cpc, frames,
                     free_cells, release_text);
    return prev_link[port] && credit[port] < active_login[port] && held + cpc <= base + grant[port]
           && frames + credit[port] < DESC_DEPTH && free_cells + int'(released) >= cpc;
  endfunction

  // the port granted in turn, or -1, with each port's queued frames as given
  function automatic int rrdy_turn(bit released, bit bring_up, int frames[GROUP_PORTS]);
    string view;
    if (bring_up)
      return -1;
    for (int offset = 0; offset < GROUP_PORTS; offset++) begin
      int port;
      port = (rrdy_pointer + offset) % GROUP_PORTS;
      if (qualifies(port, released, frames[port], view))
        return port;
    end
    return -1;
  endfunction

  // Split the change of one port's held cells into a release and a frame end.
  // Returns 0 if no split explains it.
  function automatic bit split_held(int port, int change, output bit released, output bit ended);
    int fall;
    int frame_return;
    fall = -change;
    released = 0;
    ended = 0;
    frame_return = (end_returns[port].size() > 0) ? end_returns[port][0] : -100;
    if (fall == 0)
      return 1;
    if (fall == frame_return) begin
      ended = 1;
      return 1;
    end
    if (fall == 1) begin
      released = 1;
      return 1;
    end
    if (fall == frame_return + 1) begin
      ended = 1;
      released = 1;
      return 1;
    end
    return 0;
  endfunction

  // The descriptor queue of a port takes each kind of frame past the other, and
  // an entry taken past an older one stays held until the queue's tail reaches
  // it, at one entry a cycle. Only frames of the other kind can pass a frame, so
  // bound the held entries by the frames of the other kind that ended after a
  // frame that may still be queued: a discarded frame until it is released, and
  // a good frame while the good frame before it has not started its read or for
  // four cycles after its end.
  function automatic int held_entry_bound(int port);
    bit before_waits;
    int bound;
    before_waits = 0;
    bound = 0;
    foreach (held_frames[port][index]) begin
      group_frame entry;
      int passing;
      entry = held_frames[port][index];
      if (!entry.ended)
        break;
      if (entry.discard)
        passing = ended_good[port] - entry.goods_before;
      else if (before_waits || cycle - entry.ended_at <= 4)
        passing = ended_discarded[port] - entry.discarded_before;
      else
        passing = 0;
      if (passing > bound)
        bound = passing;
      if (!entry.discard)
        before_waits = !entry.requested || entry.row0 < 0;
    end
    return bound;
  endfunction

  // Judge the R_RDY decision and the held cells of the cycle before. A release
  // in that cycle is seen only here, in the fall of the held cells, and it
  // counts as a free cell for the decision, so each case is tried.
  //
  // The partition also takes the login reservation of a port whose request
  // fell in the cycle of its bring-up, and returns it in the next cycle with
  // the link still down and the credit count at zero. That claim blocks R_RDYs
  // like a bring-up, and it is tried as a case too and counted.
  function automatic void check_credit_cycle();
    bit bring_up[GROUP_PORTS];
    bit any_bring_up;
    int returning;
    int claims[$];
    int cases;
    int turn[];
    bit fits[];
    bit pins_fit[];
    bit releases[][GROUP_PORTS];
    bit ends[][GROUP_PORTS];
    int chosen;
    int fewest[GROUP_PORTS];
    int most[GROUP_PORTS];
    int unsure[$];
    int choices;

    // Ports whose queued frames depend on which stream released their cells.
    // A port's descriptor entries held behind an older frame count as queued
    // frames too, and the ports do not show them, so the bench bounds them and
    // accepts either decision within the bound.
    for (int port = 0; port < GROUP_PORTS; port++) begin
      int bound;
      queued_range(port, fewest[port], most[port]);
      bound = held_entry_bound(port);
      if (entry_bound[port] > bound)
        bound = entry_bound[port];
      entry_bound[port] = (held_entry_bound(port) > bound - 1) ? held_entry_bound(port) : bound - 1;
      if (bound > 0)
        entry_decisions++;
      most[port] += bound;
      if (fewest[port] != most[port])
        unsure.push_back(port);
    end
    choices = 1 << unsure.size();

    any_bring_up = 0;
    for (int port = 0; port < GROUP_PORTS; port++) begin
      bring_up[port] = !prev_link[port] && mac_link_ready[port];
      any_bring_up |= bring_up[port];
      if (bring_up[port])
        active_login[port] = pending_login[port];
    end

    // ports whose bring-up may have been cut short by the request falling
    claims.push_back(-1);
    for (int port = 0; port < GROUP_PORTS; port++)
      if (!any_bring_up && !prev_link[port] && !mac_link_ready[port] && !prev_req[port] && prev2_req[port])
        claims.push_back(port);

    // reservation returned this cycle after a link went down, lowest port first
    returning = -1;
    for (int port = GROUP_PORTS - 1; port >= 0; port--)
      if (!prev_link[port] && reserved[port] != 0)
        returning = port;

    cases = 2 * claims.size() * choices;
    turn = new[cases];
    fits = new[cases];
    pins_fit = new[cases];
    releases = new[cases];
    ends = new[cases];
    for (int index = 0; index < cases; index++) begin
      int released_count;
      bit released;
      int claim;
      int frames[GROUP_PORTS];
      released = index % 2;
      claim = claims[(index / 2) % claims.size()];
      frames = most;
      foreach (unsure[bit_index])
        if ((index / (2 * claims.size())) & (1 << bit_index))
          frames[unsure[bit_index]] = fewest[unsure[bit_index]];
      turn[index] = rrdy_turn(released, any_bring_up || claim >= 0, frames);
      pins_fit[index] = 1;
      for (int port = 0; port < GROUP_PORTS; port++)
        if (mac_rrdy[port] !== ((turn[index] == port) && mac_link_ready[port]))
          pins_fit[index] = 0;
      // the held cells follow the R_RDYs at the pins, and the predicted one of a link that fell
      fits[index] = 1;
      released_count = 0;
      for (int port = 0; port < GROUP_PORTS; port++) begin
        int change;
        int cpc;
        cpc = cpc_of(prev_cpc, port);
        change = held_of(stat_held, port) - held_of(prev_held, port);
        if (mac_rrdy[port] === 1'b1 || (turn[index] == port && !mac_link_ready[port]))
          change -= cpc;
        if (bring_up[port])
          change -= active_login[port] * cpc;
        if (claim == port)
          change -= pending_login[port] * cpc;
        if (returning == port)
          change += reserved[port];
        if (!split_held(port, change, releases[index][port], ends[index][port]))
          fits[index] = 0;
        released_count += releases[index][port];
      end
      if (released_count != int'(released))
        fits[index] = 0;
    end

    chosen = -1;
    for (int index = 0; index < cases; index++)
      if (chosen < 0 && fits[index] && pins_fit[index])
        chosen = index;

    decisions_checked++;
    if (chosen < 0) begin
      string views;
      bit any_fit;
      views = "";
      any_fit = 0;
      for (int port = 0; port < GROUP_PORTS; port++) begin
        string view;
        void'(qualifies(port, 0, most[port], view));
        views = {views, $sformatf("; port %0d: %s, held now %0d", port, view, held_of(stat_held, port))};
        if (fewest[port] != most[port])
          views = {views, $sformatf(" (%0d to %0d queued)", fewest[port], most[port])};
      end
      // With the held cells explained, the decision is at fault.
      for (int index = 0; index < cases; index++)
        if (fits[index] && !any_fit) begin
          any_fit = 1;
          chosen = index;
        end
      if (any_fit && chosen % 2 == 1)
        miss("rrdy", $sformatf("R_RDY %b, expected port %0d in turn from port %0d with a cell released in the cycle%s",
                               mac_rrdy, turn[chosen], rrdy_pointer, views));
      else if (any_fit)
        miss("rrdy", $sformatf("R_RDY %b, expected port %0d in turn from port %0d%s", mac_rrdy, turn[chosen], rrdy_pointer,
                               views));
      else
        miss("held", $sformatf("held cells that no R_RDY, release, frame end or return explains%s", views));
      if (chosen < 0)
        chosen = 0;
    end else if (turn[chosen] != turn[chosen ^ 1] && chosen % 2 == 1) begin
      release_decisions++;
    end
    if (chosen >= 2 * claims.size())
      unsure_decisions++;

    // at most one R_RDY per cycle
    if ($countones(mac_rrdy) > 1)
      miss("rrdy", $sformatf("R_RDY on more than one port: %b", mac_rrdy));

    // count decisions made under a grant write and with a port stopped by its limit
    if (prev_lend_valid)
      lend_decisions++;
    for (int port = 0; port < GROUP_PORTS; port++)
      if (prev_link[port] && credit[port] < active_login[port]
          && held_of(prev_held, port) + cpc_of(prev_cpc, port) > held_of(prev_base, port) + grant[port])
        cut_decisions++;

    // apply the cycle's events
    if (turn[chosen] >= 0)
      rrdy_pointer = (turn[chosen] + 1) % GROUP_PORTS;
    for (int port = 0; port < GROUP_PORTS; port++) begin
      int cpc;
      cpc = cpc_of(prev_cpc, port);
      if (bring_up[port]) begin
        reserved[port] = active_login[port] * cpc;
      end else if (claims[chosen / 2] == port) begin
        reserved[port] = pending_login[port] * cpc;
        abandoned_claims++;
      end else if (returning == port) begin
        reserved[port] = 0;
      end else if (turn[chosen] == port) begin
        reserved[port] += cpc;
      end
      if (ends[chosen][port])
        void'(end_returns[port].pop_front());
      if (releases[chosen][port])
        take_release(port);
    end
  endfunction

  // A port's cells are released by two streams: the requested frames, in the
  // order of their requests, and the discarded frames, in the order in which
  // they ended, from their end on. The ports show only that one cell of the
  // port came free, so the bench keeps bounds on the cells that went to the
  // requested frames.
  function automatic void stream_cells(int port, output int read_cells, output int discard_cells);
    read_cells = 0;
    discard_cells = 0;
    foreach (held_frames[port][index]) begin
      group_frame entry;
      entry = held_frames[port][index];
      if (entry.discard && entry.ended)
        discard_cells += entry.cells;
      else if (!entry.discard && entry.requested)
        read_cells += entry.cells;
    end
  endfunction

  // frames of a port that the releases complete, for one split between the streams
  function automatic int frames_done(int port, int read_count, int discard_count);
    int done;
    int read_left;
    int discard_left;
    done = 0;
    read_left = read_count;
    discard_left = discard_count;
    foreach (held_frames[port][index]) begin
      group_frame entry;
      entry = held_frames[port][index];
      if (entry.discard) begin
        done += int'(discard_left >= entry.cells);
        discard_left = (discard_left >= entry.cells) ? discard_left - entry.cells : 0;
      end else if (entry.requested) begin
        done += int'(read_left >= entry.cells);
        read_left = (read_left >= entry.cells) ? read_left - entry.cells : 0;
      end
    end
    return done;
  endfunction

  // the fewest and the most queued frames of a port over every split
  function automatic void queued_range(int port, output int fewest, output int most);
    fewest = queued[port];
    most = 0;
    for (int read_count = read_low[port]; read_count <= read_high[port]; read_count++) begin
      int left;
      left = queued[port] - frames_done(port, read_count, port_released[port] - read_count);
      fewest = (left < fewest) ? left : fewest;
      most = (left > most) ? left : most;
    end
  endfunction

  // Narrow the bounds to what the streams can hold, and retire the frames that
  // every split completes.
  function automatic void settle_releases(int port);
    int read_cells;
    int discard_cells;
    int read_left;
    int discard_left;
    group_frame kept[$];
    stream_cells(port, read_cells, discard_cells);
    if (read_high[port] > read_cells)
      read_high[port] = read_cells;
    if (read_high[port] > port_released[port])
      read_high[port] = port_released[port];
    if (read_low[port] < port_released[port] - discard_cells)
      read_low[port] = port_released[port] - discard_cells;
    if (read_low[port] > read_high[port]) begin
      miss("release", $sformatf("port %0d: %0d cells released, %0d to %0d of them to requested frames, which hold %0d and the discarded frames %0d",
                                port, port_released[port], read_low[port], read_high[port], read_cells, discard_cells));
      read_low[port] = read_high[port];
    end
    read_left = read_low[port];
    discard_left = port_released[port] - read_high[port];
    foreach (held_frames[port][index]) begin
      group_frame entry;
      bit done;
      entry = held_frames[port][index];
      done = 0;
      if (entry.discard && discard_left >= entry.cells) begin
        discard_left -= entry.cells;
        discards_released += entry.cells;
        entry.freed_at = cycle;
        if (cycle - entry.ended_at > longest_release)
          longest_release = int'(cycle - entry.ended_at);
        done = 1;
      end else if (!entry.discard && entry.requested && read_left >= entry.cells) begin
        read_left -= entry.cells;
        read_low[port] -= entry.cells;
        read_high[port] -= entry.cells;
        done = 1;
      end else if (entry.discard) begin
        discard_left = 0;
      end else begin
        read_left = 0;
      end
      if (done) begin
        port_released[port] -= entry.cells;
        queued[port]--;
      end else begin
        kept.push_back(entry);
      end
    end
    held_frames[port] = kept;
  endfunction

  // One cell of a port released, by either stream.
  function automatic void take_release(int port);
    int read_cells;
    int discard_cells;
    bit by_read;
    bit by_discard;
    int low;
    int high;
    stream_cells(port, read_cells, discard_cells);
    port_released[port]++;
    by_read = read_low[port] + 1 <= read_cells;
    by_discard = read_high[port] >= port_released[port] - discard_cells;
    if (!by_read && !by_discard) begin
      miss("release", $sformatf("port %0d: a cell released with no requested or releasable discarded frame holding cells", port));
      port_released[port]--;
      return;
    end
    low = read_cells;
    high = 0;
    if (by_read) begin
      low = read_low[port] + 1;
      high = (read_high[port] + 1 < read_cells) ? read_high[port] + 1 : read_cells;
    end
    if (by_discard) begin
      int first;
      first = (port_released[port] - discard_cells > read_low[port]) ? port_released[port] - discard_cells : read_low[port];
      low = (first < low) ? first : low;
      high = (read_high[port] > high) ? read_high[port] : high;
    end
    read_low[port] = low;
    read_high[port] = high;
    settle_releases(port);
  endfunction

  // A cell of a frame being read is released before its last row is valid.
  function automatic void row_released(group_frame entry, int row);
    int port;
    int earlier;
    bit found;
    port = entry.frame.port;
    earlier = 0;
    found = 0;
    foreach (held_frames[port][index]) begin
      if (held_frames[port][index] == entry)
        found = 1;
      else if (!found && !held_frames[port][index].discard && held_frames[port][index].requested)
        earlier += held_frames[port][index].cells;
    end
    if (found && read_low[port] < earlier + row / ROWS_PER_CELL + 1) begin
      read_low[port] = earlier + row / ROWS_PER_CELL + 1;
      settle_releases(port);
    end
  endfunction

  // ---------------------------------------------------------------------------
  // MAC side: words taken in the cycle before

  function automatic void count_discard(int port);
    discards[port]++;
    last_count_event = cycle;
  endfunction

  function automatic void take_words();
    for (int port = 0; port < GROUP_PORTS; port++) begin
      bcp_frame frame;
      // at full load the block takes a word on every port in every cycle
      if (full_rate && prev_link[port] && prev_valid[port] && !prev_ready[port])
        miss("rate", $sformatf("port %0d stalled at full load", port));
      if (!(prev_valid[port] && prev_ready[port]))
        continue;
      frame = mac_frame[port];
      if (frame == null) begin
        miss("mac", $sformatf("port %0d: word taken with no frame", port));
        continue;
      end
      if (mac_word[port] == 0) begin
        frames_sent++;
        // the start sees the credit count before the R_RDY at the pin
        mac_credited[port] = credit[port] - int'(prev_rrdy[port]) > 0;
        if (far_credit[port] > 0)
          far_credit[port]--;
        if (mac_credited[port]) begin
          group_frame entry;
          int cpc;
          cpc = cpc_of(prev_cpc, port);
          entry = new();
          entry.frame = frame;
          frame.cut = frame.cells() > cpc;
          entry.cells = frame.cut ? cpc : frame.cells();
          entry.end_return = cpc - entry.cells;
          entry.discard = frame.err || frame.cut;
          held_frames[port].push_back(entry);
          mac_entry[port] = entry;
          credit[port]--;
          reserved[port] -= cpc;
          queued[port]++;
        end else begin
          frame.no_credit = 1;
          mac_entry[port] = null;
          count_discard(port);
        end
      end

      // a frame is cut by the word that would start the cell past its credit
      if (mac_entry[port] != null && frame.cut)
        if (mac_word[port] == mac_entry[port].cells * CELL_BYTES / 8)
          count_discard(port);
      mac_word[port]++;
      if (mac_word[port] == frame.words()) begin
        if (mac_credited[port] && frame.err && !frame.cut)
          count_discard(port);
        if (mac_entry[port] != null) begin
          mac_entry[port].ended = 1;
          mac_entry[port].ended_at = cycle - 1;
          mac_entry[port].goods_before = ended_good[port];
          mac_entry[port].discarded_before = ended_discarded[port];
          if (mac_entry[port].discard)
            ended_discarded[port]++;
          else
            ended_good[port]++;
          if (mac_entry[port].end_return != 0)
            end_returns[port].push_back(mac_entry[port].end_return);
          if (!mac_entry[port].discard) begin
            good_ended[port].push_back(mac_entry[port]);
            mac_entry[port].discards_before = discards_since_good[port];
            discards_since_good[port] = 0;
          end else begin
            discards_since_good[port]++;
          end
        end
        mac_frame[port] = null;
        mac_entry[port] = null;
        mac_word[port] = 0;
      end
    end
  endfunction

  // ---------------------------------------------------------------------------
  // Link bring-up, judged in the cycle in which mac_link_ready rises

  function automatic void check_link();
    int free_cells;
    free_cells = CELLS;
    for (int other = 0; other < GROUP_PORTS; other++)
      free_cells -= held_of(prev_held, other);
    for (int port = 0; port < GROUP_PORTS; port++) begin
      int cpc;
      int login_cells;
      if (mac_link_ready[port] === 1'bx)
        miss("link", $sformatf("port %0d: mac_link_ready unknown", port));
      if (!mac_link_ready[port] && (mac_rx_ready[port] || mac_rrdy[port]))
        miss("link", $sformatf("port %0d: mac_rx_ready %b or mac_rrdy %b while the link is down", port,
                               mac_rx_ready[port], mac_rrdy[port]));
      if (prev_link[port] && mac_link_ready[port] && !prev_req[port])
        miss("link", $sformatf("port %0d: mac_link_ready high the cycle after mac_link_req fell", port));
      if (prev_link[port] || !mac_link_ready[port])
        continue;
      cpc = cpc_of(stat_cells_per_credit, port);
      login_cells = pending_login[port] * cpc;
      if (cycle < live_since + INIT_CYCLES)
        miss("link", $sformatf("port %0d: link up %0d cycles after reset", port, cycle - live_since));
      if (!prev_req[port])
        miss("link", $sformatf("port %0d: link up without a request", port));
      if (held_frames[port].size() != 0)
        miss("link", $sformatf("port %0d: link up with %0d frames stored", port, held_frames[port].size()));
      if (held_of(stat_base, port) != pending_base[port] || cpc != cells_per_credit(pending_field[port]))
        miss("link", $sformatf("port %0d: link up with base share %0d and %0d cells per credit in effect, %0d and %0d written",
                               port, held_of(stat_base, port), cpc, pending_base[port],
                               cells_per_credit(pending_field[port])));
      if (login_cells > held_of(prev_base, port) + grant[port] || login_cells > free_cells
          || pending_login[port] > DESC_DEPTH)
        miss("link", $sformatf("port %0d: link up with %0d login credits of %0d cells, base share %0d plus grant %0d, %0d free",
                               port, pending_login[port], cpc, held_of(prev_base, port), grant[port], free_cells));
      pending_flag[port] = 0;
      pending_unsure[port] = 0;
      credit[port] = active_login[port];
      far_credit[port] = active_login[port];
      note($sformatf("port %0d link up with %0d credits of %0d cells", port, active_login[port], cpc));
    end
  endfunction

  // ---------------------------------------------------------------------------
  // Switch-core side

  function automatic void check_switch_core();
    // a request accepted in the cycle before
    if (prev_req_valid && prev_req_ready) begin
      int port;
      port = prev_req_port;
      if (unrequested[port].size() == 0) begin
        dropped[port]++;
        last_count_event = cycle;
      end else begin
        group_frame entry;
        entry = unrequested[port].pop_front();
        foreach (credit_ports[index])
          if (credit_ports[index] == port) begin
            credit_ports.delete(index);
            break;
          end
        entry.requested = 1;
        entry.accepted = cycle - 1;
        entry.rows_out = 0;
        entry.row0 = -1;
        requests.push_back(entry);
      end
    end

    // frame credits, in the order in which the frames of a port ended
    if (sw_cred_valid === 1'b1) begin
      int port;
      port = sw_cred_port;
      if (good_ended[port].size() == 0) begin
        miss("frames", $sformatf("frame credit for port %0d with no good frame ended", port));
      end else begin
        group_frame entry;
        entry = good_ended[port].pop_front();
        if (sw_cred_bytes != entry.frame.bytes)
          miss("frames", $sformatf("frame credit of %0d bytes for %s", sw_cred_bytes, entry.frame.describe()));
        unrequested[port].push_back(entry);
        credit_ports.push_back(port);
      end
    end

    // a row taken in the cycle before
    if (prev_row_valid && prev_row_ready) begin
      if (requests.size() == 0) begin
        miss("frames", "row taken with no frame requested");
      end else begin
        group_frame entry;
        bcp_frame frame;
        int row;
        bit [ROW_BITS-1:0] expected;
        int bytes;
        entry = requests[0];
        frame = entry.frame;
        row = entry.rows_out;
        bytes = frame.row_bytes(row);
        expected = '0;
        for (int word = 0; word < 4; word++)
          if (4 * row + word < frame.words())
            expected[64*word +: 64] = frame.word(4 * row + word);
        for (int index = 0; index < ROW_BYTES; index++)
          if (index < bytes && prev_row_data[8*index +: 8] !== expected[8*index +: 8]) begin
            miss("frames", $sformatf("%s row %0d byte %0d is %h, expected %h", frame.describe(), row, index,
                                     prev_row_data[8*index +: 8], expected[8*index +: 8]));
            break;
          end
        if (prev_row_sof !== (row == 0) || prev_row_eof !== (row == frame.rows() - 1)
            || prev_row_port !== 2'(frame.port) || prev_row_bytes !== 5'(bytes))
          miss("frames", $sformatf("%s row %0d with sof %b eof %b port %0d bytes %0d", frame.describe(), row,
                                   prev_row_sof, prev_row_eof, prev_row_port, prev_row_bytes));
        rows_checked++;
        entry.rows_out++;
        if (entry.rows_out == frame.rows()) begin
          void'(requests.pop_front());
          last_eof_take = cycle - 1;
        end
      end
    end

    // a row held while not taken
    if (prev_row_valid && !prev_row_ready && prev_live
        && (sw_row_valid !== 1'b1 || sw_row_data !== prev_row_data || sw_row_sof !== prev_row_sof
            || sw_row_eof !== prev_row_eof || sw_row_bytes !== prev_row_bytes || sw_row_port !== prev_row_port))
      miss("frames", "row changed or withdrawn before it was taken");

    // a cell of the frame being read is free by the time its last row is valid
    if (requests.size() > 0 && sw_row_valid === 1'b1) begin
      group_frame entry;
      entry = requests[0];
      if (entry.rows_out < entry.frame.rows()
          && (entry.rows_out % ROWS_PER_CELL == ROWS_PER_CELL - 1 || entry.rows_out == entry.frame.rows() - 1))
        row_released(entry, entry.rows_out);
    end

    // row timing: the next row one cycle after a take, row 0 four cycles
    // after its request with the reader idle, and a queued request without a
    // gap, whatever discarded frames lie ahead of it
    if (requests.size() > 0) begin
      group_frame entry;
      longint due;
      entry = requests[0];
      if (entry.rows_out == 0 && entry.row0 < 0 && sw_row_valid === 1'b1)
        entry.row0 = cycle;
      if (entry.rows_out > 0)
        due = (prev_row_valid && prev_row_ready) ? cycle : -1;
      else
        due = (entry.accepted + READ_LATENCY > last_eof_take + 1) ? entry.accepted + READ_LATENCY : last_eof_take + 1;
      if (entry.rows_out == 0 && sw_row_valid === 1'b1 && cycle < entry.accepted + READ_LATENCY)
        miss("frames", $sformatf("%s row 0 valid %0d cycles after its request", entry.frame.describe(),
                                 cycle - entry.accepted));
      if (due == cycle && sw_row_valid !== 1'b1)
        miss("frames", $sformatf("%s row %0d not valid in time (request in cycle %0d)", entry.frame.describe(),
                                 entry.rows_out, entry.accepted));
      if (due == cycle && entry.rows_out == 0) begin
        latency_checks++;
        if (entry.discards_before > 0)
          discard_latency_checks++;
      end
    end
    if (requests.size() == 0 && sw_row_valid === 1'b1)
      miss("frames", "row valid with no frame requested");
  endfunction

  // ---------------------------------------------------------------------------
  // Register port and grant bus

  function automatic void expect_read(int port, int offset);
    bit [31:0] value;
    bit [31:0] mask;
    int held;
    int base;
    int fewest;
    int most;
    value = 0;
    mask = '1;
    fewest = -1;
    most = -1;
    held = held_of(stat_held, port);
    base = held_of(stat_base, port);
    case (offset)
      REG_PORT_CFG: value = (pending_login[port] << 16) | pending_field[port];
      REG_BASE_SHARE: value = pending_base[port];
      REG_GRANT: value = grant[port];
      REG_CELLS: value = ((held > base ? held - base : 0) << 16) | held;
      REG_CREDITS: begin
        queued_range(port, fewest, most);
        value = (pending_flag[port] << 17) | (mac_link_ready[port] << 16) | (most << 8) | credit[port];
        // the pending flag clears somewhere in a bring-up, even an abandoned one
        if (pending_unsure[port])
          mask[17] = 0;
        // a queued count that depends on the stream of a release is checked against its range
        if (fewest != most)
          mask[12:8] = '0;
        else
          fewest = -1;
      end
      REG_COUNTS: begin
        value = ((discards[port] & 'hffff) << 16) | (dropped[port] & 'hffff);
        if (cycle - last_count_event < 4)
          mask = 0;
      end
      default: value = 0;
    endcase
    read_value.push_back(value);
    read_mask.push_back(mask);
    read_queued_low.push_back(fewest);
    read_queued_high.push_back(most);
    read_name.push_back($sformatf("port %0d register %0d", port, offset));
  endfunction

  function automatic void check_status();
    // the grant write of the cycle before is acknowledged in this one
    if (stat_lend_ack !== prev_lend_valid)
      miss("lend", $sformatf("stat_lend_ack %b with lend_valid %b in the cycle before", stat_lend_ack, prev_lend_valid));
    if (stat_lend_ack === 1'b1)
      grant_unacked = 0;
    if (prev_lend_valid)
      grant[prev_lend_port] = prev_lend_cells;

    // read answers, one for each read and in order
    if (stat_rvalid === 1'b1) begin
      if (read_value.size() == 0) begin
        miss("registers", "read answer with no read");
      end else begin
        bit [31:0] value;
        bit [31:0] mask;
        int fewest;
        int most;
        string name;
        value = read_value.pop_front();
        mask = read_mask.pop_front();
        fewest = read_queued_low.pop_front();
        most = read_queued_high.pop_front();
        name = read_name.pop_front();
        reads_checked++;
        if ((stat_rdata & mask) !== (value & mask))
          miss("registers", $sformatf("%s reads %h, expected %h under mask %h", name, stat_rdata, value, mask));
        if (fewest >= 0 && (int'(stat_rdata[12:8]) < fewest || int'(stat_rdata[12:8]) > most))
          miss("registers", $sformatf("%s reads %0d queued frames, expected %0d to %0d", name, stat_rdata[12:8], fewest,
                                      most));
      end
    end else if (stat_rvalid !== 1'b0) begin
      miss("registers", "stat_rvalid unknown");
    end
  endfunction

  // ---------------------------------------------------------------------------
  // Drive the inputs of this cycle

  function automatic void drive_mac();
    for (int port = 0; port < GROUP_PORTS; port++) begin
      bcp_frame frame;
      bit hold;
      hold = mac_rx_valid[port] && !(prev_valid[port] && prev_ready[port]);
      if (mac_frame[port] == null && send_queue[port].size() > 0 && mac_link_ready[port] && link_want[port]) begin
        int usable;
        // an R_RDY at the pin in this cycle is not spent in it
        usable = far_credit[port] - int'(mac_rrdy[port] === 1'b1);
        frame = send_queue[port][0];
        if (frame.no_credit ? usable == 0 : usable > 0) begin
          void'(send_queue[port].pop_front());
          frame.no_credit = 0;
          mac_frame[port] = frame;
          mac_word[port] = 0;
        end
      end
      frame = mac_frame[port];
      if (frame == null) begin
        mac_rx_valid[port] = 1'b0;
        mac_rx_sof[port] = 1'b0;
        mac_rx_eof[port] = 1'b0;
        mac_rx_err[port] = 1'b0;
        continue;
      end
      if (!hold)
        mac_rx_valid[port] = !chance(gap_percent[port]);
      if (!hold && mac_word[port] == stall_word[port] && stall_cycles[port] > 0) begin
        mac_rx_valid[port] = 1'b0;
        stall_cycles[port]--;
      end
      mac_rx_data[64*port +: 64] = frame.word(mac_word[port]);
      mac_rx_sof[port] = mac_word[port] == 0;
      mac_rx_eof[port] = mac_word[port] == frame.words() - 1;
      mac_rx_bytes[3*port +: 3] = 3'(frame.word_bytes(mac_word[port]));
      mac_rx_err[port] = frame.err && mac_rx_eof[port];
    end
  endfunction

  function automatic void drive_switch_core();
    bit hold;
    hold = sw_req_valid && !(prev_req_valid && prev_req_ready);
    if (!hold) begin
      int candidates[$];
      sw_req_valid = 1'b0;
      // a request of the test, in the next cycle or in the cycle after a last row is taken
      if (request_after_eof >= 0 && prev_row_valid && prev_row_ready && prev_row_eof) begin
        request_next = request_after_eof;
        request_after_eof = -1;
      end
      if (request_next >= 0) begin
        sw_req_valid = 1'b1;
        sw_req_port = 2'(request_next);
        request_next = -1;
      end else begin
        for (int port = 0; port < GROUP_PORTS; port++)
          if (unrequested[port].size() > 0 || request_dropped_ports)
            candidates.push_back(port);
        if (candidates.size() > 0 && chance(request_percent)) begin
          sw_req_valid = 1'b1;
          case (request_order)
            ORDER_LOWEST: sw_req_port = 2'(candidates[0]);
            ORDER_CREDITS: sw_req_port = 2'(credit_ports[0]);
            default: sw_req_port = 2'(candidates[pick(0, candidates.size() - 1)]);
          endcase
          // ask again for the port of the last request, at a set chance
          if (repeat_percent > 0 && last_request >= 0 && unrequested[last_request].size() > 0)
            if (chance(repeat_percent))
              sw_req_port = 2'(last_request);
        end
      end
      if (sw_req_valid)
        last_request = sw_req_port;
    end
    sw_row_ready = chance(ready_percent);
  endfunction

  function automatic void drive_partition_ports();
    cfg_valid = 1'b0;
    cfg_write = 1'b0;
    lend_valid = 1'b0;
    if (stat_lend_ack === 1'b1)
      lend_waiting = 0;

    // one grant write at a time, waiting for its acknowledge
    if (lend_queue.size() > 0 && !lend_waiting) begin
      lend_t lend;
      lend = lend_queue.pop_front();
      lend_valid = 1'b1;
      lend_port = 2'(lend.port);
      lend_cells = COUNT_BITS'(lend.cells);
      lend_waiting = 1;
    end

    // a settings write waits while a grant write awaits its acknowledge
    if (access_queue.size() > 0) begin
      access_t access;
      bit settings;
      access = access_queue[0];
      settings = access.write && (access.offset == REG_PORT_CFG || access.offset == REG_BASE_SHARE);
      if (!settings || !lend_waiting) begin
        void'(access_queue.pop_front());
        cfg_valid = 1'b1;
        cfg_write = access.write;
        cfg_addr = {2'(access.port), 3'(access.offset)};
        cfg_wdata = access.data;
        if (!access.write) begin
          expect_read(access.port, access.offset);
        end else if (access.offset == REG_PORT_CFG) begin
          pending_field[access.port] = access.data[11:0];
          pending_login[access.port] = access.data[20:16];
          pending_flag[access.port] = 1;
          pending_unsure[access.port] = 0;
        end else if (access.offset == REG_BASE_SHARE) begin
          pending_base[access.port] = access.data[8:0];
          pending_flag[access.port] = 1;
          pending_unsure[access.port] = 0;
        end
      end
    end

    // check the hold at the partition port
    if (cfg_valid && cfg_write && (cfg_addr[2:0] == 3'(REG_PORT_CFG) || cfg_addr[2:0] == 3'(REG_BASE_SHARE))
        && (grant_unacked || lend_valid))
      miss("hold", $sformatf("settings write to port %0d while a grant write awaits its acknowledge", cfg_addr[4:3]));
    if (lend_valid)
      grant_unacked = 1;
  endfunction

  // ---------------------------------------------------------------------------
  // One cycle, on the falling edge: judge the cycle before, then drive this one

  function automatic void save_cycle();
    prev_valid = mac_rx_valid;
    prev_ready = mac_rx_ready;
    prev_sof = mac_rx_sof;
    prev_eof = mac_rx_eof;
    prev_err = mac_rx_err;
    prev_link = mac_link_ready;
    prev2_req = prev_req;
    prev_req = mac_link_req;
    prev_rrdy = mac_rrdy;
    prev_held = stat_held;
    prev_base = stat_base;
    prev_cpc = stat_cells_per_credit;
    prev_lend_valid = lend_valid;
    prev_lend_port = lend_port;
    prev_lend_cells = lend_cells;
    prev_req_valid = sw_req_valid;
    prev_req_ready = sw_req_ready;
    prev_req_port = sw_req_port;
    prev_row_valid = sw_row_valid;
    prev_row_ready = sw_row_ready;
    prev_row_data = sw_row_data;
    prev_row_sof = sw_row_sof;
    prev_row_eof = sw_row_eof;
    prev_row_bytes = sw_row_bytes;
    prev_row_port = sw_row_port;
  endfunction

  function automatic void idle_inputs();
    mac_rx_valid = '0;
    mac_rx_sof = '0;
    mac_rx_eof = '0;
    mac_rx_err = '0;
    sw_req_valid = 1'b0;
    sw_row_ready = 1'b0;
    cfg_valid = 1'b0;
    cfg_write = 1'b0;
    lend_valid = 1'b0;
  endfunction

  always @(negedge clk) begin
    bit in_reset;
    cycle++;
    in_reset = rst_history != 2'b11;
    if (in_reset) begin
      check_quiet();
      clear_state();
      prev_live = 0;
      // the last cycle of reset, whose counts the next cycle starts from
      if (rst_history == 2'b01) begin
        live_since = cycle - 1;
        check_reset_status();
        prev_live = 1;
      end
    end else begin
      if (prev_live) begin
        check_credit_cycle();
        take_words();
        apply_rrdy_credit();
        check_link();
        check_switch_core();
        check_status();
      end
      prev_live = 1;
    end

    // drive this cycle
    if (reset_hold) begin
      rst_n = 1'b0;
    end else begin
      rst_n = 1'b1;
    end
    if (in_reset || reset_hold) begin
      idle_inputs();
      // With reset_end_access, the queued accesses start in the first cycle in which the
      // partition is out of the reset that it registers once.
      if (reset_end_access && !reset_hold && rst_history == 2'b01) begin
        drive_partition_ports();
        reset_end_access = 0;
      end
    end else begin
      drive_mac();
      drive_switch_core();
      drive_partition_ports();
    end
    for (int port = 0; port < GROUP_PORTS; port++)
      mac_link_req[port] = link_want[port];
    rst_history = {rst_history[0], rst_n};
    save_cycle();
  end

  // Count the R_RDYs at the pins, and clear the count of a link that fell.
  // The far end may spend an R_RDY from the cycle after its pulse.
  function automatic void apply_rrdy_credit();
    for (int port = 0; port < GROUP_PORTS; port++) begin
      if (mac_rrdy[port] === 1'b1) begin
        rrdy_seen++;
        far_credit[port]++;
        credit[port]++;
      end
      if (prev_link[port] && !prev_req[port]) begin
        credit[port] = 0;
        far_credit[port] = 0;
      end
      if (!mac_link_ready[port] && mac_link_req[port])
        pending_unsure[port] = 1;
    end
  endfunction

  // ---------------------------------------------------------------------------
  // Test steps, run on rising edges

  task automatic cycles(int count);
    repeat (count) @(posedge clk);
  endtask

  task automatic core_reset(int length);
    reset_hold = 1;
    cycles(length);
    reset_hold = 0;
    cycles(3);
  endtask

  function automatic bcp_frame make_frame(int port, int bytes, bit err = 0);
    bcp_frame frame;
    frame = new(port, seq[port]++, bytes, err);
    return frame;
  endfunction

  // Frame sizes avoid one cell less than a credit, since a frame end then
  // returns one cell and its fall of the held cells looks like a release.
  function automatic int frame_bytes(int port, int low, int high);
    int bytes;
    int cpc;
    cpc = cells_per_credit(pending_field[port]);
    bytes = pick(low, high);
    if (frame_cells(bytes) == cpc - 1)
      bytes = (bytes > CELL_BYTES) ? bytes - CELL_BYTES : bytes + CELL_BYTES;
    return bytes;
  endfunction

  // login credits that fit a base share, at most a limit
  function automatic int fit_login(int base, int field, int most);
    int login;
    login = base / cells_per_credit(field);
    if (login > most)
      login = most;
    return (login < 1) ? 1 : login;
  endfunction

  // Frames of whole rows, four words a row, make the full load of a port.
  function automatic int whole_rows(int port, int low, int high);
    int bytes;
    bytes = frame_bytes(port, low * ROW_BYTES, high * ROW_BYTES);
    return ((bytes + ROW_BYTES - 1) / ROW_BYTES) * ROW_BYTES - pick(0, 7);
  endfunction

  task automatic send(int port, int bytes, bit err = 0, bit no_credit = 0);
    bcp_frame frame;
    frame = make_frame(port, bytes, err);
    frame.no_credit = no_credit;
    send_queue[port].push_back(frame);
  endtask

  task automatic write_register(int port, int offset, bit [31:0] value);
    access_t access;
    access.write = 1;
    access.port = port;
    access.offset = offset;
    access.data = value;
    access_queue.push_back(access);
    while (access_queue.size() > 0)
      cycles(1);
    cycles(1);
  endtask

  task automatic read_register(int port, int offset);
    access_t access;
    access.write = 0;
    access.port = port;
    access.offset = offset;
    access.data = 0;
    access_queue.push_back(access);
    while (access_queue.size() > 0)
      cycles(1);
    cycles(2);
  endtask

  task automatic lend(int port, int cells);
    lend_t grant_write;
    grant_write.port = port;
    grant_write.cells = cells;
    lend_queue.push_back(grant_write);
  endtask

  task automatic wait_lends();
    while (lend_queue.size() > 0 || lend_waiting)
      cycles(1);
    cycles(1);
  endtask

  task automatic link_up(int port);
    longint start;
    link_want[port] = 1;
    start = cycle;
    while (mac_link_ready[port] !== 1'b1 && cycle - start < LINK_TIMEOUT)
      cycles(1);
    if (mac_link_ready[port] !== 1'b1) begin
      int free_cells;
      free_cells = CELLS;
      for (int other = 0; other < GROUP_PORTS; other++)
        free_cells -= held_of(stat_held, other);
      miss("link", $sformatf("port %0d: link not up %0d cycles after its request (%0d login credits of %0d cells, base share %0d written and %0d in effect, grant %0d, %0d frames held, %0d free)",
                             port, LINK_TIMEOUT, pending_login[port], cells_per_credit(pending_field[port]),
                             pending_base[port], held_of(stat_base, port), grant[port], held_frames[port].size(), free_cells));
    end
  endtask

  task automatic link_down(int port);
    while (send_queue[port].size() > 0 || mac_frame[port] != null)
      cycles(1);
    link_want[port] = 0;
    cycles(2);
    if (mac_link_ready[port] !== 1'b0)
      miss("link", $sformatf("port %0d: link still up after its request fell", port));
  endtask

  function automatic bit all_sent();
    for (int port = 0; port < GROUP_PORTS; port++)
      if (send_queue[port].size() > 0 || mac_frame[port] != null)
        return 0;
    return 1;
  endfunction

  function automatic bit all_drained();
    if (!all_sent() || requests.size() > 0 || sw_row_valid)
      return 0;
    for (int port = 0; port < GROUP_PORTS; port++)
      if (held_frames[port].size() > 0 || good_ended[port].size() > 0 || unrequested[port].size() > 0)
        return 0;
    return 1;
  endfunction

  // wait until every frame is sent and read, with requests on
  task automatic drain(string what);
    longint start;
    int saved_request;
    int saved_ready;
    saved_request = request_percent;
    saved_ready = ready_percent;
    if (request_percent == 0)
      request_percent = 60;
    if (ready_percent < 50)
      ready_percent = 80;
    start = cycle;
    while (!all_drained() && cycle - start < DRAIN_TIMEOUT)
      cycles(1);
    if (!all_drained())
      miss("frames", $sformatf("%s: frames not all read %0d cycles later", what, DRAIN_TIMEOUT));
    request_percent = saved_request;
    ready_percent = saved_ready;
    cycles(8);
  endtask

  task automatic read_port_status();
    for (int port = 0; port < GROUP_PORTS; port++)
      for (int offset = 0; offset < 8; offset++)
        read_register(port, offset);
  endtask

  task automatic wait_sent();
    while (!all_sent())
      cycles(1);
  endtask

  task automatic all_links_up();
    for (int port = 0; port < GROUP_PORTS; port++)
      link_want[port] = 1;
    for (int port = 0; port < GROUP_PORTS; port++)
      link_up(port);
  endtask

  // ---------------------------------------------------------------------------
  // Tests

  // mixed frames on all ports at full rate
  task automatic test_workload();
    ready_percent = 100;
    request_percent = 100;
    all_links_up();
    full_rate = 1;
    for (int round = 0; round < 60; round++)
      for (int port = 0; port < GROUP_PORTS; port++)
        send(port, whole_rows(port, 1, 66));
    wait_sent();
    full_rate = 0;
    for (int round = 0; round < 20; round++)
      for (int port = 0; port < GROUP_PORTS; port++)
        send(port, frame_bytes(port, 28, 2140));
    drain("workload");
    read_port_status();
  endtask

  // one-row frames, links with more credits
  task automatic test_one_row();
    for (int port = 0; port < GROUP_PORTS; port++)
      write_register(port, REG_PORT_CFG, (12 << 16) | 256);
    all_links_up();
    ready_percent = 100;
    request_percent = 100;
    full_rate = 1;
    for (int round = 0; round < 300; round++)
      for (int port = 0; port < GROUP_PORTS; port++)
        send(port, ROW_BYTES - pick(0, 7));
    wait_sent();
    full_rate = 0;
    for (int round = 0; round < 100; round++)
      for (int port = 0; port < GROUP_PORTS; port++)
        send(port, pick(1, 32));
    drain("one row");
    read_port_status();
  endtask

  // The pool binds before the shares: grants beyond what the ledger would lend
  // and slow reads keep the free cells near one credit, so releases meet R_RDY
  // decisions.
  task automatic test_pool();
    for (int port = 0; port < GROUP_PORTS; port++) begin
      write_register(port, REG_PORT_CFG, (6 << 16) | 1000);
      lend(port, 150);
    end
    wait_lends();
    all_links_up();
    ready_percent = 30;
    request_percent = 20;
    for (int round = 0; round < 80; round++)
      for (int port = 0; port < GROUP_PORTS; port++)
        send(port, frame_bytes(port, 100, 1100));
    wait_sent();
    drain("pool");
    read_port_status();
    note($sformatf("pool: %0d decisions turned on a release in their cycle", release_decisions));
    if (release_decisions == 0)
      miss("rrdy", "no R_RDY decision turned on a release in its cycle");
  endtask

  // grants grown, cut below the held cells and regrown in mid-traffic
  task automatic test_grants();
    for (int port = 0; port < GROUP_PORTS; port++) begin
      write_register(port, REG_PORT_CFG, (10 << 16) | 500);
      write_register(port, REG_BASE_SHARE, 20);
      lend(port, 40);
    end
    wait_lends();
    all_links_up();
    ready_percent = 70;
    request_percent = 50;
    for (int round = 0; round < 40; round++) begin
      for (int port = 0; port < GROUP_PORTS; port++)
        send(port, frame_bytes(port, 40, 600));
      for (int step = 0; step < 3; step++) begin
        int port;
        port = pick(0, GROUP_PORTS - 1);
        lend(port, chance(30) ? 0 : pick(0, 40));
        cycles(pick(1, 30));
      end
      if (round % 8 == 7) begin
        for (int port = 0; port < GROUP_PORTS; port++)
          lend(port, 0);
        request_percent = 0;
        cycles(100);
        request_percent = 50;
      end
      cycles(pick(10, 60));
    end
    for (int port = 0; port < GROUP_PORTS; port++)
      lend(port, 30);
    wait_lends();
    drain("grants");
    read_port_status();
    note($sformatf("grants: %0d decisions in a grant write's cycle, %0d with the port over its limit", lend_decisions,
                   cut_decisions));
  endtask

  // errored, cut and uncredited frames, and frames of exactly one credit
  task automatic test_discards();
    write_register(1, REG_PORT_CFG, (4 << 16) | 100);
    write_register(2, REG_PORT_CFG, (6 << 16) | 400);
    write_register(3, REG_PORT_CFG, (3 << 16) | 3000);
    all_links_up();
    ready_percent = 90;
    request_percent = 0;
    for (int round = 0; round < 12; round++) begin
      for (int port = 0; port < GROUP_PORTS; port++) begin
        int cpc;
        cpc = cells_per_credit(pending_field[port]);
        case (pick(0, 5))
          0: send(port, frame_bytes(port, 20, CELL_BYTES * cpc), 1);
          1: send(port, CELL_BYTES * cpc + pick(1, 300));
          2: send(port, CELL_BYTES * cpc);
          3: send(port, pick(1, 60), chance(50));
          default: send(port, frame_bytes(port, 20, CELL_BYTES * cpc));
        endcase
      end
      if (round % 3 == 1)
        request_percent = 40;
      if (round % 3 == 2) begin
        wait_sent();
        request_percent = 0;
        cycles(40);
      end
    end
    drain("discards");
    read_port_status();

    // An oversize frame that stops at the edge of its credit is not cut
    // until its next word, so the discard count holds through the stop.
    for (int port = 0; port < GROUP_PORTS; port++) begin
      stall_word[port] = CELL_BYTES * cells_per_credit(pending_field[port]) / 8;
      stall_cycles[port] = 40;
      send(port, CELL_BYTES * cells_per_credit(pending_field[port]) + 100);
      while (!(mac_frame[port] != null && mac_word[port] == stall_word[port]))
        cycles(1);
      cycles(8);
      read_register(port, REG_COUNTS);
      while (stall_cycles[port] > 0)
        cycles(1);
      drain("stopped frame");
      read_register(port, REG_COUNTS);
      stall_word[port] = -1;
    end

    // cut frames of port 1 end among the short frames of the other ports
    request_percent = 100;
    for (int round = 0; round < 80; round++)
      for (int port = 0; port < GROUP_PORTS; port++)
        send(port, (port == 1) ? pick(CELL_BYTES + 1, 3 * CELL_BYTES) : pick(1, 64));
    drain("cut ends");
    read_port_status();

    // Frames started with no credit. Frames of a whole credit each fill the
    // base share, so no R_RDY comes back until they are read.
    request_percent = 0;
    for (int port = 0; port < GROUP_PORTS; port++) begin
      link_down(port);
      write_register(port, REG_BASE_SHARE, pending_login[port] * cells_per_credit(pending_field[port]));
      link_up(port);
    end
    for (int port = 0; port < GROUP_PORTS; port++)
      for (int frame = 0; frame < active_login[port] + 2; frame++)
        send(port, (frame < active_login[port]) ? CELL_BYTES * cells_per_credit(pending_field[port]) : pick(20, 200), 0,
             frame >= active_login[port]);
    wait_sent();
    cycles(30);
    request_dropped_ports = 1;
    request_percent = 50;
    drain("no credit");
    request_dropped_ports = 0;
    cycles(20);
    read_port_status();
  endtask

  // settings written in mid-traffic while grant writes are in flight
  task automatic test_settings();
    int fields[5] = '{100, 300, 1000, 2112, 3000};
    all_links_up();
    ready_percent = 80;
    request_percent = 60;
    for (int round = 0; round < 16; round++) begin
      int port;
      int base;
      int field;
      port = round % GROUP_PORTS;
      for (int other = 0; other < GROUP_PORTS; other++)
        send(other, frame_bytes(other, 30, 900));
      base = pick(20, 50);
      field = fields[pick(0, 4)];
      lend(port, pick(0, 10));
      write_register(port, REG_BASE_SHARE, base);
      lend(port ^ 1, pick(0, 10));
      write_register(port, REG_PORT_CFG, (fit_login(base, field, 8) << 16) | field);
      read_register(port, REG_CREDITS);
      read_register(port, REG_PORT_CFG);
      read_register(port, REG_BASE_SHARE);
      wait_sent();
      link_down(port);
      link_up(port);
      read_register(port, REG_CREDITS);
      cycles(pick(20, 80));
    end
    drain("settings");

    // login credits past the descriptor depth hold the link down
    write_register(2, REG_BASE_SHARE, 30);
    write_register(2, REG_PORT_CFG, ((DESC_DEPTH + 1) << 16) | 100);
    link_down(2);
    link_want[2] = 1;
    cycles(300);
    if (mac_link_ready[2] !== 1'b0)
      miss("link", $sformatf("port 2 up with %0d login credits", DESC_DEPTH + 1));
    read_register(2, REG_CREDITS);

    // Drop the request before the write, so that the port comes up on the new
    // setting in a bring-up of its own. A port that waits with its request high
    // takes it as well (test=bring_up_retry), unless the write arrives in the
    // cycle that decides the bring-up, and then it waits for the next one.
    link_want[2] = 0;
    cycles(4);
    write_register(2, REG_PORT_CFG, (DESC_DEPTH << 16) | 100);
    link_up(2);

    // writes to read-only registers change nothing
    for (int offset = 2; offset < 8; offset++)
      write_register(1, offset, 32'hffff_ffff);
    for (int port = 0; port < GROUP_PORTS; port++)
      for (int offset = 0; offset < 8; offset++)
        read_register(port, offset);
  endtask

  // the sum of what the other ports may hold, each the larger of its base share plus grant and its held cells
  function automatic int commitments(int except_port);
    int total;
    total = 0;
    for (int port = 0; port < GROUP_PORTS; port++) begin
      int limit;
      limit = held_of(stat_base, port) + grant[port];
      if (port != except_port)
        total += (held_of(stat_held, port) > limit) ? held_of(stat_held, port) : limit;
    end
    return total;
  endfunction

  // A larger base share waits until the group's commitments fit the pool
  task automatic test_base_share();
    int room;

    // Port 0 fills base share and grant with frames of a whole credit, and
    // its grant is then cut, so it counts at its held cells.
    for (int port = 0; port < GROUP_PORTS; port++)
      write_register(port, REG_BASE_SHARE, 60);
    lend(0, 10);
    lend(1, 5);
    wait_lends();
    all_links_up();
    ready_percent = 80;
    request_percent = 0;
    for (int frame = 0; frame < 6; frame++)
      send(0, CELL_BYTES * cells_per_credit(pending_field[0]));
    cycles(300);
    lend(0, 0);
    wait_lends();
    read_register(0, REG_CELLS);

    // port 3 asks for one cell more than the pool has room for, then for exactly the room
    link_down(3);
    cycles(4);
    room = CELLS - commitments(3);
    note($sformatf("base share: %0d cells of room for port 3", room));
    write_register(3, REG_BASE_SHARE, room + 1);
    link_want[3] = 1;
    cycles(300);
    if (mac_link_ready[3] !== 1'b0)
      miss("link", $sformatf("port 3 came up with a base share of %0d, one cell over the pool", room + 1));
    read_register(3, REG_CREDITS);
    write_register(3, REG_BASE_SHARE, room);
    link_up(3);

    // writing the old value back ends a wait
    link_down(2);
    write_register(2, REG_BASE_SHARE, 200);
    link_want[2] = 1;
    cycles(200);
    if (mac_link_ready[2] !== 1'b0)
      miss("link", "port 2 came up with a base share of 200");
    write_register(2, REG_BASE_SHARE, 60);
    link_up(2);
    drain("base share");

    // A larger base share must wait also when it is written as the port
    // becomes free to leave link down. Port 2's request falls for one cycle,
    // and the write lands with the rising request, in the cycle in which the
    // reservation is returned, or in the cycle after it.
    for (int offset = 0; offset < 2; offset++) begin
      int base;
      base = CELLS - commitments(2) - grant[2] + 1;
      note($sformatf("base share: port 2 asks for %0d cells, one over the room, %0d cycles after its request rises", base, offset));
      link_want[2] = 0;
      cycles(1);
      link_want[2] = 1;
      cycles(offset);
      write_register(2, REG_BASE_SHARE, base);
      cycles(200);
      if (mac_link_ready[2] !== 1'b0)
        miss("link", $sformatf("port 2 came up with a base share of %0d written %0d cycles after its request rose, one cell over the pool",
                               base, offset));
      read_register(2, REG_CREDITS);
      write_register(2, REG_BASE_SHARE, 60);
      link_up(2);
    end
    read_port_status();
  endtask

  // links taken down and up with frames stored, and bring-ups abandoned
  task automatic test_link();
    int claims;
    all_links_up();
    ready_percent = 80;
    request_percent = 0;
    for (int round = 0; round < 10; round++) begin
      int port;
      port = pick(0, GROUP_PORTS - 1);
      for (int frame = 0; frame < 3; frame++)
        send(port, frame_bytes(port, 40, 1500));
      wait_sent();
      link_down(port);
      read_register(port, REG_CELLS);
      read_register(port, REG_CREDITS);

      // a request with frames stored waits, and one dropped early is abandoned
      link_want[port] = 1;
      cycles(pick(2, 60));
      if (mac_link_ready[port] === 1'b1 && held_frames[port].size() > 0)
        miss("link", $sformatf("port %0d: link up with frames stored", port));
      link_want[port] = 0;
      cycles(pick(1, 4));
      request_percent = 70;
      drain("link");
      request_percent = 0;
      for (int attempt = 0; attempt < 3; attempt++) begin
        link_want[port] = 1;
        cycles(pick(1, 6));
        link_want[port] = 0;
        cycles(pick(1, 6));
      end
      if (chance(50)) begin
        int field;
        field = pick(60, 2112);
        write_register(port, REG_PORT_CFG, (fit_login(pending_base[port], field, 10) << 16) | field);
      end
      link_up(port);
      read_register(port, REG_CREDITS);
    end
    drain("link");

    // Abandon bring-ups of port 1 after one to six cycles of request, one of
    // which falls in the cycle of the bring-up decision, and read the credit
    // count each time with the link down.
    link_down(1);
    cycles(4);
    claims = abandoned_claims;
    for (int length = 1; length <= 6; length++) begin
      link_want[1] = 1;
      cycles(length);
      link_want[1] = 0;
      cycles(4);
      read_register(1, REG_CREDITS);
    end
    note($sformatf("link: %0d bring-ups of port 1 abandoned in the cycle of their decision", abandoned_claims - claims));
    if (abandoned_claims == claims)
      miss("link", "no bring-up of port 1 abandoned in the cycle of its decision");
    link_up(1);
    read_port_status();
  endtask

  // the descriptor depth binds: DESC_DEPTH credits of one-cell frames, nothing read
  task automatic test_depth();
    for (int port = 0; port < GROUP_PORTS; port++)
      write_register(port, REG_PORT_CFG, (DESC_DEPTH << 16) | 100);
    all_links_up();
    ready_percent = 100;
    request_percent = 0;
    for (int round = 0; round < 30; round++)
      for (int port = 0; port < GROUP_PORTS; port++)
        send(port, pick(1, 128), chance(10));
    cycles(400);
    read_port_status();
    request_percent = 20;
    cycles(300);
    request_percent = 0;
    for (int round = 0; round < 20; round++)
      for (int port = 0; port < GROUP_PORTS; port++)
        send(port, pick(1, 128));
    cycles(300);
    drain("depth");
    read_port_status();
  endtask

  // rows held back by the switch core, a full request queue and dropped requests
  task automatic test_rows();
    all_links_up();
    request_percent = 100;
    request_dropped_ports = 1;
    for (int phase = 0; phase < 4; phase++) begin
      ready_percent = (phase == 0) ? 10 : (phase == 1) ? 50 : (phase == 2) ? 95 : 100;
      for (int round = 0; round < 15; round++)
        for (int port = 0; port < GROUP_PORTS; port++)
          send(port, frame_bytes(port, 1, 700), chance(10));
      wait_sent();
      cycles(200);
    end
    request_dropped_ports = 0;
    drain("rows");
    read_port_status();
  endtask

  // core resets in mid-traffic, down to one cycle long
  task automatic test_reset();
    int lengths[4] = '{1, 2, 5, 17};
    for (int round = 0; round < 4; round++) begin
      write_register(round, REG_PORT_CFG, (8 << 16) | 600);
      lend(round, 20);
      all_links_up();
      ready_percent = 60;
      request_percent = 50;
      for (int frame = 0; frame < 10; frame++)
        for (int port = 0; port < GROUP_PORTS; port++)
          send(port, frame_bytes(port, 30, 900));
      cycles(pick(100, 300));
      for (int port = 0; port < GROUP_PORTS; port++)
        send_queue[port].delete();
      core_reset(lengths[round]);
      read_port_status();
    end
    all_links_up();
    for (int frame = 0; frame < 10; frame++)
      for (int port = 0; port < GROUP_PORTS; port++)
        send(port, frame_bytes(port, 30, 900));
    drain("reset");
    read_port_status();
  endtask

  // Settings of every port written, used and left pending, a core reset in mid-traffic, a
  // PORT_CFG write in the first cycle in which the partition is out of its reset, every
  // register read back in the cycles after it, and the links brought up and run on the
  // settings in effect after the reset (Interface specification, Resets, Registers and
  // Link bring-up).
  task automatic test_core_reset_settings();
    int fields[GROUP_PORTS] = '{500, 1200, 200, 1800};
    int logins[GROUP_PORTS] = '{5, 2, 8, 4};
    int bases[GROUP_PORTS] = '{40, 30, 20, 90};
    int grants[GROUP_PORTS] = '{20, 15, 10, 25};
    access_t access;
    int limited;

    // every setting away from its reset value and different on every port
    for (int port = 0; port < GROUP_PORTS; port++) begin
      write_register(port, REG_PORT_CFG, (logins[port] << 16) | fields[port]);
      write_register(port, REG_BASE_SHARE, bases[port]);
      lend(port, grants[port]);
    end
    wait_lends();
    all_links_up();
    ready_percent = 50;
    request_percent = 40;
    for (int frame = 0; frame < 12; frame++)
      for (int port = 0; port < GROUP_PORTS; port++)
        send(port, frame_bytes(port, 30, 2100));
    cycles(600);

    // new settings on ports 0 and 2 in mid-traffic, pending at the reset
    write_register(0, REG_PORT_CFG, (6 << 16) | 300);
    write_register(0, REG_BASE_SHARE, 35);
    write_register(2, REG_PORT_CFG, (3 << 16) | 900);
    write_register(2, REG_BASE_SHARE, 50);
    read_register(0, REG_CREDITS);
    read_register(2, REG_CREDITS);
    cycles(100);

    // The core reset in mid-traffic, with the MACs dropping their link requests as they
    // reinitialize their links. A PORT_CFG write of port 1 starts in the first cycle out
    // of reset, and a read of every register of every port follows in each cycle after it.
    note("core reset in mid-traffic, then a PORT_CFG write in the first cycle out of reset and every register read");
    for (int port = 0; port < GROUP_PORTS; port++) begin
      send_queue[port].delete();
      link_want[port] = 0;
    end
    reset_hold = 1;
    cycles(3);
    access.write = 1;
    access.port = 1;
    access.offset = REG_PORT_CFG;
    access.data = (7 << 16) | 700;
    access_queue.push_back(access);
    for (int port = 0; port < GROUP_PORTS; port++)
      for (int offset = 0; offset < 8; offset++) begin
        access.write = 0;
        access.port = port;
        access.offset = offset;
        access.data = 0;
        access_queue.push_back(access);
      end
    reset_end_access = 1;
    reset_hold = 0;
    while (access_queue.size() > 0 && cycle < watchdog_cycles)
      cycles(1);
    cycles(2);
    if (reset_end_access)
      miss("registers", "no access started in the first cycle out of reset");

    // The links come up on the settings in effect after the reset, with no grant.
    note("links brought up on the settings in effect after the core reset");
    all_links_up();
    for (int port = 0; port < GROUP_PORTS; port++) begin
      read_register(port, REG_CREDITS);
      read_register(port, REG_CELLS);
    end

    // Slow reads let the held cells reach base share plus grant, where R_RDYs stop.
    limited = cut_decisions;
    ready_percent = 30;
    request_percent = 20;
    for (int frame = 0; frame < 12; frame++)
      for (int port = 0; port < GROUP_PORTS; port++)
        send(port, frame_bytes(port, 30, 2100));
    wait_sent();
    note($sformatf("core reset settings: %0d decisions after the reset with a port at its limit", cut_decisions - limited));
    if (cut_decisions == limited)
      miss("rrdy", "no R_RDY decision after the reset met a port at its limit");
    drain("core reset settings");
    read_port_status();
  endtask

  // Three extra rows at full load on ports whose word phases differ. The extra
  // rows stay in the staged rows, so a full port at the last word of a row
  // often meets another full port, and it must be written first.
  task automatic test_urgent_row();
    int rows[GROUP_PORTS] = '{7, 16, 6, 8};
    for (int port = 0; port < GROUP_PORTS; port++)
      write_register(port, REG_PORT_CFG, (12 << 16) | 484);
    all_links_up();
    ready_percent = 100;
    request_percent = 100;

    // shift the word phase of each port with a first frame of five to eight words
    for (int port = 0; port < GROUP_PORTS; port++)
      send(port, ROW_BYTES + 8 * ((3 * port + 3) % 4) + 8);

    // add one row on ports 0, 1 and 2 with a frame of one word and one of three
    for (int round = 0; round < 200; round++)
      for (int port = 0; port < GROUP_PORTS; port++) begin
        if (round % 8 == 7 && round / 8 == port && port < 3) begin
          send(port, 8);
          send(port, 24);
        end
        send(port, rows[port] * ROW_BYTES);
      end
    full_rate = 1;
    cycles(3000);
    full_rate = 0;
    for (int port = 0; port < GROUP_PORTS; port++)
      send_queue[port].delete();
    drain("urgent row");
    read_port_status();
  endtask

  // everything at random
  task automatic test_random();
    all_links_up();
    for (int round = 0; round < 30; round++) begin
      int port;
      port = pick(0, GROUP_PORTS - 1);
      ready_percent = pick(20, 100);
      request_percent = pick(10, 100);
      for (int other = 0; other < GROUP_PORTS; other++) begin
        gap_percent[other] = pick(0, 40);
        for (int frame = 0; frame < 4; frame++)
          send(other, frame_bytes(other, 1, 2400), chance(8));
      end
      lend(port, pick(0, 10));
      if (chance(30)) begin
        wait_sent();
        link_down(port);
        if (chance(50)) begin
          int field;
          field = pick(1, 2200);
          write_register(port, REG_PORT_CFG, (fit_login(pending_base[port], field, 12) << 16) | field);
        end else begin
          int base;
          base = pick(30, pending_base[port]);
          write_register(port, REG_BASE_SHARE, base);
          write_register(port, REG_PORT_CFG, (fit_login(base, pending_field[port], 12) << 16) | pending_field[port]);
        end
        link_up(port);
      end
      read_register(port, pick(0, 7));
      cycles(pick(50, 300));
    end
    drain("random");
    read_port_status();
  endtask

  // Frames cut at one credit on port 0, and frames of whole rows at full load
  // on ports 1 to 3. Each cut frame is closed once its rows are written, and in
  // the cycle of the close no frame end of another port can be written.
  task automatic test_arbiter_blocked();
    int rows[GROUP_PORTS] = '{0, 13, 4, 4};
    int frames;
    int closes;
    int lost;
    longint words;
    longint start;
    longint span;
    bit closing;
    frames = 300;
    for (int port = 0; port < GROUP_PORTS; port++)
      write_register(port, REG_PORT_CFG, (12 << 16) | 484);
    all_links_up();
    ready_percent = 100;
    request_percent = 100;

    // keep every far end busy before the window opens
    for (int frame = 0; frame < frames; frame++)
      send(0, cells_per_credit(484) * CELL_BYTES + 32);
    for (int port = 1; port < GROUP_PORTS; port++)
      repeat (2)
        send(port, rows[port] * ROW_BYTES);
    cycles(8);

    // Judge each cycle: port 0 may hold mac_rx_ready low only between the last
    // word of a cut frame and the next word, the others never.
    closes = 0;
    lost = 0;
    words = 0;
    closing = 0;
    start = cycle;
    while (send_queue[0].size() > 0) begin
      for (int port = 1; port < GROUP_PORTS; port++)
        if (send_queue[port].size() < 2)
          send(port, rows[port] * ROW_BYTES);
      cycles(1);
      for (int port = 0; port < GROUP_PORTS; port++) begin
        if (!prev_valid[port])
          miss("rate", $sformatf("port %0d offered no word at full load", port));
        else if (!prev_ready[port] && !(port == 0 && closing))
          miss("rate", $sformatf("port %0d stalled at full load", port));
        if (prev_valid[port] && prev_ready[port])
          words++;
      end
      if (prev_valid[0] && !prev_ready[0])
        lost++;
      if (prev_valid[0] && prev_ready[0]) begin
        closing = prev_eof[0];
        closes += int'(prev_eof[0]);
      end
    end
    span = cycle - start;

    // every word time lost is one in which port 0 waits for a close
    note($sformatf("arbiter_blocked: %0d of %0d words in %0d cycles (%.4f GB/s), %0d cut frames closed, %0d word times lost to closes",
                   words, GROUP_PORTS * span, span, real'(words) * 8.0 / (real'(span) * period_ns), closes, lost));
    if (words + lost != GROUP_PORTS * span)
      miss("rate", $sformatf("%0d words and %0d closing cycles in %0d port-cycles", words, lost, GROUP_PORTS * span));
    if (closes < frames - 2)
      miss("rate", $sformatf("only %0d cut frames closed in the window", closes));
    for (int port = 1; port < GROUP_PORTS; port++)
      send_queue[port].delete();
    drain("arbiter blocked");
    read_port_status();
  endtask

  // Wait a few cycles for a port to come up on settings written while its request stays high.
  task automatic expect_retry(int port, string what);
    longint start;
    start = cycle;
    while (mac_link_ready[port] !== 1'b1 && cycle - start < RETRY_CYCLES)
      cycles(1);
    if (mac_link_ready[port] !== 1'b1)
      miss("link", $sformatf("port %0d: link not up %0d cycles after %s (%0d login credits of %0d cells, base share %0d written and %0d in effect, %0d cells per credit in effect)",
                             port, RETRY_CYCLES, what, pending_login[port], cells_per_credit(pending_field[port]),
                             pending_base[port], held_of(stat_base, port), cpc_of(stat_cells_per_credit, port)));
    else
      note($sformatf("bring-up retry: port %0d up %0d cycles after %s", port, cycle - start, what));
  endtask

  // Ports refused at bring-up for settings that cannot fit, and a port that waits there for
  // free cells, come up on PORT_CFG and BASE_SHARE writes made while their requests stay
  // high (Interface specification, Link bring-up and Registers).
  task automatic test_bring_up_retry();
    int free_cells;
    request_percent = 0;

    // refuse port 1 for more login credits than DESC_DEPTH and port 2 for more cells than its base share
    note("bring-up retry: ports 1 and 2 refused for their settings");
    write_register(1, REG_BASE_SHARE, 40);
    write_register(1, REG_PORT_CFG, ((DESC_DEPTH + 1) << 16) | 100);
    write_register(2, REG_BASE_SHARE, 40);
    write_register(2, REG_PORT_CFG, (5 << 16) | 2112);
    link_want[1] = 1;
    link_want[2] = 1;
    cycles(400);
    for (int port = 1; port <= 2; port++)
      if (mac_link_ready[port] !== 1'b0)
        miss("link", $sformatf("port %0d came up with %0d login credits of %0d cells", port, pending_login[port],
                               cells_per_credit(pending_field[port])));
    write_register(1, REG_PORT_CFG, (DESC_DEPTH << 16) | 100);
    expect_retry(1, $sformatf("a PORT_CFG write of %0d login credits", DESC_DEPTH));
    write_register(2, REG_PORT_CFG, (2 << 16) | 2112);
    expect_retry(2, "a PORT_CFG write of 2 login credits");

    // refuse port 0 for 68 cells in a base share of 64 until its base share grows
    note("bring-up retry: port 0 refused for its base share");
    write_register(0, REG_PORT_CFG, (4 << 16) | 2112);
    link_want[0] = 1;
    cycles(300);
    if (mac_link_ready[0] !== 1'b0)
      miss("link", "port 0 came up with 68 login cells in a base share of 64");
    write_register(0, REG_BASE_SHARE, 70);
    expect_retry(0, "a BASE_SHARE write of 70");

    // Fill port 0's base share and grant with frames of a whole credit that are not
    // read, which leaves 28 free cells, fewer than the 51 that port 3 asks for.
    note("bring-up retry: port 3 waits for free cells");
    lend(0, 100);
    wait_lends();
    for (int frame = 0; frame < 6; frame++)
      send(0, CELL_BYTES * cells_per_credit(pending_field[0]));
    wait_sent();
    cycles(100);
    free_cells = CELLS;
    for (int port = 0; port < GROUP_PORTS; port++)
      free_cells -= held_of(stat_held, port);
    note($sformatf("bring-up retry: %0d cells free", free_cells));
    link_want[3] = 1;
    cycles(200);
    if (mac_link_ready[3] !== 1'b0)
      miss("link", $sformatf("port 3 came up with %0d login cells and %0d cells free", 3 * cells_per_credit(pending_field[3]),
                             free_cells));

    // apply a smaller base share while port 3 waits, then bring it up on fewer login credits
    write_register(3, REG_BASE_SHARE, 40);
    cycles(RETRY_CYCLES);
    if (mac_link_ready[3] !== 1'b0)
      miss("link", "port 3 came up with 51 login cells in a base share of 40");
    if (held_of(stat_base, 3) != 40)
      miss("link", $sformatf("port 3: base share %0d in effect %0d cycles after a BASE_SHARE write of 40 while it waits",
                             held_of(stat_base, 3), RETRY_CYCLES));
    write_register(3, REG_PORT_CFG, (1 << 16) | 2112);
    expect_retry(3, "a PORT_CFG write of 1 login credit");
    drain("bring-up retry");
    read_port_status();
  endtask

  // A row of port 0 held at the switch-core port while ports 1 to 3 start
  // frames of 512 bytes at full rate with credit in hand. The streams go on
  // into their cells, and the frames end and are credited while the row
  // still waits (Interface specification, Receive stream and Switch core).
  task automatic test_row_held();
    longint start;
    bit credited;
    all_links_up();
    ready_percent = 0;
    request_percent = 100;

    // request port 0's frame and hold its row 0
    send(0, pick(100, 1000));
    while (!(sw_row_valid === 1'b1))
      cycles(1);
    cycles(pick(20, 40));

    // start the three frames and judge every cycle until they are credited
    note("row_held: row 0 of port 0 waits, ports 1 to 3 start frames of 512 bytes");
    for (int port = 1; port < GROUP_PORTS; port++)
      send(port, 512);
    full_rate = 1;
    start = cycle;
    credited = 0;
    while (!credited && cycle - start < 400) begin
      cycles(1);
      credited = all_sent();
      for (int port = 1; port < GROUP_PORTS; port++)
        if (good_ended[port].size() > 0)
          credited = 0;
    end
    full_rate = 0;
    if (!credited)
      miss("rate", $sformatf("frames of ports 1 to 3 not all credited %0d cycles after they started, with a row held",
                             cycle - start));
    else
      note($sformatf("row_held: frames of ports 1 to 3 credited %0d cycles after they started", cycle - start));
    if (sw_row_valid !== 1'b1 || head_rows_out() != 0)
      miss("frames", "row 0 of port 0 no longer waits at the end of the stall");
    ready_percent = 100;
    drain("row held");
    read_port_status();
  endtask

  // Discarded frames of 1 to 15 cells end while a frame of 2,176 bytes of port 0
  // is read, on port 1 or just ahead of a frame of 32 bytes of port 2. That frame
  // is requested in the cycle after the long frame's last row is taken, or while
  // the long frame is read, and its row 0 must be valid four cycles after the
  // request or right after the long frame (Interface specification, Switch
  // core). Then discarded frames end on ports 1 and 2 while a backlog of ports 0
  // and 3 is read at full rate, and each must be released before the backlog is.
  task automatic test_discard_reads();
    int checked;
    all_links_up();
    ready_percent = 100;
    request_percent = 0;
    checked = latency_checks;
    for (int cells = 1; cells <= 15; cells++)
      for (int place = 0; place < 2; place++)
        for (int queued_request = 0; queued_request < 2; queued_request++) begin
          int port;
          int bytes;
          longint start;
          port = (place == 0) ? 1 : 2;
          bytes = (cells - 1) * CELL_BYTES + pick(1, CELL_BYTES);
          send(0, 2176);
          while (unrequested[0].size() == 0)
            cycles(1);

          // the errored frame ends some 20 cycles into the long frame's read
          send(port, bytes, 1);
          send(2, 32);
          while (mac_frame[port] == null || mac_word[port] < frame_words(bytes) - 20)
            cycles(1);
          request_next = 0;
          cycles(2);
          if (queued_request) begin
            while (unrequested[2].size() == 0 || head_rows_out() < 40)
              cycles(1);
            request_next = 2;
          end else begin
            request_after_eof = 2;
          end

          // everything read and released before the next case
          start = cycle;
          while (!all_drained() && cycle - start < 2000)
            cycles(1);
          if (!all_drained())
            miss("frames", $sformatf("discard_reads: %0d cells on port %0d, frames not all read and released", cells, port));
        end
    note($sformatf("discard_reads: %0d row-0 times checked with discarded frames of 1 to 15 cells waiting",
                   latency_checks - checked));
    if (latency_checks - checked < 2 * 2 * 15)
      miss("frames", $sformatf("only %0d row-0 times checked", latency_checks - checked));

    // a backlog of ports 0 and 3, read at full rate while discarded frames end on ports 1 and 2
    for (int frame = 0; frame < 3; frame++) begin
      send(0, 2176);
      send(3, 2176);
    end
    while (unrequested[0].size() < 3 || unrequested[3].size() < 3)
      cycles(1);
    request_percent = 100;
    cycles(4);
    for (int frame = 0; frame < 3; frame++) begin
      send(1, frame_bytes(1, 20, 4 * CELL_BYTES), 1);
      send(2, frame_bytes(2, 20, 4 * CELL_BYTES), 1);
    end
    while ((send_queue[1].size() + send_queue[2].size() > 0 || mac_frame[1] != null || mac_frame[2] != null
            || held_frames[1].size() + held_frames[2].size() > 0) && requests.size() > 0)
      cycles(1);
    if (held_frames[1].size() + held_frames[2].size() > 0 || requests.size() == 0)
      miss("release", $sformatf("discard_reads: %0d discarded frames of ports 1 and 2 not released while the backlog was read",
                                held_frames[1].size() + held_frames[2].size()));
    else
      note($sformatf("discard_reads: the discarded frames released with %0d frames of the backlog still requested",
                     requests.size()));
    drain("discard reads");
    read_port_status();
  endtask

  // Wait for row 0 of a requested frame, at most a number of cycles.
  task automatic wait_row0(group_frame entry, int limit);
    longint start;
    start = cycle;
    while ((!entry.requested || entry.row0 < 0) && cycle - start < limit)
      cycles(1);
  endtask

  // Compare the cycle of a frame's row 0 with the cycle of a request.
  function automatic void expect_row0(string what, group_frame entry, longint request, int latency);
    if (entry.row0 < 0)
      miss("frames", $sformatf("%s: %s row 0 never valid (request in cycle %0d)", what, entry.frame.describe(), request));
    else if (entry.row0 - request != latency)
      miss("frames", $sformatf("%s: %s row 0 valid in cycle %0d, %0d cycles after the request, expected %0d", what,
                               entry.frame.describe(), entry.row0, entry.row0 - request, latency));
    else
      note($sformatf("%s: %s row 0 valid in cycle %0d, %0d cycles after the request", what, entry.frame.describe(),
                     entry.row0, latency));
  endfunction

  // Wait until every frame is read and released, with no requests of the bench.
  task automatic settle(string what);
    longint start;
    start = cycle;
    while (!all_drained() && cycle - start < 3000)
      cycles(1);
    if (!all_drained())
      miss("frames", $sformatf("%s: frames not all read and released", what));
    cycles(4);
  endtask

  // Ports 1 to 3 each end an errored frame of 2,100 bytes (17 cells) and then
  // one of 100 bytes, so six discarded frames wait. Port 0 then ends an errored
  // frame of 100 bytes and a frame of 32 bytes, which is requested in the cycle
  // after its frame credit with no frame of the group requested. Its row 0 must
  // be valid four cycles after the request while the long frames are released.
  // The first round is that case, and the others take each port in turn as the
  // timed one, move its queue on by a few frames, and vary the long frames, the
  // discarded frames ahead of the timed frame and the time of the request. With
  // two or three ahead, the later ones wait in the descriptor ring at its tail.
  task automatic test_discard_idle();
    all_links_up();
    ready_percent = 100;
    request_percent = 0;
    for (int round = 0; round < 96; round++) begin
      int timed;
      int long_bytes;
      int ahead;
      int delay;
      longint start;
      group_frame entry;
      timed = round % GROUP_PORTS;
      long_bytes = (round == 0) ? 2100 : frame_bytes(1, 20, 2176);
      ahead = (round == 0) ? 1 : pick(1, 3);
      delay = (round == 0) ? 0 : pick(0, 12);

      // move the timed port's queue on by up to three frames
      if (round > 0) begin
        request_percent = 100;
        repeat (pick(0, 3))
          send(timed, 32);
        settle("discard_idle");
        request_percent = 0;
      end

      // the long frames start together, the timed port one word after the short ones
      for (int port = 0; port < GROUP_PORTS; port++) begin
        if (port != timed) begin
          send(port, long_bytes, 1);
          send(port, 100, 1);
        end
      end
      stall_word[timed] = 0;
      stall_cycles[timed] = frame_words(long_bytes) + 1;
      repeat (ahead)
        send(timed, 100, 1);
      send(timed, 32);
      start = cycle;
      while (unrequested[timed].size() == 0 && cycle - start < 1000)
        cycles(1);
      stall_word[timed] = -1;
      note($sformatf("discard_idle: round %0d, %0d bytes on the other ports, %0d discarded frames ahead on port %0d, frame credit %0d cycles after the long frames started",
                     round, long_bytes, ahead, timed, cycle - start));
      entry = unrequested[timed][0];
      cycles(delay);
      if (requests.size() != 0)
        miss("frames", "discard_idle: a frame is still requested before the timed request");
      request_next = timed;
      wait_row0(entry, 200);
      expect_row0("discard_idle", entry, entry.accepted, READ_LATENCY);
      settle("discard_idle");
    end
  endtask

  // Port 2, with one cell per credit, ends two frames of 32 bytes, k errored
  // frames of 32 bytes and a third frame of 32 bytes, and the switch core
  // requests all three good frames in consecutive cycles, the first with the
  // reader idle. Their rows 0 must be valid 4, 5 and 6 cycles after the first
  // request, whatever k.
  task automatic test_discard_queued();
    write_register(2, REG_PORT_CFG, (12 << 16) | 100);
    all_links_up();
    ready_percent = 100;
    request_percent = 0;
    for (int errored = 1; errored <= 6; errored++) begin
      group_frame entries[3];
      longint start;
      longint request;
      send(2, 32);
      send(2, 32);
      repeat (errored)
        send(2, 32, 1);
      send(2, 32);
      start = cycle;
      while (unrequested[2].size() < 3 && cycle - start < 1000)
        cycles(1);
      note($sformatf("discard_queued: %0d errored frames between the second and third frame", errored));
      for (int index = 0; index < 3; index++)
        entries[index] = unrequested[2][index];
      for (int index = 0; index < 3; index++) begin
        request_next = 2;
        cycles(1);
      end
      wait_row0(entries[2], 100);
      request = entries[0].accepted;
      for (int index = 0; index < 3; index++) begin
        if (entries[index].accepted != request + index)
          miss("frames", $sformatf("discard_queued: request %0d accepted in cycle %0d, %0d after the first", index,
                                   entries[index].accepted, entries[index].accepted - request));
        expect_row0("discard_queued", entries[index], request, READ_LATENCY + index);
      end
      settle("discard_queued");
    end
  endtask

  // Short frames with errors and cuts on ports 0 to 2, and long errored frames
  // among short good ones on port 3. Each round stores frames with few
  // requests and then requests them back to back, often for one port in a row,
  // and every row 0 is timed exactly by the frames check.
  task automatic test_discard_random();
    int fields[3] = '{100, 356, 484};
    int checked;
    int behind;
    for (int port = 0; port < 3; port++) begin
      int field;
      field = fields[pick(0, 2)];
      write_register(port, REG_PORT_CFG, (fit_login(pending_base[port], field, 12) << 16) | field);
    end
    all_links_up();
    checked = latency_checks;
    behind = discard_latency_checks;
    longest_release = 0;
    for (int round = 0; round < 100; round++) begin
      ready_percent = chance(70) ? 100 : pick(40, 100);
      repeat_percent = pick(30, 95);
      request_percent = chance(50) ? 0 : pick(10, 60);
      for (int port = 0; port < 3; port++) begin
        int cpc;
        cpc = cells_per_credit(pending_field[port]);
        gap_percent[port] = chance(50) ? 0 : pick(0, 30);
        repeat (pick(3, 9))
          send(port, frame_bytes(port, 1, chance(70) ? 64 : CELL_BYTES * cpc + 40), chance(40));
      end
      repeat (pick(0, 2))
        send(3, frame_bytes(3, 20, 2176), 1);
      repeat (pick(1, 2))
        send(3, pick(1, 96), chance(20));
      cycles(pick(20, 150));
      request_percent = 100;
      cycles(pick(20, 100));
    end
    repeat_percent = 0;
    drain("discard_random");
    note($sformatf("discard_random: %0d row-0 times checked, %0d of them behind discarded frames of their port, discarded frames released at most %0d cycles after their last word",
                   latency_checks - checked, discard_latency_checks - behind, longest_release));
    if (discard_latency_checks - behind < 200)
      miss("frames", $sformatf("discard_random: only %0d row-0 times checked behind discarded frames of their port",
                               discard_latency_checks - behind));
    read_port_status();
  endtask

  // cycles from the last word of a discarded frame to the release of its last cell, at most
  function automatic int release_cycles(int cells);
    return 2 * cells + RELEASE_BASE;
  endfunction

  // The simulator may evaluate both sides of || and && in a condition, so a
  // handle taken from a queue is read only after its size has been tested.
  function automatic bit last_held_ended(int port);
    if (held_frames[port].size() == 0)
      return 0;
    return held_frames[port][held_frames[port].size() - 1].ended;
  endfunction

  // rows of the oldest requested frame sent so far, or -1 with no request
  function automatic int head_rows_out();
    if (requests.size() == 0)
      return -1;
    return requests[0].rows_out;
  endfunction

  // Wait until the last discarded frame of a port has ended and is released.
  task automatic wait_discard(int port, output group_frame entry);
    longint start;
    while (!last_held_ended(port))
      cycles(1);
    entry = held_frames[port][held_frames[port].size() - 1];
    start = cycle;
    while (held_frames[port].size() > 0 && cycle - start < 500)
      cycles(1);
    if (held_frames[port].size() > 0)
      miss("release", $sformatf("%s not released 500 cycles after its end", entry.frame.describe()));
  endtask

  // Discarded frames of 1 to 17 cells end on port 1 with nothing else stored,
  // and each must be released within release_cycles of its last word. Then a
  // discarded frame of 17 cells ends on port 1 as a backlog of one-row frames
  // of ports 0, 2 and 3 is read back to back, which leaves the reader no cycle
  // for its release, and it must be released within release_cycles of the
  // last row of the backlog.
  task automatic test_discard_release();
    group_frame entry;
    longint backlog_end;
    int held;
    for (int port = 0; port < GROUP_PORTS; port++)
      if (port != 1)
        write_register(port, REG_PORT_CFG, (12 << 16) | 100);
    all_links_up();
    ready_percent = 100;
    request_percent = 0;
    for (int cells = 1; cells <= 17; cells++) begin
      send(1, (cells - 1) * CELL_BYTES + pick(1, CELL_BYTES), 1);
      wait_discard(1, entry);
      note($sformatf("discard_release: errored frame of %0d cells released %0d cycles after its last word", cells,
                     entry.freed_at - entry.ended_at));
      if (entry.freed_at - entry.ended_at > release_cycles(cells))
        miss("release", $sformatf("discard_release: errored frame of %0d cells released %0d cycles after its last word, expected at most %0d",
                                  cells, entry.freed_at - entry.ended_at, release_cycles(cells)));
      cycles(pick(1, 20));
    end

    // store the backlog, and request it as the long frame ends
    for (int port = 0; port < GROUP_PORTS; port++)
      if (port != 1)
        repeat (12)
          send(port, pick(1, ROW_BYTES));
    while (unrequested[0].size() + unrequested[2].size() + unrequested[3].size() < 36)
      cycles(1);
    send(1, 2176, 1);
    while (mac_frame[1] == null || mac_word[1] < frame_words(2176) - 4)
      cycles(1);
    request_percent = 100;
    while (requests.size() > 0 || unrequested[0].size() + unrequested[2].size() + unrequested[3].size() > 0)
      cycles(1);
    backlog_end = last_eof_take;
    request_percent = 0;
    held = held_of(stat_held, 1) - credit[1] * cpc_of(stat_cells_per_credit, 1);
    note($sformatf("discard_release: backlog of 36 one-row frames read, %0d of the 17 discarded cells of port 1 still held",
                   held));
    wait_discard(1, entry);
    note($sformatf("discard_release: errored frame of 17 cells released %0d cycles after the last row of the backlog",
                   entry.freed_at - backlog_end));
    if (entry.freed_at - backlog_end > release_cycles(17))
      miss("release", $sformatf("discard_release: errored frame of 17 cells released %0d cycles after the backlog, expected at most %0d",
                                entry.freed_at - backlog_end, release_cycles(17)));
    drain("discard_release");
  endtask

  // Rows of a frame at full load, moved by a cell off one cell less than a credit
  // for the reason given at frame_bytes
  function automatic int load_rows(int cpc, int low, int high);
    int rows;
    rows = pick(low, high);
    if (frame_cells(rows * ROW_BYTES) == cpc - 1)
      rows = (rows > ROWS_PER_CELL) ? rows - ROWS_PER_CELL : rows + ROWS_PER_CELL;
    return rows;
  endfunction

  // Frames of whole rows on all four ports at full load, with as many credits of
  // a field size as the base share takes, at most 24, and the switch core reading
  // at full rate. The write rate then equals the arrival rate, so a cycle in which
  // no staged row can be written stalls a port later unless it is made up.
  task automatic full_load_rows(string name, int field, int low, int high, int window,
                                int order = ORDER_RANDOM, int most_offset = 0, int err_percent = 0);
    int cpc;
    int stalls;
    int credit_waits;
    longint words;
    longint start;
    longint span;
    for (int port = 0; port < GROUP_PORTS; port++)
      write_register(port, REG_PORT_CFG, (fit_login(pending_base[port], field, DESC_DEPTH) << 16) | field);
    all_links_up();
    ready_percent = 100;
    request_percent = 100;
    request_order = order;

    // keep two frames queued on every port through the window
    cpc = cells_per_credit(field);
    for (int port = 0; port < GROUP_PORTS; port++)
      repeat (2)
        send(port, load_rows(cpc, low, high) * ROW_BYTES, err_percent > 0 && chance(err_percent));

    // start the ports up to most_offset cycles apart, before the window opens
    if (most_offset > 0) begin
      for (int port = 0; port < GROUP_PORTS; port++) begin
        stall_word[port] = 0;
        stall_cycles[port] = pick(0, most_offset);
      end
      cycles(most_offset + 1);
      for (int port = 0; port < GROUP_PORTS; port++)
        stall_word[port] = -1;
    end
    stalls = 0;
    credit_waits = 0;
    words = 0;
    start = cycle;
    while (cycle - start < window) begin
      for (int port = 0; port < GROUP_PORTS; port++)
        if (send_queue[port].size() < 2)
          send(port, load_rows(cpc, low, high) * ROW_BYTES, err_percent > 0 && chance(err_percent));
      cycles(1);
      for (int port = 0; port < GROUP_PORTS; port++) begin
        // The lowest-port order can leave a port's frames unread until its
        // credits run out, which is the switch core's choice and not a stall.
        if (!prev_valid[port] && order == ORDER_LOWEST && far_credit[port] == 0) begin
          credit_waits++;
        end else if (!prev_valid[port]) begin
          miss("rate", $sformatf("port %0d offered no word at full load", port));
        end else if (!prev_ready[port]) begin
          stalls++;
          miss("rate", $sformatf("port %0d stalled at full load with %0d credits in hand", port, far_credit[port]));
        end else begin
          words++;
        end
      end
    end
    span = cycle - start;
    note($sformatf("%s: %0d of %0d words in %0d cycles (%.4f GB/s), %0d stalled port-cycles, %0d port-cycles without credit",
                   name, words, GROUP_PORTS * span, span, real'(words) * 8.0 / (real'(span) * period_ns), stalls,
                   credit_waits));
    for (int port = 0; port < GROUP_PORTS; port++)
      send_queue[port].delete();
    drain(name);
    read_port_status();
    request_order = ORDER_RANDOM;
  endtask

  // Frames of one to four whole rows, one cell per credit. A port often holds
  // the last row of a frame with a one-row frame behind it, and the four ports
  // complete their rows in the same cycles, so the few staged rows can all lie
  // on the reader's bank.
  task automatic test_short_frames();
    full_load_rows("short_frames", 100, 1, 4, 100000);
  endtask

  // The same load with the switch core asking for the lowest port with a frame
  // credit, and then for the frames in the order of their credits. The ports
  // start up to three cycles apart, so their rows complete in different cycles.
  // Each draws its load from its own seed, one at which a port stalled when a
  // held frame end left it a single writable row, and moves on with the bench seed.
  task automatic test_short_frames_lowest();
    random_state = (LOWEST_LOAD + seed - 1) * 32'h9e37_79b9 + 1;
    full_load_rows("short_frames_lowest", 100, 1, 4, LOWEST_WINDOW, ORDER_LOWEST, 3);
  endtask

  task automatic test_short_frames_credits();
    random_state = (CREDITS_LOAD + seed - 1) * 32'h9e37_79b9 + 1;
    full_load_rows("short_frames_credits", 100, 1, 4, CREDITS_WINDOW, ORDER_CREDITS, 3);
  endtask

  // The lowest-port load with one frame in ERRORS_PERCENT errored, so that
  // discarded frames end behind an older row and have their ends held too.
  task automatic test_short_frames_errors();
    random_state = (ERRORS_LOAD + seed - 1) * 32'h9e37_79b9 + 1;
    full_load_rows("short_frames_errors", 100, 1, 4, ERRORS_WINDOW, ORDER_LOWEST, 3, ERRORS_PERCENT);
  endtask

  // Frames of one or two whole rows at three cells per credit, the 21 credits
  // that a base share of 64 cells takes. One-row frames read back to back hold
  // the reader on one bank for as long as their cells started on it.
  task automatic test_two_row_frames();
    full_load_rows("two_row_frames", 356, 1, 2, 50000);
  endtask

  // ---------------------------------------------------------------------------
  // Run

  // A run may chain several tests, as +test=first,second
  string run_tests[$];

  function automatic void split_tests();
    int start;
    start = 0;
    for (int index = 0; index <= test_name.len(); index++) begin
      if (index == test_name.len() || test_name[index] == ",") begin
        run_tests.push_back(test_name.substr(start, index - 1));
        start = index + 1;
      end
    end
  endfunction

  // Traffic settings as at the start of a run
  function automatic void default_knobs();
    reset_end_access = 0;
    request_percent = 0;
    repeat_percent = 0;
    last_request = -1;
    request_dropped_ports = 0;
    request_next = -1;
    request_after_eof = -1;
    request_order = ORDER_RANDOM;
    ready_percent = 100;
    full_rate = 0;
    for (int port = 0; port < GROUP_PORTS; port++) begin
      link_want[port] = 0;
      gap_percent[port] = 0;
      stall_word[port] = -1;
      stall_cycles[port] = 0;
      seq[port] = 0;
    end
  endfunction

  task automatic finish_run();
    finished = 1;
    note($sformatf("%0d frames sent, %0d rows checked, %0d R_RDYs, %0d decisions checked, %0d reads checked, %0d discarded cells released, %0d row-0 times checked, %0d reservations of abandoned bring-ups, %0d decisions on a queued count left open by a release, %0d port decisions open to entries held behind older frames",
                   frames_sent, rows_checked, rrdy_seen, decisions_checked, reads_checked, discards_released,
                   latency_checks, abandoned_claims, unsure_decisions, entry_decisions));
    if (misses > 0) begin
      $display("BENCH FAIL");
      $error("%0d misses in run %s, the first at %s", misses, test_name, first_miss);
    end else begin
      $display("BENCH PASS");
    end
    $finish;
  endtask

  always @(posedge clk)
    if (misses >= MAX_MISSES && !finished)
      finish_run();

  initial begin
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    random_state = seed * 32'h9e37_79b9 + 1;
    cycle = 0;
    misses = 0;
    finished = 0;
    watchdog_cycles = 150000;
    reset_hold = 1;
    rst_history = 2'b00;
    live_since = 0;
    default_knobs();
    scan_en = 1'b0;
    scan_in = '0;
    rst_n = 1'b0;
    mac_link_req = '0;
    mac_rx_data = '0;
    mac_rx_bytes = '0;
    sw_req_port = '0;
    cfg_addr = '0;
    cfg_wdata = '0;
    lend_port = '0;
    lend_cells = '0;
    idle_inputs();
    clear_state();
    note($sformatf("test %s, seed %0d, clk %.3f ns", test_name, seed, period_ns));

    // reset, judged once it has acted
    cycles(8);
    reset_hold = 0;
    cycles(3);

    split_tests();
    foreach (run_tests[index]) begin
      // each further test starts from a core reset of its own
      if (index > 0) begin
        note($sformatf("next test %s", run_tests[index]));
        default_knobs();
        idle_inputs();
        core_reset(8);
      end
      watchdog_cycles = cycle + 150000;
      case (run_tests[index])
        "workload": test_workload();
        "one_row": test_one_row();
        "pool": test_pool();
        "grants": test_grants();
        "discards": test_discards();
        "settings": test_settings();
        "base_share": test_base_share();
        "link": test_link();
        "depth": test_depth();
        "rows": test_rows();
        "reset": test_reset();
        "core_reset_settings": test_core_reset_settings();
        "random": test_random();
        "arbiter_blocked": test_arbiter_blocked();
        "urgent_row": test_urgent_row();
        "row_held": test_row_held();
        "discard_reads": test_discard_reads();
        "bring_up_retry": test_bring_up_retry();
        "short_frames": test_short_frames();
        "discard_idle": test_discard_idle();
        "discard_queued": test_discard_queued();
        "discard_random": test_discard_random();
        "two_row_frames": test_two_row_frames();
        "short_frames_lowest": test_short_frames_lowest();
        "short_frames_credits": test_short_frames_credits();
        "short_frames_errors": test_short_frames_errors();
        "discard_release": test_discard_release();
        default: miss("run", $sformatf("unknown test %s", run_tests[index]));
      endcase
    end
    cycles(10);
    finish_run();
  end

endmodule
