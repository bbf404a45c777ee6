Design review
=============

The plan was reviewed against the requirements alone, by working concrete
cases through it. Each row gives the failing case, its severity, the fix that
the plan and the specification now carry, and the testbench run or flow step
that covers it. Run names are the ``+test=`` arguments of the testbench.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 6 38 8 30 18

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-1
     - A request raises (q, s) from 0 to 512 and leaves a pending set; the
       credit's debit takes it back to 0 while the set still waits. The
       opposite order needs the opposite result, so no fixed priority is
       right.
     - serious
     - Sets and clears of one bank travel in order on one path; per bit the
       later event wins.
     - ``order`` (both orders), ``random`` (every credit against the model)
   * - DR-2
     - A queue's only demand is a pending set. It is picked, and the set
       drains into its word in the cycle that P3 reads it, so the source
       starves.
     - serious
     - An entry of a queue between its pick and its completion drains only
       into that completion. No regfile word is read and written in one
       cycle (RTL assertion).
     - ``order``, assertion in the source round-robin
   * - DR-3
     - Two ports of one bank restart together; debits picked before the
       debit queue fills still arrive and are dropped.
     - serious
     - A debit entry is reserved at the pick and returned at the queue's
       release.
     - ``banks``, overflow assertion in the bank
   * - DR-4
     - A 64-bit configuration write does not fit a 64-bit packet, nor its
       answer a 48-bit credit message.
     - serious
     - Configuration moves 32 bits: a register or half a memory word.
     - ``config``
   * - DR-5
     - A stopped queue keeps earning and bursts when it resumes.
     - serious
     - The refill uses scale 0 while the queue is stopped.
     - ``shaping``
   * - DR-6
     - Two banks raise sets while the pending buffer has one free entry,
       and one set is lost.
     - serious
     - A bank holds a reservation before it issues a request's read; the
       half grants only while entries and reservations fit.
     - ``order`` (buffer kept full)
   * - DR-7
     - A clock gate whose enable is low or unknown in reset hides the reset
       edge from its flops.
     - serious
     - Every functional enable includes the unit's reset and its sweep.
     - four-state reset simulation, ``reset``
   * - DR-8
     - A queue's band and stop go stale after a profile write until its next
       report.
     - serious
     - The specification states that band and stop follow the table as it
       stands at each report, and space 4 writes them directly.
     - ``shaping``
   * - DR-9
     - With one credit per request the two demand write ports carry two
       writes per credit; the plain port order fed one half sixteen cycles
       in a row.
     - serious
     - Port order {port[3:0], port[4]}; 16 pending entries per half. The
       one-credit-per-request rate is measured and reported.
     - ``workload`` (FIGURE credits_per_cycle), ``single``
   * - DR-10
     - Requests to one balance word serialise three cycles apart.
     - serious
     - A request merges into a queued or in-flight update of its word.
     - ``banks``
   * - DR-11
     - Refill arithmetic before the macro write does not fit a cycle.
     - serious
     - The multiply has its own stage; write-back three cycles after the
       read.
     - placed timing at SS; refill-period assertion in the shaper
   * - DR-12
     - The single-queue rate was overstated.
     - minor
     - The allowance caps a queue at 7 credits in 128 cycles.
     - ``shaping``
   * - DR-13
     - With ``crd_ready`` low, a read answer found no slot and stalled the
       depth channel.
     - minor
     - One output entry is kept for read answers.
     - ``output_stall``
   * - DR-14
     - A balance could wrap past 2^31 - 1.
     - minor
     - Balances saturate.
     - ``banks``
   * - DR-15
     - Cell area and outline disagreed.
     - minor
     - The outline follows the first synthesis at 52% utilization.
     - floorplan check in CI
   * - DR-16
     - The stage budget ignored clock-to-Q, skew and clock-path OCV.
     - minor
     - About 800 ps of logic flop to flop and 750 ps into an SRAM.
     - placed timing at SS
   * - DR-17
     - ``PROFILE_ENTRIES`` moves the total by only about 4%.
     - minor
     - Stated; the planned size is corrected if synthesis is further off.
     - first synthesis record in runs/

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 6 38 8 30 18

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R2-1
     - Only north ports have demand. A set for (q, a) ages past 16 cycles
       while q is picked, takes the write port in the cycle that P3 reads
       q's word, and is lost.
     - serious
     - The in-flight ban covers aged entries too.
     - ``order``, read-write assertion in the source round-robin
   * - R2-2
     - A request merges into a debit's update and raises a set for which no
       pending entry was reserved.
     - serious
     - A request brings a reservation before it merges into a debit.
     - ``order``
   * - R2-3
     - With 512-byte requests each credit needs a completion and a set write,
       two writes a cycle on two ports.
     - serious
     - Pending buffers deepened to 16 entries a half, so sets combine with
       each other and with completions. With 512-byte requests spread over
       the banks the design sustains 1.0 credit per cycle, and the sign-off
       goal now requires it. A bank takes requests for different words about
       one in six cycles, which the specification states.
     - ``single`` (FIGURE credits_per_cycle_single)
   * - R2-4
     - A configuration write to a demand or balance word hangs a queue or
       starves a source.
     - serious
     - Demand and balance words are read-only to configuration.
     - ``config``
   * - R2-5
     - Completions pile up with no storage when one half takes every pick.
     - serious
     - A bank's debit reservation is returned only at the completion write,
       so at most 4 completions a bank wait, held in the bank.
     - ``order`` (north and south ports)

Third review
------------

The change that keeps the port pick from wasting turns on queues in their
refill was reviewed the same way, against the requirements and the changed
plan.

.. list-table::
   :header-rows: 1
   :widths: 6 38 8 30 18

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R3-1
     - 512-byte requests to random queues leave many ports with one or two
       queues with demand. The port pick grants such a port from eligibility
       two cycles old, its queues have entered their refill since, and the
       class pick finds nothing: 0.9990 to 0.9998 credits per cycle.
     - serious
     - P0 counts a queue whose refill read is in this or the next cycle as
       empty (``allowance_ahead``). 1.0000 over eight seeds.
     - ``uniform`` (FIGURE credits_per_cycle_uniform, goal 1.0)
   * - R3-2
     - The interface spoke of four cycles of refill, the plan of a clear at
       the read and a reload three cycles later. Read as four cycles from
       the read, the mask would be one cycle short.
     - minor
     - The refill cycles are tabled in the microarchitecture and the
       interface states the three cycles after the read.
     - ``uniform``, ``shaping``
   * - R3-3
     - A queue alone in its port, un-stopped in cycle a, whose refill read
       falls in cycles a to a + 4, is first picked up to a + 10, not a + 5.
       The case predates the change, which leaves it as it was.
     - minor
     - Stated in the interface's latency table. Predicting the reloaded
       allowance would need the refill multiply a stage earlier, on the
       block's worst path.
     - not covered by a run of its own
   * - R3-4
     - Ports 2m and 2m + 1 share bank m's four debit reservations. When the
       last one is taken for port 2m, port 2m + 1 can still win the next
       port turn from stale eligibility and pick nothing.
     - minor
     - Release 1.0 had none, since no run had shown a loss. The adjacent
       pair phase of ``banks`` (ports 0 and 1 with port 16 idle, beside
       ports 7, 13, 15 and 21) then measured 4016 credits in 4096 cycles on
       1.0, every lost cycle right after a credit of port 0, and shares of
       54.0% and 46.0%. Release 1.1 counts the pair's entries ahead at P1
       and gives a last free entry to the port that did not take the one
       before (fourth review). It measures 4096 in 4096 and 50.6% and 49.4%.
     - ``banks`` (adjacent pair phase), assertion ``turn_has_room``

Fourth review
-------------

Release 1.1 adds the block identification register and the port pair rule
above. The changed RTL was reviewed against the requirements and the changed
plan, with cases worked cycle by cycle: the R3-4 case on 1.0 and 1.1 for
north, south and wrapping pairs, returns and failed P2 picks in the cycle of
the decision, starvation of one port of a pair, the latency table, the
decode of 0x0F0 against its neighbours, and the timing of the P1 registers
after synthesis. No turn was lost to a pair's limit, and ``bank_bounds`` and
``turn_has_room`` held in every run. Signoff runs, layout timing and netlist
simulation were not part of the review.

.. list-table::
   :header-rows: 1
   :widths: 6 38 8 30 18

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R4-1
     - With the pair and its four other ports all in one half (ports 0, 1,
       2, 6, 13 and 14), the block gives about 0.925 credits per cycle on
       1.0 and 1.1 alike. Every completion then goes through one demand
       write port, a bank takes a debit about once in 5.4 cycles, and five
       banks with four credits each cannot keep up. The interface promised
       one credit per cycle for any four other ports.
     - serious
     - The interface now requires backlogged ports in both halves for one
       credit per cycle and gives about 0.93 for one half. The bench
       phases use ports of both halves.
     - ``banks`` (both pair phases)
   * - R4-2
     - ``p1_valid`` and ``p1_onehot`` were used in the shaper ahead of their
       declarations, which some SystemVerilog readers refuse.
     - minor
     - Declarations moved ahead of the pair rule.
     - synthesis log
   * - R4-3
     - The interface said that every granted port turn picks a queue. A turn
       can still pick nothing when eligibility one cycle old has gone
       (a queue that entered its in-flight time, a port bucket, the demand
       read of its half), as in 1.0.
     - minor
     - The interface now says that no granted turn is lost to the pair's
       limit.
     - not covered by a run of its own; a monitor in the review counted 161
       such turns in ``random +seed=1``, none from a bank
   * - R4-4
     - The interface counted a pick of the pair in the cycle before, the
       RTL counts the granted turn whether P2 then finds a queue or not. A
       failed turn then holds the pair back one cycle, which no port shows.
     - minor
     - The interface and the plan now say a port turn granted in the cycle
       before.
     - not covered by a run of its own


Fifth review
------------

After release 1.1 the repository was read once more for what integration and
later changes need, without a flow run. Release 1.2 takes up its findings.
The measurements behind R5-5 and R5-7 were made on a scratch copy of the
bench, sweeping the rate of sixteen backlogged ports of one half.

.. list-table::
   :header-rows: 1
   :widths: 6 38 8 30 18

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R5-1
     - ``rtl/`` and the bench held release 1.0, and release 1.1 existed only
       as a patch applied in the build folder, so a reader saw RTL that was
       not the block handed off.
     - minor
     - ``rtl/`` and the bench hold the newest release, and each change
       folder holds the reverse patch to the release before.
     - rebuilds of 1.0 and 1.1 in run 17, whose DEFs equal those of run 16
   * - R5-2
     - The layout had no spare cells, so a logic fix after tape-out would
       need new base layers.
     - serious
     - 127 spare clusters (1,905 cells, 1.6% of the standard-cell area),
       tied and placed by the ECO stage (specification, spare cells).
     - spare report and its bad twin; ``frozen`` (placement) in sign-off
   * - R5-3
     - The layout picture did not show which cells the ECO of 1.1 added.
     - minor
     - The picture marks them and the spares, with a legend.
     - the picture in the README
   * - R5-4
     - The ECO stage repaired on global-route parasitics and added buffers
       where no path failed (195 in one trial, part of the 455 repair cells
       of 1.1).
     - minor
     - From 1.2 the stage measures on extracted parasitics after routing
       and repairs only a failing path, through the change's fixes.
     - repair cell count in the ECO summary (0 in run 17)
   * - R5-5
     - The interface gave about 0.93 credits per cycle for one half without
       saying whether that can occur at the block's port rates. Every port
       gets its rate to within 1% up to a half sum of 472 bytes per cycle;
       above that the half saturates at 0.915 to 0.921 credits per cycle.
       Sixteen 100G ports with the 1.2 speedup ask 0.5.
     - minor
     - The interface states 0.875 credits (448 bytes) per cycle as the
       highest fully served sum of one half, with the 100G example.
     - ``banks`` (one-half phase: ports 0 to 15 at rates 256 and 448)
   * - R5-6
     - A run record quoted a report line that named a folder outside the
       repository.
     - minor
     - The line now says that no lock folder was present.
     - not covered by a run
   * - R5-7
     - When all 128 queues of one half start together above half a credit
       per cycle, some requests take up to about 210 cycles to reach a
       pick. The bench assumes 128 (``SET_SETTLE``) and its round-robin
       check then fails. The interface gives no bound.
     - minor
     - None in 1.2. The bench notes list it, and the one-half phase raises
       the rate from 16 to 28 bytes a cycle without a new warm-up.
     - not covered; seen only on the scratch copy


Sixth review
------------

After release 1.2 the repository was read again without a flow run, and
release 1.3 takes up its findings (R6-1 to R6-5). The plan of the status
register and its metal-only ECO was then read, before the edits were
applied, by a reviewer who had no part in it (R6-6 to R6-9). The bench
work for R6-3 found R6-10.

.. list-table::
   :header-rows: 1
   :widths: 6 38 8 30 18

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R6-1
     - A configuration write that lands on no writable register (an
       unlisted address, 0x0F0, read-only spaces 2 and 3, spaces 5 to 7) is
       dropped without trace, so software cannot see a wrong base address
       during bring-up.
     - minor
     - Register 0x0F4, configuration status, set by every such write and
       cleared by a write of one (interface, configuration space). Built in
       metal on spare cells in release 1.3.
     - ``config``, ``reset`` and ``random`` runs; equiv of the final netlist
       against the 1.3 synthesis
   * - R6-2
     - The ECO of 1.2 rerouted 224 nets that it did not touch, so a metal
       change after tape-out would change masks and couplings that it needs
       not change.
     - minor
     - Release 1.3 routes only the nets whose pins change, with every other
       net held as fixed shapes, on M2 to M4.
     - run 20: 89 nets rerouted, all touched by the edits; ``frozen``
       proves V5 to M9 unchanged
   * - R6-3
     - With all 128 queues of one half started together above half a
       credit per cycle, a request waited up to about 210 cycles for a pick,
       and the interface gave no bound (R5-7).
     - minor
     - The interface gives 640 cycles for a fresh start of one half with
       every port at rate 256 or more and at most 0.875 credits per cycle,
       measured, with its runs and seeds.
     - ``banks``: two fresh starts, first pick and round-robin checked
       against 640 cycles
   * - R6-4
     - The ECO stage's stop on a failing path had never run.
     - minor
     - ``make eco-stop-bad`` runs the stage with the clock cut to 900 ps;
       it must stop on the failing path and keep no database.
     - run 18 (stopped at -144.7 ps); the 1.3 stage stopped once in
       development at -39.1 ps
   * - R6-5
     - The README called the 98,000-cell ceiling a planned size.
     - minor
     - The README gives the estimate, the corrected planned size and the
       locked ceiling as what each is.
     - not covered by a run
   * - R6-6
     - The status flop's clock leaf also clocks two ``depth_data`` capture
       registers (``u_ingest.packet[40]`` and ``[43]``), and the leaf is
       rerouted whole, so their published latency can move.
     - minor
     - None: the leaf gains one sink and is rerouted on M2 and M3 as
       before. The latency report compares every port register with
       release 1.2.
     - ``port_registers_change.txt`` of run 20
   * - R6-7
     - The sign-off configuration of 1.3 was a copy of 1.2's, with no
       ``base_layers``, no ``layers`` and ``spare_*`` excepted, so a moved
       cell or a changed upper layer would have passed.
     - serious
     - ``[frozen]`` keeps ``base_layers`` and V5 to M9; only the status
       flop, under its spare and its RTL name, is excepted.
     - sign-off ``frozen`` in run 20
   * - R6-8
     - The plan named a stage script that did not exist, and the ECO rule
       still ran the cell-adding stage.
     - minor
     - The metal-only stage (rewire, held-net route, splice, load) and its
       rule were written.
     - run 20
   * - R6-9
     - The status text could be read as clearing on a write of one to
       0x0F4 of any space, and said that every read after a write returns
       the written value.
     - minor
     - The interface names register 0x0F4 of space 0, exempts 0x0F0 and
       0x0F4 from read-after-write, and gives the set cases as the whole
       rule.
     - ``config`` (0x0F4 in spaces 1, 4 and 5 to 7)
   * - R6-10
     - At rate 448 per port with all 128 queues of ports 0 to 15
       backlogged, one queue of a port went without a credit for 14,022 to
       15,154 of 16,384 cycles (seeds 1 to 8), while its port still took
       its rate through its other classes. The interface picks the classes
       of a port in round-robin order.
     - serious
     - None in 1.3, which changes metal only. Fixed in release 1.4
       (R7-1).
     - ``banks``, judged from release 1.4

Seventh review
--------------

After release 1.3 the repository was read again without a flow run
(R7-1 to R7-7). The fix of R7-1 and its ECO plan were then read, before
any layout edit, by a reviewer who had no part in them (R7-8 to R7-11).
The layout work found R7-12 to R7-15.

.. list-table::
   :header-rows: 1
   :widths: 6 38 8 30 18

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R7-1
     - R6-10: a refill cleared the allowance for the three cycles after the
       read. When a port's turns fell at a fixed phase of the 128-cycle
       refill period, the class that the round-robin reached in those
       cycles was passed over, and it was reached again one period later
       in the same place (seven turns of a port at 28 B a cycle take
       exactly 128 cycles).
     - serious
     - The allowance stays usable through the refill, and the refill
       charges what was taken from it (specification, Release 1.4). The
       longest wait at 28 B a cycle fell from 14,228 to 123 to 155 cycles.
     - ``banks`` (class service judged at 4, 16 and 28 B a cycle, seeds 1
       to 8), ``shaping`` (charge phases)
   * - R7-2
     - Escape: the model checked each credit's legality (stop, demand,
       buckets) but never which class a port turn should take, so a
       design that never served a class still passed. The gap was printed
       and not judged.
     - serious
     - The model follows the interface's class order on its own: a credit
       that passes over a class known to meet every pick condition fails.
       Classes whose conditions the model cannot know for certain are left
       out, as the testbench notes list.
     - every run (class order check), ``banks``
   * - R7-3
     - The drain before each fresh start ran at 16 B a cycle because at
       28 B it broke the 2,000-cycle starvation limit.
     - minor
     - Each phase drains at its own rate, with the limit judged.
     - ``banks``
   * - R7-4
     - The first-pick bound after a fresh start was measured on 24 seeds
       and did not hold below 16 B a cycle (1,022 cycles at rate 64).
     - minor
     - The interface derives it from the class service bound
       (73728 / R + 528 cycles) with a measured demand delay of 256
       cycles, and says that a fresh start of 128 queues does not keep
       every condition of the bound, so the figure is also measured.
     - ``banks`` at R = 64, 256 and 448
   * - R7-5
     - The ECO of release 1.1 copied each changed cone whole (4,208 cells)
       and its repair added 455 cells.
     - minor
     - The patch script copies only gates without an equal laid-out net
       (1,879 cells on the 1.1 change). For 1.4 it sizes the change at
       4,039 cells; see R7-13 for why 1.4 was not made by ECO.
     - ``make patch-size``, run 21
   * - R7-6
     - After 1.3 the farthest free NOR2 and AOI22 were 27.2 and 27.6 um
       from a cell, above the 25 um of the spare plan.
     - minor
     - The spare stage adds clusters until every kind is within 25 um.
     - ``make spare-report``, run 24
   * - R7-7
     - The ECO stop had been shown on a failing setup path only. The
       interface's Queue pick paragraph held a stray line.
     - minor
     - ``eco-stop-hold-bad`` makes the 1.2 stage stop on a hold
       uncertainty of 300 ps. The line is gone.
     - run 22
   * - R7-8
     - The interface quoted 166 cycles for the demand delay of a fresh
       start, while the fix gives up to 205 (seed 3), and the bench still
       judged 640.
     - minor
     - The interface gives 205 over seeds 1 to 24, and the bench judges
       256.
     - ``banks``
   * - R7-9
     - The class service bound assumes that the port's pair has fewer than
       three credits in process, which a fresh start of 128 queues breaks
       in about 6% of the cycles, so the first-pick figure is not derived
       in that case.
     - minor
     - The interface says that the figure is also measured there.
     - ``banks``
   * - R7-10
     - A read of a demand word (space 2) holds the picks of its half, so a
       stream of such reads stretches every turn, which the bound did not
       name.
     - minor
     - The condition is added to the bound, and the interface gives a bound
       of its own for reads accepted T ≥ 38 cycles apart,
       (73728 / R + 309) × T / (T - 37) cycles, from a hold of three cycles
       and one lost port turn a read. Closer reads have no bound in cycles.
     - ``banks`` (read-stream phase)
   * - R7-11
     - The write-cycle pick steered the reloaded allowance of 128 queues
       late in the cycle, on the class pick's path (not timed in the
       review).
     - minor
     - Found in layout as R7-12.
     - R7-12
   * - R7-12
     - With the write-cycle select in the reload path, the first ECO timing
       of the patch was 754 ps short at SS, with 727 slew violations.
     - serious
     - A pick in the write cycle is charged one cycle later from two new
       registers, while the queue is in flight.
     - assertion ``write_take_in_flight``, ``shaping``, sign-off
   * - R7-13
     - The ECO on release 1.3 did not close. With every other net held as
       fixed metal, 7,327 nets were to be routed and new cells' pins were
       shut in. Routed with their neighbours free, the patch needed 2,618
       repair cells (6,657 with the patch, 6.8% of the cells) and left
       router markers.
     - serious
     - Release 1.4 is built by the whole flow again on the frozen outline,
       pins and floorplan, as the change's plan allowed. The clock tree is
       new, and the integration notes give the new port latencies.
     - sign-off ``frozen`` (outline, pins, pin order, ports, M8 and M9),
       runs 23 and 24
   * - R7-14
     - The patch script first reused one leaf of the reset tree for every
       new gate, which put 961 ps on one inverter.
     - minor
     - Among equal nets the script takes one of the root's old cone, then
       the least loaded.
     - run 21
   * - R7-15
     - Two of the hand-made mutants of the changed logic survive some
       seeds: the port view with the refill mask restored (caught by
       ``banks`` on seed 2, not seed 1), and the zero guard of the charge
       removed (stopped by an RTL assertion, not by a bench check).
     - minor
     - Two sweeps of ``stop_latency`` judge both from the ports. A queue
       alone in the block, un-stopped in each of the 128 phases of its
       refill, must be picked in u + 5, and once a write of zero tokens
       has finished it may take no credit (interface, "Latencies" and
       "Where requests meet"). Both mutants fail on seeds 1 to 20, the
       zero guard built without assertions as sign-off simulates its
       mutants, and the RTL passes.
     - ``stop_latency`` (refill sweeps), ``shaping`` (zero-token
       rounds), testbench notes

Eighth review
-------------

Release 1.4 was read again without a flow run (main at ``30d1346``) for
the 1.0 GHz grade (R8-1 to R8-5). The bench work for R8-4 found R8-6, and
the grade's first sign-off led to R8-7.

.. list-table::
   :header-rows: 1
   :widths: 6 38 8 30 18

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R8-1
     - At 1.000 ns the worst setup path of release 1.4 is a bank's write
       data into its macro (``g_bank[4].u_bank.write_delta[0]`` to
       ``wd_in[23]``, -38.7 ps), and 79 of the 92 failing endpoints end at
       an SRAM input.
     - serious for the grade
     - Synthesis and repair aim at 1.000 ns, the SRAM clock leads by 15 ps
       in place of 30, and the taps land within a few picoseconds of
       their aim (specification, Release 1.5). The class has +27.5 ps at
       sign-off of the grade, its worst class.
     - run 25 (classes), sign-off ``slack`` of the grade
   * - R8-2
     - The tree of release 1.4 has 69.2 ps of skew with the SRAMs and
       38.8 ps at the flops (58.6 and 24.9 in 1.3), with no cause given.
     - minor
     - Cause: at a skew limit of 50 ps the tree builder built the ungated
       leaves a level shallower than the gated branches, and the SRAM
       taps had fewer tree nets to choose from. The grade builds its tree
       at 15 ps and tries four tap sizes: 45.5 ps with the SRAMs, 19.9 ps
       at the flops.
     - run 25, latency report of the grade
   * - R8-3
     - The flow's final check gave +17.4 ps at SS where sign-off gave
       +28.0 ps on the same layout.
     - minor
     - The router's extraction read 10% more capacitance. The final stage
       now extracts as sign-off does and reads +26.9 ps on release 1.4 and
       +26.4 ps on the grade (sign-off +27.5 ps). Input port paths still
       differ by up to 13 ps, since the router picks the budgets'
       reference register its own way; sign-off judges them.
     - run 25 (correlation by class)
   * - R8-4
     - The port-view mutant of R7-15 is caught by ``banks`` on seed 2, and
       the sign-off bench ran ``banks`` on seed 1, so the fault that 1.4
       fixed could come back unseen.
     - minor
     - The un-stop sweep of ``stop_latency`` (R7-15) catches the mutant
       on every seed, so the catch no longer rests on ``banks``. The
       bench list keeps ``banks`` on seed 2 because its one-bank phase
       then loads a pair of the south half (testbench notes, "Seeds").
     - ``stop_latency``, bench list, testbench notes
   * - R8-5
     - R7-10: a stream of demand-word reads stretches every port turn and
       has no run.
     - minor
     - The read-stream phase of ``banks`` keeps ports 0 to 15 backlogged at
       rate 448 and judges the bound of R7-10 with reads 256, 64 and 48
       cycles apart. It measures the waits at 16 and 4 cycles and back to
       back, where the interface gives no bound.
     - ``banks``
   * - R8-6
     - On ``banks`` seed 24 the model reports that a class was passed over
       although it met every pick condition, on release 1.4 and on the
       grade alike. The class had no source with demand in the RTL: the
       credit's debit had taken the only positive balance to -5 at the
       pick, and a request accepted three cycles later was still on its
       way to the bank. The model applies a debit when the credit is
       output, after that request, so it never saw the balance reach
       zero. The interface leaves open the order of a request and a debit
       on one balance word.
     - minor
     - None in the RTL, which keeps the interface. The interface now
       gives the order (paragraph "Request and debit on one balance
       word"): a debit counts at its pick, a request counts from a + 4 at
       the earliest, and one that the pick has not seen acts after the
       debit, with the demand either kept or cleared and set again. The
       model follows it. At each debit it sets aside the requests that the
       pick may not have seen, and the source's demand starts again at the
       first of them that lifts the balance above zero.
     - ``banks`` seed 24 (fails on the model of release 1.5, passes now),
       ``banks`` on seeds 1 to 200, ``order`` and ``random`` on seeds 1
       to 120, and the hand-made mutants of release 1.4 (testbench notes,
       Mutants). Seed 24 is not in the bench list.
   * - R8-7
     - A mutant of the sign-off draw of release 1.4 and the grade survives:
       the reservation flag of event slot 0 of the south source
       round-robin held at zero, so bank 8's reservations are never
       returned, the count wraps, and a pending set can be dropped (the
       hazard of DR-6). Only the RTL assertion sees it, and the mutation
       run has none. The notes of 1.4 had listed release 1.3's survivors.
     - minor
     - The last phase of ``order`` starts the queues of banks 9 to 15
       together in 16 rounds, each after one more request to a stopped
       queue of bank 8, so the leaked count meets every value modulo 16
       while the pending sets fill up. The mutant fails ``order`` on seeds
       1 to 20 and the RTL passes, and ``order`` runs on seed 1 again.
       With that list sign-off catches 29 of 30 and 19 of 20.
     - ``order``, bench list, testbench notes

Ninth review
------------

Release 1.5 was read again without a flow run (main at ``4e5e356``) for
what chip integration would still find in the verification and the
hand-off views (R9-1 to R9-5). The work on them found R9-6, and the first
full seed sweep R9-7.

.. list-table::
   :header-rows: 1
   :widths: 6 38 8 30 18

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R9-1
     - The hand-off SPEF and Liberty models come from the router's own
       extraction, which reads about 10% more capacitance than the
       extraction of the final check and sign-off.
     - minor
     - The hand-off SPEF of each corner is the final stage's extraction,
       and the models are written from it. ``make handoff-correlation``
       times the SS and FF models against the flat layout per port group
       and prints the total capacitance against the router's.
     - ``handoff-correlation`` on both grades, run 28
   * - R9-2
     - The model misjudges ``banks`` seed 24 (R8-6), and no sweep of seeds
       runs in the project's checks, so a seed that fails is found only by
       hand.
     - minor
     - The interface states the order of a request and a debit on one
       balance word and the model follows it (R8-6). ``make seed-sweep``
       runs every run of the bench list on seeds 1 to 450 and fails on
       any failing seed. CI runs seeds 1 to 3.
     - ``seed-sweep`` in the project checks, runs 28 and 30 (R9-7)
   * - R9-3
     - The catches of the port-view and reservation-flag mutants rest on
       seeds chosen for them, and the zero guard of the write-cycle charge
       on a design assertion.
     - minor
     - Two sweeps over the 128 refill phases in ``stop_latency`` and 16
       rounds in ``order`` catch the three faults on every seed (R7-15,
       R8-4, R8-7). The seeds of the bench list follow a plan.
     - ``stop_latency``, ``order``, ``shaping``, ``seed-sweep-bad``
   * - R9-4
     - R7-10 has no run.
     - minor
     - A read-stream phase in ``banks`` judges the class wait against a
       bound for reads at least 38 cycles apart (R7-10). Closer reads
       have measured figures only.
     - ``banks``
   * - R9-5
     - The flow's input port paths differ from sign-off's by up to 13 ps,
       and ``make signoff RELEASE=1.4`` has not run with the scripts of
       release 1.5.
     - minor
     - The final check times each corner with the reference register that
       OpenROAD picks for that corner alone on the final extraction, which
       is sign-off's pick and the hand-off SDC's. On the grade the input
       port paths then agree with sign-off within 0.1 ps.
       ``make signoff RELEASE=1.4`` ran with the scripts of release 1.6.
     - runs 27 and 29
   * - R9-6
     - The router's timer, which writes the hand-off models, gives the
       early delay of some cells with state-dependent arcs (a falling
       ``A2`` of ``AO32x1``) 9 ps shorter than OpenSTA. The models are then
       up to 9.5 ps pessimistic for the hold of single input bits at FF,
       2.8 ps for the worst of the request inputs of the grade.
     - minor
     - The Liberty models are written in OpenROAD, one session per
       corner, with the derates folded into the inputs' setup and hold
       arcs, and ``handoff-correlation`` compares the typical model too.
       The final check is timed in OpenROAD as well, since the router also
       reads the output ports 29 ps and the SRAM write data up to 12 ps
       below sign-off. The repair stages keep the router's timer.
     - ``handoff-correlation``, final stage
   * - R9-7
     - ``test=workload`` fails on seed 113 of 450 on a correct design. Its
       start is a fresh start of both halves, and queue 111's first demand
       reached the picks 142 cycles after its request, while the bench kept
       its own margin of 128 cycles there.
     - minor
     - The workload's start takes the fresh-start margin of 256 cycles that
       the interface gives, until 2048 cycles after every queue has demand,
       as the fresh starts of ``banks`` and ``order`` do. ``workload``
       passes seeds 1 to 450.
     - ``seed-sweep``, runs 28 and 30

Tenth review
------------

Release 1.6 was read again without a flow run (main at ``9933e2b``) for
its power and for what the flow's timer and the release run cost
(R10-1 to R10-4). The architecture change of release 1.7, a clock gate in
front of every SRAM clock pin, was reviewed with them (R10-5).

.. list-table::
   :header-rows: 1
   :widths: 6 38 8 30 18

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R10-1
     - The flow's final check and its repair use the router's timer, which
       reads 29 ps less than sign-off on the output ports and 6.9 ps less
       (11.7 at most) on the SRAM inputs. The hand-off models are 9.5 ps
       pessimistic on single-bit hold at FF, and the typical model is not
       compared.
     - minor
     - The final check and the hand-off Liberty models are timed in
       OpenROAD, one session per corner, which gives sign-off's slack
       within 0.1 ps in every class; the typical model is compared too
       (R9-6). No router setting or flow constraint removes the two causes,
       so the repair stages keep the router's figures, listed.
     - final stage, ``handoff-correlation``, run 31
   * - R10-2
     - Every SRAM clock pin toggles every cycle whatever its enable, about
       60 of the 106.6 mW.
     - major
     - Each macro clock pin is behind a clock gate enabled by its port's
       access (specification, Release 1.7). 61.2 and 65.0 mW at SS.
     - ``sram-clock`` and its bad twin, sign-off's power, run 31
   * - R10-3
     - The clean ``make signoff`` (177 minutes) rebuilds five older
       releases, and two more layouts would bring it near a session's
       length.
     - minor
     - Release 1.7 reads the outline, pins, macros and mesh of release
       1.6 from committed views, which ``make frozen-views RELEASE=1.6``
       checks against a build of 1.6, and builds no older release.
     - ``frozen`` in sign-off, ``frozen-views``
   * - R10-4
     - No run reaches the earliest cycle (a + 4) from which a request
       counts; the bound on demand-word reads is five times the measured
       wait (555 against 103 cycles), so it would not catch a fourfold
       regression; survivor 17 of the draw lives.
     - minor
     - None in release 1.7, whose bench and model are locked.
     - listed
   * - R10-5
     - The gate's clock leads the macro's by the gate's delay, so its
       enable must settle earlier than the macro's own enable; and a gate
       left to the tree builder would get a macro tree of its own, clocked
       ahead of the registers.
     - minor
     - The enables keep at least 170 ps of setup slack at the gates at SS
       (203 ps at 937.5 MHz, 171 ps at 1.0 GHz), so none is
       computed earlier. The tree stage takes the gates off the clock net,
       places each at its macro's pin with a buffer after it and taps it
       for the grade's lead, as the plain taps before it.
     - sign-off's slack (gating and setup), latency report

Eleventh review
---------------

Release 1.7 was read against requirement 5 cycle by cycle, and the change
of release 1.8 was reviewed with it (R11-1). The interface specification
was read against directed runs of release 1.7 (R11-2 and R11-3).

.. list-table::
   :header-rows: 1
   :widths: 6 38 8 30 18

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R11-1
     - A report that stops a queue, accepted in cycle a, is in the report
       register in a + 1 and its decision in a decision register in
       a + 2, but the stop flop is written only at the end of a + 2, and
       the class pick reads the stop flops alone. The queue is still
       picked in a + 2, the second cycle after the report is registered,
       which requirement 5 forbids (credit offered in a + 6 in 7 to 9 of
       160 trials). A queue-state write takes the same path.
     - serious
     - Each decision register decodes its stop onto one line per queue,
       and the class pick leaves out a queue whose line is high
       (specification, Release 1.8). Un-stops keep their latencies. The
       stop path is timed on its own in the final check at SS, TT and FF.
     - ``stop_latency`` (fails on the RTL of release 1.7), ``make
       stop-queues`` on all 256 queues and its bad twin, final check
   * - R11-2
     - The interface promised every backlogged port its rate up to one
       credit per cycle over the block and 0.875 in a half. Ports 2m and
       2m + 1 alone at 2048 each took 1171 and 1170 credits in 8192
       cycles, since the pair's four credits in process hold it to four
       credits in 14 cycles or more.
     - minor
     - The interface gives the pair's ceiling, 728 in the rate fields,
       from four places each taken again within 45 cycles, derived for a
       half with no request in progress.
     - run 34
   * - R11-3
     - The interface held one half alone to about 0.92 credits per cycle
       however high its rates, and left open when a request counts at the
       latest. With demand loaded ahead one half gives 1.0000.
     - minor
     - The interface gives one half's figures with their conditions, and
       a request's latest cycle (a + 8) for an idle half, naming the
       condition that leaves the wait open.
     - run 34
