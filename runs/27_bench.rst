Run 27: bench, model and hand-off views of release 1.6
======================================================

Release 1.6 keeps both layouts and changes what they are verified and
handed over with. The development runs below were made on the layouts of
release 1.4 and of the grade in development builds, whose final DEFs have
the checksums of runs 24 and 26 (``ea50bfe3...`` and ``eeb44d72...``), with
the sources of commits ``d68969d`` to ``dd3e4a2``. Bench runs were built with sign-off's
Verilator options.

Debit order in the model
------------------------

The model of release 1.5 applied a credit's debit when the credit was
output. On ``banks`` seed 24 a request accepted three cycles after the pick
was still on its way to the bank, so the model never saw the balance reach
zero and judged the class ready (review R8-6)::

    ERROR cycle 2238: credit of port 17 class 2 passes over class 1, which met every pick condition (last pick of the port class 0, pick in cycles 2234..2234, ...)
    1 errors
    BENCH FAIL

The RTL was read for the order, and the interface now states it
("Request and debit on one balance word"): a debit counts at its pick, a
request from four cycles after its acceptance at the earliest, and a
request that the pick has not seen acts after the debit, with the demand
bit either kept or cleared and set again. The model follows it. At each
debit it sets aside the requests that the pick may not have seen, and the
source's demand starts again at the first of them that lifts the balance
above zero.

================================================  ===============  ============
Run                                               Model of 1.5     Model of 1.6
================================================  ===============  ============
``banks`` seed 24                                 fail, 2238       pass
``banks`` 1 to 200, ``order`` and ``random``      (seed 24 fails)  all pass
1 to 120
hand-made mutants of release 1.4, their tests     caught           caught, same
                                                                   first error
================================================  ===============  ============

Faults caught on every seed
---------------------------

Three faults were caught only on chosen seeds or only by a design
assertion. Each now has a check written from the interface, and fails on
seeds 1 to 20 while the RTL passes them all (mutants built without
assertions, as sign-off builds its mutants):

================================  =====================================================  ===========
Fault                             Check                                                  Fails
================================  =====================================================  ===========
port view with the refill mask    ``stop_latency``: un-stop in u and stop in u + 3 in    20 of 20
of release 1.3                    each of the 128 refill phases, one credit in u + 9
reservation flag of slot 0 of     ``order``: 16 rounds, each one more request to a       20 of 20
the south round-robin held at 0   stopped queue of bank 8, then a fresh start of banks
                                  9 to 15
zero guard of the write-cycle     ``stop_latency``: zero tokens written after an         20 of 20
charge removed                    un-stop, in each refill phase; ``shaping`` too
================================  =====================================================  ===========

The bench list now follows a plan (testbench notes, Seeds). ``order`` runs
on seed 1 again, and ``banks`` keeps seed 2 because its one-bank phase then
loads a whole pair of the south half.

Demand-word reads
-----------------

A read-stream phase at the end of the one-half phase of ``banks`` keeps all
128 queues of ports 0 to 15 backlogged at rate 448 and sends reads of
demand words at several spacings. The bound for reads at least T cycles
apart, (73728/R + 309) T / (T - 37) cycles for T of 38 or more, is judged
at 256, 64 and 48 cycles; closer spacings are measured only. Seeds 1 to 20:

==============  ================  ====================  ============
Reads           Credits a cycle   Class wait (cycles)   Bound
==============  ================  ====================  ============
none            0.875             100 to 102            437
256 apart       0.875             101 to 110            555
64 apart        0.875             102 to 109            1124
48 apart        0.874             105 to 112            2069
16 apart        0.811             133 to 180            none
back to back    0.624             206 to 219            none
==============  ================  ====================  ============

With a bound of 100 cycles planted in a scratch copy, seed 2 failed on the
first window with reads (101 cycles and 5 turns of port 12).

Sweep
-----

Seeds 4 to 100 of every run of the bench list took 185 s at 8 threads
(1,164 runs, all passed), so the sweep runs seeds 1 to 450, about 15
minutes. The bad twin builds the bench on the port-view fault and must see
``stop_latency`` fail on every seed; it did, at cycle 22368 on seeds 1 to 3.

The twelve runs of the bench list take 15.7 s of simulation in all with the
new phases (15.0 s before), under sign-off's 40 s. With the bench of 1.6,
sign-off's function checks (``--only bench,coverage,mutants``) gave lines
100%, branches 99.4% (340 of 342), and 29 of 30 and 19 of 20 mutants caught.
Numbers 17 (the reservation arbiter) and 109 (the reset term of bank 8's
read enable) survive; the testbench notes give the argument for 109 and
list 17.

Final check against sign-off
----------------------------

The final check had timed the port paths with the router's own pick of the
budgets' reference register, made with both corners loaded. It now times
each corner with the register that OpenROAD picks for that corner alone on
the final extraction. On the grade's layout these are the registers that
sign-off picks (``queue[6]`` of the north pending buffer at SS,
``band[146]`` at FF). Flow less sign-off by class, for the endpoints within
60 ps at SS:

===================  ====  ======================  ======================
Class                Ends  Before, mean (range)    Now, mean (range)
===================  ====  ======================  ======================
flop into SRAM       48    -1.0 (-1.1 to 0.0)      -1.0 (-1.1 to 0.0)
flop to flop         7     -3.3 (-6.4 to 0.0)      -3.3 (-6.4 to 0.0)
input port to flop   1, 2  +13.3                   0.0 (-0.0 to 0.1)
===================  ====  ======================  ======================

Setup at FF now reads +220.6 ps in the flow as in sign-off (+229.6 before).

Hand-off views
--------------

The hand-off SPEF of every corner is now the final extraction, and the
Liberty models are written from it. ``make handoff-correlation`` times the
SS and FF models in a wrapper against the flat layout with the same port
constraints. Slack of the model less flat, in ps, worst of each group:

==================  ==========  ======  ======
Group               Check       1.4     1.5
==================  ==========  ======  ======
depth inputs        setup, SS   -0.43   -0.22
request inputs      setup, SS   -0.43   +0.05
``crd_ready``       setup, SS   -0.40   +0.02
control inputs      setup, SS   +0.06   +0.06
outputs (4 groups)  max, SS     -0.57   -0.42
depth inputs        hold, FF    -0.32   +0.01
request inputs      hold, FF    -0.30   -2.82
``crd_ready``       hold, FF    -0.05   +0.01
control inputs      hold, FF    -0.03   -0.02
outputs (4 groups)  min, FF     -0.17   -0.21
==================  ==========  ======  ======

The outputs row gives the largest of the four groups. The tolerance is
3 ps. The 2.82 ps on the grade comes from the router's timer, which wrote
the model: a falling ``A2`` of an ``AO32x1`` takes 17.5 ps there and
26.6 ps in OpenSTA, and single input bits are up to 9.5 ps pessimistic in
hold (review R9-6). The models written from the router's extraction, as
released with 1.5, were off by up to 8.3 ps in 5 of 16 groups. The final
extraction holds 99.6 pF on release 1.4 and 102.4 pF on the grade, the
router's 9.6% and 9.3% more.

The ECO stage keeps the router's extraction for its check after routing.
Its margin by class against sign-off's is in the ECO notes (2 to 12 ps on
internal paths, none on input ports).

Sign-off
--------

Development runs of the new configurations on the layouts of the
development builds, with ``--record``: ``signoff/ecs-1.6.toml`` gave SIGNOFF
PASS with 28 checks (setup +28.0 ps at SS, hold +9.1 ps at FF), and
``signoff/ecs_g1000-1.6.toml`` SIGNOFF PASS with 28 checks (+27.5 ps,
+8.3 ps). Both ran the bench of commit ``d68969d``; the function checks
above ran the bench of ``dd3e4a2``, and its figures for the record were
unchanged.

Not run here: the hand-off correlation of the typical model, and a bound
for demand-word reads closer than 38 cycles.
