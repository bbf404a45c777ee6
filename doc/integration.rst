Integration notes
=================

``ecs`` is a flat hard block with one clock, ``clk``, and one synchronous
reset, ``rst_n``. It is delivered as a routed database, GDS, LEF, Liberty
views at the slow, typical and fast corners, the final netlist, SPEF and the
SDC of both modes.

Pins and budgets
----------------

======================== ======= ================================================
Pins                     Edge    Budget in mode ``func``, from the mean clock arrival
======================== ======= ================================================
``depth_*``              west    425 ps input and output
``req0_*``, ``req1_*``   east    530 ps input and output
``crd_*``                east    530 ps input and output
``clk``                  south   mid-south, from the chip spine
``rst_n``, ``scan_*``    south   530 ps in ``func``; 40% of the period in ``shift``
======================== ======= ================================================

Inputs are timed with a BUFx2_ASAP7_75t_R driver and outputs with 10 fF.
Minimum delays are zero on every port. Signals use M1 to M7; M8 and M9 carry
power, and the block's supply pins are on M9.

Clock
-----

The neighbours time their port flops against our insertion delay, which is
capped at 350 ps at every flop and SRAM clock pin at the slow corner, with
80 ps of skew. The clock latency at each port register, at each corner, is
listed below once the clock tree is built. Until then no figure is given.

Reset and test
--------------

- ``rst_n`` must be low for at least 4 cycles. The readies fall at the first
  edge that samples it low and rise again 256 to 270 cycles after it is
  released, once every memory has been cleared.
- In mode ``shift`` (100 MHz) ``scan_en`` is high and the 16 chains run
  from ``scan_in[i]`` to ``scan_out[i]``. The SRAMs are not on the chains.
  ``scan_en`` is low in mode ``func``.
