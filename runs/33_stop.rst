Run 33: stop latency, release 1.8 development
=============================================

Requirement 5 stops a queue's picks from the second cycle after its report
is registered. The locked bench now checks that in ``test=stop_latency``
(no credit of the stopped queue after a + 5), and on the RTL of release
1.7 it failed on every seed::

    ERROR cycle 3045: stop accepted in cycle 2997: credit in cycle 3003, none may follow cycle 3002

A report accepted in cycle a sits in the report register in a + 1, rate
adaptation compares it and loads one of its eight decision registers at
the end of a + 1, and the stop flop follows at the end of a + 2. The class
pick read only the stop flops, so its pick of a + 2 still saw the queue
open, and that credit was offered in a + 6. A queue-state write loads the
same decision registers in the same cycle.

Fix
---

Each decision register now also drives one line per queue of its group
(``stop_decided``), high in a + 2 when the decision is a stop for that
queue, and the class pick's live eligibility leaves such a queue out. The
stop flop still closes the pick from a + 3 on, and un-stops keep their
path, so their latencies are unchanged. The port pick's registered
eligibility keeps reading the stop flops only.

With the fix ``stop_latency`` passes on seeds 1 to 3 with the whole bench
list (36 of 36 runs), with 2 of 48 stop trials giving their last credit
in a + 5, 48 un-stops credited in u + 9 and 128 of 128 refill phases
credited in u + 9 alone. The seed sweep's bad twin still fails
``stop_latency`` on all three seeds::

    FAIL +test=stop_latency seed 1: ERROR cycle 22368: un-stop in cycle 22320 and stop in cycle 22324 (refill phase 30): 0 credits, first in cycle -1, expected one in cycle 22329

Layouts
-------

Both grades were built by the whole flow at four threads on the outline,
pins and mesh of the 1.6 views, as release 1.7 was, in about 10 minutes
each. Rebuilds of release 1.7 with the same scripts gave its final DEFs
again (``fd812f21...``, ``ca28fca4...``), from which the port register
tables of 1.7 in ``signoff/frozen/`` were written.

The final check now reports the stop path on its own, from the 312
decision registers and stop flops to their endpoints. Its worst paths end
in the refill stage of the class buckets (``s2_left``, ``s3_kept``), which
reads the stop bit for the scale and whose allowance the pick reads:

=========  =======================  =======================  ===============
Grade      Stop path SS, TT, FF     Setup SS, hold SS, FF    Worst stop path
=========  =======================  =======================  ===============
937.5 MHz  +123.5, +393.9, +537.2   +63.4, +16.4, +7.3       ``stop[55]``
1.0 GHz    +71.9, +225.9, +271.6    +22.4, +20.5, +5.9       ``decision_q[13]``
=========  =======================  =======================  ===============

Whole sign-off runs with ``--record``::

    SIGNOFF PASS ecs-1.8: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    SIGNOFF PASS ecs_g1000-1.8: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

=========================================  ==============  ==============  ==============  ==============
Figure                                     937.5 MHz, 1.7  937.5 MHz, 1.8  1.0 GHz, 1.7    1.0 GHz, 1.8
=========================================  ==============  ==============  ==============  ==============
Power at SS, workload (80 and 86 mW)       61.2 mW         61.0 mW         65.0 mW         65.3 mW
Setup at SS                                +70.1 ps        +63.4 ps        +23.9 ps        +22.4 ps
Hold at FF                                 +8.3 ps         +7.3 ps         +11.0 ps        +5.9 ps
Port register skew                         12.0 ps         12.4 ps         10.7 ps         10.7 ps
Insertion delay, latest sink (350 ps)      266.9 ps        273.5 ps        286.0 ps        269.6 ps
Skew with the SRAMs (80 ps)                56.3 ps         62.0 ps         44.4 ps         42.9 ps
Hold buffers (10%)                         1.22%           1.50%           1.61%           1.52%
Static IR drop (3%)                        1.57%           1.56%           1.67%           1.66%
Cells, synthesis                           83,391          83,593          86,230          84,088
Standard-cell area                         14,600 um2      14,725 um2      14,922 um2      14,859 um2
=========================================  ==============  ==============  ==============  ==============

The mutant draw kept 29 of 30 and 19 of 20, with one new survivor in the
stop decoder: bit 1 of group 5's decision register inverted in its compare
(``rtl/ecs_rate_adapt.sv:109``), which moves the a + 2 hold from queues 160
to 191 onto their neighbours. The locked bench stops queue 43 alone, so it
can't see it. The project's own bench, ``tb/ecs_stop_tb.sv``, stops each of
the 256 queues on its own pick cadence by a report and by a queue-state
write. ``make stop-queues`` passes (1,024 trials, 512 of 512 last credits
in a + 5, 1,280 of 1,280 un-stops in u + 9), ``make stop-queues-bad`` on
that mutant fails on queues 160 to 191 and no others, and on the RTL of
release 1.7 the bench fails on all 256 queues. The mutant still survives
sign-off's draw, whose bench list is locked.

Not run here: the hand-made mutants of the testbench notes, and the
project checks' figures, which run 35 gives for the release build.
