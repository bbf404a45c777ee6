# Pinega-ECS

Pinega-ECS is the egress credit scheduler of a 12.8 Tb/s VOQ chassis switch.
It issues 512-byte credits for the 256 egress queues of one egress core
(32 ports by 8 classes) to up to 32 fabric-attached sources, one credit per
cycle, through a two-level token-bucket shaper and a weighted round-robin over
the sources. It is one flat ASAP7 block, `ecs`, with twenty SRAM macros, in
two timing grades of one design on one outline, pin plan and power mesh:
`ecs` at 937.5 MHz and `ecs_g1000` at 1.0 GHz. Release 1.8 signs off both.

![routed layout of the 1.0 GHz grade, release 1.8](doc/layout_g1000_routed.png)

## Release 1.8

Release 1.8 is commit `5d37e7f`. It mends the stop latency of
requirement 5 in both grades:

- A report over the stop threshold, accepted in cycle a, now holds the
  queue's picks from a + 2, the second cycle after the report register,
  and its last credit is offered in a + 5 at the latest. Release 1.7 still
  picked the queue in a + 2, because the class pick read only the stop
  flops, which rate adaptation writes a cycle after its decision. Each of
  the eight decision registers now decodes its stop onto one line per
  queue, and the class pick leaves such a queue out. A queue-state write
  takes the same registers. Un-stops keep their latencies.
- The locked bench checks the new timing on queue 43, and the project's
  own bench (`make stop-queues`, in CI) stops each of the 256 queues by a
  report and by a queue-state write on the queue's own pick cadence. Its
  bad twin, the mutant of the stop decoder that sign-off's draw left
  alive, fails on queues 160 to 191 alone, and on the RTL of release 1.7
  the bench fails on all 256 queues.
- Both grades are built again by the whole flow on the outline, pins, pin
  order, ports and M8/V8/M9 mesh of release 1.6, as release 1.7 was, and
  the frozen check finds them unchanged. The stop path, the timing risk
  that the requirements name, is reported on its own by the final check:
  +123.5 ps at SS at 937.5 MHz and +71.9 ps at 1.0 GHz, with OCV.
- The interface specification gains a port pair's rate ceiling (728), one
  half's figures under arriving requests, the latest cycle from which a
  request counts where one exists, and when weight, scale, queue-state and
  read operations act (run 34).

Register 0x0F0 still reads 0x0EC5_0104, which names the register map of
release 1.4, so software cannot tell 1.8 apart by it. Release 1.8 is known
by its commit and its final DEFs: `4a653080...` at 937.5 MHz and `6103dc1e...`
at 1.0 GHz.

Run 33 (`runs/33_stop.rst`) records the fault, the change and the
development builds. One `make signoff` on a clean checkout of `5d37e7f`,
with an empty build folder, built both layouts with those checksums, wrote
both grades' hand-off views, gave SIGNOFF PASS under the release bars for
`signoff/ecs-1.8.toml` and `signoff/ecs_g1000-1.8.toml`, passed the
project's checks on both layouts and passed the seed sweep. Its recipe was
terminated once, while the first sign-off ran, and was started again in
the same checkout and build folder, where make kept the layouts it had
built. That is run 35 (`runs/35_release.rst`), from which every figure
below comes. SRAM figures rest on the macros'
typical-only views and are estimates.

Closed: the stop latency of requirement 5 in both grades (review R11-1)
and the nine items on the interface specification. Open: the weaknesses
under Status, the new mutant survivor among them.

| Target | Limit | `ecs`, 937.5 MHz | `ecs_g1000`, 1.0 GHz | Source |
|---|---|---|---|---|
| Stop to pick (requirement 5) | no pick from the second cycle after the report register | none from a + 2, on every queue, by report and by queue-state write | the same | bench `stop_latency`, `make stop-queues` |
| Stop path at SS, 5% OCV | the grade's period | setup slack +123.5 ps | +71.9 ps | final check |
| Power at SS, workload | 80 mW and 86 mW (61.2 and 65.0 in 1.7) | 61.0 mW, of which SRAMs 46.3 mW | 65.3 mW, SRAMs 49.2 mW | sign-off |
| Power at SS, half load and idle | none | 61.3 and 54.5 mW | 65.6 and 58.3 mW | `make power-report` |
| SRAM clock edges outside access cycles | none | 0 of 24 ports | 0 of 24 ports | `make sram-clock` |
| Clock at SS (0.63 V, 100 C, 5% OCV) | the grade's period | setup slack +63.4 ps, TNS 0 | +22.4 ps, TNS 0 | sign-off |
| Hold, SS and FF | 0 ps, 8 ps uncertainty | +16.4 ps at SS, +7.3 ps at FF | +20.5 ps, +5.9 ps | sign-off |
| Input and output budgets | 425 / 530 ps from the mean clock arrival | met; port register skew 12.4 ps | met; 10.7 ps | sign-off |
| Insertion delay, every flop and SRAM clock pin | 350 ps or less | 273.5 ps (SS) | 269.6 ps | latency report |
| Skew, macros included | 80 ps or less | 62.0 ps (SS), 34.4 ps flops only | 42.9 ps, 24.5 ps | latency report |
| SRAM lead, flop mean less SRAM mean, SS | the grade's, 30 and 15 ps | 29.3 ps (31.8 in 1.7) | 15.1 ps (16.9) | latency report |
| Clock slew at every pin of the tree, both modes, SS, TT and FF | 10% of the period | 80.6 ps (SS) | 73.2 ps | `make clock-slew` |
| Hold buffers | under 10% of cell area | 1.50% | 1.52% | latency report |
| SLVT cells | 35% or less | 6.6% | 8.0% | `make cell-report` |
| Static IR drop | 3% per rail | 1.56% | 1.66% | sign-off |
| Spare cells | about 1 to 2% of the cell area, every kind within 25 um | 1,875 free; within 24.7 um | 1,890 free; within 24.9 um | `make spare-report` |
| Hand-off models against flat timing, per port group, SS, TT and FF | a few ps (3 ps) | 2.23 ps at most | 2.24 ps at most | `make handoff-correlation` |
| Sustained credits per cycle, every queue backlogged | 1.0 | 1.0000 | 1.0000 | bench `workload` |
| Credits per cycle, 512-byte requests over the banks in turn, and to random queues | 1.0 (own goal) | 1.0000 and 1.0000 | 1.0000 and 1.0000 | bench `single`, `uniform` |
| Utilization | 52% at the floorplan | 58.0% routed | 58.3% routed | cell report |
| Scan shift, 16 chains at 100 MHz | every chain | 16 of 16, 1,156 or 1,157 flops each | the same | `make scan-shift` |
| Four-state reset, RTL and routed netlist | no unknown control output | pass | pass | `make reset-x`, `make reset-x-netlist` |
| Seed sweep, every run of the bench list | seeds 1 to 450 pass | 5,400 of 5,400 (run 35) | | `make seed-sweep` |
| Cells | the locked ceiling 98,000 | 83,593, 18,506 registers | 84,088 | sign-off |
| Coverage and mutants | 90% / 90%, 26 of 30 and 14 of 20 | 100% lines, 99.4% branches; 28 of 30 and 19 of 20 | the same | sign-off |

The bench figures come from sign-off's runs of the bench list, which are
the same for both grades, and so are the bench's bounds. The table of
clock latency at each port register, for the neighbours' budgets, is in
`doc/integration.rst` for each grade with its change against release 1.7.

![routed layout of the 937.5 MHz grade, release 1.8](doc/layout_routed.png)

## Release 1.7

Release 1.7 is commit `7b6eba4` (run 32, `runs/32_release.rst`). It cut
the power of both grades with the function unchanged:

- Every SRAM clock pin is behind a clock gate in its wrapper, enabled by its
  port's access (`ce` for a bank, `ren` for the read clock, `wen` for the
  write clock) and opened by `scan_en`. A macro clock pin takes the same
  energy on every edge whatever its enable, and release 1.6 clocked all 24
  of them every cycle, 63 of its 107 mW. The banks are accessed in about 7%
  of the cycles and the demand memories' ports in about 20%.
- The tree stage places each gate at its macro's pin with a buffer after it
  and taps it from the register tree for the grade's lead, trying four
  buffer sizes on twelve tree nets.
- Both grades are built again by the whole flow on the outline, pins, pin
  order, ports and M8/V8/M9 mesh of release 1.6, which sign-off's frozen
  check compares with committed views of the 1.6 layouts (`signoff/frozen/`)
  and finds unchanged. No older release is rebuilt for it.
- The flow's final check and the hand-off Liberty models are timed in
  OpenROAD, one session per corner, which gives sign-off's slack within
  0.1 ps where the router's timer read the output ports 29 ps and the SRAM
  inputs up to 12 ps low. The typical model is now compared too.
- `make sram-clock` shows in a gate-level run of the final netlist that each
  macro clock toggles only in its port's access cycles, and `make
  power-report` gives the power of the workload, a half-load run and an
  idle run with OpenROAD, within 0.2% of sign-off's on the workload.

The bench, the model and the limits are locked as in release 1.6, and the
interface is unchanged: the gates are not visible at the ports, which the
locked bench, the seed sweep and the equivalence of the final netlist to
the RTL show. Register 0x0F0 still reads 0x0EC5_0104. That value names the
function and register map of release 1.4, which release 1.7 does not change,
so software cannot tell 1.7 apart by it. Release 1.7 is known by its commit
and its final DEFs: `fd812f21...` at 937.5 MHz and `ca28fca4...` at 1.0 GHz.

Run 31 (`runs/31_power.rst`) records where the power went, the change and
the development builds. One `make signoff` on a clean checkout of
`7b6eba4` gave SIGNOFF PASS under the release bars for both grades, at
61.2 and 65.0 mW (106.6 and 114.6 mW in release 1.6), with the project's
checks and the seed sweep passing (run 32, `runs/32_release.rst`, 177
minutes, which gives its whole target table). Release 1.8 keeps all of
this. `make signoff RELEASE=1.7` builds both 1.7 layouts from the sources
that the reverse patch of `eco/release_1_8` gives and signs them off with
`signoff/ecs-1.7.toml` and `signoff/ecs_g1000-1.7.toml`.

## Release 1.6

Release 1.6 is commit `3f84084` (run 30, `runs/30_release.rst`). It changed
the bench, the model and the hand-off views, and no RTL or layout: the
interface gained the order of a request and a debit on one balance word,
three faults that the bench caught only on chosen seeds now fail on every
seed, `banks` streams demand-word reads against the class service bound,
and `make seed-sweep` joined the project checks. Both grades kept the final
DEFs of releases 1.4 (`ea50bfe3...`) and 1.5 (`eeb44d72...`), and signed
off at 106.6 and 114.6 mW. `make signoff RELEASE=1.6` builds both again,
signs them off with `signoff/ecs-1.6.toml` and `signoff/ecs_g1000-1.6.toml`
and checks the committed views of its layouts that releases 1.7 and 1.8
read (`make frozen-views`).

## Release 1.5, the 1.0 GHz grade

Release 1.5 is commit `14fd71b` (run 26, `runs/26_release.rst`). It is the
design of release 1.4, with the same RTL and registers (0x0F0 reads
0x0EC5_0104), built by the same flow at 1.000 ns on the outline, pins and
power mesh of release 1.4, with `signoff/ecs_g1000.toml` and the locked
`signoff/ecs_g1000.limits.toml`. The Makefile sets `CLOCK_PERIOD=1000` and
`GRADE=g1000` for it. It differs from release 1.4 in three ways:

- Synthesis and every repair aim at 1.000 ns (82,502 cells against 83,096,
  the same 18,506 registers).
- The clock tree is built with a skew limit of 15 ps in place of 50, which
  gave the ungated leaves the level they lacked in 1.4 (review R8-2), and
  the SRAM clocks lead the flop mean by 15 ps in place of 30, each tap
  trying four buffer sizes within 110 um.
- Its port registers are clocked up to 30 ps later at SS, so a neighbour
  must take each grade's table (`doc/integration.rst`).

Run 25 (`runs/25_grade.rst`) timed release 1.4 at 1.000 ns, sorted the 92
failing endpoints by class and built the grade in three attempts.
`make signoff RELEASE=1.5` builds release 1.4 and then the grade, and signs
the grade off with `signoff/ecs_g1000.toml` and the bench of release 1.5,
which the reverse patch of `eco/release_1_6` gives.

## Release 1.4, the 937.5 MHz grade

Release 1.4 is commit `fab0ddf` (run 24, `runs/24_release.rst`). It
corrected the class pick of release 1.3, which at 28 B a cycle per port let
one class go 14,228 of 16,384 cycles without a credit (review R6-10): the
allowance stays usable through the refill, and the refill charges what was
taken from it. The interface gained the class service bound and the
first-pick bound after a fresh start, and the identification register
reads 0x0EC5_0104. The change did not close as an ECO on release 1.3 (run
21), so release 1.4 was built by the whole flow on the frozen outline, pins
and floorplan, with a new clock tree and the spare clusters of the plan.
`make signoff RELEASE=1.4` rebuilds releases 1.0 to 1.3 and then 1.4, and
signs it off alone in `build/ecs-1.4` with `signoff/ecs-1.4.toml` and the
bench of release 1.5 (its bench list runs `banks` on seed 2 and `order` on
seed 3, where that of 1.4 ran both on seed 1). Run 29 did so with the
scripts of release 1.6.

## Release 1.3

Release 1.3 is commit `77f9f8c` (run 20, `runs/20_release.rst`). It added
the configuration status register (0x0F4) and the identification value
0x0EC5_0103, built from 49 spare cells in metal alone on the layout of
release 1.2, with only the 89 changed nets routed and every other net held.
`make signoff RELEASE=1.3` builds releases 1.0 to 1.2, makes 1.3 by the
metal-only ECO and signs it off alone in `build/ecs-1.3` with
`signoff/ecs-1.3.toml`, from the sources that the reverse patches of
`eco/release_1_6` and `eco/release_1_4` give. Its known fault, the class starvation of review
R6-10, is the reason for release 1.4.

## Release 1.2

Release 1.2 is commit `a7273c5` (run 17, `runs/17_release.rst`). It added
127 clusters of spare cells (1,905 cells, 1.6% of the standard-cell area),
changed the identification value to 0x0EC5_0102 in metal and made the ECO
stage stop on a failing path instead of repairing. `make signoff
RELEASE=1.2` builds releases 1.0 and 1.1, makes 1.2 by ECO and signs it off
alone in `build/ecs-1.2` with `signoff/ecs-1.2.toml`, from the sources that
the reverse patches of `eco/release_1_6` to `eco/release_1_3` give.

## Release 1.1

Release 1.1 is commit `0228006` (run 16, `runs/16_release.rst`). It added
the identification register (0x0EC5_0101) and the port-pair rule of the
port pick. `make signoff RELEASE=1.1` builds release 1.0 and then 1.1 by
ECO and signs 1.1 off alone in `build/ecs-1.1` with `signoff/ecs-1.1.toml`,
from the sources that the reverse patches of `eco/release_1_6` to
`eco/release_1_2` give.

## Release 1.0

Release 1.0 is commit `c72dac0` (run 12, `runs/12_release.rst`).
`make signoff RELEASE=1.0` builds and signs it off alone in `build/ecs`
with `signoff/ecs.toml`, from the sources that all five reverse patches
give.

## Status

Signed off: release 1.8 gives SIGNOFF PASS under the release bars for both
grades, and the project's checks and the seed sweep pass on both layouts
(run 35). Both grades meet every target above. No target is
open, and nothing is pending. The clean checkout of the release run had no
locked files beside it, so sign-off's lock check had nothing to compare
there; in the project's checkout `signoff run --only lock` passes. CI
(`make ci` on a clean clone with an empty home) passed 21 of 21 steps at
`5d37e7f` and again at `fa47f3b`, beside the release run.

Weaknesses that stay listed:

- A mutant of the new stop decoder survives the sign-off draw: bit 1 of
  group 5's decision register inverted in its compare, which moves the
  a + 2 hold of queues 160 to 191 onto other queues of the group. The
  locked bench stops queue 43 alone. `make stop-queues-bad` shows that the
  project's stop bench catches it on exactly those queues, but sign-off's
  draw runs only the locked bench list, so its figure stays at 28 of 30.
- Another mutant of the sign-off draw survives: the reservation arbiter of the
  south source round-robin that skips bank 11 after its last grant. It
  changes only timings under load that the interface leaves free. The
  other survivor, the reset term of bank 8's read enable, is argued in
  `tb/README.rst` to be invisible at the ports.
- The class service bound with demand-word reads holds for reads at least
  38 cycles apart; closer reads have measured waits only (216 cycles at
  most, back to back). The bound's other conditions stand as before: a
  free credit slot and fewer than three credits of the port's pair in
  process, which a fresh start of 128 queues breaks in about 6% of its
  cycles, so the first-pick figure and the demand delay of a fresh start
  rest on measurement.
- The earliest cycle from which a request counts for the picks (four
  cycles after its acceptance) is read from the RTL; no run reaches it
  (eight cycles at least were seen).
- The repair stages before the final check run on the router's timer,
  which reads the output ports 29 ps and some SRAM input paths up to
  12 ps below sign-off (review R10-1), so repair spends some area and SLVT
  cells on slack that sign-off does not need. The final check and the
  models are timed in OpenROAD. The OpenROAD models' outputs differ from
  flat timing by up to 2.6 ps, for a cause not found, so the correlation
  check's bad twin shifts the arcs by 6 ps, not 5.
- The flops without a clock gate take 7.6 and 8.0 mW and change rarely;
  gating them, operand isolation, Vt and tree buffer changes were not made
  (run 31). The half-load run reads 0.4 mW above the workload at 937.5 MHz,
  which was not looked into, and the power report's annotation bar was
  only seen passing (100% of pins).
- The hand-made mutants of the testbench notes were not run again on the
  RTL of releases 1.7 and 1.8. The port-view mutant is the seed sweep's
  bad twin, which still fails `stop_latency` on every seed.
- `make signoff RELEASE=1.7` and `RELEASE=1.6` were not run with the
  scripts of release 1.8. `make RELEASE=1.7 final` in both grades with
  them gave release 1.7's final DEFs again, from which `make frozen-views
  RELEASE=1.7` wrote the port register tables that release 1.8 compares
  with.
- The pair ceiling of the interface (728) and the latest cycle from which a
  request counts are derived for a half with no request in progress;
  under arriving requests they rest on runs only (run 34).
- The ECO stage keeps the router's extraction, 2 to 12 ps pessimistic on
  internal paths and not on input ports (`eco/README.rst`).
- With every backlogged port in one half the block gives 1.0 credits per
  cycle with the demand loaded ahead, about 0.90 while 4 KB requests keep
  raising new demand in the half and 0.76 to 0.875 with 512-byte requests
  offered in every cycle, and each port its rate only up to 0.875 credits
  per cycle for the half and 728 in the rate fields for a port pair
  (interface specification, port rates).
- Release 1.4 was asked for as an ECO on release 1.3 and was built by the
  whole flow instead (run 21, review R7-13). The grade is built by the
  whole flow too, so a neighbour that serves both grades must take each
  grade's port-register table.
- `make signoff RELEASE=1.4` signs release 1.4 off with the bench list of
  release 1.5 (`banks` on seed 2, `order` on seed 3), not its own.
- The ECO of 1.1 copied each changed cone whole (4,208 cells, 1,879 with
  today's script), and its repair on global-route parasitics added 455
  cells; its rebuild keeps that so that it gives the released layout.
- The identification value is found by rule, not by random simulation,
  which can't reach its one address; the equivalence check of the final
  netlist is its proof.
- Spare cells are not covered by the scan test until a fix uses them.
- Hold buffers are recognised by the repair tool's names, and the SRAM
  figures are estimates.

## Hand-off

`make signoff` builds both grades from a clean checkout and fills
`build/ecs-1.8/handoff/` (937.5 MHz) and `build/ecs_g1000-1.8/handoff/`
(1.0 GHz) with the routed database, DEF, GDS, final netlist, LEF, Liberty
at SS, TT and FF written from the final extraction, that SPEF, stand-alone
SDCs of both modes, the latency report, the port register table and its
comparison with release 1.7. It then runs the sign-off command with
`--release` on both grades and the project's checks on both, the SRAM clock
check, the power report and the seed sweep among them. `doc/integration.rst`
describes each file and what integration needs to know.

## Layout of the repository

| Folder | Contents |
|---|---|
| `doc/` | specification, interface, microarchitecture, design review, integration notes |
| `rtl/` | the design, one module per file |
| `model/`, `tb/` | reference model and self-checking testbench |
| `sim/` | simulation models of the SRAM macros and the clock gate |
| `eco/` | a folder for each release after 1.0 that changed its sources, with the reverse patch to the release before |
| `constraints/` | SDC for the modes `func` and `shift` |
| `flow/` | floorplan, power grid, scan, placement, clock tree, routing, ECO, final and hand-off scripts (OpenROAD Tcl) |
| `tools/` | synthesis script, tool invocation and tool versions |
| `scripts/` | the project's own checks, the ECO edit list, the reverse patches, the source copy of an older release, the grade's design description, path classes and pictures |
| `signoff/` | sign-off configurations and locked limits of both grades, the views of release 1.6 that releases 1.7 and 1.8 are checked against, and the port register tables of release 1.7 |
| `runs/` | table and records of the runs |

## Tools

The project needs the sign-off command `signoff` (only SIGNOFF PASS signs the
design off), OpenROAD, KLayout, Verilator and the tools listed in
`tools/README.rst`, which names the tool that runs each step.

## Test command

    make ci

It runs, on the sources of release 1.8 as `rtl/`, `tb/` and `model/` hold
them, the lock, design, testbench, coverage and mutant checks of the
sign-off command (`signoff/ecs-1.8.toml`), the seed sweep on seeds 1 to 3,
the four-state reset simulation of the RTL with its bad twin, and the stop
latency bench of every queue with its bad twin; and, for release 1.0 from
its reverse-patched sources and for both grades of release 1.8, the flow
through placement with the floorplan and scan check, the equivalence proof
of the placed netlist against the RTL and the early sign-off on the placed
database.
