From the sources of release 1.8 back to those of the release before it: applied
with 'patch -p1' to a copy of rtl/, sim/, tb/, model/ and design.json as they
stand in release 1.8, it gives the earlier release's. Written by
scripts/reverse_patch.sh from commit 7b6eba4.

diff --git b/model/ecs_model.sv a/model/ecs_model.sv
index 5a2ca14..a005c22 100644
--- b/model/ecs_model.sv
+++ a/model/ecs_model.sv
@@ -21,8 +21,7 @@ package ecs_model_pkg;
 
   // TIMING FROM THE INTERFACE
   localparam int PICK_TO_OUTPUT = 4;
-  localparam int STOP_TO_PICK = 2;
-  localparam int UNSTOP_TO_PICK = 3;
+  localparam int STOP_TO_PICK = 3;
   localparam int UNSTOP_ALONE_TO_PICK = 5;
   localparam int REFILL_HOLD = 4;
   localparam int READ_LIMIT = 200;
@@ -650,7 +649,7 @@ package ecs_model_pkg;
       stopped = (depth >= stop_threshold[p]);
       if (stopped != stop[q]) state_change[q] = now;
       if (stopped && !stop[q]) set_stop_timing(q, now + STOP_TO_PICK);
-      if (!stopped && stop[q]) clear_stop_timing(q, now + UNSTOP_TO_PICK);
+      if (!stopped && stop[q]) clear_stop_timing(q, now + STOP_TO_PICK);
       band[q] = count;
       stop[q] = stopped;
       stop_rate[q] = stopped;
diff --git b/rtl/ecs.sv a/rtl/ecs.sv
index 7af8829..7c85fd4 100644
--- b/rtl/ecs.sv
+++ a/rtl/ecs.sv
@@ -148,7 +148,6 @@ module ecs #(
 
   // RATE ADAPTATION
   logic [255:0]      stop;
-  logic [255:0]      stop_decided;
   logic [255:0][3:0] band;
 
   ecs_rate_adapt #(
@@ -170,7 +169,6 @@ module ecs #(
     .cfg_ack         (cfg_ack_rate),
     .cfg_rdata       (cfg_rdata_rate),
     .stop            (stop),
-    .stop_decided    (stop_decided),
     .band            (band)
   );
 
@@ -190,7 +188,6 @@ module ecs #(
     .rst           (rst_shaper),
     .scan_en       (scan_en),
     .stop          (stop),
-    .stop_decided  (stop_decided),
     .band          (band),
     .queue_profile (queue_profile),
     .entry_scale   (entry_scale),
diff --git b/rtl/ecs_rate_adapt.sv a/rtl/ecs_rate_adapt.sv
index 3fe2dd3..70e17f1 100644
--- b/rtl/ecs_rate_adapt.sv
+++ a/rtl/ecs_rate_adapt.sv
@@ -22,7 +22,6 @@ module ecs_rate_adapt #(
   output logic [31:0] cfg_rdata,
 
   output logic [255:0]      stop,
-  output logic [255:0]      stop_decided,
   output logic [255:0][3:0] band
 );
 
@@ -100,16 +99,6 @@ module ecs_rate_adapt #(
     end
   end
 
-  // STOPS DECIDED THIS CYCLE
-  // The stop flop is written a cycle after the decision, too late for the
-  // class pick in the second cycle after the report register, so the class
-  // pick reads the decided stops as well.
-  always_comb begin
-    for (int q = 0; q < 256; q++) begin
-      stop_decided[q] = decision_valid[q/32] && decision_stop[q/32] && decision_q[q/32] == 5'(q % 32);
-    end
-  end
-
   // BAND AND STOP FLOPS
   always_ff @(posedge clk) begin
     for (int q = 0; q < 256; q++) begin
diff --git b/rtl/ecs_shaper.sv a/rtl/ecs_shaper.sv
index 978626c..398f289 100644
--- b/rtl/ecs_shaper.sv
+++ a/rtl/ecs_shaper.sv
@@ -7,7 +7,6 @@ module ecs_shaper #(
   input  logic                             scan_en,
 
   input  logic [255:0]                     stop,
-  input  logic [255:0]                     stop_decided,
   input  logic [255:0][3:0]                band,
   input  logic [255:0][1:0]                queue_profile,
   input  logic [PROFILE_ENTRIES-1:0][7:0]  entry_scale,
@@ -137,7 +136,7 @@ module ecs_shaper #(
 
   always_comb begin
     for (int q = 0; q < 256; q++) begin
-      live[q] = !stop[q] && !stop_decided[q] && demand_any[q] && allowance_nz[q] && !in_flight[q];
+      live[q] = !stop[q] && demand_any[q] && allowance_nz[q] && !in_flight[q];
     end
   end
 
@@ -329,7 +328,7 @@ module ecs_shaper #(
 
   // CHECKS
   pick_eligible : assert property (@(posedge clk) disable iff (rst !== 1'b0)
-    go |-> (take & (in_flight | stop | stop_decided | ~demand_any | ~allowance_nz)) == '0);
+    go |-> (take & (in_flight | stop | ~demand_any | ~allowance_nz)) == '0);
   release_in_flight : assert property (@(posedge clk) disable iff (rst !== 1'b0)
     (release_hit & ~in_flight) == '0);
   slot_bounds : assert property (@(posedge clk) disable iff (rst !== 1'b0)
diff --git b/tb/README.rst a/tb/README.rst
index d322f51..4068cf2 100644
--- b/tb/README.rst
+++ a/tb/README.rst
@@ -39,7 +39,7 @@ Every credit message:
   settled for 128 cycles (640 in the fresh starts of ``test=banks``) before
   the earliest cycle in which the credit can have been picked, and may only go
   to a more recent source where that source would come first;
-- is not picked while its queue is stopped, counting from cycle a + 2 after a
+- is not picked while its queue is stopped, counting from cycle a + 3 after a
   stop report accepted in cycle a;
 - keeps its port within the port bucket bound (rate, depth, two credits below
   zero) and its queue within the class bucket bound and seven credits a refill
@@ -157,10 +157,10 @@ Run                     What it checks
                         on both lanes). Stops the queues and reads back 1024
                         balances and the demand words of every queue.
 ``test=stop_latency``   Stop report swept over 24 cycles of the pick: no credit      stop, un-stop, pick to
-                        after a + 5, one in a + 5 in some trial. First credit after  output, R7-15, R8-4
+                        after a + 6, one in a + 6 in some trial. First credit after  output, R7-15, R8-4
                         an un-stop in a + 7. Stop then un-stop back to back: nothing
-                        in a + 7. Un-stop then stop in the next cycle: no credit.
-                        An un-stop in u and a stop in u + 4 in each of the 128
+                        in a + 7. Un-stop then stop: exactly one credit, in a + 7.
+                        An un-stop in u and a stop in u + 3 in each of the 128
                         phases of the queue's refill: one credit, in u + 9. Zero
                         tokens written in u + 1 after an un-stop in u, in each
                         phase, to a queue without gain: no credit picked after the
@@ -565,13 +565,13 @@ read is in this cycle or the next, and the port view of the shaper uses it
 in place of ``allowance_nz``. The class pick is unchanged, so the mutant
 shows only where the queue under refill is the one that its port needs.
 The sweep of ``test=stop_latency`` makes that case: a queue alone in the
-block is un-stopped in cycle u and stopped again in u + 4, once in each
+block is un-stopped in cycle u and stopped again in u + 3, once in each
 of the 128 phases of its refill. It must take one credit, picked in u + 5
 (interface, "Latencies"). On the mutant two phases lose the pick, because
 the registered eligibility misses the queue for two cycles, and the stop
 then closes it out::
 
-    ERROR cycle 22368: un-stop in cycle 22320 and stop in cycle 22324 (refill phase 30): 0 credits, first in cycle -1, expected one in cycle 22329
+    ERROR cycle 22368: un-stop in cycle 22320 and stop in cycle 22323 (refill phase 30): 0 credits, first in cycle -1, expected one in cycle 22329
 
 The zero-guard mutant lets a pick in the write cycle of a refill that
 loads zero credits take one from the zero allowance, which wraps to seven.
diff --git b/tb/ecs_tb.sv a/tb/ecs_tb.sv
index 00710f6..990f4d9 100644
--- b/tb/ecs_tb.sv
+++ a/tb/ecs_tb.sv
@@ -1068,15 +1068,15 @@ module ecs_tb;
         fail($sformatf("un-stop accepted in cycle %0d: first credit in cycle %0d, expected %0d to %0d", u, first, u + 9, u + 11 + REFILL_HOLD));
       end
       if (first == u + 9) exact++;
-      if (logged_credits(q0, a + 6, a + 48) > 0) begin
+      if (logged_credits(q0, a + 7, a + 48) > 0) begin
         fail($sformatf("stop accepted in cycle %0d: credit in cycle %0d, none may follow cycle %0d",
-                       a, first_credit(q0, a + 6), a + 5));
+                       a, first_credit(q0, a + 7), a + 6));
       end
-      if (logged_credits(q0, a + 5, a + 5) > 0) hits++;
+      if (logged_credits(q0, a + 6, a + 6) > 0) hits++;
       wait_until(u + ((k == 23) ? 177 : 140));
     end
-    $display("stop sweep: %0d of 48 trials had their last credit in cycle a+5, %0d un-stops credited in u+9", hits, exact);
-    if (hits == 0) fail("no trial had a credit in cycle a+5 after a stop in cycle a");
+    $display("stop sweep: %0d of 48 trials had their last credit in cycle a+6, %0d un-stops credited in u+9", hits, exact);
+    if (hits == 0) fail("no trial had a credit in cycle a+6 after a stop in cycle a");
     if (exact == 0) fail("no un-stop of a queue alone in its port was credited in cycle u+9");
 
     // stop and un-stop back to back
@@ -1105,7 +1105,7 @@ module ecs_tb;
     $display("stop then un-stop: %0d of 24 trials picked in cycle a+4", hits);
     if (hits == 0) fail("after a stop in cycle a and an un-stop in cycle a+1 the queue was never picked in cycle a+4");
 
-    // un-stop and stop back to back: the stop closes picks from u+3, and a
+    // un-stop and stop back to back: the stop closes picks from u+4, and a
     // queue alone in its port is picked no earlier than u+5, so no credit
     recharge(q0, stop_depth);
     for (int n = 0; n < 6; n++) begin
@@ -1122,7 +1122,7 @@ module ecs_tb;
     end
 
     // un-stop in every cycle of the refill period
-    // A stop four cycles after the un-stop closes picks from u+6, so the queue
+    // A stop three cycles after the un-stop closes picks from u+6, so the queue
     // has the single pick in u+5 and its credit in u+9. The un-stops step
     // through all 128 phases of its refill, which must never delay that pick.
     watchdog_limit = cycle + 40000;
@@ -1138,13 +1138,13 @@ module ecs_tb;
       u += ((start + k - u) % REFILL_CYCLES + REFILL_CYCLES) % REFILL_CYCLES;
       clear_log();
       send_depth_at(report_packet(q0, 0), u);
-      send_depth_at(report_packet(q0, stop_depth), u + 4);
+      send_depth_at(report_packet(q0, stop_depth), u + 3);
       wait_until(u + 48);
       if (logged_credits(q0, u + 1, u + 48) == 1 && first_credit(q0, u + 1) == u + 9) begin
         exact++;
       end else begin
         fail($sformatf("un-stop in cycle %0d and stop in cycle %0d (refill phase %0d): %0d credits, first in cycle %0d, expected one in cycle %0d",
-                       u, u + 4, k, logged_credits(q0, u + 1, u + 48), first_credit(q0, u + 1), u + 9));
+                       u, u + 3, k, logged_credits(q0, u + 1, u + 48), first_credit(q0, u + 1), u + 9));
       end
     end
     $display("un-stop over the refill period: %0d of %0d phases credited in u+9 alone", exact, REFILL_CYCLES);
