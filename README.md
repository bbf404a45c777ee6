# Pinega-ECS

Pinega-ECS is the egress credit scheduler of a 12.8 Tb/s VOQ chassis switch.
It issues 512-byte credits for the 256 egress queues of one egress core
(32 ports by 8 classes) to up to 32 fabric-attached sources, one credit per
cycle, through a two-level token-bucket shaper and a weighted round-robin over
the sources. It is one flat ASAP7 block, `ecs`, at 937.5 MHz, with twenty SRAM
macros.

![routed layout](doc/layout_routed.png)

## Release 1.2

Release 1.2 is commit `a7273c5`. It makes the block ready for changes
after tape-out and mends the findings of the fifth design review:

- 127 clusters of spare cells (1,905 cells, 1.6% of the standard-cell area),
  with every input tied and every output open, placed in free sites so that
  every standard cell has a spare of each kind within 27 um. The
  specification gives the plan.
- The identification register reads 0x0EC5_0102. The two changed bits were
  rewired in metal to other tie cells, with no cell added or removed.
- `rtl/`, `sim/`, `tb/`, `model/` and `design.json` hold the RTL and bench
  of release 1.2, and each folder under `eco/` holds the reverse patch to
  the release before.
- The ECO stage repairs nothing by itself any more. It measures the routed
  change on extracted parasitics and stops on a failing path; release 1.2
  needed no repair cell.
- The interface states the port rates that one half serves in full (0.875
  credits per cycle), and a bench phase checks every port's rate at 100G
  and at that limit.
- The layout picture marks the spares and the cells that the ECO of
  release 1.1 added.

Release 1.2 was made by ECO on the routed database of release 1.1, which
the flow makes by ECO on release 1.0, rebuilt from the reverse-patched
sources first. `eco/README.rst` describes the stage. One `make signoff` on
a clean checkout of that commit, with an empty build folder, rebuilt
releases 1.0 and 1.1 with the same DEFs as run 16, made release 1.2, gave
SIGNOFF PASS under the release bars (`--release`) for
`signoff/ecs-1.2.toml`, with placement, clock tree and pins frozen against
release 1.1, and passed all 12 project checks. That is run 17
(`runs/17_release.rst`), and every figure below comes from it. SRAM figures
rest on the macros' typical-only views and are estimates.

Closed: every target of the table, the spare cells with their report, the
latency report, the hand-off folder with stand-alone SDCs, and the ECO
stage with its sign-off configuration. No item is open: there is no
`signoff/pending` and no `tb/pending`. The weaknesses that remain are
listed under Status.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Clock at SS (0.63 V, 100 C, 5% OCV) | 937.5 MHz | setup slack +35.3 ps, TNS 0 | sign-off |
| Hold, SS and FF | 0 ps, 8 ps uncertainty | +20.2 ps at SS, +6.9 ps at FF | sign-off |
| Input and output budgets | 425 / 530 ps from the mean clock arrival | met; port register skew 19.6 ps | sign-off |
| Insertion delay, every flop and SRAM clock pin | 350 ps or less | 269.8 ps latest flop (SS) | latency report |
| Skew, macros included | 80 ps or less | 58.6 ps (SS), 24.9 ps flops only | latency report |
| Hold buffers | under 10% of cell area | 1.30% | latency report |
| SLVT cells | 35% or less | 7.2% | `make cell-report` |
| Static IR drop | 3% per rail | 1.54% (VDD), 1.47% (VSS) | sign-off |
| Spare cells | about 1 to 2% of the cell area, every kind near every cell | 1.59%, every kind within 26.3 um | `make spare-report` |
| Sustained credits per cycle, every queue backlogged, 512 B to 8 KB requests | 1.0 | 1.0000 | bench `workload` |
| Credits per cycle, 512-byte requests spread over the banks in turn | 1.0 (own goal) | 1.0000 | bench `single` |
| Credits per cycle, 512-byte requests to uniformly random queues and sources, both lanes busy | 1.0 (own goal) | 1.0000, with 1.29 requests a cycle taken | bench `uniform` |
| Credits per cycle, one port pair at its limit beside four other backlogged ports, in both halves | 1.0 | 4096 in 4096 cycles, twice; shares 50.6% and 49.4% with the pair's ports next in the port order | bench `banks` |
| Port rates of one half, all sixteen ports backlogged | every port at its rate up to 0.875 credits a cycle | 512 of 512 credits per port at 16 B a cycle, 896 of 896 at 28 B a cycle | bench `banks` |
| Outline | 224.64 x 218.16 um, frozen | 49,007.5 um2 (goal 49,000 to 49,010), unchanged by the ECOs | sign-off |
| Utilization | 52% at the floorplan | 51.8% (58.2% routed) | floorplan, sign-off |
| Scan shift, 16 chains at 100 MHz | every chain | 16 of 16 pass | `make scan-shift` |
| Four-state reset, RTL and routed netlist | no unknown control output | pass | `make reset-x`, `make reset-x-netlist` |
| Cells | about 49,000 estimated, 98,000 planned size | 82,957 logic cells (83,097 synthesized) | sign-off |
| Coverage and mutants | 90% / 90%, 26 of 30 and 14 of 20 | 100% lines, 99.4% branches; 28 of 30 and 19 of 20 | sign-off |
| Power at SS, workload | none | 107.0 mW, of which SRAMs 92.0 mW | sign-off |

The ECO of release 1.2 added the 1,905 spare cells, removed, resized and
moved none, destroyed the wires of the 2 nets whose pins changed and routed
127 new tie nets, and added no repair cell; the stage took 20 s.
The latency at the port registers moved by 0.1 ps at most. The summary of
the latency report:

    SS latest sink      269.8 ps  u_ingest.answer_rdata[30]$_DFFE_PP_/CLK
    SS earliest sink    211.2 ps  g_bank[4].u_bank.u_memory.u_macro/clk
    SS skew              58.6 ps with the SRAMs, 24.9 ps flops only
    TT skew              46.8 ps with the SRAMs, 26.1 ps flops only
    FF skew              40.9 ps with the SRAMs, 28.0 ps flops only
    Hold buffers: 2475 cells, 192.4 of 14799.7 um2, 1.30% of the standard-cell area

The table of clock latency at each port register, for the neighbours'
budgets, is in `doc/integration.rst`.

Commits after `a7273c5` add the documents of the run and the layout
picture, drawn from its final DEF.

## Release 1.1

Release 1.1 is commit `0228006` (run 16, `runs/16_release.rst`). It added
the identification register (0x0EC5_0101) and the port-pair rule of the
port pick. `make signoff RELEASE=1.1` builds release 1.0 and then 1.1 by
ECO and signs 1.1 off alone in `build/ecs-1.1` with `signoff/ecs-1.1.toml`,
from the sources that the reverse patch of `eco/release_1_2` gives.

## Release 1.0

Release 1.0 is commit `c72dac0` (run 12, `runs/12_release.rst`).
`make signoff RELEASE=1.0` builds and signs it off alone in `build/ecs`
with `signoff/ecs.toml`, from the sources that both reverse patches give.

## Status

Signed off: release 1.2 gives SIGNOFF PASS under the release bars, and the
project's checks pass. Weaknesses that stay listed:

- Three mutants survive (a reservation arbiter's priority, a clock-gate
  enable held on, and the bank-room term of P0 eligibility, which the pair
  rule of 1.1 backs); `tb/README.rst` gives the reason for each.
- With every backlogged port in one half the block gives about 0.92 credits
  per cycle, and each port its rate only up to 0.875 credits per cycle for
  the half (interface specification, port rates).
- When all 128 queues of one half start together above half a credit per
  cycle, some requests take up to about 210 cycles to reach a pick, beyond
  the bench's 128-cycle assumption, and its round-robin check then fails
  (design review R5-7). The interface gives no bound, and the committed
  phase ramps the rate instead.
- A queue alone in its port and un-stopped near its refill is first picked
  up to a + 10 (interface specification, latencies).
- The ECO of 1.1 copied each changed cone whole (4,208 cells), and its
  repair on global-route parasitics added 455 cells, some where no path
  failed; its rebuild keeps that so that it gives the released layout.
- The identification change is found by rule, not by simulation, which
  can't reach the one address it is read at; the equivalence check of the
  final netlist is its proof.
- The detailed router changed the wires of 224 nets beside the new tie
  nets, so sign-off counts 355 nets rerouted against the 129 that the
  stage routed. A trial that held every other net as fixed metal stopped
  with 12 spare input pins shut in by existing wires (no access point), so
  the router keeps its freedom to move neighbouring wires.
- The repair path of the ECO stage (a failing path stops it, and the fix
  goes into `fixes.txt`) was not exercised in 1.2, where nothing failed.
- Spare cells are not covered by the scan test until a fix uses them.
- Hold buffers are recognised by the repair tool's names, and the SRAM
  figures are estimates.

## Hand-off

`make signoff` rebuilds releases 1.0 and 1.1 and then makes release 1.2
from a clean checkout, fills `build/ecs-1.2/handoff/` with the routed
database, DEF, GDS, final netlist, LEF, Liberty at SS, TT and FF, SPEF,
stand-alone SDCs of both modes, the latency report, the port register table
and its comparison with release 1.1, then runs the sign-off command with
`--release` and the project's checks. `doc/integration.rst` describes each file and what
integration needs to know.

## Layout of the repository

| Folder | Contents |
|---|---|
| `doc/` | specification, interface, microarchitecture, design review, integration notes |
| `rtl/` | the design, one module per file |
| `model/`, `tb/` | reference model and self-checking testbench |
| `sim/` | simulation models of the SRAM macros and the clock gate |
| `eco/` | changes made by ECO, one folder each with the reverse patch to the release before |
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

It runs, for release 1.2 as `rtl/` holds it, the lock, design, testbench,
coverage and mutant checks of the sign-off command, the equivalence proof of
its synthesis against its RTL, the early sign-off on that synthesis and the
four-state reset simulation of the RTL; and for release 1.0, from the
reverse-patched sources, the flow through placement with its own checks,
the equivalence proof of the placed netlist against the RTL, the early
sign-off on the placed database and the floorplan and scan check.
