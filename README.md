# Pinega-ECS

Pinega-ECS is the egress credit scheduler of a 12.8 Tb/s VOQ chassis switch.
It issues 512-byte credits for the 256 egress queues of one egress core
(32 ports by 8 classes) to up to 32 fabric-attached sources, one credit per
cycle, through a two-level token-bucket shaper and a weighted round-robin over
the sources. It is one flat ASAP7 block, `ecs`, with twenty SRAM macros, in
two timing grades of one design on one outline, pin plan and power mesh:
`ecs` at 937.5 MHz (release 1.4) and `ecs_g1000` at 1.0 GHz (release 1.5).

![routed layout of the 1.0 GHz grade](doc/layout_g1000_routed.png)

## Release 1.5, the 1.0 GHz grade

Release 1.5 is commit `14fd71b`. It is the design of release 1.4, with the
same RTL in `rtl/`, function, ports and registers (0x0F0 reads
0x0EC5_0104), timed at 1.000 ns, as a drop-in for the same place on the
chip floorplan. Sign-off keeps the outline, pin shapes and order, ports
and the M8 and M9 power mesh of release 1.4 (`signoff/ecs_g1000.toml`,
with the locked `signoff/ecs_g1000.limits.toml`). The project's one flow
builds it: the Makefile sets `CLOCK_PERIOD=1000` and `GRADE=g1000` for
release 1.5, the functional SDC reads the period, and the grade's block in
`flow/settings.tcl` changes the clock tree. No RTL change was needed.

How it differs from release 1.4:

- Synthesis and every repair aim at 1.000 ns: 82,502 cells in sign-off's
  count (83,096 for 1.4), the same 18,506 registers, 9.2% of the cells
  in SLVT (7.0% in 1.4).
- The clock tree is built with a skew limit of 15 ps in place of 50 ps.
  At 50 ps the tree builder had left the ungated leaves of 1.4 a level
  shallower than the branches behind the clock gates, which was most of
  its 38.8 ps at the flops (review R8-2). The SRAM clocks lead the flop
  mean by 15 ps in place of 30, since the SRAM read paths have over 250 ps
  to spare at 1.0 GHz and the write data is among the latest paths, and
  each SRAM tap tries four buffer sizes. Skew with the SRAMs is 45.5 ps
  (69.2 in 1.4), 19.9 ps at the flops (38.8). The tree is one or two
  levels deeper, so the port registers are clocked up to 30 ps later at
  SS (`doc/integration.rst` has both tables).
- A new project check reads the slew at every pin of the clock tree in
  both modes at SS, TT and FF against 10% of the period; the grade's worst
  is 76.8 ps. A first form of the grade's taps, which reached 150 um, gave
  103.1 ps there and was withdrawn.
- The floorplan, macros, pins and power grid are those of release 1.4.
- The flow's final timing extracts the routed layout as sign-off does,
  which brought its slack to within 1 ps of sign-off's (review R8-3).

Run 25 (`runs/25_grade.rst`) timed release 1.4 at 1.000 ns (92 endpoints
failed at SS, 79 of them into the SRAMs, -38.7 ps at worst) and built the
grade three times, each attempt argued from the paths and the tree. One `make signoff` on a clean checkout of `14fd71b`, with an
empty build folder, built release 1.4 with its run-24 checksum, built the
grade, wrote its hand-off views, gave SIGNOFF PASS under the release bars
for `signoff/ecs_g1000.toml` and passed the project's checks. That is run
26 (`runs/26_release.rst`), and every figure below comes from it. SRAM
figures rest on the macros' typical-only views and are estimates.

Closed: every target of the table below, the five findings of the review
of release 1.4 (R8-1 to R8-5, `doc/design_review.rst`) and the surviving
mutant that the grade's first sign-off showed (R8-7). Open: the weaknesses
under Status, among them a fault of the locked model that one seed of
`test=banks` shows (R8-6) and the listed mutants.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Clock at SS (0.63 V, 100 C, 5% OCV) | 1.0 GHz | setup slack +27.5 ps, TNS 0 | sign-off |
| Hold, SS and FF | 0 ps, 8 ps uncertainty | +12.8 ps at SS, +8.3 ps at FF | sign-off |
| Input and output budgets | 425 / 530 ps from the mean clock arrival | met; port register skew 11.0 ps | sign-off |
| Insertion delay, every flop and SRAM clock pin | 350 ps or less | 272.0 ps latest flop (SS) | latency report |
| Skew, macros included | 80 ps or less | 45.5 ps (SS), 19.9 ps flops only | latency report |
| Clock slew at every pin of the tree, both modes, SS, TT and FF | 10% of the period, 100 ps | 76.8 ps (SS) | `make clock-slew` |
| Hold buffers | under 10% of cell area | 1.69% | latency report |
| SLVT cells | 35% or less | 9.2% | `make cell-report` |
| Static IR drop, SRAM powers scaled with the clock | 3% per rail | 1.68% (VDD), 1.60% (VSS) | sign-off |
| Spare cells | about 1 to 2% of the cell area, every kind within 25 um of every cell | 1,905 free, 1.59% of the cell area; every kind within 24.2 um | `make spare-report` |
| Sustained credits per cycle, every queue backlogged, 512 B to 8 KB requests | 1.0 | 1.0000 | bench `workload` |
| Credits per cycle, 512-byte requests spread over the banks in turn | 1.0 (own goal) | 1.0000 | bench `single` |
| Credits per cycle, 512-byte requests to uniformly random queues and sources, both lanes busy | 1.0 (own goal) | 1.0000, with 1.26 requests a cycle taken | bench `uniform` |
| Port rates of one half, all sixteen ports backlogged | every port at its rate up to 0.875 credits a cycle | 128 of 128, 512 of 512 and 898 or 900 of 896 credits per port at 4, 16 and 28 B a cycle | bench `banks`, seed 2 |
| Longest wait of a backlogged class, one half | 7 credits of its port; 1424, 560 and 437 cycles at 4, 16 and 28 B a cycle | 7, 6 and 6 credits; 976, 208 and 119 cycles | bench `banks`, seed 2 |
| First pick after all 128 queues of one half start together | 1680, 816 and 693 cycles at 4, 16 and 28 B a cycle | 866, 228 and 223 cycles | bench `banks`, seed 2 |
| Outline, pins and power mesh | those of release 1.4 | 49,007.5 um2; 0 changes in outline, pins, pin order, ports, M8, V8 and M9 | sign-off `frozen` |
| Utilization | 52% at the floorplan | 51.8% (58.1% routed) | floorplan, cell report |
| Scan shift, 16 chains at 100 MHz | every chain | 16 of 16 pass, 1,156 or 1,157 flops each | `make scan-shift` |
| Four-state reset, RTL and routed netlist | no unknown control output | pass | `make reset-x`, `make reset-x-netlist` |
| Cells | the locked ceiling 98,000 | 82,502 in the synthesis for 1.000 ns, 18,506 registers | sign-off |
| Coverage and mutants | 90% / 90%, 26 of 30 and 14 of 20 | 100% lines, 99.4% branches; 29 of 30 and 19 of 20 | sign-off |
| Power at SS, workload | none | 114.6 mW, of which SRAMs 97.9 mW | sign-off |

The summary of the latency report:

    SS latest sink      272.0 ps  g_bank[5].u_bank.read_data[62]$_DFF_P_/CLK
    SS earliest sink    226.5 ps  g_bank[7].u_bank.u_memory.u_macro/clk
    SS skew              45.5 ps with the SRAMs, 19.9 ps flops only
    TT skew              34.7 ps with the SRAMs, 16.4 ps flops only
    FF skew              32.0 ps with the SRAMs, 19.5 ps flops only
    Hold buffers: 3081 cells, 249.9 of 14774.8 um2, 1.69% of the standard-cell area

The table of clock latency at each port register, for the neighbours'
budgets, and its change against release 1.4 are in `doc/integration.rst`.
The picture of the grade's wire density is `doc/layout_g1000_congestion.png`,
beside that of release 1.4 (`doc/layout_congestion.png`) that run 25 read.

Commits after `14fd71b` add the documents of run 26 and the pictures of the
grade, drawn from a development build whose final DEF has the checksum of
run 26 (`eeb44d72...`).

## Release 1.4, the 937.5 MHz grade

![routed layout of release 1.4](doc/layout_routed.png)

Release 1.4 is commit `fab0ddf`. It stays the 937.5 MHz grade. It corrects the class pick of release 1.3
in the RTL and takes up the findings of the seventh design review:

- In release 1.3 a refill cleared a queue's allowance for the three cycles
  after the read of its bucket word. When a port's turns fell at a fixed
  phase of the 128-cycle refill period, the class round-robin passed over
  the same class at every round, so at 28 B a cycle per port one class went
  14,228 of 16,384 cycles without a credit (review R6-10). The allowance
  now stays usable through the refill, and the refill charges what was
  taken from it. The longest wait of a backlogged class at 28 B a cycle is
  117 cycles.
- The interface states a class service bound (at most seven credits of its
  port for other classes, and 73728 / R + 272 cycles at port rate R) and
  the first-pick bound after a fresh start of one half for every rate. The
  bench judges both at 4, 16 and 28 B a cycle, drains at each phase's own
  rate with its 2,000-cycle starvation limit, and the model checks the
  class order of every credit on its own. The identification register reads
  0x0EC5_0104.
- The change was first made by ECO on release 1.3 (run 21). The patch
  script now copies only the gates without an equal laid-out net (4,039
  cells against a synthesis difference of 14,824), but the patch needed
  2,618 repair cells (6.8% of the layout with the patch), the held-net
  route of 1.3 could not route the 7,327 nets of its first form, and the
  free route left 286 router markers.
  Release 1.4 is therefore built by the whole flow from its RTL on the
  frozen outline, pins and floorplan, and sign-off keeps the outline, pin
  shapes and order, ports and the M8 and M9 power mesh of release 1.3. The
  clock tree is new, and the latency at the registers of the functional
  ports moved earlier by 5 to 21 ps at SS (`doc/integration.rst`).
- The spare clusters of the plan are added to the routed layout, and one
  more where a kind was beyond 25 um, so that every kind is within 24.6 um
  of every cell. The ECO stage was made to stop on a failing hold path once
  (run 22).

`rtl/`, `sim/`, `tb/`, `model/` and `design.json` hold release 1.4, and
`eco/README.rst` describes how each release is built. One `make signoff` on
a clean checkout of that commit, with an empty build folder, rebuilt
releases 1.0 to 1.3, built release 1.4, wrote its hand-off views, gave
SIGNOFF PASS under the release bars (`--release`) for `signoff/ecs-1.4.toml`
and passed all 12 project checks. That is run 24 (`runs/24_release.rst`),
and every figure below comes from it. SRAM figures rest on the macros'
typical-only views and are estimates.

Closed: every target of the table, the class service and first-pick bounds
with their bench checks, the drain at 28 B a cycle, the minimal patch
script, the spare cover, the ECO stop on hold and the interface's stray
line. Open: the two hand-made mutants of the changed logic that a bench
check does not always catch, and the other weaknesses under Status. The
cell-adding ECO that the change asked for did not close, and the layout
picture therefore marks no patch cells.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Clock at SS (0.63 V, 100 C, 5% OCV) | 937.5 MHz | setup slack +28.0 ps, TNS 0 | sign-off |
| Hold, SS and FF | 0 ps, 8 ps uncertainty | +12.4 ps at SS, +9.1 ps at FF | sign-off |
| Input and output budgets | 425 / 530 ps from the mean clock arrival | met; port register skew 16.0 ps | sign-off |
| Insertion delay, every flop and SRAM clock pin | 350 ps or less | 276.0 ps latest flop (SS) | latency report |
| Skew, macros included | 80 ps or less | 69.2 ps (SS), 38.8 ps flops only | latency report |
| Hold buffers | under 10% of cell area | 1.50% | latency report |
| SLVT cells | 35% or less | 7.0% | `make cell-report` |
| Static IR drop | 3% per rail | 1.57% (VDD), 1.50% (VSS) | sign-off |
| Spare cells | about 1 to 2% of the cell area, every kind within 25 um of every cell | 1,905 free, 1.61% of the cell area; every kind within 24.6 um | `make spare-report` |
| Sustained credits per cycle, every queue backlogged, 512 B to 8 KB requests | 1.0 | 1.0000 | bench `workload` |
| Credits per cycle, 512-byte requests spread over the banks in turn | 1.0 (own goal) | 1.0000 | bench `single` |
| Credits per cycle, 512-byte requests to uniformly random queues and sources, both lanes busy | 1.0 (own goal) | 1.0000, with 1.26 requests a cycle taken | bench `uniform` |
| Port rates of one half, all sixteen ports backlogged | every port at its rate up to 0.875 credits a cycle | 128 of 128, 512 of 512 and 900 or 901 of 896 credits per port at 4, 16 and 28 B a cycle | bench `banks` |
| Longest wait of a backlogged class, one half | 7 credits of its port; 1424, 560 and 437 cycles at 4, 16 and 28 B a cycle | 7, 6 and 6 credits; 976, 208 and 117 cycles | bench `banks` |
| First pick after all 128 queues of one half start together | 1680, 816 and 693 cycles at 4, 16 and 28 B a cycle | 759, 278 and 263 cycles | bench `banks` |
| Outline | 224.64 x 218.16 um, frozen | 49,007.5 um2; outline, pins and pin order as release 1.3 | sign-off `frozen` |
| Utilization | 52% at the floorplan | 51.9% (57.8% routed) | floorplan, cell report |
| Scan shift, 16 chains at 100 MHz | every chain | 16 of 16 pass, 1,156 or 1,157 flops each | `make scan-shift` |
| Four-state reset, RTL and routed netlist | no unknown control output | pass | `make reset-x`, `make reset-x-netlist` |
| Cells | requirements' estimate about 49,000; the specification's corrected planned size about 82,000; the locked ceiling 98,000 | 83,096 in the synthesis of the 1.4 RTL, 18,506 registers | sign-off |
| Coverage and mutants | 90% / 90%, 26 of 30 and 14 of 20 | 100% lines, 99.4% branches; 28 of 30 and 19 of 20 | sign-off |
| Power at SS, workload | none | 106.6 mW, of which SRAMs 92.0 mW | sign-off |

The summary of the latency report:

    SS latest sink      276.0 ps  g_bank[2].u_bank.read_data[32]$_DFF_P_/CLK
    SS earliest sink    206.8 ps  g_bank[1].u_bank.u_memory.u_macro/clk
    SS skew              69.2 ps with the SRAMs, 38.8 ps flops only
    TT skew              52.6 ps with the SRAMs, 30.6 ps flops only
    FF skew              45.2 ps with the SRAMs, 27.6 ps flops only
    Hold buffers: 2708 cells, 219.8 of 14636.6 um2, 1.50% of the standard-cell area

The table of clock latency at each port register, for the neighbours'
budgets, and its change against release 1.3 are in `doc/integration.rst`.

Commits after `fab0ddf` add the documents of the run and the layout
picture, drawn from a final DEF with the same checksum.

`make signoff RELEASE=1.4` builds and signs off release 1.4 alone in
`build/ecs-1.4` with `signoff/ecs-1.4.toml`. Its `[frozen]` start is the
final DEF of release 1.3, so it rebuilds releases 1.0 to 1.3 first. The
flow scripts of release 1.5 give release 1.4 the same final DEF
(`ea50bfe3...`, run 26), and its own flow check now reads +26.9 ps at SS,
as the final timing extracts as sign-off does. From release 1.5 the bench
list runs `banks` on seed 2 and `order` on seed 3 (reviews R8-4 and
R8-7), for both grades.

## Release 1.3

Release 1.3 is commit `77f9f8c` (run 20, `runs/20_release.rst`). It added
the configuration status register (0x0F4) and the identification value
0x0EC5_0103, built from 49 spare cells in metal alone on the layout of
release 1.2, with only the 89 changed nets routed and every other net held.
`make signoff RELEASE=1.3` builds releases 1.0 to 1.2, makes 1.3 by the
metal-only ECO and signs it off alone in `build/ecs-1.3` with
`signoff/ecs-1.3.toml`, from the sources that the reverse patch of
`eco/release_1_4` gives. Its known fault, the class starvation of review
R6-10, is the reason for release 1.4.

## Release 1.2

Release 1.2 is commit `a7273c5` (run 17, `runs/17_release.rst`). It added
127 clusters of spare cells (1,905 cells, 1.6% of the standard-cell area),
changed the identification value to 0x0EC5_0102 in metal and made the ECO
stage stop on a failing path instead of repairing. `make signoff
RELEASE=1.2` builds releases 1.0 and 1.1, makes 1.2 by ECO and signs it off
alone in `build/ecs-1.2` with `signoff/ecs-1.2.toml`, from the sources that
the reverse patches of `eco/release_1_4` and `eco/release_1_3` give.

## Release 1.1

Release 1.1 is commit `0228006` (run 16, `runs/16_release.rst`). It added
the identification register (0x0EC5_0101) and the port-pair rule of the
port pick. `make signoff RELEASE=1.1` builds release 1.0 and then 1.1 by
ECO and signs 1.1 off alone in `build/ecs-1.1` with `signoff/ecs-1.1.toml`,
from the sources that the reverse patches of `eco/release_1_4` to
`eco/release_1_2` give.

## Release 1.0

Release 1.0 is commit `c72dac0` (run 12, `runs/12_release.rst`).
`make signoff RELEASE=1.0` builds and signs it off alone in `build/ecs`
with `signoff/ecs.toml`, from the sources that all four reverse patches
give.

## Status

Signed off: release 1.5, the 1.0 GHz grade, gives SIGNOFF PASS under the
release bars, and the project's checks pass on it (run 26). Release 1.4,
the 937.5 MHz grade, gave both in run 24 and rebuilds with the same final
DEF. No target is open, and nothing is pending.

Weaknesses that stay listed:

- The model's class order check applies a credit's debit when the credit
  is output, after a request accepted since the pick, so on `test=banks`
  seed 24 it reports a class passed over that had no source with demand in
  the RTL (review R8-6). The RTL keeps the interface, which leaves the
  order of a request and a debit on one balance word open. A model fix
  passed seeds 1 to 200 in a scratch copy and is not applied while the
  model is locked, and seed 24 is not in the bench list.
- The port-view mutant of release 1.4 and the reservation-flag mutant of
  the sign-off draw are caught only on a few seeds (`banks` seed 2, the
  only one of 200, and `order` seed 3, one of four in 60), which the bench
  list now runs. The zero guard of the write-cycle charge is caught only
  by a design assertion. Two mutants of the sign-off draw survive (the
  reservation arbiter and the reset term of bank 8's read enable);
  `tb/README.rst` gives the reason for each.
- A stream of demand-word reads stretches every port turn and has no run
  (review R7-10); the bench is locked while the grade is closed.
- The class service bound in cycles assumes a free credit slot, fewer than
  three credits of the port's pair in process and no demand-word read; a
  fresh start of 128 queues breaks the pair condition in about 6% of its
  cycles, so its first-pick figure also rests on measurement, and the
  demand delay of a fresh start (256 cycles) is measured only (205 seen).
- With every backlogged port in one half the block gives about 0.92 credits
  per cycle, and each port its rate only up to 0.875 credits per cycle for
  the half (interface specification, port rates).
- Release 1.4 was asked for as an ECO on release 1.3 and was built by the
  whole flow instead (run 21, review R7-13). The grade is built by the
  whole flow too, so its tree and port-register latencies are its own and
  a neighbour that serves both grades must take each grade's table.
- The ECO of 1.1 copied each changed cone whole (4,208 cells, 1,879 with
  today's script), and its repair on global-route parasitics added 455
  cells; its rebuild keeps that so that it gives the released layout.
- The identification value is found by rule, not by random simulation,
  which can't reach its one address; the equivalence check of the final
  netlist is its proof.
- Spare cells are not covered by the scan test until a fix uses them.
- The hand-off views and the ECO stage keep the router's own extraction,
  which reads about 10% more capacitance than sign-off's; only the final
  timing of the flow extracts as sign-off does.
- Hold buffers are recognised by the repair tool's names, and the SRAM
  figures are estimates.

## Hand-off

`make signoff` builds release 1.4 and then the 1.0 GHz grade from a clean
checkout, fills `build/ecs-1.5/handoff/` with the routed database, DEF,
GDS, final netlist, LEF, Liberty at SS, TT and FF, SPEF, stand-alone SDCs
of both modes (the functional one at 1.000 ns), the latency report, the
port register table and its comparison with release 1.4, then runs the
sign-off command with `--release` and the project's checks. `make signoff
RELEASE=1.4` does the same for release 1.4 in `build/ecs-1.4/handoff/`.
`doc/integration.rst` describes each file and what integration needs to
know.

## Layout of the repository

| Folder | Contents |
|---|---|
| `doc/` | specification, interface, microarchitecture, design review, integration notes |
| `rtl/` | the design, one module per file |
| `model/`, `tb/` | reference model and self-checking testbench |
| `sim/` | simulation models of the SRAM macros and the clock gate |
| `eco/` | one folder for each release after 1.0, with the reverse patch to the release before |
| `constraints/` | SDC for the modes `func` and `shift` |
| `flow/` | floorplan, power grid, scan, placement, clock tree, routing, ECO, final and hand-off scripts (OpenROAD Tcl) |
| `tools/` | synthesis script, tool invocation and tool versions |
| `scripts/` | the project's own checks, the ECO edit list, the reverse patches, the source copy of an older release, the grade's design description, path classes and pictures |
| `signoff/` | sign-off configurations and locked limits of both grades |
| `runs/` | table and records of the runs |

## Tools

The project needs the sign-off command `signoff` (only SIGNOFF PASS signs the
design off), OpenROAD, KLayout, Verilator and the tools listed in
`tools/README.rst`, which names the tool that runs each step.

## Test command

    make ci

It runs, for release 1.5 as `rtl/` holds it, the lock, design, testbench,
coverage and mutant checks of the sign-off command with the grade's
configuration, the flow through placement with the floorplan and scan
check, the equivalence proof of the placed netlist against the RTL, the
early sign-off on the placed database and the four-state reset simulation
of the RTL; and the same flow and checks for release 1.0, from the
reverse-patched sources.
