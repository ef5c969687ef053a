--- a/rtl/bcp_ledger.sv
+++ b/rtl/bcp_ledger.sv
@@ -24,7 +24,7 @@
   input  logic [COUNT_BITS-1:0]        answer_base,
   input  logic [GROUPS-1:0]            lend_ack,
 
-  // groups with a grant write awaiting its acknowledge
+  // groups with a request, an evaluation or an unacknowledged grant write
   output logic [GROUPS-1:0]            lend_busy,
 
   // grant bus
@@ -111,11 +111,16 @@
   assign group = port[PORT_BITS-1:2];
   assign request_ready = state == IDLE;
 
-  // Mark the group busy from the cycle before a commit until the acknowledge,
-  // so that the register port may take a cycle to see it.
+  // Mark a group busy from its request until the acknowledge of its grant write.
+  // The request waits at least eight cycles before it is taken, so a settings
+  // write that the register port passed just before is applied at the partition
+  // before the sum reads the base shares of the group.
   always_comb begin
     lend_busy = outstanding;
-    if (state == DECIDE || state == COMMIT) begin
+    if (request_valid) begin
+      lend_busy[request_port[PORT_BITS-1:2]] = 1'b1;
+    end
+    if (state != IDLE) begin
       lend_busy[group] = 1'b1;
     end
   end
