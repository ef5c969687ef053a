diff --git a/tb/bcp_group_tb.sv b/tb/bcp_group_tb.sv
index 6e3f927..1cebdc6 100644
--- a/tb/bcp_group_tb.sv
+++ b/tb/bcp_group_tb.sv
@@ -160,6 +160,7 @@ module bcp_group_tb;
   // Test intent, set by the test process on rising edges
 
   bit reset_hold;
+  bit reset_end_access;
   bcp_frame send_queue[GROUP_PORTS][$];
   bit link_want[GROUP_PORTS];
   int gap_percent[GROUP_PORTS];
@@ -1088,6 +1089,12 @@ module bcp_group_tb;
     end
     if (in_reset || reset_hold) begin
       idle_inputs();
+      // With reset_end_access, the queued accesses start in the first cycle in which the
+      // partition is out of the reset that it registers once.
+      if (reset_end_access && !reset_hold && rst_history == 2'b01) begin
+        drive_partition_ports();
+        reset_end_access = 0;
+      end
     end else begin
       drive_mac();
       drive_switch_core();
@@ -1737,6 +1744,97 @@ module bcp_group_tb;
     read_port_status();
   endtask
 
+  // Settings of every port written, used and left pending, a core reset in mid-traffic, a
+  // PORT_CFG write in the first cycle in which the partition is out of its reset, every
+  // register read back in the cycles after it, and the links brought up and run on the
+  // settings in effect after the reset (Interface specification, Resets, Registers and
+  // Link bring-up).
+  task automatic test_core_reset_settings();
+    int fields[GROUP_PORTS] = '{500, 1200, 200, 1800};
+    int logins[GROUP_PORTS] = '{5, 2, 8, 4};
+    int bases[GROUP_PORTS] = '{40, 30, 20, 90};
+    int grants[GROUP_PORTS] = '{20, 15, 10, 25};
+    access_t access;
+    int limited;
+
+    // every setting away from its reset value and different on every port
+    for (int port = 0; port < GROUP_PORTS; port++) begin
+      write_register(port, REG_PORT_CFG, (logins[port] << 16) | fields[port]);
+      write_register(port, REG_BASE_SHARE, bases[port]);
+      lend(port, grants[port]);
+    end
+    wait_lends();
+    all_links_up();
+    ready_percent = 50;
+    request_percent = 40;
+    for (int frame = 0; frame < 12; frame++)
+      for (int port = 0; port < GROUP_PORTS; port++)
+        send(port, frame_bytes(port, 30, 2100));
+    cycles(600);
+
+    // new settings on ports 0 and 2 in mid-traffic, pending at the reset
+    write_register(0, REG_PORT_CFG, (6 << 16) | 300);
+    write_register(0, REG_BASE_SHARE, 35);
+    write_register(2, REG_PORT_CFG, (3 << 16) | 900);
+    write_register(2, REG_BASE_SHARE, 50);
+    read_register(0, REG_CREDITS);
+    read_register(2, REG_CREDITS);
+    cycles(100);
+
+    // The core reset in mid-traffic, with the MACs dropping their link requests as they
+    // reinitialize their links. A PORT_CFG write of port 1 starts in the first cycle out
+    // of reset, and a read of every register of every port follows in each cycle after it.
+    note("core reset in mid-traffic, then a PORT_CFG write in the first cycle out of reset and every register read");
+    for (int port = 0; port < GROUP_PORTS; port++) begin
+      send_queue[port].delete();
+      link_want[port] = 0;
+    end
+    reset_hold = 1;
+    cycles(3);
+    access.write = 1;
+    access.port = 1;
+    access.offset = REG_PORT_CFG;
+    access.data = (7 << 16) | 700;
+    access_queue.push_back(access);
+    for (int port = 0; port < GROUP_PORTS; port++)
+      for (int offset = 0; offset < 8; offset++) begin
+        access.write = 0;
+        access.port = port;
+        access.offset = offset;
+        access.data = 0;
+        access_queue.push_back(access);
+      end
+    reset_end_access = 1;
+    reset_hold = 0;
+    while (access_queue.size() > 0 && cycle < watchdog_cycles)
+      cycles(1);
+    cycles(2);
+    if (reset_end_access)
+      miss("registers", "no access started in the first cycle out of reset");
+
+    // The links come up on the settings in effect after the reset, with no grant.
+    note("links brought up on the settings in effect after the core reset");
+    all_links_up();
+    for (int port = 0; port < GROUP_PORTS; port++) begin
+      read_register(port, REG_CREDITS);
+      read_register(port, REG_CELLS);
+    end
+
+    // Slow reads let the held cells reach base share plus grant, where R_RDYs stop.
+    limited = cut_decisions;
+    ready_percent = 30;
+    request_percent = 20;
+    for (int frame = 0; frame < 12; frame++)
+      for (int port = 0; port < GROUP_PORTS; port++)
+        send(port, frame_bytes(port, 30, 2100));
+    wait_sent();
+    note($sformatf("core reset settings: %0d decisions after the reset with a port at its limit", cut_decisions - limited));
+    if (cut_decisions == limited)
+      miss("rrdy", "no R_RDY decision after the reset met a port at its limit");
+    drain("core reset settings");
+    read_port_status();
+  endtask
+
   // everything at random
   task automatic test_random();
     all_links_up();
@@ -1805,6 +1903,7 @@ module bcp_group_tb;
     misses = 0;
     finished = 0;
     reset_hold = 1;
+    reset_end_access = 0;
     rst_history = 2'b00;
     live_since = 0;
     request_percent = 0;
@@ -1850,6 +1949,7 @@ module bcp_group_tb;
       "depth": test_depth();
       "rows": test_rows();
       "reset": test_reset();
+      "core_reset_settings": test_core_reset_settings();
       "random": test_random();
       default: miss("run", $sformatf("unknown test %s", test_name));
     endcase
diff --git a/tb/bcp_top_tb.sv b/tb/bcp_top_tb.sv
index c9c2d52..72acdb9 100644
--- a/tb/bcp_top_tb.sv
+++ b/tb/bcp_top_tb.sv
@@ -1540,6 +1540,164 @@ module bcp_top_tb;
     drain_and_check();
   endtask
 
+  // Settings of a port before the core reset of test=core_reset_settings: every field
+  // away from its reset value and different on every port. Each port's login credits fit
+  // its base share, local port 3 takes a base share above the reset value, and the base
+  // shares of group g leave 76 - 5g cells to lend.
+  function automatic void settings_before_reset(int port, output int field, output int login, output int base,
+                                                output int average);
+    int group;
+    group = port / GROUP_PORTS;
+    case (port % GROUP_PORTS)
+      0: begin field = 400 + 40 * group; login = 4; base = 30 + group; end
+      1: begin field = 1000 + 50 * group; login = 2; base = 40 + 2 * group; end
+      2: begin field = 100 + 20 * group; login = 6 + group % 3; base = 20 + group; end
+      default: begin field = 1500 + 60 * group; login = 5; base = 90 + group; end
+    endcase
+    average = 500 + 100 * (port % GROUP_PORTS) + 10 * group;
+  endfunction
+
+  // Echo every port from first to last, stride apart, at once, each with its own round trip
+  // of at least two cycles, timed as echo() times one.
+  task automatic echo_ports(int first, int last, int stride, int rtt[PORTS]);
+    int longest;
+    longest = 0;
+    @(negedge clk);
+    for (int port = first; port <= last; port += stride) begin
+      mac_echo_tx[port] <= 1'b1;
+      if (rtt[port] > longest)
+        longest = rtt[port];
+    end
+    @(negedge clk);
+    for (int port = first; port <= last; port += stride)
+      mac_echo_tx[port] <= 1'b0;
+    for (int step = 2; step <= longest + 1; step++) begin
+      @(negedge clk);
+      for (int port = first; port <= last; port += stride)
+        mac_echo_rx[port] <= (step == rtt[port]);
+    end
+    for (int port = first; port <= last; port += stride)
+      model.measure_rtt(port, rtt[port]);
+  endtask
+
+  // Port settings written, used and left pending, a core reset alone in mid-traffic, a
+  // PORT_CFG write in the first reg_clk cycle after it, every setting read back at its reset
+  // value, and the links brought up and run on the settings in effect after the reset
+  // (Interface specification, Resets, Registers and Link bring-up).
+  task automatic run_core_reset_settings();
+    int field;
+    int login;
+    int base;
+    int average;
+    int rtt[PORTS];
+    int credits;
+    bit [31:0] data;
+    bit done;
+    int first_port;
+    bit [31:0] first_value;
+    note("core_reset_settings: port settings across a core reset alone in mid-traffic");
+
+    // Every setting of every port away from its reset value, with automatic grants on
+    // local port 3, each echo half a credit short of the credits that cover its base
+    // share and six cells, so that no grant is clipped.
+    note("settings of every port written and applied at bring-up, grants on local port 3");
+    for (int port = 0; port < PORTS; port++) begin
+      settings_before_reset(port, field, login, base, average);
+      configure_port(port, field, login, base);
+      reg_write_word(port_register(port, REG_GRANT_CFG), ((port % GROUP_PORTS == 3) << 16) | average);
+      credits = (base + 6 + cells_per_credit(field) - 1) / cells_per_credit(field);
+      rtt[port] = ((2 * credits - 1) * average) / 16;
+    end
+    bring_up_all();
+    echo_ports(3, PORTS - 1, GROUP_PORTS, rtt);
+    for (int port = 3; port < PORTS; port += GROUP_PORTS)
+      wait_grant(port);
+
+    // traffic on the settings and grants in effect, then new settings left pending on local port 0
+    note("traffic on every port, and new settings written on local port 0 in mid-traffic");
+    set_traffic(0, PORTS - 1, 36, 2140, 0, 30, 20, 10);
+    for (int group = 0; group < GROUPS; group++)
+      sw_ready_percent[group] = 80;
+    enable_traffic(0, PORTS - 1, 1);
+    cycles(800);
+    for (int port = 0; port < PORTS; port += GROUP_PORTS) begin
+      reg_write_word(port_register(port, REG_PORT_CFG), ((8 + port % 5) << 16) | (700 + 13 * port));
+      reg_write_word(port_register(port, REG_BASE_SHARE), 25 + port);
+    end
+    cycles(200);
+
+    // The core reset alone in mid-traffic, its end placed so that the first reg_clk edge
+    // after it samples a PORT_CFG write.
+    first_port = 6;
+    first_value = (2 << 16) | 1000;
+    note($sformatf("core reset in mid-traffic, then a PORT_CFG write of port %0d in the first register cycle after it",
+                   first_port));
+    @(negedge clk);
+    rst_n <= 1'b0;
+    mac_link_req <= '0;
+    mac_echo_tx <= '0;
+    mac_echo_rx <= '0;
+    enable_traffic(0, PORTS - 1, 0);
+    cycles(20);
+    @(negedge reg_clk);
+    @(negedge clk);
+    rst_n <= 1'b1;
+    reg_access(1, port_register(first_port, REG_PORT_CFG), first_value, data, done, 1);
+    if (!done)
+      fail("PORT_CFG write in the first register cycle after the core reset did not complete");
+    else
+      model.write(port_register(first_port, REG_PORT_CFG), first_value);
+    reg_write_word(port_register(first_port, REG_BASE_SHARE), 40);
+
+    // Every setting reads its reset value, the two written after the reset aside, with
+    // CONFIG_PENDING clear where settings were pending, and each group lending 256 cells
+    // less four base shares of 64.
+    note("every setting of every port read back after the core reset");
+    reg_check(ADDR_STATUS);
+    for (int port = 0; port < PORTS; port++)
+      for (int offset = REG_PORT_CFG; offset <= REG_GRANT_CFG; offset++)
+        reg_check(port_register(port, offset), 1);
+    for (int port = 0; port < PORTS; port += GROUP_PORTS)
+      reg_check(port_register(port, REG_CREDITS), 1);
+    for (int group = 0; group < GROUPS; group++)
+      reg_check(ADDR_GROUP_LENDABLE + group, 1);
+    reg_write_word(ADDR_STATUS, 1);
+
+    // The links come up on the reset settings and the settings written after the reset,
+    // which reserve login credits times cells per credit, and group 1 then has 24 cells
+    // to lend.
+    note("links brought up on the settings in effect after the core reset");
+    bring_up_all();
+    cycles(20);
+    for (int port = 0; port < PORTS; port++)
+      reg_check(port_register(port, REG_CELLS), 1);
+    reg_check(ADDR_GROUP_LENDABLE + first_port / GROUP_PORTS, 1);
+
+    // With the automatic grants off after the reset, an echo gives port 7 no grant,
+    // although its group has room for one. GRANT is read after the traffic below, once
+    // the evaluations have passed port 7.
+    note("an echo on port 7 with its automatic grant off and room in its group");
+    echo(first_port + 1, 1100);
+
+    // Local ports 0, 1 and 3 keep their frames until the base share stops their R_RDYs,
+    // and each port must then hold the credits that the reset settings owe it.
+    note("frames held on local ports 0, 1 and 3 until their base shares stop the R_RDYs");
+    set_traffic(0, PORTS - 1, 36, 2140, 0);
+    for (int port = 0; port < PORTS; port++)
+      sw_hold[port] = port % GROUP_PORTS != 2;
+    enable_traffic(0, PORTS - 1, 1);
+    cycles(1500);
+    enable_traffic(0, PORTS - 1, 0);
+    for (int port = 0; port < PORTS; port++)
+      while (mac_frame[port] != null)
+        @(posedge clk);
+    cycles(300);
+    check_credits_owed();
+    reg_check(port_register(first_port + 1, REG_GRANT), 1);
+    drain();
+    check_credits_owed();
+  endtask
+
   task automatic run_reg_reset();
     bit [31:0] data;
     bit done;
@@ -2301,6 +2459,7 @@ module bcp_top_tb;
       "grants": run_grants();
       "drain": run_drain();
       "core_reset": run_core_reset();
+      "core_reset_settings": run_core_reset_settings();
       "reg_reset": run_reg_reset();
       "errors": run_errors();
       "link": run_link();
