Run 26: release 1.5, the 1.0 GHz grade, from a clean checkout
=============================================================

Run 26 is one ``make signoff`` on a clean clone of commit ``14fd71b``, with
an empty build folder, 4 threads for the layout and the sign-off command's
default for its own checks. It synthesized and floorplanned release 1.0
for its pin section, built release 1.4 by the whole flow as the base of the
grade, built the grade (release 1.5) by the same flow at 1.000 ns with its
spare clusters, wrote the final views, GDS and hand-off folder of the
grade, ran the whole sign-off of ``signoff/ecs_g1000.toml`` under the
release bars and then the project's checks, and exited 0 after 94 minutes (5,651 s).

Rebuilt layouts
---------------

=========================  ====================================================================
Final DEF                  SHA-256
=========================  ====================================================================
release 1.4                ``ea50bfe3549d93ed8d9537063a13495de3da5fc8700db61b05b3ce2a2934d221``
release 1.5 (grade)        ``eeb44d7259c9a5b975eda7d708c9534078a550fc174c6e4a732d6c199c4f3f75``
=========================  ====================================================================

The first equals that of run 24, and the second that of attempt C of
run 25, whose sign-off wrote the record rows.

The sign-off report
-------------------

``signoff run signoff/ecs_g1000.toml --release`` (excerpt, in the order
the command ran the checks)::

  PASS  equiv        6 of 6 items passed, 230 s
  PASS  frozen       7 of 7 items passed, 401 s
  PASS  mutants      2 of 2 items passed, 448 s
  PASS  lvs          7 of 7 items passed, 619 s
  PASS  slack        36 of 36 items passed, 772 s
  PASS  rtl          7 of 7 items passed, 816 s
  PASS  drc          3 of 3 items passed, 976 s
  PASS  ir           2 of 2 items passed, 1303 s
  PASS  routing      6 of 6 items passed, 1546 s
  PASS  clocks       10 of 10 items passed, 1607 s
  PASS  record       19 of 19 items passed, 0 s
  SIGNOFF PASS ecs_g1000: 30 passed; not applicable: antenna, rebuilt, levels, faults

Worst setup at SS is +27.5 ps, from ``g_bank[15].u_bank.write_delta[40]``
to ``wd_in[55]`` of its macro; hold is +12.8 ps at SS and +8.3 ps at FF.
``frozen`` found 0 changes in the outline, pins, pin order, ports, M8, V8
and M9 against release 1.4's final DEF. IR drop is 1.68% on VDD and 1.60%
on VSS. The mutant draw caught 29 of 30 and 19 of 20, with survivors 17
and 109 (testbench notes).

The project's checks
--------------------

``make project-checks`` ran 14 checks, each good case with its bad twin,
and passed 14 of 14::

  CLOCK REPORT PASS
  CLOCK SLEW func SS: 20274 pins, worst 76.8 ps at u_shaper_g_refill_1__u_class_refill_u_macro_u_macro_clock_buffer/Y, 0 over 100.0 ps
  CLOCK SLEW func TT: 20274 pins, worst 68.4 ps at clkbuf_3_1__f_clk/A, 0 over 100.0 ps
  CLOCK SLEW func FF: 20274 pins, worst 69.3 ps at clkbuf_3_1__f_clk/A, 0 over 100.0 ps
  CLOCK SLEW shift SS, TT, FF: as in mode func
  the slew check refused the tree of BUFx2, as it must
  slvt_share 9.2% of cells, limit 35%
  SCAN PASS 16 chains
  XRESET PASS 6 credits
  HANDOFF SDC CHECK PASS
  SPARE REPORT PASS
  14 passed, 0 failed

The latency report gives 272.0 ps at the latest flop and 45.5 ps of skew
with the SRAMs at SS (19.9 ps at the flops), and hold buffers of 1.69% of
the cell area. The 16 chains hold 1,156 or 1,157 flops each. The spare
report counts 127 clusters, 1,905 free cells (1.59% of the cell area),
every kind within 24.2 um of every cell. The port-register table and its
change against release 1.4 are in ``doc/integration.rst``.

How the classes of the gap closed
---------------------------------

Run 25 timed release 1.4 at 1.000 ns and found 92 failing endpoints at SS
in three classes. On the grade, by sign-off's parasitics, they stand as
follows:

==================  ========================  ========================  ==============================================
Class               Release 1.4 at 1.000 ns   Grade                     What closed it
==================  ========================  ========================  ==============================================
flop into SRAM      79 failing, -38.7 ps      worst +27.5 ps            Synthesis at 1.000 ns, the SRAM clock 15 ps
                                                                        later (lead 15 ps), taps within a few ps of
                                                                        their aim; hold buffers on the worst path
                                                                        44.6 ps (68.1 before).
flop to flop        12 failing, -9.8 ps       worst +55.8 ps            Synthesis and repair at 1.000 ns (the refill
                                                                        multiply stage), and the balanced tree.
input port to flop  1 failing, -5.3 ps        worst +35.8 ps            Synthesis and repair at 1.000 ns; the port's
                                                                        hold buffers on the worst path 38.9 ps
                                                                        (154.2 before).
==================  ========================  ========================  ==============================================

Against run 24
--------------

=====================================  ==========================  ==========================
Figure                                 Run 24 (1.4, 937.5 MHz)     Run 26 (grade, 1.0 GHz)
=====================================  ==========================  ==========================
setup slack, SS / TT / FF (ps)         +28.01 / +202.01 / +276.25  +27.50 / +157.12 / +220.6
hold slack, SS / TT / FF (ps)          +12.35 / +12.78 / +9.06     +12.78 / +13.3 / +8.27
latest sink, SS / TT / FF (ps)         276.0 / 211.4 / 177.0       272.0 / 211.0 / 181.3
skew with SRAMs / flops only, SS (ps)  69.2 / 38.8                 45.5 / 19.9
worst clock tree pin slew, SS (ps)     85.9                        76.8
port register skew, SS (ps)            16.0                        11.0
port register latency, SS              237 to 265 ps               254 to 269 ps
hold buffers, share of cell area       1.50%                       1.69%
SLVT share of cells                    7.0%                        9.2%
static IR drop, VDD / VSS              1.57% / 1.50%               1.68% / 1.60%
power at SS (mW)                       106.6                       114.6
standard-cell area (um²)               14,637                      14,775
wire length (um)                       670,305                     683,251
synthesized cells                      83,096                      82,502
registers                              18,506                      18,506
mutants caught, all / control          28 of 30 / 19 of 20         29 of 30 / 19 of 20
=====================================  ==========================  ==========================

Every change follows from the grade. Synthesis for 1.000 ns gave 594 cells
fewer and repair put 2.2 points more of the cells in SLVT. The tree is
built at a skew limit of 15 ps and its SRAM taps lead by 15 ps, so skew
fell by 23.7 ps with the SRAMs and 18.9 ps at the flops, the tree is one
or two levels deeper, the mean arrival is 10 ps later and the port
registers up to 30 ps later (``doc/integration.rst`` gives both tables). The later SRAM clock needs
more hold buffers at the SRAM inputs (1.69% of the cell area). Power rose
by 8.0 mW, of which 5.9 mW are the SRAM powers scaled with the clock (the
limits' 1.6 and 1.28 mW in place of 1.5 and 1.2 mW) and at their
workload activity, and the rest the faster clock and the larger tree.
The worst slew of 1.4 was measured in this session with the new check on
its rebuilt final DEF. The bench list of the grade runs ``banks`` on seed 2
and ``order`` on seed 3 (reviews R8-4 and R8-7), which caught the
reservation-flag mutant.

Not run here: ``make signoff RELEASE=1.4`` (release 1.4's final DEF was
rebuilt with its checksum, but its sign-off and project checks were not
run again with the flow scripts of release 1.5), flat timing of a top that
holds the block, and the flow's own LVS target (the sign-off command's LVS
passed).
