Run 16: release 1.1 from a clean checkout
=========================================

Run 16 is one ``make signoff`` on a clean clone of commit ``0228006``, with
an empty build folder, 4 threads for the layout and the sign-off command's
default for its own checks. It rebuilt release 1.0 from ``rtl/`` to its
final layout, made release 1.1 from it by ECO, wrote the final views, GDS
and hand-off folder of 1.1, ran the whole sign-off of ``signoff/ecs-1.1.toml``
under the release bars and then the project's checks, and exited 0 after
69 minutes (4,165 s).

The base DEF of release 1.0 has the SHA-256 checksum
``a7ea57d744689988dfdbc43cf8244b3797c685866f55ea2317089f919fe3205e``, the
same as a rebuild of the release 1.0 commit ``c72dac0`` (run 12's commit;
run 12 did not record its own). The final DEF of 1.1 has
``9c36d012111430a9bfe26bb867383faa3988db6ba05fccea29fb1d3f105ee257``, the
same as run 15's, so the flow and the ECO repeat exactly at 4 threads.

The ECO stage itself took 107 s, after 35 s of synthesis of the changed RTL
and about 25 s for the edit list. The same stages of a rebuild, synthesis
to the routed database, took 203 s in run 12, and a rebuild would also move
every register's clock latency.

The sign-off report::

  PASS  lock         1 of 1 items passed, 0 s
  PASS  frozen       6 of 6 items passed, 494 s
  PASS  equiv        6 of 6 items passed, 360 s
  PASS  slack        36 of 36 items passed, 844 s
  PASS  ir           2 of 2 items passed, 1304 s
  PASS  routing      6 of 6 items passed, 1465 s
  PASS  goals        5 of 5 items passed, 0 s
  PASS  record       19 of 19 items passed, 0 s
  SIGNOFF PASS ecs-1.1: 30 passed; not applicable: antenna, rebuilt, levels, faults

The project's checks ended ``10 passed, 0 failed``::

  hold buffers: 2475 cells, 192.4 of 14564.6 um2, 1.32% of standard-cell area, limit 10%, ok
  CLOCK REPORT PASS
  slvt_share 7.3% of cells, limit 35%
  SCAN PASS 16 chains
  XRESET PASS 6 credits
  HANDOFF SDC CHECK PASS
  1672 faults in all
  the hand-off SDC check refused the far reference pin, as it must

====================================  ====================================
Figure                                Run 16
====================================  ====================================
setup slack, SS / TT / FF (ps)        +35.4 / +233.1 / +299.4
hold slack, SS / TT / FF (ps)         +20.2 / +12.8 / +6.9
latest sink, SS (ps)                  269.8
skew with SRAMs / flops only, SS      58.7 / 24.9 ps
port register skew, SS (ps)           19.6
hold buffers, share of cell area      1.32%
SLVT share of cells                   7.3%
static IR drop, VDD / VSS             1.54% / 1.47%
power at SS (mW)                      107.0
synthesized cells                     83,866
standard-cell area (um²)              14,565
credits per cycle, all bench runs     1.0000
coverage, lines / branches            100% / 99.4%
mutants caught, all / control         28 of 30 / 19 of 20
cells added / removed / resized       4,663 / 1,458 / 0
cells moved / nets rerouted           0 / 12,036
====================================  ====================================

The layout picture in doc/ was drawn from this build. Not run here: the
flow's own LVS target (the sign-off command's LVS passed), flat timing of a
top that holds the block, and a sign-off of release 1.0 alone, which run 12
gave.
