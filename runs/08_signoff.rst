Runs 8 and 9: whole sign-off of the routed block
================================================

The sign-off command ran every check on the layout of run 7 (RTL of commit
``8562f27``), in both modes, at SS, TT and FF, with parasitics it extracted
itself. Each run took 24 minutes.

Run 8 failed two checks:

::

  FAIL  structure    5 of 6 items passed, 48 s
          fail unread_input: 40 unread inputs not listed under [[allow]] what = "unread_input":
          depth_data[44], depth_data[45], req0_data[16], req0_data[17], req0_data[18] and 35 more
  ERROR record       0 of 1 items passed, 0 s
          error run: runs/signoff.csv has no row for ecs: run once with --record, and commit it

The 40 inputs are the bits that the packet formats leave unused (bits 45:44
of a depth packet, bits 31:16 and 47:45 of a request), which the
specification says are ignored. They are now listed under ``[[allow]]`` with
that reason. Nothing else failed.

Run 9, with the list and ``--record``, passed:

::

  PASS  slack        36 of 36 items passed, 727 s
  PASS  drc          3 of 3 items passed, 772 s
  PASS  ir           2 of 2 items passed, 1058 s
  PASS  routing      6 of 6 items passed, 1274 s
  PASS  clocks       10 of 10 items passed, 1382 s
  SIGNOFF PASS ecs: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

==============================  =======================  =====
Figure                          Run 9                    Limit
==============================  =======================  =====
setup slack, SS / TT / FF (ps)  +53.4 / +227.9 / +294.4  0
hold slack, SS / TT / FF (ps)   +21.2 / +15.1 / +9.1     0
clock latency, mean (ps)        246.8                    350
clock skew at registers (ps)    27.3
port skew (ps)                  9.1                      30
clock slew (ps)                 28.5                     60
static IR drop                  1.57%                    3%
power (mW)                      106.8
router markers                  0                        0
==============================  =======================  =====

The sign-off command's skew counts the registers only. The project's clock
report, with the SRAM clock pins included, gives 59.1 ps at SS. The macro
power in the command's figure comes from the macros' Liberty; the IR check
adds the specification's 1.5 mW and 1.2 mW a macro. Not judged by the
command and covered by the project's checks: insertion delay at every sink,
the hold-buffer share (0.99%), the SLVT share (5.8%) and the scan shift
through all 16 chains. Figures that rest on the SRAM views are estimates,
since those views are typical-only.
