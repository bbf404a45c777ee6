Run 29: make signoff RELEASE=1.4 with the scripts of release 1.6
=================================================================

``make signoff RELEASE=1.4`` had not run since the scripts of release 1.5.
This run took a clean checkout of ``6a237c3`` (the scripts of release 1.6,
with the reverse patch of 1.6 written again) and an empty build folder.
It rebuilt releases 1.0 to 1.3, built release 1.4 from the sources that
the reverse patch of 1.6 gives (the RTL of release 1.4 and the bench and
model of release 1.5), wrote its hand-off views from the final extraction,
and exited 0 after 104 minutes::

    SIGNOFF PASS ecs-1.4: 30 passed; not applicable: antenna, rebuilt, levels, faults
    16 passed, 0 failed

The final DEF has run 24's checksum (``ea50bfe3549d93ed...``), and
sign-off's ``frozen`` check keeps outline, pins, pin order, ports and M8,
V8 and M9 against release 1.3's final DEF as before. Setup is +28.0 ps at
SS and hold +9.1 ps at FF. The bench list is release 1.5's (``banks`` on
seed 2, ``order`` on seed 3), not release 1.4's own (both on seed 1). With
it 29 of 30 and 19 of 20 mutants were caught (28 of 30 in run 24), with
lines 100% and branches 99.4%; numbers 17 and 109 survive.

The project checks now include the hand-off correlation, which gave the
figures of run 28 on the same layout (0.57 ps at most, 99.6 pF against the
router's 109.1 pF).
