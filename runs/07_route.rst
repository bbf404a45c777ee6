Run 7: routing, fill and final views
====================================

The tree of run 6 was routed by ``flow/route.tcl`` and written out by
``flow/final.tcl``, with signals on M2 to M7 and the trunk and branch nets
of the clock on M5 and M6. M8 and M9 carry only the supply mesh.

Global route
------------

Global routing ended without overflow, after two rounds that cleared the
1,493 tracks short on 1,347 gcell edges in the first routes::

  Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Congestion
  M4             1275561        274845           21.55%             0 /  0 /  0
  M6             1136467        210931           18.56%             0 /  0 /  0
  Total          8051961       1176209           14.61%             0 /  0 /  0

M4 is the fullest layer at 21.6% of its tracks. The tightest gcells, at
(82.1, 140.2) um, are filled to 119% of what detailed routing can take, and
0.4% of the die is over 100%. They lie over the north bucket macro, where
only the layers above its obstructions (M1 to M4) are left to the wires
that cross it.

On the global routes, with the flow constraints (``scan_en`` free), setup
was +36.8 ps at SS and hold +13.0 ps at SS and +4.6 ps at FF. No setup end
failed. Hold repair padded the ends that meet hold narrowly with 1,121
buffers (87.8 um2), which raised hold at FF to +9.3 ps. With the 691 of run
6, hold buffers take 141 um2, 1.0% of the standard-cell area. Antenna
repair found nothing, since the ASAP7 technology LEF has no antenna rules.

Detailed route
--------------

The detailed route took 11 s on 4 threads and ended clean::

  [INFO DRT-0199]   Number of violations = 7904.
  [INFO DRT-0199]   Number of violations = 1378.
  [INFO DRT-0199]   Number of violations = 462.
  [INFO DRT-0199]   Number of violations = 54.
  [INFO DRT-0199]   Number of violations = 26.
  [INFO DRT-0199]   Number of violations = 0.
  Total wire length = 673405 um.
  Total number of vias = 961716.

The first try gave the clock rule double width as well as double spacing.
The router warned that it could not draw the wide wires, and wrote 3,266 um
of those nets as tapered, at the least width and without the rule's
spacing. The width tables of the technology LEF allow 0.024 or 0.120 um on M5 and
0.032 or 0.160 um on M6, and nothing between, so a double-width wire is not
legal there. The rule now doubles the spacing alone, and only 7 um (pin
access) is tapered. The trunk and branch nets have 1,676 um on M5 and
1,506 um on M6, and 28 um on M2 to M4 next to pins.

Then 639,283 filler cells filled every gap in the rows, the taps stayed,
and the supply pins were connected again.

Final views
-----------

``flow/final.tcl`` writes ``ecs_final.odb``, ``.def`` and ``.v`` before
extraction, checks the wiring and counts the router's markers again, then
extracts with the platform's rules and times the functional constraints at
both corners. The GDS is merged by KLayout from the DEF, the kit's cell GDS
(LVT, RVT and SLVT) and the technology LEF, with full LEF paths so the vias
come through (1,055,258 via instances). Both memories have no GDS in the
kit and stay empty cells. The floorplan and scan check passes on the final
DEF: pins in place and 16 chains of 1,154 and 1,155 flops.

=========================  ================  ================
Figure                     Global route      Extracted
=========================  ================  ================
Setup WNS, SS              +36.8 ps          +46.5 ps
Setup WNS, FF              +245.0 ps         +287.9 ps
Hold WNS, SS               +24.1 ps          +21.3 ps
Hold WNS, FF               +9.3 ps           +9.5 ps
TNS, setup and hold        0                 0
Register latency, SS       255.6 ps mean     245.9 ps mean
Skew with SRAMs, SS / FF   68.9 / 40.1 ps    57.8 / 29.7 ps
Overflow                   0                 n/a
Router markers             n/a               0
Wiring faults              n/a               0
=========================  ================  ================

Latency at the end, from midpoints of early and late arrival::

  corner pins    count    early      min     mean      max     late     skew
  slow   flops   18473    217.9    236.6    245.9    264.1    285.6     27.6
  slow   macros     24    191.0    206.3    219.3    236.6    253.3     30.3
  slow   all                       206.3             264.1              57.8
  fast   flops   18473    140.6    151.8    161.6    172.1    185.2     20.3
  fast   macros     24    132.4    142.4    146.7    154.1    164.6     11.7
  fast   all                       142.4             172.1              29.7

Standard cells take 14,256 um2, and cells, taps and macros fill 57.0% of
the core. SLVT cells are 5.8% of 92,003 cells. The worst setup path runs in
a class refill engine (``s2_scale`` to ``s3_gain``), and the worst hold path
at FF is between two pick registers of the shaper.

Run times on 4 threads: tree and repair 79 s, routing 24 s, final views
and extraction 14 s, GDS 25 s. The make flow from floorplan to GDS takes
2.5 to 3.5 minutes, depending on the load of the machine.

Sign-off timing
---------------

The timing checks of the sign-off (slack, electrical, clocks, corners,
parasitics, sdc, constrained, exceptions) passed on the final DEF, 8 of 8,
with the verdict SIGNOFF PARTIAL since the other checks were not run. The
run took 19 minutes, most of it in the exception and constraint audit.

====================================  ==========  ==========  ==========
Figure (sign-off extraction)          SS          TT          FF
====================================  ==========  ==========  ==========
Setup slack, mode func                +53.4 ps    +227.9 ps   +294.4 ps
Hold slack, modes func and shift      +21.2 ps    +15.1 ps    +9.1 ps
Setup slack, mode shift               +5.55 ns    +5.68 ns    +5.75 ns
Mean clock arrival at the registers   246.8 ps    192.0 ps    162.9 ps
====================================  ==========  ==========  ==========

The sign-off gives 27.3 ps of clock skew, 9.1 ps of port skew and a clock
slew of 28.5 ps (limit 60 ps), over 77,474 timed ends. The worst setup
path is the refill path above. The worst hold path at FF is a scan
connection, ``u_shaper.pick_q[6]`` to the SI pin of ``pick_q[4]``, and the
worst output hold is ``req0_ready`` with +83 ps. The final netlist was also
proved equivalent to the RTL with ``scan_en`` held low, by the same job as
the placed netlist, run by hand.

Not checked here: KLayout DRC and LVS of the GDS, the routing, antenna and
placement checks of the sign-off, and static IR drop.
