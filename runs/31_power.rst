Run 31: release 1.7, SRAM clock gating
======================================

Release 1.6 signed off both grades at 106.6 mW (937.5 MHz) and 114.6 mW
(1.0 GHz) on the workload at SS. This run found where that power goes,
gated the SRAM clocks, built both grades again by the whole flow and
signed them off at 61.2 and 65.0 mW. It also moved the final check and the
hand-off Liberty models from the router's timer to OpenROAD.

Where the power went
--------------------

``scripts/power_split.py`` reads a sign-off run (``report.json``,
``power/instances.tsv`` and the workload's activity) and the final
netlist. On run 30's sign-off of release 1.6:

================================  ==========  ==========
mW at SS, workload                937.5 MHz   1.0 GHz
================================  ==========  ==========
total                             106.6       114.6
internal                          70.6        76.0
switching                         3.5         3.8
leakage                           3.7         4.0
clock                             4.5         5.6
sequential                        8.2         8.9
combinational                     1.9         2.2
macro                             92.0        97.9
================================  ==========  ==========

=============================  ======  ==========  ==========
Kind of cell                   Cells   937.5 MHz   1.0 GHz
=============================  ======  ==========  ==========
16 balance banks (Liberty)     16      42.5        45.1
4 register files (Liberty)     4       20.7        22.1
SRAM fixed power (limits)      20      28.8        30.7
clock tree buffers             723     4.5         5.5
clock gates                    247     0.04        0.04
flops                          18,633  8.2         8.9
other logic                    75,736  1.9         2.2
=============================  ======  ==========  ==========

Each macro clock pin takes 1.345 pJ on each edge by the macros' Liberty,
whatever its enable, and every pin saw every edge. The workload's duty of
each port (its enable high, from the simulation) is the same in both
grades:

=====================================  =====  ======  ========================
Port                                   Pins   Duty    Clock edges per cycle
=====================================  =====  ======  ========================
bank ``clk`` (``ce``)                  16     0.064   1.0
                                              to
                                              0.070
demand ``rclk`` (``ren``)              2      0.19    1.0
demand ``wclk`` (``wen``)              2      0.21    1.0
bucket ``rclk`` (``ren``)              2      0.994   1.0
bucket ``wclk`` (``wen``)              2      1.000   1.0
=====================================  =====  ======  ========================

10,192 of the 18,633 flops (54.7%) sit behind a clock gate: the 16 data
gates of the banks (4,272 flops, enable duty 0.10), the 16 read and 16
write gates (1,312 and 2,336 flops, 0.04) and 199 gates of configuration
registers (2,272 flops, 0.000, since the workload writes no register).

The most that each lever could save, from these figures:

==========================================  ==========  ==========
Lever, mW at most                           937.5 MHz   1.0 GHz
==========================================  ==========  ==========
SRAM clocks gated to their accesses         45.8        48.8
flops without a clock gate (all of them)    7.5         8.2
combinational logic (operand isolation)     1.9         2.2
leakage of SLVT and LVT cells               1.0         1.3
clock tree buffers (all of them)            4.5         5.5
==========================================  ==========  ==========

With every SRAM clock gated both targets are in reach: about 61 and 66 mW
against 80 and 86. The 28.8 and 30.7 mW of fixed macro power and the two
bucket memories, accessed in nearly every cycle, are out of reach of any
lever here.

The change
----------

Each SRAM wrapper puts its macro's clock pins behind the project's clock
gate, enabled by that port's access and opened by ``scan_en``
(specification, Release 1.7). At release 1.6 the enables had at least
169 ps of setup slack at the macros (``ren`` 280, ``ce`` 317 ps), so none
had to be computed a cycle earlier. On the final layouts the gates'
enables keep at least 203 ps (937.5 MHz) and 171 ps (1.0 GHz) of setup
slack at SS and 279 ps of hold slack. The locked bench passed seeds 1 to 3
of every run of the list on the RTL.

The tree stage takes the 24 gates off the clock net before the tree is
built, places each at its macro's pin with a buffer after it, and taps the
gate's clock input from the register tree for the grade's lead. The first
build tried one buffer size at 937.5 MHz, as release 1.4 did, and missed
the target by up to 18 ps (SRAM clocks 221 to 242 ps for 224 ps), which
left a mean lead of 22 ps after routing against 27 ps in release 1.6.
Four sizes on twelve tree nets, as the grade already had, brought the
lead to 31 ps. The layouts of releases 1.4 and 1.5 keep their plain taps
in the same script: ``make RELEASE=1.4 final`` gave the final DEF
``ea50bfe3...`` again.

Sign-off of the development builds
----------------------------------

Both grades from ``make RELEASE=1.7 final`` and ``make RELEASE=1.7
GRADE=g1000 final`` at four threads, ``signoff run`` with ``--record``::

    SIGNOFF PASS ecs-1.7: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    power_mw=61.151 setup_slack_ns=0.070061 hold_slack_ns=0.008254
    SIGNOFF PASS ecs_g1000-1.7: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    power_mw=64.987 setup_slack_ns=0.023864 hold_slack_ns=0.011015

The frozen check passed against the views of release 1.6 (outline, pins,
pin order, ports, M8, V8 and M9 with no change). Each macro clock pin now
sees as many edges per cycle as its port's duty (0.064 to 0.070 for the
banks, 0.19 and 0.21 for the demand memories), and the power split again:

================================  ==========  ==========
mW at SS, workload                937.5 MHz   1.0 GHz
================================  ==========  ==========
total                             61.2        65.0
16 balance banks (Liberty)        4.8         5.0
4 register files (Liberty)        12.7        13.5
SRAM fixed power (limits)         28.8        30.7
clock tree buffers                4.7         5.4
clock gates                       0.05        0.06
flops                             8.3         8.7
other logic                       1.9         1.7
leakage (in the rows above)       3.8         3.5
================================  ==========  ==========

The other levers
----------------

After the gating the flops without a clock gate are the largest share
that a lever can reach, 7.6 and 8.0 mW at most. They change rarely (the
source round-robins' 2,974 of them 0.005 times a cycle, the rate bands'
1,024 none), so gating them in synthesis or in the RTL could save most of
it. The clock tree buffers take 4.7 and 5.4 mW, the combinational logic
1.9 and 1.7 mW, and the leakage of the SLVT and LVT cells about 1 mW. We
made none of these changes: both grades are 19 and 21 mW under their
targets, and each would have meant another synthesis, tree and sign-off of
both grades, with the clock-gate balance of the tree at risk. They stay
listed with their figures.

The flow's timer against sign-off's
-----------------------------------

We timed the 1.4 layout's final DEF, final SPEF and the final check's SDC
in both the router and OpenROAD, path by path:

- Output ports: the router takes the port budgets' reference register's
  clock early with pessimism removal at setup, where OpenSTA takes it late
  without. On ``scan_out[0]`` the router reads 131.2 ps and OpenROAD
  164.1 ps, sign-off's figure. The data arrival is the same in both.
- SRAM inputs: the macro's setup arc, its derate and the clock at its pin
  agree. The difference is in cells with state-dependent arcs, where the
  router's delay is longer at late and shorter at early, as the worst
  conditional arc would be (``OA33x2`` 53.1 against 47.7 ps).

No setting of the router changes either, and a constraint could only fix
the reference latency as a number when the SDC is read, before the
parasitics exist. So the repair stages keep the router's figures, and the
final check and the models move to OpenROAD, one session per corner as
sign-off runs them. On both layouts of release 1.6 the new final check
gave sign-off's worst slack at SS, TT and FF, and every endpoint class
within 0.1 ps (the router's final check had read flop-to-SRAM paths
6.9 ps and output ports 29 ps low).

OpenROAD's ``write_timing_model`` sets the derates aside and writes late
clock-to-output arcs only, which as written failed 24 of 32 port groups of
the correlation check. The hand-off script moves each input's setup and
hold arcs by what the derates take from that input's worst slack and adds
an early copy of each clock-to-output arc. The typical model is compared
now as well. On release 1.6's layouts:

=========================  ==============  ==============  ==============  ==============
Model less flat, ps        1.4, router     1.4, OpenROAD   grade, router   grade, OpenROAD
=========================  ==============  ==============  ==============  ==============
inputs, worst group        1.0             0.00            3.84 (TT hold)  0.00
outputs, worst group       0.6             1.9             0.4             2.2
32 groups within 3 ps      pass            pass            fail            pass
=========================  ==============  ==============  ==============  ==============

The grade's router-written typical model, compared for the first time,
failed on the hold of the request inputs. The OpenROAD models are up to
2.6 ps off at the outputs on a rebuilt layout, and where that comes from
was not found. The bad twin's shift went from 5 to 6 ps, because at 5 ps
two output groups moved only 4.75 ps and stayed inside the tolerance.

Not run or not done
-------------------

- The hand-made mutants of the testbench notes were not run again on the
  RTL of 1.7, whose change touches only the SRAM wrappers; the sweep's
  port-view fault ran in the release run.
- The flow's repair still runs on the router's timer, so it spends some
  area and SLVT cells on output and SRAM input paths that sign-off does
  not need.
- No synthesis or RTL clock gating of the free flops, no operand
  isolation, no Vt or tree buffer change (above).
