From the sources of release 1.2 back to those of the release before it: applied
with 'patch -p1' to a copy of rtl/, sim/, tb/, model/ and design.json as they
stand in release 1.2, it gives the earlier release's. Written by
scripts/reverse_patch.sh from commit c8e9adf.

diff --git b/model/ecs_model.sv a/model/ecs_model.sv
index dc1d98d..01ad752 100644
--- b/model/ecs_model.sv
+++ a/model/ecs_model.sv
@@ -16,7 +16,7 @@ package ecs_model_pkg;
   localparam longint BALANCE_LIMIT = 64'sd2147483647;
   localparam longint FAR = 64'sd1 << 60;
   localparam int BLOCK_ID_ADDRESS = 'h0F0;
-  localparam bit [31:0] BLOCK_ID = 32'h0EC5_0102;  // design code, release 1.2
+  localparam bit [31:0] BLOCK_ID = 32'h0EC5_0101;  // design code, release 1.1
 
   // TIMING FROM THE INTERFACE
   localparam int PICK_TO_OUTPUT = 4;
diff --git b/rtl/ecs_config_regs.sv a/rtl/ecs_config_regs.sv
index 5973380..c7800e1 100644
--- b/rtl/ecs_config_regs.sv
+++ a/rtl/ecs_config_regs.sv
@@ -24,7 +24,7 @@ module ecs_config_regs #(
 );
 
   localparam int PE = PROFILE_ENTRIES;
-  localparam logic [31:0] BLOCK_ID = {16'h0EC5, 8'd1, 8'd2};   // design code, release 1.2
+  localparam logic [31:0] BLOCK_ID = {16'h0EC5, 8'd1, 8'd1};   // design code, release 1.1
 
   logic        pending;           // request seen, acked next cycle
   logic        write_now;
diff --git b/tb/README.rst a/tb/README.rst
index 23dd379..4d3c12e 100644
--- b/tb/README.rst
+++ a/tb/README.rst
@@ -117,20 +117,14 @@ Run                     What it checks
                         at half a credit a cycle (rate 4096). Over 4096 cycles after
                         the warm-up: one credit every cycle. The count is printed
                         with the credits of ports 4 and 5, and the balances and
-                        demand words of the 48 queues are read back. Then every
+                        demand words of the 48 queues are read back. Last, every
                         queue of ports 0 and 1 (port 16 idle, so that the two follow
                         each other in the port order) and of ports 7, 13, 15 and 21
                         kept backlogged the same way. Over 4096 cycles: one credit
                         every cycle, and each of ports 0 and 1 takes 45% to 55% of
                         the pair's credits. The count is printed with the cycles
                         without a credit while every queue was backlogged and the
-                        credits and shares of ports 0 and 1. Last, every queue of
-                        ports 0 to 15 kept backlogged the same way with the south
-                        half idle, every port first at 16 B a cycle (rate 256, 100G
-                        with the fabric speedup), then at 28 B a cycle (rate 448,
-                        0.875 credits a cycle for the half). Over 16384 cycles at
-                        each rate: every port takes at least 99% of its rate. The
-                        credits of each port are printed with the credits a cycle.
+                        credits and shares of ports 0 and 1.
 ``test=order``          Set and clear of one demand bit swept over 25 offsets,       DR-1, DR-2, DR-6,
                         demand word reads beside a first set, first demand for all   second review 1, 2, 5
                         256 queues at once (twice), requests beside a source being
@@ -212,12 +206,6 @@ Known limits
   ``test=banks`` are in the north half with the pair. With all six ports
   in one half the block stays near 0.93 credits a cycle even without a
   shared pair, so that arrangement is not used.
-- The specification gives no time from a request to the first pick that
-  sees it under load. When all 128 queues of one half start together above
-  half a credit a cycle, some requests take up to about 210 cycles, longer
-  than ``SET_SETTLE``, and the round-robin check fails. The 28-byte window
-  of ``test=banks`` therefore follows the 16-byte one without a new
-  warm-up.
 
 Scan shift
 ----------
diff --git b/tb/ecs_tb.sv a/tb/ecs_tb.sv
index d1b374a..49560eb 100644
--- b/tb/ecs_tb.sv
+++ a/tb/ecs_tb.sv
@@ -1696,97 +1696,6 @@ module ecs_tb;
     quiesce_and_check(400, 120);
   endtask
 
-  // ONE HALF AT PORT RATE
-  // Every queue of ports 0 to 15 is kept backlogged with the south half idle,
-  // so every completion goes through the north demand write port. The ports
-  // run at 16 bytes a cycle (100G with the fabric speedup), then at 28 bytes
-  // a cycle, which is 0.875 credits a cycle for the half.
-  task automatic test_half_ports();
-    int rates [2] = '{256, 448};
-    int queue_list [$];
-    int busy;
-    int short_cycles;
-    longint window = 16384;
-    longint start;
-    longint port_before [PORTS / 2];
-    longint port_credits [PORTS / 2];
-    real expected;
-    string figures;
-
-    watchdog_limit = cycle + 80000;
-
-    // neighbours in different banks
-    for (int i = 0; i < QUEUES / 2; i++) queue_list.push_back(16 * (i % 8) + i / 8);
-
-    for (int p = 0; p < PORTS; p++) write_port(p, rates[0], 4096);
-    foreach (queue_list[i]) send_report(queue_list[i], 0);
-    setup_buckets(queue_list, 4096, 16384);
-
-    // warm-up
-    active_queues = queue_list;
-    generator_threshold = 6144;
-    generator_min_bytes = 512;
-    generator_max_bytes = 8192;
-    generator = GEN_WORKLOAD;
-    start = cycle;
-    busy = 0;
-    while (busy < queue_list.size() && cycle < start + 8000) begin
-      step(64);
-      busy = 0;
-      foreach (queue_list[i]) if (model.queue_has_demand(queue_list[i])) busy++;
-    end
-    step(2048);
-
-    foreach (rates[k]) begin
-      // The second rate follows the first window without a new warm-up.
-      // When all 128 queues of one half start together above half a credit a
-      // cycle, some requests take up to about 210 cycles to show in a pick,
-      // longer than SET_SETTLE, and the round-robin check fails.
-      if (k > 0) begin
-        for (int p = 0; p < PORTS / 2; p++) write_port(p, rates[k], 4096);
-        wait_depth_idle();
-        step(2048);
-      end
-
-      // measured window
-      foreach (port_before[p]) port_before[p] = model.port_out[p];
-      short_cycles = 0;
-      window_credits = 0;
-      window_on = 1;
-      window_start = cycle;
-      for (longint n = 0; n < window; n++) begin
-        bit backlogged = 1;
-        step(1);
-        foreach (queue_list[i]) if (!model.queue_has_demand(queue_list[i])) backlogged = 0;
-        if (!backlogged) short_cycles++;
-      end
-      window_on = 0;
-
-      // every port against its rate, 1% short at most
-      expected = real'(rates[k]) * window / (16 * CREDIT_BYTES);
-      figures = "";
-      foreach (port_credits[p]) begin
-        port_credits[p] = model.port_out[p] - port_before[p];
-        figures = {figures, $sformatf(" %0d", port_credits[p])};
-      end
-      $display("banks: one half at %0d/16 B a cycle per port, %0d credits in %0d cycles (%0.4f a cycle), %0.0f expected per port, ports 0 to 15 took%s",
-               rates[k], window_credits, window, real'(window_credits) / real'(window), expected, figures);
-      if (short_cycles > 0) begin
-        fail($sformatf("bench: a queue of ports 0 to 15 was out of demand in %0d of %0d cycles, all must stay backlogged", short_cycles, window));
-      end
-      foreach (port_credits[p]) begin
-        if (port_credits[p] < 0.99 * expected) begin
-          fail($sformatf("port rate: port %0d took %0d credits in %0d cycles at %0d/16 B a cycle with ports 0 to 15 backlogged, %0.0f expected and at least %0.0f required",
-                         p, port_credits[p], window, rates[k], expected, 0.99 * expected));
-        end
-      end
-    end
-
-    // The limits take in every nonzero balance of the run (about 870) and the
-    // 153 queues that it has used.
-    quiesce_and_check(900, 160);
-  endtask
-
   // BALANCE BANKS
   // The one-bank phase drains every queue it fills, so the one-word phase
   // starts with no demand anywhere.
@@ -1795,7 +1704,6 @@ module ecs_tb;
     test_same_word();
     test_pair_and_four();
     test_pair_adjacent();
-    test_half_ports();
   endtask
 
   // ORDER OF EVENTS ON ONE WORD
