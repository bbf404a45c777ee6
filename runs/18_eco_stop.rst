ECO stage stop on a failing path, release 1.2
=============================================

From release 1.2 on the ECO stage repairs nothing by itself
(``ECO_REPAIR=failing``). After routing it writes the database, extracts the
parasitics and times setup at SS, hold at FF and the electrical limits. When
any of them fails it deletes the database and stops with an error, and the
reports stay behind. The release itself met timing at the first try, so the
stop had never run. We gave the stage a bad input once to see it stop.

Bad input
---------

``flow/eco.tcl`` now reads the flow SDC named by ``ECO_SDC`` when that is
set, and ``$sdc(flow)`` otherwise. The new target ``eco-stop-bad`` in
``tools/tools.mk`` writes a copy of ``constraints/ecs_func.sdc`` with the
clock period cut from 1066.667 ps to 900 ps, and a copy of
``constraints/ecs_flow.sdc`` that sources it, both in
``build/ecs-1.2/checks/bad/eco_stop``. The stage then runs on the base and
edit list of the release (the final database of 1.1 and
``build/ecs-1.2/eco/edits.txt``) with the spare plan of 1.2. Its reports and
its database go to the scratch folder, never to the release's route folder.
The target passes only if the stage exits non-zero, prints its "fails after
routing" error, leaves no database and writes a setup report whose worst path
has negative slack. It is not one of the project checks and CI does not run
it.

Run
---

Run 18 is ``make RELEASE=1.2 eco-stop-bad THREADS=4``, on the working tree
that became release 1.3 (the stage and its inputs as in release 1.2). The
stage printed::

  ECO timing: worst setup slack at slow -144.7 ps
  ECO timing: worst hold slack at fast 7.0 ps
  ECO: setup at slow (-144.7271270751953 ps) fails after routing; see build/ecs-1.2/checks/bad/eco_stop/reports

and the target closed with::

  worst setup path u_shaper.u_port_pick.pick_onehot[5]$_SDFF_PP0_ to u_shaper.u_port_pick.pointer[0]$_SDFFE_PP1P_, slack -144.7 ps
  the ECO stage stopped on the failing path, as it must

The worst path in ``reports/setup_slow.rpt`` runs through the port pick
cells that the ECO of release 1.1 added::

  Startpoint: u_shaper.u_port_pick.pick_onehot[5]$_SDFF_PP0_
  Endpoint: u_shaper.u_port_pick.pointer[0]$_SDFFE_PP1P_
         1240.0   data arrival time
   900.0  900.0   clock clk (rise edge)
         1095.2   data required time
         -144.7   slack (VIOLATED)

All ten paths of the report fail, at -144.7 to -141.4 ps. They end at the
same ten registers as the release's own report, where they have +22.0 to
+25.2 ps, so each slack moved by the 166.7 ps of the cut. Hold and the
limits are as in the release, and the scratch folder holds no database after
the stop.

=============================  ================  ==========
Figure                         Release 1.2       Bad input
=============================  ================  ==========
clock period (ps)              1066.667          900
worst setup slack, SS (ps)     +22.0             -144.7
worst hold slack, FF (ps)      +7.0              +7.0
electrical limit violations    none              none
routed database                written           deleted
exit status of the stage       0                 non-zero
=============================  ================  ==========

Run time
--------

The stage itself took 18 s. The make around it also rebuilt what the
changed ``flow/eco.tcl`` and the new release list touched: the ECO stage of
release 1.1 ran again (its routed database came out the same, so its final
stage did not run) and release 1.2 was synthesized again from its new
source folder, to the same netlist.

Not checked
-----------

- The stop on a failing hold path or on the electrical limits, since only
  setup was made to fail.
- That the 1.2 stage, run again with the new ``flow/eco.tcl``, gives the same
  database as before. The 1.1 stage did.
- Releases 1.0 and 1.1, where the target only says that the release has no
  stage that stops on a failing path.
- The error gives the slack unrounded. This is left as it is.
