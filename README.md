# Pinega-ECS

Pinega-ECS is the egress credit scheduler of a 12.8 Tb/s VOQ chassis switch.
It issues 512-byte credits for the 256 egress queues of one egress core
(32 ports by 8 classes) to up to 32 fabric-attached sources, one credit per
cycle, through a two-level token-bucket shaper and a weighted round-robin over
the sources. It is one flat ASAP7 block, `ecs`, at 937.5 MHz, with twenty SRAM
macros.

![routed layout](doc/layout_routed.png)

## Release 1.0

Release 1.0 is commit `c72dac0` (RTL frozen at `394e735`). One `make signoff`
on a clean checkout of that commit, with an empty build folder, rebuilt the
block to GDS and the hand-off views, gave SIGNOFF PASS under the release bars
(`--release`) and passed all project checks. That is run 12
(`runs/12_release.rst`), and every figure below comes from it. SRAM figures
rest on the macros' typical-only views and are estimates.

Closed: every target of the table, the latency report and the hand-off folder.
No item is open: there is no `signoff/pending` and no `tb/pending`. The
weaknesses that remain are listed under Status.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Clock at SS (0.63 V, 100 C, 5% OCV) | 937.5 MHz | setup slack +35.3 ps, TNS 0 | sign-off |
| Hold, SS and FF | 0 ps, 8 ps uncertainty | +20.2 ps at SS, +6.9 ps at FF | sign-off |
| Input and output budgets | 425 / 530 ps from the mean clock arrival | met; port register skew 20.2 ps | sign-off |
| Insertion delay, every flop and SRAM clock pin | 350 ps or less | 269.4 ps latest flop, 249.4 ps latest SRAM (SS) | latency report |
| Skew, macros included | 80 ps or less | 58.7 ps (SS), 24.8 ps flops only | latency report |
| Hold buffers | under 10% of cell area | 1.22% | latency report |
| SLVT cells | 35% or less | 7.3% | `make cell-report` |
| Static IR drop | 3% per rail | 1.54% (VDD), 1.47% (VSS) | sign-off |
| Sustained credits per cycle, every queue backlogged, 512 B to 8 KB requests | 1.0 | 1.0000 | bench `workload` |
| Credits per cycle, 512-byte requests spread over the banks in turn | 1.0 (own goal) | 1.0000 | bench `single` |
| Credits per cycle, 512-byte requests to uniformly random queues and sources, both lanes busy | 1.0 (own goal) | 1.0000, with 1.29 requests a cycle taken | bench `uniform` |
| Credits per cycle, one port pair at its limit of four credits in process beside four other backlogged ports | 1.0 | 4096 in 4096 cycles | bench `banks` |
| Outline | 224.64 x 218.16 um, frozen | 49,007.5 um2 (goal 49,000 to 49,010) | sign-off |
| Utilization | 52% at the floorplan | 51.8% (57.1% routed) | floorplan, sign-off |
| Scan shift, 16 chains at 100 MHz | every chain | 16 of 16 pass | `make scan-shift` |
| Four-state reset, RTL and routed netlist | no unknown control output | pass | `make reset-x`, `make reset-x-netlist` |
| Cells | about 49,000 estimated, 98,000 planned size | 83,286 logic cells (83,407 synthesized) | sign-off |
| Coverage and mutants | 90% / 90%, 26 of 30 and 14 of 20 | 100% lines, 99.4% branches; 29 of 30 and 19 of 20 | sign-off |
| Power at SS, workload | none | 106.9 mW, of which SRAMs 92.0 mW | sign-off |

The latency report (`latency_report.txt` in the hand-off folder) lists every
flop and SRAM clock pin at SS, TT and FF. Its summary from run 12:

    SS latest sink      269.4 ps  u_ingest.answer_rdata[30]$_DFFE_PP_/CLK
    SS earliest sink    210.7 ps  g_bank[4].u_bank.u_memory.u_macro/clk
    SS skew              58.7 ps with the SRAMs, 24.8 ps flops only
    TT skew              46.8 ps with the SRAMs, 26.0 ps flops only
    FF skew              40.9 ps with the SRAMs, 27.9 ps flops only
    Hold buffers: 2224 cells, 174.1 of 14321.4 um2, 1.22% of the standard-cell area

The table of clock latency at each port register, for the neighbours'
budgets, is in `doc/integration.rst`.

## Status

Signed off: the whole sign-off gives SIGNOFF PASS under the release bars, and
the project's checks (`make project-checks`) pass. The RTL is frozen at
commit `394e735` and the outline with it. Weaknesses that stay listed:

- Two mutants survive (a reservation arbiter's priority and a clock-gate
  enable held on); `tb/README.rst` gives the reason for each.
- Ports 2m and 2m + 1 can lose a port turn when bank m's debit reservations
  run out (design review R3-4); no run showed a lost credit from it.
- A queue alone in its port and un-stopped near its refill is first picked
  up to a + 10 (interface specification, latencies).
- Hold buffers are recognised by the repair tool's names, and the SRAM
  figures are estimates.

## Hand-off

`make signoff` rebuilds the block from a clean checkout to GDS and fills
`build/ecs/handoff/` with the routed database, DEF, GDS, final netlist, LEF,
Liberty at SS, TT and FF, SPEF, the SDC of both modes, the latency report and
the port register table, then runs the sign-off command with `--release` and
the project's checks. `doc/integration.rst` describes each file and what
integration needs to know.

## Layout of the repository

| Folder | Contents |
|---|---|
| `doc/` | specification, interface, microarchitecture, design review, integration notes |
| `rtl/` | the design, one module per file |
| `model/`, `tb/` | reference model and self-checking testbench |
| `sim/` | simulation models of the SRAM macros and the clock gate |
| `constraints/` | SDC for the modes `func` and `shift` |
| `flow/` | floorplan, power grid, scan, placement, clock tree, routing, final and hand-off scripts (OpenROAD Tcl) |
| `tools/` | synthesis script, tool invocation and tool versions |
| `scripts/` | the project's own checks |
| `signoff/` | sign-off configuration and locked limits |
| `runs/` | table and records of the runs |

## Tools

The project needs the sign-off command `signoff` (only SIGNOFF PASS signs the
design off), OpenROAD, KLayout, Verilator and the tools listed in
`tools/README.rst`, which names the tool that runs each step.

## Test command

    make ci

It runs the lock, design, testbench, coverage and mutant checks of the
sign-off command, the four-state reset simulation of the RTL, the flow through
placement with its own checks, the equivalence proof of the
placed netlist against the RTL, the early sign-off on the placed database and
the floorplan and scan check.
