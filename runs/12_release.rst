Run 12: release 1.0 from a clean checkout
=========================================

Run 12 is one ``make signoff`` on a clean clone of commit ``c72dac0``, with
an empty build folder, 4 threads for the layout and the sign-off command's
default for its own checks. It rebuilt the block from the RTL to GDS and the
hand-off views, ran the whole sign-off under the release bars and then the
project's checks, and exited 0 after 37 minutes.

============================================  ==========
Part                                          Wall time
============================================  ==========
synthesis                                     37 s
floorplan, scan swap, power grid, placement   31 s
clock tree and its repair                     1 min 34 s
global and detailed routing                   41 s
final views and extraction                    15 s
Liberty, LEF and SPEF, one session a corner   28 s
GDS merge                                     25 s
latency report and port register table        2 min 23 s
sign-off command, ``--release``               23 min 18 s
project checks, with their bad cases          6 min 29 s
============================================  ==========

The sign-off report::

  PASS  lock         2 of 2 items passed, 0 s
  PASS  slack        36 of 36 items passed, 812 s
  PASS  ir           2 of 2 items passed, 1199 s
  PASS  routing      6 of 6 items passed, 1398 s
  PASS  goals        5 of 5 items passed, 0 s
  PASS  record       19 of 19 items passed, 0 s
  SIGNOFF PASS ecs: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The project's checks ended ``8 passed, 0 failed``::

  hold buffers: 2224 cells, 174.1 of 14321.4 um2, 1.22% of standard-cell area, limit 10%, ok
  CLOCK REPORT PASS
  slvt_share 7.3% of cells, limit 35%
  SCAN PASS 16 chains
  XRESET PASS 6 credits

The RTL and the layout scripts are those of runs 10 and 11, and the final
DEF and the latency report are byte for byte the same as run 10's. Every
figure of the command equals run 10's but the mutation score, which rose
from 28 to 29 of 30 with the new throughput phase of the ``banks`` run.

====================================  ====================================
Figure                                Run 12
====================================  ====================================
setup slack, SS / TT / FF (ps)        +35.3 / +233.5 / +300.0
hold slack, SS / TT / FF (ps)         +20.2 / +12.8 / +6.9
latest sink, flops / SRAMs, SS (ps)   269.4 / 249.4
skew with SRAMs / flops only, SS      58.7 / 24.8 ps
port register skew, SS (ps)           20.2 (limit 53.3)
hold buffers, share of cell area      1.22%
SLVT share of cells                   7.3%
static IR drop, VDD / VSS             1.54% / 1.47%
power at SS (mW)                      106.9
synthesized cells                     83,407
standard-cell area (um²)              14,321
die (um²)                             49,007.5
credits per cycle, all bench runs     1.0000
coverage, lines / branches            100% / 99.4%
mutants caught, all / control         29 of 30 / 19 of 20
====================================  ====================================

The layout pictures in doc/ were drawn from this build. Not run here: the
flow's own LVS target (the sign-off command's LVS passed), and flat timing of
a top that holds the block.
