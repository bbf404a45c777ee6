Run 10: closure after the outline freeze and the shaper change
===============================================================

Run 10 rebuilt the block from a clean clone of commit ``89a9194`` into an
empty build folder (``make handoff``, 7.4 minutes), then ran the whole
sign-off with ``--record`` (22.7 minutes) and ``make project-checks``.

What changed since run 9
------------------------

- The core and die are fixed numbers in the flow's settings, and the
  locked limits now hold the die between 49,000 and 49,010 um². The die is
  224.64 × 218.16 um = 49,007.5 um², as before.
- The pending row on the locked cell figure was removed: 98,000 is the
  planned size that the size check multiplies by 1.5, and the design's
  83,286 logic cells lie inside it.
- A new testbench run, ``uniform``, sends 512-byte requests to uniformly
  random queues and sources on both lanes. On the RTL of run 9 it measured
  0.9990 to 0.9998 credits per cycle over eight seeds, against the
  requirement of one. Every lost cycle was a port turn granted from
  eligibility two cycles old to a port whose only candidates had entered
  their refill, so the class pick found nothing:

  ::

    BUBBLE t=3273 port=23 cand=00000000 dem=01000000 allow=00011111 infl=00000000 bpos=1 room=1
    BUBBLE t=5602 port=10 cand=00000000 dem=11000000 allow=00111111 infl=00000000 bpos=1 room=1

  (a monitor in a scratch copy of the shaper, not committed: the demanded
  classes are exactly those whose allowance the refill has just cleared).
  The port pick's eligibility now leaves out queues whose refill read is in
  this or the next cycle (third review, R3-1). The run then measures 1.0000
  for all eight seeds, and sign-off has a goal of 1.0 on it.
- The run ``random +seed=2`` starts from random flops and memories with a
  reset of the minimum 4 cycles.

The sign-off report
-------------------

::

  PASS  slack        36 of 36 items passed, 812 s
  PASS  ir           2 of 2 items passed, 1139 s
  PASS  routing      6 of 6 items passed, 1325 s
  PASS  clocks       10 of 10 items passed, 1346 s
  PASS  goals        5 of 5 items passed, 0 s
  N/A   lock         (no lock folder was present, so nothing was compared)
  N/A   record       17 figures were written to runs/signoff.csv, not compared
  SIGNOFF PASS ecs: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

The lock check had nothing to compare in a clone outside the project's
usual folder; ``signoff run --only lock`` on the working checkout passed
with the new limits. The record check wrote the figures that
``runs/signoff.csv`` now holds.

================================  =======================  =======================
Figure                            Run 9                    Run 10
================================  =======================  =======================
setup slack, SS / TT / FF (ps)    +53.4 / +227.9 / +294.4  +35.3 / +233.5 / +300.0
hold slack, SS / TT / FF (ps)     +21.2 / +15.1 / +9.1     +20.2 / +12.8 / +6.9
latest sink, SS (ps)              264.9                    269.4
skew with SRAMs, SS (ps)          59.1                     58.7
hold buffers, share of cell area  0.99%                    1.22%
static IR drop, VDD               1.57%                    1.54%
power at SS (mW)                  106.8                    106.9
synthesized cells                 82,820                   83,407
standard-cell area (um²)          14,256                   14,321
wire length (um)                  673,405                  711,972
credits per cycle, uniform run    not run                  1.0000
coverage, lines / branches        99.8% / 99.1%            100% / 99.4%
mutants caught, all / control     29 of 30 / 19 of 20      28 of 30 / 19 of 20
================================  =======================  =======================

The worst setup path at SS is now inside bank 14 (``request_count`` to
``gather_bytes``), not in the changed logic; the new placement moved it,
and it keeps 35 ps. The worst hold path is in the south refill engine
(``s3_gain`` to the scan input of ``s2_word``) at +6.9 ps at FF. The mutant
draw moved with the change and a third survivor appeared, the bank-room
term of the port pick's eligibility; it is listed in the testbench notes.

``make project-checks`` passed on the final layout of this run, 8 of 8 in
6 minutes: insertion at most 269.4 ps (flops) and 249.4 ps (SRAMs) at SS,
skew 58.7 ps with the SRAMs, hold buffers 1.22% of the cell area, SLVT 7.3%
of the cells, all 16 chains shifting, the four-state reset of the routed
netlist, and each check's bad case refused.
