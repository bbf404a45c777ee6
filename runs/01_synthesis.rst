Run 1: first synthesis of the full RTL
======================================

The first synthesis of ``ecs`` read all units of ``rtl/`` with the default
``PROFILE_ENTRIES`` of 32, at the slow corner with LVT and RVT cells, registers
kept by name and the functional constraints (``constraints/ecs_func.sdc``).
The units were not committed yet. Run 3 repeats it on commit ``c06dcf2``,
where ``PROFILE_ENTRIES`` is 16.

Result
------

=====================  ============  ============  ============
Figure                 Planned       Run 1 (32)    Run 3 (16)
=====================  ============  ============  ============
Cells                  about 49,000  83,996        82,249
Registers              about 8,800   18,985        18,473
Standard-cell area     about 7,150   12,101 um2    11,747 um2
Macro area             12,360 um2    12,359 um2    12,359 um2
Clock gates            (none given)  136           120
=====================  ============  ============  ============

The synthesis estimate meets the 1066.7 ps clock with 2 ps to spare::

  Note: [FLOW-040] 83996 cells, 18985 of them registers, area 24460.5; the clock
  of 1067 ps is met with 2 ps to spare, by an estimate of the layout

Registers by unit in run 3 (bits with a flop):

========================  ================
Unit                      Registers
========================  ================
16 balance banks          8,464 (529 each)
2 source round-robins     2,974
shaper and refill         2,428
configuration registers   2,306
rate adaptation           1,403
request dispatch          449
credit output             199
ingest, lanes, reset      250
========================  ================

Diagnosis
---------

The design is 1.7 times the planned cell count, and the registers are more
than twice the plan. Run 3, at 16 entries and with the units' later fixes,
has only 1,747 fewer cells, so the parameter cannot bring the total to the
plan. The balance banks alone hold more registers than the
plan gave the whole block.

The outline therefore follows the real area. The floorplan keeps 52%
utilization of cells plus macros, and widens the core beyond the bank rows
when the height would otherwise exceed the width. Run 3 gives 220.32 x
213.84 um (aspect 1.03) in place of the planned 220 x 171 um.

Synthesis also warns of reads that can pass the end of an array, where
simulation gives x (``ecs_config_regs.sv`` line 191 in run 3). The equivalence job sees these in the reference's
findings and runs with ``golden_x: dont_care``.

Not checked here: any area saving in the RTL.
