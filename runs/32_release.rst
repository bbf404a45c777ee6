Run 32: make signoff of release 1.7, commit 7b6eba4
====================================================

One ``make signoff`` on a clean checkout of ``7b6eba4``, with an empty
build folder, at four threads for the flow. It built both grades of
release 1.7 by the whole flow side by side, wrote their hand-off views and
final checks, ran sign-off with ``--release`` on both, the project's checks
on both layouts and the seed sweep with its bad twin. No older release was
built. It exited 0 after 177 minutes.

=========  ====================================================================
Grade      Final DEF (sha256)
=========  ====================================================================
937.5 MHz  ``fd812f2159beb41c501f17863952a27d50479d96ba3dae3837c248e196620f89``
1.0 GHz    ``ca28fca453fd264e1c5ff589abde06aa7460ad7380c178c0460be74ce863823e``
=========  ====================================================================

Both equal the development builds of run 31, so every figure of sign-off
repeats them and the record check passed::

    SIGNOFF PASS ecs-1.7: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults
    SIGNOFF PASS ecs_g1000-1.7: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults

The lock check had nothing to compare, since the clean checkout had no
locked files beside it (``there is no ../shared/lock``). In the project's
own checkout ``signoff lock`` gave ``LOCK PASS`` (6 locked files equal, no
pending row), and the development runs of run 31 passed the lock check.

The final check, now timed in OpenROAD, gave sign-off's worst slack at
every corner of both grades:

=============  ===================  ===================  ===================
ps             SS setup, hold       TT setup, hold       FF setup, hold
=============  ===================  ===================  ===================
937.5 MHz      +70.1, +24.0         +214.6, +15.2        +283.8, +8.3
1.0 GHz        +23.9, +22.8         +150.9, +17.5        +214.8, +11.0
=============  ===================  ===================  ===================

Targets against run 30
----------------------

=========================================  ===================  ===================  ===================  ===================
Target                                     937.5 MHz, run 30    937.5 MHz, run 32    1.0 GHz, run 30      1.0 GHz, run 32
=========================================  ===================  ===================  ===================  ===================
Power at SS, workload (80 and 86 mW)       106.6 mW             61.2 mW              114.6 mW             65.0 mW
Power at SS, half load                     106.5 mW             61.5 mW              114.4 mW             65.3 mW
Power at SS, idle                          104.8 mW             54.7 mW              112.6 mW             58.0 mW
Setup at SS                                +28.0 ps             +70.1 ps             +27.5 ps             +23.9 ps
Hold at SS, FF                             +12.4, +9.1 ps       +24.0, +8.3 ps       +12.8, +8.3 ps       +22.8, +11.0 ps
Port register skew                         16.0 ps              12.0 ps              11.0 ps              10.7 ps
Insertion delay, latest sink (350 ps)      276.0 ps             266.9 ps             272.0 ps             286.0 ps
Skew with the SRAMs (80 ps)                69.2 ps              56.3 ps              45.5 ps              44.4 ps
Clock slew, worst pin (10% of period)      85.9 ps              74.4 ps              76.8 ps              74.4 ps
Hold buffers (10%)                         1.50%                1.22%                1.69%                1.61%
SLVT cells (35%)                           7.0%                 7.6%                 9.2%                 4.0%
Static IR drop (3%)                        1.57%                1.57%                1.68%                1.67%
Cells (98,000)                             83,096               83,391               82,502               86,230
Spares free, farthest (25 um)              1,905, 24.6 um       1,860, 23.8 um       1,905, 24.2 um       1,905, 24.9 um
Hand-off models against flat (3 ps)        0.57 ps              1.52 ps              2.82 ps              1.83 ps
=========================================  ===================  ===================  ===================  ===================

The power rows of run 30's layouts come from the same power script on
release 1.6's final layouts (run 31); sign-off gave 106.6 and 114.6 mW. The
models' figure of run 32 covers SS, TT and FF with the OpenROAD models,
that of run 30 SS and FF with the router's. Every other target of the
specification held as in run 30: the port budgets, one credit per cycle
and every bound of the bench, 16 scan chains of 1,156 or 1,157 flops at
100 MHz, and the four-state reset simulation of the RTL and the routed
netlist.

SRAM clocks and power
---------------------

``make sram-clock`` on each final netlist, the locked bench's workload on
seed 1::

    Macro                                                Port   Cycles Enabled    Duty   Edges   Stray Missing
    g_bank[0].u_bank.u_memory.u_macro                    clk     23871    1672    7.0%    1673       0       0
    g_bank[8].u_bank.u_memory.u_macro                    clk     23871    1519    6.4%    1520       0       0
    g_half[0].u_source_rr.u_demand.u_macro               rclk    23871    4705   19.7%    4705       0       0
    g_half[0].u_source_rr.u_demand.u_macro               wclk    23871    5212   21.8%    5213       0       0
    g_half[1].u_source_rr.u_demand.u_macro               rclk    23871    4590   19.2%    4591       0       0
    g_half[1].u_source_rr.u_demand.u_macro               wclk    23871    5091   21.3%    5092       0       0
    u_shaper.g_refill[0].u_class_refill.u_macro.u_macro  rclk    23871   23735   99.4%   23736       0       0
    u_shaper.g_refill[0].u_class_refill.u_macro.u_macro  wclk    23871   23860  100.0%   23861       0       0
    u_shaper.g_refill[1].u_class_refill.u_macro.u_macro  rclk    23871   23735   99.4%   23736       0       0
    u_shaper.g_refill[1].u_class_refill.u_macro.u_macro  wclk    23871   23860  100.0%   23861       0       0
    SRAM CLOCK PASS (24 ports)

A port's edges exceed its enabled cycles by one where the run's first
edge falls before the monitor's first cycle. Every other port of the 24
reads alike on both grades. The bad twin took ``g_bank[0]``'s clock pin to
its gate's clock input and failed on that port alone (``SRAM CLOCK FAIL
(1 of 24 ports)``, 22,199 edges in cycles with the enable low).

``make power-report`` on the 937.5 MHz layout::

    Run         Internal Switching   Leakage     Fixed     Total   Sequential   Combin.     Clock     Macro   Annotated
    workload       25.11      3.39      3.75     28.80     61.05         8.21      1.88      4.72     46.24   100.0% of 408240
    half           25.52      3.28      3.86     28.80     61.46         8.31      1.81      4.71     46.63   100.0% of 408240
    idle           19.38      2.57      3.90     28.80     54.65         7.68      1.10      4.40     41.47   100.0% of 408240
    (mW; the macro group and the total include the fixed power)
    Workload power 61.05 mW against sign-off's 61.15 mW: -0.16%
    POWER REPORT PASS

and on the 1.0 GHz layout::

    Run         Internal Switching   Leakage     Fixed     Total   Sequential   Combin.     Clock     Macro   Annotated
    workload       27.02      3.71      3.46     30.72     64.91         8.68      1.67      5.42     49.14   100.0% of 416771
    half           27.43      3.60      3.52     30.72     65.27         8.78      1.54      5.39     49.56   100.0% of 416771
    idle           20.87      2.82      3.55     30.72     57.97         8.11      0.76      5.04     44.06   100.0% of 416771
    (mW; the macro group and the total include the fixed power)
    Workload power 64.91 mW against sign-off's 64.99 mW: -0.13%
    POWER REPORT PASS

Mutants and coverage
--------------------

Sign-off's draw caught 29 of 30 mutants (at least 85%) and 19 of 20
control mutants (at least 70%) on both grades, with number 17 (the south
reservation arbiter's request term, listed) and 109 (bank 8's read enable
reset term, argued invisible at the ports in the testbench notes)
surviving, as in run 30. Lines 100% (1,097 of 1,097), branches 99.4% (340
of 342). The hand-made mutants of the testbench notes were not run again
on release 1.7; the sweep's bad twin caught the port-view fault on every
seed it ran (3 of 3).

Seed sweep
----------

::

    Seeds 1 to 450, 5400 runs on 8 threads, 758 s wall
    
    Run                                                            Pass   Fail   Seconds
    +test=workload                                                  450      0       299
    +test=single                                                    450      0       141
    +test=uniform                                                   450      0       272
    +test=stop_latency                                              450      0       780
    +test=config                                                    450      0       172
    +test=reset                                                     450      0       243
    +test=output_stall                                              450      0       118
    +test=banks                                                     450      0      2311
    +test=order                                                     450      0       448
    +test=shaping                                                   450      0       590
    +test=random                                                    450      0       329
    +test=random +reset_cycles=4 +random_start +verilator+rand+reset+2    450      0       337
    
    SWEEP PASS 5400 of 5400 runs passed

Not run
-------

- ``make signoff RELEASE=1.6``, which would check the committed views
  against a fresh build of release 1.6. The views were checked against
  builds of both 1.6 layouts whose final DEFs equal run 30's.
- The hand-made mutants, above.
