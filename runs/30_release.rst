Run 30: make signoff of release 1.6, commit 3f84084
===================================================

One ``make signoff`` on a clean checkout of ``3f84084``, with an empty
build folder. The commit mends the margin of the workload's start that run
28's sweep found (``b5c27d3``), and is otherwise run 28's. The run built
releases 1.0 to 1.4 and the grade by their flows, wrote the hand-off views
of both layouts, ran sign-off with ``--release`` on both grades and the
project's checks on both layouts, and ran the seed sweep. It exited 0 after
177 minutes.

=========  ================================  ===========================
Grade      Final DEF (sha256)                As
=========  ================================  ===========================
937.5 MHz  ``ea50bfe3549d93ed...``           runs 24, 28 and 29
1.0 GHz    ``eeb44d7259c9a5b9...``           runs 26 and 28
=========  ================================  ===========================

::

    SIGNOFF PASS ecs-1.6: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS ecs_g1000-1.6: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Both ran under ``--release`` with the record check. Every figure of run 28
came out the same: setup +28.0 and +27.5 ps at SS, hold +9.1 and +8.3 ps at
FF, 106.6 and 114.6 mW, lines 100% and branches 99.4%, 29 of 30 and 19 of
20 mutants caught with numbers 17 and 109 surviving, and 23,872 cycles and
1.0000 credits a cycle in ``workload``. The bench list took 13.7 s of
simulation.

Each layout passed its 16 project checks. Their reports equal run 28's on
both layouts (latency report, port register table, clock report, cell
report, clock slew, hand-off correlation and spare report compared file by
file), apart from the run times that they print. The sweep's bad twin
failed every seed of ``stop_latency`` on the port-view fault, as it must.

The sweep passed::

    Seeds 1 to 450, 5400 runs on 8 threads, 656 s wall
    SWEEP PASS 5400 of 5400 runs passed

It ran beside the project checks, as in run 28, so 656 s is slower than
the sweep alone would be. ``workload`` took 255 s of processor time over
the 450 seeds, and ``banks`` 2,044 s, the most of any run.
