ECO changes
===========

A release after 1.0 is made by ECO on the routed database of release 1.0,
so that the clock latency at the port registers, which the neighbours time
against, stays as it was. The frozen RTL in ``rtl/`` and the flow that
builds release 1.0 are not changed. Each change has a folder here:

================= ==============================================================
File              Contents
================= ==============================================================
``change.patch``  the change to ``rtl/``, ``sim/``, ``tb/``, ``model/`` and
                  ``design.json``, for ``patch -p1``
``registers.txt`` name patterns of the registers whose next state the change
                  alters, one a line
================= ==============================================================

``make RELEASE=1.1 ...`` (the default) works in ``build/ecs-1.1``:

- the patch is applied to a copy of the sources in ``source/``, whose
  ``design.json`` points at the copied files;
- the changed RTL is synthesized with the script of release 1.0;
- ``scripts/eco_patch.py`` compares the final netlist of release 1.0 with
  that synthesis by simulation over random register and port values, stops
  if a register outside the list has changed, and writes the edit list:
  every listed register's new input cone, copied whole from the synthesis
  down to registers, macros and ports, and the registers that the change
  adds;
- ``flow/eco.tcl`` applies the edits to the routed database of release 1.0,
  removes the gates that then drive nothing, places the new cells in free
  sites with every start cell locked, hangs new registers on the nearest
  clock leaf and into the scan chains, repairs timing where the change
  reached, destroys the wires of the nets whose pins changed, routes
  incrementally and fills again;
- the final views, hand-off and checks of release 1.0 then run on the result.

A change may also hold ``fixes.txt``, timing fixes taken from sign-off's
paths as lines ``size INSTANCE CELL``, which are appended to the edit list.
A resized cell is not locked, so legalization may move it. The stage was
tried once with a single such line on the base layout: the buffer was
resized and moved by one site, and repair on global-route parasitics added
195 buffers although no path failed, so a timing-only fix still costs that
churn. Release 1.1 has no such file.

The sign-off configuration ``signoff/ecs-1.1.toml`` has the same limits,
and its ``[frozen]`` table names the final DEF of release 1.0 as the start.
``make signoff RELEASE=1.0`` builds and signs off release 1.0 alone.
