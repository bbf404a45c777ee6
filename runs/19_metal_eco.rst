Metal-only ECO of release 1.3, development
==========================================

Release 1.3 adds the configuration status register (0x0F4) and changes the
identification value to 0x0EC5_0103 in metal alone, on the routed layout of
release 1.2. The edit list (``eco/release_1_3/edits.txt``) was written by
hand and checked against the RTL before any layout run, by evaluating its
gates for every value of the 22 signals that they read (address, space,
strobe, write, pending, reset, write data bit 0 and the status itself): no
difference in the status flop's next state or in the read data term. A
reviewer then applied it to the 1.2 netlist and simulated it (96 checks,
and the scan shift of all chains), which passed.

The stage was then run on the routed database of release 1.2 (DEF sha256
``d74c5b28...``) until it passed, and the sign-off command was run with
``--only frozen,equiv,rtl`` on the result (run 19). Each trial below changed
one thing.

Trials
------

=====  ==============================================  ==============================================
Trial  What happened                                   Change that followed
=====  ==============================================  ==============================================
1      The router left 4 markers (M2 end-of-line       The NAND2 stays tied. Its function moved to the
       spacing, ``eco13_l32n`` against ``net127``) on  OAI22 of cluster 97, wired as a NAND2.
       the pins of ``spare_c032_nand2_1``, through
       three calls of ``detailed_route``. Swapping
       its inputs moved the marker to the other pin.
2      Routed clean, but the splice listed wires on    The inverter and NOR2 moved from cluster 33 to
       M5 and M6 for 3 nets: ``net150``,               cluster 96, whose tie net runs on M4 and below.
       ``_017384_`` and the tie net of cluster 33,
       which runs on M6 and lost two loads.
3      Routed clean, M5 only. The stage stopped:       Address bit 7 taken at its flop's output
       setup at SS -39.1 ps into the status flop,      (``_000297_``, 9 pins, M5), three repeaters
       from ``u_ingest.packet[53]`` through three      earlier.
       repeaters (arrival 676.6 ps at the tap
       ``_019878_``) and the clear path.
4      Met: setup +20.3 ps at SS (the status flop      Sign-off ``frozen``, ``equiv`` and ``rtl``.
       +86.2 ps, the read data bit 0 +34.8 ps), hold
       +7.0 ps at FF (status flop +71.7 ps).
5      ``frozen`` and ``rtl`` passed; ``equiv``        The spare flop takes the register's name
       failed on ``u_config_regs.cfg_rdata[0]``: the   (``rename`` edit). A trial DEF with the name
       synthesis has ``u_config_regs.status``, the     changed by hand passed ``base_layers``.
       layout ``spare_c097_sdfh_1``, and the check
       pairs registers by name.
6      ``equiv`` paired the flop but found its next    ``make signoff`` now builds the synthesis.
       state different. The synthesis dated from an    With it rebuilt, the whole sign-off passed
       earlier RTL, whose clear acted a cycle after    (below).
       the strobe: a metal-only change never builds
       the synthesis on its way to the layout, so no
       rule had rebuilt it after the RTL changed.
=====  ==============================================  ==============================================

Trial 3 is also the first time the stop of the metal-only stage ran: it
printed::

  ECO timing: worst setup slack at slow -39.1 ps
  ECO timing: worst hold slack at fast 7.0 ps
  ECO: setup at slow (-39.13807678222656 ps) fails after routing; see .../reports

and kept no database.

Run 19
------

On trial 4 the sign-off command (``--only frozen,equiv,rtl``) gave::

  PASS  frozen       15 of 15 items passed, 308 s
  PASS  rtl          7 of 7 items passed, 743 s
  FAIL  equiv        5 of 6 items passed, 859 s
          fail registers: 1 of 18489 registers' next states differ from the synthesised netlist: u_config_regs.cfg_rdata[0]
          note: 1 registers of the synthesised netlist have no partner: u_config_regs.status
          note: 1 registers of the final netlist have no partner: spare_c097_sdfh_1

``frozen`` counted cells_added 1 (the new sink of the tree), cells_removed,
resized and moved 0, and 89 nets rerouted. The trial DEF with the flop
renamed gave cells_added 2 and cells_removed 1, since cells are counted by
name, with ``base_layers`` at 0 changes.

After trial 6, a whole run of the sign-off command on the development
build, with ``--record``, gave ``SIGNOFF PASS ecs-1.3: 29 passed`` and wrote
the rows of ``ecs-1.3`` in ``runs/signoff.csv``; the project's checks passed
12 of 12. Its frozen figures were cells_added 2, cells_removed 1 (the
renamed flop, counted by name, and the new sink), resized and moved 0, 89
nets rerouted.

The stage takes about a minute: rewire 3 s, the held-net route 14 s with 8
threads (99,555 nets held), the splice 16 s and the load with extraction
and timing 10 s.

Not checked here
----------------

- For trial 1 no other NAND2 nearby was tried; the OAI22 of cluster 97 was
  free and met timing.
