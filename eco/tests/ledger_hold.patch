--- a/tb/bcp_top_tb.sv
+++ b/tb/bcp_top_tb.sv
@@ -2398,6 +2398,305 @@
       reg_check(port_register(first + local_port, REG_GRANT_CFG));
   endtask
 
+  // Local port 3 of each group runs on four cells per credit and a login of one credit. With
+  // the other three ports on their reset base shares, it may hold 64 cells of the pool. It
+  // waits with its link request high on a base share of 200, which never fits. In every other
+  // round its RTT asks for 15 credits, and a write raises its base share by 8 cells at one step
+  // of the evaluation that grows its grant. In the round between, a request of one credit
+  // takes the grant back, which leaves room for the new base share. Steps count core cycles
+  // from the one in which the ledger takes the request of the port.
+  localparam int HOLD_PACE = 54;
+  localparam int HOLD_FIRST_ACCEPT = 30;
+  localparam int HOLD_STEPS = 54;
+  localparam int HOLD_EARLY_STEP = -40;
+  localparam int HOLD_LATE_START = -60;
+  localparam int HOLD_PAIRS = 7;
+  localparam int HOLD_TRIALS = HOLD_PAIRS * GROUPS;
+  localparam int HOLD_CHOICES = 16;
+  localparam int HOLD_FIRST_SHARE = 4;
+  localparam int HOLD_SHARE_STEP = 8;
+  localparam int HOLD_WAITING_SHARE = 200;
+  localparam int HOLD_FIELD_BYTES = 484;
+  localparam int HOLD_FRAME_BYTES = 64;
+  localparam int HOLD_LONG_RTT = 116;
+  localparam int HOLD_SHORT_RTT = 4;
+
+  int hold_hits[int];
+  int hold_share[GROUPS];
+  int hold_step[GROUPS];
+  int hold_choices[HOLD_TRIALS];
+  int hold_choice_step[HOLD_TRIALS][HOLD_CHOICES];
+  real hold_choice_ns[HOLD_TRIALS][HOLD_CHOICES];
+  int hold_chosen[HOLD_TRIALS];
+  int hold_owner[int];
+
+  // Local port 3 of a group is evaluated last in the group, so that its grant writes never hold
+  // the next evaluation, and the ledger takes the requests of all ports at a fixed pace.
+  function automatic longint hold_accept(int round, int port);
+    return last_rst_low + HOLD_FIRST_ACCEPT + longint'(HOLD_PACE) * (PORTS * round + port);
+  endfunction
+
+  // The register port starts an access at the rising reg_clk edge after the request, sees it
+  // two core cycles later through its synchronizer, and decodes it two cycles after that,
+  // against the busy flag that it registered from the ledger in the cycle before. This gives
+  // the core cycle whose ledger state a write raised at a falling reg_clk edge meets, or -1
+  // when the rising edge falls on a core clock edge.
+  function automatic longint hold_meet_cycle(real raised_ns);
+    longint period_ps;
+    longint rise_ps;
+    period_ps = longint'(period_ns * 1000.0);
+    rise_ps = longint'((raised_ns + REG_PERIOD_NS / 2.0) * 1000.0) - period_ps / 2;
+    if (rise_ps % period_ps == 0)
+      return -1;
+    return rise_ps / period_ps + 4;
+  endfunction
+
+  // Give a trial a step that no trial holds, moving other trials along a path of steps
+  // found breadth first. Verilator cannot compile the recursive form of this search.
+  function automatic bit hold_assign(int trial);
+    int queue[$];
+    int came_from[int];
+    int came_choice[int];
+    int reached_by[int];
+    int current;
+    int step;
+    int free_step;
+    bit found;
+    queue.push_back(trial);
+    reached_by[trial] = 0;
+    found = 0;
+    free_step = 0;
+    while (queue.size() > 0 && !found) begin
+      current = queue.pop_front();
+      for (int choice = 0; choice < hold_choices[current] && !found; choice++) begin
+        step = hold_choice_step[current][choice];
+        if (!came_from.exists(step)) begin
+          came_from[step] = current;
+          came_choice[step] = choice;
+          if (!hold_owner.exists(step)) begin
+            found = 1;
+            free_step = step;
+          end else if (!reached_by.exists(hold_owner[step])) begin
+            reached_by[hold_owner[step]] = step;
+            queue.push_back(hold_owner[step]);
+          end
+        end
+      end
+    end
+    if (!found)
+      return 0;
+
+    // hand each step on the path to the trial that reached it
+    step = free_step;
+    forever begin
+      current = came_from[step];
+      hold_owner[step] = current;
+      hold_chosen[current] = came_choice[step];
+      if (current == trial)
+        break;
+      step = reached_by[current];
+    end
+    return 1;
+  endfunction
+
+  // List the reg_clk edges on which each trial's write meets a wanted step, and match trials to
+  // steps so that every step is met once.
+  task automatic hold_plan(int first_round);
+    real edge_ns;
+    real start_ns;
+    longint accept;
+    longint start;
+    longint meet;
+    int trial;
+    int matched;
+    @(negedge reg_clk);
+    edge_ns = $realtime;
+    hold_owner.delete();
+    matched = 0;
+    for (int pair = 0; pair < HOLD_PAIRS; pair++) begin
+      for (int group = 0; group < GROUPS; group++) begin
+        trial = GROUPS * pair + group;
+        accept = hold_accept(first_round + 2 * pair, GROUP_PORTS * group + 3);
+
+        // The first group's write follows the last group's link work of the round before.
+        start = accept + ((group == 0) ? HOLD_LATE_START / 2 : HOLD_LATE_START);
+        start_ns = (real'(start) + 0.5) * period_ns;
+        edge_ns += $ceil((start_ns - edge_ns) / REG_PERIOD_NS) * REG_PERIOD_NS;
+        hold_choices[trial] = 0;
+        hold_chosen[trial] = -1;
+        for (int index = 0; index < HOLD_CHOICES; index++) begin
+          meet = hold_meet_cycle(edge_ns + index * REG_PERIOD_NS);
+          if (meet >= 0 && hold_hits.exists(int'(meet - accept))) begin
+            hold_choice_step[trial][hold_choices[trial]] = int'(meet - accept);
+            hold_choice_ns[trial][hold_choices[trial]] = edge_ns + index * REG_PERIOD_NS;
+            hold_choices[trial]++;
+          end
+        end
+        if (hold_assign(trial))
+          matched++;
+      end
+    end
+    note($sformatf("%0d of %0d trials planned on steps of their own", matched, HOLD_TRIALS));
+  endtask
+
+  task automatic hold_until(longint at);
+    while (cycle < at && !finished)
+      @(posedge clk);
+  endtask
+
+  // Raise the base share write on the planned reg_clk edge, or on the next one if that has passed.
+  task automatic hold_trial_write(int trial, int port, int share, longint accept, output int step);
+    real raise_ns;
+    bit [31:0] unused;
+    bit done;
+    if (hold_chosen[trial] < 0 && hold_choices[trial] > 0)
+      hold_chosen[trial] = 0;
+    raise_ns = 0.0;
+    if (hold_chosen[trial] >= 0)
+      raise_ns = hold_choice_ns[trial][hold_chosen[trial]];
+    else
+      hold_until(accept + HOLD_LATE_START);
+    do
+      @(negedge reg_clk);
+    while ($realtime < raise_ns - 0.001);
+    step = int'(hold_meet_cycle($realtime) - accept);
+    if ($realtime > raise_ns + 0.001)
+      note($sformatf("port %0d: planned write edge missed, the write meets step %0d", port, step));
+    if (hold_hits.exists(step))
+      hold_hits[step]++;
+
+    // Apply the write in the model first, since the link can come up before the acknowledge.
+    model.ports[port].write_base_share(share);
+    reg_access(1, port_register(port, REG_BASE_SHARE), share, unused, done, 1);
+  endtask
+
+  // Read the grant of a port after the evaluation that sized it for the long RTT, and judge it
+  // against the base share in effect, and the group's commitments against the pool.
+  task automatic hold_check_grant(int port, int step);
+    bit [31:0] word;
+    bit done;
+    int group;
+    int credits;
+    int request;
+    int available;
+    int grant;
+    int committed;
+    int total;
+    bcp_port_model port_model;
+    reg_access(0, port_register(port, REG_GRANT), 0, word, done);
+    if (!done)
+      return;
+    group = port / GROUP_PORTS;
+    port_model = model.ports[port];
+    credits = grant_credits(HOLD_LONG_RTT, port_model.average_bytes);
+    request = grant_request(credits, port_model.cpc(), port_model.active_base_share);
+    available = model.lendable(group) - model.lent(group, port);
+    grant = grant_clip(request, port_model.active_base_share, port_model.cpc(), (available > 0) ? available : 0);
+    note($sformatf("port %0d write at step %0d, link %s on base share %0d, grant %0d requesting %0d", port, step,
+                   port_model.link_ready ? "up" : "down", port_model.active_base_share, word[8:0], word[24:16]));
+    if (word[8:0] != grant || word[24:16] != request)
+      fail($sformatf("port %0d: GRANT reads %0d cells requesting %0d on base share %0d after a write at step %0d, expected %0d requesting %0d",
+                     port, word[8:0], word[24:16], port_model.active_base_share, step, grant, request));
+    total = 0;
+    for (int local_port = 0; local_port < GROUP_PORTS; local_port++) begin
+      port_model = model.ports[GROUP_PORTS * group + local_port];
+      committed = port_model.active_base_share;
+      committed += (GROUP_PORTS * group + local_port == port) ? int'(word[8:0]) : port_model.grant;
+      total += (port_model.held_floor() > committed) ? port_model.held_floor() : committed;
+    end
+    if (total > CELLS)
+      fail($sformatf("group %0d: commitments of %0d cells exceed the pool after a write at step %0d", group, total,
+                     step));
+  endtask
+
+  // take the link down and leave the port waiting on a base share that does not fit
+  task automatic hold_wait_on_share(int port);
+    @(negedge clk);
+    mac_link_req[port] <= 1'b0;
+    wait_until_links(port, port, 0, 20);
+    reg_write_word(port_register(port, REG_BASE_SHARE), HOLD_WAITING_SHARE);
+    @(negedge clk);
+    mac_link_req[port] <= 1'b1;
+  endtask
+
+  task automatic hold_echo(int port, int rtt);
+    fork
+      echo(port, rtt);
+    join_none
+  endtask
+
+  task automatic run_ledger_hold();
+    int round;
+    int port;
+    int unmet;
+    longint accept;
+    note("ledger_hold: base share writes met by each step of a grant evaluation of their group");
+    for (int index = 0; index < HOLD_STEPS; index++)
+      hold_hits[index] = 0;
+    hold_hits[HOLD_EARLY_STEP] = 0;
+    hold_hits[HOLD_EARLY_STEP / 2] = 0;
+
+    // local port 3 up on a base share of 4
+    for (int group = 0; group < GROUPS; group++) begin
+      port = GROUP_PORTS * group + 3;
+      configure_port(port, HOLD_FIELD_BYTES, 1, HOLD_FIRST_SHARE);
+      reg_write_word(port_register(port, REG_GRANT_CFG), (1 << 16) | HOLD_FRAME_BYTES);
+      hold_share[group] = HOLD_FIRST_SHARE;
+    end
+    for (int group = 0; group < GROUPS; group++)
+      link_request(GROUP_PORTS * group + 3, GROUP_PORTS * group + 3, 1);
+    for (int group = 0; group < GROUPS; group++)
+      wait_until_links(GROUP_PORTS * group + 3, GROUP_PORTS * group + 3, 1, 500);
+    round = int'((cycle - last_rst_low - HOLD_FIRST_ACCEPT) / (HOLD_PACE * PORTS));
+    hold_plan(round + 1);
+
+    for (int pair = 0; pair <= HOLD_PAIRS && !finished; pair++) begin
+
+      // Take the grant back in this round, which brings the link up on the new base share.
+      for (int group = 0; group < GROUPS; group++) begin
+        port = GROUP_PORTS * group + 3;
+        accept = hold_accept(round, port);
+        if (pair > 0) begin
+          hold_until(accept - 3 * HOLD_PACE);
+          hold_check_grant(port, hold_step[group]);
+        end
+        hold_until(accept + HOLD_PACE + 60);
+        if (pair > 0) begin
+          hold_share[group] += HOLD_SHARE_STEP;
+          if (!model.ports[port].link_ready)
+            fail($sformatf("port %0d: link not up on base share %0d with its grant taken back", port,
+                           hold_share[group]));
+        end
+        if (pair < HOLD_PAIRS) begin
+          hold_wait_on_share(port);
+          hold_echo(port, HOLD_LONG_RTT);
+        end
+      end
+      if (pair == HOLD_PAIRS)
+        break;
+      round++;
+
+      // write at one step of the evaluation that grows the grant
+      for (int group = 0; group < GROUPS; group++) begin
+        port = GROUP_PORTS * group + 3;
+        accept = hold_accept(round, port);
+        hold_trial_write(GROUPS * pair + group, port, hold_share[group] + HOLD_SHARE_STEP, accept, hold_step[group]);
+        hold_echo(port, HOLD_SHORT_RTT);
+      end
+      round++;
+    end
+
+    unmet = 0;
+    foreach (hold_hits[index]) begin
+      if (hold_hits[index] == 0) begin
+        unmet++;
+        fail($sformatf("no write met step %0d of the evaluation", index));
+      end
+    end
+    note($sformatf("writes met %0d steps of the evaluation, from %0d to %0d", hold_hits.num() - unmet,
+                   HOLD_EARLY_STEP, HOLD_STEPS - 1));
+  endtask
+
   // Main
 
   task automatic finish_run();
@@ -2527,6 +2826,7 @@
       "base_share": run_base_share();
       "assertions_reached": run_assertions_reached();
       "meets": run_meets();
+      "ledger_hold": run_ledger_hold();
       default: fail($sformatf("unknown run %s", test_name));
     endcase
     if (!finished)
