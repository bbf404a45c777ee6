Run 35: make signoff of release 1.8, commit 5d37e7f
====================================================

One ``make signoff`` on a clean checkout of ``5d37e7f``, with an empty
build folder, at four threads for the flow. It built both grades of
release 1.8 by the whole flow side by side, wrote their hand-off views and
final checks, and ran sign-off with ``--release`` on the 937.5 MHz grade.
After 51 minutes, while that sign-off ran, the recipe's shell was
terminated by a kill meant for a development check in another folder,
whose command line the recipe's own text matched (``make: ***
[Makefile:1006: signoff] Terminated``). The sign-off process went on alone
and gave SIGNOFF PASS. ``make signoff`` was then started again in the same
checkout and build folder. Make found both layouts, their hand-off views
and final checks up to date and kept them, and the recipe ran in full from
there: sign-off with ``--release`` on both grades, the project's checks
on both layouts and the seed sweep with its bad twin. The second part took
196 minutes, slowed by CI and development checks run beside it, and exited 0. No older release was built.

=========  ====================================================================
Grade      Final DEF (sha256)
=========  ====================================================================
937.5 MHz  ``4a65308001e3834d09c048fe1a39524984d91ae7ac534ad3a6f139ac23dc8d58``
1.0 GHz    ``6103dc1ed8c048bd3e9fb256ccc8a0782e6694370f05eaa377e5343ebab7ec3b``
=========  ====================================================================

Both equal the development builds of run 33, so every figure of sign-off
repeats them and the record check passed::

    SIGNOFF PASS ecs-1.8: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults
    SIGNOFF PASS ecs_g1000-1.8: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults

The lock check had nothing to compare, since the clean checkout had no
locked files beside it (``there is no ../shared/lock``). In the project's
own checkout ``signoff run --only lock`` passed (2 of 2 items), and the
development runs of run 33 passed the lock check.

The final check gave sign-off's worst slack at every corner of both
grades, and the stop path on its own:

=============  ===================  ===================  ===================  =======================
ps             SS setup, hold       TT setup, hold       FF setup, hold       Stop path SS, TT, FF
=============  ===================  ===================  ===================  =======================
937.5 MHz      +63.4, +16.4         +232.7, +14.1        +297.8, +7.3         +123.5, +393.9, +537.2
1.0 GHz        +22.4, +20.5         +159.3, +12.6        +224.0, +5.9         +71.9, +225.9, +271.6
=============  ===================  ===================  ===================  =======================

Targets against run 32
----------------------

=========================================  ===================  ===================  ===================  ===================
Target                                     937.5 MHz, run 32    937.5 MHz, run 35    1.0 GHz, run 32      1.0 GHz, run 35
=========================================  ===================  ===================  ===================  ===================
Last pick after a stop accepted in a       a + 2                a + 1                a + 2                a + 1
Stop path at SS                            not reported         +123.5 ps            not reported         +71.9 ps
Power at SS, workload (80 and 86 mW)       61.2 mW              61.0 mW              65.0 mW              65.3 mW
Power at SS, half load                     61.5 mW              61.3 mW              65.3 mW              65.6 mW
Power at SS, idle                          54.7 mW              54.5 mW              58.0 mW              58.3 mW
Setup at SS                                +70.1 ps             +63.4 ps             +23.9 ps             +22.4 ps
Hold at SS, FF                             +24.0, +8.3 ps       +16.4, +7.3 ps       +22.8, +11.0 ps      +20.5, +5.9 ps
Port register skew                         12.0 ps              12.4 ps              10.7 ps              10.7 ps
Insertion delay, latest sink (350 ps)      266.9 ps             273.5 ps             286.0 ps             269.6 ps
Skew with the SRAMs (80 ps)                56.3 ps              62.0 ps              44.4 ps              42.9 ps
Clock slew, worst pin (10% of period)      74.4 ps              80.6 ps              74.4 ps              73.2 ps
Hold buffers (10%)                         1.22%                1.50%                1.61%                1.52%
SLVT cells (35%)                           7.6%                 6.6%                 4.0%                 8.0%
Static IR drop (3%)                        1.57%                1.56%                1.67%                1.66%
Cells (98,000)                             83,391               83,593               86,230               84,088
Spares free, farthest (25 um)              1,860, 23.8 um       1,875, 24.7 um       1,905, 24.9 um       1,890, 24.9 um
Hand-off models against flat (3 ps)        1.52 ps              2.23 ps              1.83 ps              2.24 ps
Mutants of the draw (26 of 30, 14 of 20)   29, 19               28, 19               29, 19               28, 19
=========================================  ===================  ===================  ===================  ===================

The last pick after a stop is that of the bench's ``stop_latency`` on the
RTL of each release, and of ``make stop-queues`` on every queue for 1.8.
The new survivor of the draw is the stop decoder's (run 33).

Project checks, 20 of 20 on each layout::

    CLOCK REPORT PASS
    CLOCK SLEW func SS: 20642 pins, worst 80.6 ps at g_bank[9].u_bank.u_memory.u_clock_gate.u_icg/CLK, 0 over 106.7 ps
    CELL REPORT PASS
    SCAN PASS 16 chains
    XRESET PASS 6 credits
    HANDOFF SDC CHECK PASS
    HANDOFF CORRELATION PASS (32 groups within 3 ps)
    SPARE REPORT PASS
    SRAM CLOCK PASS (24 ports)
    POWER REPORT PASS
    20 passed, 0 failed

and in the grade the same lines, with ``worst 73.2 ps`` of clock slew at
SS. Each check's bad twin failed as it must. The power report gave, at SS
(mW)::

    937.5 MHz  workload 60.91  half 61.27  idle 54.50
    1.0 GHz    workload 65.23  half 65.61  idle 58.33

Seed sweep::

    Seeds 1 to 450, 5400 runs on 8 threads, 1126 s wall
    SWEEP PASS 5400 of 5400 runs passed
    the sweep failed every seed of the faulty bench, as it must

Not run: ``make signoff RELEASE=1.7`` and ``RELEASE=1.6`` with these
scripts, and the hand-made mutants of the testbench notes. CI (``make ci``
on a clean clone with an empty home) passed 21 of 21 steps at ``5d37e7f``
in 26 minutes and at ``fa47f3b`` in 30 minutes, both beside this run.
