Run 11: release candidate from a clean checkout
===============================================

Run 11 is one ``make signoff`` on a clean clone of commit ``ba5da0f``, with
an empty build folder, 4 threads for the layout and the sign-off command's
default for its own checks. It rebuilt the block from the RTL to GDS and the
hand-off views, ran the whole sign-off under the release bars and then the
project's checks. It exited 0 after 36 minutes.

============================================  ==========
Part                                          Wall time
============================================  ==========
synthesis                                     39 s
floorplan, scan swap, power grid, placement   44 s
clock tree and its repair                     2 min 16 s
global and detailed routing                   39 s
final views and extraction                    16 s
Liberty, LEF and SPEF, one session a corner   32 s
GDS merge                                     25 s
latency report and port register table        2 min 47 s
sign-off command, ``--release``               21 min 16 s
project checks, with their bad cases          6 min 42 s
============================================  ==========

The sign-off report ends::

  PASS  lock         2 of 2 items passed, 0 s
  PASS  slack        36 of 36 items passed, 713 s
  PASS  ir           2 of 2 items passed, 1037 s
  PASS  routing      6 of 6 items passed, 1275 s
  PASS  goals        5 of 5 items passed, 0 s
  PASS  record       19 of 19 items passed, 0 s
  SIGNOFF PASS ecs: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Every figure equals that of run 10, which built the same RTL and scripts:
setup +35.3 ps at SS, hold +6.9 ps at FF, IR drop 1.54%, 106.9 mW, 83,407
synthesized cells, and the latency report and port register table are
byte for byte the same. The record check found all 19 recorded figures
within their margins. The project's checks ended ``8 passed, 0 failed``::

  hold buffers: 2224 cells, 174.1 of 14321.4 um2, 1.22% of standard-cell area, limit 10%, ok
  CLOCK REPORT PASS
  slvt_share 7.3% of cells, limit 35%
  SCAN PASS 16 chains
  XRESET PASS 6 credits

The layout pictures in doc/ were first drawn from this build. Not run here: the
flow's own LVS target (the sign-off command's LVS passed), and flat timing of
a top that holds the block.

After this run a throughput phase was added to the testbench run ``banks``,
which caught a surviving mutant. The release was therefore built again from
the commit that carries it, as run 12.
