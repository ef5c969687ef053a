// Buffer-credit pool top-level testbench

module bcp_top_tb;

  import bcp_pkg::*;
  import bcp_ref_pkg::*;

  localparam int MAX_ERRORS = 20;
  localparam int REG_TIMEOUT = 400;
  localparam real REG_PERIOD_NS = 10.0;
  localparam real CORE_GHZ = 0.85;

  // run settings
  string test_name;
  real period_ns;
  int unsigned seed;
  int unsigned random_state;
  longint watchdog_cycles;
  int trace_port;

  // clocks, resets and scan
  logic clk;
  logic reg_clk;
  logic rst_n;
  logic reg_rst_n;
  logic scan_en;
  logic [CHAINS-1:0] scan_in;
  wire [CHAINS-1:0] scan_out;

  // MAC side
  logic [PORTS-1:0] mac_rx_valid;
  wire [PORTS-1:0] mac_rx_ready;
  logic [PORTS*64-1:0] mac_rx_data;
  logic [PORTS-1:0] mac_rx_sof;
  logic [PORTS-1:0] mac_rx_eof;
  logic [PORTS*3-1:0] mac_rx_bytes;
  logic [PORTS-1:0] mac_rx_err;
  logic [PORTS-1:0] mac_link_req;
  wire [PORTS-1:0] mac_link_ready;
  wire [PORTS-1:0] mac_rrdy;
  logic [PORTS-1:0] mac_echo_tx;
  logic [PORTS-1:0] mac_echo_rx;

  // switch-core side
  wire [GROUPS-1:0] sw_cred_valid;
  wire [GROUPS*2-1:0] sw_cred_port;
  wire [GROUPS*FRAME_BYTE_BITS-1:0] sw_cred_bytes;
  logic [GROUPS-1:0] sw_req_valid;
  wire [GROUPS-1:0] sw_req_ready;
  logic [GROUPS*2-1:0] sw_req_port;
  wire [GROUPS-1:0] sw_row_valid;
  logic [GROUPS-1:0] sw_row_ready;
  wire [GROUPS*ROW_BITS-1:0] sw_row_data;
  wire [GROUPS-1:0] sw_row_sof;
  wire [GROUPS-1:0] sw_row_eof;
  wire [GROUPS*5-1:0] sw_row_bytes;
  wire [GROUPS*2-1:0] sw_row_port;

  // register port
  logic reg_req;
  wire reg_ack;
  logic reg_write;
  logic [REG_ADDR_BITS-1:0] reg_addr;
  logic [REG_DATA_BITS-1:0] reg_wdata;
  wire [REG_DATA_BITS-1:0] reg_rdata;

  bcp_top dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .reg_clk        (reg_clk),
    .reg_rst_n      (reg_rst_n),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (scan_out),
    .mac_rx_valid   (mac_rx_valid),
    .mac_rx_ready   (mac_rx_ready),
    .mac_rx_data    (mac_rx_data),
    .mac_rx_sof     (mac_rx_sof),
    .mac_rx_eof     (mac_rx_eof),
    .mac_rx_bytes   (mac_rx_bytes),
    .mac_rx_err     (mac_rx_err),
    .mac_link_req   (mac_link_req),
    .mac_link_ready (mac_link_ready),
    .mac_rrdy       (mac_rrdy),
    .mac_echo_tx    (mac_echo_tx),
    .mac_echo_rx    (mac_echo_rx),
    .sw_cred_valid  (sw_cred_valid),
    .sw_cred_port   (sw_cred_port),
    .sw_cred_bytes  (sw_cred_bytes),
    .sw_req_valid   (sw_req_valid),
    .sw_req_ready   (sw_req_ready),
    .sw_req_port    (sw_req_port),
    .sw_row_valid   (sw_row_valid),
    .sw_row_ready   (sw_row_ready),
    .sw_row_data    (sw_row_data),
    .sw_row_sof     (sw_row_sof),
    .sw_row_eof     (sw_row_eof),
    .sw_row_bytes   (sw_row_bytes),
    .sw_row_port    (sw_row_port),
    .reg_req        (reg_req),
    .reg_ack        (reg_ack),
    .reg_write      (reg_write),
    .reg_addr       (reg_addr),
    .reg_wdata      (reg_wdata),
    .reg_rdata      (reg_rdata)
  );

  bcp_ref_model model;

  // progress and results
  longint cycle;
  int errors;
  bit finished;
  int frames_sent;
  int frames_good;
  int frames_discarded;
  int rows_checked;
  int rrdy_seen;
  int worst_latency;
  int latency_samples;

  // far-end settings per port
  bit mac_enable[PORTS];
  bit mac_whole_rows[PORTS];
  int mac_min_bytes[PORTS];
  int mac_max_bytes[PORTS];
  int mac_error_permille[PORTS];
  int mac_oversize_permille[PORTS];
  int mac_gap_percent[PORTS];
  bit mac_no_credit_once[PORTS];
  bit mac_cut_short[PORTS];

  // far-end frame in progress
  bcp_frame mac_frame[PORTS];
  int mac_word[PORTS];
  int mac_seq[PORTS];

  // switch-core settings and state per group
  bit sw_hold[PORTS];
  int sw_prime_rows[GROUPS];
  int sw_ready_percent[GROUPS];
  int sw_pending[GROUPS][$];
  int sw_extra[GROUPS][$];
  bcp_frame sw_outstanding[GROUPS][$];
  int sw_row_index[GROUPS];
  bit sw_last_ready[GROUPS];
  bit sw_last_valid[GROUPS];
  logic [ROW_BITS+9:0] sw_last_row[GROUPS];
  longint sw_latency_start[GROUPS];
  // every read timed: accept cycles of the outstanding frames, a take in the
  // last cycle, and the cycle in which the last row of a frame was taken
  longint sw_accepted[GROUPS][$];
  bit sw_prev_take[GROUPS];
  longint sw_last_eof_take[GROUPS];
  int queued_timed;

  // throughput window
  bit window_open;
  longint window_start;
  longint window_cycles;
  longint words_written[GROUPS];
  longint rows_read[GROUPS];
  longint stall_cycles;
  int port_stalls[PORTS];
  longint starved_cycles;

  // reset bookkeeping
  int rst_low_run;
  longint last_deep_reset;
  longint last_rst_low;
  bit reset_acted;
  bit link_req_seen[PORTS];

  localparam int LINK_UP_CYCLES = 130;
  localparam int EVALUATION_CYCLES = 50 + DESC_DEPTH;

  // directed cases
  bit mac_collide[PORTS];
  int collisions;
  int sw_flood[GROUPS];
  int request_meets;
  longint first_link_up;
  longint link_up_cycle[PORTS];

  // register-side bookkeeping
  bit reg_reset_acted;
  bit reg_rst_seen;
  bit reg_ack_seen;
  bit reg_req_seen;
  real reg_ack_ns;

  // checks and messages
  function automatic void fail(string message);
    errors++;
    if (errors <= MAX_ERRORS)
      $display("ERROR %s cycle %0d: %s", test_name, cycle, message);
    if (errors == MAX_ERRORS)
      $display("ERROR %s: too many errors, stopping", test_name);
  endfunction

  function automatic void note(string message);
    $display("[%s %0d] %s", test_name, cycle, message);
  endfunction


  function automatic int unsigned random_next();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  function automatic int random_range(int low, int high);
    if (high <= low)
      return low;
    return low + int'(random_next() % (high - low + 1));
  endfunction

  function automatic bit chance_permille(int permille);
    return (random_next() % 1000) < permille;
  endfunction

  // clocks
  initial begin
    clk = 0;
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 1.176;
    forever #(period_ns / 2.0) clk = ~clk;
  end

  // Start reg_clk at an odd offset so that its edges wander across the core clock.
  initial begin
    reg_clk = 0;
    #3.7;
    forever #(REG_PERIOD_NS / 2.0) reg_clk = ~reg_clk;
  end

  // watchdog
  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (!finished && cycle >= watchdog_cycles) begin
      fail($sformatf("watchdog: the run did not finish in %0d cycles", watchdog_cycles));
      finish_run();
    end
    if (!finished && errors >= MAX_ERRORS)
      finish_run();
  end

  // Far-end frame source

  function automatic int next_frame_bytes(int port);
    int bytes;
    int rows;
    if (mac_whole_rows[port]) begin
      rows = random_range(mac_min_bytes[port] / ROW_BYTES, mac_max_bytes[port] / ROW_BYTES);
      bytes = rows * ROW_BYTES - random_range(0, 7);
    end else begin
      bytes = random_range(mac_min_bytes[port], mac_max_bytes[port]);
    end
    if (chance_permille(mac_oversize_permille[port]))
      bytes = model.ports[port].cpc() * CELL_BYTES + random_range(1, 300);
    return bytes;
  endfunction

  function automatic void drive_word(int port);
    bcp_frame frame;
    int index;
    frame = mac_frame[port];
    index = mac_word[port];
    mac_rx_valid[port] <= 1'b1;
    mac_rx_data[64*port +: 64] <= frame.word(index);
    mac_rx_sof[port] <= (index == 0);
    mac_rx_eof[port] <= (index == frame.words() - 1);
    mac_rx_bytes[3*port +: 3] <= 3'(frame.word_bytes(index));
    mac_rx_err[port] <= (index == frame.words() - 1) && frame.err;
  endfunction

  function automatic void idle_port(int port);
    mac_rx_valid[port] <= 1'b0;
    mac_rx_sof[port] <= 1'b0;
    mac_rx_eof[port] <= 1'b0;
    mac_rx_err[port] <= 1'b0;
  endfunction

  // Take one accepted word. A frame start sees the far end's credit before any R_RDY of its
  // cycle, so the words of a cycle are taken before its R_RDYs are counted.
  function automatic void mac_take(int port, bit accepted);
    bcp_frame frame;
    int group;
    group = port / GROUP_PORTS;
    frame = mac_frame[port];

    if (accepted && frame != null) begin
      if (mac_word[port] == 0) begin
        if (model.ports[port].far_credit == 0 && mac_rrdy[port] === 1'b1) begin
          collisions++;
          note($sformatf("port %0d: %s starts at credit count zero in the cycle of an R_RDY", port, frame.describe()));
        end
        model.ports[port].start_frame(frame);
        frames_sent++;
        if (port == trace_port)
          note($sformatf("%s started, far end has %0d credits left", frame.describe(), model.ports[port].far_credit));
      end
      if (window_open)
        words_written[group]++;
      mac_word[port]++;
      if (mac_word[port] == frame.words()) begin
        model.ports[port].end_frame(frame);
        if (frame.good())
          frames_good++;
        else
          frames_discarded++;
        if (port == trace_port)
          note($sformatf("%s ended, %s", frame.describe(),
                         frame.good() ? "good" : frame.no_credit ? "no credit" : frame.cut ? "cut" : "errored"));
        mac_frame[port] = null;
        frame = null;
      end
    end else if (window_open && mac_rx_valid[port] && !accepted) begin
      stall_cycles++;
      port_stalls[port]++;
    end
  endfunction

  // Offer the next word, once the R_RDYs of the cycle have been counted.
  function automatic void mac_offer(int port, bit accepted);
    bcp_frame frame;
    int bytes;
    bit start;
    frame = mac_frame[port];

    // Cut a frame short with an error when the link is about to go down.
    if (frame != null && mac_cut_short[port] && !(mac_rx_valid[port] && !accepted)) begin
      if (mac_word[port] > 0) begin
        frame.bytes = 8 * mac_word[port] + 8;
        frame.err = 1;
      end else begin
        mac_frame[port] = null;
        frame = null;
      end
    end

    if (frame == null && window_open && mac_enable[port] && model.ports[port].far_credit == 0)
      starved_cycles++;

    if (frame == null) begin
      start = mac_enable[port] && !mac_cut_short[port] && mac_link_req[port] && model.ports[port].link_ready
              && mac_link_ready[port]
              && (model.ports[port].far_credit > 0 || mac_no_credit_once[port])
              && !chance_permille(10 * mac_gap_percent[port]);
      if (start) begin
        if (model.ports[port].far_credit == 0)
          mac_no_credit_once[port] = 0;
        bytes = next_frame_bytes(port);
        frame = new(port, mac_seq[port], bytes, 0);
        frame.err = chance_permille(mac_error_permille[port]);
        mac_seq[port]++;
        mac_frame[port] = frame;
        mac_word[port] = 0;
        drive_word(port);
      end else begin
        idle_port(port);
      end
    end else if (mac_rx_valid[port] && !accepted) begin
      // hold the offered word until it is taken
    end else if (mac_word[port] > 0 && chance_permille(10 * mac_gap_percent[port])) begin
      idle_port(port);
    end else begin
      drive_word(port);
    end
  endfunction

  // Start a frame in the cycle of an R_RDY at credit count zero, on a port set to collide.
  // The R_RDY comes from a pin register, so the MAC model sees it within its cycle.
  always @(negedge clk) begin
    for (int port = 0; port < PORTS; port++) begin
      if (mac_collide[port] && mac_frame[port] == null && mac_rrdy[port] === 1'b1 && mac_rx_ready[port] === 1'b1
          && model.ports[port].far_credit == 0 && !mac_cut_short[port] && mac_link_req[port]
          && model.ports[port].link_ready && mac_link_ready[port] === 1'b1) begin
        collide_frame(port);
      end
    end
  end

  function automatic void collide_frame(int port);
    bcp_frame frame;
    int bytes;
    mac_collide[port] = 0;
    bytes = next_frame_bytes(port);
    frame = new(port, mac_seq[port], bytes, 0);
    mac_seq[port]++;
    mac_frame[port] = frame;
    mac_word[port] = 0;
    drive_word(port);
  endfunction

  // Switch-core model

  function automatic void check_row(int group);
    bcp_frame frame;
    int row;
    int bytes;
    int port;
    bit [63:0] got;
    bit [63:0] want;
    if (sw_outstanding[group].size() == 0) begin
      fail($sformatf("group %0d: row with no frame requested", group));
      return;
    end
    frame = sw_outstanding[group][0];
    row = sw_row_index[group];
    bytes = frame.row_bytes(row);
    port = sw_row_port[2*group +: 2];
    if (port != frame.port % GROUP_PORTS)
      fail($sformatf("group %0d: row %0d of %s carries local port %0d", group, row, frame.describe(), port));
    if (sw_row_sof[group] !== (row == 0))
      fail($sformatf("group %0d: row %0d of %s has sof %b", group, row, frame.describe(), sw_row_sof[group]));
    if (sw_row_eof[group] !== (row == frame.rows() - 1))
      fail($sformatf("group %0d: row %0d of %s has eof %b", group, row, frame.describe(), sw_row_eof[group]));
    if (sw_row_bytes[5*group +: 5] !== 5'(bytes))
      fail($sformatf("group %0d: row %0d of %s has %0d bytes, expected %0d", group, row, frame.describe(),
                     sw_row_bytes[5*group +: 5], bytes % 32));
    for (int word = 0; word < 4; word++) begin
      if (8 * word < bytes) begin
        got = sw_row_data[ROW_BITS*group + 64*word +: 64];
        want = frame.word(4 * row + word);
        if (bytes - 8 * word < 8) begin
          got &= (64'd1 << (8 * (bytes - 8 * word))) - 1;
          want &= (64'd1 << (8 * (bytes - 8 * word))) - 1;
        end
        if ($isunknown(sw_row_data[ROW_BITS*group + 64*word +: 64]) || got !== want) begin
          fail($sformatf("group %0d: row %0d word %0d of %s is %h, expected %h", group, row, word,
                         frame.describe(), sw_row_data[ROW_BITS*group + 64*word +: 64], want));
          break;
        end
      end
    end
    rows_checked++;
    if (window_open)
      rows_read[group]++;
    if (row == frame.rows() - 1) begin
      void'(sw_outstanding[group].pop_front());
      void'(sw_accepted[group].pop_front());
      sw_last_eof_take[group] = cycle;
      sw_row_index[group] = 0;
    end else begin
      sw_row_index[group] = row + 1;
    end
  endfunction

  function automatic int waiting_rows(int group);
    int rows;
    rows = 0;
    for (int local_port = 0; local_port < GROUP_PORTS; local_port++)
      rows += model.ports[GROUP_PORTS * group + local_port].waiting_rows();
    return rows;
  endfunction

  function automatic void switch_cycle(int group);
    int port;
    int local_port;
    int credit_port;
    bcp_frame frame;
    logic [ROW_BITS+9:0] row_now;
    bit idle;

    // frame credit
    credit_port = -1;
    if (sw_cred_valid[group] === 1'b1) begin
      local_port = sw_cred_port[2*group +: 2];
      port = GROUP_PORTS * group + local_port;
      begin
        string problem;
        problem = model.ports[port].take_credit(sw_cred_bytes[FRAME_BYTE_BITS*group +: FRAME_BYTE_BITS]);
        if (problem != "")
          fail($sformatf("port %0d: %s", port, problem));
      end
      credit_port = local_port;
      if (sw_flood[group] != local_port)
        sw_pending[group].push_back(local_port);
      if (port == trace_port)
        note($sformatf("frame credit, %0d bytes", sw_cred_bytes[FRAME_BYTE_BITS*group +: FRAME_BYTE_BITS]));
    end

    // row leaving, and payload held while stalled; a request is timed when no frame of its group is outstanding
    idle = sw_outstanding[group].size() == 0;
    row_now = {sw_row_sof[group], sw_row_eof[group], sw_row_bytes[5*group +: 5], sw_row_port[2*group +: 2],
               sw_row_data[ROW_BITS*group +: ROW_BITS]};
    if (sw_last_valid[group] && !sw_last_ready[group]
        && (sw_row_valid[group] !== 1'b1 || row_now !== sw_last_row[group]))
      fail($sformatf("group %0d: row withdrawn or changed while not taken", group));
    if (sw_row_valid[group] === 1'b1 && sw_latency_start[group] >= 0) begin
      int latency;
      latency = int'(cycle - sw_latency_start[group]);
      latency_samples++;
      if (latency > worst_latency)
        worst_latency = latency;
      if (latency != 4)
        fail($sformatf("group %0d: row 0 valid %0d cycles after an idle request, expected 4", group, latency));
      sw_latency_start[group] = -1;
    end
    // Every read is timed as the Interface specification gives it: each
    // following row one cycle after the previous one was taken, and row 0
    // four cycles after its request or one cycle after the previous frame's
    // last row was taken, whichever is later.
    if (sw_outstanding[group].size() > 0) begin
      longint due;
      if (sw_row_index[group] > 0)
        due = sw_prev_take[group] ? cycle : -1;
      else if (sw_accepted[group][0] + 4 > sw_last_eof_take[group] + 1)
        due = sw_accepted[group][0] + 4;
      else
        due = sw_last_eof_take[group] + 1;
      if (sw_row_index[group] == 0 && sw_row_valid[group] === 1'b1 && cycle < sw_accepted[group][0] + 4)
        fail($sformatf("group %0d: row 0 of %s valid %0d cycles after its request", group,
                       sw_outstanding[group][0].describe(), cycle - sw_accepted[group][0]));
      if (due == cycle && sw_row_valid[group] !== 1'b1)
        fail($sformatf("group %0d: row %0d of %s not valid in time (request in cycle %0d)", group,
                       sw_row_index[group], sw_outstanding[group][0].describe(), sw_accepted[group][0]));
      if (due == cycle && sw_row_index[group] == 0 && due == sw_last_eof_take[group] + 1)
        queued_timed++;
    end
    if (sw_row_valid[group] === 1'b1 && sw_row_ready[group])
      check_row(group);
    sw_prev_take[group] = (sw_row_valid[group] === 1'b1) && sw_row_ready[group];
    sw_last_valid[group] = (sw_row_valid[group] === 1'b1);
    sw_last_ready[group] = sw_row_ready[group];
    sw_last_row[group] = row_now;

    // request taken
    if (sw_req_valid[group] && sw_req_ready[group] === 1'b1) begin
      local_port = sw_req_port[2*group +: 2];
      port = GROUP_PORTS * group + local_port;
      frame = model.ports[port].take_request();
      // a handle is read only after it has been tested, since the simulator may
      // evaluate both arms of ?: and both sides of && and ||
      if (port == trace_port) begin
        if (frame != null)
          note($sformatf("request for %s", frame.describe()));
        else
          note("request dropped, no frame");
      end
      if (frame != null) begin
        sw_outstanding[group].push_back(frame);
        sw_accepted[group].push_back(cycle);
        if (idle)
          sw_latency_start[group] = cycle;
        if (local_port == credit_port)
          request_meets++;
      end
    end

    // next request: explicit ones first, then credited frames of ports not held
    if (!(sw_req_valid[group] && sw_req_ready[group] !== 1'b1)) begin
      sw_req_valid[group] <= 1'b0;
      if (sw_extra[group].size() > 0) begin
        sw_req_valid[group] <= 1'b1;
        sw_req_port[2*group +: 2] <= 2'(sw_extra[group].pop_front());
      end else if (sw_flood[group] >= 0) begin
        sw_req_valid[group] <= 1'b1;
        sw_req_port[2*group +: 2] <= 2'(sw_flood[group]);
      end else if (sw_prime_rows[group] == 0 || waiting_rows(group) >= sw_prime_rows[group]) begin
        sw_prime_rows[group] = 0;
        for (int i = 0; i < sw_pending[group].size(); i++) begin
          if (!sw_hold[GROUP_PORTS * group + sw_pending[group][i]]) begin
            sw_req_valid[group] <= 1'b1;
            sw_req_port[2*group +: 2] <= 2'(sw_pending[group][i]);
            sw_pending[group].delete(i);
            break;
          end
        end
      end
    end

    sw_row_ready[group] <= (sw_ready_percent[group] >= 100) || (random_range(0, 99) < sw_ready_percent[group]);
  endfunction

  // Cycle checks

  function automatic void check_known();
    if ($isunknown({mac_rx_ready, mac_link_ready, mac_rrdy, sw_cred_valid, sw_req_ready, sw_row_valid}))
      fail($sformatf("unknown control output after reset: rx_ready %h link_ready %h rrdy %h cred %h req_ready %h row %h",
                     mac_rx_ready, mac_link_ready, mac_rrdy, sw_cred_valid, sw_req_ready, sw_row_valid));
    for (int group = 0; group < GROUPS; group++) begin
      if (sw_cred_valid[group] === 1'b1
          && $isunknown({sw_cred_port[2*group +: 2], sw_cred_bytes[FRAME_BYTE_BITS*group +: FRAME_BYTE_BITS]}))
        fail($sformatf("group %0d: unknown frame credit fields", group));
      if (sw_row_valid[group] === 1'b1
          && $isunknown({sw_row_sof[group], sw_row_eof[group], sw_row_bytes[5*group +: 5], sw_row_port[2*group +: 2]}))
        fail($sformatf("group %0d: unknown row fields", group));
    end
  endfunction

  function automatic void check_quiet_outputs();
    if (mac_rx_ready !== '0 || mac_link_ready !== '0 || mac_rrdy !== '0 || sw_cred_valid !== '0
        || sw_req_ready !== '0 || sw_row_valid !== '0)
      fail("ready, valid or R_RDY output high during the core reset or its pipeline");
  endfunction

  function automatic void link_cycle(int port);
    bcp_port_model port_model;
    port_model = model.ports[port];
    if (mac_link_ready[port] === 1'b1 && !link_req_seen[port])
      fail($sformatf("port %0d: link ready high in the cycle after link request was low", port));
    if (mac_link_ready[port] === 1'b1 && !port_model.link_ready) begin
      if (port_model.stored.size() + port_model.credited.size() > 0 || mac_frame[port] != null)
        fail($sformatf("port %0d: link ready raised with frames stored", port));
      port_model.link_up();
      link_up_cycle[port] = cycle;
      model.evaluate_group(port);
      if (port == trace_port)
        note($sformatf("link up, %0d credits", port_model.far_credit));
      note($sformatf("port %0d link ready, %0d login credits", port, port_model.far_credit));
    end else if (mac_link_ready[port] !== 1'b1 && port_model.link_ready) begin
      if (port == trace_port)
        note("link down");
      port_model.link_down();
      model.evaluate_group(port);
    end
    if (mac_link_ready[port] !== 1'b1 && mac_rx_ready[port] === 1'b1)
      fail($sformatf("port %0d: receive ready while the link is down", port));
    link_req_seen[port] = mac_link_req[port];
  endfunction

  function automatic void rrdy_cycle(int group);
    int count;
    int port;
    string problem;
    count = 0;
    for (int local_port = 0; local_port < GROUP_PORTS; local_port++) begin
      port = GROUP_PORTS * group + local_port;
      if (mac_rrdy[port] === 1'b1) begin
        count++;
        rrdy_seen++;
        problem = model.ports[port].take_rrdy(model.group_held_floor(group));
        if (port == trace_port)
          note($sformatf("R_RDY, far end has %0d credits, %0d frames queued", model.ports[port].far_credit,
                         model.ports[port].queued_floor()));
        if (problem != "")
          fail($sformatf("port %0d: %s", port, problem));
      end
    end
    if (count > 1)
      fail($sformatf("group %0d: %0d R_RDYs in one cycle", group, count));
  endfunction

  // The free lists take the first 130 cycles after the core reset, and no link comes up before.
  function automatic void check_link_after_reset();
    longint since;
    since = cycle - last_rst_low - 1;
    for (int port = 0; port < PORTS; port++) begin
      if (mac_link_ready[port] === 1'b1 && first_link_up < 0) begin
        first_link_up = since;
        note($sformatf("first link ready %0d cycles after the core reset, on port %0d", since, port));
      end
      if (mac_link_ready[port] === 1'b1 && since < LINK_UP_CYCLES)
        fail($sformatf("port %0d: link ready %0d cycles after the core reset, before %0d", port, since,
                       LINK_UP_CYCLES));
    end
  endfunction

  function automatic void clear_traffic();
    for (int port = 0; port < PORTS; port++) begin
      mac_frame[port] = null;
      mac_collide[port] = 0;
      idle_port(port);
      link_req_seen[port] = 0;
    end
    for (int group = 0; group < GROUPS; group++) begin
      sw_pending[group].delete();
      sw_extra[group].delete();
      sw_flood[group] = -1;
      sw_outstanding[group].delete();
      sw_accepted[group].delete();
      sw_prev_take[group] = 0;
      sw_last_eof_take[group] = -1;
      sw_row_index[group] = 0;
      sw_latency_start[group] = -1;
      sw_req_valid[group] <= 1'b0;
      sw_last_valid[group] = 0;
    end
  endfunction

  always @(posedge clk) begin
    bit in_reset;
    bit must_be_low;

    // track the core reset and its pipeline
    must_be_low = reset_acted && (cycle - last_deep_reset) >= 1 && (cycle - last_deep_reset) <= 3;
    if (rst_n !== 1'b1) begin
      if (rst_low_run == 0) begin
        model.core_reset();
        clear_traffic();
      end
      rst_low_run++;
      last_rst_low = cycle;
    end else begin
      rst_low_run = 0;
    end
    if (rst_low_run >= 3)
      last_deep_reset = cycle;

    // Outputs are known once the reset has passed its three stages and the partition's own registers.
    if (rst_low_run >= 4)
      reset_acted = 1;
    in_reset = (rst_low_run > 0) || (cycle - last_rst_low) <= 3;

    if (!finished && reset_acted) begin
      if (must_be_low || rst_low_run >= 4)
        check_quiet_outputs();
      check_known();
    end

    if (!finished && !in_reset) begin
      check_link_after_reset();
      for (int port = 0; port < PORTS; port++)
        link_cycle(port);
      for (int port = 0; port < PORTS; port++) begin
        if (mac_rrdy[port] === 1'b1 && mac_link_ready[port] !== 1'b1)
          fail($sformatf("port %0d: R_RDY while the link is down", port));
        mac_take(port, mac_rx_valid[port] && mac_rx_ready[port] === 1'b1);
      end
      for (int group = 0; group < GROUPS; group++)
        rrdy_cycle(group);
      for (int port = 0; port < PORTS; port++)
        mac_offer(port, mac_rx_valid[port] && mac_rx_ready[port] === 1'b1);
      for (int group = 0; group < GROUPS; group++)
        switch_cycle(group);
    end else if (in_reset) begin
      first_link_up = -1;
      for (int port = 0; port < PORTS; port++)
        idle_port(port);
      sw_req_valid <= '0;
    end
  end

  // Register port: acknowledge only answers a request, and stays low in its reset.
  always @(posedge reg_clk) begin
    if (reg_rst_n !== 1'b1) begin
      if (reg_rst_seen && reg_ack !== 1'b0)
        fail("register acknowledge not low during the register reset");
      reg_rst_seen = 1;
      reg_reset_acted = 1;
    end else begin
      reg_rst_seen = 0;
      if (reg_reset_acted) begin
        if ($isunknown(reg_ack))
          fail("unknown register acknowledge after reset");
        if (reg_ack === 1'b1 && !reg_ack_seen && !reg_req_seen)
          fail("register acknowledge raised with no request");
        if (reg_ack === 1'b1 && !reg_write && $isunknown(reg_rdata))
          fail("unknown register read data");
      end
    end
    reg_ack_seen = (reg_ack === 1'b1);
    reg_req_seen = reg_req;
  end

  // Register access

  // Test steps drive and sample on falling edges, so that the block and the checks see the same inputs.
  task automatic reg_access(input bit write, input int address, input bit [31:0] data,
                            output bit [31:0] read_data, output bit done, input bit now = 0);
    int waited;
    done = 0;
    read_data = 0;
    if (!now)
      @(negedge reg_clk);
    reg_write <= write;
    reg_addr <= REG_ADDR_BITS'(address);
    reg_wdata <= data;
    reg_req <= 1'b1;
    waited = 0;
    do begin
      @(negedge reg_clk);
      waited++;
    end while (reg_ack !== 1'b1 && reg_rst_n === 1'b1 && waited < REG_TIMEOUT);
    if (reg_rst_n !== 1'b1) begin
      reg_req <= 1'b0;
      return;
    end
    if (waited >= REG_TIMEOUT) begin
      fail($sformatf("register %s of 0x%03h not acknowledged", write ? "write" : "read", address));
      reg_req <= 1'b0;
      return;
    end
    read_data = reg_rdata;
    reg_ack_ns = $realtime;
    reg_req <= 1'b0;
    waited = 0;
    do begin
      @(negedge reg_clk);
      waited++;
    end while (reg_ack !== 1'b0 && reg_rst_n === 1'b1 && waited < REG_TIMEOUT);
    if (waited >= REG_TIMEOUT)
      fail($sformatf("register acknowledge of 0x%03h not dropped", address));
    done = 1;
  endtask

  task automatic reg_write_word(int address, bit [31:0] data);
    bit [31:0] unused;
    bit done;
    reg_access(1, address, data, unused, done);
    if (done)
      model.write(address, data);
  endtask

  task automatic reg_check(int address, bit quiet = 0);
    bit [31:0] got;
    bit [31:0] want;
    bit [31:0] mask;
    bit done;
    reg_access(0, address, 0, got, done);
    if (!done)
      return;
    model.expect_read(address, quiet, want, mask);
    if ((got & mask) !== (want & mask))
      fail($sformatf("register 0x%03h reads 0x%08h, expected 0x%08h under mask 0x%08h", address, got, want, mask));
  endtask

  // The RTT count may be taken one cycle either side of the echo pulses.
  task automatic rtt_check(int port);
    bit [31:0] got;
    bit [31:0] want;
    bit [31:0] mask;
    bit done;
    int difference;
    reg_access(0, port_register(port, REG_RTT), 0, got, done);
    if (!done)
      return;
    model.expect_read(port_register(port, REG_RTT), 1, want, mask);
    difference = int'(got[23:0]) - int'(want[23:0]);
    if ((got & mask) !== (want & mask) || difference < -1 || difference > 1)
      fail($sformatf("port %0d: RTT reads 0x%08h, expected 0x%08h", port, got, want));
  endtask

  task automatic check_port_quiet(int port);
    for (int offset = 0; offset < PORT_BLOCK_WORDS; offset++) begin
      if (offset == REG_RTT)
        rtt_check(port);
      else
        reg_check(port_register(port, offset), 1);
    end
  endtask

  // Test steps

  task automatic cycles(int count);
    repeat (count) @(posedge clk);
  endtask

  task automatic wait_until_links(int first, int last, bit up, int timeout = 3000);
    int waited;
    bit all;
    waited = 0;
    do begin
      @(posedge clk);
      waited++;
      all = 1;
      for (int port = first; port <= last; port++)
        all &= (model.ports[port].link_ready == up);
    end while (!all && waited < timeout && !finished);
    if (!all)
      fail($sformatf("ports %0d to %0d: link ready not %0d after %0d cycles", first, last, up, timeout));
  endtask

  task automatic power_up();
    bit [31:0] unused;
    note($sformatf("power-up, clk %.3f ns", period_ns));
    rst_n = 0;
    reg_rst_n = 0;
    cycles(20);
    @(negedge reg_clk);
    reg_rst_n <= 1;
    @(negedge clk);
    rst_n <= 1;
    cycles(10);
    reg_check(ADDR_BLOCK_ID);
    reg_check(ADDR_STATUS);
    reg_write_word(ADDR_STATUS, 1);
    reg_check(ADDR_STATUS);
    reg_write_word(ADDR_SCRATCH, 32'h5a3c_0f96 ^ seed);
    reg_check(ADDR_SCRATCH);
    reg_write_word(ADDR_BLOCK_ID, 32'hffff_ffff);
    reg_check(ADDR_BLOCK_ID);
    reg_check('h003);
    reg_check(ADDR_GROUP_LENDABLE + GROUPS);
    reg_check(port_register(PORTS, 0));
  endtask

  // Write a port's configuration where it differs from what the block holds.
  task automatic configure_port(int port, int data_field_bytes, int login_credits, int base_share);
    bcp_port_model port_model;
    port_model = model.ports[port];
    if (port_model.data_field_bytes != data_field_bytes || port_model.login_credits != login_credits)
      reg_write_word(port_register(port, REG_PORT_CFG), (login_credits << 16) | data_field_bytes);
    if (port_model.base_share != base_share)
      reg_write_word(port_register(port, REG_BASE_SHARE), base_share);
  endtask

  task automatic link_request(int first, int last, bit up);
    @(negedge clk);
    for (int port = first; port <= last; port++) begin
      mac_link_req[port] <= up;
      if (up && model.ports[port].stored.size() + model.ports[port].credited.size() == 0)
        model.ports[port].apply_pending();
    end
  endtask

  task automatic set_traffic(int first, int last, int min_bytes, int max_bytes, bit whole_rows,
                             int error_permille = 0, int oversize_permille = 0, int gap_percent = 0);
    for (int port = first; port <= last; port++) begin
      mac_min_bytes[port] = min_bytes;
      mac_max_bytes[port] = max_bytes;
      mac_whole_rows[port] = whole_rows;
      mac_error_permille[port] = error_permille;
      mac_oversize_permille[port] = oversize_permille;
      mac_gap_percent[port] = gap_percent;
    end
  endtask

  task automatic enable_traffic(int first, int last, bit on);
    for (int port = first; port <= last; port++)
      mac_enable[port] = on;
  endtask

  function automatic bit all_drained();
    for (int port = 0; port < PORTS; port++) begin
      if (mac_frame[port] != null)
        return 0;
      if (model.ports[port].credited.size() > 0 && !sw_hold[port])
        return 0;
      if (model.ports[port].stored.size() > 0)
        return 0;
    end
    for (int group = 0; group < GROUPS; group++) begin
      if (sw_outstanding[group].size() > 0 || sw_extra[group].size() > 0)
        return 0;
    end
    return 1;
  endfunction

  // Stop the far ends, let the switch core take everything, and give the block time to return credit.
  task automatic drain(int timeout = 20000);
    int waited;
    note("draining");
    for (int port = 0; port < PORTS; port++) begin
      mac_enable[port] = 0;
      sw_hold[port] = 0;
    end
    for (int group = 0; group < GROUPS; group++) begin
      sw_prime_rows[group] = 0;
      sw_ready_percent[group] = 100;
    end
    waited = 0;
    while (!all_drained() && waited < timeout && !finished) begin
      @(posedge clk);
      waited++;
    end
    if (!all_drained()) begin
      for (int port = 0; port < PORTS; port++) begin
        if (model.ports[port].stored.size() > 0)
          fail($sformatf("port %0d: %0d good frames never credited to the switch core, first %s", port,
                         model.ports[port].stored.size(), model.ports[port].stored[0].describe()));
      end
      for (int group = 0; group < GROUPS; group++) begin
        if (sw_outstanding[group].size() > 0)
          fail($sformatf("group %0d: %0d requested frames never read out, first %s", group,
                         sw_outstanding[group].size(), sw_outstanding[group][0].describe()));
      end
      fail("traffic did not drain");
    end
    cycles(400);
  endtask

  // Every port must hold the credits that the R_RDY rules owe it once nothing moves.
  task automatic check_credits_owed();
    int credits[GROUP_PORTS];
    int port;
    for (int group = 0; group < GROUPS; group++) begin
      model.expected_quiet_credits(group, credits);
      for (int local_port = 0; local_port < GROUP_PORTS; local_port++) begin
        port = GROUP_PORTS * group + local_port;
        if (credits[local_port] != model.ports[port].far_credit)
          fail($sformatf("port %0d: far end holds %0d credits when quiet, the rules owe %0d", port,
                         model.ports[port].far_credit, credits[local_port]));
      end
    end
  endtask

  task automatic check_group_quiet(int group);
    for (int local_port = 0; local_port < GROUP_PORTS; local_port++)
      check_port_quiet(GROUP_PORTS * group + local_port);
    reg_check(ADDR_GROUP_LENDABLE + group, 1);
  endtask

  task automatic echo(int port, int rtt);
    @(negedge clk);
    mac_echo_tx[port] <= 1'b1;
    @(negedge clk);
    mac_echo_tx[port] <= 1'b0;
    repeat (rtt - 1) @(negedge clk);
    mac_echo_rx[port] <= 1'b1;
    @(negedge clk);
    mac_echo_rx[port] <= 1'b0;
    model.measure_rtt(port, rtt);
  endtask

  // Poll a port's grant until it matches the model, as the divider takes its turn over the ports.
  task automatic wait_grant(int port, int timeout = 6000);
    bit [31:0] got;
    bit [31:0] want;
    bit [31:0] mask;
    bit done;
    longint start;
    start = cycle;
    do begin
      reg_access(0, port_register(port, REG_GRANT), 0, got, done);
      model.expect_read(port_register(port, REG_GRANT), 1, want, mask);
    end while ((got & mask) !== (want & mask) && cycle - start < timeout && !finished);
    if ((got & mask) !== (want & mask))
      fail($sformatf("port %0d: GRANT reads 0x%08h, expected 0x%08h", port, got, want));
    else
      note($sformatf("port %0d grant %0d cells, request %0d", port, got[8:0], got[24:16]));
  endtask

  // Read the four grants down and then up again, and judge the sum only for a set that both
  // passes agree on, which held at the instant between the passes. A grant that changes and
  // changes back between its two readings is not seen.
  task automatic check_lent_sum(int group, output bit checked);
    bit [31:0] first[GROUP_PORTS];
    bit [31:0] second[GROUP_PORTS];
    bit done;
    bit same;
    int total;
    checked = 0;
    for (int attempt = 0; attempt < 4 && !checked; attempt++) begin
      for (int local_port = GROUP_PORTS - 1; local_port >= 0; local_port--)
        reg_access(0, port_register(GROUP_PORTS * group + local_port, REG_GRANT), 0, first[local_port], done);
      for (int local_port = 0; local_port < GROUP_PORTS; local_port++)
        reg_access(0, port_register(GROUP_PORTS * group + local_port, REG_GRANT), 0, second[local_port], done);
      same = 1;
      total = 0;
      for (int local_port = 0; local_port < GROUP_PORTS; local_port++) begin
        same &= (first[local_port][8:0] == second[local_port][8:0]);
        total += first[local_port][8:0];
      end
      if (same) begin
        checked = 1;
        if (total > model.lendable(group))
          fail($sformatf("group %0d: grants of %0d, %0d, %0d and %0d cells add up past the %0d lendable", group,
                         first[0][8:0], first[1][8:0], first[2][8:0], first[3][8:0], model.lendable(group)));
      end
    end
  endtask

  task automatic open_window(int cycles_long);
    for (int group = 0; group < GROUPS; group++) begin
      words_written[group] = 0;
      rows_read[group] = 0;
    end
    stall_cycles = 0;
    starved_cycles = 0;
    foreach (port_stalls[port])
      port_stalls[port] = 0;
    window_start = cycle;
    window_open = 1;
    cycles(cycles_long);
    window_open = 0;
    window_cycles = cycle - window_start;
  endtask

  // The write rate counts eight bytes for every word that the block takes, since the
  // far end offers one word per port in every cycle, so a stalled cycle is lost link time.
  function automatic void report_throughput(bit stall_free);
    longint lowest_words;
    longint lowest_rows;
    int write_group;
    int read_group;
    real write_gbps;
    real read_gbps;
    lowest_words = words_written[0];
    lowest_rows = rows_read[0];
    write_group = 0;
    read_group = 0;
    for (int group = 1; group < GROUPS; group++) begin
      if (words_written[group] < lowest_words) begin
        lowest_words = words_written[group];
        write_group = group;
      end
      if (rows_read[group] < lowest_rows) begin
        lowest_rows = rows_read[group];
        read_group = group;
      end
    end
    write_gbps = real'(lowest_words) * 8.0 * CORE_GHZ / real'(window_cycles);
    read_gbps = real'(lowest_rows) * ROW_BYTES * CORE_GHZ / real'(window_cycles);
    note($sformatf("window of %0d cycles, %0d port-cycles stalled by the block, %0d waiting for credit",
                   window_cycles, stall_cycles, starved_cycles));
    note($sformatf("lowest group takes %0d of %0d words (group %0d) and reads %0d of %0d rows (group %0d)",
                   lowest_words, GROUP_PORTS * window_cycles, write_group, lowest_rows, window_cycles, read_group));
    for (int port = 0; port < PORTS; port++) begin
      if (port_stalls[port] > 0 && stall_free)
        fail($sformatf("port %0d stalled for %0d cycles", port, port_stalls[port]));
      else if (port_stalls[port] > 0)
        note($sformatf("port %0d stalled for %0d cycles", port, port_stalls[port]));
    end
    $display("FIGURE write_gbps %.4f", write_gbps);
    $display("FIGURE read_gbps %.4f", read_gbps);

    // compare whole words and rows with one row per cycle, which is 27.2 GB/s
    if (lowest_words < GROUP_PORTS * window_cycles)
      fail($sformatf("group %0d writes %.4f GB/s, below 27.2", write_group, write_gbps));
    if (lowest_rows < window_cycles)
      fail($sformatf("group %0d reads %.4f GB/s, below 27.2", read_group, read_gbps));
  endfunction

  // Issue one request while no frame of the group is outstanding, for a port that holds a stored frame.
  task automatic idle_request(int port);
    int group;
    int waited;
    group = port / GROUP_PORTS;
    sw_hold[port] = 1;
    mac_enable[port] = 1;
    waited = 0;
    while (model.ports[port].credited.size() == 0 && waited < 3000) begin
      @(posedge clk);
      waited++;
    end
    mac_enable[port] = 0;
    while (mac_frame[port] != null)
      @(posedge clk);
    waited = 0;
    while ((model.ports[port].credited.size() == 0 || sw_outstanding[group].size() > 0) && waited < 3000) begin
      @(posedge clk);
      waited++;
    end
    sw_hold[port] = 0;
    cycles(200);
  endtask

  // Traffic alone need not issue a request while no frame of its group is outstanding.
  task automatic idle_latency();
    int port;
    port = -1;
    for (int candidate = 0; candidate < PORTS && port < 0; candidate++) begin
      if (model.ports[candidate].link_ready && model.ports[candidate].far_credit > 0)
        port = candidate;
    end
    if (port < 0) begin
      fail("no port has a link and credit for a request with the reader idle");
      return;
    end
    note($sformatf("request with the reader idle on port %0d", port));
    set_traffic(port, port, 36, CELL_BYTES, 0);
    idle_request(port);
  endtask

  // Runs

  task automatic bring_up_all();
    link_request(0, PORTS - 1, 1);
    wait_until_links(0, PORTS - 1, 1);
  endtask

  task automatic drain_and_check();
    drain();
    check_credits_owed();
    check_group_quiet(0);
  endtask

  // Frame sizes are whole rows of MAC words, so that four ports offer exactly one row per cycle.
  // The switch core waits for a backlog of rows before its first request, which keeps the reader busy.
  task automatic saturate(int data_field_bytes, int login_credits, int min_bytes, int max_bytes, bit whole_rows,
                          int backlog_rows, int warm_cycles, int window_cycles, bit stall_free);
    for (int port = 0; port < PORTS; port++)
      configure_port(port, data_field_bytes, login_credits, RESET_BASE_SHARE);
    bring_up_all();
    set_traffic(0, PORTS - 1, min_bytes, max_bytes, whole_rows);
    for (int group = 0; group < GROUPS; group++)
      sw_prime_rows[group] = backlog_rows;
    @(posedge clk);
    enable_traffic(0, PORTS - 1, 1);
    cycles(warm_cycles);
    note("steady state, measuring");
    open_window(window_cycles);
    report_throughput(stall_free);
  endtask

  task automatic run_workload();
    note("workload: mixed whole-row frames on all 32 ports, every MAC valid every cycle");
    saturate(484, 5, 2 * ROW_BYTES, 16 * ROW_BYTES, 1, 160, 1500, 12000, 0);
    drain_and_check();
    for (int group = 1; group < GROUPS; group++)
      reg_check(ADDR_GROUP_LENDABLE + group, 1);
  endtask

  task automatic run_one_row();
    note("one_row: one-row frames on all 32 ports, every MAC valid every cycle");
    saturate(64, 8, 25, ROW_BYTES, 0, 24, 1000, 6000, 1);
    note("one-word to four-word frames");
    set_traffic(0, PORTS - 1, 1, ROW_BYTES, 0);
    cycles(1500);

    // The end of a cut frame takes the descriptor push of its cycle, so a last row
    // written then would lose its frame.
    note("one-word frames on local port 1 while the other ports end frames cut at one cell");
    for (int group = 0; group < GROUPS; group++) begin
      set_traffic(GROUP_PORTS * group, GROUP_PORTS * group + 3, 25, ROW_BYTES, 0, 0, 1000);
      set_traffic(GROUP_PORTS * group + 1, GROUP_PORTS * group + 1, 1, 8, 0);
    end
    cycles(1000);
    drain_and_check();
  endtask

  function automatic bit credits_spent(int group);
    for (int port = GROUP_PORTS * group; port < GROUP_PORTS * (group + 1); port++) begin
      if (model.ports[port].far_credit > 0 || model.ports[port].in_progress > 0)
        return 0;
    end
    return 1;
  endfunction

  task automatic run_max_frames();
    note("max_frames: maximum-size frames on every credit, pool full, oversize and errored frames");
    for (int group = 0; group < GROUPS; group++) begin
      configure_port(GROUP_PORTS * group, MAX_DATA_FIELD_BYTES, 4, 68);
      configure_port(GROUP_PORTS * group + 1, 'hfff, 4, 68);
      configure_port(GROUP_PORTS * group + 2, MAX_DATA_FIELD_BYTES, 4, 68);
      configure_port(GROUP_PORTS * group + 3, MAX_DATA_FIELD_BYTES, 3, 52);
    end
    bring_up_all();
    set_traffic(0, PORTS - 1, MAX_DATA_FIELD_BYTES + FRAME_OVERHEAD_BYTES, MAX_DATA_FIELD_BYTES + FRAME_OVERHEAD_BYTES,
                0, 60, 60);
    for (int port = 0; port < PORTS; port++)
      sw_hold[port] = 1;
    @(posedge clk);
    enable_traffic(0, PORTS - 1, 1);
    begin
      int waited;
      int lowest;
      bit spent;
      waited = 0;
      do begin
        @(posedge clk);
        waited++;
        spent = 1;
        for (int group = 0; group < GROUPS; group++)
          spent &= credits_spent(group);
      end while (!spent && waited < 8000);
      lowest = CELLS;
      for (int group = 0; group < GROUPS; group++)
        if (model.group_held_floor(group) < lowest)
          lowest = model.group_held_floor(group);
      note($sformatf("pools held by stored frames, the emptiest at %0d cells", lowest));
      if (!spent)
        fail("the groups never spent every credit on stored frames");
    end
    cycles(300);
    reg_check(ADDR_GROUP_LENDABLE, 0);
    for (int port = 0; port < PORTS; port++)
      sw_hold[port] = 0;
    cycles(5000);
    drain_and_check();
    check_group_quiet(GROUPS - 1);
  endtask

  task automatic run_grants();
    note("grants: RTT-driven grants shrunk, zeroed and regrown in mid-traffic");
    for (int port = 0; port < 4; port++)
      reg_write_word(port_register(port, REG_BASE_SHARE), 32);
    for (int port = 0; port < 3; port++)
      reg_write_word(port_register(port, REG_GRANT_CFG), (1 << 16) | 2112);
    configure_port(3, MAX_DATA_FIELD_BYTES, 1, 32);
    reg_check(port_register(3, REG_PORT_CFG));
    reg_check(port_register(0, REG_CREDITS));
    link_request(0, PORTS - 1, 1);
    wait_until_links(3, 3, 1);
    wait_until_links(GROUP_PORTS, PORTS - 1, 1);
    cycles(50);
    if (model.ports[0].link_ready || model.ports[1].link_ready || model.ports[2].link_ready)
      fail("ports 0 to 2 came up without a grant for their login credits");
    reg_check(ADDR_GROUP_LENDABLE, 1);

    // grow, then clip to whole credits twice
    echo(0, 264 * 4 - 100);
    wait_grant(0);
    wait_until_links(0, 0, 1);
    reg_check(ADDR_GROUP_LENDABLE, 1);
    echo(1, 264 * 8 - 100);
    wait_grant(1);
    wait_until_links(1, 1, 1);
    echo(2, 264 * 3 - 100);
    wait_grant(2);
    rtt_check(2);
    reg_check(ADDR_GROUP_LENDABLE, 1);
    if (model.ports[2].link_ready)
      fail("port 2 came up with a grant too small for its login credits");

    // a reply with no echo in flight
    @(negedge clk);
    mac_echo_rx[0] <= 1'b1;
    @(negedge clk);
    mac_echo_rx[0] <= 1'b0;
    cycles(20);
    rtt_check(0);

    // traffic
    set_traffic(0, 3, MAX_DATA_FIELD_BYTES + FRAME_OVERHEAD_BYTES - 300, MAX_DATA_FIELD_BYTES + FRAME_OVERHEAD_BYTES,
                0, 20, 0);
    set_traffic(GROUP_PORTS, PORTS - 1, 36, 2140, 0, 10, 0, 30);
    enable_traffic(0, PORTS - 1, 1);
    for (int group = 0; group < GROUPS; group++)
      sw_ready_percent[group] = 70;
    cycles(2500);

    // Restart port 1's echo and cut its grant to zero while its cells are borrowed.
    // Port 2 regrows as those cells drain.
    note("cutting port 1");
    @(negedge clk);
    mac_echo_tx[1] <= 1'b1;
    @(negedge clk);
    mac_echo_tx[1] <= 1'b0;
    cycles(500);
    echo(1, 200);
    begin
      bit checked;
      int sets;
      sets = 0;
      for (int round = 0; round < 6; round++) begin
        check_lent_sum(0, checked);
        sets += checked;
      end
      note($sformatf("grant sums checked on %0d of 6 agreeing sets", sets));
      if (sets == 0)
        fail("no two passes over group 0's grants agreed while port 1 was cut");
    end
    wait_grant(1);
    wait_until_links(2, 2, 1, 8000);
    wait_grant(2);

    // configuration writes in mid-traffic
    note("configuration writes in mid-traffic");
    reg_write_word(port_register(3, REG_PORT_CFG), (2 << 16) | MAX_DATA_FIELD_BYTES);
    reg_check(port_register(3, REG_PORT_CFG));
    reg_write_word(port_register(2, REG_BASE_SHARE), 40);
    reg_check(port_register(2, REG_BASE_SHARE));
    reg_write_word(port_register(0, REG_GRANT_CFG), (1 << 16) | 1056);
    wait_grant(0);
    cycles(1500);

    // zero and regrow port 0 through its configuration
    note("zeroing and regrowing port 0");
    reg_write_word(port_register(0, REG_GRANT_CFG), 1056);
    wait_grant(0);
    cycles(1500);
    reg_write_word(port_register(0, REG_GRANT_CFG), (1 << 16) | 1056);
    wait_grant(0);
    cycles(1500);

    drain();
    for (int port = 0; port < 4; port++) begin
      model.evaluate_group(port);
      model.ports[port].settle_grant();
    end
    check_credits_owed();
    check_group_quiet(0);
  endtask

  // Eight frames of eight cells fill a base share of 64 within the descriptor depth
  localparam int DRAIN_FIELD_BYTES = 8 * CELL_BYTES - FRAME_OVERHEAD_BYTES;

  task automatic run_drain();
    note("drain: every pool drained to zero and refilled, one side of each group congested");
    for (int port = 0; port < PORTS; port++)
      configure_port(port, DRAIN_FIELD_BYTES, 8, RESET_BASE_SHARE);
    bring_up_all();
    set_traffic(0, PORTS - 1, 8 * CELL_BYTES, 8 * CELL_BYTES, 0);
    for (int port = 0; port < PORTS; port++)
      sw_hold[port] = 1;
    @(posedge clk);
    enable_traffic(0, PORTS - 1, 1);
    begin
      int waited;
      int lowest;
      waited = 0;
      do begin
        @(posedge clk);
        waited++;
        lowest = CELLS;
        for (int group = 0; group < GROUPS; group++)
          if (model.group_held_floor(group) < lowest)
            lowest = model.group_held_floor(group);
      end while (lowest < CELLS && waited < 6000);
      note($sformatf("pools held, the emptiest at %0d cells", lowest));
      if (waited >= 6000)
        fail("the pools never filled");
    end
    cycles(200);
    reg_check(ADDR_GROUP_LENDABLE, 0);
    reg_check(port_register(1, REG_CELLS), 0);

    // ports 0 and 2 of each group drain and refill while 1 and 3 stay congested, port 0 mostly errored
    note("local ports 0 and 2 drain while 1 and 3 hold their cells");
    for (int group = 0; group < GROUPS; group++) begin
      sw_hold[GROUP_PORTS * group] = 0;
      sw_hold[GROUP_PORTS * group + 2] = 0;
      mac_error_permille[GROUP_PORTS * group] = 600;
    end
    cycles(3000);

    note("local ports 1 and 3 drain");
    for (int port = 0; port < PORTS; port++)
      sw_hold[port] = 0;
    set_traffic(0, PORTS - 1, CELL_BYTES, 4 * CELL_BYTES, 0, 100, 0);
    cycles(3000);
    drain_and_check();
    check_group_quiet(1);
    check_group_quiet(GROUPS - 1);
  endtask

  task automatic mixed_traffic();
    bring_up_all();
    set_traffic(0, PORTS - 1, 36, 2140, 0, 30, 20, 10);
    for (int group = 0; group < GROUPS; group++)
      sw_ready_percent[group] = 80;
    enable_traffic(0, PORTS - 1, 1);
  endtask

  task automatic core_reset_pulse(int length);
    @(negedge clk);
    rst_n <= 1'b0;
    mac_link_req <= '0;
    mac_echo_tx <= '0;
    mac_echo_rx <= '0;
    enable_traffic(0, PORTS - 1, 0);
    cycles(length);
    @(negedge clk);
    rst_n <= 1'b1;
  endtask

  // Start an access, and a core reset of 80 cycles a given number of core cycles after the
  // register side raises its request. The access must end, performed before the reset or
  // lost, while the reset is still low. Then start a read of check_address so that the first
  // reg_clk edge after the reset samples it.
  task automatic cut_by_core_reset(bit write, int address, bit [31:0] value, int offset, int check_address);
    bit [31:0] data;
    bit done;
    bit reset_over;
    real reset_ns;
    bit [31:0] want;
    bit [31:0] mask;
    reset_over = 0;
    reset_ns = -1.0;
    fork
      begin
        reg_access(write, address, value, data, done);
        if (!done)
          fail($sformatf("access to 0x%03h cut by the core reset %0d cycles in did not end", address, offset));
        else if (reset_over)
          fail($sformatf("access to 0x%03h cut by the core reset %0d cycles in ended after the reset",
                         address, offset));
        else if (reset_ns >= 0.0 && reg_ack_ns - reset_ns > 5.5 * REG_PERIOD_NS)
          fail($sformatf("access to 0x%03h cut by the core reset %0d cycles in acknowledged %.1f ns after it",
                         address, offset, reg_ack_ns - reset_ns));
        else if (reset_ns >= 0.0 && reg_ack_ns > reset_ns)
          note($sformatf("access cut %0d cycles in, acknowledged %.1f ns into the reset with 0x%08h", offset,
                         reg_ack_ns - reset_ns, data));
        else
          note($sformatf("access ended before the reset %0d cycles in", offset));
      end
      begin
        @(negedge reg_clk);
        @(posedge reg_clk);
        repeat (offset) @(posedge clk);
        @(negedge clk);
        rst_n <= 1'b0;
        reset_ns = $realtime;
        mac_link_req <= '0;
        cycles(80);
        @(negedge reg_clk);
        @(negedge clk);
        rst_n <= 1'b1;
        reset_over = 1;
      end
    join
    reg_access(0, check_address, 0, data, done, 1);
    model.expect_read(check_address, 0, want, mask);
    if (!done)
      fail($sformatf("read of 0x%03h in the first register cycle after the core reset did not end", check_address));
    else if ((data & mask) !== (want & mask))
      fail($sformatf("0x%03h reads 0x%08h after an access cut %0d cycles in, expected 0x%08h", check_address, data,
                     offset, want));
  endtask

  task automatic run_core_reset();
    bit [31:0] data;
    bit done;
    note("core_reset: core reset alone in mid-traffic");
    mixed_traffic();
    cycles(2500);

    // a read in flight across the reset
    note("core reset with a register read in flight");
    fork
      begin
        reg_access(0, ADDR_BLOCK_ID, 0, data, done);
        if (!done)
          fail("register read in flight across the core reset did not complete");
        else if (data !== BLOCK_ID && data !== 32'd0)
          fail($sformatf("register read in flight across the core reset returned 0x%08h", data));
      end
      begin
        @(posedge reg_clk);
        #2.5;
        core_reset_pulse(16);
      end
    join
    reg_check(ADDR_STATUS);
    reg_write_word(ADDR_STATUS, 1);
    reg_check(port_register(5, REG_PORT_CFG));
    reg_check(port_register(5, REG_CREDITS), 1);
    mixed_traffic();
    cycles(2500);

    // an access in the first reg_clk cycle after the reset
    note("core reset, then an access in the first register cycle after it");
    core_reset_pulse(16);
    @(negedge reg_clk);
    reg_access(0, ADDR_STATUS, 0, data, done, 1);
    if (!done || data !== 32'd1)
      fail($sformatf("STATUS read in the first register cycle after the core reset returned 0x%08h", data));
    reg_check(ADDR_SCRATCH);

    // Cut a clear of CORE_RESET at every point from the request to its acknowledge. Run
    // again after the reset, it would clear the bit that the reset has just set.
    note("core resets cutting a clear of STATUS, each followed by a read in the first register cycle");
    for (int offset = 0; offset <= 16; offset++)
      cut_by_core_reset(1, ADDR_STATUS, 1, offset, ADDR_STATUS);
    note("core reset cutting a write of SCRATCH");
    cut_by_core_reset(1, ADDR_SCRATCH, 32'h1234_5678 ^ seed, 4, ADDR_SCRATCH);
    reg_write_word(ADDR_STATUS, 1);
    reg_check(ADDR_STATUS);
    mixed_traffic();
    cycles(2500);
    drain_and_check();
  endtask

  // Settings of a port before the core reset of test=core_reset_settings: every field
  // away from its reset value and different on every port. Each port's login credits fit
  // its base share, local port 3 takes a base share above the reset value, and the base
  // shares of group g leave 76 - 5g cells to lend.
  function automatic void settings_before_reset(int port, output int field, output int login, output int base,
                                                output int average);
    int group;
    group = port / GROUP_PORTS;
    case (port % GROUP_PORTS)
      0: begin field = 400 + 40 * group; login = 4; base = 30 + group; end
      1: begin field = 1000 + 50 * group; login = 2; base = 40 + 2 * group; end
      2: begin field = 100 + 20 * group; login = 6 + group % 3; base = 20 + group; end
      default: begin field = 1500 + 60 * group; login = 5; base = 90 + group; end
    endcase
    average = 500 + 100 * (port % GROUP_PORTS) + 10 * group;
  endfunction

  // Echo every port from first to last, stride apart, at once, each with its own round trip
  // of at least two cycles, timed as echo() times one.
  task automatic echo_ports(int first, int last, int stride, int rtt[PORTS]);
    int longest;
    longest = 0;
    @(negedge clk);
    for (int port = first; port <= last; port += stride) begin
      mac_echo_tx[port] <= 1'b1;
      if (rtt[port] > longest)
        longest = rtt[port];
    end
    @(negedge clk);
    for (int port = first; port <= last; port += stride)
      mac_echo_tx[port] <= 1'b0;
    for (int step = 2; step <= longest + 1; step++) begin
      @(negedge clk);
      for (int port = first; port <= last; port += stride)
        mac_echo_rx[port] <= (step == rtt[port]);
    end
    for (int port = first; port <= last; port += stride)
      model.measure_rtt(port, rtt[port]);
  endtask

  // Port settings written, used and left pending, a core reset alone in mid-traffic, a
  // PORT_CFG write in the first reg_clk cycle after it, every setting read back at its reset
  // value, and the links brought up and run on the settings in effect after the reset
  // (Interface specification, Resets, Registers and Link bring-up).
  task automatic run_core_reset_settings();
    int field;
    int login;
    int base;
    int average;
    int rtt[PORTS];
    int credits;
    bit [31:0] data;
    bit done;
    int first_port;
    bit [31:0] first_value;
    note("core_reset_settings: port settings across a core reset alone in mid-traffic");

    // Every setting of every port away from its reset value, with automatic grants on
    // local port 3, each echo half a credit short of the credits that cover its base
    // share and six cells, so that no grant is clipped.
    note("settings of every port written and applied at bring-up, grants on local port 3");
    for (int port = 0; port < PORTS; port++) begin
      settings_before_reset(port, field, login, base, average);
      configure_port(port, field, login, base);
      reg_write_word(port_register(port, REG_GRANT_CFG), ((port % GROUP_PORTS == 3) << 16) | average);
      credits = (base + 6 + cells_per_credit(field) - 1) / cells_per_credit(field);
      rtt[port] = ((2 * credits - 1) * average) / 16;
    end
    bring_up_all();
    echo_ports(3, PORTS - 1, GROUP_PORTS, rtt);
    for (int port = 3; port < PORTS; port += GROUP_PORTS)
      wait_grant(port);

    // traffic on the settings and grants in effect, then new settings left pending on local port 0
    note("traffic on every port, and new settings written on local port 0 in mid-traffic");
    set_traffic(0, PORTS - 1, 36, 2140, 0, 30, 20, 10);
    for (int group = 0; group < GROUPS; group++)
      sw_ready_percent[group] = 80;
    enable_traffic(0, PORTS - 1, 1);
    cycles(800);
    for (int port = 0; port < PORTS; port += GROUP_PORTS) begin
      reg_write_word(port_register(port, REG_PORT_CFG), ((8 + port % 5) << 16) | (700 + 13 * port));
      reg_write_word(port_register(port, REG_BASE_SHARE), 25 + port);
    end
    cycles(200);

    // The core reset alone in mid-traffic, its end placed so that the first reg_clk edge
    // after it samples a PORT_CFG write.
    first_port = 6;
    first_value = (2 << 16) | 1000;
    note($sformatf("core reset in mid-traffic, then a PORT_CFG write of port %0d in the first register cycle after it",
                   first_port));
    @(negedge clk);
    rst_n <= 1'b0;
    mac_link_req <= '0;
    mac_echo_tx <= '0;
    mac_echo_rx <= '0;
    enable_traffic(0, PORTS - 1, 0);
    cycles(20);
    @(negedge reg_clk);
    @(negedge clk);
    rst_n <= 1'b1;
    reg_access(1, port_register(first_port, REG_PORT_CFG), first_value, data, done, 1);
    if (!done)
      fail("PORT_CFG write in the first register cycle after the core reset did not complete");
    else
      model.write(port_register(first_port, REG_PORT_CFG), first_value);
    reg_write_word(port_register(first_port, REG_BASE_SHARE), 40);

    // Every setting reads its reset value, the two written after the reset aside, with
    // CONFIG_PENDING clear where settings were pending, and each group lending 256 cells
    // less four base shares of 64.
    note("every setting of every port read back after the core reset");
    reg_check(ADDR_STATUS);
    for (int port = 0; port < PORTS; port++)
      for (int offset = REG_PORT_CFG; offset <= REG_GRANT_CFG; offset++)
        reg_check(port_register(port, offset), 1);
    for (int port = 0; port < PORTS; port += GROUP_PORTS)
      reg_check(port_register(port, REG_CREDITS), 1);
    for (int group = 0; group < GROUPS; group++)
      reg_check(ADDR_GROUP_LENDABLE + group, 1);
    reg_write_word(ADDR_STATUS, 1);

    // The links come up on the reset settings and the settings written after the reset,
    // which reserve login credits times cells per credit, and group 1 then has 24 cells
    // to lend.
    note("links brought up on the settings in effect after the core reset");
    bring_up_all();
    cycles(20);
    for (int port = 0; port < PORTS; port++)
      reg_check(port_register(port, REG_CELLS), 1);
    reg_check(ADDR_GROUP_LENDABLE + first_port / GROUP_PORTS, 1);

    // With the automatic grants off after the reset, an echo gives port 7 no grant,
    // although its group has room for one. GRANT is read after the traffic below, once
    // the evaluations have passed port 7.
    note("an echo on port 7 with its automatic grant off and room in its group");
    echo(first_port + 1, 1100);

    // Local ports 0, 1 and 3 keep their frames until the base share stops their R_RDYs,
    // and each port must then hold the credits that the reset settings owe it.
    note("frames held on local ports 0, 1 and 3 until their base shares stop the R_RDYs");
    set_traffic(0, PORTS - 1, 36, 2140, 0);
    for (int port = 0; port < PORTS; port++)
      sw_hold[port] = port % GROUP_PORTS != 2;
    enable_traffic(0, PORTS - 1, 1);
    cycles(1500);
    enable_traffic(0, PORTS - 1, 0);
    for (int port = 0; port < PORTS; port++)
      while (mac_frame[port] != null)
        @(posedge clk);
    cycles(300);
    check_credits_owed();
    reg_check(port_register(first_port + 1, REG_GRANT), 1);
    drain();
    check_credits_owed();
  endtask

  task automatic run_reg_reset();
    bit [31:0] data;
    bit done;
    bit [31:0] previous;
    bit [31:0] written;
    note("reg_reset: register reset alone in mid-traffic");
    mixed_traffic();
    cycles(1500);
    previous = model.scratch;
    written = 32'hc0de_0000 | (seed & 'hffff);

    // a write cut by the register reset
    note("register reset with a write in flight");
    fork
      reg_access(1, ADDR_SCRATCH, written, data, done);
      begin
        @(negedge reg_clk);
        @(negedge reg_clk);
        reg_rst_n <= 1'b0;
        reg_req <= 1'b0;
        repeat (3) @(negedge reg_clk);
      end
    join
    reg_rst_n <= 1'b1;
    reg_access(0, ADDR_SCRATCH, 0, data, done, 1);
    if (!done)
      fail("read in the first register cycle after the register reset did not complete");
    else if (data !== previous && data !== written)
      fail($sformatf("SCRATCH reads 0x%08h after a write cut by the register reset", data));
    model.scratch = data;
    reg_check(ADDR_BLOCK_ID);
    cycles(1500);

    // an idle register reset, then a write in the first cycle after it
    note("register reset while idle, then a write in the first cycle after it");
    @(negedge reg_clk);
    reg_rst_n <= 1'b0;
    repeat (4) @(negedge reg_clk);
    reg_rst_n <= 1'b1;
    reg_access(1, ADDR_SCRATCH, ~written, data, done, 1);
    if (done)
      model.write(ADDR_SCRATCH, ~written);
    else
      fail("write in the first register cycle after the register reset did not complete");
    reg_check(ADDR_SCRATCH);
    reg_check(ADDR_STATUS);
    cycles(1500);
    drain_and_check();
  endtask

  task automatic run_errors();
    note("errors: errored, oversize and uncredited frames, requests for empty ports");
    configure_port(3, MAX_DATA_FIELD_BYTES, 2, 34);
    bring_up_all();

    // errored and oversize frames among good ones
    set_traffic(0, PORTS - 1, 36, 2140, 0, 150, 100, 20);
    set_traffic(3, 3, 2140, 2140, 0);
    sw_hold[3] = 1;
    enable_traffic(0, PORTS - 1, 1);
    cycles(3000);

    // port 3 has spent its two credits on stored frames, so it cannot get an R_RDY
    note("frame started with no credit");
    begin
      int waited;
      waited = 0;
      while ((model.ports[3].far_credit > 0 || mac_frame[3] != null) && waited < 3000) begin
        @(posedge clk);
        waited++;
      end
    end
    cycles(100);
    if (model.ports[3].far_credit != 0)
      fail("port 3 still holds credit with its frames stored");
    mac_no_credit_once[3] = 1;
    while (mac_no_credit_once[3] || mac_frame[3] != null)
      @(posedge clk);
    mac_enable[3] = 0;
    cycles(200);
    reg_check(port_register(3, REG_COUNTS), 1);
    sw_hold[3] = 0;
    drain();

    // Every port spends its three login credits on maximum-size frames held in the store,
    // which leaves no room for an R_RDY, and then sends one frame with no credit.
    note("a frame with no credit on every port");
    set_traffic(0, PORTS - 1, 2140, 2140, 0);
    for (int port = 0; port < PORTS; port++)
      sw_hold[port] = 1;
    enable_traffic(0, PORTS - 1, 1);
    begin
      int waited;
      bit spent;
      waited = 0;
      do begin
        @(posedge clk);
        waited++;
        spent = 1;
        for (int port = 0; port < PORTS; port++)
          spent &= model.ports[port].far_credit == 0 && mac_frame[port] == null;
      end while (!spent && waited < 4000);
      if (!spent)
        fail("the ports never spent their credits on held frames");
    end
    cycles(100);
    for (int port = 0; port < PORTS; port++)
      mac_no_credit_once[port] = 1;
    begin
      int waited;
      bit sent;
      waited = 0;
      do begin
        @(posedge clk);
        waited++;
        sent = 1;
        for (int port = 0; port < PORTS; port++)
          sent &= !mac_no_credit_once[port] && mac_frame[port] == null;
      end while (!sent && waited < 2000);
      if (!sent)
        fail("the frames with no credit were not all sent");
    end
    enable_traffic(0, PORTS - 1, 0);
    cycles(100);
    for (int port = 0; port < PORTS; port++)
      reg_check(port_register(port, REG_COUNTS), 1);
    drain();

    // requests for ports with no stored frame
    note("requests for ports with no stored frame");
    sw_extra[0].push_back(2);
    sw_extra[0].push_back(1);
    cycles(50);
    idle_request(1);
    sw_extra[0].push_back(1);
    cycles(50);
    idle_request(2);
    sw_extra[GROUPS - 1].push_back(3);
    cycles(50);
    idle_request(PORTS - 1);
    drain_and_check();
    check_port_quiet(PORTS - 1);
  endtask

  // Raise a port's link request for a few cycles, too short for bring-up to finish.
  task automatic link_pulse(int port, int length);
    @(negedge clk);
    mac_link_req[port] <= 1'b1;
    repeat (length) @(negedge clk);
    mac_link_req[port] <= 1'b0;
    model.ports[port].apply_pending();
    cycles(20);
    if (model.ports[port].link_ready)
      fail($sformatf("port %0d: link came up on a request of %0d cycles", port, length));
    reg_check(port_register(port, REG_CREDITS), 1);
  endtask

  // Write every port's settings with values of its own, try to write each read-only register,
  // and read back every register of every port. One port in each of groups 4 to 7 has a grant.
  task automatic sweep_registers();
    note("grants on one port of each of groups 4 to 7");
    for (int group = 4; group < GROUPS; group++)
      reg_write_word(port_register(GROUP_PORTS * group + group - 4, REG_GRANT_CFG), (1 << 16) | 2112);
    fork
      echo(4 * GROUP_PORTS, 1000);
      echo(5 * GROUP_PORTS + 1, 1300);
      echo(6 * GROUP_PORTS + 2, 1600);
      echo(7 * GROUP_PORTS + 3, 1900);
    join
    for (int group = 4; group < GROUPS; group++)
      wait_grant(GROUP_PORTS * group + group - 4);

    note("every port's registers written and read back");
    for (int port = 0; port < PORTS; port++) begin
      reg_write_word(port_register(port, REG_PORT_CFG), ((port % 24 + 1) << 16) | (64 + 37 * port));
      reg_write_word(port_register(port, REG_BASE_SHARE), 3 * port + 1);
      if (!(model.ports[port].auto_grant && model.ports[port].rtt_valid))
        reg_write_word(port_register(port, REG_GRANT_CFG), ((port % 2) << 16) | (100 + 29 * port));
      reg_write_word(port_register(port, REG_RTT + port % 5), 32'hffff_ffff);
    end
    for (int port = 0; port < PORTS; port++) begin
      for (int offset = REG_PORT_CFG; offset <= REG_GRANT_CFG; offset++)
        reg_check(port_register(port, offset), 1);
      reg_check(port_register(port, REG_GRANT), 1);
      if (port % 5 != 0)
        reg_check(port_register(port, REG_RTT + port % 5), 1);
    end
    for (int group = 0; group < GROUPS; group++)
      reg_check(ADDR_GROUP_LENDABLE + group, 1);
  endtask

  // Ports of one group evaluated in turn get their grants EVALUATION_CYCLES apart.
  task automatic check_grant_spacing();
    int pairs;
    longint spacing;
    pairs = 0;
    for (int port = 0; port < GROUP_PORTS - 1; port++) begin
      spacing = link_up_cycle[port + 1] - link_up_cycle[port];
      note($sformatf("ports %0d and %0d came up %0d cycles apart", port, port + 1, spacing));
      if (spacing > 0 && spacing < 2 * EVALUATION_CYCLES) begin
        pairs++;
        if (spacing != EVALUATION_CYCLES)
          fail($sformatf("ports %0d and %0d came up %0d cycles apart, expected %0d for evaluations in turn", port,
                         port + 1, spacing, EVALUATION_CYCLES));
      end
    end
    if (pairs == 0)
      fail("no two ports of group 0 came up in one round of evaluations");
  endtask

  // Group 0 gets grants of 63 cells (bits 5 to 0) on a base share of zero, so that
  // each port's R_RDY limit is exactly its grant and seven frames of nine cells.
  task automatic run_limits();
    note("limits: group 0 ports held at the R_RDY limit that their grants set");
    for (int port = 0; port < GROUP_PORTS; port++) begin
      configure_port(port, 1024, 7, 0);
      reg_write_word(port_register(port, REG_GRANT_CFG), (1 << 16) | 1052);
    end
    for (int port = 4 * GROUP_PORTS; port < PORTS; port++)
      configure_port(port, MAX_DATA_FIELD_BYTES, 2, 40);
    cycles(150);

    // link requests dropped in each bring-up step
    note("link requests dropped before bring-up ends");
    link_pulse(0, 1);
    link_pulse(1, 2);
    link_pulse(2, 3);
    link_pulse(3, 40);
    reg_check(ADDR_GROUP_LENDABLE, 1);

    // Each link of group 0 waits for its grant, so the links come up in the order and at
    // the spacing of the evaluations that grant them.
    note("links of group 0 waiting for the grants of one echo each");
    link_request(0, GROUP_PORTS - 1, 1);
    fork
      echo(0, 850);
      echo(1, 850);
      echo(2, 850);
      echo(3, 850);
    join
    wait_until_links(0, GROUP_PORTS - 1, 1, 6000);
    check_grant_spacing();
    for (int port = 0; port < GROUP_PORTS; port++)
      wait_grant(port);
    reg_check(ADDR_GROUP_LENDABLE, 1);
    bring_up_all();

    // fill each port up to its grant and let it go quiet
    note("frames of nine cells held until the grants stop R_RDYs");
    set_traffic(0, GROUP_PORTS - 1, 1100, 9 * CELL_BYTES, 0);
    set_traffic(GROUP_PORTS, PORTS - 1, 36, 2140, 0, 20, 20, 10);
    for (int port = 0; port < GROUP_PORTS; port++)
      sw_hold[port] = 1;
    enable_traffic(0, PORTS - 1, 1);
    begin
      int waited;
      waited = 0;
      while (!credits_spent(0) && waited < 6000) begin
        @(posedge clk);
        waited++;
      end
      if (waited >= 6000)
        fail("group 0 never spent its credits on stored frames");
    end
    enable_traffic(0, PORTS - 1, 0);
    begin
      int waited;
      waited = 0;
      while (!all_drained() && waited < 6000) begin
        @(posedge clk);
        waited++;
      end
    end
    cycles(300);
    check_credits_owed();
    check_group_quiet(0);
    drain_and_check();
    sweep_registers();
  endtask

  // End the frame in progress with an error, then drop the link request.
  task automatic link_loss(int port);
    mac_cut_short[port] = 1;
    while (mac_frame[port] != null)
      @(posedge clk);
    link_request(port, port, 0);
    wait_until_links(port, port, 0, 100);
    mac_cut_short[port] = 0;
  endtask

  task automatic run_link();
    note("link: link down and up with frames stored and new login credits");
    configure_port(4, 64, DESC_DEPTH, RESET_BASE_SHARE);
    bring_up_all();
    set_traffic(0, PORTS - 1, 36, 2140, 0, 20, 0, 10);
    set_traffic(4, 4, 1, 32, 0);
    sw_hold[1] = 1;
    sw_hold[4] = 1;
    enable_traffic(0, PORTS - 1, 1);
    cycles(2500);

    // port 1 goes down with frames stored
    note("port 1 link down with frames stored");
    link_loss(1);
    mac_enable[1] = 0;
    cycles(20);
    if (model.ports[1].stored.size() + model.ports[1].credited.size() == 0)
      fail("port 1 has no stored frame for the link test");
    reg_check(port_register(1, REG_CREDITS), 1);
    reg_write_word(port_register(1, REG_PORT_CFG), (2 << 16) | MAX_DATA_FIELD_BYTES);
    reg_check(port_register(1, REG_CREDITS), 1);

    // bring-up waits for the stored frames to leave
    note("port 1 link request with frames stored");
    @(negedge clk);
    mac_link_req[1] <= 1'b1;
    cycles(300);
    if (model.ports[1].link_ready)
      fail("port 1 came up with frames stored");
    sw_hold[1] = 0;
    sw_hold[4] = 0;
    wait_until_links(1, 1, 1, 8000);
    if (model.ports[1].far_credit != 2)
      fail($sformatf("port 1 came up with %0d credits, its new login is 2", model.ports[1].far_credit));
    mac_enable[1] = 1;
    cycles(2000);

    // bring it down and up again at the old login
    note("port 1 reinitializes with 3 login credits while the others run");
    link_loss(1);
    cycles(5);
    reg_write_word(port_register(1, REG_PORT_CFG), (3 << 16) | MAX_DATA_FIELD_BYTES);
    cycles(400);
    link_request(1, 1, 1);
    wait_until_links(1, 1, 1, 8000);
    cycles(2000);
    drain_and_check();
    check_port_quiet(4);

    // Every local port 3 goes down at rest and must return its whole reservation.
    note("link down on local port 3 of every group");
    for (int group = 0; group < GROUPS; group++)
      link_request(GROUP_PORTS * group + 3, GROUP_PORTS * group + 3, 0);
    cycles(50);
    for (int group = 0; group < GROUPS; group++) begin
      reg_check(port_register(GROUP_PORTS * group + 3, REG_CELLS), 1);
      reg_check(port_register(GROUP_PORTS * group + 3, REG_CREDITS), 1);
    end
    for (int group = 0; group < GROUPS; group++)
      link_request(GROUP_PORTS * group + 3, GROUP_PORTS * group + 3, 1);
    wait_until_links(0, PORTS - 1, 1);
    cycles(100);
    check_credits_owed();
  endtask

  // Raise a port's link request without applying its pending settings in the model, which
  // applies them only when the link comes up.
  task automatic request_link_again(int port);
    link_request(port, port, 0);
    wait_until_links(port, port, 0, 100);
    @(negedge clk);
    mac_link_req[port] <= 1'b1;
  endtask

  task automatic expect_link_held(int port, int length, string reason);
    cycles(length);
    if (model.ports[port].link_ready)
      fail($sformatf("port %0d: link came up with a base share of %0d %s", port, model.ports[port].base_share,
                     reason));
    if (model.base_fits(port))
      fail($sformatf("port %0d: the model fits base share %0d, the test expects it not to", port,
                     model.ports[port].base_share));
    reg_check(port_register(port, REG_CREDITS), 1);
    reg_check(port_register(port, REG_BASE_SHARE), 1);
    reg_check(ADDR_GROUP_LENDABLE, 1);
  endtask

  // Drop the link requests of ports first to last, stride apart, for one cycle, and
  // return the cycles from the request rising again to each link ready.
  task automatic bounce_links(int first, int last, int stride, output longint latency[PORTS]);
    longint raised;
    @(negedge clk);
    for (int port = first; port <= last; port += stride)
      mac_link_req[port] <= 1'b0;
    @(negedge clk);
    for (int port = first; port <= last; port += stride)
      mac_link_req[port] <= 1'b1;
    raised = cycle;
    for (int waited = 0; waited < 200; waited++) begin
      bit all_up;
      @(posedge clk);
      all_up = 1;
      for (int port = first; port <= last; port += stride)
        all_up &= link_up_cycle[port] > raised;
      if (all_up)
        break;
    end
    for (int port = first; port <= last; port += stride) begin
      latency[port] = link_up_cycle[port] - raised;
      if (link_up_cycle[port] <= raised)
        fail($sformatf("port %0d: link not up again 200 cycles after a one-cycle drop of its request", port));
    end
    cycles(1);
  endtask

  // Local port 0 of groups 1 to 7 comes up on a grant with 4 cells reserved for each of
  // DESC_DEPTH credits over a base share of 32. Its grant is then cut to zero, so the
  // reservation stands over its limit, and a base share of 64 waits for the next bring-up.
  // With the other ports at 64 cells, that share fills the pool exactly, whether the
  // port counts at its new limit or at the reservation it returns as its link drops.
  // A share that fits must come up as soon as one that needs no room, so each
  // bring-up after a one-cycle drop of the request must take the same time.
  task automatic exact_fit();
    longint plain[PORTS];
    longint filled[PORTS];
    note("base share that fills the pool exactly on local port 0 of groups 1 to 7");
    for (int port = GROUP_PORTS; port < PORTS; port += GROUP_PORTS) begin
      link_request(port, port, 0);
      wait_until_links(port, port, 0, 100);
      configure_port(port, 484, DESC_DEPTH, 32);
      reg_write_word(port_register(port, REG_GRANT_CFG), (1 << 16) | 484);
    end
    for (int port = GROUP_PORTS; port < PORTS; port += GROUP_PORTS)
      link_request(port, port, 1);
    fork
      echo(GROUP_PORTS, 1000);
      echo(2 * GROUP_PORTS, 1000);
      echo(3 * GROUP_PORTS, 1000);
      echo(4 * GROUP_PORTS, 1000);
      echo(5 * GROUP_PORTS, 1000);
      echo(6 * GROUP_PORTS, 1000);
      echo(7 * GROUP_PORTS, 1000);
    join
    for (int port = GROUP_PORTS; port < PORTS; port += GROUP_PORTS)
      wait_grant(port);
    wait_until_links(GROUP_PORTS, PORTS - 1, 1);

    // the same drop with nothing pending
    bounce_links(GROUP_PORTS, PORTS - 1, GROUP_PORTS, plain);

    // grant cut with the reservation held, then the larger base share
    for (int port = GROUP_PORTS; port < PORTS; port += GROUP_PORTS)
      reg_write_word(port_register(port, REG_GRANT_CFG), 484);
    for (int port = GROUP_PORTS; port < PORTS; port += GROUP_PORTS)
      wait_grant(port);
    for (int port = GROUP_PORTS; port < PORTS; port += GROUP_PORTS) begin
      reg_write_word(port_register(port, REG_BASE_SHARE), 64);
      if (!model.base_fits(port))
        fail($sformatf("port %0d: the model does not fit base share 64", port));
    end
    cycles(20);
    bounce_links(GROUP_PORTS, PORTS - 1, GROUP_PORTS, filled);
    for (int port = GROUP_PORTS; port < PORTS; port += GROUP_PORTS) begin
      note($sformatf("port %0d up %0d cycles after its request with nothing pending, %0d with a base share that fills the pool",
                     port, plain[port], filled[port]));
      if (filled[port] != plain[port])
        fail($sformatf("port %0d: a base share that fills the pool exactly took %0d cycles to come up, against %0d with nothing pending",
                       port, filled[port], plain[port]));
      reg_check(port_register(port, REG_CREDITS), 1);
      reg_check(port_register(port, REG_BASE_SHARE), 1);
    end
    reg_check(ADDR_GROUP_LENDABLE + 1, 1);
  endtask

  // Group 0 runs on data fields of 484 bytes (4 cells per credit) and base shares of 32, with
  // ports 1 and 2 borrowing the rest of the pool through grants of 64 cells.
  // Eight cells per credit, so that two grants of DESC_DEPTH credits lend the whole pool
  localparam int SHARE_FIELD_BYTES = 8 * CELL_BYTES - FRAME_OVERHEAD_BYTES;

  task automatic run_base_share();
    note("base_share: larger base shares waiting for room in a fully lent pool");
    for (int port = 0; port < GROUP_PORTS; port++)
      configure_port(port, SHARE_FIELD_BYTES, 3, 32);
    for (int port = 1; port < 3; port++)
      reg_write_word(port_register(port, REG_GRANT_CFG), (1 << 16) | SHARE_FIELD_BYTES);
    bring_up_all();
    echo(1, 1500);
    wait_grant(1);
    echo(2, 1500);
    wait_grant(2);
    reg_check(ADDR_GROUP_LENDABLE, 1);

    // a larger base share on port 0 with nothing left to lend
    note("port 0 base share 64 in a fully lent pool");
    reg_write_word(port_register(0, REG_BASE_SHARE), 64);
    request_link_again(0);
    expect_link_held(0, 600, "that does not fit");

    // room made by turning off port 2's automatic grant
    note("port 2 grant turned off to make room");
    reg_write_word(port_register(2, REG_GRANT_CFG), SHARE_FIELD_BYTES);
    wait_grant(2);
    wait_until_links(0, 0, 1, 2000);
    reg_check(port_register(0, REG_CREDITS), 1);
    reg_check(ADDR_GROUP_LENDABLE, 1);

    // A base share with which the group's base shares exceed the pool never fits,
    // even with every grant turned off, until the old value is written back.
    note("ports 1 to 3 base share 300, which never fits");
    for (int port = 1; port < GROUP_PORTS; port++) begin
      reg_write_word(port_register(port, REG_BASE_SHARE), 300);
      request_link_again(port);
    end
    for (int port = 1; port < GROUP_PORTS; port++)
      expect_link_held(port, port == 1 ? 800 : 0, "past the pool");
    reg_write_word(port_register(1, REG_GRANT_CFG), SHARE_FIELD_BYTES);
    wait_grant(1);
    for (int port = 1; port < GROUP_PORTS; port++)
      expect_link_held(port, port == 1 ? 800 : 0, "past the pool with no grant");
    if (!model.ports[0].link_ready)
      fail("port 0 lost its link while ports 1 to 3 waited");
    note("ports 1 to 3 base share back to 32");
    for (int port = 1; port < GROUP_PORTS; port++)
      reg_write_word(port_register(port, REG_BASE_SHARE), 32);
    wait_until_links(1, 3, 1, 2000);

    // Apply the writes again in the model, since a link can come up before the acknowledge.
    for (int port = 1; port < GROUP_PORTS; port++)
      model.ports[port].apply_pending();

    // frames through every port with the new shares
    set_traffic(0, GROUP_PORTS - 1, 36, 480, 0, 20, 0, 10);
    enable_traffic(0, GROUP_PORTS - 1, 1);
    cycles(1500);
    drain_and_check();
    exact_fit();
  endtask

  // Frame credits met by requests, an early bring-up and an R_RDY met by a frame start at credit count zero.
  // The last case ends the run, since a block that takes the frame leaves the far end's credit out of step.
  task automatic run_meets();
    int waited;
    note("meets: requests that meet in one cycle");

    // every link request held high through a core reset
    note("core reset with every link request high");
    @(negedge clk);
    rst_n <= 1'b0;
    mac_link_req <= '1;
    cycles(16);
    @(negedge clk);
    rst_n <= 1'b1;
    wait_until_links(0, PORTS - 1, 1, 1000);
    if (first_link_up < 0)
      fail("no link came up after the core reset");
    reg_write_word(ADDR_STATUS, 1);

    // a request for local port 1 of groups 0 and 1 in every cycle
    note("requests for local port 1 of groups 0 and 1 in every cycle");
    set_traffic(1, 1, 36, 700, 0, 0, 0, 60);
    set_traffic(GROUP_PORTS + 1, GROUP_PORTS + 1, 36, 700, 0, 0, 0, 60);
    sw_flood[0] = 1;
    sw_flood[1] = 1;
    enable_traffic(1, 1, 1);
    enable_traffic(GROUP_PORTS + 1, GROUP_PORTS + 1, 1);
    cycles(1500);
    enable_traffic(1, 1, 0);
    enable_traffic(GROUP_PORTS + 1, GROUP_PORTS + 1, 0);
    cycles(300);
    sw_flood[0] = -1;
    sw_flood[1] = -1;
    note($sformatf("%0d requests met the frame credit of their port", request_meets));
    if (request_meets == 0)
      fail("no request was accepted in the cycle of its port's frame credit");
    drain_and_check();
    check_port_quiet(GROUP_PORTS + 1);

    // Port 1 borrows most of the pool on a grant, which is then cut to zero with the cells
    // still held. Port 2 then asks for the same grant and may get only what port 1 leaves.
    note("port 1 grant cut with its borrowed cells held, then a grant for port 2");
    configure_port(0, MAX_DATA_FIELD_BYTES, 1, 32);
    for (int port = 1; port < 3; port++) begin
      reg_write_word(port_register(port, REG_BASE_SHARE), 32);
      reg_write_word(port_register(port, REG_GRANT_CFG), (1 << 16) | 2112);
    end
    link_request(0, 2, 0);
    wait_until_links(0, 2, 0, 100);
    link_request(0, 2, 1);
    wait_until_links(0, 0, 1);
    echo(1, 264 * 6 - 100);
    wait_grant(1);
    wait_until_links(1, 1, 1);
    set_traffic(1, 1, 2140, 2140, 0);
    sw_hold[1] = 1;
    enable_traffic(1, 1, 1);
    waited = 0;
    while (model.ports[1].held_floor() < 85 && waited < 6000) begin
      @(posedge clk);
      waited++;
    end
    enable_traffic(1, 1, 0);
    while (mac_frame[1] != null)
      @(posedge clk);
    cycles(100);
    note($sformatf("port 1 holds %0d cells", model.ports[1].held_floor()));
    reg_write_word(port_register(1, REG_GRANT_CFG), 2112);
    wait_grant(1);
    echo(2, 264 * 6 - 100);
    wait_grant(2);
    wait_until_links(2, 2, 1);
    reg_check(ADDR_GROUP_LENDABLE, 1);
    cycles(300);
    sw_hold[1] = 0;
    drain();
    for (int port = 0; port < GROUP_PORTS; port++) begin
      model.evaluate_group(port);
      model.ports[port].settle_grant();
    end
    check_credits_owed();
    check_group_quiet(0);

    // Port 3 spends its three credits on frames of 17 cells held in the store, which stops
    // its R_RDYs at 51 held cells. Reading one frame out frees the cells for the next R_RDY.
    note("port 3 starts a frame at credit count zero in the cycle of an R_RDY");
    set_traffic(3, 3, 2140, 2140, 0);
    sw_hold[3] = 1;
    enable_traffic(3, 3, 1);
    waited = 0;
    while ((model.ports[3].far_credit > 0 || mac_frame[3] != null) && waited < 3000) begin
      @(posedge clk);
      waited++;
    end
    enable_traffic(3, 3, 0);
    cycles(100);
    if (model.ports[3].far_credit != 0)
      fail("port 3 still holds credit with its frames stored");
    mac_collide[3] = 1;
    sw_hold[3] = 0;
    waited = 0;
    while (mac_collide[3] && waited < 3000) begin
      @(posedge clk);
      waited++;
    end
    while (mac_frame[3] != null)
      @(posedge clk);
    if (collisions == 0)
      fail("no frame started at credit count zero in the cycle of an R_RDY");
    cycles(200);
    reg_check(port_register(3, REG_COUNTS), 1);
    reg_check(port_register(3, REG_CREDITS), 1);
    drain_and_check();
  endtask

  // Group 2 runs on data fields of 484 bytes (4 cells per credit), base shares of 16 and
  // automatic grants. Its average frame size is flipped between 484 and 968 bytes once per
  // round of evaluations, so that every evaluation of its ports writes a grant that grows
  // or shrinks. Settings writes to the group fill the time between, and some of them meet
  // a grant write of the group that still awaits its acknowledge. The scan answers for
  // local port 3 in the cycle of its grant write, so each cut of that port is counted
  // while it is open.
  localparam int REACH_GROUP = 2;
  localparam int REACH_RTT = 900;
  localparam int REACH_ROUNDS = 8;
  localparam int REACH_ROUND_WRITES = 26;

  task automatic run_assertions_reached();
    int first;
    int port;
    int average;
    note("assertions_reached: settings writes and grant cuts while grant writes of their group are open");
    first = GROUP_PORTS * REACH_GROUP;

    // grants on every port of the group
    for (int local_port = 0; local_port < GROUP_PORTS; local_port++) begin
      configure_port(first + local_port, 484, 3, 16);
      reg_write_word(port_register(first + local_port, REG_GRANT_CFG), (1 << 16) | 484);
    end
    link_request(first, first + GROUP_PORTS - 1, 1);
    wait_until_links(first, first + GROUP_PORTS - 1, 1);
    fork
      echo(first, REACH_RTT);
      echo(first + 1, REACH_RTT);
      echo(first + 2, REACH_RTT);
      echo(first + 3, REACH_RTT);
    join
    for (int local_port = 0; local_port < GROUP_PORTS; local_port++)
      wait_grant(first + local_port);

    // Flip the average frame size of each port once per round, then write the settings
    // as they stand, which changes nothing until the next bring-up.
    for (int round = 0; round < REACH_ROUNDS; round++) begin
      average = (round % 2 == 0) ? 968 : 484;
      note($sformatf("round %0d: average frame size %0d bytes on group %0d", round, average, REACH_GROUP));
      for (int local_port = 0; local_port < GROUP_PORTS; local_port++)
        reg_write_word(port_register(first + local_port, REG_GRANT_CFG), (1 << 16) | average);
      for (int write = 0; write < REACH_ROUND_WRITES; write++) begin
        port = first + write % GROUP_PORTS;
        if (write % 2 == 0)
          reg_write_word(port_register(port, REG_BASE_SHARE), model.ports[port].base_share);
        else
          reg_write_word(port_register(port, REG_PORT_CFG),
                         (model.ports[port].login_credits << 16) | model.ports[port].data_field_bytes);
      end
    end

    // grants and settings as the model has them
    for (int local_port = 0; local_port < GROUP_PORTS; local_port++)
      wait_grant(first + local_port);
    check_group_quiet(REACH_GROUP);
    for (int local_port = 0; local_port < GROUP_PORTS; local_port++)
      reg_check(port_register(first + local_port, REG_GRANT_CFG));
  endtask

  // Local port 3 of each group runs on a login of one credit. With the other three ports on
  // their reset base shares, it may hold 64 cells of the pool. It waits with its link request
  // high on a base share of 200, which never fits. In every other round its RTT asks for 15
  // credits, capped at DESC_DEPTH, and a write raises its base share by 8 cells at one step
  // of the evaluation that grows its grant. The cells per credit make that request at least
  // 60 cells (four at a DESC_DEPTH of 15 or more, five at 12), so that the grant and the new
  // base share never fit together. In the round between, a request of one credit takes the
  // grant back, which leaves room for the new base share. Steps count core cycles
  // from the one in which the ledger takes the request of the port. The register work of a
  // round (a grant read, the link taken down, a base share write) takes longer than the
  // evaluations of one group's four ports, so the even groups take part in the first half
  // of the test and the odd groups in the second, each active port 8 evaluations after the
  // one before it.
  localparam int HOLD_PACE = 30 + DESC_DEPTH;
  localparam int HOLD_FIRST_ACCEPT = 30;
  localparam int HOLD_STEPS = 30 + DESC_DEPTH;
  localparam int HOLD_EARLY_STEP = -40;
  localparam int HOLD_LATE_START = -60;
  localparam int HOLD_PAIRS = 7;
  localparam int HOLD_HALVES = 2;
  localparam int HOLD_HALF_GROUPS = GROUPS / HOLD_HALVES;
  localparam int HOLD_TRIALS = HOLD_HALVES * HOLD_PAIRS * HOLD_HALF_GROUPS;
  localparam int HOLD_CHOICES = 16;
  localparam int HOLD_CREDITS = (DESC_DEPTH < 15) ? DESC_DEPTH : 15;
  localparam int HOLD_CELLS_PER_CREDIT = (60 + HOLD_CREDITS - 1) / HOLD_CREDITS;
  localparam int HOLD_FIRST_SHARE = HOLD_CELLS_PER_CREDIT;
  localparam int HOLD_SHARE_STEP = 8;
  localparam int HOLD_WAITING_SHARE = 200;
  localparam int HOLD_FIELD_BYTES = HOLD_CELLS_PER_CREDIT * CELL_BYTES - FRAME_OVERHEAD_BYTES;
  localparam int HOLD_FRAME_BYTES = 64;
  localparam int HOLD_LONG_RTT = 116;
  localparam int HOLD_SHORT_RTT = 4;

  int hold_hits[int];
  int hold_share[GROUPS];
  int hold_step[GROUPS];
  int hold_choices[HOLD_TRIALS];
  int hold_choice_step[HOLD_TRIALS][HOLD_CHOICES];
  real hold_choice_ns[HOLD_TRIALS][HOLD_CHOICES];
  int hold_chosen[HOLD_TRIALS];
  int hold_owner[int];

  // Local port 3 of a group is evaluated last in the group, so that its grant writes never hold
  // the next evaluation, and the ledger takes the requests of all ports at a fixed pace.
  function automatic longint hold_accept(int round, int port);
    return last_rst_low + HOLD_FIRST_ACCEPT + longint'(HOLD_PACE) * (PORTS * round + port);
  endfunction

  // The register port starts an access at the rising reg_clk edge after the request, sees it
  // two core cycles later through its synchronizer, and decodes it two cycles after that,
  // against the busy flag that it registered from the ledger in the cycle before. This gives
  // the core cycle whose ledger state a write raised at a falling reg_clk edge meets, or -1
  // when the rising edge falls on a core clock edge.
  function automatic longint hold_meet_cycle(real raised_ns);
    longint period_ps;
    longint rise_ps;
    period_ps = longint'(period_ns * 1000.0);
    rise_ps = longint'((raised_ns + REG_PERIOD_NS / 2.0) * 1000.0) - period_ps / 2;
    if (rise_ps % period_ps == 0)
      return -1;
    return rise_ps / period_ps + 4;
  endfunction

  // Give a trial a step that no trial holds, moving other trials along a path of steps
  // found breadth first. Verilator cannot compile the recursive form of this search.
  function automatic bit hold_assign(int trial);
    int queue[$];
    int came_from[int];
    int came_choice[int];
    int reached_by[int];
    int current;
    int step;
    int free_step;
    bit found;
    queue.push_back(trial);
    reached_by[trial] = 0;
    found = 0;
    free_step = 0;
    while (queue.size() > 0 && !found) begin
      current = queue.pop_front();
      for (int choice = 0; choice < hold_choices[current] && !found; choice++) begin
        step = hold_choice_step[current][choice];
        if (!came_from.exists(step)) begin
          came_from[step] = current;
          came_choice[step] = choice;
          if (!hold_owner.exists(step)) begin
            found = 1;
            free_step = step;
          end else if (!reached_by.exists(hold_owner[step])) begin
            reached_by[hold_owner[step]] = step;
            queue.push_back(hold_owner[step]);
          end
        end
      end
    end
    if (!found)
      return 0;

    // hand each step on the path to the trial that reached it
    step = free_step;
    forever begin
      current = came_from[step];
      hold_owner[step] = current;
      hold_chosen[current] = came_choice[step];
      if (current == trial)
        break;
      step = reached_by[current];
    end
    return 1;
  endfunction

  // List the reg_clk edges on which each trial's write meets a wanted step, and match trials to
  // steps so that every step is met once.
  task automatic hold_plan(int first_round);
    real edge_ns;
    real start_ns;
    longint accept;
    longint start;
    longint meet;
    int trial;
    int matched;
    int group;
    @(negedge reg_clk);
    edge_ns = $realtime;
    hold_owner.delete();
    matched = 0;
    for (int half = 0; half < HOLD_HALVES; half++) begin
      for (int pair = 0; pair < HOLD_PAIRS; pair++) begin
        for (int member = 0; member < HOLD_HALF_GROUPS; member++) begin
          trial = HOLD_HALF_GROUPS * (HOLD_PAIRS * half + pair) + member;
          group = HOLD_HALVES * member + half;
          accept = hold_accept(hold_first_round(first_round, half) + 2 * pair, GROUP_PORTS * group + 3);
          start = accept + HOLD_LATE_START;
          start_ns = (real'(start) + 0.5) * period_ns;
          edge_ns += $ceil((start_ns - edge_ns) / REG_PERIOD_NS) * REG_PERIOD_NS;
          hold_choices[trial] = 0;
          hold_chosen[trial] = -1;
          for (int index = 0; index < HOLD_CHOICES; index++) begin
            meet = hold_meet_cycle(edge_ns + index * REG_PERIOD_NS);
            if (meet >= 0 && hold_hits.exists(int'(meet - accept))) begin
              hold_choice_step[trial][hold_choices[trial]] = int'(meet - accept);
              hold_choice_ns[trial][hold_choices[trial]] = edge_ns + index * REG_PERIOD_NS;
              hold_choices[trial]++;
            end
          end
          if (hold_assign(trial))
            matched++;
        end
      end
    end
    note($sformatf("%0d of %0d trials planned on steps of their own", matched, HOLD_TRIALS));
  endtask

  // The round of a half's first write: a half takes a round to set its ports waiting, two
  // rounds for each pair, and a last round to take the grants back.
  function automatic int hold_first_round(int first_round, int half);
    return first_round + half * (2 * HOLD_PAIRS + 1);
  endfunction

  task automatic hold_until(longint at);
    while (cycle < at && !finished)
      @(posedge clk);
  endtask

  // Raise the base share write on the planned reg_clk edge, or on the next one if that has passed.
  task automatic hold_trial_write(int trial, int port, int share, longint accept, output int step);
    real raise_ns;
    bit [31:0] unused;
    bit done;
    if (hold_chosen[trial] < 0 && hold_choices[trial] > 0)
      hold_chosen[trial] = 0;
    raise_ns = 0.0;
    if (hold_chosen[trial] >= 0)
      raise_ns = hold_choice_ns[trial][hold_chosen[trial]];
    else
      hold_until(accept + HOLD_LATE_START);
    do
      @(negedge reg_clk);
    while ($realtime < raise_ns - 0.001);
    step = int'(hold_meet_cycle($realtime) - accept);
    if ($realtime > raise_ns + 0.001)
      note($sformatf("port %0d: planned write edge missed, the write meets step %0d", port, step));
    if (hold_hits.exists(step))
      hold_hits[step]++;

    // Apply the write in the model first, since the link can come up before the acknowledge.
    model.ports[port].write_base_share(share);
    reg_access(1, port_register(port, REG_BASE_SHARE), share, unused, done, 1);
  endtask

  // Read the grant of a port after the evaluation that sized it for the long RTT, and judge it
  // against the base share in effect, and the group's commitments against the pool.
  task automatic hold_check_grant(int port, int step);
    bit [31:0] word;
    bit done;
    int group;
    int credits;
    int request;
    int available;
    int grant;
    int committed;
    int total;
    bcp_port_model port_model;
    reg_access(0, port_register(port, REG_GRANT), 0, word, done);
    if (!done)
      return;
    group = port / GROUP_PORTS;
    port_model = model.ports[port];
    credits = grant_credits(HOLD_LONG_RTT, port_model.average_bytes);
    request = grant_request(credits, port_model.cpc(), port_model.active_base_share);
    available = model.lendable(group) - model.lent(group, port);
    grant = grant_clip(request, port_model.active_base_share, port_model.cpc(), (available > 0) ? available : 0);
    note($sformatf("port %0d write at step %0d, link %s on base share %0d, grant %0d requesting %0d", port, step,
                   port_model.link_ready ? "up" : "down", port_model.active_base_share, word[8:0], word[24:16]));
    if (word[8:0] != grant || word[24:16] != request)
      fail($sformatf("port %0d: GRANT reads %0d cells requesting %0d on base share %0d after a write at step %0d, expected %0d requesting %0d",
                     port, word[8:0], word[24:16], port_model.active_base_share, step, grant, request));
    total = 0;
    for (int local_port = 0; local_port < GROUP_PORTS; local_port++) begin
      port_model = model.ports[GROUP_PORTS * group + local_port];
      committed = port_model.active_base_share;
      committed += (GROUP_PORTS * group + local_port == port) ? int'(word[8:0]) : port_model.grant;
      total += (port_model.held_floor() > committed) ? port_model.held_floor() : committed;
    end
    if (total > CELLS)
      fail($sformatf("group %0d: commitments of %0d cells exceed the pool after a write at step %0d", group, total,
                     step));
  endtask

  // take the link down and leave the port waiting on a base share that does not fit
  task automatic hold_wait_on_share(int port);
    @(negedge clk);
    mac_link_req[port] <= 1'b0;
    wait_until_links(port, port, 0, 20);
    reg_write_word(port_register(port, REG_BASE_SHARE), HOLD_WAITING_SHARE);
    @(negedge clk);
    mac_link_req[port] <= 1'b1;
  endtask

  task automatic hold_echo(int port, int rtt);
    fork
      echo(port, rtt);
    join_none
  endtask

  task automatic run_ledger_hold();
    int round;
    int port;
    int group;
    int trial;
    int unmet;
    longint accept;
    note("ledger_hold: base share writes met by each step of a grant evaluation of their group");
    for (int index = 0; index < HOLD_STEPS; index++)
      hold_hits[index] = 0;
    hold_hits[HOLD_EARLY_STEP] = 0;
    hold_hits[HOLD_EARLY_STEP / 2] = 0;

    // local port 3 up on a base share of one credit
    for (int group = 0; group < GROUPS; group++) begin
      port = GROUP_PORTS * group + 3;
      configure_port(port, HOLD_FIELD_BYTES, 1, HOLD_FIRST_SHARE);
      reg_write_word(port_register(port, REG_GRANT_CFG), (1 << 16) | HOLD_FRAME_BYTES);
      hold_share[group] = HOLD_FIRST_SHARE;
    end
    for (int group = 0; group < GROUPS; group++)
      link_request(GROUP_PORTS * group + 3, GROUP_PORTS * group + 3, 1);
    for (int group = 0; group < GROUPS; group++)
      wait_until_links(GROUP_PORTS * group + 3, GROUP_PORTS * group + 3, 1, 500);
    round = int'((cycle - last_rst_low - HOLD_FIRST_ACCEPT) / (HOLD_PACE * PORTS));
    hold_plan(round + 1);

    for (int half = 0; half < HOLD_HALVES && !finished; half++) begin
      for (int pair = 0; pair <= HOLD_PAIRS && !finished; pair++) begin

        // Take the grant back in this round, which brings the link up on the new base share.
        for (int member = 0; member < HOLD_HALF_GROUPS; member++) begin
          group = HOLD_HALVES * member + half;
          port = GROUP_PORTS * group + 3;
          accept = hold_accept(round, port);
          if (pair > 0) begin
            hold_until(accept - 3 * HOLD_PACE);
            hold_check_grant(port, hold_step[group]);
          end
          hold_until(accept + HOLD_PACE + 60);
          if (pair > 0) begin
            hold_share[group] += HOLD_SHARE_STEP;
            if (!model.ports[port].link_ready)
              fail($sformatf("port %0d: link not up on base share %0d with its grant taken back", port,
                             hold_share[group]));
          end
          if (pair < HOLD_PAIRS) begin
            hold_wait_on_share(port);
            hold_echo(port, HOLD_LONG_RTT);
          end
        end
        round++;
        if (pair == HOLD_PAIRS)
          break;

        // write at one step of the evaluation that grows the grant
        for (int member = 0; member < HOLD_HALF_GROUPS; member++) begin
          group = HOLD_HALVES * member + half;
          port = GROUP_PORTS * group + 3;
          trial = HOLD_HALF_GROUPS * (HOLD_PAIRS * half + pair) + member;
          accept = hold_accept(round, port);
          hold_trial_write(trial, port, hold_share[group] + HOLD_SHARE_STEP, accept, hold_step[group]);
          hold_echo(port, HOLD_SHORT_RTT);
        end
        round++;
      end
    end

    unmet = 0;
    foreach (hold_hits[index]) begin
      if (hold_hits[index] == 0) begin
        unmet++;
        fail($sformatf("no write met step %0d of the evaluation", index));
      end
    end
    note($sformatf("writes met %0d steps of the evaluation, from %0d to %0d", hold_hits.num() - unmet,
                   HOLD_EARLY_STEP, HOLD_STEPS - 1));
  endtask

  // Reset lengths and phases of test=short_core_reset
  localparam int SHORT_RESET_LONGEST = 12;
  localparam int SHORT_RESET_PHASES = 9;

  // A core reset of a given length, its fall a given number of core cycles after a rising
  // edge of reg_clk, then an access whose request rises with rst_n, so that the first
  // reg_clk edge after the reset takes it at every phase. Gives the reg_clk cycles from
  // that edge to the one that raises reg_ack.
  task automatic first_access_after_reset(int length, int phase, bit write, int address, bit [31:0] value,
                                          output bit [31:0] read_data, output bit done, output int waited);
    real start_ns;
    @(posedge reg_clk);
    repeat (phase) @(negedge clk);
    core_reset_pulse(length);
    fork
      reg_access(write, address, value, read_data, done, 1);
      begin
        @(posedge reg_clk);
        start_ns = $realtime;
      end
    join
    waited = done ? int'($floor((reg_ack_ns - start_ns) / REG_PERIOD_NS)) : -1;
  endtask

  // Core resets of 1 to 12 core cycles at nine phases against reg_clk, each followed by an
  // access in the first reg_clk cycle after it, which must wait and be performed once. A
  // write of SCRATCH reads back, and a read of STATUS at every third phase finds
  // CORE_RESET set (Interface specification, Resets).
  task automatic run_short_core_reset();
    bit [31:0] data;
    bit [31:0] value;
    bit done;
    int waited;
    int fastest;
    int slowest;
    int worst;
    note("short_core_reset: an access in the first register cycle after core resets of 1 to 12 cycles");
    worst = 0;

    // write SCRATCH first, then read it back
    for (int length = 1; length <= SHORT_RESET_LONGEST && !finished; length++) begin
      fastest = REG_TIMEOUT;
      slowest = 0;
      for (int phase = 0; phase < SHORT_RESET_PHASES && !finished; phase++) begin
        value = 32'h0000_1001 | (length << 16) | (phase << 24);
        first_access_after_reset(length, phase, 1, ADDR_SCRATCH, value, data, done, waited);
        if (!done) begin
          fail($sformatf("core reset of %0d cycles at phase %0d: SCRATCH write in the first register cycle after it did not end",
                         length, phase));
          continue;
        end
        model.write(ADDR_SCRATCH, value);
        fastest = (waited < fastest) ? waited : fastest;
        slowest = (waited > slowest) ? waited : slowest;
        reg_access(0, ADDR_SCRATCH, 0, data, done);
        if (done && data !== value)
          fail($sformatf("core reset of %0d cycles at phase %0d: SCRATCH reads 0x%08h after a write of 0x%08h acknowledged in %0d register cycles",
                         length, phase, data, value, waited));
      end
      note($sformatf("core reset of %0d cycles: first write acknowledged in %0d to %0d register cycles", length,
                     fastest, slowest));
      worst = (slowest > worst) ? slowest : worst;
    end

    // read STATUS first, with CORE_RESET cleared before the reset
    for (int length = 1; length <= SHORT_RESET_LONGEST && !finished; length++) begin
      for (int phase = 0; phase < SHORT_RESET_PHASES && !finished; phase += 3) begin
        reg_write_word(ADDR_STATUS, 1);
        first_access_after_reset(length, phase, 0, ADDR_STATUS, 0, data, done, waited);
        if (!done)
          fail($sformatf("core reset of %0d cycles at phase %0d: STATUS read in the first register cycle after it did not end",
                         length, phase));
        else if (data !== 32'd1)
          fail($sformatf("core reset of %0d cycles at phase %0d: STATUS reads 0x%08h as the first access, acknowledged in %0d register cycles",
                         length, phase, data, waited));
        worst = (waited > worst) ? waited : worst;
      end
    end
    note($sformatf("short_core_reset: the first access after a core reset took at most %0d register cycles", worst));

    // start a write 20 core cycles into a core reset of 40, which waits for it
    value = 32'h0000_1001 | (SHORT_RESET_LONGEST << 16) | (SHORT_RESET_PHASES << 24);
    fork
      core_reset_pulse(40);
      begin
        repeat (20) @(posedge clk);
        reg_access(1, ADDR_SCRATCH, value, data, done);
      end
    join
    if (!done)
      fail("SCRATCH write started in a core reset did not end");
    else
      model.write(ADDR_SCRATCH, value);
    reg_check(ADDR_SCRATCH);
    reg_write_word(ADDR_STATUS, 1);
    reg_check(ADDR_STATUS);
    bring_up_all();
  endtask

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

  // Inputs, traffic settings and the model as at power-up
  task automatic default_inputs();
    rst_n = 0;
    reg_rst_n = 0;
    scan_en = 0;
    scan_in = '0;
    mac_rx_valid = '0;
    mac_rx_data = '0;
    mac_rx_sof = '0;
    mac_rx_eof = '0;
    mac_rx_bytes = '0;
    mac_rx_err = '0;
    mac_link_req = '0;
    mac_echo_tx = '0;
    mac_echo_rx = '0;
    sw_req_valid = '0;
    sw_req_port = '0;
    sw_row_ready = '1;
    reg_req = 0;
    reg_write = 0;
    reg_addr = '0;
    reg_wdata = '0;
    for (int port = 0; port < PORTS; port++) begin
      mac_enable[port] = 0;
      mac_whole_rows[port] = 0;
      mac_min_bytes[port] = 36;
      mac_max_bytes[port] = 2140;
      mac_error_permille[port] = 0;
      mac_oversize_permille[port] = 0;
      mac_gap_percent[port] = 0;
      mac_no_credit_once[port] = 0;
      mac_collide[port] = 0;
      mac_cut_short[port] = 0;
      mac_frame[port] = null;
      mac_word[port] = 0;
      mac_seq[port] = 0;
      sw_hold[port] = 0;
      link_req_seen[port] = 0;
    end
    foreach (port_stalls[port])
      port_stalls[port] = 0;
    for (int group = 0; group < GROUPS; group++) begin
      sw_prime_rows[group] = 0;
      sw_ready_percent[group] = 100;
      sw_flood[group] = -1;
      sw_row_index[group] = 0;
      sw_last_ready[group] = 1;
      sw_last_valid[group] = 0;
      sw_last_row[group] = '0;
      sw_latency_start[group] = -1;
      sw_accepted[group].delete();
      sw_prev_take[group] = 0;
      sw_last_eof_take[group] = -1;
      words_written[group] = 0;
      rows_read[group] = 0;
    end
    model = new();
  endtask

  // Main

  task automatic finish_run();
    if (finished)
      return;
    finished = 1;
    if (latency_samples == 0)
      fail("no request was issued with the reader idle");
    $display("FIGURE read_latency_cycles %0d", worst_latency);
    note($sformatf("%0d frames sent, %0d good, %0d discarded, %0d rows checked, %0d R_RDYs, %0d requests timed idle, %0d behind a frame",
                   frames_sent, frames_good, frames_discarded, rows_checked, rrdy_seen, latency_samples, queued_timed));
    if (errors > 0) begin
      $display("BENCH FAIL");
      $error("%0d errors in run %s", errors, test_name);
    end else begin
      $display("BENCH PASS");
    end
    $finish;
  endtask

  initial begin
    cycle = 0;
    errors = 0;
    finished = 0;
    frames_sent = 0;
    frames_good = 0;
    frames_discarded = 0;
    rows_checked = 0;
    rrdy_seen = 0;
    collisions = 0;
    request_meets = 0;
    first_link_up = -1;
    worst_latency = 0;
    latency_samples = 0;
    window_open = 0;
    window_start = 0;
    window_cycles = 1;
    stall_cycles = 0;
    starved_cycles = 0;
    rst_low_run = 0;
    last_deep_reset = -100;
    last_rst_low = -100;
    reset_acted = 0;
    reg_reset_acted = 0;
    reg_rst_seen = 0;
    reg_ack_seen = 0;
    reg_req_seen = 0;

    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    if (!$value$plusargs("trace_port=%d", trace_port))
      trace_port = -1;
    random_state = 32'h2545_f491 ^ (seed * 32'h9e37_79b9);
    if (random_state == 0)
      random_state = 1;

    watchdog_cycles = 60000;
    split_tests();
    default_inputs();
    foreach (run_tests[index]) begin
      // each further test starts from a power-up of its own
      if (index > 0) begin
        note($sformatf("next test %s", run_tests[index]));
        default_inputs();
      end
      watchdog_cycles = cycle + 60000;
      power_up();
      case (run_tests[index])
        "workload": run_workload();
        "one_row": run_one_row();
        "max_frames": run_max_frames();
        "grants": run_grants();
        "drain": run_drain();
        "core_reset": run_core_reset();
        "core_reset_settings": run_core_reset_settings();
        "reg_reset": run_reg_reset();
        "errors": run_errors();
        "link": run_link();
        "limits": run_limits();
        "base_share": run_base_share();
        "assertions_reached": run_assertions_reached();
        "meets": run_meets();
        "ledger_hold": run_ledger_hold();
        "short_core_reset": run_short_core_reset();
        default: fail($sformatf("unknown run %s", run_tests[index]));
      endcase
    end
    if (!finished)
      idle_latency();
    finish_run();
  end

endmodule
