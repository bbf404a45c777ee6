Pinega-ECS specification
========================

Pinega-ECS is the egress credit scheduler of a 12.8 Tb/s VOQ chassis switch.
The chip carries four of them, one for each egress core of 32 ports at 100G.
Each issues 512-byte credits for its 256 egress queues (32 ports by 8
classes) to up to 32 fabric-attached source devices, at one credit per cycle
(937.5 M credits/s, the fabric's 1.2x speedup over 3.2 Tb/s at 512 bytes a
credit). It is one flat ASAP7 block, ``ecs``, with one clock at 937.5 MHz and
twenty SRAM macros.

The behaviour at the ports is specified in the interface specification. The
units, the pipeline and the signals between units are in the
microarchitecture notes. The review of the plan is in the design review, and
the integration data for the neighbouring blocks is in the integration
notes.

Units
-----

A credit passes through the units from west to east.

- Depth and configuration ingest takes depth reports and configuration
  packets from the egress traffic manager and answers reads on the credit
  channel.
- Rate adaptation holds the profile table and sets each queue's band and stop
  bit at each report.
- The shaper refills the class buckets from two bucket macros, keeps the 32
  port buckets in flops, and picks one eligible queue per cycle, port first.
- Source round-robin, one per half of the queues, reads the picked queue's
  demand word and chooses a source by weighted round-robin.
- Sixteen balance banks add requests to and subtract credits from the
  per-source balances and report each balance that crosses zero.
- The credit output merges credits and read answers into the 48-bit credit
  channel.

Memories
--------

=================== ===================== ===== ==========================================
Memory              Macro                 Count Contents
=================== ===================== ===== ==========================================
balance bank m      fakeram_256x64        16    balances of ports 2m and 2m+1, all sources
class bucket k      fakeregfile_128x64    2     tokens, base rate, depth of queues 128k+
demand k            fakeregfile_128x64    2     demand bitmap, pointer, remaining weight
=================== ===================== ===== ==========================================

Macro area is 16 × 702.2 + 4 × 280.9 = 12,360 um². The SRAM Liberty views
are typical-only, so the macro timing carries a 10% derate and every SRAM
figure here is an estimate.

Sizing
------

``PROFILE_ENTRIES`` sets the size of the profile table (16 to 48 entries, 4
profiles). It is the only parameter that moves the logic size. The plan
estimated 49,000 cells and 8,800 flops. The first synthesis, at 32 entries,
gave 83,996 cells with 18,985 flops, and the parameter was set to 16, the
value nearest the plan, which gives 82,249 cells with 18,473 flops (runs 1
and 3 in runs/). The planned size is therefore corrected to about 82,000
cells. The specification's cell limit is a planned size of 98,000 cells,
twice the estimate, because synthesis settings alone move the count by
about half, and the size check of the sign-off allows 1.5 times that figure.
The corrected size lies well inside it, and the RTL freeze below gives
83,407 synthesized cells. The flops sit mostly in the balance banks (8,464,
in their queues, forwarding registers and event queues), the configuration
registers (2,818) and the shaper (2,398).

====================================== ============ ============
Unit                                   Cells (est.) Flops
====================================== ============ ============
balance banks (16)                     38,000       8,464
shaper, refill engines, port buckets   18,700       2,398
source round-robin (2 halves)          15,000       2,968
configuration registers                7,900        2,818
rate adaptation                        7,100        1,376
request dispatch and lanes             2,000        575
ingest, output, reset                  1,100        323
====================================== ============ ============

The unit figures come from synthesis of each unit alone and add up to more
than the flat netlist, where synthesis shares logic across units.

Timing budget
-------------

The clock period is 1066.7 ps. At the slow corner (SS, 0.63 V, 100 C) a
register-to-register stage keeps about 800 ps for logic and wire:

========================================= ==========
Item                                      ps
========================================= ==========
period                                    1066.7
setup uncertainty                         32
skew, clock-path variation                60 + 20
scan flop clock-to-Q and setup            94 + 15
data-path variation (5%)                  40
logic and wire                            about 805
========================================= ==========

An SRAM input needs 50 ps of setup and its clock pin is tapped about 30 ps
ahead of the flops, which leaves about 750 ps into an SRAM. SRAM outputs
switch 218 ps after the clock at the typical view, so their data is
registered beside the macro before any logic.

Port budgets count from the mean clock arrival at the registers: 425 ps for
depth reports and 530 ps for credit requests and credit messages, inside
and outside. The neighbours time their port flops against our insertion
delay, which must stay at 350 ps or less at every flop and SRAM clock pin,
with 80 ps of skew or less, macros included.

Clock, reset and test
---------------------

- ``clk`` enters mid-south. A root buffer at the pin drives a trunk to the
  core centre and balanced branches to the four quadrants, on M5 and M6 at
  double spacing. The plan asked for double width too, but the kit allows
  only one or five times the minimum width on these layers, and a
  double-width rule made the router fall back to minimum width and spacing.
  The SRAM clock pins hang on the register tree, each through a buffer of its
  own, tapped about 30 ps ahead of the flop mean to close their 50 ps input
  hold with few buffers. The tree buffers are SLVT, which keeps the latest
  flop at 269 ps at SS (run 10). The same tree with RVT buffers reads
  402 ps, over the limit, in the clock report's bad case.
- At every pin of the tree (buffers, clock gates, flop and SRAM clock
  pins) the slew stays within 10% of the functional period at SS, TT and
  FF in both modes, 106.7 ps (100 ps in the 1.0 GHz grade). ``make
  clock-slew`` reads it on the final extraction.
- ``rst_n`` is synchronous. It is registered at the pin and fanned out
  through a register for each unit.
- Every flop is a scan flop, on 16 chains balanced to one flop and stitched
  by location after global placement. Scan ports sit on the south edge. The
  SRAMs are not on the chains. Clock gates sit on every configuration register
  and on the balance-bank pipelines, with their test enable on
  ``scan_en``.
- Mode ``func`` runs at 937.5 MHz with ``scan_en`` low, and mode ``shift``
  at 100 MHz with ``scan_en`` high.

Floorplan
---------

::

   north +-------------------------------------------------------------+
         | [B0|ch|B1]  [B2|ch|B3]      [B4|ch|B5]  [B6|ch|B7]           |
   west  |  ingest       [RB0]   pick     [RD0]  source RR   requests   | east
   depth |  rate adapt   [RB1]   elig.    [RD1]  credit out  credits    |
         | [B8|ch|B9]  [B10|ch|B11]  gap [B12|ch|B13] [B14|ch|B15]      |
   south +-----------------------------clk, rst_n, scan----------------+

- The bank macros stand upright in pairs, the left one mirrored, so both pin
  edges face a 14 um channel that holds the two bank controllers. The rows
  are flush with the north and south core edges, and the south row leaves a
  20 um gap at the middle for the clock entry and the scan and reset pins.
- The bucket macros stand left of centre beside the refill engines and the
  demand macros right of centre beside the source round-robin.
- Depth reports enter on the west edge, requests and credits on the east,
  clock, reset and scan on the south. Signals use M1 to M7, and M8 and M9
  carry power only.
- Power: M1 and M2 rails, straps on M5 to M7, an M8 and M9 mesh with the
  block's supply pins on M9, and M5 straps over each macro's M4 supply pins.
  Macros take 1.5 mW (single port) and 1.2 mW (1R1W) each, 28.8 mW in all,
  and the static drop must stay within 3% of the supply on each rail.

The outline comes from 52% utilization of the synthesized cells plus the
macros, as a rectangle of aspect ratio 1:1 to 1.6:1. With 11,747 um² of
cells and 12,359 um² of macros, the core is 220.32 × 213.84 um (aspect
1.03) at 51.7% (run 4 in runs/). The larger logic makes the core taller than
the plan's 171 um; the width stays set by the bank rows. Since the RTL
freeze the core and die are fixed numbers in the flow's settings. A new
synthesis moves only the starting utilization, which the floorplan prints
and the floorplan check holds to 52% within two points.

Spare cells
~~~~~~~~~~~

From release 1.2 the base layers hold spare cells, so that a logic fix after
tape-out costs metal only. Each cluster holds the cells that small fixes
most often need, all RVT like most of the logic:

========================== ===== ====================================
Cell                       Count Use
========================== ===== ====================================
INVx2, BUFx2               2, 1  polarity, buffering a long wire
NAND2x1, NOR2x1            2, 2  gating and decode terms
AOI22x1, OAI22x1           1, 1  two-term select or enable
XOR2x1                     1     compare, parity
AO22x1                     1     2:1 mux, with an inverter
SDFHx1                     1     a register, with scan
ICGx1                      1     a clock gate
TIEHIx1, TIELOx1           1, 1  constants; TIELO ties the cluster
========================== ===== ====================================

A cluster is 15 cells and about 1.85 um². Clusters are placed in three
passes, each for its own reason:

- One per 20 um square of the core outside the macros (81), so that every
  region of logic has a cluster nearby.
- One more per 10 um square that holds at least 60 cells of the
  configuration registers or of the shaper and port pick, or at least 20 of
  the credit output (23). Those units are the most likely to change: the
  registers and their read path follow software requests, and the shaper
  and port pick carry the scheduling rules that the reviews changed.
- One at each group of cells that is still more than 25 um from every
  cluster (23), which are mostly cells in the channels between macros and
  at the port buffers.

That gives 127 clusters and 1,905 cells of 235 um², 1.6% of the
standard-cell area. We chose the upper half of the usual 1 to 2% because
the pitch has to be short for a fix to stay on local wires, and the macros
take a quarter of the core. Every standard cell then had a spare of each kind
within 27.6 um (Manhattan, cell centres), as the spare report measures.
From release 1.4 the spare stage adds a cluster wherever a kind is still
farther than 25 um from a cell, until none is.

Every input of a cluster is tied low by its own TIELO, every output is left
open, and the cells are set dont_touch and named ``spare_c<N>_<cell>``. No
later ECO removes them. The spare flop and clock gate have their clock pins
tied too, so they are no sinks of the tree, join no scan chain and move no
port-register latency. A fix that takes a spare flop into use connects its
clock pin to the leaf net of the nearest register on the same clock, its
scan enable to that register's, and its scan input and output into the
shortest chain just ahead of the nearest flop of that chain, as the ECO
stage does for new registers. Until then spare cells are not covered by the
scan test.

Release 1.3 is the first change made on the spares, in metal alone. It
uses 49 of them in eight clusters around the configuration registers and
the packet register (48 gates and the SDFH of cluster 97 as the status
flop), and the TIEHI of identification bit 0 that release 1.2 had left
open. The status flop follows the rule above: the clock leaf and scan
enable of ``u_shaper.g_refill[0].u_class_refill.cfg_rdata[10]`` (0.6 um
away), and the chain of ``scan_in[13]`` just ahead of that flop. Used
spares keep their names, and the spare report lists them apart from the
free ones.

Release 1.4 is built again by the whole flow, so its layout holds a new
set of clusters, placed by the same plan on the routed layout, with every
spare free.

RTL freeze
----------

The RTL was first frozen at commit ``8562f27``, and the outline with it.
One change has been made since, for a failing run: with 512-byte requests
to random queues the port pick wasted turns on queues entering their refill
(third review, R3-1). The RTL is now frozen at commit ``394e735``, which
made that change, and the outline stays as it was:

==================== ======================
Item                 Value
==================== ======================
die                  224.64 × 218.16 um
core                 220.32 × 213.84 um
utilization          51.8% at the floorplan
``PROFILE_ENTRIES``  16
==================== ======================

From here on an RTL change needs a reason from a report, a review or a
failing test.

Release 1.1 changes the RTL by ECO, for two reasons: software asked for a
register that tells the releases apart, and the adjacent pair phase of the
bench measured lost port turns and unequal shares on release 1.0 (third
review, R3-4). The RTL of release 1.1 was frozen at commit ``2bd7378``,
which made the change. Its synthesis has 83,866 cells, 18,489 of them
registers (16 more, the ``pair_last`` flops). The outline and pins are
those of release 1.0.

Release 1.2 changes only the identification value, to 0x0EC5_0102, and
adds the spare cells. Release 1.3 adds the configuration status register
(0x0F4), one flop and its decode, and sets the identification value to
0x0EC5_0103, all built from spare cells in metal. Release 1.4 corrects the
class pick (sixth review, R6-10, and the seventh review) and sets the
identification value to 0x0EC5_0104. ``rtl/`` holds the RTL of the newest
release, and ``eco/`` holds the reverse patches that give those of 1.3,
1.2, 1.1 and 1.0.

Release 1.4
-----------

In release 1.3 a refill cleared the queue's allowance at the read of its
bucket word and loaded the new one three cycles later, so the queue could
not be picked in those cycles. When a port's turns came at a fixed phase of
the 128-cycle refill period, a class whose refill covered the turn in which
the round-robin reached it was passed over, and the next turn that reached
it came exactly one period later, in the same place. At 28 bytes a cycle a
port takes seven credits every 128 cycles, and eight classes then lock in
that pattern, so one class of a port went 14,000 of 16,384 cycles without a
credit. At 16 bytes a cycle eight turns take two periods, and at 4 bytes one
turn takes one, so the same lock can occur at those rates.

We remove the cause instead of changing the pick order. The allowance now
stays in place through the refill, and the refill charges what was taken
from it:

- a pick in the cycle of the read, or one or two cycles after it, comes off
  the old allowance and is charged at this refill (through the stage 2
  count of credits left, and through a choice between two token
  differences worked out in stage 2, so that the late pick signal only
  drives a select);
- a pick in the cycle of the write comes off the allowance that the write
  loads. It is charged one cycle later from two new registers of each
  engine (the pick and its word), which is safe because the queue is then
  in flight, and it keeps the pick out of the reload path;
- the port pick's view no longer leaves out queues under refill
  (``allowance_ahead`` goes), because their allowance no longer drops.

The class round-robin is unchanged. With no blind cycles left, every class
that meets the pick conditions is reached within seven credits of its port,
which the interface states with its bound in cycles. The 768 allowance
registers (three bits for each of the 256 queues), the stage 2 and stage 3
registers of both refill engines (six and 48) and the 32 registers of the
port view change their next state, and 16 registers are added. Synthesis
of the 1.4 RTL gives 83,116 cells with 18,506 registers, against 86,638
cells and 18,490 registers for 1.3, because the refill masks of the port
view go.

The change was first made by ECO on the routed database of release 1.3,
and that did not close (run 21, design review R7-13):

- The patch script, which copies only the gates without an equal
  laid-out net, gave 4,039 cells with the 16 registers, 4.1% of the 98,407
  cells of the 1.3 layout. It rebuilds the next-state logic of every
  allowance register, so the old logic (4,122 cells) is swept.
- With every other net held as fixed metal, 7,327 nets had to be routed
  and held metal shut in the pins of new cells.
- Routed with their neighbours free, as releases 1.1 and 1.2 were, the
  patch needed 2,618 repair cells at global route (6,657 cells with the
  patch, 6.8%), and the router left markers after three calls.

Release 1.4 is therefore built by the whole flow again from its RTL, on
the frozen outline, pins and floorplan, with the scripts of release 1.0.
The clock tree is new, so the latency at the port registers moves, and the
integration notes give the new table and its change against 1.3. The spare
clusters of the plan are added to the routed layout by the ECO stage with
an empty edit list, and further clusters go where a kind would still be
more than 25 um from a cell. Sign-off keeps the outline, the pin shapes and
order, the ports and the M8 and M9 power mesh against release 1.3.

Release 1.5, the 1.0 GHz grade
------------------------------

Release 1.5 is a faster grade of release 1.4, ``ecs_g1000``, for the same
place on the chip floorplan. It has the RTL, function, ports and registers
of release 1.4 (0x0F0 still reads 0x0EC5_0104), the outline, pin shapes
and order and the M8 and M9 power mesh of release 1.4, and is timed at
1.000 ns in mode ``func``. Release 1.4 stays the 937.5 MHz grade. The
project's one flow builds both: the functional SDC takes its period from
``CLOCK_PERIOD``, and the grade's settings change only the clock tree.

At 1.000 ns a register-to-register stage keeps about 775 ps for logic and
wire at SS:

========================================= ==========
Item                                      ps
========================================= ==========
period                                    1000
setup uncertainty                         32
skew, clock-path variation                25 + 20
scan flop clock-to-Q and setup            94 + 15
data-path variation (5%)                  40
logic and wire                            about 775
========================================= ==========

The skew line is the grade's tree, whose flops lie within about 25 ps of
each other. An SRAM input needs 50 ps of setup and its clock leads the
flop mean by 15 ps in this grade, which leaves about 725 ps into an SRAM.
The SRAM read paths keep over 250 ps at this period, since their data is
registered beside the macro, so the smaller lead costs them nothing that
matters and gives the write data 15 ps.

The port budgets outside the block are the same in picoseconds as in
release 1.4 (425 ps for depth reports, 530 ps for credit requests and
credit messages), so the block's own share of the period shrinks to 575
and 470 ps. The other targets are unchanged: insertion delay of 350 ps or
less and skew of 80 ps or less at every flop and SRAM clock pin, hold at
SS and FF, hold buffers under 10% of the cell area, SLVT at most 35% of
the cells, static IR drop of 3% per rail with the SRAM powers scaled with
the clock (1.6 mW a bank macro and 1.28 mW a register file), and 16 scan
chains at 100 MHz.

The grade differs from release 1.4 in three ways:

- Synthesis and every repair aim at 1.000 ns. Synthesis gives 82,522 cells
  with the same 18,506 registers, 594 fewer than at 1066.7 ps.
- The clock tree is built with a skew limit of 15 ps in place of 50, which
  makes the tree builder add the level that the ungated leaves lacked in
  release 1.4 (run 25).
- The SRAM clocks lead the flop mean by 15 ps in place of 30, and each tap
  picks its buffer among four sizes on up to twelve tree nets within
  110 um, the reach of release 1.4. A reach of 150 um gave a tap an input
  wire that slowed the clock edge to 103 ps at SS, over the slew limit.

Timing closure steers by the flow's final check, which extracts the
routed layout as sign-off does (OpenROAD's extractor with the kit's rules
and the platform's cut resistances). The router's own extraction, used
before, read about 10% more capacitance and put the flow's slack 6 to
10 ps below sign-off's.

The final check times each corner in an OpenROAD session of its own, as
sign-off does, so the port budgets' reference register is sign-off's
pick and the slack is sign-off's within 0.1 ps. The router's timer, which
the stages before it repair on, takes the reference register's clock
early at setup and times cells with state-dependent arcs by other arcs
than sign-off, so it reads the output ports about 29 ps and the SRAM
write data up to 12 ps below sign-off on the 1.4 layout.

Release 1.6, bench and hand-off views
-------------------------------------

Release 1.6 changes no RTL and no layout. Both grades keep their final
DEFs: release 1.4 at 937.5 MHz and release 1.5, the grade ``ecs_g1000``,
at 1.0 GHz. What changes is what they are verified and handed over with:

- The interface states the order of a request and a debit that meet on
  one balance word, and the reference model follows it.
- The bench gains directed phases for three faults that it had caught only
  on some seeds or only through a design assertion, and a phase that
  streams demand-word reads against the class service bound, which now
  covers reads at least 38 cycles apart.
- The seeds of the bench list follow a plan, and a sweep of every run of
  the list over seeds 1 to 450 joins the project's checks.
- The hand-off SPEF and Liberty models come from the extraction that the
  final check and sign-off use. A project check compares the models with
  flat timing of the layout at SS, TT and FF, port group by port group.

Each grade is signed off with its own configuration and the bench of
release 1.6 (``signoff/ecs-1.6.toml``, ``signoff/ecs_g1000-1.6.toml``).

Release 1.7, SRAM clock gating
------------------------------

A macro clock pin takes the same energy on each edge whatever its enable,
about 2.5 mW a pin at 937.5 MHz by the macros' Liberty. Release 1.6 clocked
all 24 of them every cycle, which was 63 of its 107 mW on the workload,
while a bank is accessed in about 7% of the cycles and a demand memory's
port in about 20%. Release 1.7 puts each pin behind a clock gate:

===================  ===========  ===================  ==================
Macro                Clock pin    Gate                 Enable
===================  ===========  ===================  ==================
balance bank (16)    ``clk``      ``u_clock_gate``     ``ce``
bucket, demand (4)   ``rclk``     ``u_read_gate``      ``ren``
bucket, demand (4)   ``wclk``     ``u_write_gate``     ``wen``
===================  ===========  ===================  ==================

- The gates are the project's clock-gate wrapper inside the SRAM wrappers,
  so that the macro sees its clock in exactly the cycles in which its port
  has an access. ``scan_en`` opens them, as it does the other gates. The
  enables still reach the macros' own pins, so the function at the ports
  is that of release 1.6.
- The gate latches its enable while the clock is low, so the enable must
  be stable a setup time before the gate's clock rises, some 50 ps ahead of
  the macro's own clock. The enables come from registers and a few gates
  and had at least 169 ps to spare at the macros in release 1.6, so none is
  computed a cycle earlier. On the layouts of release 1.7 they keep at
  least 171 ps of setup slack at the gates at SS.
- The tree builder leaves the gates alone. Each gate is placed at its
  macro's clock pin with a buffer after it that drives the pin, and its
  clock input is tapped from the register tree so that the pin is clocked
  the grade's lead ahead of the flop mean (30 ps at 937.5 MHz, 15 ps at
  1.0 GHz), as before. Four buffer sizes are tried on the twelve tree nets
  nearest in time.
- The two bucket memories refill every queue in turn and are accessed in
  nearly every cycle, so their gates save little. They are gated all the
  same, so that every macro clock is treated alike.

The workload then takes 61.2 mW at 937.5 MHz and 65.0 mW at 1.0 GHz at SS,
against 106.6 and 114.6 mW in release 1.6, of which 28.8 and 30.7 mW are
the macros' fixed power that the specification sets for IR analysis.

Release 1.8, stop latency
-------------------------

A report over the stop threshold must stop the queue's picks from the
second cycle after the report is registered. Rate adaptation compares a
report in the cycle after the report register, holds the result in one of
eight decision registers (one per group of 32 queues) and writes the stop
flop a cycle later. The class pick of release 1.7 read the stop flops
alone, so a report accepted in cycle a still let its queue be picked in
a + 2.

- In release 1.8 each decision register also decodes a stop onto one line
  per queue of its group (``stop_decided``), and the class pick leaves out
  a queue whose line or stop flop is high. A stop accepted in cycle a then
  holds the pick from a + 2, and its last credit is offered in a + 5 at
  the latest. A queue-state write that stops a queue takes the same
  registers one cycle after its strobe, with the same latencies.
- Un-stops are unchanged: the decision's line is low, and the queue waits
  for its stop flop to clear as before.
- The line adds a 5-bit compare per queue and one term to the live
  eligibility of the class pick. The port pick's registered eligibility
  still reads the stop flops alone, so a port turn in a + 3 can still
  fall on the stopped queue's port, where the class pick then finds it
  stopped, as in release 1.7.
- The stop path, from the decision registers and the stop flops to the
  pick, is the timing risk that the requirements name. The final check
  reports it on its own at every corner. On the layouts of release 1.8 it
  keeps +123.5 ps of setup slack at SS with 5% OCV at 937.5 MHz and
  +71.9 ps at 1.0 GHz, where its worst paths end in the refill stage of
  the class buckets.

Both grades are built again by the whole flow on the outline, pins and
power mesh of release 1.6, as release 1.7 was.
