ECO of release 1.4 on release 1.3, development
==============================================

Release 1.4 removes the refill window of the class allowances (design review
R7-1). This run tried to make it by ECO on the routed layout of release 1.3
(DEF sha256 ``495a5d5e...``), as the change's plan asked, and stopped when
the patch and its repair had grown past 5% of the cells with the route
still open. Release 1.4 was then built by the whole flow (run 23).

Size of the change
------------------

============================================  ===================
Figure                                        Value
============================================  ===================
synthesis of 1.3 / 1.4                        86,638 / 83,116 cells
registers of 1.3 / 1.4                        18,490 / 18,506
1.4 cells without an equal net in 1.3         14,824
1.3 cells without an equal net in 1.4         17,935
registers whose next state changes            870, and 16 new
minimal patch (``make patch-size``)           4,039 cells with the 16 registers
old cells swept by the patch                  4,122
============================================  ===================

The synthesis difference is much larger than the patch, because synthesis
restructures logic far from the change from one run to the next; the patch
reuses every laid-out net whose value equals a net of the new cone. It
rebuilds the next-state logic of each of the 768 allowance bits, four to
five gates a bit. The free spares (1,856 over the die, about 300 gates in
the clusters beside the shaper and refill engines) could carry less than a
tenth of it, so the patch uses none and goes into free sites.

Trials
------

=====  ==============================================  ==============================================
Trial  What happened                                   Change that followed
=====  ==============================================  ==============================================
1      Whole-cone test patch (5,821 cells) routed      The patch script learnt to copy only gates
       with every other net held: 10,447 nets to       without an equal laid-out net.
       route, 90,642 held. New cells whose pins held
       metal shut in were placed again five times;
       three router calls then left 33,259, 28,222
       and 26,716 markers. A subset of 8 registers
       (1,961 cells) still left 2,077.
2      Minimal patch (3,373 cells), held nets: 7,327   Routed with neighbours free, as releases 1.1
       nets to route, and the router stopped on a      and 1.2 were.
       pin that held metal shut in (``DRT-0073``).
3      Routed in 67 s, no repair: setup -1,175.6 ps    Among equal nets the script takes one of the
       at SS. Every new gate took the same leaf of     register's old cone, then the least loaded.
       the reset tree (961 ps on one INVx1), and
       slews reached 2,789 ps.
4      Setup -754.1 ps, 727 slew violations. The       RTL: a pick in the write cycle is charged one
       worst path ran from ``s3_address`` through the  cycle later from two new registers (R7-12).
       pick decode to the reload select of 128
       allowance registers.
5      Patch 4,039 cells. Repair at global route:      Each new cell kept one free site on either
       794 failing endpoints, 2,275 cells added, then  side, and the router got up to three calls.
       +13.6 ps setup and +6.5 ps hold there. The
       router left 819 markers after
       68 rounds, 597 of them in one 20 um square
       (x 20 to 40 um, y 80 to 100 um).
6      Repair 2,618 cells (6,657 with the patch, 6.8%  Stopped. Release 1.4 is rebuilt by the whole
       of the 98,407 cells of the 1.3 layout). The     flow on the frozen outline, pins and floorplan
       router left 286 markers after the first call    (run 23).
       and 286 after the second.
=====  ==============================================  ==============================================

The whole flow gave the same RTL a routed layout with no marker and +33.5 ps
of setup at SS in four minutes (run 23), against more than ten minutes a
trial here.

Not done: the ECO's timing was never measured on extracted parasitics after
a clean route, and its port latencies were never compared, because no trial
routed clean.
