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
index 519b3af..4068cf2 100644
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
@@ -271,12 +271,6 @@ Run                     What it checks
                         (zero after reset), read at random and cleared at random.
 ``test=random +seed=2`` As above with another seed, from a random start state and    all, reset
                         a first reset of exactly 4 cycles (see below).
-``ecs_stop_tb``         Every queue alone in the block, stopped by a report and by   stop, un-stop, pick to
-                        a queue-state write placed on its own pick cadence. With     output, requirement 5
-                        the next pick due in a + 1 its credit comes in a + 5, with
-                        it due in a + 2 no credit follows a + 5. Every un-stop is
-                        credited in u + 9. A bench of its own, run by ``make
-                        stop-queues`` (see "Stop latency of every queue").
 ======================= ============================================================ ======================
 
 Start state
@@ -419,48 +413,6 @@ to 22576 cycles, with no class starved for 2000 cycles. A run of
 ``test=banks`` takes 4 to 6 s on our Verilator build (3.2 to 3.7 s before
 the rate-64 phase was added), against a budget of 40 s.
 
-Stop latency of every queue
----------------------------
-
-``ecs_stop_tb`` is written from the interface specification, drives ``ecs``
-through its ports and needs no model. It checks the stop row of the latency
-table on all 256 queues, where ``test=stop_latency`` uses queue 43 alone.
-Every port and class bucket gets the largest rate and depth, profile 0 a
-scale of 16 in every band and a stop threshold of 50,000 bytes, and
-``crd_ready`` stays high.
-
-The queues run one at a time, each with 128 KB of demand from one source, so
-any credit of another queue or source fails. A queue is stopped, given its
-demand and un-stopped by a report, and the gaps between its first six credits
-give its pick cadence (14 cycles on every queue of the present RTL). Four
-trials follow, each after 140 cycles stopped, so that a refill has loaded a
-full allowance. A trial un-stops the queue in cycle u, and its first credit
-must come in u + 9. A stop is then accepted in the cycle a, placed from that
-credit so that the next pick of the cadence is due in a + 1 or in a + 2, and
-no credit may be offered from a + 6 until the next un-stop. A credit in
-a + 5 after a pick due in a + 1 shows that the cadence held, and every queue
-must have one in at least one of its two such trials, or its a + 2 trials
-would prove nothing. The four trials take un-stop and stop through every
-pair of report and queue-state write.
-
-A run prints the cadence gaps, the credits in a + 5 by method and placement,
-the un-stops credited in u + 9 and the failed queues, and ends with ``STOP
-QUEUES PASS`` or ``STOP QUEUES FAIL`` and its counts. A failure also ends the
-simulation with a nonzero exit. On the RTL a run takes 292,000 cycles and
-7 to 12 s, with 512 of 512 credits in a + 5 and 1280 of 1280 un-stops in u + 9.
-
-``make stop-queues`` builds the bench as the seed sweep builds ``ecs_tb`` and
-passes only on the PASS line. Its bad twin, ``make stop-queues-bad``, builds
-it on a copy of the RTL with ``tests/cases/stop_decode_fault.patch``, which
-inverts bit 1 of the decision register of group 5 in its compare for
-``stop_decided`` only. That is the mutant which release 1.8's sign-off
-mutation run left alive, where the locked bench stops queue 43 (group 1)
-alone. The twin must fail on queues 160 to 191 and on no others.
-It fails there with a credit in a + 6 in both a + 2 trials of each of the 32
-queues. On the sources of release 1.7 (``make RELEASE=1.7 stop-queues``),
-whose class pick reads the stop flops alone, every queue fails both its
-a + 2 trials the same way (512 errors on 256 queues).
-
 Scan shift
 ----------
 
@@ -613,13 +565,13 @@ read is in this cycle or the next, and the port view of the shaper uses it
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
@@ -736,18 +688,6 @@ The extra loads change the power of the bank and nothing else. The logs
 of the twelve runs of the bench list on the mutant (built without
 assertions) equal those on the RTL line by line, walltimes aside.
 
-Survivor 2
-~~~~~~~~~~
-
-On the RTL of release 1.8 the draw catches 28 of 30 and 19 of 20. The new
-survivor, number 2, inverts bit 1 of the decision register of group 5 in
-the compare that drives ``stop_decided``. A stop decided for queue q of
-queues 160 to 191 then holds q xor 2 for that one cycle instead of q, so q
-can still be picked in a + 2. ``test=stop_latency`` stops queue 43 alone,
-in group 1, and passes on the mutant. ``ecs_stop_tb`` fails on it on
-exactly queues 160 to 191 (``make stop-queues-bad``), but sign-off's draw
-runs the locked bench list only, so the mutant stays a survivor there.
-
 Seeds
 -----
 
diff --git b/tb/ecs_stop_tb.sv a/tb/ecs_stop_tb.sv
deleted file mode 100644
index d720d7e..0000000
--- b/tb/ecs_stop_tb.sv
+++ /dev/null
@@ -1,436 +0,0 @@
-`timescale 1ns/1ps
-
-module ecs_stop_tb;
-
-  localparam int QUEUES = 256;
-  localparam int GROUP_QUEUES = 32;
-  localparam int PICK_TO_CREDIT = 4;
-  localparam int STOP_TO_PICK = 2;
-  localparam int UNSTOP_TO_PICK = 5;         // the only eligible queue of the block
-  localparam int STOP_THRESHOLD = 50000;
-  localparam int STOP_DEPTH = 60000;
-  localparam int SETTLE_CYCLES = 140;        // a refill period and its write-back
-  localparam int CADENCE_CREDITS = 6;
-  localparam int CREDIT_WAIT = 64;
-  localparam int WATCHDOG_CYCLES = 2000000;
-
-  // CLOCK AND PORTS
-  real period_ns = 1.066667;
-
-  logic        clk = 1'b0;
-  logic        rst_n = 1'b0;
-  logic        depth_valid = 1'b0;
-  logic        depth_ready;
-  logic [63:0] depth_data = 64'd0;
-  logic        req0_valid = 1'b0;
-  logic        req0_ready;
-  logic [47:0] req0_data = 48'd0;
-  logic        req1_valid = 1'b0;
-  logic        req1_ready;
-  logic [47:0] req1_data = 48'd0;
-  logic        crd_valid;
-  logic        crd_ready = 1'b1;
-  logic [47:0] crd_data;
-  logic        scan_en = 1'b0;
-  logic [15:0] scan_in = 16'd0;
-  logic [15:0] scan_out;
-
-  ecs dut (
-    .clk         (clk),
-    .rst_n       (rst_n),
-    .depth_valid (depth_valid),
-    .depth_ready (depth_ready),
-    .depth_data  (depth_data),
-    .req0_valid  (req0_valid),
-    .req0_ready  (req0_ready),
-    .req0_data   (req0_data),
-    .req1_valid  (req1_valid),
-    .req1_ready  (req1_ready),
-    .req1_data   (req1_data),
-    .crd_valid   (crd_valid),
-    .crd_ready   (crd_ready),
-    .crd_data    (crd_data),
-    .scan_en     (scan_en),
-    .scan_in     (scan_in),
-    .scan_out    (scan_out)
-  );
-
-  initial begin
-    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 1.066667;
-    forever #(period_ns / 2.0) clk = ~clk;
-  end
-
-  // BENCH STATE
-  // Inputs change and outputs are sampled at the falling edge. At a falling
-  // edge, cycle holds the number of the cycle that ends at the next rising
-  // edge, so a transfer seen there is accepted in that cycle.
-  longint cycle = 0;
-  bit     in_reset = 1;
-
-  int     active_queue = -1;
-  int     active_source = 0;
-  longint stop_accepted = -1;
-  longint stop_judged = -1;                   // credits of the active queue judged up to here
-  longint credit_cycle [$];
-  int     credit_queue [$];
-
-  int     errors = 0;
-  bit     queue_failed [QUEUES] = '{default: 0};
-  int     cadence [QUEUES] = '{default: 0};
-  int     gap_histogram [int];
-
-  int     trials [2][2] = '{default: '{default: 0}};  // by method (report, write) and offset (a + 1, a + 2)
-  int     last_credits [2][2] = '{default: '{default: 0}};
-  int     late_credits = 0;
-  int     unstops = 0;
-  int     unstops_exact = 0;
-  int     queue_hits [QUEUES] = '{default: 0};
-
-  always @(posedge clk) cycle <= cycle + 1;
-
-  function automatic void error(int q, string message);
-    errors++;
-    if (q >= 0) queue_failed[q] = 1;
-    if (errors <= 200) $display("ERROR cycle %0d: %s", cycle, message);
-  endfunction
-
-  // CREDIT MONITOR
-  // crd_ready stays high, so every offered message is taken.
-  always @(negedge clk) begin
-    if (!in_reset) begin
-      if ($isunknown(crd_valid)) begin
-        error(-1, "unknown value on crd_valid");
-      end else if (crd_valid) begin
-        int q;
-        q = crd_data[39:32];
-        if ($isunknown(crd_data)) begin
-          error(-1, "unknown value on crd_data while crd_valid is high");
-        end else if (crd_data[47]) begin
-          error(-1, $sformatf("read answer 0x%012h offered, no read was sent", crd_data));
-        end else begin
-          credit_cycle.push_back(cycle);
-          credit_queue.push_back(q);
-          if (q != active_queue) begin
-            error(q, $sformatf("credit of queue %0d, only queue %0d has demand and is not stopped", q, active_queue));
-          end else if (crd_data[44:40] != active_source[4:0]) begin
-            error(q, $sformatf("credit of queue %0d to source %0d, only source %0d has demand", q, crd_data[44:40], active_source));
-          end
-          if (crd_data[46:45] != 2'd0 || crd_data[31:0] != 32'd0) begin
-            error(q, $sformatf("credit message 0x%012h has unused bits set", crd_data));
-          end
-        end
-      end
-    end
-    if (cycle >= WATCHDOG_CYCLES) begin
-      error(-1, $sformatf("watchdog: still running after %0d cycles", cycle));
-      finish_run();
-    end
-  end
-
-  // CREDIT LOG
-  function automatic int credits_between(int q, longint from, longint to_cycle);
-    int count = 0;
-    foreach (credit_cycle[i]) begin
-      if (credit_queue[i] == q && credit_cycle[i] >= from && credit_cycle[i] <= to_cycle) count++;
-    end
-    return count;
-  endfunction
-
-  function automatic longint first_credit(int q, longint from);
-    foreach (credit_cycle[i]) begin
-      if (credit_queue[i] == q && credit_cycle[i] >= from) return credit_cycle[i];
-    end
-    return -1;
-  endfunction
-
-  task automatic step(int n = 1);
-    repeat (n) @(negedge clk);
-  endtask
-
-  task automatic wait_until(longint target);
-    while (cycle < target) @(negedge clk);
-  endtask
-
-  // PACKETS
-  function automatic bit [63:0] report_packet(int q, int depth);
-    bit [63:0] packet = {$urandom, $urandom};
-    packet[63:62] = 2'd0;
-    packet[39:32] = q[7:0];
-    packet[23:0] = depth[23:0];
-    return packet;
-  endfunction
-
-  function automatic bit [63:0] write_packet(int space, int address, bit [31:0] data);
-    bit [63:0] packet = {$urandom, $urandom};
-    packet[63:62] = 2'd1;
-    packet[61:59] = space[2:0];
-    packet[58:46] = address[12:0];
-    packet[31:0] = data;
-    return packet;
-  endfunction
-
-  function automatic bit [63:0] state_packet(int q, bit stopped);
-    bit [31:0] data = $urandom & 32'hffff_ffe0;
-    data[4] = stopped;
-    return write_packet(4, q, data);
-  endfunction
-
-  function automatic bit [63:0] stop_packet(int q, bit by_write, bit stopped);
-    if (by_write) return state_packet(q, stopped);
-    return report_packet(q, stopped ? STOP_DEPTH : 0);
-  endfunction
-
-  // DEPTH CHANNEL
-  // A packet planned for cycle at must be accepted exactly then, because the
-  // trials count from that cycle.
-  task automatic send_depth(bit [63:0] packet, longint at = -1, output longint accepted);
-    if (at >= 0) begin
-      if (cycle > at) error(-1, $sformatf("bench: packet planned for cycle %0d, already cycle %0d", at, cycle));
-      wait_until(at);
-    end
-    depth_valid = 1'b1;
-    depth_data = packet;
-    while (depth_ready !== 1'b1) step();
-    accepted = cycle;
-    step();
-    depth_valid = 1'b0;
-    depth_data = {$urandom, $urandom};
-    if (at >= 0 && accepted != at) begin
-      error(active_queue, $sformatf("packet 0x%016h planned for cycle %0d was accepted in cycle %0d", packet, at, accepted));
-    end
-  endtask
-
-  task automatic write_config(int space, int address, bit [31:0] data);
-    longint accepted;
-    send_depth(write_packet(space, address, data), -1, accepted);
-  endtask
-
-  // REQUEST LANES
-  task automatic send_request(int lane, int q, int s, int bytes);
-    bit [47:0] word = {$urandom, $urandom};
-    word[44:40] = s[4:0];
-    word[39:32] = q[7:0];
-    word[15:0] = bytes[15:0];
-    if (lane == 0) begin
-      req0_valid = 1'b1;
-      req0_data = word;
-      while (req0_ready !== 1'b1) step();
-      step();
-      req0_valid = 1'b0;
-    end else begin
-      req1_valid = 1'b1;
-      req1_data = word;
-      while (req1_ready !== 1'b1) step();
-      step();
-      req1_valid = 1'b0;
-    end
-  endtask
-
-  // SETUP
-  // Every port and bucket at the largest rate and depth, so that neither
-  // limits a queue alone in the block. Profile 0 has scale 1 in every band
-  // and the stop threshold between the two report depths.
-  task automatic setup();
-    longint start;
-    rst_n = 1'b0;
-    step(8);
-    rst_n = 1'b1;
-    start = cycle;
-    while (depth_ready !== 1'b1 || req0_ready !== 1'b1 || req1_ready !== 1'b1) begin
-      if (cycle > start + 270) begin
-        error(-1, "readies not up 270 cycles after reset");
-        finish_run();
-      end
-      step();
-    end
-    in_reset = 0;
-
-    for (int p = 0; p < 32; p++) write_config(0, 'h000 + p, 32'hffff_ffff);
-    for (int b = 0; b < 4; b++) write_config(0, 'h040 + b, {8'd16, 24'(b * 4096)});
-    write_config(0, 'h080, STOP_THRESHOLD);
-    start = cycle;
-    for (int q = 0; q < QUEUES; q++) write_config(1, 'h100 | q, 32'hffff_ffff);
-    step(2 * 128);
-    $display("stop queues: setup done in cycle %0d, bucket writes took %0d cycles", cycle, cycle - start);
-  endtask
-
-  function automatic string method_name(bit by_write);
-    string name = by_write ? "queue-state write" : "report";
-    return name;
-  endfunction
-
-  // STOP AND CHECK
-  // No credit of the queue may be offered from a + 6 on. The queue stays
-  // stopped until the next un-stop, so the whole settle time is judged.
-  task automatic stop_and_check(int q, bit by_write, longint at, output bit last_in_window);
-    longint a;
-    int late;
-    send_depth(stop_packet(q, by_write, 1), at, a);
-    stop_accepted = a;
-    stop_judged = a + SETTLE_CYCLES;
-    wait_until(a + SETTLE_CYCLES + 1);
-    late = credits_between(q, a + STOP_TO_PICK + PICK_TO_CREDIT, a + SETTLE_CYCLES);
-    if (late > 0) begin
-      late_credits += late;
-      error(q, $sformatf("queue %0d stopped by %s accepted in cycle %0d: credit in cycle %0d (%0d in all), none may follow cycle %0d",
-                         q, method_name(by_write), a, first_credit(q, a + STOP_TO_PICK + PICK_TO_CREDIT), late,
-                         a + STOP_TO_PICK + PICK_TO_CREDIT - 1));
-    end
-    last_in_window = credits_between(q, a + STOP_TO_PICK + PICK_TO_CREDIT - 1, a + STOP_TO_PICK + PICK_TO_CREDIT - 1) > 0;
-  endtask
-
-  // UN-STOP
-  // The only eligible queue of the block is picked in u + 5 after an un-stop
-  // accepted in u, and credited in u + 9.
-  task automatic unstop(int q, bit by_write, output longint first);
-    longint u;
-    int late;
-    send_depth(stop_packet(q, by_write, 0), cycle + 2, u);
-    late = credits_between(q, stop_judged + 1, u);
-    if (late > 0) begin
-      late_credits += late;
-      error(q, $sformatf("queue %0d stopped in cycle %0d: credit in cycle %0d, before its un-stop in cycle %0d",
-                         q, stop_accepted, first_credit(q, stop_judged + 1), u));
-    end
-    while (first_credit(q, u + 1) < 0 && cycle <= u + UNSTOP_TO_PICK + PICK_TO_CREDIT + CREDIT_WAIT) step();
-    first = first_credit(q, u + 1);
-    unstops++;
-    if (first == u + UNSTOP_TO_PICK + PICK_TO_CREDIT) begin
-      unstops_exact++;
-    end else begin
-      error(q, $sformatf("queue %0d un-stopped by %s accepted in cycle %0d: first credit in cycle %0d, expected %0d",
-                         q, method_name(by_write), u, first, u + UNSTOP_TO_PICK + PICK_TO_CREDIT));
-    end
-  endtask
-
-  // CADENCE
-  // The gap between credits of a queue alone in the block, taken as the most
-  // common one over the first credits after an un-stop. Seven credits of
-  // allowance stand at the un-stop, so none of these picks waits for a refill.
-  task automatic learn_cadence(int q);
-    longint first;
-    longint previous;
-    bit last_in_window;
-    int gaps [int];
-    int best = 0;
-    int count = 0;
-    unstop(q, 0, first);
-    if (first >= 0) begin
-      while (credits_between(q, first, cycle - 1) < CADENCE_CREDITS && cycle < first + CADENCE_CREDITS * CREDIT_WAIT) step();
-    end
-    previous = -1;
-    foreach (credit_cycle[i]) begin
-      if (credit_queue[i] == q && first >= 0 && credit_cycle[i] >= first && count < CADENCE_CREDITS) begin
-        if (previous >= 0) begin
-          int gap = int'(credit_cycle[i] - previous);
-          gaps[gap] = gaps.exists(gap) ? gaps[gap] + 1 : 1;
-          gap_histogram[gap] = gap_histogram.exists(gap) ? gap_histogram[gap] + 1 : 1;
-        end
-        previous = credit_cycle[i];
-        count++;
-      end
-    end
-    foreach (gaps[gap]) if (best == 0 || gaps[gap] > gaps[best]) best = gap;
-    if (count < CADENCE_CREDITS) begin
-      error(q, $sformatf("queue %0d took %0d credits after its un-stop, %0d expected for its cadence", q, count, CADENCE_CREDITS));
-    end
-    cadence[q] = best;
-    stop_and_check(q, 0, cycle + 2, last_in_window);
-  endtask
-
-  // ONE TRIAL
-  // After an un-stop, the queue's next pick is due a cadence after the pick
-  // of its first credit. The stop is accepted in a = next pick - offset, so
-  // with offset 1 the last legal pick is a + 1 and its credit comes in
-  // a + 5, and with offset 2 the pick due in a + 2 must not happen.
-  task automatic trial(int q, bit by_write, int offset);
-    longint first;
-    longint next_pick;
-    bit last_in_window;
-    unstop(q, by_write, first);
-    if (first < 0 || cadence[q] == 0) begin
-      stop_and_check(q, by_write, cycle + 2, last_in_window);
-      return;
-    end
-    next_pick = first - PICK_TO_CREDIT + cadence[q];
-    trials[by_write][offset - 1]++;
-    stop_and_check(q, by_write, next_pick - offset, last_in_window);
-    if (last_in_window) begin
-      last_credits[by_write][offset - 1]++;
-      if (offset == 1) queue_hits[q]++;
-    end
-  endtask
-
-  // ONE QUEUE
-  // The queue is stopped before it gets its demand, so that every phase
-  // begins with an un-stop. The four trials cover every pair of stop and
-  // un-stop methods.
-  task automatic run_queue(int q);
-    credit_cycle.delete();
-    credit_queue.delete();
-    active_queue = q;
-    active_source = (q * 7 + 3) % 32;
-    send_depth(stop_packet(q, 0, 1), -1, stop_accepted);
-    stop_judged = stop_accepted + STOP_TO_PICK + PICK_TO_CREDIT - 1;
-    fork
-      send_request(0, q, active_source, 65535);
-      send_request(1, q, active_source, 65535);
-    join
-    step(SETTLE_CYCLES);
-    learn_cadence(q);
-    trial(q, 0, 1);
-    trial(q, 1, 2);
-    trial(q, 1, 1);
-    trial(q, 0, 2);
-  endtask
-
-  // SUMMARY
-  function automatic void finish_run();
-    int failed = 0;
-    int missed = 0;
-    int trial_count = trials[0][0] + trials[0][1] + trials[1][0] + trials[1][1];
-    int hits = last_credits[0][0] + last_credits[1][0];
-    int placed = trials[0][0] + trials[1][0];
-    string list = "";
-    string gaps = "";
-    foreach (queue_failed[q]) begin
-      if (queue_failed[q]) begin
-        failed++;
-        list = {list, $sformatf(" %0d", q)};
-      end
-    end
-    foreach (queue_hits[q]) if (queue_hits[q] == 0) missed++;
-    foreach (gap_histogram[gap]) gaps = {gaps, $sformatf(" %0d:%0d", gap, gap_histogram[gap])};
-    $display("stop queues: cadence gaps (cycles:count)%s", gaps);
-    $display("stop queues: pick due in a+1, last credit in a+5: report %0d of %0d, write %0d of %0d",
-             last_credits[0][0], trials[0][0], last_credits[1][0], trials[1][0]);
-    $display("stop queues: pick due in a+2, credit in a+5: report %0d of %0d, write %0d of %0d (none expected)",
-             last_credits[0][1], trials[0][1], last_credits[1][1], trials[1][1]);
-    $display("stop queues: %0d credits after a+5, un-stops credited in u+9: %0d of %0d, queues without a credit in a+5: %0d, %0d cycles",
-             late_credits, unstops_exact, unstops, missed, cycle);
-
-    // Each queue must show its last legal credit in one of its two trials
-    // placed on a + 1, or the a + 2 trials prove nothing for it.
-    if (missed > 0) error(-1, $sformatf("%0d queues never had their last credit in a+5", missed));
-    if (trial_count != 4 * QUEUES) error(-1, $sformatf("%0d trials placed, %0d expected", trial_count, 4 * QUEUES));
-    if (failed > 0) $display("stop queues: failed queues:%s", list);
-    if (errors == 0) begin
-      $display("STOP QUEUES PASS: %0d queues, %0d trials, %0d of %0d last credits in a+5", QUEUES, trial_count, hits, placed);
-      $finish;
-    end else begin
-      $display("STOP QUEUES FAIL: %0d errors on %0d queues, %0d trials, %0d of %0d last credits in a+5",
-               errors, failed, trial_count, hits, placed);
-      $fatal(1);
-    end
-  endfunction
-
-  // RUN
-  initial begin
-    setup();
-    for (int q = 0; q < QUEUES; q++) run_queue(q);
-    active_queue = -1;
-    step(SETTLE_CYCLES);
-    finish_run();
-  end
-
-endmodule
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
