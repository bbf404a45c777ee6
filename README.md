# Pinega-ECS

Pinega-ECS is the egress credit scheduler of a 12.8 Tb/s VOQ chassis switch.
It issues 512-byte credits for the 256 egress queues of one egress core
(32 ports by 8 classes) to up to 32 fabric-attached sources, one credit per
cycle, through a two-level token-bucket shaper and a weighted round-robin over
the sources. It is one flat ASAP7 block, `ecs`, at 937.5 MHz, with twenty SRAM
macros.

![routed layout](doc/layout_routed.png)

## Release 1.3

Release 1.3 is commit `77f9f8c`. It is the first change made on the spare
cells, in metal alone, and it takes up the findings of the sixth design
review:

- Register 0x0F4 of space 0, the configuration status. Its bit 0 is set by
  every configuration write that changes no register (an unlisted address,
  0x0F0, read-only spaces 2 and 3, spaces 5 to 7) and cleared by a write of
  one, so software can see a wrong address during bring-up. The
  identification register reads 0x0EC5_0103.
- The change is built from 49 spare cells in eight clusters and the TIEHI
  that release 1.2 left open. No cell is added, removed, resized or moved,
  and the fill stays. The edit list in `eco/release_1_3/edits.txt` is
  written by hand and names every spare, connection and moved pin.
- Only the 89 nets whose pins change are routed, on M2 to M4, with every
  other net held as fixed metal. Wires changed on M1 to M5 and the vias up
  to V4; three nets lost their M5 wires. Sign-off proves V5 to M9, the base
  layers and the clock tree (but for the new sink) unchanged.
- The interface bounds the wait for the first pick after a fresh start of
  one half (640 cycles, measured), and a bench phase checks it. The ECO
  stage was made to stop on a failing path once (run 18).

`rtl/`, `sim/`, `tb/`, `model/` and `design.json` hold release 1.3, and
`eco/README.rst` describes the metal-only stage. One `make signoff` on a
clean checkout of that commit, with an empty build folder, rebuilt releases
1.0, 1.1 and 1.2 with the DEFs of run 17, made release 1.3 by the metal-only
ECO, wrote the hand-off views, gave SIGNOFF PASS under the release bars
(`--release`) for `signoff/ecs-1.3.toml` and passed all 12 project checks.
That is run 20 (`runs/20_release.rst`), and every figure below comes from
it. SRAM figures rest on the macros' typical-only views and are estimates.

Closed: every target of the table, the status register with its bench
cases, the metal-only ECO with its sign-off configuration, the spare report
of used and free spares, the latency report and the hand-off folder. Open:
the class starvation found at 0.875 credits per cycle for one half (design
review R6-10), which needs an RTL change. The other weaknesses are listed
under Status.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Clock at SS (0.63 V, 100 C, 5% OCV) | 937.5 MHz | setup slack +35.3 ps, TNS 0 | sign-off |
| Hold, SS and FF | 0 ps, 8 ps uncertainty | +20.3 ps at SS, +6.9 ps at FF | sign-off |
| Input and output budgets | 425 / 530 ps from the mean clock arrival | met; port register skew 19.6 ps | sign-off |
| Insertion delay, every flop and SRAM clock pin | 350 ps or less | 269.8 ps latest flop (SS) | latency report |
| Skew, macros included | 80 ps or less | 58.6 ps (SS), 24.9 ps flops only | latency report |
| Hold buffers | under 10% of cell area | 1.30% | latency report |
| SLVT cells | 35% or less | 7.2% | `make cell-report` |
| Static IR drop | 3% per rail | 1.54% (VDD), 1.47% (VSS) | sign-off |
| Spare cells | about 1 to 2% of the cell area, every kind near every cell | 1.55% free after 49 used, every kind within 27.6 um | `make spare-report` |
| Sustained credits per cycle, every queue backlogged, 512 B to 8 KB requests | 1.0 | 1.0000 | bench `workload` |
| Credits per cycle, 512-byte requests spread over the banks in turn | 1.0 (own goal) | 1.0000 | bench `single` |
| Credits per cycle, 512-byte requests to uniformly random queues and sources, both lanes busy | 1.0 (own goal) | 1.0000, with 1.29 requests a cycle taken | bench `uniform` |
| Credits per cycle, one port pair at its limit beside four other backlogged ports, in both halves | 1.0 | 4096 in 4096 cycles, twice; shares 50.6% and 49.4% with the pair's ports next in the port order | bench `banks` |
| Port rates of one half, all sixteen ports backlogged | every port at its rate up to 0.875 credits a cycle | 512 of 512 credits per port at 16 B a cycle, 901 or 902 of 896 at 28 B a cycle | bench `banks` |
| First pick after all 128 queues of one half start together | 640 cycles (interface, measured bound) | 315 cycles at 16 B a cycle per port, 252 at 28 B | bench `banks` |
| Longest time a backlogged queue goes without a credit, one half at 28 B a cycle per port | classes of a port in round-robin order (interface) | 14,228 of 16,384 cycles: open, design review R6-10 | bench `banks`, printed, not judged |
| Outline | 224.64 x 218.16 um, frozen | 49,007.5 um2 (goal 49,000 to 49,010), unchanged by the ECOs | sign-off |
| Utilization | 52% at the floorplan | 51.8% (58.2% routed) | floorplan, sign-off |
| Scan shift, 16 chains at 100 MHz | every chain | 16 of 16 pass | `make scan-shift` |
| Four-state reset, RTL and routed netlist | no unknown control output | pass | `make reset-x`, `make reset-x-netlist` |
| Cells | requirements' estimate about 49,000; the specification's corrected planned size about 82,000; the locked ceiling 98,000 | 86,385 logic cells in the synthesis of the 1.3 RTL (86,618 in all); the layout keeps the cells of release 1.2 | sign-off |
| Coverage and mutants | 90% / 90%, 26 of 30 and 14 of 20 | 100% lines, 99.4% branches; 28 of 30 and 19 of 20 | sign-off |
| Power at SS, workload | none | 107.0 mW, of which SRAMs 92.0 mW | sign-off |
| Metal-only change | cells, places, fill and layers above M4 kept | 0 cells added, removed, resized or moved in the base layers; V5 to M9 unchanged; 89 nets rerouted | sign-off `frozen` |


The ECO of release 1.3 added, removed, resized and moved no cell. It
used 49 spares and one open TIEHI, made 162 connections and broke 112,
routed 89 nets on M2 to M4 with 99,555 nets held, and left no router
marker; the stage took about a minute. Sign-off's frozen figures count
cells_added 2 and cells_removed 1 by name: the status flop under its old
and new name and as the new sink of the tree, while `base_layers` finds no
change. The latency at the port registers moved by 0.8 ps at most. The
summary of the latency report:

    SS latest sink      269.8 ps  u_ingest.answer_rdata[30]$_DFFE_PP_/CLK
    SS earliest sink    211.2 ps  g_bank[4].u_bank.u_memory.u_macro/clk
    SS skew              58.6 ps with the SRAMs, 24.9 ps flops only
    TT skew              46.8 ps with the SRAMs, 26.1 ps flops only
    FF skew              40.9 ps with the SRAMs, 28.0 ps flops only
    Hold buffers: 2475 cells, 192.4 of 14799.7 um2, 1.30% of the standard-cell area

The table of clock latency at each port register, for the neighbours'
budgets, is in `doc/integration.rst`.

Commits after `77f9f8c` add the documents of the run and the layout
picture, drawn from a final DEF with the same checksum. They also limit
the `eco-stop-bad` target, which `make signoff` does not run, to
cell-adding ECOs, and give the spare report's bad twin the list of used
spares, so that it reports only its two planted faults (run 20 passed it
with the used spares' connections among its faults).

## Release 1.2

Release 1.2 is commit `a7273c5` (run 17, `runs/17_release.rst`). It added
127 clusters of spare cells (1,905 cells, 1.6% of the standard-cell area),
changed the identification value to 0x0EC5_0102 in metal and made the ECO
stage stop on a failing path instead of repairing. `make signoff
RELEASE=1.2` builds releases 1.0 and 1.1, makes 1.2 by ECO and signs it off
alone in `build/ecs-1.2` with `signoff/ecs-1.2.toml`, from the sources that
the reverse patch of `eco/release_1_3` gives.

## Release 1.1

Release 1.1 is commit `0228006` (run 16, `runs/16_release.rst`). It added
the identification register (0x0EC5_0101) and the port-pair rule of the
port pick. `make signoff RELEASE=1.1` builds release 1.0 and then 1.1 by
ECO and signs 1.1 off alone in `build/ecs-1.1` with `signoff/ecs-1.1.toml`,
from the sources that the reverse patches of `eco/release_1_3` and
`eco/release_1_2` give.

## Release 1.0

Release 1.0 is commit `c72dac0` (run 12, `runs/12_release.rst`).
`make signoff RELEASE=1.0` builds and signs it off alone in `build/ecs`
with `signoff/ecs.toml`, from the sources that all three reverse patches
give.

## Status

Signed off: release 1.3 gives SIGNOFF PASS under the release bars, and the
project's checks pass. Open, and not fixed by a metal-only release:

- At 28 B a cycle per port (0.875 credits per cycle for one half) with all
  128 queues of ports 0 to 15 backlogged, one queue of a port can go
  without a credit for most of a 16,384-cycle window (14,022 to 15,154
  cycles over seeds 1 to 8), while its port still takes its rate through
  its other classes. The interface picks the classes of a port in
  round-robin order, so the RTL disagrees with it (design review R6-10).
  The bench prints the gap and does not fail on it, and at 16 B a cycle
  the longest gap is 255 cycles.

Weaknesses that stay listed:

- Three mutants survive (a reservation arbiter's priority, a clock-gate
  enable held on, and the bank-room term of P0 eligibility, which the pair
  rule of 1.1 backs); `tb/README.rst` gives the reason for each.
- With every backlogged port in one half the block gives about 0.92 credits
  per cycle, and each port its rate only up to 0.875 credits per cycle for
  the half (interface specification, port rates).
- The 640-cycle bound on the first pick after a fresh start of one half is
  measured (24 seeds), not derived, and holds only for ports at 16 B a
  cycle or more; slower ports waited up to 1,022 cycles.
- A queue alone in its port and un-stopped near its refill is first picked
  up to a + 10 (interface specification, latencies).
- The ECO of 1.1 copied each changed cone whole (4,208 cells), and its
  repair on global-route parasitics added 455 cells, some where no path
  failed; its rebuild keeps that so that it gives the released layout.
- The identification change and the clear of the status bit are found by
  rule, not by random simulation, which can't reach their one address;
  the equivalence check of the final netlist is their proof. The hand-made
  edit list of 1.3 was also checked by evaluating it over all 4,194,304
  values of its inputs before any layout run.
- Three nets of 1.3 had to be tapped on M5, so M5 and V4 changed; address
  bit 5 and the pending flag have no net below M5 near the configuration
  logic. The clock leaf of the status flop was rerouted whole (on M2 and M3,
  as before), moving the latency at its 21 other sinks by under 1 ps.
- Sign-off counts the renamed status flop as one cell removed and two
  added; `base_layers` shows that no cell or place changed.
- The ECO stop was exercised on setup only (run 18 and a trial of 1.3);
  a failing hold path or electrical limit was not tried.
- Spare cells are not covered by the scan test until a fix uses them.
- Hold buffers are recognised by the repair tool's names, and the SRAM
  figures are estimates.

## Hand-off

`make signoff` rebuilds releases 1.0, 1.1 and 1.2 and then makes release
1.3 from a clean checkout, fills `build/ecs-1.3/handoff/` with the routed
database, DEF, GDS, final netlist, LEF, Liberty at SS, TT and FF, SPEF,
stand-alone SDCs of both modes, the latency report, the port register table
and its comparison with release 1.2, then runs the sign-off command with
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

It runs, for release 1.3 as `rtl/` holds it, the lock, design, testbench,
coverage and mutant checks of the sign-off command, the equivalence proof of
its synthesis against its RTL, the early sign-off on that synthesis and the
four-state reset simulation of the RTL; and for release 1.0, from the
reverse-patched sources, the flow through placement with its own checks,
the equivalence proof of the placed netlist against the RTL, the early
sign-off on the placed database and the floorplan and scan check.
