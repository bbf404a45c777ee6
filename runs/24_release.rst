Run 24: release 1.4 from a clean checkout
=========================================

Run 24 is one ``make signoff`` on a clean clone of commit ``fab0ddf``, with
an empty build folder, 4 threads for the layout and the sign-off command's
default for its own checks. It rebuilt releases 1.0 to 1.3 from the sources
that the reverse patches give, built release 1.4 by the whole flow on the
frozen outline, pins and floorplan, added its spare clusters, wrote the
final views, GDS and hand-off folder of 1.4, ran the whole sign-off of
``signoff/ecs-1.4.toml`` under the release bars and then the project's
checks, and exited 0 after 87 minutes (5,216 s).

Rebuilt layouts
---------------

=========================  ====================================================================
Final DEF                  SHA-256
=========================  ====================================================================
release 1.0 (base)         ``a7ea57d744689988dfdbc43cf8244b3797c685866f55ea2317089f919fe3205e``
release 1.1                ``9c36d012111430a9bfe26bb867383faa3988db6ba05fccea29fb1d3f105ee257``
release 1.2                ``d74c5b28c1c2409e268c6fd9d1eb92691e33512d997cf2481890437aaef5b962``
release 1.3                ``495a5d5e0c29f563edb7110ac957ccf041f0468d71c6e9037ad6dc6e9ae7497e``
release 1.4                ``ea50bfe3549d93ed8d9537063a13495de3da5fc8700db61b05b3ce2a2934d221``
=========================  ====================================================================

The first four equal those of run 20, and the fifth that of the development
build of run 23 (trial 3).

The sign-off report
-------------------

::

  PASS  equiv        6 of 6 items passed, 333 s
  PASS  frozen       7 of 7 items passed, 481 s
  PASS  mutants      2 of 2 items passed, 512 s
  PASS  slack        36 of 36 items passed, 800 s
  PASS  rtl          7 of 7 items passed, 859 s
  PASS  ir           2 of 2 items passed, 1210 s
  PASS  routing      6 of 6 items passed, 1420 s
  PASS  record       19 of 19 items passed, 0 s
  SIGNOFF PASS ecs-1.4: 30 passed; not applicable: antenna, rebuilt, levels, faults

``frozen`` found 0 changes in the outline, the pins, the pin order, the
ports and the layers M8, V8 and M9 against release 1.3's final DEF. The
record rows came from the ``--record`` run of run 23. The three mutants of
the draw that survive are those that ``tb/README.rst`` explains (a
reservation arbiter's priority, its pool term, and the reset term of bank
8's read enable).

The bench of the sign-off run, one half of the block at three port rates::

  banks: one half at 448/16 B a cycle per port, drain and fresh start, longest class wait 6 turns of its port (queue 43) and 117 cycles (queue 55), bound 437 cycles, 4356 waits judged
  banks: one half at 256/16 B a cycle per port, drain and fresh start, longest class wait 6 turns of its port (queue 57) and 208 cycles (queue 4), bound 560 cycles, 1654 waits judged
  banks: one half at 64/16 B a cycle per port, drain and fresh start, longest class wait 7 turns of its port (queue 2) and 976 cycles (queue 16), bound 1424 cycles, 2416 waits judged
  banks: one half drained at 448/16 B a cycle per port in 3056 cycles, 2834 expected from the demand

The project's checks ended ``12 passed, 0 failed``::

  hold buffers: 2708 cells, 219.8 of 14636.6 um2, 1.50% of standard-cell area, limit 10%, ok
  CLOCK REPORT PASS
  slvt_share 7.0% of cells, limit 35%
  SCAN PASS 16 chains
  XRESET PASS 6 credits
  HANDOFF SDC CHECK PASS
  SPARE REPORT PASS

and each bad twin refused its planted fault. The scan shift ran chains of
1,156 and 1,157 flops.

Spare report
------------

The spare stage placed the 126 clusters of the plan and one more for the
TIEHI cover (``spare_c126``, at a cell 26.5 um from the nearest free
TIEHI). From the project's spare report::

  Kind   Masters                  Free  Used   Area um2  Farthest um  Farthest cell, nearest free spare
  ICG    ICGx1_ASAP7_75t_R         127     0     33.330        24.57  rebuffer8655, spare_c043_icg_1
  TIEHI  TIEHIx1_ASAP7_75t_R       127     0      5.555        24.54  rebuffer8655, spare_c113_tiehi_1
  SDFH   SDFHx1_ASAP7_75t_R        127     0     46.291        22.98  rebuffer8655, spare_c043_sdfh_1
  all                             1905     0    235.161

  Free spare area 235.161 um2 is 1.607% of the standard-cell area of 14636.6 um2.

Every other kind is within 22.3 um. In release 1.3 the farthest free NOR2
and AOI22 were 27.2 and 27.6 um away.

Against run 20
--------------

=====================================  ==========================  ==========================
Figure                                 Run 20 (1.3)                Run 24 (1.4)
=====================================  ==========================  ==========================
setup slack, SS / TT / FF (ps)         +35.34 / +232.13 / +298.77  +28.01 / +202.01 / +276.25
hold slack, SS / TT / FF (ps)          +20.27 / +12.84 / +6.93     +12.35 / +12.78 / +9.06
latest sink, SS / TT / FF (ps)         269.8 / 210.7 / 179.4       276.0 / 211.4 / 177.0
skew with SRAMs / flops only, SS (ps)  58.6 / 24.9                 69.2 / 38.8
port register skew, SS (ps)            19.6                        16.0
port register latency, SS              246 to 270 ps               237 to 265 ps
hold buffers, share of cell area       1.30%                       1.50%
SLVT share of cells                    7.2%                        7.0%
static IR drop, VDD / VSS              1.54% / 1.47%               1.57% / 1.50%
power at SS (mW)                       107.0                       106.6
standard-cell area (um²)               14,800                      14,637
wire length (um)                       790,952                     670,305
synthesized cells                      86,618                      83,096
registers                              18,490                      18,506
mutants caught, all / control          28 of 30 / 19 of 20         28 of 30 / 19 of 20
=====================================  ==========================  ==========================

Every figure moved because the layout is new. The synthesis is 3,522 cells
smaller, since the refill masks of the port view go, and the layout of 1.3
also carried the 455 repair cells and cones of the 1.1 ECO; the wire length
fell by 15% for the same reasons. Setup at SS lost 7.3 ps (worst path now
into a bank macro's write data, ``g_bank[4].u_bank.write_delta[0]`` to
``wd_in[23]``), and hold at FF gained 2.1 ps. The new clock tree is 6 ps
later at the latest flop and its skew with the SRAMs rose by 10.6 ps to
69.2 ps, inside the 80 ps limit. The functional port registers moved 5 to
21 ps earlier at SS, which ``port_registers_change.txt`` gives per port and
the integration notes repeat. Spare cells add 1,905 cells as in 1.2.

Not run here: the flow's own LVS target (the sign-off command's LVS
passed), flat timing of a top that holds the block, a sign-off of release
1.3 or an older one alone, and a hold stop of this flow (run 22 showed it on
the ECO stage of 1.2).
