diff --git a/tb/bcp_top_tb.sv b/tb/bcp_top_tb.sv
index c9c2d52..dfa7c56 100644
--- a/tb/bcp_top_tb.sv
+++ b/tb/bcp_top_tb.sv
@@ -2180,6 +2180,66 @@ module bcp_top_tb;
     drain_and_check();
   endtask
 
+  // Group 2 runs on data fields of 484 bytes (4 cells per credit), base shares of 16 and
+  // automatic grants. Its average frame size is flipped between 484 and 968 bytes once per
+  // round of evaluations, so that every evaluation of its ports writes a grant that grows
+  // or shrinks. Settings writes to the group fill the time between, and some of them meet
+  // a grant write of the group that still awaits its acknowledge. The scan answers for
+  // local port 3 in the cycle of its grant write, so each cut of that port is counted
+  // while it is open.
+  localparam int REACH_GROUP = 2;
+  localparam int REACH_RTT = 900;
+  localparam int REACH_ROUNDS = 8;
+  localparam int REACH_ROUND_WRITES = 26;
+
+  task automatic run_assertions_reached();
+    int first;
+    int port;
+    int average;
+    note("assertions_reached: settings writes and grant cuts while grant writes of their group are open");
+    first = GROUP_PORTS * REACH_GROUP;
+
+    // grants on every port of the group
+    for (int local_port = 0; local_port < GROUP_PORTS; local_port++) begin
+      configure_port(first + local_port, 484, 3, 16);
+      reg_write_word(port_register(first + local_port, REG_GRANT_CFG), (1 << 16) | 484);
+    end
+    link_request(first, first + GROUP_PORTS - 1, 1);
+    wait_until_links(first, first + GROUP_PORTS - 1, 1);
+    fork
+      echo(first, REACH_RTT);
+      echo(first + 1, REACH_RTT);
+      echo(first + 2, REACH_RTT);
+      echo(first + 3, REACH_RTT);
+    join
+    for (int local_port = 0; local_port < GROUP_PORTS; local_port++)
+      wait_grant(first + local_port);
+
+    // Flip the average frame size of each port once per round, then write the settings
+    // as they stand, which changes nothing until the next bring-up.
+    for (int round = 0; round < REACH_ROUNDS; round++) begin
+      average = (round % 2 == 0) ? 968 : 484;
+      note($sformatf("round %0d: average frame size %0d bytes on group %0d", round, average, REACH_GROUP));
+      for (int local_port = 0; local_port < GROUP_PORTS; local_port++)
+        reg_write_word(port_register(first + local_port, REG_GRANT_CFG), (1 << 16) | average);
+      for (int write = 0; write < REACH_ROUND_WRITES; write++) begin
+        port = first + write % GROUP_PORTS;
+        if (write % 2 == 0)
+          reg_write_word(port_register(port, REG_BASE_SHARE), model.ports[port].base_share);
+        else
+          reg_write_word(port_register(port, REG_PORT_CFG),
+                         (model.ports[port].login_credits << 16) | model.ports[port].data_field_bytes);
+      end
+    end
+
+    // grants and settings as the model has them
+    for (int local_port = 0; local_port < GROUP_PORTS; local_port++)
+      wait_grant(first + local_port);
+    check_group_quiet(REACH_GROUP);
+    for (int local_port = 0; local_port < GROUP_PORTS; local_port++)
+      reg_check(port_register(first + local_port, REG_GRANT_CFG));
+  endtask
+
   // Main
 
   task automatic finish_run();
@@ -2306,6 +2366,7 @@ module bcp_top_tb;
       "link": run_link();
       "limits": run_limits();
       "base_share": run_base_share();
+      "assertions_reached": run_assertions_reached();
       "meets": run_meets();
       default: fail($sformatf("unknown run %s", test_name));
     endcase
