# Pinega-ECS

Pinega-ECS is the egress credit scheduler of a 12.8 Tb/s VOQ chassis switch.
It issues 512-byte credits for the 256 egress queues of one egress core
(32 ports by 8 classes) to up to 32 fabric-attached sources, one credit per
cycle, through a two-level token-bucket shaper and a weighted round-robin over
the sources. It is one flat ASAP7 block, `ecs`, at 937.5 MHz, with twenty SRAM
macros.

![routed layout](doc/layout_routed.png)

## Targets and results

The figures come from `make signoff` on a clean checkout of commit
`e299a13` (RTL frozen at `8562f27`): the sign-off command gave SIGNOFF PASS
with all 29 checks, its figures equal to `runs/signoff.csv`, and the
project's checks passed. The same figures were recorded in run 9
(`runs/08_signoff.rst`). SRAM
figures rest on the macros' typical-only views and are estimates.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Clock at SS (0.63 V, 100 C, 5% OCV) | 937.5 MHz | setup slack +53.4 ps, TNS 0 | sign-off, run 9 |
| Hold, SS and FF | 0 ps, 8 ps uncertainty | +21.2 ps at SS, +9.1 ps at FF | sign-off, run 9 |
| Input and output budgets | 425 / 530 ps | met (in the setup and hold slack) | sign-off, run 9 |
| Insertion delay, every flop and SRAM clock pin | 350 ps or less | 264.9 ps latest flop, 236.0 ps latest SRAM (SS) | `make clock-report` |
| Skew, macros included | 80 ps or less | 59.1 ps (SS) | `make clock-report` |
| Hold buffers | under 10% of cell area | 0.99% | `make clock-report` |
| SLVT cells | 35% or less | 5.8% | `make cell-report` |
| Static IR drop | 3% per rail | 1.57% | sign-off, run 9 |
| Sustained credits per cycle | 1.0 | 1.0000 | bench `workload` |
| One credit per request | 1.0 (own goal) | 1.0000 | bench `single` |
| Utilization | 52% at the floorplan | 51.7% (57.0% routed) | run 4, run 9 |
| Scan shift, 16 chains at 100 MHz | every chain | 16 of 16 pass | `make scan-shift` |
| Four-state reset, RTL and routed netlist | no unknown control output | pass | `make reset-x`, `make reset-x-netlist` (added after the clean run, on the same layout) |
| Cells | about 49,000 planned | 82,820 synthesized (plan corrected) | sign-off, run 9 |

## Status

Signed off: the whole sign-off run gives SIGNOFF PASS, and the project's
checks (`make project-checks`) pass. The RTL is frozen at commit `8562f27`.
The one open item in `signoff/pending` is a project row: the locked planned
size of 98,000 cells differs from the requirements' estimate of about 49,000,
and the design's own size is about 82,000 cells.

`make signoff` rebuilds the block from a clean checkout to GDS, writes the
hand-off views (GDS, LEF, Liberty at SS, TT and FF, netlist, SPEF, SDC) into
`build/ecs/handoff/`, runs the sign-off command and then the project's
checks. The clock latency at each port register is listed in
`doc/integration.rst`.

## Layout of the repository

| Folder | Contents |
|---|---|
| `doc/` | specification, interface, microarchitecture, design review |
| `rtl/` | the design, one module per file |
| `model/`, `tb/` | reference model and self-checking testbench |
| `sim/` | simulation models of the SRAM macros and the clock gate |
| `constraints/` | SDC for the modes `func` and `shift` |
| `flow/` | floorplan, power grid, scan, placement scripts (OpenROAD Tcl) |
| `tools/` | synthesis script, tool invocation and tool versions |
| `scripts/` | the project's own checks |
| `signoff/` | sign-off configuration, locked limits and open items |
| `runs/` | table and records of the runs |

## Tools

The project needs the sign-off command `signoff` (only SIGNOFF PASS signs the
design off), OpenROAD, Verilator and the tools listed in `tools/README.rst`,
which names the tool that runs each step.

## Test command

    make ci

It runs the lock, design and testbench checks of the sign-off command, the
flow through placement with its own checks, the equivalence proof of the
placed netlist against the RTL, the early sign-off on the placed database and
the floorplan and scan check.
