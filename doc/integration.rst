Integration notes
=================

``ecs`` is a flat hard block of 224.64 × 218.16 um with one clock, ``clk``,
and one synchronous reset, ``rst_n``. It comes in two timing grades of one
design, for the same place on the chip floorplan:

========================  ==========  ============================  ==============================
Grade                     Release     Clock in mode ``func``         Hand-off folder
========================  ==========  ============================  ==============================
``ecs``                   1.8         937.5 MHz (1066.7 ps)         ``build/ecs-1.8/handoff/``
``ecs_g1000``             1.8         1.0 GHz (1000 ps)             ``build/ecs_g1000-1.8/handoff/``
========================  ==========  ============================  ==============================

Both have the RTL of release 1.8, whose ports and registers are those of
release 1.4, the outline, pin shapes and order of release 1.0, and the M8
and M9 power mesh of release 1.4. Release 1.7 put a clock gate in front of
every SRAM clock pin, which cut the block's power by some 45 mW and is not
visible at the ports. Release 1.8 closes a queue's picks from the second
cycle after its stop report is registered, one cycle earlier than 1.7
(interface specification, latencies). Both grades are built again by the
whole flow from that RTL. They differ in their synthesis, placement and
clock tree, so each has its own views and its own latency at the port
registers (tables below), and each moved against release 1.7. ``make
signoff`` of a clean checkout builds both grades, fills both hand-off
folders and signs off both with the locked bench and model. The figures
here are those of that run (run 35 in runs/, commit ``5d37e7f``), equal to
the development builds of run 33.
``make signoff RELEASE=1.7``, ``1.6``, ``1.5``, ``1.4``, ``1.3``, ``1.2``,
``1.1`` and ``1.0`` still build and sign off older releases.

Software can tell the releases apart by register 0x0F0 of space 0, which
reads 0x0EC5_0104 in releases 1.4 to 1.8, 0x0EC5_0103 in 1.3, 0x0EC5_0102 in 1.2,
0x0EC5_0101 in 1.1 and zero in release 1.0. Release 1.4 serves the classes
of a port in round-robin order at every port rate, which release 1.3 did
not (design review R6-10). Software needs no change for it. The value
names the register map of release 1.4, which releases 1.5 to 1.8 keep, so
software cannot tell 1.7 or 1.8 apart by it: each is known by its commit and
the checksums of its final DEFs.

From release 1.3, bit 0 of register 0x0F4 of space 0 (configuration
status) is set by any configuration write that changed no register: an
address that the tables do not list, the identification register, the
read-only spaces 2 and 3, or spaces 5 to 7. Bring-up software should clear
it (write 1), write its configuration, and read it back: a 1 means that at
least one write went nowhere, typically through a wrong base address or
space, and the rates or thresholds it meant to set kept their old values.
Earlier releases read zero there, so the check is only meaningful once
0x0F0 has shown release 1.3 or later.

Delivered files
---------------

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - File
     - What it is and how it is made
   * - ``ecs_final.odb``
     - Routed database after fill, from ``flow/final.tcl``.
   * - ``ecs_final.def``
     - The same layout as DEF, with the special (supply) nets.
   * - ``ecs_final.gds``
     - Layout merged by KLayout from the DEF and the kit's cell GDS. The
       SRAMs have no layout in the kit and stay empty cells of their names.
   * - ``ecs_final.v``
     - Final netlist with scan, clock tree and repair buffers. Taps and
       fillers, which have no signal pins, are left out.
   * - ``ecs.lef``
     - Abstract with pins and obstructions on every used layer, written
       from the routed database.
   * - ``ecs_slow.lib``, ``ecs_typical.lib``, ``ecs_fast.lib``
     - Timing models at SS, TT and FF, each written in a session that
       loaded only that corner's Liberty, from the functional SDC without
       its driving cell (which the model would count into every arc), on
       the final extraction. The setup and hold arcs include the SDC's
       derates. Each clock-to-output arc has an early copy under an
       ``sdf_cond``. The clock-to-output arcs hold no derate and no arc holds
       the clock uncertainty, so the top's timing must apply both. ``make
       handoff-correlation`` compares the SS, TT and FF models with flat
       timing of the final layout.
   * - ``ecs_slow.spef``, ``ecs_typical.spef``, ``ecs_fast.spef``
     - Parasitics of the routed layout, extracted by the final stage as
       sign-off extracts. The kit has one set of extraction rules, so the
       three files are the same extraction.
   * - ``ecs_func.sdc``, ``ecs_shift.sdc``
     - Constraints of the modes ``func`` (937.5 MHz, or 1.0 GHz for the
       grade ``ecs_g1000``) and ``shift`` (100 MHz), written by
       ``flow/handoff_sdc.tcl``. They are the committed constraints with
       the grade's period and the port budgets' reference written out, so
       they need no file of the sign-off command (see below).
   * - ``latency_report.txt``
     - Clock arrival at every flop and SRAM clock pin at SS, TT and FF, the
       SRAM pins in a table of their own, the latest and earliest sink,
       skew with and without the SRAMs, and the hold-buffer share. Written
       by ``scripts/clock_report.tcl``.
   * - ``port_registers.rst``
     - Clock latency at the registers behind each input and ahead of each
       output, the table under "Clock" below.
   * - ``port_registers_change.txt``
     - The same table against the release before (for the grade, against
       release 1.4), and the largest change of latency at any sink, from
       ``scripts/compare_latency.py``.

The port budgets count from the clock arrival at the register clock pin
nearest the mean arrival at every corner loaded, and that pin is a
different one for each set of corners. The delivered SDCs tell the corners
apart by the ASAP7 library names that are loaded (``_SS_``, ``_TT_``,
``_FF_``) and take the pin picked on the final layout for that set, as
``Reference pin`` lines in ``views/sdc/handoff_sdc.log`` list them. With one
corner loaded and the clocks propagated, every port is timed exactly as the
committed SDC times it; ``make handoff-sdc`` checks this at SS and FF in
both modes. Note that in mode ``shift`` OpenSTA passes no rising edge
through the kit's ICG cells while ``scan_en`` is high, so the registers
behind a clock gate stay untimed unless the condition ``(ENA) + (!ENA *
SE)`` is removed from the ICG delay arcs of the SEQ libraries, as sign-off
does and as the hand-off does on copies of them.

The SRAM macros have typical-only Liberty views, which stand in at every
corner with a 10% derate in the SDC. Every figure that includes an SRAM arc
or an SRAM clock pin is therefore an estimate, and so are the Liberty
models' arcs that pass through an SRAM.

Pins
----

================================= ====== ========== ================================================
Pins                              Edge   Layers     Budget in mode ``func``, from the mean clock arrival
================================= ====== ========== ================================================
``depth_valid``, ``depth_ready``, west   M4, M6     425 ps input and output
``depth_data[63:0]``
``req0_*``, ``req1_*``            east   M4, M6     530 ps input and output
``crd_*``                         east   M4, M6     530 ps input and output
``clk``                           south  M5         mid-south, from the chip spine
``rst_n``, ``scan_en``            south  M5         530 ps in ``func``; 40% of the period in ``shift``
``scan_in[15:0]``,                south  M5, M7     as above
``scan_out[15:0]``
``VDD``, ``VSS``                  top    M9         vertical straps of 1.6 um over the full height
================================= ====== ========== ================================================

Inputs are timed with a BUFx2_ASAP7_75t_R driver and outputs with 10 fF.
Minimum delays are zero on every port. Signals use M1 to M7, and M8 and M9
carry only the supply mesh. Pin positions are in the DEF and the LEF.

Power
-----

``VDD`` and ``VSS`` are pins on M9: ten ``VDD`` and eleven ``VSS`` straps,
1.6 um wide at a pitch of 21.6 um, across the whole height of the block.
The grid below them runs M8, M7, M6 and M5 straps down to M1 and M2 rails,
with M5 straps over each SRAM's M4 supply pins.

Power at the workload run is 61.0 mW at SS at 937.5 MHz and 65.3 mW in
the grade (61.2 and 65.0 mW in release 1.7, 106.6 and 114.6 mW in release
1.6). The SRAMs take 46.3 and 49.2 mW of it: the power that their
Liberty views give at the workload's activity, plus the power that the
specification sets for IR analysis, 1.5 mW a single-port macro and 1.2 mW
a 1R1W macro at 937.5 MHz, scaled with the clock to 1.6 and 1.28 mW for the
grade. The static IR drop, computed by the sign-off command at that power
with the supply ideal along every M9 strap, is 1.56% on ``VDD`` and
1.49% on ``VSS`` at 937.5 MHz, and 1.66% and 1.59% in the grade (limit
3% per rail). The SRAM views are typical-only, so these figures are
estimates. The chip's bumps and any drop above M9 add to the drop.

Clock
-----

The neighbours time their port flops against our insertion delay, which is
capped at 350 ps at every flop and SRAM clock pin at SS, with 80 ps of skew.
The summary of ``latency_report.txt`` of the grade ``ecs_g1000``::

  SS latest sink      269.6 ps  g_bank[4].u_bank.read_data[60]$_DFF_P_/CLK
  SS earliest sink    226.7 ps  g_bank[3].u_bank.u_memory.u_macro/clk
  SS skew              42.9 ps with the SRAMs, 24.5 ps flops only
  TT latest sink      206.1 ps  g_bank[4].u_bank.write_delta[4]$_DFF_P_/CLK
  TT earliest sink    176.0 ps  g_bank[3].u_bank.u_memory.u_macro/clk
  TT skew              30.0 ps with the SRAMs, 20.3 ps flops only
  FF latest sink      172.4 ps  g_bank[4].u_bank.write_delta[4]$_DFF_P_/CLK
  FF earliest sink    147.3 ps  g_half[1].u_source_rr.u_demand.u_macro/wclk
  FF skew              25.1 ps with the SRAMs, 19.1 ps flops only

  Hold buffers: 2777 cells, 225.4 of 14858.9 um2, 1.52% of the standard-cell area

and at 937.5 MHz::

  SS latest sink      273.5 ps  g_bank[2].u_bank.read_delta[62]$_DFF_P_/CLK
  SS earliest sink    211.6 ps  g_half[1].u_source_rr.u_demand.u_macro/rclk
  SS skew              62.0 ps with the SRAMs, 34.4 ps flops only
  TT latest sink      208.2 ps  g_bank[2].u_bank.write_half$_DFF_P_/CLK
  TT earliest sink    160.7 ps  g_half[1].u_source_rr.u_demand.u_macro/rclk
  TT skew              47.6 ps with the SRAMs, 23.6 ps flops only
  FF latest sink      174.7 ps  g_bank[2].u_bank.write_half$_DFF_P_/CLK
  FF earliest sink    132.7 ps  g_half[0].u_source_rr.u_demand.u_macro/rclk
  FF skew              42.0 ps with the SRAMs, 22.5 ps flops only

  Hold buffers: 2703 cells, 220.3 of 14724.6 um2, 1.50% of the standard-cell area

The SRAM clock pins are tapped ahead of the flops on purpose, since the
SRAM inputs need 50 ps of hold: about 30 ps at 937.5 MHz and 15 ps in the
grade, whose SRAM write paths need the time more. From release 1.7 each
SRAM clock pin is driven by its clock gate and a buffer beside it, and the
gate's clock input is tapped from the register tree. The tables give the
clock latency at the registers that capture each input and launch each
output, that is the first registers in the port's cone. It is the late
rising arrival at their clock pins on the extracted layout, without
derates, and the bits of a bus are taken together.

Grade ``ecs_g1000``:

.. Generated by scripts/clock_report.tcl from ecs_final.def. Do not edit by hand.

====================  =========  =========  ==========  ==========  ==========
Port                  Direction  Registers  SS (ps)     TT (ps)     FF (ps)
====================  =========  =========  ==========  ==========  ==========
``crd_data[47:0]``    out        48         251 to 252  194 to 196  164 to 166
``crd_ready``         in         61         246 to 252  191 to 196  162 to 166
``crd_valid``         out        1          251 to 251  194 to 194  164 to 164
``depth_data[63:0]``  in         64         247 to 258  193 to 200  164 to 168
``depth_ready``       out        1          248 to 248  194 to 194  165 to 165
``depth_valid``       in         64         247 to 258  193 to 200  164 to 168
``req0_data[47:0]``   in         58         246 to 248  191 to 193  161 to 164
``req0_ready``        out        1          247 to 247  193 to 193  164 to 164
``req0_valid``        in         62         246 to 248  191 to 193  161 to 164
``req1_data[47:0]``   in         58         246 to 248  191 to 193  161 to 164
``req1_ready``        out        1          247 to 247  193 to 193  164 to 164
``req1_valid``        in         62         246 to 248  191 to 193  161 to 164
``rst_n``             in         5          247 to 251  193 to 194  164 to 165
``scan_en``           in         18506      245 to 270  186 to 206  153 to 172
``scan_in[15:0]``     in         16         252 to 262  193 to 199  160 to 166
``scan_out[15:0]``    out        16         246 to 267  191 to 202  161 to 169
====================  =========  =========  ==========  ==========  ==========

At 937.5 MHz:

.. Generated by scripts/clock_report.tcl from ecs_final.def. Do not edit by hand.

====================  =========  =========  ==========  ==========  ==========
Port                  Direction  Registers  SS (ps)     TT (ps)     FF (ps)
====================  =========  =========  ==========  ==========  ==========
``crd_data[47:0]``    out        48         247 to 249  191 to 193  161 to 163
``crd_ready``         in         61         247 to 250  191 to 193  161 to 163
``crd_valid``         out        1          248 to 248  191 to 191  161 to 161
``depth_data[63:0]``  in         64         246 to 260  191 to 202  161 to 172
``depth_ready``       out        1          249 to 249  192 to 192  162 to 162
``depth_valid``       in         64         246 to 260  191 to 202  161 to 172
``req0_data[47:0]``   in         58         243 to 250  189 to 193  160 to 163
``req0_ready``        out        1          242 to 242  189 to 189  160 to 160
``req0_valid``        in         62         242 to 250  188 to 193  159 to 163
``req1_data[47:0]``   in         58         243 to 250  189 to 193  160 to 163
``req1_ready``        out        1          242 to 242  189 to 189  160 to 160
``req1_valid``        in         62         242 to 250  188 to 193  159 to 163
``rst_n``             in         5          242 to 249  189 to 192  160 to 162
``scan_en``           in         18506      239 to 274  185 to 208  152 to 175
``scan_in[15:0]``     in         16         252 to 261  191 to 195  157 to 160
``scan_out[15:0]``    out        16         243 to 267  185 to 204  153 to 172
====================  =========  =========  ==========  ==========  ==========

Against release 1.7 (``port_registers_change.txt``), the ranges at SS
moved by up to 18 ps. In the grade they moved earlier: ``crd_*`` from 256
to 263 ps to 246 to 252 ps, ``req*`` from 253 to 256 ps to 246 to 248 ps,
``depth_*`` from 257 to 265 ps to 247 to 258 ps, and ``rst_n`` from 256 to
269 ps to 247 to 251 ps. At 937.5 MHz they moved later: ``crd_*`` from
238 to 246 ps to 247 to 250 ps, ``req*`` from 237 to 242 ps to 242 to
250 ps, ``depth_*`` from 242 to 260 ps to 246 to 260 ps, while
``depth_ready`` went from 256 to 249 ps and ``rst_n`` from 238 to 256 ps
to 242 to 249 ps. The TT and FF columns moved alike. A neighbour must take
its budget from the table of release 1.8 of the grade it meets.

In release 1.7, against release 1.6, the ranges at SS had moved by up to
14 ps (``scan_en``, whose registers are every flop).

In release 1.6, against release 1.4, the ranges at SS of the grade had
moved later: ``crd_*`` from 238 to 247 ps to 256
to 269 ps, ``req*`` from 237 to 239 ps to 263 to 265 ps, ``depth_*`` from
244 to 265 ps to 254 to 263 ps, and ``rst_n`` from 237 to 247 ps to 257 to
269 ps. The TT and FF columns moved alike. The grade's tree has one or
two more levels, so the mean arrival is some 10 ps later, and the port
registers sit nearer the mean than in 1.4. A neighbour that serves both
grades must take its budget from the table of the grade it meets.

Against release 1.3, release 1.4's ranges at SS had moved earlier:
``crd_*`` and ``req*`` from 246 to 268 ps to 237 to 247 ps, ``depth_*``
from 250 to 270 ps to 244 to 265 ps, and ``rst_n`` from 247 to 270 ps to
237 to 247 ps.

Reset and test
--------------

- ``rst_n`` is synchronous and must be low for at least 4 cycles. The
  readies fall at the first edge that samples it low and rise again 256 to
  270 cycles after it is released, once every memory has been cleared. No
  port accepts a transfer in between.
- In mode ``shift`` (100 MHz) ``scan_en`` is high, every clock gate is open
  and the 16 chains run from ``scan_in[i]`` to ``scan_out[i]``, 1,156 or
  1,157 flops each. The SDFH scan flops have only an inverted output, so
  every second stage inverts and a chain's polarity depends on its length.
  The SRAMs are not on the chains. ``scan_en`` must be low in mode
  ``func``.

Spare cells
-----------

Release 1.8 holds 125 clusters of spare cells at 937.5 MHz (1,875 cells)
and 126 in the grade (1,890 cells), named ``spare_c000_*`` upwards, placed
on the routed layout by the plan of release 1.2 where a site is free, with
more clusters where a kind is still beyond the plan's cover.
Their names and places differ from those of earlier releases and from
one grade to the other, and every spare is free. Each
cluster has two INVx2, a BUFx2, two NAND2x1, two NOR2x1, an AOI22x1, an
OAI22x1, an XOR2x1, an AO22x1, an SDFHx1, an ICGx1, a TIEHIx1 and a
TIELOx1, all RVT. Every input of a cluster is on the net
``spare_c<N>_tie0`` of its TIELO, and every output is open. The cells are
dont_touch and locked in the delivered database. The DEF and the netlist
carry no such flag, so a flow at the top that reads them must keep
``spare_*`` out of its optimization and its sweep. Every kind lies within
24.7 um of every standard cell at 937.5 MHz, and within 24.9 um in the
grade.

The spare flops and clock gates have their clock pins tied low. They are
no sinks of the clock tree, join no scan chain and are left out of the
latency report. The specification gives the plan, and how a fix takes a
spare flop onto the tree and into a chain. Until a fix uses them, spare
cells are not covered by the scan test.

Known limits
------------

- SRAM timing and power rest on typical-only views and are estimates.
- The IR drop figure assumes an ideal supply along every M9 strap.
- The views were written from the routed block alone. Flat timing of a
  top with this block has not been run.
- Forty input bits that the formats leave unused (``depth_data[45:44]``,
  ``req*_data[31:16]`` and ``req*_data[47:45]``) are not read.
- The reference pins of the delivered SDCs are picked on the final
  extraction, which is the sign-off command's, and they are the registers
  that sign-off picks at SS, TT and FF on the same layout. Another
  extraction of the same layout can place another register equally near
  the mean.
- The Liberty models are written by OpenROAD, which sets the derates aside
  while it times the block and writes late clock-to-output arcs only. The
  flow moves each input's setup and hold arcs by what the derates take
  from that input's worst slack, and adds an early copy of each
  clock-to-output arc under an ``sdf_cond``. The inputs then meet flat
  timing of the final layout exactly. The outputs, derated by the top,
  differ by up to 2.24 ps, optimistic at max and pessimistic at min.
  ``make handoff-correlation`` holds every group within 3 ps.
