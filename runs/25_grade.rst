Run 25: the 1.0 GHz grade, from the gap to a signed-off layout
==============================================================

The grade ``ecs_g1000`` times the design of release 1.4 at 1.000 ns. Run 25
first timed the routed layout of release 1.4 against the grade's
constraints, then built the grade three times with the project's flow
(attempts A to C) and signed off the last two. The commits are ``d295eda``
to ``24ed38e``; the sign-off of attempt C wrote the ``ecs_g1000`` rows of
``signoff.csv``.

The gap on release 1.4
----------------------

The final layout of release 1.4 (DEF ``ea50bfe3...``) was timed by the
sign-off command with the grade's limits and the functional SDC at
``CLOCK_PERIOD = 1000`` (its own extraction, corners, derates and the
SRAMs' typical views), ``--only slack,clocks``::

  FAIL  slack        35 of 36 items passed, 605 s
          fail setup/func/SS: -0.038662 ns (at least 0), g_bank[4].u_bank.write_delta[0]$_DFF_P_/QN to
          g_bank[4].u_bank.u_memory.u_macro/wd_in[23]; 92 of 38735 endpoints miss, by 1.092 ns in all

Hold passed at every corner, and TT and FF met setup. The 92 failing
endpoints at SS, sorted by ``scripts/path_classes.py`` from a report of
every failing path on sign-off's SS parasitics (``scripts/timing_paths.tcl``):

==================  ====  =========  ========  ======  ======  ======  =====  ======  =====  ======
Class               Ends  Worst      Total     Skew    SRAM    Logic   Hold   Wire    Setup  Margin
                          (ps)       (ps)      (ps)    (ps)    (ps)    bufs   (ps)    (ps)   (ps)
==================  ====  =========  ========  ======  ======  ======  =====  ======  =====  ======
flop into SRAM      79    -38.7      -1028.4   53.1    0       826.9   68.1   8.6     50.0   32
flop to flop        12    -9.8       -58.8     11.3    0       920.3   0      6.5     39.6   32
input port to flop  1     -5.3       -5.3      50.5    0       214.1   154.2  5.1     16.2   32
==================  ====  =========  ========  ======  ======  ======  =====  ======  =====  ======

The columns split the worst path of each class. Skew is the launch clock
less the capture clock less the reconvergence credit, logic counts each
cell's delay with its load (the launching flop's clock-to-output
included), hold buffers are the repair's buffers on the path, and the
input port's path also carries its 530 ps budget. No failing path starts
at an SRAM: the read paths, whose data is registered beside the macro,
kept over 250 ps at the shorter period.

- Flop into SRAM. The worst path is a bank's write data
  (``g_bank[4].u_bank.write_delta[0]`` through the balance adder to
  ``wd_in[23]``). Its launching flop sits behind the bank's write gate,
  at 269.9 ps, and the macro's clock arrived at 205.8 ps: the tap's
  planned lead of 30 ps plus 23 ps by which the tap missed its aim. Two
  hold buffers (68 ps) sit at the macro pin, because the same pin must
  also wait 50 ps for its hold.
- Flop to flop. The refill engines' multiply stage (``s2_scale`` to
  ``s3_gain``), which synthesis had built for 1066.7 ps.
- Input port. ``req0_valid`` into a request lane slot, where the port's
  hold repair put 154 ps of buffers on a path that the tree then clocked
  50 ps before the reference register.

The layout picture of release 1.4 and the wire density map beside it
(``doc/layout_congestion.png``) show the SRAM rows along the north and
south edges and the densest logic left of the centre, between the bucket
register files, where the refill engines and the port bucket sit. Global
routing used 14.5% of the tracks and left no overflow after its first
pass (1,222 tracks short then), and its tightest spot, at
(137.9, 73.0) um, was at 119% of what detailed routing can fill on 0.1%
of the die. Routing is not what limits the grade: the failing paths lose
their time to logic built for the longer period, to skew and to hold
buffers.

The clock tree
--------------

The review asked why the tree of release 1.4 has more skew than that of
release 1.0. The latency report of each layout, with every flop's clock
path traced to its leaf buffer and to any clock gate on the way, gives:

==============================  ===========  ===========  ===========  ===========
Figure (SS, routed)             1.0          1.4          grade, A     grade, C
==============================  ===========  ===========  ===========  ===========
tree buffers, leaf buffers      900, 794     703, 601     675, 564     732, 612
levels to an ungated leaf       8            7            7            8 to 10
ungated flops, mean (ps)        250.7        244.3        243.3        260.2
gated flops, mean (ps)          254.4        255.0        250.6        260.0
flops, earliest to latest (ps)  24.8         38.8         42.7         19.9
SRAM clock pins (ps)            210.7 to     206.8 to     201.0 to     226.5 to
                                249.4        255.8        234.0        250.6
skew with the SRAMs (ps)        58.7         69.2         76.8         45.5
==============================  ===========  ===========  ===========  ===========

Two things changed between 1.0 and 1.4.

- The tree builder, given a skew limit of 50 ps, keeps most of it back for
  what routing may add and balances its own tree to some 17 ps (CTS-0911
  and CTS-0901 in the tree log). On the placement of 1.4 it built larger
  leaf clusters (fanouts of 32 to 40) and one level fewer to the ungated
  leaves, while the branches behind the clock gates kept their gate and
  two buffers. The ungated flops came 10.7 ps before the gated ones on
  average (3.7 ps in 1.0), and the gated branches of the banks' read and
  write gates, a level deeper, held the 1,136 latest flops (254 to
  276 ps). Its own figure stayed inside the limit, so nothing made it add
  the level.
- An SRAM's clock hangs on the tree net that brings it nearest to the
  register mean less 30 ps, through a BUFx8. The shallower tree offered
  fewer nets, about 30 ps apart in time, so the taps of 1.4 landed from
  12 ps before their aim to 41 ps after it (52.9 ps of spread at the tree,
  23.3 ps in 1.0), and the earliest sink became an SRAM clock pin.

The grade's tree takes a skew limit of 15 ps, at which the builder adds the
level (8 to 10 levels) and balances gated against ungated leaves to 0.2 ps
on average. Each SRAM tap tries four buffer sizes on twelve nets within
110 um, and the lead is 15 ps, since the SRAM read paths have over 250 ps
to spare while the write paths are among the latest. Release 1.4 keeps its
own settings and its layout.

Correlation of the flow with sign-off
-------------------------------------

The flow's final check gave +17.4 ps at SS on release 1.4, where sign-off
gave +28.0 ps. The flow and sign-off read the same SDC (5% derates, 10% on
the SRAMs' typical views at every corner) and the same libraries, and the
flow times SS and FF with one parasitics file for each, as sign-off does.
The difference is the extraction. Compared net by net on the layout of
1.4, the router's own extraction read 10.4% more capacitance than
sign-off's (median ratio 1.104) and the same resistance (0.984). Timed by
OpenROAD on either file at 1.000 ns, the endpoints that both list moved by
class as follows (router's file less sign-off's):

==================  ====  =========  =========  =========
Class               Ends  Mean (ps)  Least      Most
==================  ====  =========  =========  =========
flop into SRAM      122   -7.8       -12.0      -5.5
flop to flop        133   -6.4       -15.6      -1.8
input port to flop  2     -2.4       -2.7       -2.2
==================  ====  =========  =========  =========

The final stage now extracts as sign-off does: OpenROAD's extractor with
the kit's rules and the platform's resistance per cut (``flow/extract.tcl``),
read at both corners. On release 1.4, rebuilt with the same DEF checksum,
the flow's final check then reads +26.9 ps at SS and +9.1 ps at FF, against
sign-off's +28.0 and +9.06. On the grade (attempt C, below) the flow's
final check less sign-off is, by class for the endpoints within 60 ps,
-1.0 ps into the SRAMs (-1.1 to 0), -2.5 ps for flop to flop paths (-4.0
to 0) and +13.3 ps on the one input port path in both lists
(``crd_ready``). The router runs its own form of the helper that picks
the port budgets' reference register, and with both corners loaded it
picks another register than sign-off does at SS; the stand-alone SDC of
the hand-off is therefore resolved in OpenROAD, and the port classes are
judged by sign-off. The estimates on global routes, which decide the
repair before detailed routing, stay below sign-off: by 15.5 ps on average
into the SRAMs (5.9 to 37.4), 25.1 ps for flop to flop paths and 1.8 ps
for input ports. That leaves the repair some margin and is kept.

Attempts
--------

=======  ==================================================  =================================================
Attempt  Change and reason                                   Result
=======  ==================================================  =================================================
A        Synthesis and every repair at 1.000 ns, the flow    Synthesis 82,522 cells (met by 2 ps at its
         of release 1.4 otherwise unchanged. Each class of   estimate). Flow +18.2 ps at SS, +10.3 at FF;
         the gap lost its time to logic and buffers laid     sign-off slack 36 of 36 (+24.8 ps SS, +10.2 FF).
         out for the longer period.                          Skew with the SRAMs 76.8 ps, flops 42.7, against
                                                             the 80 ps limit.
B        The tree and tap changes above, with taps reaching  Flow +20.9 ps at SS, +8.8 at FF; sign-off PASS.
         150 um, and the final extraction of sign-off.       Skew with the SRAMs 38.6 ps, flops 21.6; latest
                                                             sink 274.3 ps. The new slew check (every tree
                                                             pin within 10% of the period) read 103.1 ps at
                                                             SS at the input of bank 7's tap, over 100 ps.
C        The taps keep release 1.4's reach of 110 um, whose  Flow +26.4 ps at SS, +8.3 at FF; sign-off PASS.
         worst tap input read 85.9 ps on 1.4.                Skew with the SRAMs 45.5 ps, flops 19.9; latest
                                                             sink 272.0 ps; worst tree pin 76.8 ps at SS.
=======  ==================================================  =================================================

After attempt A the near-critical classes at SS on sign-off's parasitics
were flop to flop (+24.8 ps, with 29.0 ps of skew), flop into SRAM
(+27.3 ps, with 45.0 ps of skew) and input ports (+32.1 ps, with 43.6 ps of
skew). After attempt B the flow's final report gave flop to flop +20.9 ps
(the port bucket's level update, ``u_shaper.u_port_bucket.level[2][0]`` to
``level[2][21]``), input ports +40.7 ps and flop into SRAM +53.4 ps. After
attempt C it gives flop into SRAM +26.4 ps (``g_bank[15].u_bank.write_delta[40]``
to the bank's macro, with 32.1 ps of skew and 44.6 ps of hold buffers),
input ports +49.1 ps and flop to flop +55.2 ps. The SRAM write paths carry
more hold buffers than in release 1.4 because the SRAM clock comes later,
which the FF corner needs. Hold buffers are 1.69% of the cell area.

Sign-offs
---------

``signoff run signoff/ecs_g1000.toml --record`` on the layout of attempt
C, which wrote the ``ecs_g1000`` rows of ``signoff.csv``::

  PASS  frozen       7 of 7 items passed, 488 s
  PASS  mutants      2 of 2 items passed, 493 s
  PASS  slack        36 of 36 items passed, 977 s
  PASS  rtl          7 of 7 items passed, 1057 s
  PASS  ir           2 of 2 items passed, 1509 s
  PASS  routing      6 of 6 items passed, 1776 s
  PASS  clocks       10 of 10 items passed, 1813 s
  N/A   record       17 figures were written to runs/signoff.csv, not compared
  SIGNOFF PASS ecs_g1000: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

Setup at SS is +27.5 ps, where the flow's final check read +26.4 ps, and
hold at FF is +8.3 ps in both. IR drop is 1.68% on VDD and 1.60% on VSS,
at the bucket register file of refill engine 0, with the SRAM powers of
the grade. The mutant draw (with ``order`` on seed 3, R8-7) left
survivors 17 and 109, 29 of 30 and 19 of 20 caught. The project's slew
check read 76.8 ps at worst (SS, at the output of refill engine 1's tap),
within the 100 ps limit, and ``make clock-slew-bad`` failed on a tree of
BUFx2 with 15,067 pins over it.

Sign-off of attempt B

``signoff run signoff/ecs_g1000.toml --record`` on the layout of attempt
B (checks in the order the command ran them)::

  PASS  frozen       7 of 7 items passed, 533 s
  PASS  mutants      2 of 2 items passed, 621 s
  PASS  slack        36 of 36 items passed, 961 s
  PASS  rtl          7 of 7 items passed, 1061 s
  PASS  ir           2 of 2 items passed, 1585 s
  PASS  routing      6 of 6 items passed, 1918 s
  PASS  clocks       10 of 10 items passed, 2184 s
  N/A   record       17 figures were written to runs/signoff.csv, not compared
  SIGNOFF PASS ecs_g1000: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

Its rows were later replaced by those of attempt C. Setup at SS is
+21.6 ps, where the flow's final check read +20.9 ps, and hold at FF is
+8.8 ps in both. By class, for the endpoints within 60 ps
that both list, the flow's final check less sign-off is -1.4 ps on
average for flop to flop paths (0 to -6.0), +0.4 ps for input ports and
-1.1 ps into the SRAMs. The skew columns above count the 5% derates of
the clock paths beyond their common part: the two flops of the worst flop
to flop path are clocked 1.1 ps apart in the latency report, and their
30.4 ps in the table is the late launch clock (285.1 ps) less the early
capture clock (239.8 ps) less 14.9 ps of reconvergence credit. ``frozen`` found 0 changes in the outline, pins, pin order, ports,
M8, V8 and M9 against release 1.4. IR drop is 1.68% on VDD and 1.60% on
VSS, at the bucket register file of refill engine 0, with the SRAM powers
of the grade. The mutant draw of this configuration left survivors 3, 17
and 109: 17 and 109 are the reservation arbiter and the reset term of
bank 8's read enable that the testbench notes list, and 3 holds the
reservation flag of a source round-robin's event slot at 0 (design review
R8-7).

Not run here: the held-net ECO of release 1.4, flat timing of a top that
holds the block, and a sign-off of release 1.4 alone with the flow scripts
of this run (its final DEF was rebuilt with the run-24 checksum).
