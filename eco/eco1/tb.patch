diff --git a/tb/README.rst b/tb/README.rst
--- a/tb/README.rst
+++ b/tb/README.rst
@@ -155,9 +155,9 @@ Runs
        release backs up the egress, five register requests are sent behind a
        1,500-byte packet: four reads of counter 126, each of which must count
        the requests executed before it, and a write of ``BUNDLE_TIMER`` 0,
-       which must be dropped with no effect, no reply and no count in 123 or
-       126. Then the bundle passes new packets, the pool drops are counted and
-       the pool is whole again.
+       which must be dropped with no effect and no reply, counted once in 123
+       and not in 126. Then the bundle passes new packets, the pool drops are
+       counted and the pool is whole again.
    * - ``control``
      - LCP Echo frames between fragments of a link whose partner runs 0.5 ms
        late, LCP on a link outside any bundle, an IPCP request reassembled
diff --git a/tb/ruidoso_tests.svh b/tb/ruidoso_tests.svh
--- a/tb/ruidoso_tests.svh
+++ b/tb/ruidoso_tests.svh
@@ -431,12 +431,14 @@
 
     // Five register requests sent while a 1,500-byte packet leaves on RMII. The four reads of the
     // executed-request counter wait for their replies behind the packet, so the fifth, a write of
-    // an unused bundle's timer, must be dropped with no effect, no reply and no count.
+    // an unused bundle's timer, must be dropped with no effect and no reply, and counted once in
+    // 123 and not in 126.
     task automatic outstanding_requests_case(int bundle, int spare);
       bit [7:0] tags[5];
       bit [31:0] counts[4];
       bit [31:0] values[$];
       int frames_before;
+      int dropped_before = model.count_low[COUNT_ETH_TYPE];
       int length = 0;
       longint limit = cycle + longint'(1000.0 * 1000.0 / core_period);
 
@@ -477,6 +479,7 @@
         host_queue.push_back(transfer);
         model.count(COUNT_ETH_GOOD);
         if (k < 4) model.count(COUNT_CONFIG);
+        else model.count(COUNT_ETH_TYPE);
       end
       while ((host_queue.size() > 0 || rmii_busy) && cycle < limit) wait_cycles(2);
       if (ethernet_frames != frames_before || !rmii_in_frame) begin
@@ -510,12 +513,12 @@
       if (values[1] != model.read(REG_BUNDLE_TIMER + 4 * spare)) begin
         fail($sformatf("the dropped write took effect: BUNDLE_TIMER %0d reads %0d", spare, values[1]));
       end
-      if (values[2] != model.count_low[COUNT_ETH_TYPE]) begin
-        fail($sformatf("counter %0d is %0d after the dropped request, expected %0d", COUNT_ETH_TYPE, values[2],
-                       model.count_low[COUNT_ETH_TYPE]));
+      if (values[2] != dropped_before + 1) begin
+        fail($sformatf("counter %0d rose by %0d with the dropped request, expected 1", COUNT_ETH_TYPE,
+                       values[2] - dropped_before));
       end else begin
-        $display("[%0t] skew: four replies, none to the fifth request, %0d requests executed, BUNDLE_TIMER %0d kept",
-                 $time, values[0] - counts[0], spare);
+        $display("[%0t] skew: four replies, none to the fifth request, %0d requests executed, BUNDLE_TIMER %0d kept, fifth counted in %0d",
+                 $time, values[0] - counts[0], spare, COUNT_ETH_TYPE);
       end
     endtask
 
