ECO stage stop on a failing hold path, release 1.2
==================================================

Run 18 showed the ECO stage stop on a failing setup path. The stage times
hold at FF after routing too, and stops on a negative hold slack, but no run
had shown it. We gave the stage a bad input once more, this time for hold.

``make RELEASE=1.2 eco-stop-hold-bad`` copies ``constraints/ecs_flow.sdc``
to ``build/ecs-1.2/checks/bad/eco_hold`` and appends a hold uncertainty of
300 ps on ``clk`` (8 ps in the constraints). The stage then runs on the
final database of release 1.1 with the edit list and spare plan of 1.2, and
the target passes only if the stage exits non-zero with an error that names
hold at the fast corner and nothing else, keeps no database and leaves a hold
report whose worst path has negative slack. It is not one of the project
checks, and CI does not run it.

Run
---

The stage routed as for the release and stopped after extraction::

  ECO timing: worst setup slack at slow 22.0 ps
  ECO timing: worst hold slack at fast -285.0 ps
  Error: eco.tcl, 785 ECO: hold at fast (-284.99761962890625 ps) fails after routing; see build/ecs-1.2/checks/bad/eco_hold/reports
  worst hold path u_shaper.g_refill[1].u_class_refill.s3_gain[3]$_DFF_P_ to u_shaper.g_refill[1].u_class_refill.s2_word[45]$_DFF_P_, slack -285.0 ps
  the ECO stage stopped on the failing hold path, as it must

Setup at SS is the release's own +22.0 ps, so the stop came from hold
alone. The worst hold slack is the stage's own +7.0 ps at FF less the
292 ps of added uncertainty. The target took 105 s.

Not tried: a failing electrical limit, and a hold stop of the metal-only
stage of release 1.3, whose timing check is the same code.
