From the sources of release 1.1 back to those of release 1.0: applied with
'patch -p1' to a copy of rtl/, sim/, tb/, model/ and design.json as they stand in
release 1.1, it gives release 1.0's. Written by git diff -R from commit 038ebe6.

diff --git b/design.json a/design.json
index f1384fd..01bc77e 100644
--- b/design.json
+++ a/design.json
@@ -4,7 +4,6 @@
     "rtl/ecs_balance_bank.sv",
     "rtl/ecs_balance_bank_events.sv",
     "rtl/ecs_balance_bank_sum.sv",
-    "rtl/ecs_block_id.sv",
     "rtl/ecs_class_refill.sv",
     "rtl/ecs_clock_gate.sv",
     "rtl/ecs_config_regs.sv",
diff --git b/model/ecs_model.sv a/model/ecs_model.sv
index 01ad752..6457f0c 100644
--- b/model/ecs_model.sv
+++ a/model/ecs_model.sv
@@ -15,8 +15,6 @@ package ecs_model_pkg;
   localparam int REFILL_CAP = 7;
   localparam longint BALANCE_LIMIT = 64'sd2147483647;
   localparam longint FAR = 64'sd1 << 60;
-  localparam int BLOCK_ID_ADDRESS = 'h0F0;
-  localparam bit [31:0] BLOCK_ID = 32'h0EC5_0101;  // design code, release 1.1
 
   // TIMING FROM THE INTERFACE
   localparam int PICK_TO_OUTPUT = 4;
@@ -618,7 +616,6 @@ package ecs_model_pkg;
       if (address >= 13'h040 && address < 13'(13'h040 + PROFILE_ENTRIES)) return profile_reg[address - 13'h040];
       if (address >= 13'h080 && address < 13'h084) return {8'd0, stop_threshold[address[1:0]]};
       if (address >= 13'h0A0 && address < 13'h0B0) return select_reg[address[3:0]];
-      if (address == 13'(BLOCK_ID_ADDRESS)) return BLOCK_ID;
       return 32'd0;
     endfunction
 
diff --git b/rtl/ecs_block_id.sv a/rtl/ecs_block_id.sv
deleted file mode 100644
index 2b66246..0000000
--- b/rtl/ecs_block_id.sv
+++ /dev/null
@@ -1,24 +0,0 @@
-// Block identification value, one tie cell a bit so that metal can change it.
-module ecs_block_id #(
-  parameter logic [31:0] VALUE = '0
-) (
-  output logic [31:0] value
-);
-
-  // Each bit is its own kit cell, kept by name through synthesis. A later
-  // metal-only change rewires a bit to a tie cell of the other value.
-  for (genvar i = 0; i < 32; i++) begin : g_bit
-    if (VALUE[i]) begin : g_one
-      (* keep *)
-      TIEHIx1_ASAP7_75t_R u_tie (
-        .H (value[i])
-      );
-    end else begin : g_zero
-      (* keep *)
-      TIELOx1_ASAP7_75t_R u_tie (
-        .L (value[i])
-      );
-    end
-  end
-
-endmodule
diff --git b/rtl/ecs_config_regs.sv a/rtl/ecs_config_regs.sv
index c7800e1..fd04e5a 100644
--- b/rtl/ecs_config_regs.sv
+++ a/rtl/ecs_config_regs.sv
@@ -24,7 +24,6 @@ module ecs_config_regs #(
 );
 
   localparam int PE = PROFILE_ENTRIES;
-  localparam logic [31:0] BLOCK_ID = {16'h0EC5, 8'd1, 8'd1};   // design code, release 1.1
 
   logic        pending;           // request seen, acked next cycle
   logic        write_now;
@@ -35,7 +34,6 @@ module ecs_config_regs #(
   logic        hit_entry;
   logic        hit_stop;
   logic        hit_profile;
-  logic        hit_id;
   logic [4:0]  index;
 
   always_comb begin
@@ -45,7 +43,6 @@ module ecs_config_regs #(
     hit_entry   = cfg_addr[12:6] == 7'h01 && 32'(cfg_addr[5:0]) < PE;
     hit_stop    = cfg_addr[12:2] == 11'h020;
     hit_profile = cfg_addr[12:4] == 9'h00A;
-    hit_id      = cfg_addr == 13'h0F0;
   end
 
   // REQUEST
@@ -179,15 +176,6 @@ module ecs_config_regs #(
     assign queue_profile[16*k +: 16] = word;
   end
 
-  // BLOCK IDENTIFICATION
-  logic [31:0] block_id;
-
-  ecs_block_id #(
-    .VALUE (BLOCK_ID)
-  ) u_block_id (
-    .value (block_id)
-  );
-
   // READ DATA
   logic [31:0] read_word;
 
@@ -210,9 +198,6 @@ module ecs_config_regs #(
     if (hit_profile) begin
       read_word = queue_profile[16*index[3:0] +: 16];
     end
-    if (hit_id) begin
-      read_word = block_id;
-    end
   end
 
   always_ff @(posedge clk) begin
diff --git b/rtl/ecs_shaper.sv a/rtl/ecs_shaper.sv
index 162928e..c0fba63 100644
--- b/rtl/ecs_shaper.sv
+++ a/rtl/ecs_shaper.sv
@@ -75,45 +75,21 @@ module ecs_shaper #(
     end
   end
 
-  // P1 RESULT
+  // P1: PORT PICK
+  // The port pick waits while no credit slot can be left for the class pick
+  // of the next cycle. Without it, a port could lose its turn every time the
+  // slots run out in step with the round-robin.
   logic        p1_valid;
   logic [4:0]  p1_port;
   logic [31:0] p1_onehot;
   logic        p1_allow;
 
-  // PAIR PLACES AHEAD OF THE PORT PICK
-  // A port turn granted now is taken in the next cycle, so the pair's places
-  // are counted with the pick that P2 makes in this cycle. A pair with one
-  // place left offers it first to the port that did not take the last one.
-  logic [15:0]      pair_last;      // 1 when port 2m + 1 took the pair's last pick
-  logic [15:0]      pair_pending;
-  logic [15:0][2:0] pair_used;
-  logic [15:0]      pair_last_ahead;
-  logic [31:0]      port_skip;
-
-  always_comb begin
-    for (int m = 0; m < 16; m++) begin
-      pair_pending[m]    = p1_valid && (p1_onehot[2 * m] || p1_onehot[2 * m + 1]);
-      pair_used[m]       = bank_used[m] + 3'(pair_pending[m]);
-      pair_last_ahead[m] = pair_pending[m] ? p1_onehot[2 * m + 1] : pair_last[m];
-      port_skip[2 * m]     = pair_used[m] >= 3'(BANK_ENTRIES)
-                             || (pair_used[m] == 3'(BANK_ENTRIES - 1) && !pair_last_ahead[m] && port_any[2 * m + 1]);
-      port_skip[2 * m + 1] = pair_used[m] >= 3'(BANK_ENTRIES)
-                             || (pair_used[m] == 3'(BANK_ENTRIES - 1) && pair_last_ahead[m] && port_any[2 * m]);
-    end
-  end
-
-  // P1: PORT PICK
-  // The port pick waits while no credit slot can be left for the class pick
-  // of the next cycle. Without it, a port could lose its turn every time the
-  // slots run out in step with the round-robin.
   assign p1_allow = 4'(slots_free) + 4'(slot_release) > 4'(p1_valid);
 
   ecs_shaper_port_pick u_port_pick (
     .clk         (clk),
     .rst         (rst),
     .port_any    (port_any),
-    .port_skip   (port_skip),
     .hold_pick   (hold_pick),
     .allow       (p1_allow),
     .pick_valid  (p1_valid),
@@ -233,13 +209,9 @@ module ecs_shaper #(
   always_ff @(posedge clk) begin
     if (rst) begin
       bank_used <= '0;
-      pair_last <= '0;
     end else begin
       for (int m = 0; m < 16; m++) begin
         bank_used[m] <= bank_used[m] + 3'(bank_take[m]) - 3'(bank_return[m]);
-        if (bank_take[m]) begin
-          pair_last[m] <= take_port[2 * m + 1];
-        end
       end
     end
   end
@@ -333,8 +305,6 @@ module ecs_shaper #(
     (release_hit & ~in_flight) == '0);
   slot_bounds : assert property (@(posedge clk) disable iff (rst !== 1'b0)
     slots_free <= 3'(SLOTS) && !(slot_release && slots_free == 3'(SLOTS) && !go));
-  turn_has_room : assert property (@(posedge clk) disable iff (rst !== 1'b0)
-    p1_valid |-> bank_room[p1_port[4:1]]);
   for (genvar m = 0; m < 16; m++) begin : g_bank_check
     bank_bounds : assert property (@(posedge clk) disable iff (rst !== 1'b0)
       bank_used[m] <= 3'(BANK_ENTRIES) && !(bank_return[m] && bank_used[m] == 3'd0));
diff --git b/rtl/ecs_shaper_port_pick.sv a/rtl/ecs_shaper_port_pick.sv
index 9593018..cd61bb5 100644
--- b/rtl/ecs_shaper_port_pick.sv
+++ a/rtl/ecs_shaper_port_pick.sv
@@ -3,7 +3,6 @@ module ecs_shaper_port_pick (
   input  logic        clk,
   input  logic        rst,
   input  logic [31:0] port_any,
-  input  logic [31:0] port_skip,
   input  logic [1:0]  hold_pick,
   input  logic        allow,
   output logic        pick_valid,
@@ -28,7 +27,7 @@ module ecs_shaper_port_pick (
 
   always_comb begin
     for (int i = 0; i < 32; i++) begin
-      request[i] = allow && port_any[port_of(i)] && !port_skip[port_of(i)] && !hold_pick[i % 2];
+      request[i] = allow && port_any[port_of(i)] && !hold_pick[i % 2];
       above[i]   = request[i] && 5'(i) > pointer;
     end
   end
diff --git b/sim/TIEHIx1_ASAP7_75t_R.v a/sim/TIEHIx1_ASAP7_75t_R.v
deleted file mode 100644
index 339eb03..0000000
--- b/sim/TIEHIx1_ASAP7_75t_R.v
+++ /dev/null
@@ -1,8 +0,0 @@
-// Behavioural model of the kit's tie-high cell, for simulation of the RTL.
-module TIEHIx1_ASAP7_75t_R (
-  output wire H
-);
-
-  assign H = 1'b1;
-
-endmodule
diff --git b/sim/TIELOx1_ASAP7_75t_R.v a/sim/TIELOx1_ASAP7_75t_R.v
deleted file mode 100644
index dd1feb2..0000000
--- b/sim/TIELOx1_ASAP7_75t_R.v
+++ /dev/null
@@ -1,8 +0,0 @@
-// Behavioural model of the kit's tie-low cell, for simulation of the RTL.
-module TIELOx1_ASAP7_75t_R (
-  output wire L
-);
-
-  assign L = 1'b0;
-
-endmodule
diff --git b/tb/README.rst a/tb/README.rst
index 4d3c12e..4add6c4 100644
--- b/tb/README.rst
+++ a/tb/README.rst
@@ -73,8 +73,7 @@ Run                     What it checks
                         every queue backlogged: one credit every cycle, ports in the
                         order 0, 16, 1, 17 and classes in turn. Prints ``FIGURE
                         credits_per_cycle`` and ``FIGURE cycles``. Reads back every
-                        balance used and every demand word. The block identification
-                        is written and read during the warm-up.
+                        balance used and every demand word.
 ``test=single``         512-byte requests, one credit each, sent to the banks in     DR-9, second review 3
                         turn so that no lane waits behind one bank. Prints
                         ``FIGURE credits_per_cycle_single``, which is not bounded.
@@ -90,41 +89,30 @@ Run                     What it checks
                         an un-stop in a + 7. Stop then un-stop back to back: nothing
                         in a + 7. Un-stop then stop: exactly one credit, in a + 7.
                         Request to credit on an idle block by a + 24.
-``test=config``         Every register at reset and with random 32-bit data, the     DR-4, second review 4
-                        block identification (0x0F0) first after reset and after
-                        writes of random data, its complement and zero, unlisted
-                        addresses (0x0EF, 0x0F1, 0x1F0 and 0x10F0 among them) and
-                        spaces 5 to 7, aliasing through upper address bits, both
-                        bucket halves, queue state, bands and stop bits from reports
-                        at the thresholds, dropped packets (kind 3), writes to
-                        demand words and balances ignored.
+``test=config``         Every register at reset and with random 32-bit data,         DR-4, second review 4
+                        unlisted addresses and spaces 5 to 7, aliasing through upper
+                        address bits, both bucket halves, queue state, bands and
+                        stop bits from reports at the thresholds, dropped packets
+                        (kind 3), writes to demand words and balances ignored.
 ``test=reset``          Packets waiting through reset taken in the first ready       DR-7
                         cycle. Reset of 4 cycles in mid-traffic with reads in
-                        flight, reset with the output stalled and full and a read of
-                        0x0F0 waiting, which must be taken in the cycle
-                        ``depth_ready`` rises, resets of random length at random
-                        points. Everything reads zero afterwards except 0x0F0.
+                        flight, reset with the output stalled and full, resets of
+                        random length at random points. Everything reads zero
+                        afterwards.
 ``test=output_stall``   Random and short ``crd_ready`` spells, spells of 500 and     DR-13
-                        1150 cycles with reads accepted inside them (0x0F0 in the
-                        first).
+                        1150 cycles with reads accepted inside them.
 ``test=banks``          All demand on queues 16m to 16m + 15 (ports 2m and 2m + 1),  DR-3, DR-10, DR-14,
-                        both lanes, until drained, and the drain rate printed. Then  throughput, third
-                        both lanes on one balance, valid held high: at least 0.9     review 4
-                        requests a cycle on one lane alone and on both together.
-                        Saturation at 2^31 - 1, debits from the limit, saturation
-                        again. Then every queue of the pair 4 and 5 and of ports 8,
-                        12, 24 and 28 kept backlogged as in ``workload``, every port
-                        at half a credit a cycle (rate 4096). Over 4096 cycles after
-                        the warm-up: one credit every cycle. The count is printed
-                        with the credits of ports 4 and 5, and the balances and
-                        demand words of the 48 queues are read back. Last, every
-                        queue of ports 0 and 1 (port 16 idle, so that the two follow
-                        each other in the port order) and of ports 7, 13, 15 and 21
-                        kept backlogged the same way. Over 4096 cycles: one credit
-                        every cycle, and each of ports 0 and 1 takes 45% to 55% of
-                        the pair's credits. The count is printed with the cycles
-                        without a credit while every queue was backlogged and the
-                        credits and shares of ports 0 and 1.
+                        both lanes, until drained, and the drain rate printed.       throughput
+                        Then both lanes on one balance, valid held high: at least
+                        0.9 requests a cycle on one lane alone and on both
+                        together. Saturation at 2^31 - 1, debits from the limit,
+                        saturation again. Last, every queue of the pair 4 and 5
+                        and of ports 8, 12, 24 and 28 kept backlogged as in
+                        ``workload``, every port at half a credit a cycle (rate
+                        4096). Over 4096 cycles after the warm-up: one credit
+                        every cycle. The count is printed with the credits of
+                        ports 4 and 5, and the balances and demand words of the
+                        48 queues are read back.
 ``test=order``          Set and clear of one demand bit swept over 25 offsets,       DR-1, DR-2, DR-6,
                         demand word reads beside a first set, first demand for all   second review 1, 2, 5
                         256 queues at once (twice), requests beside a source being
@@ -139,8 +127,7 @@ Run                     What it checks
                         24 at 819/16 and 1229/16 B a cycle, idle port burst of 8 to
                         10 credits.
 ``test=random +seed=1`` Random configuration, reports, requests, reads, writes to    all
-                        read-only spaces and to 0x0F0, dropped packets and
-                        ``crd_ready``.
+                        read-only spaces, dropped packets and ``crd_ready``.
 ``test=random +seed=2`` As above with another seed, from a random start state and    all, reset
                         a first reset of exactly 4 cycles (see below).
 ======================= ============================================================ ======================
@@ -199,13 +186,6 @@ Known limits
   readings agree, and the class bucket bound uses the larger scale.
 - ``scan_out`` is not checked, and ``crd_data`` is not judged while
   ``crd_valid`` is low.
-- Whether a port pair loses a turn at its limit depends on where the other
-  backlogged ports sit in the port order. On the 1.0 RTL the turns settle
-  into a pattern that seldom meets the case when both halves are loaded
-  alike, so three of the four other ports in the last phase of
-  ``test=banks`` are in the north half with the pair. With all six ports
-  in one half the block stays near 0.93 credits a cycle even without a
-  shared pair, so that arrangement is not used.
 
 Scan shift
 ----------
@@ -237,7 +217,7 @@ Mutants
 -------
 
 The sign-off mutation run draws 30 mutants over all modules and 20 more in
-control logic. On release 1.1, 28 and 19 are caught. Three survive:
+control logic. Of those, 29 and 19 are caught. Two survive:
 
 - A reservation arbiter in the south source round-robin that skips bank 11
   right after its last grant. It changes the cycle timing of lane readies
@@ -246,10 +226,7 @@ control logic. On release 1.1, 28 and 19 are caught. Three survive:
 - The clock-gate enable of the read stage of bank 8 held on. The flops on
   that clock are read only under their valid bit, so the extra loads change
   no output; outputs compared cycle by cycle over every run were identical.
-- The bank-room term of bank 2 held true in the eligibility that feeds the
-  port pick. Release 1.0 caught it in the pair-and-four phase of
-  ``test=banks``. From release 1.1 the port pick itself passes over a pair
-  with no entry ahead, from a count one cycle fresher, so the term only
-  holds a pair back for one cycle after an entry returns. The specification
-  gives no time for the first pick after a return, and no run shows a
-  difference in credits or throughput.
+
+The bank-room term of bank 2 held true in the eligibility that feeds the
+port pick, which survived until the pair-and-four phase of ``test=banks``
+was added, is now caught by that phase's throughput check.
diff --git b/tb/ecs_tb.sv a/tb/ecs_tb.sv
index 49560eb..092e6b1 100644
--- b/tb/ecs_tb.sv
+++ a/tb/ecs_tb.sv
@@ -813,8 +813,6 @@ module ecs_tb;
         busy = 0;
         foreach (queue_list[i]) if (model.queue_has_demand(queue_list[i])) busy++;
       end
-      write_config(0, BLOCK_ID_ADDRESS, random32());
-      read_config(0, BLOCK_ID_ADDRESS);
       step(800);
       busy = 0;
       foreach (queue_list[i]) if (model.queue_has_demand(queue_list[i])) busy++;
@@ -1096,11 +1094,9 @@ module ecs_tb;
     for (int p = 0; p < PROFILES; p++) listed.push_back('h080 + p);
     for (int k = 0; k < 16; k++) listed.push_back('h0A0 + k);
     unlisted = '{'h024, 'h03f, 'h060, 'h07f, 'h084, 'h09f, 'h0b0, 'h0ff, 'h100, 'h1fff,
-                 'h1000, 'h1020, 'h1040, 'h1080, 'h10a0, 'h0800, 'h0400, 'h0200, 'h0120, 'h0c0,
-                 'h0ef, 'h0f1, 'h0f8, 'h1f0, 'h10f0};
+                 'h1000, 'h1020, 'h1040, 'h1080, 'h10a0, 'h0800, 'h0400, 'h0200, 'h0120, 'h0c0};
 
     // reset values
-    read_config(0, BLOCK_ID_ADDRESS);
     foreach (listed[i]) read_config(0, listed[i]);
     foreach (unlisted[i]) read_config(0, unlisted[i]);
     probe = '{0, 1, 128, 255, 99};
@@ -1119,16 +1115,6 @@ module ecs_tb;
     foreach (listed[i]) read_config(0, listed[i]);
     wait_depth_idle();
 
-    // block identification ignores writes
-    value = random32();
-    write_config(0, BLOCK_ID_ADDRESS, value);
-    read_config(0, BLOCK_ID_ADDRESS);
-    write_config(0, BLOCK_ID_ADDRESS, ~value);
-    write_config(0, BLOCK_ID_ADDRESS, 32'd0);
-    read_config(0, BLOCK_ID_ADDRESS);
-    foreach (listed[i]) read_config(0, listed[i]);
-    wait_depth_idle();
-
     // unlisted registers and spaces 5 to 7 hold nothing and alias nothing
     foreach (unlisted[i]) write_config(0, unlisted[i], random32());
     foreach (unlisted[i]) read_config(0, unlisted[i]);
@@ -1234,7 +1220,6 @@ module ecs_tb;
 
     // registers once more after all of the above
     foreach (listed[i]) read_config(0, listed[i]);
-    read_config(0, BLOCK_ID_ADDRESS);
     wait_depth_idle();
   endtask
 
@@ -1256,7 +1241,7 @@ module ecs_tb;
 
   // After a reset every word that was in use before must read zero.
   task automatic check_cleared();
-    int listed [$] = '{'h000, 'h007, 'h01f, 'h020, 'h023, 'h040, 'h040 + PROFILE_ENTRIES - 1, 'h080, 'h083, 'h0a0, 'h0af, 'h0f0};
+    int listed [$] = '{'h000, 'h007, 'h01f, 'h020, 'h023, 'h040, 'h040 + PROFILE_ENTRIES - 1, 'h080, 'h083, 'h0a0, 'h0af};
     int read_queues = 0;
     foreach (listed[i]) read_config(0, listed[i]);
     for (int q = 64; q < 80; q += 3) read_config(4, q);
@@ -1321,23 +1306,12 @@ module ecs_tb;
     quiesce_and_check(64, 16);
 
     // reset while the output is stalled and full
-    // The identification read is queued while rst_n is low, with the depth
-    // channel otherwise idle, so it must be taken in the cycle the ready rises.
     start_reset_traffic(queue_list);
     step(300);
     ready_mode = READY_LOW;
     step(200);
     generator = GEN_NONE;
-    reset_hold = 5;
-    step(2);
-    read_config(0, BLOCK_ID_ADDRESS);
-    step(4);
-    wait_ready_after_reset();
-    resets_seen++;
-    if (last_depth_accept != rise_cycle[0]) begin
-      fail($sformatf("identification read waiting through reset accepted in cycle %0d, depth_ready rose in cycle %0d",
-                     last_depth_accept, rise_cycle[0]));
-    end
+    apply_reset(5);
     ready_mode = READY_HIGH;
     step(QUIET_REQUEST + 8);
     check_cleared();
@@ -1381,7 +1355,6 @@ module ecs_tb;
     step(100);
     read_config(0, 'h021);
     read_config(3, 5 * SOURCES + source_of(5, 0));
-    read_config(0, BLOCK_ID_ADDRESS);
     step(400);
     ready_mode = READY_HIGH;
     spell_end = cycle;
@@ -1603,99 +1576,6 @@ module ecs_tb;
     quiesce_and_check(256, 72);
   endtask
 
-  // ONE PORT PAIR NEXT IN THE PORT ORDER
-  // Ports 0 and 1 follow each other in the port order while port 16 idles,
-  // so the turn after a pick of port 0 that fills the pair's fourth place
-  // goes to port 1. The four other ports keep the pair's share of turns above
-  // what its four places allow. Three of them are in the north half with the
-  // pair: with both halves loaded alike the turns settle into a pattern that
-  // seldom meets the case, and one half alone stays below one credit a cycle
-  // even without a shared pair.
-  task automatic test_pair_adjacent();
-    int pair_port = 0;
-    int other_ports [4] = '{7, 13, 15, 21};
-    int queue_list [$];
-    int busy;
-    int lost = 0;
-    int short_cycles = 0;
-    longint window = 4096;
-    longint start;
-    longint pair_before [2];
-    longint pair_credits [2];
-    real share [2];
-
-    watchdog_limit = cycle + 30000;
-    for (int c = 0; c < CLASSES; c++) begin
-      queue_list.push_back(pair_port * CLASSES + c);
-      queue_list.push_back(other_ports[0] * CLASSES + c);
-      queue_list.push_back(other_ports[1] * CLASSES + c);
-      queue_list.push_back((pair_port + 1) * CLASSES + c);
-      queue_list.push_back(other_ports[2] * CLASSES + c);
-      queue_list.push_back(other_ports[3] * CLASSES + c);
-    end
-
-    // half a credit a cycle on every port
-    for (int p = 0; p < PORTS; p++) write_port(p, 16 * CREDIT_BYTES / 2, 16'hffff);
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
-    // measured window
-    // A cycle without a credit while every queue of the phase has demand is a
-    // port turn that picked nothing.
-    foreach (pair_before[k]) pair_before[k] = model.port_out[pair_port + k];
-    window_credits = 0;
-    window_on = 1;
-    window_start = cycle;
-    for (longint n = 0; n < window; n++) begin
-      longint credits_before = window_credits;
-      bit backlogged = 1;
-      step(1);
-      foreach (queue_list[i]) if (!model.queue_has_demand(queue_list[i])) backlogged = 0;
-      if (!backlogged) short_cycles++;
-      else if (window_credits == credits_before) lost++;
-    end
-    window_on = 0;
-    foreach (pair_credits[k]) pair_credits[k] = model.port_out[pair_port + k] - pair_before[k];
-    foreach (share[k]) share[k] = (pair_credits[0] + pair_credits[1] > 0) ? 100.0 * pair_credits[k] / (pair_credits[0] + pair_credits[1]) : 0.0;
-    busy = 0;
-    foreach (queue_list[i]) if (model.queue_has_demand(queue_list[i])) busy++;
-    $display("banks: adjacent-pair phase, %0d credits in %0d cycles, %0d cycles without a credit while every queue was backlogged, %0d cycles with a queue out of demand",
-             window_credits, window, lost, short_cycles);
-    $display("banks: adjacent-pair phase, ports %0d and %0d took %0d and %0d credits (%0.1f%% and %0.1f%% of the pair), %0d of %0d queues with demand at the end",
-             pair_port, pair_port + 1, pair_credits[0], pair_credits[1], share[0], share[1], busy, queue_list.size());
-    if (window_credits < window) begin
-      fail($sformatf("throughput: %0d credits in %0d cycles with ports %0d, %0d, %0d, %0d, %0d and %0d backlogged and port %0d idle, one per cycle is required",
-                     window_credits, window, pair_port, pair_port + 1, other_ports[0], other_ports[1], other_ports[2], other_ports[3],
-                     pair_port + 16));
-    end
-    foreach (share[k]) begin
-      if (share[k] < 45.0 || share[k] > 55.0) begin
-        fail($sformatf("port pair %0d and %0d at its limit: port %0d took %0d of the pair's %0d credits (%0.1f%%), 45%% to 55%% required",
-                       pair_port, pair_port + 1, pair_port + k, pair_credits[k], pair_credits[0] + pair_credits[1], share[k]));
-      end
-    end
-
-    // The limits take in every nonzero balance (those of the 96 queues of
-    // both pair phases and two of queue 200) and the 113 queues that the run
-    // has used.
-    quiesce_and_check(400, 120);
-  endtask
-
   // BALANCE BANKS
   // The one-bank phase drains every queue it fills, so the one-word phase
   // starts with no demand anywhere.
@@ -1703,7 +1583,6 @@ module ecs_tb;
     test_one_bank();
     test_same_word();
     test_pair_and_four();
-    test_pair_adjacent();
   endtask
 
   // ORDER OF EVENTS ON ONE WORD
@@ -2003,14 +1882,14 @@ module ecs_tb;
     case (random_range(0, 15))
       0, 1, 2, 3: send_report(q, chance(15) ? random_range(150000, 16777215) : random_range(0, 60000));
       4: write_port(random_range(0, PORTS - 1), random_range(64, 8192), random_range(1024, 65535));
-      5: write_config(0, chance(10) ? BLOCK_ID_ADDRESS : random_range(0, 'h0ff), random32());
+      5: write_config(0, random_range(0, 'h0c0), random32());
       6: write_bucket(q, random_range(0, 8192), random_range(0, 32768));
       7: write_tokens(q, random_range(0, 20000));
       8: write_state(q, random_range(0, BANDS - 1), chance(30));
       9: write_config(random_range(2, 3), random_range(0, 'h1fff), random32());
       10: write_config(random_range(5, 7), random_range(0, 'h1fff), random32());
       11: read_config(random_range(0, 7), random_range(0, 'h1fff));
-      12: read_config(0, chance(20) ? BLOCK_ID_ADDRESS : random_range(0, 'h0ff));
+      12: read_config(0, random_range(0, 'h0c0));
       13: read_config(3, q * SOURCES + random_range(0, SOURCES - 1));
       14: read_config(2, random_range(0, 'h1ff));
       default: begin
