--- a/model/bcp_ref_pkg.sv
+++ b/model/bcp_ref_pkg.sv
@@ -169,6 +169,9 @@
     bcp_frame stored[$];
     bcp_frame credited[$];
 
+    // discarded frames whose descriptor and cells wait behind a frame not yet requested
+    bcp_frame waiting[$];
+
     // round-trip time and grant
     bit rtt_valid;
     int rtt;
@@ -198,6 +201,7 @@
       dropped_requests = 0;
       stored.delete();
       credited.delete();
+      waiting.delete();
       rtt_valid = 0;
       rtt = 0;
       request = 0;
@@ -263,6 +267,16 @@
         stored.push_back(frame);
       else
         discards++;
+      if (!frame.good() && !frame.no_credit && stored.size() + credited.size() > 0)
+        waiting.push_back(frame);
+    endfunction
+
+    // The reader may release a discarded frame once the frames ahead of it are requested.
+    function void drop_released();
+      int oldest;
+      oldest = (credited.size() > 0) ? credited[0].seq : (stored.size() > 0) ? stored[0].seq : -1;
+      while (waiting.size() > 0 && (oldest < 0 || waiting[0].seq < oldest))
+        void'(waiting.pop_front());
     endfunction
 
     // The block may release a cell before its row leaves, so only frames not yet requested count here.
@@ -273,12 +287,14 @@
         cells += stored[i].cells();
       foreach (credited[i])
         cells += credited[i].cells();
+      foreach (waiting[i])
+        cells += (waiting[i].cells() > cpc()) ? cpc() : waiting[i].cells();
       return cells;
     endfunction
 
     // A frame in progress keeps the descriptor slot of the credit it was sent on, so R_RDY checks add it.
     function int queued_floor();
-      return stored.size() + credited.size();
+      return stored.size() + credited.size() + waiting.size();
     endfunction
 
     function int waiting_rows();
@@ -325,11 +341,14 @@
 
     // a request takes the oldest credited frame, or is dropped
     function bcp_frame take_request();
+      bcp_frame frame;
       if (credited.size() == 0) begin
         dropped_requests++;
         return null;
       end
-      return credited.pop_front();
+      frame = credited.pop_front();
+      drop_released();
+      return frame;
     endfunction
 
     function void set_grant(int value);
