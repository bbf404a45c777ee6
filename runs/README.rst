Runs
====

Each run is the make flow on the full RTL of ``ecs`` at the slow corner (SS),
with the functional constraints: 5% derates on cells and nets, 10% on the
memories, 32 ps setup and 8 ps hold uncertainty. Clocks are ideal until the
tree is built, so hold figures before that are indicative only. Runs that
decided something have a note of their own.

===  ==========  =========  ========  =========  ========  =====  ==========  ====================
Run  Stage       WNS (ps)   TNS (ps)  Hold (ps)  Overflow  DRC    Area (um2)  Note
===  ==========  =========  ========  =========  ========  =====  ==========  ====================
1    synthesis   +2 (est.)  0         n/a        n/a       n/a    24,460      ``01_synthesis.rst``
2    placement   +19.7      0         +5.5       0         n/a    26,825
3    synthesis   +2 (est.)  0         n/a        n/a       n/a    24,106      ``01_synthesis.rst``
4    placement   +21.0      0         +5.8       0         n/a    26,472      ``04_placement.rst``
5    placement   +21.8      0         +5.9       0         n/a    26,490
6    clock tree  +34.5      0         +7.7 FF    n/a       n/a    26,769      ``06_cts.rst``
7    routing     +46.5      0         +9.5 FF    0         0      26,857      ``07_route.rst``
8    sign-off    +53.4      0         +9.1 FF    0         0      26,615      ``08_signoff.rst``
9    sign-off    +53.4      0         +9.1 FF    0         0      26,615      ``08_signoff.rst``
10   sign-off    +35.3      0         +6.9 FF    0         0      26,681      ``10_closure.rst``
11   sign-off    +35.3      0         +6.9 FF    0         0      26,681      ``11_release.rst``
12   sign-off    +35.3      0         +6.9 FF    0         0      26,681      ``12_release.rst``
13   ECO         +22.0      0         +7.0 FF    n/r       0      26,799      ``13_eco.rst``
14   sign-off    +35.4      0         +6.9 FF    n/r       0      26,798      ``13_eco.rst``
15   sign-off    +35.4      0         +6.9 FF    81        0      26,924      ``13_eco.rst``
16   sign-off    +35.4      0         +6.9 FF    81        0      26,924      ``16_release.rst``
17   sign-off    +35.3      0         +6.9 FF    0         0      27,159      ``17_release.rst``
18   ECO stop    -144.7     n/r       +7.0 FF    n/r       n/r    n/r         ``18_eco_stop.rst``
19   sign-off    +35.3      0         +6.9 FF    0         0      27,159      ``19_metal_eco.rst``
20   sign-off    +35.3      0         +6.9 FF    0         0      27,159      ``20_release.rst``
21   ECO         +13.6      0         +6.5 FF    n/r       819    n/r         ``21_eco_1_4.rst``
22   ECO stop    +22.0      0         -285.0 FF  n/r       n/r    n/r         ``22_eco_hold_stop.rst``
23   sign-off    +28.0      0         +9.1 FF    0         0      26,996      ``23_rebuild.rst``
24   sign-off    +28.0      0         +9.1 FF    0         0      26,996      ``24_release.rst``
25   sign-off    +27.5      0         +8.3 FF    0         0      27,134      ``25_grade.rst``
26   sign-off    +27.5      0         +8.3 FF    0         0      27,134      ``26_release.rst``
27   sign-off    +28.0      0         +9.1 FF    0         0      26,996      ``27_bench.rst``
28   sign-off    +28.0      0         +9.1 FF    0         0      26,996      ``28_release.rst``
29   sign-off    +28.0      0         +9.1 FF    0         0      26,996      ``29_release_1_4.rst``
30   sign-off    +28.0      0         +9.1 FF    0         0      26,996      ``30_release.rst``
31   sign-off    +70.1      0         +8.3 FF    0         0      26,960      ``31_power.rst``
32   sign-off    +70.1      0         +8.3 FF    0         0      26,960      ``32_release.rst``
33   sign-off    +63.4      0         +7.3 FF    0         0      27,084      ``33_stop.rst``
34   simulation  n/a        n/a       n/a        n/a       n/a    n/a         ``34_interface.rst``
35   sign-off    +63.4      0         +7.3 FF    0         0      27,084      ``35_release.rst``
===  ==========  =========  ========  =========  ========  =====  ==========  ====================

Runs 1 and 2 used the units before they were committed, with
``PROFILE_ENTRIES`` at 32. Runs 3 and 4 used commit ``c06dcf2``, with 16,
and runs 5 to 7 commit ``8562f27``, whose register read no longer indexes
past the profile table. From run 6 on, the clock is propagated and SS and
FF are timed together. Hold is given at FF, the worse corner there (SS is
+15.5 ps after the tree and +21.3 ps after routing). Run 7 is timed on
extracted wires. Runs 8 and 9 are whole runs of the sign-off command on the
layout of run 7; their area is the command's cell area plus the macros.
Areas include the 12,359 um2 of macros. Run 1 has 83,996 cells, of which
18,985 are registers, and run 3 has 82,249 cells with 18,473 registers.
Overflow is that of a global route of the placement, and DRC is counted from
detailed routing on.

Run 10 is a clean rebuild of commit ``89a9194`` (RTL frozen at ``394e735``,
outline fixed) through routing and the whole sign-off, with the figures
recorded in ``signoff.csv``. Run 11 is one ``make signoff`` on a clean
checkout of commit ``ba5da0f``, under the release bars. Run 12 repeats it at
commit ``c72dac0``, whose testbench has one more throughput phase, and is
release 1.0.

Runs 13 to 16 are release 1.1, made by ECO on the final layout of release
1.0 (``13_eco.rst``). Run 13 is the ECO stage and final views of the first
attempt, timed by the flow on extracted wires; its new flops hung on far
clock leaves and broke the skew limit. Run 14 is the whole sign-off of the
second attempt, which failed equivalence and gate simulation. Run 15 is the
whole sign-off of the ECO that copies each changed cone whole, which passed
and was recorded. Run 16 is one ``make signoff`` on a clean checkout of
commit ``0228006``, under the release bars, and is release 1.1. Overflow
for runs 13 to 16 is that left by the incremental global route of the ECO,
which detailed routing cleared; the logs of runs 13 and 14 were not kept
(n/r).

Run 17 is release 1.2, one ``make signoff`` on a clean checkout of commit
``a7273c5`` under the release bars. It rebuilt releases 1.0 and 1.1 with the
DEFs of run 16 and made 1.2 from 1.1 by ECO: spare cells in free sites and
the identification value in metal. Its ECO left no global-route overflow.

Run 18 is the ECO stage of release 1.2 on a scratch SDC with a 900 ps
clock, run once to see it stop on the failing path (setup at SS from the
stage's own extraction, hold at FF); it kept no database. Run 19 is the
development of the metal-only ECO of release 1.3, ending with a whole
sign-off run on its layout. Run 20 is release 1.3, one ``make signoff`` on
a clean checkout of commit ``77f9f8c`` under the release bars. Its ECO
routed only the 89 changed nets, so it has no global-route overflow of its
own.

Run 21 is the ECO of release 1.4 on release 1.3, which did not close: its
row gives the fifth trial's slack on global-route parasitics after repair
and the router markers left. Run 22
is the ECO stage of release 1.2 on a scratch SDC with 300 ps of hold
uncertainty, run once to see it stop on a failing hold path. Run 23 is the
development of release 1.4 built by the whole flow, ending with a whole
sign-off run with ``--record``, and run 24 is release 1.4, one ``make
signoff`` on a clean checkout of commit ``fab0ddf`` under the release
bars.

Run 25 is the 1.0 GHz grade (release 1.5): the sign-off command's timing
of release 1.4's layout at 1.000 ns, three builds of the grade by the
flow, and whole sign-off runs on the second and, with ``--record``, on the
third. Its row is that last sign-off, at the grade's period of 1.000 ns;
every row before is at 1066.7 ps. Run 26 is release 1.5, one ``make
signoff`` on a clean checkout of commit ``14fd71b`` under the release
bars, also at 1.000 ns.

Runs 27 to 30 are release 1.6, which keeps both layouts. Their rows are the
937.5 MHz layout of release 1.4; the 1.0 GHz layout gave the figures of run
26 in each of them. Run 27 is the development of the bench, the model and
the hand-off views, with whole sign-off runs of both new configurations.
Run 28 is one ``make signoff`` of commit ``dd3e4a2``, whose seed sweep
found a failing seed of the bench. Run 29 is ``make signoff RELEASE=1.4``
with the scripts of release 1.6. Run 30 is one ``make signoff`` of commit
``3f84084``, which mends the bench, and it passed.

Runs 31 and 32 are release 1.7, which gates the SRAM clocks and builds
both grades again. Their rows are the 937.5 MHz layout; the 1.0 GHz layout
gave +23.9 ps of setup slack, +11.0 ps of hold at FF and 27,281 um2 in
both. Run 31 is the development, with whole sign-off runs of both grades.
Run 32 is one ``make signoff`` of commit ``7b6eba4``.

Run 33 is the development of release 1.8, which holds the class pick from
the second cycle after a stop's report, with whole sign-off runs of both
grades. Its row is the 937.5 MHz layout. Run 34 is no flow run: directed
benches outside the repository measured the figures of the interface's
port rates, request timing and configuration items.
Run 35 is one ``make signoff`` of commit ``5d37e7f``, started again once
in the same checkout after its recipe was terminated. Runs 33 and 35 give
+22.4 ps of setup slack, +5.9 ps of hold at FF and 27,218 um2 for the
1.0 GHz layout.
