Run 4: placement of the committed RTL
=====================================

The netlist of run 3 (commit ``c06dcf2``, ``PROFILE_ENTRIES`` 16) went
through floorplan, scan swap, power grid and placement with the make flow, at
SS with the functional constraints. Clocks are ideal and wires are estimated
from the placement. Run 2 did the same for the netlist of run 1 and came to
+19.7 ps.

Floorplan and scan
------------------

- The core is 220.32 x 213.84 um, at 51.7% utilization of synthesized cells
  and macros.
- The bank rows stand flush with the north and south edges. Each pair has a
  14 um channel, and the south row leaves 20 um at the middle for the clock,
  reset and scan pins.
- The bucket macros stand left of the centre and the demand macros right of
  it, with their pins facing the middle.
- All 18,473 flops were swapped to SDFH and stitched into 16 chains of 1,154
  and 1,155 flops after global placement.
- Placement added 142 input and 68 output port buffers. SLVT cells are 8.8%
  of all cells.

Timing at SS
------------

===================  ========  ========  ========
Point                WNS (ps)  TNS (ps)  Failing
===================  ========  ========  ========
Before setup repair  -148.9    -2512.8   168
After setup repair   +21.0     0         0
===================  ========  ========  ========

The first row is the repair's own view, which keeps a margin for the wires
to come. Hold with ideal clocks is +5.8 ps. Setup repair swapped 941 buffers
for 947 others, resized 48 cells (43 of them to another threshold) and swapped
pins on 24. The worst paths end in the port buckets of the shaper, after an
adder of full-adder and majority cells, and in the bank event queues::

  Startpoint: u_shaper.u_port_bucket.level[7][0]$_SDFF_PP0_
  Endpoint: u_shaper.u_port_bucket.level[7][17]$_SDFF_PP0_
      ...  _089725_/CON (FAx1_ASAP7_75t_L) .. _089740_/SN (FAx1_ASAP7_75t_R)
                             971.5   data arrival time
                             992.4   data required time
                              21.0   slack (MET)

  Startpoint: u_config_regs.g_port[12].word[0]$_SDFF_PP0_
  Endpoint: u_shaper.u_port_bucket.level[12][19]$_SDFF_PP0_
                              21.6   slack (MET)

  Startpoint: g_bank[14].u_bank.write_delta[37]$_DFF_P_
  Endpoint: g_bank[14].u_bank.u_events.entry[8]$_DFFE_PP_
                              21.8   slack (MET)

The placement checks found no unconstrained endpoint, no constraint that
matches nothing, no macro fault and no open supply pin. The placed netlist is
equivalent to the RTL with ``scan_en`` held low and the scan outputs removed.
The early sign-off run on the placed DEF passed its lock, placement, sdc,
constrained and exceptions checks (SIGNOFF PARTIAL, 77,474 timed endpoints).

Observations
------------

- The placer leaves the 14 um channels between paired banks nearly empty and
  puts the bank logic in the middle band. We keep it so, because the channels
  will hold the hold buffers in front of the memory inputs.
- Global routing on the placement shows no overflow (14.6% of the tracks).

Not checked: clock tree, hold at the fast corner, the shift mode and routing.
