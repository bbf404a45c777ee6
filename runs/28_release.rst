Run 28: make signoff of release 1.6, commit dd3e4a2
===================================================

One ``make signoff`` on a clean checkout of ``dd3e4a2`` with an empty build
folder. It built releases 1.0 to 1.4 and the grade by their flows, wrote the
hand-off views of both layouts, ran sign-off with ``--release`` on both
grades and the project's checks on both layouts, and ran the seed sweep.
It took 190 minutes, with run 29 beside it for most of that time, and
make stopped with an error because the sweep found one failing seed.
Everything else passed, the sweep's bad twin included.

Layouts
-------

Both final DEFs have the checksums of the releases they keep:

=========  ================================  ===========================
Grade      Final DEF (sha256)                As
=========  ================================  ===========================
937.5 MHz  ``ea50bfe3549d93ed...``           run 24, release 1.4
1.0 GHz    ``eeb44d7259c9a5b9...``           run 26, release 1.5
=========  ================================  ===========================

Sign-off
--------

::

    SIGNOFF PASS ecs-1.6: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS ecs_g1000-1.6: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Both ran under ``--release`` with the record check (19 of 19 figures within
2%). The figures are those of runs 24 and 26 on the same layouts, and the
bench checks ran the bench of release 1.6:

=================================  ==============  ==============
Figure                             ``ecs-1.6``     ``ecs_g1000-1.6``
=================================  ==============  ==============
setup slack SS / TT / FF (ps)      +28.0 / +202.0  +27.5 / +157.1
                                   / +276.3        / +220.6
hold slack SS / FF (ps)            +12.4 / +9.1    +12.8 / +8.3
port register skew (ps)            16.0            11.0
static IR drop                     1.57%           1.68%
power at SS, workload (mW)         106.6 (SRAMs    114.6 (SRAMs
                                   92.0)           97.9)
cells in synthesis                 83,096          82,502
lines, branches                    100%, 99.4%     100%, 99.4%
mutants caught                     29 of 30,       29 of 30,
                                   19 of 20        19 of 20
bench runs, simulated seconds      19.4            11.9
=================================  ==============  ==============

The survivors are numbers 17 and 109 (testbench notes, Mutants). Against run
26, the grade caught the same 29 of 30 and 19 of 20, now with ``order`` on
seed 1; coverage is unchanged.

Project checks
--------------

Each layout passed its 16 checks, the hand-off correlation and its bad twin
among them:

=========================================  ==================  ==================
Check                                      1.4 layout          grade's layout
=========================================  ==================  ==================
latest sink, skew with SRAMs (SS)          276.0, 69.2 ps      272.0, 45.5 ps
hold buffers                               1.50%               1.69%
worst clock tree pin slew                  85.9 ps (106.7)     76.8 ps (100.0)
SLVT share of cells                        7.0%                9.2%
scan shift                                 16 of 16 chains     16 of 16 chains
hand-off models against flat timing        0.57 ps at most     2.82 ps at most
spares, every kind within                  24.6 um             24.2 um
=========================================  ==================  ==================

The sweep ran seeds 1 to 450 of every run of the bench list in 689 s at 8
threads, beside the project checks, and one run failed::

    FAIL +test=workload seed 113: ERROR cycle 3885: credit of port 13 class 0 passes over class 7, which met every pick condition (last pick of the port class 6, pick in cycles 3881..3881, last credit of class 7 in cycle -1152921504606846976, recent credits of queue 111 (source@cycle) none)
    SWEEP FAIL 5399 of 5400 runs passed

The seed fails the same way with the bench and model of release 1.5. In the
RTL, queue 111's demand bit was still low at the pick in cycle 3881: its
first request, accepted in cycle 3745, reached the picks in cycle 3887, 142
cycles later. The workload starts every queue of both halves from idle at
once. For such a fresh start the interface gives 256 cycles (paragraph
"Port rates"), and the fresh starts of ``banks`` and ``order`` use that
margin, but the workload kept the bench's own 128 cycles. So the fault was
the bench's. Commit ``b5c27d3`` gives the workload's start the fresh-start
margin until 2048 cycles after every queue has demand; ``workload`` then
passes seeds 1 to 450, with the same figures on seed 1 (23,872 cycles,
1.0000 credits a cycle). Run 30 is the ``make signoff`` of that fix.

Correlation of the final check
------------------------------

The final check now picks the port budgets' reference register for each
corner alone, as sign-off does, and the picks agree: at SS, TT and FF on
both layouts the stand-alone hand-off SDC names the register that sign-off
named. The flow's final check less sign-off, by class, for setup at SS (the
endpoints within 60 ps, every input port endpoint and every output):

===================  ===========================  ===========================
Class                1.4 layout, ends: mean       grade's layout, ends: mean
                     (least, most) ps             (least, most) ps
===================  ===========================  ===========================
flop into SRAM       63: -6.9 (-11.7, -1.1)       48: -1.0 (-1.1, 0.0)
flop to flop         6: -2.4 (-4.4, -0.3)         7: -3.3 (-6.4, 0.0)
input port to flop   247: -0.6 (-9.5, +0.1)       247: -0.4 (-8.9, +0.1)
flop to output port  68: -29.0 (-32.9, -7.0)      68: -31.0 (-31.7, -20.5)
===================  ===========================  ===========================

The remaining differences are the router's timer. OpenROAD, timing the 1.4
layout with the final check's own constraints and the final extraction,
gives sign-off's slack within 0.1 ps at 13,983 endpoints of every class
(all within 400 ps). The router gives the SRAM inputs and the output ports
less slack than sign-off, which is on the safe side; at the outputs it
takes the reference register's clock with its early derate and pessimism
removal where OpenSTA takes it late.

Not run here: ``make signoff RELEASE=1.4`` (run 29).
