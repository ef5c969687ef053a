// Partition testbench

module bcp_group_tb;

  import bcp_pkg::*;
  import bcp_ref_pkg::*;

  localparam int MAX_MISSES = 10;
  localparam int READ_LATENCY = 4;
  localparam int INIT_CYCLES = 128;
  localparam int LINK_TIMEOUT = 3000;
  localparam int DRAIN_TIMEOUT = 20000;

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
    int left;
    int end_return;
    bit discard;
    bit ended;
    bit requested;
    longint accepted;
    bit delayable;
    int rows_out;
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
  int cut_decisions;
  int lend_decisions;
  int reads_checked;
  int discards_released;
  int latency_checks;
  int abandoned_claims;

  // ---------------------------------------------------------------------------
  // Test intent, set by the test process on rising edges

  bit reset_hold;
  bcp_frame send_queue[GROUP_PORTS][$];
  bit link_want[GROUP_PORTS];
  int gap_percent[GROUP_PORTS];
  int stall_word[GROUP_PORTS];
  int stall_cycles[GROUP_PORTS];
  bit full_rate;
  int request_percent;
  bit request_dropped_ports;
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

  // frames
  group_frame held_frames[GROUP_PORTS][$];
  int end_returns[GROUP_PORTS][$];
  group_frame good_ended[GROUP_PORTS][$];
  group_frame unrequested[GROUP_PORTS][$];
  group_frame requests[$];
  int discards[GROUP_PORTS];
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
      held_frames[port].delete();
      end_returns[port].delete();
      good_ended[port].delete();
      unrequested[port].delete();
      discards[port] = 0;
      dropped[port] = 0;
      far_credit[port] = 0;
      mac_frame[port] = null;
      mac_entry[port] = null;
      mac_word[port] = 0;
      mac_credited[port] = 0;
    end
    requests.delete();
    rrdy_pointer = 0;
    lend_waiting = 0;
    grant_unacked = 0;
    read_value.delete();
    read_mask.delete();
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

  function automatic bit qualifies(int port, bit released, output string view);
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
                     prev_link[port], credit[port], active_login[port], held, base, grant[port], cpc, queued[port],
                     free_cells, release_text);
    return prev_link[port] && credit[port] < active_login[port] && held + cpc <= base + grant[port]
           && queued[port] + credit[port] < DESC_DEPTH && free_cells + int'(released) >= cpc;
  endfunction

  // the port granted in turn, or -1
  function automatic int rrdy_turn(bit released, bit bring_up);
    string view;
    if (bring_up)
      return -1;
    for (int offset = 0; offset < GROUP_PORTS; offset++) begin
      int port;
      port = (rrdy_pointer + offset) % GROUP_PORTS;
      if (qualifies(port, released, view))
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

    cases = 2 * claims.size();
    turn = new[cases];
    fits = new[cases];
    pins_fit = new[cases];
    releases = new[cases];
    ends = new[cases];
    for (int index = 0; index < cases; index++) begin
      int released_count;
      bit released;
      int claim;
      released = index % 2;
      claim = claims[index / 2];
      turn[index] = rrdy_turn(released, any_bring_up || claim >= 0);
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
        void'(qualifies(port, 0, view));
        views = {views, $sformatf("; port %0d: %s, held now %0d", port, view, held_of(stat_held, port))};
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

  // One cell of a port released: it belongs to the oldest frame of the port
  // that still holds cells, which must be discarded or requested.
  function automatic void take_release(int port);
    group_frame entry;
    if (held_frames[port].size() == 0) begin
      miss("release", $sformatf("port %0d: a cell released with no frame holding cells", port));
      return;
    end
    entry = held_frames[port][0];
    if (!entry.discard && !entry.requested)
      miss("release", $sformatf("port %0d: a cell of %s released before its request", port, entry.frame.describe()));
    if (entry.discard)
      discards_released++;
    entry.left--;
    if (entry.left == 0) begin
      void'(held_frames[port].pop_front());
      queued[port]--;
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
          entry.left = entry.cells;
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
      if (mac_entry[port] != null && frame.cut && mac_word[port] == mac_entry[port].cells * CELL_BYTES / 8)
        count_discard(port);
      mac_word[port]++;
      if (mac_word[port] == frame.words()) begin
        if (mac_credited[port] && frame.err && !frame.cut)
          count_discard(port);
        if (mac_entry[port] != null) begin
          mac_entry[port].ended = 1;
          if (mac_entry[port].end_return != 0)
            end_returns[port].push_back(mac_entry[port].end_return);
          if (!mac_entry[port].discard)
            good_ended[port].push_back(mac_entry[port]);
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
        entry.requested = 1;
        entry.accepted = cycle - 1;
        entry.rows_out = 0;
        // Discarded frames waiting anywhere may hold the reader, so the
        // request is then not timed.
        entry.delayable = 0;
        for (int other = 0; other < GROUP_PORTS; other++)
          for (int index = 0; index < held_frames[other].size(); index++)
            if (held_frames[other][index].discard)
              entry.delayable = 1;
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
        if (row == 0) begin
          // discarded frames of the port ahead of this one are released first
          for (int index = 0; index < held_frames[frame.port].size(); index++) begin
            if (held_frames[frame.port][index].frame.seq > frame.seq)
              break;
            if (held_frames[frame.port][index].discard)
              miss("release", $sformatf("%s leaves before the discarded %s ahead of it is released", frame.describe(),
                                        held_frames[frame.port][index].frame.describe()));
          end
        end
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

    // row timing: the next row one cycle after a take, row 0 four cycles
    // after its request with the reader idle, and a queued request without a gap
    if (requests.size() > 0 && !requests[0].delayable) begin
      group_frame entry;
      longint due;
      entry = requests[0];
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
      if (due == cycle && entry.rows_out == 0)
        latency_checks++;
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
    value = 0;
    mask = '1;
    held = held_of(stat_held, port);
    base = held_of(stat_base, port);
    case (offset)
      REG_PORT_CFG: value = (pending_login[port] << 16) | pending_field[port];
      REG_BASE_SHARE: value = pending_base[port];
      REG_GRANT: value = grant[port];
      REG_CELLS: value = ((held > base ? held - base : 0) << 16) | held;
      REG_CREDITS: begin
        value = (pending_flag[port] << 17) | (mac_link_ready[port] << 16) | (queued[port] << 8) | credit[port];
        // the pending flag clears somewhere in a bring-up, even an abandoned one
        if (pending_unsure[port])
          mask[17] = 0;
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
        string name;
        value = read_value.pop_front();
        mask = read_mask.pop_front();
        name = read_name.pop_front();
        reads_checked++;
        if ((stat_rdata & mask) !== (value & mask))
          miss("registers", $sformatf("%s reads %h, expected %h under mask %h", name, stat_rdata, value, mask));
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
      for (int port = 0; port < GROUP_PORTS; port++)
        if (unrequested[port].size() > 0 || request_dropped_ports)
          candidates.push_back(port);
      if (candidates.size() > 0 && chance(request_percent)) begin
        sw_req_valid = 1'b1;
        sw_req_port = 2'(candidates[pick(0, candidates.size() - 1)]);
      end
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
    write_register(2, REG_PORT_CFG, (25 << 16) | 100);
    link_down(2);
    link_want[2] = 1;
    cycles(300);
    if (mac_link_ready[2] !== 1'b0)
      miss("link", "port 2 up with 25 login credits");
    read_register(2, REG_CREDITS);

    // A setting written during a bring-up waits for the next one, so the
    // request falls before the write.
    link_want[2] = 0;
    cycles(4);
    write_register(2, REG_PORT_CFG, (24 << 16) | 100);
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

  // the descriptor depth binds: 24 credits of one-cell frames, nothing read
  task automatic test_depth();
    for (int port = 0; port < GROUP_PORTS; port++)
      write_register(port, REG_PORT_CFG, (24 << 16) | 100);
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

  // ---------------------------------------------------------------------------
  // Run

  task automatic finish_run();
    finished = 1;
    note($sformatf("%0d frames sent, %0d rows checked, %0d R_RDYs, %0d decisions checked, %0d reads checked, %0d discarded cells released, %0d row-0 times checked, %0d reservations of abandoned bring-ups",
                   frames_sent, rows_checked, rrdy_seen, decisions_checked, reads_checked, discards_released,
                   latency_checks, abandoned_claims));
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
    watchdog_cycles = 150000;
    cycle = 0;
    misses = 0;
    finished = 0;
    reset_hold = 1;
    rst_history = 2'b00;
    live_since = 0;
    request_percent = 0;
    request_dropped_ports = 0;
    ready_percent = 100;
    full_rate = 0;
    for (int port = 0; port < GROUP_PORTS; port++) begin
      link_want[port] = 0;
      gap_percent[port] = 0;
      stall_word[port] = -1;
      stall_cycles[port] = 0;
      seq[port] = 0;
    end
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

    case (test_name)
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
      "random": test_random();
      default: miss("run", $sformatf("unknown test %s", test_name));
    endcase
    cycles(10);
    finish_run();
  end

endmodule
