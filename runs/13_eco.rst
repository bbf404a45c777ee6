Runs 13 to 15: release 1.1 by ECO on the layout of release 1.0
================================================================

Release 1.1 adds the identification register and the port pair rule (third
review R3-4, fourth review). It is made by ``flow/eco.tcl`` on the routed
database of release 1.0, which ``make`` rebuilds from ``rtl/`` first. The
base is the same layout as run 12: a rebuild of ``c72dac0`` at 4 threads on
this machine wrote a final DEF with SHA-256 ``a7ea57d7…9fe3205e``, and the
base built by the ECO flow from ``rtl/`` of the later commits has the same
checksum. Run 12 itself did not record the checksum of its DEF.

All three runs used the same RTL patch, in ``build/ecs-1.1`` of a working
checkout, with 4 threads.

Run 13: new flops on far clock leaves
-------------------------------------

The first ECO hung each new ``pair_last`` flop on the clock leaf of a
register that also lay in a scan chain at the shortest length, so that the
chains stayed balanced. Only ten chains pass through the shaper, so six
flops took the leaf of a register up to 167 um away. The latency
comparison with release 1.0 showed it at once::

  SS latest sink      293.0 ps  u_shaper.pair_last[15]$_SDFFE_PP0P_/CLK
  SS skew              81.9 ps with the SRAMs, 48.1 ps flops only
  SS: 18145 sinks moved by 0.05 ps or more; largest change +21.8 ps

The skew is over the limit of 80 ps. The fix separates the two choices: a
new flop takes the clock leaf of the nearest register of its clock (0.4 to
1.1 um away), and enters the chain of the nearest flop in a chain at the
shortest length.

Run 14: an inner net matched by value
-------------------------------------

With the clock fixed, latency was that of release 1.0 within 0.3 ps. The
edit list then reused nets of the layout wherever a net of the new synthesis
had the same values over 4096 random register and port states, and copied
only the rest (2,023 cells). The whole sign-off ended ``SIGNOFF FAIL``, with
``gatesim``, ``equiv`` and ``rtl`` failed and ``record`` failed because no
figures of ``ecs-1.1`` were recorded yet::

  FAIL  gatesim      22 of 24 items passed
        fail final/test=config: ... read of space 0 address 0x080 (tag 0x654) returned 0x00000000, expected 0x001bf36a
  FAIL  equiv        5 of 6 items passed
        fail registers: 32 of 18489 registers' next states differ from the synthesised netlist: u_config_regs.cfg_rdata[0], ...

Decodes of many address bits are zero in nearly every random state, so a
net of the new read multiplexer matched a net of the old one that differs
only at the stop-threshold addresses. A guard that refused nets with a rare
value in their cone did not catch this case. The edit list now copies every
changed cone whole, down to registers, macros and input ports (through their
input buffers), so that the patch holds exactly the logic of the new
synthesis. Simulation still decides which registers changed, and stops the
flow if one outside ``registers.txt`` has.

Run 15: whole cones
-------------------

The ECO stage took 94 s (107 s in run 16), and the whole sign-off of the result gave SIGNOFF
PASS, recorded in ``signoff.csv`` under ``ecs-1.1``. The edit list had 107
changed roots (32 read-data bits, the 43 registers of the port pick, 16 new
flops with their clock pins) and 4,208 copied cells.

=====================================  ==============  ===============
Figure                                 Release 1.0     Run 15
=====================================  ==============  ===============
setup slack, SS / TT / FF (ps)         +35.3 / +233.5  +35.4 / +233.1
                                       / +300.0        / +299.4
hold slack, SS / TT / FF (ps)          +20.2 / +12.8   +20.2 / +12.8
                                       / +6.9          / +6.9
latest sink, SS (ps)                   269.4           269.8
skew with SRAMs / flops only, SS (ps)  58.7 / 24.8     58.7 / 24.9
port register skew, SS (ps)            20.2            19.6
hold buffers, share of cell area       1.22%           1.32%
static IR drop, VDD                    1.54%           1.54%
power at SS (mW)                       106.9           107.0
synthesized cells                      83,407          83,866
standard-cell area (um²)               14,321          14,565
routed utilization                     57.1%           57.7%
wire length (um)                       711,972         788,734
coverage, lines / branches             100% / 99.4%    100% / 99.4%
mutants caught, all / control          29 / 19         28 / 19
=====================================  ==============  ===============

The ECO's own count, against the sign-off command's ``frozen`` figures:

========================  ============  ==========================
Figure                    ECO stage     sign-off ``frozen``
========================  ============  ==========================
cells added               4,663         4,663
cells removed             1,458         1,458
cells resized             0             0
cells moved               0             0
nets rerouted             5,025         12,036
========================  ============  ==========================

The stage destroyed the wires of 5,025 nets whose pins changed (and routed
4,663 new ones). The command counts 12,036 nets whose wiring differs, since
detailed routing also moves wires of neighbouring nets where it needs room.
Twenty-six of the 901 clock nets have other wires: the four leaves that
took the new flops, and 22 whose wires the router moved. Of the cells added,
4,208 are the copied cones (16 of them flops and 32 the identification tie
cells) and the rest repair buffers. The 1,458 removed cells are the old
cones and their hold buffers. Release 1.0 had 2,224 hold buffers and 1.1 has
2,475.

The incremental global route after repair left an overflow of 81, which
detailed routing then cleared (0 violations). The new mutant survivor (the
bank-room term in P0 eligibility, now backed by the pair rule at P1) is
described in the bench notes.

The latency at the port registers, release 1.0 to 1.1, from run 16 on the
same layout (``make`` writes it as ``port_registers_change.txt``)::

  Port                   Registers                   SS                   TT                   FF
  crd_data[47:0]          48->48      247-250 -> 248-250   191-193 -> 191-194   161-163 -> 161-163
  depth_data[63:0]        64->64      248-269 -> 250-270   191-210 -> 193-211   161-179 -> 163-179
  depth_ready              1->1       251-251 -> 252-252   194-194 -> 195-195   164-164 -> 165-165
  req1_data[47:0]         58->58      248-250 -> 249-251   192-194 -> 192-194   161-163 -> 161-163
  scan_en              18473->18489   245-269 -> 245-270   184-210 -> 185-211   151-179 -> 151-179
  SS: 18497 sinks moved by 0.05 ps or more; largest change +6.6 ps at u_shaper.port_any[11]$_SDFF_PP0_/CLK

Every port row moved by 0 to 2 ps, the earliest depth registers most. The
whole tree is a fraction of a picosecond later, since the 4,663 new cells
and their wires load the trunk's neighbourhood and change the coupling of
clock wires, and the four leaves that carry the new flops, in the shaper,
moved most (up to 6.6 ps at SS). The neighbours' budgets count from the
mean arrival at the registers, which the sign-off command gives as 254.6,
197.7 and 167.7 ps at SS, TT and FF, against 254, 197 and 167 ps for
release 1.0 in its integration notes.
