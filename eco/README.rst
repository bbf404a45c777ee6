ECO changes
===========

Release 1.0 is built by the whole flow. Releases 1.1 to 1.3 are made by
ECO on the routed database of the release before, so that the clock tree,
and with it the latency at the port registers that the neighbours time
against, stays as it was. Release 1.4 is built by the whole flow again, on
the frozen outline, pins and floorplan, and release 1.5 is its 1.0 GHz
grade, built the same way (below). Release 1.7, which gates the SRAM
clocks, is built by the whole flow in both grades, ``make RELEASE=1.7`` in
``build/ecs-1.7`` and ``make RELEASE=1.7 GRADE=g1000`` in
``build/ecs_g1000-1.7``. Its floorplan takes the pins from the view of its
grade's layout in release 1.6 in ``signoff/frozen/``, which sign-off's
frozen check also reads, so that it needs no older release built first.
``make frozen-views RELEASE=1.6`` writes the views again from a build of
release 1.6 and fails where they differ. Release 1.8, which holds the
class pick from the second cycle after a stop's report, is built the same
way on the same views, in ``build/ecs-1.8`` and ``build/ecs_g1000-1.8``,
and compares its port registers with the tables of release 1.7 that
``make frozen-views RELEASE=1.7`` (with ``GRADE=g1000`` for the grade)
wrote. No ECO script or patch was made for it. ``rtl/``, ``sim/``, ``tb/``, ``model/`` and
``design.json`` hold the newest release. Each change has a folder here,
named after the release that it makes:

================= ==============================================================
File              Contents
================= ==============================================================
``reverse.patch`` the change taken back: applied with ``patch -p1`` to a copy
                  of the sources of this release, it gives those of the
                  release before, written by ``scripts/reverse_patch.sh``
``registers.txt`` name patterns of the registers whose next state the change
                  alters, one a line; ``ties PATTERN`` marks registers that
                  change through the identification tie cells
``spares.txt``    the spare cells that the change adds, if any
``fixes.txt``     timing fixes, if any, as lines ``size INSTANCE CELL``
================= ==============================================================

Building a release
------------------

``make`` builds the newest release, and ``make RELEASE=1.1 ...`` or
``make RELEASE=1.0 ...`` an older one. For an older release the sources are
copied to ``source/`` in its build folder and the reverse patches of every
newer release are applied, newest first; the copy's ``design.json`` points
at the copied files. The 1.0 sources made so equal those of its own commit,
and the rebuilt layouts of 1.0 and 1.1 equal those of their releases.

For a release made by ECO (1.1 to 1.3), in ``build/ecs-X.Y``:

- the RTL is synthesized with the script of release 1.0;
- ``scripts/eco_patch.py`` compares the final netlist of the release before
  with that synthesis by simulation over random register and port values,
  stops if a register outside the list has changed, and writes the edit
  list: every listed register's new input cone, copied whole down to
  registers, macros and ports, the registers that the change adds, and the
  tie moves of ``ties`` registers;
- ``flow/eco.tcl`` applies the edits to the routed database of the release
  before, removes the gates that then drive nothing (never a tie or a
  spare cell), adds the spare cells, places new cells in free sites with
  every start cell locked, hangs new registers on the nearest clock leaf
  and into the scan chains, destroys the wires of the nets whose pins
  changed, routes incrementally and fills again;
- the final views, hand-off and checks of release 1.0 then run on the
  result, with the project's spare report from release 1.2 on.

Identification value
--------------------

Each bit of the identification register is its own tie cell, and its value
is changed in metal. Random simulation can't see such a change, because the
register is read at one address only. For a ``ties`` register the script
finds the bits whose tie changed value against the synthesis of the release
before, requires that the new cone holds that tie and no other, and moves
every tie-driven gate input of the layout's cone to the other value. Repair
on release 1.1 had given each of those inputs a tie cell of its own, so
there may be more than one. The stage connects each input to the nearest
laid-out tie of the new value; the tie that it leaves keeps its place with
its output open. The equivalence check of the final netlist against the new
synthesis is the proof.

Repair
------

Release 1.1 was repaired on global-route parasitics ahead of routing. That
added 455 cells, many where no path failed, and its rebuild still does so in
order to give the released layout.

From release 1.2 the stage repairs nothing by itself. It routes the change,
writes the database, extracts the parasitics and times setup at the slow
corner, hold at the fast one and the electrical limits. When nothing fails,
as for release 1.2, the layout is final and no repair cell is added. When a
path fails the stage stops with the reports in ``eco/reports``, and the fix
is written into the change's ``fixes.txt``, taken from those reports or
from sign-off's paths, before the stage runs again. A resized cell is not
locked, so legalization may move it. That input was tried once, with a
single line on the layout of release 1.0, before the stage stopped
repairing by itself.

The stage's check after routing reads the router's own extraction, not the
one of the final stage and sign-off, and we keep it for the margin it
gives. Timed on both extractions with the same constraints and reference
register, the endpoints within 60 ps of failing at SS lose this much slack
on the router's (setup, routed layouts of 1.4 and 1.5):

=================  =======  =====================  =====================
Class              Release  Ends                   Router's less final,
                                                   mean (least, most) ps
=================  =======  =====================  =====================
flop into SRAM     1.4      59                     -7.7 (-11.3, -5.4)
flop to flop       1.4      4                      -7.1 (-10.2, -4.6)
flop into SRAM     1.5      42                     -4.1 (-11.4, -1.8)
flop to flop       1.5      5                      -10.2 (-12.0, -5.4)
input port         1.5      1                      +0.9
=================  =======  =====================  =====================

The worst setup slack reads 18.5 ps against 28.0 ps on release 1.4 and
25.4 ps against 27.5 ps on the grade. So a change that passes the stage has
some 2 to 12 ps more at sign-off on its internal paths. Input port paths
have no such margin, and sign-off judges them.

Metal-only change (release 1.3)
-------------------------------

Release 1.3 adds the configuration status register (0x0F4) and changes the
identification value to 0x0EC5_0103 without touching the base layers. Every
cell, its place and the fill stay as release 1.2 left them, and the logic is
built from the spare cells by rewiring alone. ``edits.txt`` in the change
folder is written by hand. It names every spare that it uses, every
connection that it makes and every pin that it moves from one net to
another, with a comment on what each group computes. The function is
decoded from the packet register's address, space and write bits at the
strobe, as the RTL does, and the read data term goes into the second input
of the gate that drives ``cfg_rdata[0]``.

The status flop is the spare SDFH of cluster 97. Its clock pin goes to the
leaf net of the nearest register, a free-running read-data flop of the class
refill, and its scan enable and chain place are those of that register, so
the chain of ``scan_in[13]`` grows by one flop to 1,156, the length of the
longest chains. The identification bit goes back to the TIEHI cell that
release 1.2 left with an open output.

The flop takes the name of the RTL register
(``u_config_regs.status$_SDFFE_PP0P_``), because the equivalence check pairs
registers by name. The name is in no mask.

The stage runs in three router sessions and a script:

- ``flow/eco_rewire.tcl`` reads the routed database of release 1.2 and
  applies the edits. It stops if a named cell or pin is missing, a ``connect`` finds its pin
  on anything but the cluster's tie net or open, a ``move`` finds its pin on
  another net, a new net lacks a driver or a load, or any cell was added,
  removed, resized or moved. The wires of every net whose pins changed are
  destroyed and the layout is written as DEF.
- ``flow/eco_hold_route.tcl``, a scratch session, reads that DEF and makes
  every other routed net special, with its wires and vias as fixed special shapes. The router then sees them
  as obstructions and routes only the changed nets, on M2 to M4 for signals
  and for the clock leaf. The scratch layout is never kept.
- ``scripts/splice_def.py`` copies the routed wiring of the changed nets
  into the DEF of the first session. It stops if any other net, cell, pin or
  special net differs from release 1.2's final DEF, and it lists the metal
  and via layers on which the changed nets had or have wires.
- ``flow/eco_load.tcl`` reads the spliced DEF, writes the routed database
  and checks timing after extraction as the stage of release 1.2 does.

A change made in metal alone has no synthesis-derived edit list, so
``scripts/eco_patch.py`` does not run for it. ``registers.txt`` still names
the registers that the change alters, and the equivalence check of the
final netlist against the 1.3 synthesis is the proof that the edits compute
them.

Three taps are nets with wires on M5: address bit 5 and the pending flag
have no net below M5 near the configuration logic, and address bit 7 is
taken at its flop's output, since its nets below M5 lie three repeaters
later, too late for the clear path. These nets are rerouted in full on M2 to
M4 and their M5 wires go. Every layer from V5 up is unchanged, which
sign-off proves with ``[frozen]`` ``base_layers`` and ``layers``.

Release 1.4, built again
------------------------

Release 1.4 changes the allowance logic of all 256 queues, and the ECO
on release 1.3 did not close, so it is built by the whole flow from its RTL
on the frozen outline, pins and floorplan (``REBUILT`` in the Makefile). Its
folder still holds the reverse patch to 1.3 and the register list, and its
sign-off configuration keeps the outline, the pins, their order, the ports
and the M8 and M9 power mesh against release 1.3's final DEF.

``make patch-size`` writes the patch that an ECO would need, for the run
record: ``scripts/eco_patch.py --minimal`` matches every net of the new
synthesis in a changed register's cone to a laid-out net of equal value
(confirmed on a second pattern set and on equal support) and copies only
the gates without one. Among equal nets it takes one of the register's old
cone, then the least loaded one, so that a buffered net such as a reset
keeps its tree. Before writing the edit list it simulates the patched
netlist again over a third pattern set at every register, macro input and
output. New cells and nets are named ``eco14_cell_N`` and ``eco14_net_N``.

After routing, the ECO stage with an empty edit list adds the spare
clusters of release 1.2's plan (``spares.txt`` of that folder), and then
adds clusters where a kind is still more than the plan's cover (25 um)
from a placed cell, measured as the spare report does, until none is.

Release 1.5, the 1.0 GHz grade
------------------------------

Release 1.5 has the sources of release 1.4 and no folder here, since it
changes no source. It is the grade ``ecs_g1000``, built by the whole flow
like 1.4 (``REBUILT``), with ``GRADE=g1000`` and ``CLOCK_PERIOD=1000``,
which the Makefile sets for it and exports. The functional SDC reads the
period, and the grade's block at the end of ``flow/settings.tcl`` changes
the clock tree. Every stage hashes the grade and the period with its
inputs, so the grade's build folder (``build/ecs-1.5``) never mixes with
that of 1.4. Its sign-off configuration, ``signoff/ecs_g1000.toml``, keeps
the outline, the pins, their order, the ports and the M8 and M9 power mesh
against release 1.4's final DEF, so ``make signoff`` builds release 1.4
first, as the base of 1.5.

Release 1.6, bench and hand-off views
-------------------------------------

Release 1.6 changes the bench, the model and the hand-off views, and no
RTL. Its folder holds only the reverse patch of ``tb/``, ``model/`` and
``design.json``, so that ``make RELEASE=1.5`` and every older release build
and sign off with the bench that release 1.5 had (for release 1.4 that is
1.5's bench list, which runs ``banks`` on seed 2 and ``order`` on seed 3,
where 1.4's ran both on seed 1). Release 1.6 builds no layout of its own.
``make signoff`` builds release 1.4 and the grade (release 1.5) by the
whole flow, and signs off both layouts with the bench of 1.6
(``signoff/ecs-1.6.toml`` and ``signoff/ecs_g1000-1.6.toml``).

Spare cells
-----------

``spares.txt`` lists the cells of one cluster and where clusters go: one per
square of a grid over the core outside the macros, one more per square of a
finer grid holding enough cells of a unit named there, and then one at each
group of cells that is still farther than the cover distance from every
cluster. Each cluster's inputs are tied low by its own TIELO cell, every
output is left open, and the cells are locked and set dont_touch. Their
names start with ``spare_``. The specification gives the plan and the
reasons, and how a fix takes a spare into use.

The sign-off configuration of each release has the same limits, and its
``[frozen]`` table names the final DEF of the release before as the start.
