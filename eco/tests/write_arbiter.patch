--- a/tb/bcp_group_tb.sv
+++ b/tb/bcp_group_tb.sv
@@ -1871,6 +1871,75 @@
     read_port_status();
   endtask
 
+  // Frames cut at one credit on port 0, and frames of whole rows at full load
+  // on ports 1 to 3. Each cut frame is closed once its rows are written, and in
+  // the cycle of the close no frame end of another port can be written.
+  task automatic test_arbiter_blocked();
+    int rows[GROUP_PORTS] = '{0, 13, 4, 4};
+    int frames;
+    int closes;
+    int lost;
+    longint words;
+    longint start;
+    longint span;
+    bit closing;
+    frames = 300;
+    for (int port = 0; port < GROUP_PORTS; port++)
+      write_register(port, REG_PORT_CFG, (12 << 16) | 484);
+    all_links_up();
+    ready_percent = 100;
+    request_percent = 100;
+
+    // keep every far end busy before the window opens
+    for (int frame = 0; frame < frames; frame++)
+      send(0, cells_per_credit(484) * CELL_BYTES + 32);
+    for (int port = 1; port < GROUP_PORTS; port++)
+      repeat (2)
+        send(port, rows[port] * ROW_BYTES);
+    cycles(8);
+
+    // Judge each cycle: port 0 may hold mac_rx_ready low only between the last
+    // word of a cut frame and the next word, the others never.
+    closes = 0;
+    lost = 0;
+    words = 0;
+    closing = 0;
+    start = cycle;
+    while (send_queue[0].size() > 0) begin
+      for (int port = 1; port < GROUP_PORTS; port++)
+        if (send_queue[port].size() < 2)
+          send(port, rows[port] * ROW_BYTES);
+      cycles(1);
+      for (int port = 0; port < GROUP_PORTS; port++) begin
+        if (!prev_valid[port])
+          miss("rate", $sformatf("port %0d offered no word at full load", port));
+        else if (!prev_ready[port] && !(port == 0 && closing))
+          miss("rate", $sformatf("port %0d stalled at full load", port));
+        if (prev_valid[port] && prev_ready[port])
+          words++;
+      end
+      if (prev_valid[0] && !prev_ready[0])
+        lost++;
+      if (prev_valid[0] && prev_ready[0]) begin
+        closing = prev_eof[0];
+        closes += int'(prev_eof[0]);
+      end
+    end
+    span = cycle - start;
+
+    // every word time lost is one in which port 0 waits for a close
+    note($sformatf("arbiter_blocked: %0d of %0d words in %0d cycles (%.4f GB/s), %0d cut frames closed, %0d word times lost to closes",
+                   words, GROUP_PORTS * span, span, real'(words) * 8.0 / (real'(span) * period_ns), closes, lost));
+    if (words + lost != GROUP_PORTS * span)
+      miss("rate", $sformatf("%0d words and %0d closing cycles in %0d port-cycles", words, lost, GROUP_PORTS * span));
+    if (closes < frames - 2)
+      miss("rate", $sformatf("only %0d cut frames closed in the window", closes));
+    for (int port = 1; port < GROUP_PORTS; port++)
+      send_queue[port].delete();
+    drain("arbiter blocked");
+    read_port_status();
+  endtask
+
   // ---------------------------------------------------------------------------
   // Run
 
@@ -1951,6 +2020,7 @@
       "reset": test_reset();
       "core_reset_settings": test_core_reset_settings();
       "random": test_random();
+      "arbiter_blocked": test_arbiter_blocked();
       default: miss("run", $sformatf("unknown test %s", test_name));
     endcase
     cycles(10);
