Run 6: clock tree
=================

The placement of run 5 (commit ``8562f27``, +21.8 ps at SS) took its clock
tree in ``flow/cts.tcl``. The stage times SS and FF as two corners, on wires
estimated from the placement, with clock wires priced at M5's resistance and
capacitance.

The tree
--------

- A BUFx24 root stands at the clock pin (111.5, 2.2 um) and drives a single
  trunk net to a BUFx16f at (117.7, 95.6 um), next to the core centre
  (112.3, 109.1 um). It drives five branch buffers spread over the four
  quadrants.
- The tree has 814 SLVT buffers on 7 levels, 718 of them leaves. The 120 clock
  gates hang on it like registers, and the tree builder balances their
  registers against the rest.
- The 39 trunk and branch nets carry the rule ``clock_double`` (double
  spacing on M5 and M6) and route on M5 and M6 alone. Run 7 shows why the
  rule does not double the width.
- The 24 SRAM clock pins are taken off the clock before the tree is built.
  Afterwards each memory gets a BUFx8 beside its pins, and the buffer's
  input is tried on up to 8 tree nets within 110 um, of which the one that
  brings the memory nearest to the register mean less 30 ps is kept.

Result at SS, estimated::

  corner pins    count    early      min     mean      max     late     skew
  slow   flops   18473    231.6    252.9    260.3    284.9    307.3     32.0
  slow   macros     24    212.4    230.8    237.1    252.2    269.6     21.4
  slow   all                       230.8             284.9              54.1
  fast   flops   18473    149.6    161.2    170.6    186.5    200.1     25.3
  fast   macros     24    141.8    152.0    159.4    167.2    178.8     15.2
  fast   all                       152.0             186.5              34.5

The min, mean and max columns are midpoints of early and late arrival, and
early and late give the extremes with the derates. The memories are clocked
23 ps ahead of the register mean on average. ``report_clock_skew`` gives
186.5 ps, because it pairs registers with the clock pins of the clock gates,
which the tree reaches 142 ps before its last register. Those pins only time
the gating checks, which meet with the rest of setup.

Diagnosis
---------

Hanging the SRAM clock pins straight on tree nets, as first tried, spoilt
the tree. Each memory clock pin loads 25 fF, and the nearest nets were
branch nets, so whole subtrees slowed down. The latest registers came at
417 ps late arrival, where the tree builder had reported 310 to 329 ps, and
hold repair added 5,017 buffers::

  corner pins    count      min     mean      max   spread
  slow   flops   18473    260.7    297.9    417.0    156.2
  [INFO RSZ-0032] Inserted 5017 hold buffers.

A buffer for each memory keeps that load off the tree. With LVT cells the
register mean was 296 ps and the latest register 345 ps late, too close to
the 350 ps limit, so the tree uses SLVT buffers (mean 249 ps).

The memories then spread from 190 to 260 ps. Levels of the tree lie some
30 ps apart, and the tap buffer with its wire takes 45 to 65 ps, not the
25 ps first guessed, so a choice by one estimate lands a level off. Timing
each candidate net and keeping the best brought the spread to 21 ps. The
reach had to grow from 80 to 110 um, because the north bank row has only
late branch nets near its clock pins.

=======================  ============  ============  ============
Figure (SS, estimated)   First try     SLVT, guess   Run 6
=======================  ============  ============  ============
Tree cells               LVT           SLVT          SLVT
SRAM clock feed          tree net      tap buffer    tap buffer
Register mean            298 ps        249 ps        260 ps
Latest register (late)   417 ps        286 ps        307 ps
SRAM clock midpoints     n/a           190-260 ps    231-252 ps
Skew, SRAMs included     168 ps (1)    76 ps         54 ps
Hold buffers             5,017         595           691
Setup WNS after repair   -0.7 ps       +29.1 ps      +34.5 ps
Hold WNS at FF           +2.0 ps       +7.0 ps       +7.7 ps
=======================  ============  ============  ============

(1) least early to largest late arrival; the others are spreads of midpoints.

The tree of run 6 is 11 ps later than the SLVT trial, because its trunk no
longer has double width and the estimate prices the narrower wire. The
extracted layout of run 7 is 14 ps earlier again.

Repair
------

After the tree ``::clock_tree_built`` is set and ``constraints/ecs_flow.sdc``
is read again, so the port budgets count from a register at the mean
arrival. Setup repair then found 16 ends below 0, the worst a gating check
from ``scan_en`` at -19.4 ps (TNS -246 ps), and closed them. Hold repair at
both corners added 691 buffers, 53.4 um2 or 0.38% of the standard-cell
area:

======================  ==========  ==========
After repair            SS          FF
======================  ==========  ==========
Setup WNS               +34.5 ps    +234.4 ps
Hold WNS                +15.5 ps    +7.7 ps
TNS                     0           0
======================  ==========  ==========

Setup repair resized 34,501 cells, 27,080 of them to another threshold, and
rebuilt 1,655 cones of logic. SLVT cells fell from 8.0% of all cells after
placement to 5.8% in the final layout.

The make target proves the placed netlist alone. The final netlist, which
holds these repairs, was proved equivalent by hand in run 7. The shift mode
is timed only by the sign-off run of run 7.
