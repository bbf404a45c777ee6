Run 17: release 1.2 from a clean checkout
=========================================

Run 17 is one ``make signoff`` on a clean clone of commit ``a7273c5``, with
an empty build folder, 4 threads for the layout and the sign-off command's
default for its own checks. It rebuilt release 1.0 from the sources that
the two reverse patches give, made release 1.1 from it and release 1.2 from
1.1 by ECO, wrote the final views, GDS and hand-off folder of 1.2, ran the
whole sign-off of ``signoff/ecs-1.2.toml`` under the release bars and then
the project's checks, and exited 0 after 75 minutes (4,498 s).

Moving the RTL
--------------

``rtl/`` and the bench now hold release 1.2, and releases 1.0 and 1.1 are
built from reverse-patched copies. The rebuilt layouts are those of run 16,
so the move changed nothing:

=========================  ====================================================================
Final DEF                  SHA-256
=========================  ====================================================================
release 1.0 (base)         ``a7ea57d744689988dfdbc43cf8244b3797c685866f55ea2317089f919fe3205e``
release 1.1                ``9c36d012111430a9bfe26bb867383faa3988db6ba05fccea29fb1d3f105ee257``
release 1.2                ``d74c5b28c1c2409e268c6fd9d1eb92691e33512d997cf2481890437aaef5b962``
=========================  ====================================================================

Run 16 gave the same two checksums for releases 1.0 and 1.1, and the
development build of release 1.2 the same third.

The ECO of release 1.2
----------------------

The edit list holds two lines. The identification bits 0 and 1 change by
moving one gate input each to the nearest laid-out TIELO cell (0.5 and
1.7 um away); the TIEHI cells that they leave keep their places with open
outputs. The stage then added 127 spare clusters: 81 on the 20 um grid, 23
beside the configuration registers, shaper and credit output, and 23 to
cover cells farther than 25 um from every cluster. Placement moved 108
spare cells more than 12 rows (up to 9.4 um) where the logic left no free
site nearer.

From ``eco_summary.txt`` and sign-off's ``frozen`` figures (.. where a side
gives no figure):

===============================  =========  ========
Figure                           ECO stage  sign-off
===============================  =========  ========
cells added                      1,905      1,778
cells removed                    0          2
cells resized / moved            0 / 0      0 / 0
nets whose wires were destroyed  2          ..
new nets (spare ties)            127        ..
nets rerouted                    ..         355
repair cells                     0          ..
stage time                       20 s       ..
===============================  =========  ========

The sign-off figures fit a comparison of connected cells only: 1,778 is the
1,905 spares less the 127 TIEHI cells, whose outputs are open, and the two
removed cells match the two identification ties whose loads moved, although
both stand where they stood (``placement`` passed with no change). The router changed the wires of nets beside the
new tie nets as well: 224 nets beside them have other wires, so sign-off
counts 355 nets rerouted against the 129 that the stage routed. A trial on
the development build held every other net by marking it special for the
detailed route, so that its wires were fixed metal. The router then stopped
with 12 spare input pins that had no access point (DRT-0073), shut in by
those wires, so the stage lets the router move neighbouring wires.

After routing the stage extracted the layout and timed it: worst setup
+22.0 ps at slow and worst hold +7.0 ps at fast on the flow's constraints,
as on release 1.1, and no electrical limit missed, so no repair ran.

The sign-off report
-------------------

::

  PASS  lock         1 of 1 items passed, 0 s
  PASS  frozen       7 of 7 items passed, 478 s
  PASS  equiv        6 of 6 items passed, 321 s
  PASS  slack        36 of 36 items passed, 674 s
  PASS  clocks       10 of 10 items passed, 1310 s
  PASS  ir           2 of 2 items passed, 1370 s
  PASS  routing      6 of 6 items passed, 1670 s
  PASS  goals        5 of 5 items passed, 0 s
  PASS  record       19 of 19 items passed, 0 s
  SIGNOFF PASS ecs-1.2: 30 passed; not applicable: antenna, rebuilt, levels, faults

Spare report
------------

::

  Kind   Masters                 Count   Area um2  Farthest um  Farthest cell, nearest spare
  INV    INVx2_ASAP7_75t_R         254     14.813        20.01  _145836_, spare_c104_inv_1
  BUF    BUFx2_ASAP7_75t_R         127      9.258        20.47  input8352, spare_c002_buf_1
  NAND2  NAND2x1_ASAP7_75t_R       254     22.220        20.76  input8352, spare_c002_nand2_1
  NOR2   NOR2x1_ASAP7_75t_R        254     22.220        21.41  input8334, spare_c002_nor2_1
  AOI22  AOI22x1_ASAP7_75t_R       127     18.517        21.90  input8352, spare_c002_aoi22_1
  OAI22  OAI22x1_ASAP7_75t_R       127     18.517        22.71  input8334, spare_c003_oai22_1
  XOR2   XOR2x1_ASAP7_75t_R        127     22.220        23.03  input8352, spare_c003_xor2_1
  AO22   AO22x1_ASAP7_75t_R        127     16.665        24.14  input8352, spare_c003_ao22_1
  SDFH   SDFHx1_ASAP7_75t_R        127     46.291        24.62  input8369, spare_c002_sdfh_1
  ICG    ICGx1_ASAP7_75t_R         127     33.330        25.95  input8317, spare_c003_icg_1
  TIEHI  TIEHIx1_ASAP7_75t_R       127      5.555        26.24  input8352, spare_c002_tiehi_1
  TIELO  TIELOx1_ASAP7_75t_R       127      5.555        20.11  _097929_, spare_c074_tielo
  all                             1905    235.161

  Spare area 235.161 um2 is 1.589% of the standard-cell area of 14799.7 um2.
  Tied inputs: 4064 of 4064 spare input pins are on a net driven only by a spare TIELO or TIEHI.
  Open outputs: 1778 of 1778 spare output pins, tie outputs that hold spare inputs aside.
  Spare pins on a clock net, or on a net that reaches a non-spare cell or a port: 0.

The project's checks ended ``12 passed, 0 failed``::

  hold buffers: 2475 cells, 192.4 of 14799.7 um2, 1.30% of standard-cell area, limit 10%, ok
  CLOCK REPORT PASS
  slvt_share 7.2% of cells, limit 35%
  SCAN PASS 16 chains
  XRESET PASS 6 credits
  HANDOFF SDC CHECK PASS
  SPARE REPORT PASS
  the spare report refused the floating input and the clocked spare flop, as it must

Against run 16
--------------

=====================================  ==========================  ==========================
Figure                                 Run 16 (1.1)                Run 17 (1.2)
=====================================  ==========================  ==========================
setup slack, SS / TT / FF (ps)         +35.36 / +233.09 / +299.38  +35.34 / +233.09 / +298.77
hold slack, SS / TT / FF (ps)          +20.24 / +12.82 / +6.91     +20.24 / +12.82 / +6.91
latest sink, SS / TT / FF (ps)         269.8 / 210.7 / 179.4       269.8 / 210.7 / 179.4
skew with SRAMs / flops only, SS (ps)  58.7 / 24.9                 58.6 / 24.9
port register skew, SS (ps)            19.6                        19.6
port register latency, SS              246 to 270 ps               246 to 270 ps
hold buffers, share of cell area       1.32%                       1.30%
SLVT share of cells                    7.3%                        7.2%
static IR drop, VDD / VSS              1.54% / 1.47%               1.54% / 1.47%
power at SS (mW)                       107.0                       107.0
standard-cell area (um²)               14,565                      14,800
wire length (um)                       788,734                     789,993
synthesized cells                      83,866                      83,097
mutants caught, all / control          28 of 30 / 19 of 20         28 of 30 / 19 of 20
=====================================  ==========================  ==========================

Timing, the clock tree and the port-register latencies are unchanged to
within a fraction of a picosecond: the spares' clock pins are tied, and the
only rerouted signal nets are tie nets and their neighbours. The largest
move is setup at FF on the path from ``crd_ready`` to
``u_credit_out.count[2]``, 0.6 ps less, where clusters beside the credit
output moved neighbouring wires; SS setup moved by 0.02 ps. ``port_registers_change.txt`` gives no range moved by
more than 0.1 ps at any corner, and the largest change at any of the 18,513
sinks is 0.1 ps. The hold-buffer and SLVT shares fall only because the
spares add RVT area and cells. The cell area grows by the spares' 235 um².
The synthesized cell count is that of the 1.2 RTL, which sign-off's
equivalence check compares the final netlist against; the layout keeps the
logic of 1.1, whose synthesis had 83,866 cells.

The layout picture in doc/ was drawn from this build's final DEF with
release 1.0's as the base. Not run here: the
flow's own LVS target (the sign-off command's LVS passed), flat timing of a
top that holds the block, a sign-off of release 1.1 or 1.0 alone, and the
ECO stage's stop on a failing path, since nothing failed.
