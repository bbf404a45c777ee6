# Pinega-ECS

Pinega-ECS is the egress credit scheduler of a 12.8 Tb/s VOQ chassis switch.
It issues 512-byte credits for the 256 egress queues of one egress core
(32 ports by 8 classes) to up to 32 fabric-attached sources, one credit per
cycle, through a two-level token-bucket shaper and a weighted round-robin over
the sources. It is one flat ASAP7 block, `ecs`, at 937.5 MHz, with twenty SRAM
macros.

![routed layout](doc/layout_routed.png)

## Release 1.1

Release 1.1 is commit `0228006`. It adds a read-only identification
register (0x0F0, reading 0x0EC5_0101) and a port-pair rule in the port pick,
so that a pair at its limit of four credits in process loses no port turn
and its two ports take the pair's credits in turn (design review R3-4 and
the fourth review). It was made as an ECO on the routed database of release
1.0, which the flow rebuilds from the frozen `rtl/` first: the change is a
patch in `eco/release_1_1`, and `flow/eco.tcl` copies the changed registers'
cones into the layout, sweeps the dead gates, places the new cells with
every start cell locked and reroutes only the nets whose pins changed.
`eco/README.rst` describes the stage.

One `make signoff` on a clean checkout of that commit, with an empty build
folder, rebuilt release 1.0, made release 1.1 by ECO, gave SIGNOFF PASS
under the release bars (`--release`) for `signoff/ecs-1.1.toml` and passed
all project checks. That is run 16 (`runs/16_release.rst`), and every figure
below comes from it. SRAM figures rest on the macros' typical-only views and
are estimates.

Closed: every target of the table, the latency report, the hand-off folder
with stand-alone SDCs, and the ECO stage with its own sign-off
configuration. No item is open: there is no `signoff/pending` and no
`tb/pending`. The weaknesses that remain are listed under Status.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Clock at SS (0.63 V, 100 C, 5% OCV) | 937.5 MHz | setup slack +35.4 ps, TNS 0 | sign-off |
| Hold, SS and FF | 0 ps, 8 ps uncertainty | +20.2 ps at SS, +6.9 ps at FF | sign-off |
| Input and output budgets | 425 / 530 ps from the mean clock arrival | met; port register skew 19.6 ps | sign-off |
| Insertion delay, every flop and SRAM clock pin | 350 ps or less | 269.8 ps latest flop (SS) | latency report |
| Skew, macros included | 80 ps or less | 58.7 ps (SS), 24.9 ps flops only | latency report |
| Hold buffers | under 10% of cell area | 1.32% | latency report |
| SLVT cells | 35% or less | 7.3% | `make cell-report` |
| Static IR drop | 3% per rail | 1.54% (VDD), 1.47% (VSS) | sign-off |
| Sustained credits per cycle, every queue backlogged, 512 B to 8 KB requests | 1.0 | 1.0000 | bench `workload` |
| Credits per cycle, 512-byte requests spread over the banks in turn | 1.0 (own goal) | 1.0000 | bench `single` |
| Credits per cycle, 512-byte requests to uniformly random queues and sources, both lanes busy | 1.0 (own goal) | 1.0000, with 1.29 requests a cycle taken | bench `uniform` |
| Credits per cycle, one port pair at its limit beside four other backlogged ports, in both halves | 1.0 | 4096 in 4096 cycles, twice; shares 50.6% and 49.4% with the pair's ports next in the port order | bench `banks` |
| Outline | 224.64 x 218.16 um, frozen | 49,007.5 um2 (goal 49,000 to 49,010), unchanged by the ECO | sign-off |
| Utilization | 52% at the floorplan | 51.8% (57.7% routed) | floorplan, sign-off |
| Scan shift, 16 chains at 100 MHz | every chain | 16 of 16 pass | `make scan-shift` |
| Four-state reset, RTL and routed netlist | no unknown control output | pass | `make reset-x`, `make reset-x-netlist` |
| Cells | about 49,000 estimated, 98,000 planned size | 83,690 logic cells (83,866 synthesized) | sign-off |
| Coverage and mutants | 90% / 90%, 26 of 30 and 14 of 20 | 100% lines, 99.4% branches; 28 of 30 and 19 of 20 | sign-off |
| Power at SS, workload | none | 107.0 mW, of which SRAMs 92.0 mW | sign-off |

The ECO added 4,663 cells (4,208 of them the copied cones and the 16 new
flops), removed 1,458, resized and moved none, and the stage took 107 s against 203 s for the
same stages of a rebuild, synthesis to the routed database (run 12). The latency at the port
registers moved by 2 ps at most (`runs/13_eco.rst`). The summary of the
latency report:

    SS latest sink      269.8 ps  u_ingest.answer_rdata[30]$_DFFE_PP_/CLK
    SS earliest sink    211.1 ps  g_bank[4].u_bank.u_memory.u_macro/clk
    SS skew              58.7 ps with the SRAMs, 24.9 ps flops only
    TT skew              46.8 ps with the SRAMs, 26.1 ps flops only
    FF skew              41.0 ps with the SRAMs, 28.0 ps flops only
    Hold buffers: 2475 cells, 192.4 of 14564.6 um2, 1.32% of the standard-cell area

The table of clock latency at each port register, for the neighbours'
budgets, is in `doc/integration.rst`.

## Release 1.0

Release 1.0 is commit `c72dac0` (run 12, `runs/12_release.rst`). Its RTL in
`rtl/` and its flow are unchanged, and `make signoff RELEASE=1.0` builds and
signs it off alone in `build/ecs` with `signoff/ecs.toml`.

## Status

Signed off: release 1.1 gives SIGNOFF PASS under the release bars, and the
project's checks pass. `rtl/` stays frozen at `394e735` for release 1.0; the
RTL of release 1.1 is that with the patch of `eco/release_1_1`, frozen at
`2bd7378`. Weaknesses that stay listed:

- Three mutants survive (a reservation arbiter's priority, a clock-gate
  enable held on, and the bank-room term of P0 eligibility, which the pair
  rule of 1.1 now backs); `tb/README.rst` gives the reason for each.
- With every backlogged port in one half the block gives about 0.93 credits
  per cycle, as the interface specification states (design review R4-1).
- A queue alone in its port and un-stopped near its refill is first picked
  up to a + 10 (interface specification, latencies).
- The ECO copies each changed cone whole (4,208 cells), since matching inner
  nets by simulation was seen to fail; a smaller patch would need a formal
  match.
- The ECO's incremental global route left an overflow of 81 that detailed
  routing then cleared.
- The ECO stage's repair on global-route parasitics adds buffers where no
  path fails (195 in a trial with one resized cell, part of the 455 repair
  buffers of release 1.1).
- Hold buffers are recognised by the repair tool's names, and the SRAM
  figures are estimates.

Commits after `0228006` add timing fixes (`fixes.txt`) to the ECO stage,
tried once on the base layout (`eco/README.rst`), and the documents of the
release; the release layout was not rebuilt with them.

## Hand-off

`make signoff` rebuilds release 1.0 and then release 1.1 from a clean
checkout and fills `build/ecs-1.1/handoff/` with the routed database, DEF,
GDS, final netlist, LEF, Liberty at SS, TT and FF, SPEF, stand-alone SDCs of
both modes, the latency report, the port register table and its comparison
with release 1.0, then runs the sign-off command with `--release` and the
project's checks. `doc/integration.rst` describes each file and what
integration needs to know.

## Layout of the repository

| Folder | Contents |
|---|---|
| `doc/` | specification, interface, microarchitecture, design review, integration notes |
| `rtl/` | the design, one module per file |
| `model/`, `tb/` | reference model and self-checking testbench |
| `sim/` | simulation models of the SRAM macros and the clock gate |
| `eco/` | changes made by ECO on the layout of release 1.0, one folder each |
| `constraints/` | SDC for the modes `func` and `shift` |
| `flow/` | floorplan, power grid, scan, placement, clock tree, routing, ECO, final and hand-off scripts (OpenROAD Tcl) |
| `tools/` | synthesis script, tool invocation and tool versions |
| `scripts/` | the project's own checks, the ECO edit list and the source copy of a change |
| `signoff/` | sign-off configuration and locked limits |
| `runs/` | table and records of the runs |

## Tools

The project needs the sign-off command `signoff` (only SIGNOFF PASS signs the
design off), OpenROAD, KLayout, Verilator and the tools listed in
`tools/README.rst`, which names the tool that runs each step.

## Test command

    make ci

It runs, for release 1.1, the lock, design, testbench, coverage and mutant
checks of the sign-off command, the equivalence proof of its synthesis
against its RTL, the early sign-off on that synthesis and the four-state
reset simulation of the RTL; and for release 1.0, the flow through placement
with its own checks, the equivalence proof of the placed netlist against the
RTL, the early sign-off on the placed database and the floorplan and scan
check.
