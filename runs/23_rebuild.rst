Release 1.4 built by the whole flow, development
================================================

After the ECO of run 21 did not close, release 1.4 was built from its RTL
by the flow of release 1.0 (``REBUILT`` in the Makefile), on the frozen
outline and floorplan, with the spare clusters added to the routed layout
by the ECO stage with an empty edit list. Sign-off judges it against the
final DEF of release 1.3 with ``[frozen]`` keeping the outline, pins, pin
order, ports and the layers M8, V8 and M9.

Trials
------

=====  ==============================================  ==============================================
Trial  What happened                                   Change that followed
=====  ==============================================  ==============================================
1      The spare stage stopped: "spare cover beyond    The cover pass kept its limit in a variable of
       12.50 um after 4 rounds". The plan's reader     its own (the limit is kept doubled, like the
       set the shared cover variable in other units.   distances).
2      Flow and spares clean in about 4 minutes (0     The floorplan of a rebuilt release reads the
       router markers, +33.5 ps at SS in the flow's    pin section of release 1.0's floorplan DEF in
       own check, 129 clusters). Sign-off failed       place of placing the pins.
       ``frozen``: the pin placer had chosen the
       order again from the new netlist (197 pin
       shapes and 184 places in the order changed).
       Every other check that ran passed.
3      Pins equal to release 1.0. Flow: 0 markers,     None: this is the layout of run 24.
       +17.4 ps setup at SS and +9.3 ps hold at FF
       in its own check, 127 clusters. Sign-off with
       ``--record``: SIGNOFF PASS, 29 checks, and
       the project's checks passed.
=====  ==============================================  ==============================================

Sign-off of trial 3::

  PASS  equiv        6 of 6 items passed, 322 s
  PASS  frozen       7 of 7 items passed, 442 s
  PASS  mutants      2 of 2 items passed, 466 s
  PASS  slack        36 of 36 items passed, 780 s
  PASS  rtl          7 of 7 items passed, 852 s
  PASS  ir           2 of 2 items passed, 1200 s
  PASS  routing      6 of 6 items passed, 1375 s
  N/A   record       17 figures were written to runs/signoff.csv, not compared
  SIGNOFF PASS ecs-1.4: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

``frozen`` counted 10,421 cells added, 13,468 removed, 56,500 resized and
84,577 moved, and 105,698 nets rerouted, since every cell but the macros
and taps is placed anew; outline, pins, pin order, ports, M8, V8 and M9
have 0 changes. ``rtl`` rests 34 of 57,354 compare points (stage 3 gain
bits of the refill engines, behind the multiply) on 20,000 random cycles.

Not run in this development: a hold stop of the rebuilt flow (it has no ECO
stage to stop), and the ECO with held nets on the final patch with its 16
registers.
