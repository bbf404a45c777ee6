From the sources of release 1.6 back to those of the release before it: applied
with 'patch -p1' to a copy of rtl/, sim/, tb/, model/ and design.json as they
stand in release 1.6, it gives the earlier release's. Written by
scripts/reverse_patch.sh from commit 4e5e356.

diff --git b/design.json a/design.json
index 162db56..30d56cb 100644
--- b/design.json
+++ a/design.json
@@ -56,7 +56,7 @@
       "+test=reset",
       "+test=output_stall",
       "+test=banks +seed=2",
-      "+test=order",
+      "+test=order +seed=3",
       "+test=shaping",
       "+test=random +seed=1",
       "+test=random +seed=2 +reset_cycles=4 +random_start +verilator+rand+reset+2 +verilator+seed+2"
diff --git b/model/ecs_model.sv a/model/ecs_model.sv
index a005c22..5e36f4f 100644
--- b/model/ecs_model.sv
+++ a/model/ecs_model.sv
@@ -53,8 +53,6 @@ package ecs_model_pkg;
   localparam int DELAY_BLOCK = 256;
   localparam int DELAY_BLOCKS = 8;
   localparam int HISTORY = 64;
-  // Requests to a balance are kept this long for the debit order below.
-  localparam int REQUEST_HORIZON = 4096;
   localparam int PRINT_LIMIT = 30;
 
   // CLASS SERVICE BOUNDS (interface, "Class service" and "Port rates")
@@ -135,8 +133,6 @@ package ecs_model_pkg;
     longint    balance [QUEUES*SOURCES];
     longint    positive_since [QUEUES*SOURCES];
     longint    last_request [QUEUES*SOURCES];
-    longint    request_time [QUEUES*SOURCES][$];
-    longint    request_bytes [QUEUES*SOURCES][$];
     bit        touched [QUEUES*SOURCES];
     bit [4:0]  pointer [QUEUES];
     bit [15:0] remaining [QUEUES];
@@ -354,8 +350,6 @@ package ecs_model_pkg;
         balance[i] = 0;
         positive_since[i] = -FAR;
         last_request[i] = -FAR;
-        request_time[i].delete();
-        request_bytes[i].delete();
       end
       state_write_pending = 0;
       tokens_write_queue = -1;
@@ -596,12 +590,6 @@ package ecs_model_pkg;
       sum = balance[index] + data[15:0];
       if (sum > BALANCE_LIMIT) sum = BALANCE_LIMIT;
       if (balance[index] <= 0 && sum > 0) positive_since[index] = cycle;
-      request_time[index].push_back(cycle);
-      request_bytes[index].push_back(sum - balance[index]);
-      while (request_time[index][0] < cycle - REQUEST_HORIZON) begin
-        void'(request_time[index].pop_front());
-        void'(request_bytes[index].pop_front());
-      end
       balance[index] = sum;
       last_request[index] = cycle;
       touched[index] = 1;
@@ -1220,33 +1208,10 @@ package ecs_model_pkg;
 
       balance[index] -= CREDIT_BYTES;
       if (balance[index] <= 0) positive_since[index] = -FAR;
-      else positive_since[index] = demand_restart(index, now - PICK_TO_OUTPUT - delay_now());
       last_credit[q] = cycle;
       tokens_credit_since[q] = 1;
     endfunction
 
-    // DEBIT ORDER
-    // The debit counts at its pick, ahead of every request that the pick may
-    // not have seen (interface, "Request and debit on one balance word").
-    // Where the debit alone takes the balance to zero or below, the demand
-    // restarts at the first of those requests that lifts it above zero, and
-    // later picks may or may not see the source until that request settles.
-    function longint demand_restart(int index, longint earliest_pick);
-      longint cutoff = earliest_pick - set_settle;
-      longint level = balance[index];
-      foreach (request_time[index][k]) begin
-        if (request_time[index][k] > cutoff) level -= request_bytes[index][k];
-      end
-      if (level > 0) return positive_since[index];
-      foreach (request_time[index][k]) begin
-        if (request_time[index][k] > cutoff) begin
-          level += request_bytes[index][k];
-          if (level > 0) return max2(positive_since[index], request_time[index][k]);
-        end
-      end
-      return positive_since[index];
-    endfunction
-
     // QUERIES
     function longint queue_total(int q);
       longint total = 0;
diff --git b/tb/README.rst a/tb/README.rst
index a7d8bb3..6699eff 100644
--- b/tb/README.rst
+++ a/tb/README.rst
@@ -117,16 +117,6 @@ credits of the pair in process. The bench cannot see the last two and judges
 the bound in the one-half phase of ``test=banks``, where ``crd_ready`` stays
 high.
 
-Reads of demand words hold the picks of their half, and the interface gives
-a separate bound for a stream of them, (73728 / R + 309) × T / (T - 37)
-cycles for reads accepted at least T ≥ 38 cycles apart. The read-stream
-phase of ``test=banks`` turns the model's cycle bound off and judges that
-bound in the bench, with the same wait, the same conditions and the
-earning time rounded up the same way. The wait is taken from the model's
-class state just before the model takes the credit. The phase also prints
-the longest gap between two credits of one port, which shows how far the
-reads stretch the port turns.
-
 Readies and ``crd_valid`` must be low from the second cycle of ``rst_n`` low
 until 256 cycles after its release, and every ready must be high by cycle 270.
 Outputs may not be unknown once reset has acted. Every run ends by stopping the
@@ -157,15 +147,10 @@ Run                     What it checks
                         on both lanes). Stops the queues and reads back 1024
                         balances and the demand words of every queue.
 ``test=stop_latency``   Stop report swept over 24 cycles of the pick: no credit      stop, un-stop, pick to
-                        after a + 6, one in a + 6 in some trial. First credit after  output, R7-15, R8-4
+                        after a + 6, one in a + 6 in some trial. First credit after  output
                         an un-stop in a + 7. Stop then un-stop back to back: nothing
                         in a + 7. Un-stop then stop: exactly one credit, in a + 7.
-                        An un-stop in u and a stop in u + 3 in each of the 128
-                        phases of the queue's refill: one credit, in u + 9. Zero
-                        tokens written in u + 1 after an un-stop in u, in each
-                        phase, to a queue without gain: no credit picked after the
-                        write has finished. Request to credit on an idle block by
-                        a + 24.
+                        Request to credit on an idle block by a + 24.
 ``test=config``         Every register at reset and with random 32-bit data, the     DR-4, second review 4,
                         block identification (0x0F0, 0x0EC5_0104) first after reset  configuration status
                         and after writes of random data, its complement and zero,    (0x0F4)
@@ -236,23 +221,13 @@ Run                     What it checks
                         service bound is judged throughout, and the longest class
                         wait in turns and cycles is printed for the drain and start
                         and for the window, with the first-pick wait and the
-                        longest that a request went unseen. Last, the same           R7-10, R8-5
-                        128 queues stay backlogged at 28 B a cycle (rate 448)
-                        while reads of their demand words (random queue, either
-                        half of the word) are sent 256, 64, 48, 16 and 4 cycles
-                        apart and back to back, 4096 cycles each after a window
-                        without reads. The class wait is judged against the
-                        read-stream bound for 256, 64 and 48 (555, 1124 and 2069
-                        cycles) and the plain bound without reads (437). Every
-                        answer is checked by the model.
+                        longest that a request went unseen.
 ``test=order``          Set and clear of one demand bit swept over 25 offsets,       DR-1, DR-2, DR-6,
-                        demand word reads beside a first set, first demand for all   second review 1, 2, 5,
-                        256 queues at once (twice), requests beside a source being   R8-7
+                        demand word reads beside a first set, first demand for all   second review 1, 2, 5
+                        256 queues at once (twice), requests beside a source being
                         debited, north ports after idling with full port buckets,
                         then south ports with their requests sent to the banks in
-                        turn. Then 16 rounds, each of one more request to a stopped
-                        queue of bank 8 and a fresh start of the 112 queues of
-                        banks 9 to 15: every queue drains and no set is lost.
+                        turn.
 ``test=shaping``        One credit per four refills on 232 queues, scales of bands   DR-5, DR-8, DR-11
                         0, 2 and 5, table writes acting at the next report, stop by
                         threshold and by queue-state write, base rate write while
@@ -304,30 +279,18 @@ The specification leaves some timing open, and the model allows for it:
 - A request may take up to 128 cycles to show in a pick (``SET_SETTLE``). Sources
   that turned positive later may or may not be seen. In the fresh starts of
   one half (``test=banks`` and the north and south starts of ``test=order``)
-  and at the start of ``test=workload``, where both halves start at once,
   the margin is 256 cycles (``FRESH_SETTLE``), which the interface gives for
   that case (paragraph "Port rates"), until 2048 cycles after every queue has
-  demand. The rounds on banks 9 to 15 in ``test=order`` start 112 queues of
-  the south half and keep the same margin. The 128-cycle margin elsewhere is the bench's own assumption. The
+  demand. The 128-cycle margin elsewhere is the bench's own assumption. The
   model records the smallest margin with which each credit would have passed,
   and the bench prints the largest: up to 161 cycles in the fresh start at
   rate 448 over seeds 1 to 8 (205 with seed 3 on the bench before the class
   checks), 0 in the windows.
 - A credit is taken as in process for ``BUSY_MARGIN`` (48) cycles after its
   pick, against "about 12" in the interface (see "Class order").
-- A debit counts at its pick (interface, "Request and debit on one balance
-  word"). The model learns of it only when the credit is taken, so it then
-  sets aside every request to that balance accepted later than
-  ``set_settle`` cycles before the earliest pick, which the pick may not
-  have seen. If the debit alone takes the balance to zero or below, the
-  source's demand starts again at the first of those requests that brings
-  it above zero, and counts as recent demand from there. The model keeps
-  4096 cycles of requests for this.
 - A credit may wait in the output one cycle for every stall and read answer
-  since the output last ran empty, plus two. The interface gives plus one
-  (paragraph "Pick cycle at the output"), so the model keeps one cycle of
-  margin. Stop and round-robin checks take the earliest pick that this
-  allows.
+  since the output last ran empty, plus two. Stop and round-robin checks take
+  the earliest pick that this allows.
 - A refill may fall anywhere in each 128-cycle frame. The class bucket bound is
   kept per frame and checked 64 cycles late, once every credit of the frame is
   out. Values written to a bucket word, a port register or a weight count at
@@ -362,12 +325,6 @@ Known limits
 - The class order and class service checks leave out every class whose
   conditions are not known for certain (see "Class order"), and the cycle
   bound is judged only in the one-half phase of ``test=banks``.
-- The interface gives no class wait bound for demand-word reads closer than
-  38 cycles apart, so the read-stream phase only measures those spacings.
-  Most answers of the stream are judged in range only, because the words
-  keep changing under the backlog (about a third are judged exactly).
-- The three-cycle hold and the lost turn of a read, on which the
-  read-stream bound rests, are not visible at the ports.
 
 Class service figures
 ---------------------
@@ -385,29 +342,6 @@ Rate   Class wait   Class wait    Bound        First pick   Bound
 64     7            976           1424         873          1680
 ====== ============ ============= ============ ============ =============
 
-The read-stream phase, seeds 1 to 20 of ``test=banks`` on release 1.4 RTL,
-at rate 448 with 4096 cycles for each spacing. Waits are measured as above,
-and the turn gap is the longest time between two credits of one port.
-
-=============== ========== ============ ========== ============ ==========
-Reads           Credits    Turn gap     Class      Class wait   Bound
-                a cycle    (cycles)     wait       (cycles)     (cycles)
-                                        (turns)
-=============== ========== ============ ========== ============ ==========
-none            0.875      20 to 22     5          100 to 102   437
-256 apart       0.875      23 to 33     6          101 to 110   555
-64 apart        0.875      25 to 32     6          102 to 109   1124
-48 apart        0.874      27 to 35     5          105 to 112   2069
-16 apart        0.811      39 to 87     7          133 to 180   none
-4 apart         0.624      43 to 55     7          206 to 224   none
-back to back    0.624      43 to 60     7          206 to 219   none
-=============== ========== ============ ========== ============ ==========
-
-The channel takes a demand-word read every 7 or 8 cycles, so reads sent 4
-cycles apart arrive back to back. The phase adds about 30,000 cycles and
-about 1 s to a run of ``test=banks`` (5.2 to 5.9 s before, 5.3 to 7.4 s
-after, on seed 2).
-
 The half drained at rate 448 in 2928 to 3120 cycles and at rate 64 in 20448
 to 22576 cycles, with no class starved for 2000 cycles. A run of
 ``test=banks`` takes 4 to 6 s on our Verilator build (3.2 to 3.7 s before
@@ -471,27 +405,30 @@ without bit 0, no reset of the bit, reads setting it), and each fails
 Release 1.4 and its 1.0 GHz grade have a draw of their own, and the notes
 of release 1.4 wrongly gave the survivors of release 1.3's draw for it.
 Before the bench list changed, its survivors were numbers 3, 17 and 109.
-Number 3 holds the reservation flag of event slot 0 of the south source
-round-robin at zero (``slot_resv``), so every reservation of bank 8 is
-counted and never returned. The four-bit count of reserved entries then
-drifts and wraps. While it is high the half holds grants back, and the
-request rate of ``test=uniform`` falls to 1.07 to 1.12 a cycle (1.25 to
-1.31 on the RTL, seeds 1 to 8). Right after a wrap the half grants one
-entry more than it has, and a set is lost when all 16 are full, which is
-the hazard of design review DR-6. The RTL assertion of ``ecs_source_rr`` on
-a set without a reservation flags it at once, but the mutation run
-simulates without assertions.
-
-The rounds on banks 9 to 15 at the end of ``test=order`` now catch it on
-every seed. Each round sends one more request to a stopped queue of bank 8,
-so the leaked count takes every value modulo 16 at the start of some
-round, and bank 8 stays quiet while the 112 queues of the other seven banks
-start together and fill the pending sets of the half. Before, the south
-fresh start lost a set on seeds 3, 15, 29 and 46 of 1 to 60 only, and the
-bench list ran ``order`` on seed 3 for that reason.
-
-Release 1.4 mutants
-~~~~~~~~~~~~~~~~~~~
+Numbers 17 and 109 are the reservation arbiter and the reset term of
+bank 8's read enable above. Number 3 holds the reservation flag of event
+slot 0 of the south source round-robin at zero (``slot_resv``), so every
+reservation of bank 8 is counted and never returned. The four-bit count of
+reserved entries then drifts and wraps. Most of the time the half holds
+grants back, and the request rate of ``test=uniform`` falls to 1.07 to
+1.12 a cycle (1.25 to 1.31 on the RTL, seeds 1 to 8). After a wrap the half
+grants more entries than it has, and a set is dropped when all 16 are
+full, which is the hazard of design review DR-6. The RTL assertion of
+``ecs_source_rr`` on a set without a reservation flags it at once, but the
+mutation run simulates without assertions, and the credit count of
+``uniform`` stays at 1.0 because the queues are backlogged.
+
+``test=order`` drops a set in its south fresh start on seeds 3, 15, 29 and
+46 of 1 to 60, never on seed 1, so the bench list runs ``order`` on seed 3
+in place of seed 1. The mutant then fails (a credit of queue 203 to source
+31 with zero balance, and a balance of source 8 left over after idle), 29 of
+30 mutants are caught, and coverage is unchanged. The catch rests on a few
+seeds, so the mutant stays listed. A test that repeats the south fresh
+start with one more bank 8 request each round would walk the count through
+all 16 values, and a bound on the request rate of ``uniform`` would catch
+the held grants, but the interface gives no request rate and the bench is
+locked while the grade is closed.
+
 
 For release 1.4, mutants of the changed refill and pick logic were made by
 hand in a copy of the RTL. Each ran ``banks``, ``shaping`` and ``random`` on
@@ -510,194 +447,52 @@ no charge of a write-cycle     shaping, random on seed 2
 pick
 write-cycle charge on the      shaping, random on seed 2
 wrong queue
-no zero guard on the           stop_latency and shaping (with assertions off, see below)
+no zero guard on the           shaping, stopped by the RTL assertion credits_within_loaded in the zero-token rounds, with no BENCH line
 write-cycle charge
-port view without queues       stop_latency; banks on seed 2 only of seeds 1 to 200
+port view without queues       banks on seed 2 only of seeds 1 to 200 (source round-robin), passes seed 1; rebuilt on the final form of the fix
 under refill
 ============================== ==============================================
 
-The last two rows give the present bench. The others are from the runs of
-release 1.4.
+The zero-guard mutant is caught only by a design assertion, and it stays a
+listed weakness. The last phases of ``test=shaping`` were added for the
+charge mutants.
 
 The port-view mutant puts back the refill mask of release 1.3. The refill
 engine again drives ``allowance_ahead``, which drops a queue whose refill
 read is in this cycle or the next, and the port view of the shaper uses it
-in place of ``allowance_nz``. The class pick is unchanged, so the mutant
-shows only where the queue under refill is the one that its port needs.
-The sweep of ``test=stop_latency`` makes that case: a queue alone in the
-block is un-stopped in cycle u and stopped again in u + 3, once in each
-of the 128 phases of its refill. It must take one credit, picked in u + 5
-(interface, "Latencies"). On the mutant two phases lose the pick, because
-the registered eligibility misses the queue for two cycles, and the stop
-then closes it out::
-
-    ERROR cycle 22368: un-stop in cycle 22320 and stop in cycle 22323 (refill phase 30): 0 credits, first in cycle -1, expected one in cycle 22329
-
-The zero-guard mutant lets a pick in the write cycle of a refill that
-loads zero credits take one from the zero allowance, which wraps to seven.
-With assertions on, the RTL assertion ``credits_within_loaded`` stops the
-run at the next refill, before any bench check can fire. Sign-off simulates
-its mutants without assertions, and built so the mutant fails the
-zero-token rounds of ``shaping`` (queue 107 takes 20 credits after its zero
-tokens). Those rounds meet the write cycle only by chance, so the second
-sweep of ``test=stop_latency`` makes it on purpose. A queue without gain
-and with seven credits standing is un-stopped in cycle u, and tokens of
-zero are written in u + 1. Its picks, one every few cycles from u + 5,
-meet the write cycle of that refill in some of the 128 phases of u. Once
-the write has finished, the allowance is zero (interface, "Where requests
-meet"), so no credit may be picked after it. Four phases fail on the
-mutant::
-
-    ERROR cycle 46634: queue 91 un-stopped in cycle 46478: 4 credits from cycle 46585 on, after zero tokens written in cycle 46479 had finished in cycle 46570
-
-Both sweeps depend on the refill phase and not on the seed, and a run of
-``stop_latency`` gives the same cycles on every seed. We ran the mutants
-built with sign-off's Verilator options and without assertions
-(``--no-assert``), and the RTL with them:
-
-======================= ================ ============== ==================
-Mutant                  Test             RTL, seeds     Mutant, seeds
-                                         1 to 20        1 to 20
-======================= ================ ============== ==================
-port view               ``stop_latency`` 20 pass        20 fail
-``slot_resv`` of slot 0 ``order``        20 pass        20 fail
-zero guard              ``stop_latency`` 20 pass        20 fail
-zero guard              ``shaping``      20 pass        20 fail
-======================= ================ ============== ==================
-
-On ``order`` the mutant fails in the rounds on banks 9 to 15 on 18 seeds,
-with a credit to a source whose balance is zero (queue 228 to source 31 in
-cycle 29748 on seed 1), and in the south fresh start before them on seeds
-3 and 15.
-
-The port view also fails ``banks`` on seed 2 of seeds 1 to 200, in the
-28 B a cycle phase (credit of queue 109 to source 14). Seed 24 failed on the RTL
+in place of ``allowance_nz``. The class pick is unchanged. We ran
+``test=banks`` on seeds 1 to 200 on the mutant and on the RTL, four runs
+side by side:
+
+============== ======================= =========================
+Seed           RTL                     Port-view mutant
+============== ======================= =========================
+2              pass                    fail, cycle 101638
+24             fail, cycle 2238        fail, cycle 2238
+every other    pass                    pass
+============== ======================= =========================
+
+On seed 2 the mutant fails the weighted round-robin check of the sources
+in the 28 B a cycle phase (credit of queue 109 to source 14). The failure
+hangs on one interleaving of that phase rather than on a class-service
+check, so a change to the stimulus can lose it. Seed 24 fails on the RTL
 and on the mutant alike, in the one-bank phase (credit of port 17 class 2
 passes over class 1). Class 1 had no source with demand at that pick: the
 debit of its last credit had taken the only positive balance to -5, and a
 request accepted three cycles after that pick was still on its way to the
-bank. The model then applied a debit when the credit was output, after
-that request, so it never saw the balance reach zero and judged the class
-ready. The RTL keeps the interface, which now gives the order of a request
-and a debit on one balance word (paragraph "Request and debit on one
-balance word"), and the model follows it (see "Margins", design review
-R8-6). A run took 4.3 to 9.4 s of processor time on the RTL and 4.8 to
-9.1 s on the mutant.
-
-With the debit counted at its pick, seed 24 passes on the RTL and on the
-port-view mutant, and the mutant still fails seed 2 at cycle 101638 with
-the same message. The hand-made mutants of the table above were made again
-as patches of ``rtl/`` from their descriptions and run on the same tests
-and seeds with the model before and after the change. Every run gave the
-same verdict and the same first error with both models, and the failing
-tests are those of the table, with ``random`` on seed 2 run as
-``+test=random +seed=2``. In the form of the bench list (random start,
-four reset cycles) that run passes on the three charge mutants that the
-table lists it for, with both models. On the RTL ``banks`` passes on
-seeds 1 to 200 and ``order`` and ``random`` on seeds 1 to 120. On seed 24
-the model judged 191,143 classes eligible at a turn, against 191,152
-before the change. The bench, coverage and mutant checks of sign-off
-(configuration of release 1.4) gave lines 100%, branches 99.4%, 29 of 30
-and 19 of 20 mutants of the draw caught, with numbers 17 and 109 as the
-survivors.
-
-Survivors 17 and 109
-~~~~~~~~~~~~~~~~~~~~
-
-Number 17 is drawn as bit 3 of ``request & after_last`` stuck at zero in
-the test of ``pool`` in the reservation arbiter of the south half
-(``g_half[1].u_source_rr.u_resv_arbiter``). The grant differs only in a
-cycle in which bank 11 is the one requesting bank after the last grant and
-a bank at or before the last grant requests too. The mutant then grants
-the lowest requesting bank, and bank 11 waits for a cycle in which it is
-the only requester or a bank above it requests. What changes is the cycle
-in which a lane is ready, the time from a request to the set of its demand
-bit, and so the order of credits between sources. The ports see that. On
-the bench list, ``single``, ``uniform`` and ``random`` on seed 1 print
-other figures than on the RTL (``FIGURE requests_per_cycle_uniform``
-1.2830 against 1.2551, lane ready counts, cycles), and every run passes.
-
-The interface gives none of these times under load. It gives no request
-rate for different words of a bank, and a time from a request to a credit
-only for an idle block (a + 24) and for the fresh start of one half. Only
-banks 8 to 10 can hold bank 11 back, and each of them holds its own
-reservation while it waits to issue, so the wait stays short. In a scratch
-bench, lane 0 kept banks 8, 9 and 10 busy with requests to stopped queues
-while lane 1 gave an eligible queue of bank 11 its only demand, 16 times.
-The credit came within 18 cycles on the RTL and 20 on the mutant, inside
-the bound of 24, so that check was not kept. No check written from the
-specification fails on the mutant, and it stays listed.
-
-Number 109 is drawn as the reset term of ``read_enable`` of bank 8 stuck at
-one, which holds the clock gate of the read stage of bank 8 open. No
-sequence at the ports can tell it apart from the RTL:
-
-- During reset and the initial sweep the enable is high in both designs,
-  and with ``scan_en`` high the gate is open in both.
-- After the sweep the read stage loads in every cycle instead of only in
-  the cycles of an issue. Its registers are read in three places only:
-  the write stage, which loads only in the cycle after an issue
-  (``write_enable`` is ``read_valid`` then), the merge of a request into
-  the read stage (``match_read``), and the forward of the write result
-  (``read_forward``), both qualified by ``read_valid``.
-- ``read_valid`` is a register on the free-running clock, set exactly in
-  the cycle after an issue. In that cycle the read stage holds what the
-  issue loaded in both designs, so every reader sees the same values.
-
-The extra loads change the power of the bank and nothing else. The logs
-of the twelve runs of the bench list on the mutant (built without
-assertions) equal those on the RTL line by line, walltimes aside.
-
-Seeds
------
-
-Sign-off runs the twelve runs of the bench list and no more. Every test runs
-once, and ``random`` twice. The seeds are chosen for what each run covers:
-
-======================= ====== ================================================
-Run                     Seed   Reason
-======================= ====== ================================================
-``banks``               2      The one-bank phase loads bank 5 × seed mod 16.
-                               Seed 2 gives bank 10 (ports 20 and 21), so one
-                               pair of the south half is loaded whole. Every
-                               other phase that loads both ports of a pair
-                               does so in the north half.
-``order``               1      The seed changes only request sizes and
-                               offsets. The rounds on banks 9 to 15 walk bank
-                               8's update count through all 16 values on any
-                               seed.
-``random``              1      Random traffic from the zero state.
-``random``              2      Random traffic from a random start state, with
-                               the shortest first reset (4 cycles).
-every other test        1      In ``workload``, ``single``, ``uniform``,
-                               ``stop_latency``, ``config``, ``reset``,
-                               ``output_stall`` and ``shaping`` the seed
-                               changes random choices inside the phases
-                               (request sizes, the queues of ``uniform``,
-                               ready spells, reset points, register data), not
-                               which phases run or which banks they load, so
-                               the default is kept.
-======================= ====== ================================================
-
-The earlier list ran ``order`` on seed 3 because that seed happened to lose
-a set on one mutant, and ``banks`` on seed 2 because that seed happened to
-catch the port-view mutant. Both mutants now fail on every seed, ``order``
-runs on seed 1, and ``banks`` keeps seed 2 for the reason above. With this
-list the sign-off checks give 100% of lines and 99.4% of branches (340 of
-342), and catch 29 of the 30 mutants of the draw and 19 of the 20 in
-control logic, ``order`` catching number 3. Numbers 17 and 109 survive.
-
-Every run of the list is also run on seeds 1 to 450 by ``make seed-sweep``,
-which builds the bench as sign-off does and runs it on 8 threads in about
-15 minutes. It fails on any run that fails, times out or ends without its
-``BENCH PASS`` line, and it is one of the project's checks of ``make
-signoff``. CI runs seeds 1 to 3 (``make seed-sweep-short``). A seed that
-fails stays in the sweep and is listed here with its reason until its
-cause is fixed. The first full sweep (run 28) failed ``workload`` on seed
-113: queue 111's first demand reached the picks 142 cycles after its
-request, and the workload's start still had the bench's own margin of 128
-cycles. That start is a fresh start of both halves, so it now has the
-interface's 256 cycles, and ``workload`` passes seeds 1 to 450. No seed is
-listed now. ``make seed-sweep-bad`` builds the bench
-on the port view of release 1.3 and must see ``stop_latency`` fail on
-every seed.
+bank. The model applies a debit when the credit is output, after that
+request, so it never saw the balance reach zero and judged the class
+ready. The RTL keeps the interface, which leaves the order of a request
+and a debit on one balance word open. A model that counts the debit at
+the pick passed seeds 1 to 200 in a scratch copy, but the model is locked,
+so this stays a listed fault of the model (design review R8-6). A run took
+4.3 to 9.4 s of processor time on the RTL and 4.8 to 9.1 s on the mutant.
+
+The bench list runs ``banks`` on seed 2 in place of seed 1, so the
+mutant fails it. The list already holds 12 runs, the most that sign-off
+accepts, and a thirteenth run fails its design check, so seed 2 replaces
+seed 1 rather than joining it. With that list the bench, coverage and
+mutant checks gave the same figures as with seed 1 (lines 100%, branches
+99.4%, 28 of 30 and 19 of 20 mutants of the draw caught, the same three
+survivors). The catch rests on one seed of 200 and on the round-robin
+check rather than a class-service check, so it stays a listed weakness.
diff --git b/tb/ecs_tb.sv a/tb/ecs_tb.sv
index 990f4d9..e511606 100644
--- b/tb/ecs_tb.sv
+++ a/tb/ecs_tb.sv
@@ -163,19 +163,6 @@ module ecs_tb;
   longint window_credits = 0;
   bit     window_on = 0;
 
-  // demand-word read stream
-  localparam int READ_TURN_CYCLES = 37;  // a lost port turn and a three-cycle hold
-  bit     stream_on = 0;
-  int     stream_period = 0;
-  longint stream_start = 0;
-  longint stream_port_last [PORTS] = '{default: -1};
-  longint stream_gap_max = 0;
-  int     stream_gap_port = -1;
-  longint stream_wait_max = 0;
-  int     stream_wait_queue = -1;
-  int     stream_turns_max = 0;
-  longint stream_judged = 0;
-
   // RANDOM NUMBERS
   function automatic int unsigned random32();
     random_state ^= random_state << 13;
@@ -445,7 +432,6 @@ module ecs_tb;
         int p;
         q = crd_data[39:32];
         p = q / CLASSES;
-        if (stream_on) stream_credit(q);
         model.credit(crd_data, cycle);
         credit_count++;
         queue_credits[q]++;
@@ -849,7 +835,6 @@ module ecs_tb;
   task automatic test_workload();
     int queue_list [$];
     longint window = 4096;
-    longint fresh_until;
     real rate;
 
     watchdog_limit = 40000;
@@ -860,13 +845,6 @@ module ecs_tb;
     generator_threshold = 6144;
     generator_min_bytes = 512;
     generator_max_bytes = 8192;
-
-    // Both halves start from idle at once, so the round-robin check takes
-    // the margin of a fresh start until 2048 cycles after every queue has
-    // demand, as fresh_start does. On seed 113 the first demand of queue 111
-    // reached the picks 142 cycles after its request.
-    model.settle_clear();
-    model.set_settle = FRESH_SETTLE;
     generator = GEN_WORKLOAD;
     begin
       longint start = cycle;
@@ -876,7 +854,6 @@ module ecs_tb;
         busy = 0;
         foreach (queue_list[i]) if (model.queue_has_demand(queue_list[i])) busy++;
       end
-      fresh_until = cycle + 2048;
       write_config(0, BLOCK_ID_ADDRESS, random32());
       read_config(0, BLOCK_ID_ADDRESS);
       step(800);
@@ -892,9 +869,7 @@ module ecs_tb;
     order_check = 1;
     window_on = 1;
     window_start = cycle;
-    step(int'(fresh_until - cycle));
-    model.set_settle = SET_SETTLE;
-    step(int'(window_start + window - cycle));
+    step(int'(window));
     window_on = 0;
     order_check = 0;
     rate = real'(window_credits) / real'(window);
@@ -1018,13 +993,9 @@ module ecs_tb;
   task automatic test_stop_latency();
     int q0 = 43;
     int s0 = 9;
-    int q1 = 91;
-    int s1 = 13;
     int stop_depth = 60000;
     int hits;
     int exact;
-    int late;
-    longint start;
     int queue_list [$];
     int source_list [$];
     int bytes_list [$];
@@ -1048,8 +1019,6 @@ module ecs_tb;
     // its own four-cycle refill falls in that window and the port pick then
     // needs its two registered stages again. The sweep runs twice, the second
     // pass shifted against the refill period, so every offset meets a free pick.
-    // That slack is release 1.3's, and the sweep over every refill phase below
-    // holds the first credit to u+9.
     hits = 0;
     exact = 0;
     for (int k = 0; k < 48; k++) begin
@@ -1121,73 +1090,6 @@ module ecs_tb;
       wait_until(u + 140);
     end
 
-    // un-stop in every cycle of the refill period
-    // A stop three cycles after the un-stop closes picks from u+6, so the queue
-    // has the single pick in u+5 and its credit in u+9. The un-stops step
-    // through all 128 phases of its refill, which must never delay that pick.
-    watchdog_limit = cycle + 40000;
-    for (int n = 0; n < 4; n++) send_request(n % 2, q0, s0, 65535);
-    wait_lanes_idle();
-    recharge(q0, stop_depth);
-    start = cycle;
-    exact = 0;
-    for (int k = 0; k < REFILL_CYCLES; k++) begin
-      longint u;
-      if (k % 16 == 15) recharge(q0, stop_depth);
-      u = cycle + 2;
-      u += ((start + k - u) % REFILL_CYCLES + REFILL_CYCLES) % REFILL_CYCLES;
-      clear_log();
-      send_depth_at(report_packet(q0, 0), u);
-      send_depth_at(report_packet(q0, stop_depth), u + 3);
-      wait_until(u + 48);
-      if (logged_credits(q0, u + 1, u + 48) == 1 && first_credit(q0, u + 1) == u + 9) begin
-        exact++;
-      end else begin
-        fail($sformatf("un-stop in cycle %0d and stop in cycle %0d (refill phase %0d): %0d credits, first in cycle %0d, expected one in cycle %0d",
-                       u, u + 3, k, logged_credits(q0, u + 1, u + 48), first_credit(q0, u + 1), u + 9));
-      end
-    end
-    $display("un-stop over the refill period: %0d of %0d phases credited in u+9 alone", exact, REFILL_CYCLES);
-
-    // pick in the write cycle of zero tokens
-    // A queue without gain has seven credits of allowance standing when it
-    // is un-stopped in cycle u and tokens of zero are written in u+1. Its
-    // picks, one every few cycles from u+5, meet the write cycle of the
-    // refill that takes the write for some phases of u. Once the write has
-    // finished the allowance is zero, so no credit may follow.
-    watchdog_limit = cycle + 60000;
-    write_bucket(q1, 0, 16'hffff);
-    send_report(q1, stop_depth);
-    wait_depth_idle();
-    for (int n = 0; n < 4; n++) send_request(n % 2, q1, s1, 65535);
-    wait_lanes_idle();
-    start = cycle;
-    late = 0;
-    for (int k = 0; k < REFILL_CYCLES; k++) begin
-      longint u;
-      longint finished;
-      int count;
-      write_tokens(q1, 7 * CREDIT_BYTES);
-      wait_depth_idle();
-      u = cycle + 2;
-      u += ((start + k - u) % REFILL_CYCLES + REFILL_CYCLES) % REFILL_CYCLES;
-      clear_log();
-      send_depth_at(report_packet(q1, 0), u);
-      send_depth_at(write_packet(1, q1, random32() & 32'hff00_0000), u + 1);
-      wait_depth_idle();
-      finished = model.tokens_write_time[q1];
-      step(64);
-      count = logged_credits(q1, finished + PICK_TO_OUTPUT + 4, cycle);
-      if (count > 0) begin
-        late++;
-        fail($sformatf("queue %0d un-stopped in cycle %0d: %0d credits from cycle %0d on, after zero tokens written in cycle %0d had finished in cycle %0d",
-                       q1, u, count, first_credit(q1, finished + PICK_TO_OUTPUT + 4), u + 1, finished));
-      end
-      send_report(q1, stop_depth);
-    end
-    wait_depth_idle();
-    $display("zero tokens written in the pick window: %0d phases, %0d with credits after the write finished", REFILL_CYCLES, late);
-
     // request to credit on an idle block
     queue_list = '{26, 100, 201, 130, 15, 255, 0, 77};
     source_list = '{4, 31, 0, 17, 9, 30, 1, 22};
@@ -2194,120 +2096,12 @@ module ecs_tb;
       end
     end
     model.service_stop();
-    read_stream(queue_list, port_depth);
 
     // The limits take in every nonzero balance of the run (about 870) and the
     // 153 queues that it has used.
     quiesce_and_check(900, 160);
   endtask
 
-  // DEMAND-WORD READS UNDER LOAD
-  // Class wait bound for reads of demand words of the half accepted at least
-  // period cycles apart (interface, "Class service"), 0 for no reads and -1
-  // where the interface gives none.
-  function automatic longint stream_wait_bound(longint rate, longint period);
-    longint earn = (longint'(CLASSES + 1) * CREDIT_BYTES * 16 + rate - 1) / rate;
-    if (period == 0) return class_wait_bound(rate);
-    if (period <= READ_TURN_CYCLES) return -1;
-    return ((earn + CLASSES * TURN_CYCLES + READ_TURN_CYCLES) * period + period - READ_TURN_CYCLES - 1) / (period - READ_TURN_CYCLES);
-  endfunction
-
-  // Called before the model takes the credit, while the class state that the
-  // model's service check uses still stands.
-  function automatic void stream_credit(int q);
-    int p = q / CLASSES;
-    longint previous = model.last_credit[q] - PICK_TO_OUTPUT;
-    longint earliest = cycle - PICK_TO_OUTPUT - model.delay_now();
-    longint rate = model.port_reg[p][15:0];
-    longint wait_cycles = earliest - (previous + BUSY_MARGIN);
-    longint bound = stream_wait_bound(rate, stream_period);
-
-    if (stream_port_last[p] >= stream_start && cycle - stream_port_last[p] > stream_gap_max) begin
-      stream_gap_max = cycle - stream_port_last[p];
-      stream_gap_port = p;
-    end
-    stream_port_last[p] = cycle;
-    if (model.service_turns[q] > stream_turns_max) stream_turns_max = model.service_turns[q];
-
-    if (model.class_state(q, earliest) != ecs_model::CLASS_READY || model.service_broken[q]) return;
-    if (previous < stream_start || model.port_change[p] + CHANGE_MARGIN > previous || rate == 0) return;
-    stream_judged++;
-    if (wait_cycles > stream_wait_max) begin
-      stream_wait_max = wait_cycles;
-      stream_wait_queue = q;
-    end
-    if (bound >= 0 && wait_cycles > bound) begin
-      fail($sformatf("demand-word reads %0d cycles apart: queue %0d (port %0d class %0d) kept the pick conditions from cycle %0d and was picked in cycle %0d at the earliest, %0d cycles and %0d turns of its port later, at most %0d allowed at rate %0d",
-                     stream_period, q, p, q % CLASSES, previous + BUSY_MARGIN, earliest, wait_cycles,
-                     model.service_turns[q], bound, rate));
-    end
-  endfunction
-
-  // Every queue of ports 0 to 15 stays backlogged at 28 B a cycle while reads
-  // of their demand words are sent at a fixed spacing, 1 meaning back to back.
-  // The bound is judged where the interface gives one, and every spacing
-  // prints the port turn gap and the class wait.
-  task automatic read_stream(int queue_list [$], int port_depth);
-    int periods [7] = '{0, 256, 64, 48, 16, 4, 1};
-    int rate = 448;
-    longint window = 4096;
-    longint exact_start = model.exact_reads;
-
-    generator = GEN_WORKLOAD;
-    active_queues = queue_list;
-    for (int p = 0; p < PORTS / 2; p++) write_port(p, rate, port_depth);
-    wait_depth_idle();
-    step(512);
-
-    foreach (periods[k]) begin
-      longint next_read = cycle;
-      longint accepted_last = last_depth_accept;
-      longint gap_min = -1;
-      int reads = 0;
-      longint credits_before = 0;
-      longint credits = 0;
-      longint exact_before = model.exact_reads;
-      longint skipped_before = model.skipped_reads;
-      longint bound = stream_wait_bound(rate, periods[k]);
-      string spacing = periods[k] == 0 ? "no demand-word reads" : periods[k] == 1 ? "demand-word reads back to back"
-                                       : $sformatf("demand-word reads %0d cycles apart", periods[k]);
-
-      for (int p = 0; p < PORTS / 2; p++) credits_before += model.port_out[p];
-      stream_period = periods[k];
-      stream_start = cycle;
-      stream_gap_max = 0;
-      stream_wait_max = 0;
-      stream_wait_queue = -1;
-      stream_turns_max = 0;
-      stream_judged = 0;
-      stream_on = 1;
-      for (longint n = 0; n < window; n++) begin
-        if (periods[k] > 0 && depth_fifo.size() == 0 && cycle >= next_read) begin
-          read_config(2, random_range(0, 1) * 'h100 + random_range(0, QUEUES / 2 - 1));
-          next_read = cycle + periods[k];
-        end
-        step(1);
-        if (last_depth_accept != accepted_last) begin
-          if (reads > 0 && (gap_min < 0 || last_depth_accept - accepted_last < gap_min)) gap_min = last_depth_accept - accepted_last;
-          accepted_last = last_depth_accept;
-          reads++;
-        end
-      end
-      stream_on = 0;
-      for (int p = 0; p < PORTS / 2; p++) credits += model.port_out[p];
-      credits -= credits_before;
-      wait_depth_idle();
-
-      $display("banks: %0s, %0d reads (closest %0d cycles apart), %0d and %0d answers judged exactly and in range; %0d credits in %0d cycles (%0.4f a cycle); longest gap between credits of a port %0d cycles (port %0d); longest class wait %0d turns and %0d cycles (queue %0d), bound %0s, %0d waits judged",
-               spacing, reads, gap_min, model.exact_reads - exact_before, model.skipped_reads - skipped_before,
-               credits, window, real'(credits) / real'(window), stream_gap_max, stream_gap_port,
-               stream_turns_max, stream_wait_max, stream_wait_queue, bound < 0 ? "none" : $sformatf("%0d cycles", bound), stream_judged);
-      if (stream_judged == 0) fail($sformatf("bench: %0s, no class wait could be judged", spacing));
-      if (bound >= 0 && gap_min >= 0 && gap_min < periods[k]) fail($sformatf("bench: demand-word reads planned %0d cycles apart were accepted %0d apart", periods[k], gap_min));
-    end
-    if (model.exact_reads == exact_start) fail("bench: no demand-word read of the stream could be judged exactly");
-  endtask
-
   // BALANCE BANKS
   // The one-bank phase drains every queue it fills, so the one-word phase
   // starts with no demand anywhere.
@@ -2412,29 +2206,6 @@ module ecs_tb;
     end
     wait_lanes_idle();
     expect_drained(south, 20000, "south ports after idle");
-
-    // south fresh starts beside a count of bank 8 requests
-    // Each round sends one more request to a stopped queue of bank 8 and then
-    // starts the queues of banks 9 to 15 together from idle, so that the
-    // pending sets of the half fill up after every count modulo 16 of the
-    // bank's updates. No set may be lost.
-    watchdog_limit = cycle + 40000;
-    write_state(143, 0, 1);
-    wait_depth_idle();
-    for (int round = 0; round < 16; round++) begin
-      int burst [$];
-      step(600);
-      send_request(round % 2, 143, round % SOURCES, 1);
-      wait_lanes_idle();
-      step(64);
-      for (int i = 0; i < 112; i++) begin
-        int q = 144 + 16 * (i % 7) + i / 7;
-        burst.push_back(q);
-        send_request(i % 2, q, source_of(q, 4 + round), random_range(512, 2048));
-      end
-      wait_lanes_idle();
-      expect_drained(burst, 20000, $sformatf("banks 9 to 15 after idle, round %0d", round));
-    end
     model.set_settle = SET_SETTLE;
 
     quiesce_and_check(128, 32);
