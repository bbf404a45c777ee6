# Pinega-ECS

Pinega-ECS is the egress credit scheduler of a 12.8 Tb/s VOQ chassis switch.
It issues 512-byte credits for the 256 egress queues of one egress core
(32 ports by 8 classes) to up to 32 fabric-attached sources, one credit per
cycle, through a two-level token-bucket shaper and a weighted round-robin over
the sources. It is one flat ASAP7 block, `ecs`, at 937.5 MHz, with twenty SRAM
macros.

![placed layout](doc/layout_placed.png)

## Targets and results

Figures come from the runs named in the table (records in `runs/`). The
placement figures are from the CI run of commit `e5a7c85`. SRAM figures rest
on the macros' typical-only views and are estimates. Clocks are still
ideal: the tree, routing and the whole sign-off are the next step.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Clock (SS, 0.63 V, 100 C, 5% OCV) | 937.5 MHz | WNS +21.8 ps, TNS 0 at placement, ideal clock | CI placement |
| Hold (ideal clock, SS) | 8 ps uncertainty | +5.9 ps at placement | CI placement |
| Sustained credits per cycle | 1.0 | 1.0000 | bench `workload` |
| One credit per request (512 B, spread over the banks) | 1.0 (own goal) | 1.0000 | bench `single` |
| Insertion delay | 350 ps or less | not built yet (no clock tree) | |
| Skew, macros included | 80 ps or less | not built yet | |
| Hold buffers | under 10% of cell area | not built yet | |
| SLVT cells | 35% or less | 8.8% at placement | run 4 |
| Static IR drop | 3% per rail | not measured yet | |
| Utilization at floorplan | 52% | 51.7% | run 4 |
| Cells | about 49,000 planned | 82,249 (plan corrected) | run 3 |

## Status

Open, not signed off. Closed: specification, reference model, RTL at full
size, self-checking testbench (12 runs pass, coverage 99.8% of lines and
99.1% of branches, 90% of mutants caught), constraints of both modes, and
the flow through placement with equivalence to the RTL, the early sign-off
and the floorplan, scan and four-state reset checks in CI. Open: clock
tree, routing, GDS, the whole sign-off and RTL freeze, and the items in
`signoff/pending`.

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
