Pinega-ECS microarchitecture
============================

The block is one clock domain with a synchronous active-high reset in every
unit. Units talk over the signals below, which ``rtl/ecs.sv`` wires together.
Every unit registers its outputs unless a row says otherwise. Queue q is
{port, class}; half h = q[7] and bank m = q[7:4], so queue q's demand word
lives in half q[7] at address q[6:0] and all its balances live in bank q[7:4]
at word {q[3:0], s[4:1]}, half-word s[0].

Units and files
---------------

==========================  ====================================================
Module                      Work
==========================  ====================================================
``ecs``                     top: ports, unit instances, configuration bus OR
``ecs_reset``               pin register of ``rst_n``, replicated unit resets,
                            ``run`` once every initial sweep has ended
``ecs_ingest``              depth channel register, report decode, configuration
                            sequencer, read answers
``ecs_config_regs``         register space 0, one clock gate a register
``ecs_rate_adapt``          band and stop of every queue, space 4
``ecs_shaper``              eligibility, port buckets, two-level pick (P0 to P2),
                            reservations, in-flight bits
``ecs_class_refill``        one bucket macro and its refill engine, space 1
``ecs_source_rr``           one half: demand macro, pending sets, weighted
                            round-robin (P3 to P5), completions, space 2
``ecs_balance_bank``        one bank: balance macro, debit and request queues,
                            read-modify-write, events, space 3
``ecs_request_lane``        two-entry input register of one request lane
``ecs_request_dispatch``    routing of both lanes to the banks, request credits
``ecs_credit_out``          output queue, answer entry, ``crd_*`` register
``ecs_sram_sp``             wrapper of fakeram_256x64
``ecs_sram_rf``             wrapper of fakeregfile_128x64
``ecs_clock_gate``          wrapper of the kit's integrated clock gate
``ecs_block_id``            wrapper of the tie cells that hold the value of the
                            identification register (release 1.1 on)
==========================  ====================================================

The identification register at 0x0F0 of space 0 has no flops. Its 32 bits
come from one tie cell each, inside ``ecs_block_id``, and feed the read
multiplexer of ``ecs_config_regs``. The cells are kept by name through
synthesis (``u_config_regs.u_block_id.g_bit[i].*.u_tie``), so a later
metal-only change can give a bit the other value by wiring its load to a tie
cell of the other kind. Each kind is among the 32 cells, since the design
code holds ones and zeros.

The configuration status register at 0x0F4 (release 1.3 on) is one flop in
``ecs_config_regs``, clocked without a gate. The unit decodes every write of
every space at the strobe, since it sees the whole configuration bus, and
sets the flop for a write that no target takes. A write of one to 0x0F4 of
space 0 clears it at the same point. The read data multiplexer takes it as
bit 0 of 0x0F4.

Sub-modules of a unit are allowed, one module per file, named ``ecs_UNIT_*``.

Pipeline
--------

============ ==================================================================
Stage        Work
============ ==================================================================
P0           per-port any-eligible registered
P1           port pick, 32-way round-robin in the order {port[3:0], port[4]}
P2           class pick on live eligibility; port bucket debited, allowance
             taken, in-flight bit set, bank and output reservations taken;
             ``pick_valid``/``pick_q`` registered at the end of P2
P3           demand read of q[6:0] issued in half q[7]
P4           demand word registered, pending sets of q ORed in
P5           source pick from the P4 register; the credit is written into the
             output register at the end of P5 and ``debit_*`` are registered
P6           credit in the ``crd_*`` register; debit on its way to the bank
============ ==================================================================

The port pick sees eligibility two cycles before the class pick reads it
live. A refill of queue q runs as follows, with r the cycle in which the
engine's address register holds q:

======= ==================================================================
Cycle   Refill of q, and a pick of q in that cycle
======= ==================================================================
r       word read; a pick comes off the allowance and is counted in the
        stage 1 register ``s1_took``
r + 1   a pick comes off the allowance and is taken out of ``s2_left``
r + 2   a pick comes off the allowance and selects ``kept_taken``, the
        token difference less 512, for ``s3_kept``
r + 3   word written; the allowance is loaded from the new tokens, one
        lower if q is picked in this cycle (``reload_taken``)
======= ==================================================================

The allowance is never cleared, so q stays eligible through its refill.
In release 1.3 it was zero from r + 1 to r + 3, and a port whose turns
fell into those cycles at a fixed phase of the refill period passed over
the same class at every round (sixth review, R6-10). The token difference
with and without the extra credit is formed in stage 2 from registered
values, so the pick, which comes late in the cycle, only drives a select.
In r + 3 the pick selects between the reload value and one less, both
decoded from stage 3 registers.

In release 1.0 each engine also gave ``allowance_ahead``, the allowance bit
with the queues of this and the next refill read masked, because a port
whose only candidates were being read used to win its turn and then pick
nothing (third review, R3-1). Release 1.4 removes it, since an allowance
no longer drops at a refill.

Reservations are counted where they are taken. The shaper holds 7 credit
slots (returned by ``slot_release``) and 4 debit entries a bank (returned by
the release of a queue of that bank), so neither the output queue nor a
bank's debit queue can overflow, and a bank never holds more than 4
completions that wait for a demand write port.

The bank's entries are shared by the port pair 2m and 2m + 1. P0 reads the
count of bank m two cycles before P2 takes an entry, so in release 1.0 the
port pick could grant port 2m + 1 in the cycle in which P2 took the pair's
last entry for port 2m, and that turn then picked nothing (third review,
R3-4). From release 1.1, P1 counts the entries ahead: the count of the bank
plus the port turn of the pair that P1 granted in the cycle before, which P2
takes in this cycle whether or not it finds a queue. Both
ports of a pair with no entry ahead are left out of the port pick. With one
entry ahead and both ports eligible, the port that took the pair's last
entry (``pair_last``, one flop a pair, written at P2) is left out, so the
other port takes it. All inputs of this rule are registers, so it adds a few
gates ahead of the 32-way round-robin and nothing to the class pick.

Signals
-------

Reset and run

======================= ====== =================================================
Signal                  Width  Meaning
======================= ====== =================================================
``rst_*``               1      unit resets, registered copies of the pin register
``init_done_*``         1      the unit's initial sweep has ended (low in reset)
``run``                 1      every sweep has ended, no unit is in reset and
                               ``rst_n`` is high; gates the readies of the
                               ports and ``crd_valid``
======================= ====== =================================================

Configuration bus (``ecs_ingest`` to every target)

======================= ====== =================================================
Signal                  Width  Meaning
======================= ====== =================================================
``cfg_req``             1      one-cycle strobe of a new operation
``cfg_write``           1      write, else read
``cfg_space``           3      space of the interface page
``cfg_addr``            13     address within the space
``cfg_wdata``           32     write data
``cfg_ack_*``           1      one-cycle pulse from the addressed target; exactly
                               one per operation, any number of cycles later
``cfg_rdata_*``         32     read data in the ack cycle, zero otherwise
======================= ====== =================================================

The fields are stable from the strobe until the ack. The addressed target
acks every address of its space, unlisted ones included. The top ORs the acks
and the data. Space 2 goes to half addr[7], space 3 to bank addr[12:9].
Spaces 5 to 7 are acked by the ingest unit itself.

Registers to units

======================= ================= ======================================
Signal                  Width             Meaning
======================= ================= ======================================
``port_rate``           [31:0][15:0]      port rate, 1/16 byte per cycle
``port_depth``          [31:0][15:0]      port bucket depth, bytes
``weight``              [31:0][3:0]       source weights
``entry_threshold``     [PE-1:0][23:0]    profile entry thresholds
``entry_scale``         [PE-1:0][7:0]     profile entry scales, 1/16
``stop_threshold``      [3:0][23:0]       stop thresholds
``queue_profile``       [255:0][1:0]      profile of each queue
======================= ================= ======================================

PE is ``PROFILE_ENTRIES``; BANDS = PE / 4; entry e is band e % BANDS of
profile e / BANDS.

Ingest to rate adaptation

======================= ====== =================================================
``report_valid``        1      a depth report is in the report register (cycle N)
``report_q``            8      its queue
``report_depth``        24     its depth
======================= ====== =================================================

The report is compared in cycle N, the decision is registered at the end of
N in a copy for each group of 32 queues, and ``stop`` and ``band`` change at
the end of N + 1. In N + 1 each copy also decodes a decided stop onto
``stop_decided``, which the class pick reads beside ``stop``, so a stop holds
the pick from N + 1 on. A queue-state write takes the same registers one
cycle after its strobe.

Rate adaptation to shaper: ``stop`` [255:0], ``stop_decided`` [255:0],
``band`` [255:0][3:0].

Shaper to halves, banks and output

======================= ====== =================================================
``pick_valid``          1      a queue was picked in P2 (valid in P3)
``pick_q``              8      its queue; half pick_q[7] reads its demand word
``release_valid[h]``    1      half h wrote the completion of a queue
``release_q[h]``        7      that queue's q[6:0]
``demand_any``          256    queue has a source with demand (from the halves)
``hold_pick[h]``        1      half h needs its demand read port next cycle;
                               the shaper picks no queue of half h in the next P2
``slot_release``        1      a credit message left ``crd_*``
======================= ====== =================================================

A released queue is eligible again from the cycle after ``release_valid``.
Its bank's debit reservation is returned in the same cycle.

Halves to output and banks

======================= ====== =================================================
``credit_valid[h]``     1      credit for ``credit_q[h]`` to ``credit_s[h]``,
                               the P5 result before its register: the output
                               unit registers it
``debit_valid[h]``      1      debit of the same credit towards bank q[7:4],
                               registered at the end of P5
``debit_q[h]``          8      queue
``debit_s[h]``          5      granted source
``debit_rem[h]``        4      remaining weight after this grant
``debit_others[h]``     1      the P4 word had demand besides s
======================= ====== =================================================

Both halves' P5 registers never hold a credit in the same cycle, because the
shaper picks one queue a cycle. ``debit_rem`` and ``debit_others`` travel
through the bank and come back with the completion, so the half keeps no
table of queues in flight.

Bank to half (one per bank, bank j of half h is bank 8h + j)

======================= ====== =================================================
``evt_valid``           1      an event is offered; taken when ``evt_ready``
``evt_q``               4      q[3:0] of the event's queue
``evt_done``            1      the update held a debit: it is a completion
``evt_s``               5      debited source
``evt_clear``           1      the debited balance is no longer positive
``evt_rem``             4      ``debit_rem`` returned
``evt_others``          1      ``debit_others`` returned
``evt_set_word``        4      s[4:1] of the sources that the update raised
``evt_set_bits``        2      bit k: source {evt_set_word, k} rose above zero
``evt_resv``            1      the update held a request and used a reservation
``resv_want``           1      bank holds no reservation and has a request
                               waiting
``resv_grant``          1      half grants one (pulse)
======================= ====== =================================================

One balance update gives at most one event, and a bank's events leave in the
order of its updates. All sources of a queue sit in one bank, so the events
of a queue reach its half in order. Every update gives exactly one event, so
the event of an update that held a request also returns its reservation. A
bank issues the read of an update that holds a request only with a
reservation in hand, and a request that merges into a debit's update brings
one too. A bank holds at most one reservation: the half counts one for bank
j from its grant until an event of bank j with ``evt_resv`` arrives, and
grants only while the entries in use and the reservations out together are
fewer than its 16 entries. At the event the half turns
the reservation into a pending entry when a set needs a new one, and frees it
otherwise. This keeps the pending buffer from overflowing without holding an
event.

The half's completion write of queue q, in one masked write: bitmap bit s
gets not ``evt_clear``, the bits of q's pending entry are set and the entry is
freed, the pointer gets s and the remaining weight ``evt_rem``.
``demand_any[q]`` becomes ``evt_others`` or not ``evt_clear`` or a set of q
seen since P4. A pending entry of a queue between its pick (P2) and its
completion drains only into that completion, even when aged; other entries
drain through free write slots, aged ones (older than 16 cycles) ahead of
completions. No demand word is read and written in one cycle.

Dispatcher to bank m

======================= ============ ===========================================
``bank_req_valid``      [15:0]       request for bank m
``bank_req_q``          [15:0][3:0]  q[3:0]
``bank_req_s``          [15:0][4:0]  source
``bank_req_bytes``      [15:0][15:0] byte count
``bank_req_taken``      [15:0]       bank m moved a request out of its queue
                                     or merged it; the dispatcher holds 2
                                     credits per bank
======================= ============ ===========================================

Two credits give one request a cycle per bank only because the bank takes a
request in its arrival cycle when its queue is empty, and the dispatcher may
spend a credit in the cycle that ``bank_req_taken`` returns it.

Output

======================= ====== =================================================
``answer_valid``        1      read answer offered by the ingest unit
``answer_data``         48     answer in the ``crd_data`` format
``answer_ready``        1      answer entry free; taken at this edge if valid
======================= ====== =================================================

Memories and wrappers
---------------------

``ecs_sram_sp``: ``clk``, ``ce``, ``we``, ``addr[7:0]``, ``wdata[63:0]``,
``rdata[63:0]``. A read at the edge that ends cycle t gives ``rdata`` in cycle
t + 1; it must be registered before use, next to the macro. A read-modify-write
reads at t and writes at t + 2.

``ecs_sram_rf``: ``clk``, ``read_en``, ``read_addr[6:0]``, ``read_data[63:0]``,
``write_en``, ``write_addr[6:0]``, ``write_data[63:0]``, ``write_mask[63:0]``
(bit set: written). Read and write clocks are both ``clk``.

``ecs_clock_gate``: ``clk``, ``enable``, ``scan_en``, ``gated_clk``. Every
enable includes the unit's reset and its initial sweep.

Memories are not reset. Each owner writes zero to every word after its reset
(256 cycles for a bank, 128 for a regfile) and then raises ``init_done``.
