Run 20: release 1.3 from a clean checkout
=========================================

Run 20 is one ``make signoff`` on a clean clone of commit ``77f9f8c``, with
an empty build folder, 4 threads for the layout and the sign-off command's
default for its own checks. It rebuilt releases 1.0, 1.1 and 1.2 from the
sources that the reverse patches give, made release 1.3 from 1.2 by the
metal-only ECO, wrote the final views, GDS and hand-off folder of 1.3, ran
the whole sign-off of ``signoff/ecs-1.3.toml`` under the release bars and
then the project's checks, and exited 0 after 76 minutes (4,546 s).

Rebuilt layouts
---------------

=========================  ====================================================================
Final DEF                  SHA-256
=========================  ====================================================================
release 1.0 (base)         ``a7ea57d744689988dfdbc43cf8244b3797c685866f55ea2317089f919fe3205e``
release 1.1                ``9c36d012111430a9bfe26bb867383faa3988db6ba05fccea29fb1d3f105ee257``
release 1.2                ``d74c5b28c1c2409e268c6fd9d1eb92691e33512d997cf2481890437aaef5b962``
release 1.3                ``495a5d5e0c29f563edb7110ac957ccf041f0468d71c6e9037ad6dc6e9ae7497e``
=========================  ====================================================================

The first three equal those of run 17, and the fourth that of the
development build of run 19.

The ECO of release 1.3
----------------------

The hand-written edit list uses 49 spares and the TIEHI of identification
bit 0 that release 1.2 left open, and renames the spare flop to the RTL
register's name. From ``eco_summary.txt`` and sign-off's ``frozen`` figures
(.. where a side gives no figure):

===============================  =========  ========
Figure                           ECO stage  sign-off
===============================  =========  ========
cells added                      0          2
cells removed                    0          1
cells resized / moved            0 / 0      0 / 0
spares used                      49         ..
cells renamed                    1          ..
connections made / broken        162 / 112  ..
nets routed                      89         89
nets held as fixed shapes        99,555     ..
router markers left              0          0
===============================  =========  ========

The stage compares cells by their start names, through the rename, and
finds none added, removed, resized or moved; the splice also proves the
components, pins and special nets equal to release 1.2's final DEF. Sign-off
counts by name: the renamed flop is one cell removed and one added, and the
clock-tree comparison adds it once more as the new sink. Its ``base_layers``
item, which compares cells, places and fill, reports 0 changes.

Spares used by kind: 7 INV, 12 NAND2, 14 NOR2, 6 AOI22, 5 OAI22, 2 XOR2,
2 AO22 and 1 SDFH, in clusters 32, 40, 81, 92, 95, 96, 97 and 100.

Every rerouted net is one whose pins the edits changed: the 50 new nets,
the 8 tie nets of the clusters used, and 31 nets that gained or lost a pin
(source nets, the scan net ahead of ``cfg_rdata[10]``, the scan enable, the
clock leaf and the read data and identification inputs). The splice lists
the layers on which these nets had or have wires:

==========  =============================  =====================================
Layer       Changed nets with wires there  Note
==========  =============================  =====================================
M1, VIA12   89                             pin access of every routed net
M2, VIA23   89 and 83
M3, VIA34   83 and 63
M4          63
M5, VIA45   3                              old wires of ``net150``, ``_017384_``
                                           and ``_000297_`` removed
V5 to M9    0                              proved unchanged by ``frozen``
==========  =============================  =====================================

The new wiring is on M2 to M4 only (the router's limit in this stage).
Address bit 5 and the pending flag have no net below M5 near the logic, and
address bit 7 is taken at its flop's output because its nets below M5 come
three repeaters later (run 19, trial 3). The stage took about a minute;
its detailed route 10 s with 4 threads.

After routing the stage extracted the layout and timed it on the flow's
constraints: worst setup +20.3 ps at slow (``u_ingest.packet[53]`` to
``u_config_regs.cfg_rdata[21]``, +22.0 in release 1.2, since bit 7's flop
now drives three more loads), worst hold +7.0 ps at fast; into the status
flop +86.2 ps setup and +71.7 ps hold, through ``cfg_rdata[0]``'s new term
+34.8 ps setup.

The sign-off report
-------------------

::

  PASS  lock         1 of 1 items passed, 0 s
  PASS  equiv        6 of 6 items passed, 336 s
  PASS  frozen       15 of 15 items passed, 490 s
          note: clock_tree: frozen.except allows 2 changes
  PASS  gatesim      24 of 24 items passed, 606 s
  PASS  slack        36 of 36 items passed, 728 s
  PASS  rtl          7 of 7 items passed, 906 s
  PASS  ir           2 of 2 items passed, 1328 s
  PASS  routing      6 of 6 items passed, 1527 s
  PASS  record       19 of 19 items passed, 0 s
  SIGNOFF PASS ecs-1.3: 30 passed; not applicable: antenna, rebuilt, levels, faults

``frozen`` passed outline, pins, pin order, ports, base_layers, clock tree
and each of V5, M6, V6, M7, V7, M8, V8 and M9 with 0 changes. The record
rows of ``ecs-1.3`` came from the ``--record`` run of run 19.

Spare report
------------

::

  Kind   Masters                  Free  Used   Area um2  Farthest um  Farthest cell, nearest free spare
  INV    INVx2_ASAP7_75t_R         247     7     14.405        20.01  _145836_, spare_c104_inv_1
  NAND2  NAND2x1_ASAP7_75t_R       242    12     21.170        20.76  input8352, spare_c002_nand2_1
  NOR2   NOR2x1_ASAP7_75t_R        240    14     20.995        27.16  _110482_, spare_c031_nor2_2
  AOI22  AOI22x1_ASAP7_75t_R       121     6     17.642        27.57  _093779_, spare_c031_aoi22_1
  OAI22  OAI22x1_ASAP7_75t_R       122     5     17.788        25.35  hold15847, spare_c095_oai22_1
  XOR2   XOR2x1_ASAP7_75t_R        125     2     21.870        23.03  input8352, spare_c003_xor2_1
  AO22   AO22x1_ASAP7_75t_R        125     2     16.403        24.14  input8352, spare_c003_ao22_1
  SDFH   SDFHx1_ASAP7_75t_R        126     1     45.927        24.62  input8369, spare_c002_sdfh_1
  all                             1856    49    229.897

  Free spare area 229.897 um2 is 1.553% of the standard-cell area of 14799.7 um2.
  Tied inputs: 3945 of 3945 spare input pins are on a net driven only by a spare TIELO or TIEHI.

(BUF, ICG, TIEHI and TIELO are unused and as in run 17.) Using spares near
the configuration logic moved the farthest free NOR2 from 21.4 to 27.2 um
and the farthest free AOI22 from 21.9 to 27.6 um, above the 25 um that the
plan set for the cover pass.

The project's checks ended ``12 passed, 0 failed``::

  hold buffers: 2475 cells, 192.4 of 14799.7 um2, 1.30% of standard-cell area, limit 10%, ok
  CLOCK REPORT PASS
  slvt_share 7.2% of cells, limit 35%
  SCAN PASS 16 chains
  XRESET PASS 6 credits
  HANDOFF SDC CHECK PASS
  SPARE REPORT PASS
  the spare report refused the floating input and the clocked spare flop, as it must

The spare report's bad twin read its faulty DEF without the list of used
spares, so besides the two planted faults it reported every connection of
the 49 used spares as one (155 fault lines); it passed because both planted
faults were among them. Later commits give it the list. The scan shift ran
chain 13 with the status flop at 1,156 flops.

Against run 17
--------------

=====================================  ==========================  ==========================
Figure                                 Run 17 (1.2)                Run 20 (1.3)
=====================================  ==========================  ==========================
setup slack, SS / TT / FF (ps)         +35.34 / +233.09 / +298.77  +35.34 / +232.13 / +298.77
hold slack, SS / TT / FF (ps)          +20.24 / +12.82 / +6.91     +20.27 / +12.84 / +6.93
latest sink, SS / TT / FF (ps)         269.8 / 210.7 / 179.4       269.8 / 210.7 / 179.4
skew with SRAMs / flops only, SS (ps)  58.6 / 24.9                 58.6 / 24.9
port register skew, SS (ps)            19.6                        19.6
port register latency, SS              246 to 270 ps               246 to 270 ps
hold buffers, share of cell area       1.30%                       1.30%
SLVT share of cells                    7.2%                        7.2%
static IR drop, VDD / VSS              1.54% / 1.47%               1.54% / 1.47%
power at SS (mW)                       107.0                       107.0
standard-cell area (um²)               14,800                      14,800
wire length (um)                       789,993                     790,952
synthesized cells                      83,097                      86,618
registers                              18,489                      18,490
mutants caught, all / control          28 of 30 / 19 of 20         28 of 30 / 19 of 20
=====================================  ==========================  ==========================

The cells and their area are those of release 1.2, since nothing was added.
Setup at SS and FF is unchanged; at TT the worst path lost 1.0 ps, and the
hold slacks gained 0.02 to 0.03 ps, both from the new and rerouted wires
beside the configuration logic. The clock leaf of the status flop gained
one sink and was rerouted on M2 and M3 as before: ``port_registers_change.txt``
moves no port range by a whole picosecond, and the largest change at any of
the 18,513 sinks in both releases is 0.8 ps at SS (a class-refill read-data
flop next to the new wires). The wire length grew by 959 um, the new
routing. The synthesized cell count is that of the 1.3 RTL, against which
sign-off proves the final netlist; the layout keeps the cells of 1.2.

The layout picture in doc/ was drawn from the final DEF of run 19, whose
checksum this run repeated, with release 1.0's as the base. Not run here:
the flow's own LVS target (the sign-off command's LVS passed), flat timing
of a top that holds the block, a sign-off of release 1.2, 1.1 or 1.0 alone,
a stop of the ECO stage on a failing hold path or electrical limit, and any
judgement of the class gap that the bench prints (design review R6-10).
