--- a/tb/bcp_group_tb.sv
+++ b/tb/bcp_group_tb.sv
@@ -1835,6 +1835,39 @@
     read_port_status();
   endtask
 
+  // Three extra rows at full load on ports whose word phases differ. The extra
+  // rows stay in the staged rows, so a full port at the last word of a row
+  // often meets another full port, and it must be written first.
+  task automatic test_urgent_row();
+    int rows[GROUP_PORTS] = '{7, 16, 6, 8};
+    for (int port = 0; port < GROUP_PORTS; port++)
+      write_register(port, REG_PORT_CFG, (12 << 16) | 484);
+    all_links_up();
+    ready_percent = 100;
+    request_percent = 100;
+
+    // shift the word phase of each port with a first frame of five to eight words
+    for (int port = 0; port < GROUP_PORTS; port++)
+      send(port, ROW_BYTES + 8 * ((3 * port + 3) % 4) + 8);
+
+    // add one row on ports 0, 1 and 2 with a frame of one word and one of three
+    for (int round = 0; round < 200; round++)
+      for (int port = 0; port < GROUP_PORTS; port++) begin
+        if (round % 8 == 7 && round / 8 == port && port < 3) begin
+          send(port, 8);
+          send(port, 24);
+        end
+        send(port, rows[port] * ROW_BYTES);
+      end
+    full_rate = 1;
+    cycles(3000);
+    full_rate = 0;
+    for (int port = 0; port < GROUP_PORTS; port++)
+      send_queue[port].delete();
+    drain("urgent row");
+    read_port_status();
+  endtask
+
   // everything at random
   task automatic test_random();
     all_links_up();
@@ -2021,6 +2054,7 @@
       "core_reset_settings": test_core_reset_settings();
       "random": test_random();
       "arbiter_blocked": test_arbiter_blocked();
+      "urgent_row": test_urgent_row();
       default: miss("run", $sformatf("unknown test %s", test_name));
     endcase
     cycles(10);
