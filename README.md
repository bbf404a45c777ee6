# Pinega-ECS

Pinega-ECS is the egress credit scheduler of a 12.8 Tb/s VOQ chassis switch.
It issues 512-byte credits for the 256 egress queues of one egress core
(32 ports by 8 classes) to up to 32 fabric-attached sources, one credit per
cycle, through a two-level token-bucket shaper and a weighted round-robin over
the sources. It is one flat ASAP7 block, `ecs`, at 937.5 MHz, with twenty SRAM
macros.

![routed layout](doc/layout_routed.png)

## Release 1.4

Release 1.4 is commit `fab0ddf`. It corrects the class pick of release 1.3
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

Signed off: release 1.4 gives SIGNOFF PASS under the release bars, and the
project's checks pass. No target is open.

Weaknesses that stay listed:

- The change was asked for as an ECO on release 1.3 and was built by the
  whole flow instead (run 21, review R7-13), so the clock tree, placement
  and routing are new and the neighbours must take the new port-register
  latencies. The held-net route of 1.3 was not tried again with the final
  patch, which has 16 registers more than the one it failed on.
- Of the hand-made mutants of the changed logic, the zero guard of the
  write-cycle charge is caught only by a design assertion, and the port
  view with the refill mask restored only on one seed of two
  (`tb/README.rst`).
- Three mutants of the sign-off draw survive; `tb/README.rst` gives the
  reason for each.
- The class service bound in cycles assumes a free credit slot, fewer than
  three credits of the port's pair in process and no demand-word read; a
  fresh start of 128 queues breaks the pair condition in about 6% of its
  cycles, so its first-pick figure also rests on measurement, and the
  demand delay of a fresh start (256 cycles) is measured only (205 seen).
- With every backlogged port in one half the block gives about 0.92 credits
  per cycle, and each port its rate only up to 0.875 credits per cycle for
  the half (interface specification, port rates).
- The ECO of 1.1 copied each changed cone whole (4,208 cells, 1,879 with
  today's script), and its repair on global-route parasitics added 455
  cells; its rebuild keeps that so that it gives the released layout.
- The identification value is found by rule, not by random simulation,
  which can't reach its one address; the equivalence check of the final
  netlist is its proof.
- Spare cells are not covered by the scan test until a fix uses them.
- SS skew with the SRAMs is 69.2 ps against the limit of 80, closer than
  release 1.3's 58.6.
- Hold buffers are recognised by the repair tool's names, and the SRAM
  figures are estimates.

## Hand-off

`make signoff` rebuilds releases 1.0 to 1.3 and then builds release 1.4
from a clean checkout, fills `build/ecs-1.4/handoff/` with the routed
database, DEF, GDS, final netlist, LEF, Liberty at SS, TT and FF, SPEF,
stand-alone SDCs of both modes, the latency report, the port register table
and its comparison with release 1.3, then runs the sign-off command with
`--release` and the project's checks. `doc/integration.rst` describes each file and what
integration needs to know.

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
| `scripts/` | the project's own checks, the ECO edit list, the reverse patches and the source copy of an older release |
| `signoff/` | sign-off configuration and locked limits |
| `runs/` | table and records of the runs |

## Tools

The project needs the sign-off command `signoff` (only SIGNOFF PASS signs the
design off), OpenROAD, KLayout, Verilator and the tools listed in
`tools/README.rst`, which names the tool that runs each step.

## Test command

    make ci

It runs, for release 1.4 as `rtl/` holds it, the lock, design, testbench,
coverage and mutant checks of the sign-off command, the flow through
placement with the floorplan and scan check, the equivalence proof of the
placed netlist against the RTL, the early sign-off on the placed database
and the four-state reset simulation of the RTL; and the same flow and
checks for release 1.0, from the reverse-patched sources.
