Pinega-ECS interface
====================

Pinega-ECS issues 512-byte credits for the 256 egress queues of one egress
core to up to 32 source devices. Everything that the neighbours see is given
here: ports, packet formats, the configuration space, latencies, reset and the
outcome wherever two requests meet on one resource. The testbench is written
from this page alone.

A queue is numbered q = port × 8 + class (port 0 to 31, class 0 to 7), and a
source s runs from 0 to 31. All multi-bit fields are unsigned unless marked
signed. A cycle is one period of ``clk``; a transfer on a valid/ready channel
takes place at a rising edge at which both valid and ready are high.

Ports
-----

=================  =====  ======  ==========================================
Port               Dir    Width   Meaning
=================  =====  ======  ==========================================
``clk``            in     1       937.5 MHz in mode ``func``, 100 MHz in ``shift``
``rst_n``          in     1       synchronous reset, active low
``depth_valid``    in     1       depth report or configuration packet offered
``depth_ready``    out    1       packet accepted at this edge if valid
``depth_data``     in     64      packet, format below
``req0_valid``     in     1       credit request offered on lane 0
``req0_ready``     out    1       request accepted at this edge if valid
``req0_data``      in     48      request, format below
``req1_*``         ..     ..      lane 1, as lane 0
``crd_valid``      out    1       credit message or read answer offered
``crd_ready``      in     1       message taken at this edge if valid
``crd_data``       out    48      message, format below
``scan_en``        in     1       scan shift enable, low in mode ``func``
``scan_in``        in     16      scan chain inputs
``scan_out``       out    16      scan chain outputs
=================  =====  ======  ==========================================

Every ready and ``crd_valid`` is driven from a register. ``depth_data`` and
the request data are captured into registers at the port before any decoding.
Bits that a format leaves unused are ignored on inputs and driven low on
outputs.

Formats
-------

Depth channel (``depth_data``)
    ====== ============================================================
    Bits   Field
    ====== ============================================================
    63:62  kind: 0 depth report, 1 configuration write,
           2 configuration read, 3 accepted and dropped
    ====== ============================================================

    Depth report (kind 0)

    ====== ============================================================
    39:32  queue q
    23:0   egress depth of q in bytes
    ====== ============================================================

    Configuration write or read (kind 1 or 2)

    ====== ============================================================
    61:59  space (table below)
    58:46  address within the space
    43:32  tag, returned in the read answer (ignored by writes)
    31:0   write data (ignored by reads)
    ====== ============================================================

Credit request (``req0_data``, ``req1_data``)
    ====== ============================================================
    44:40  source s
    39:32  queue q
    15:0   byte count, added to the balance of (q, s)
    ====== ============================================================

Credit channel (``crd_data``)
    ====== ============================================================
    47     0 credit message, 1 read answer
    ====== ============================================================

    Credit message (bit 47 low): one credit of 512 bytes for queue q,
    granted to source s.

    ====== ============================================================
    44:40  source s
    39:32  queue q
    ====== ============================================================

    Read answer (bit 47 high)

    ====== ============================================================
    46:44  space of the read
    43:32  tag of the read
    31:0   read data
    ====== ============================================================

Configuration space
-------------------

A configuration packet reads or writes 32 bits. The depth channel takes no
further packet until a configuration packet has finished, so packets act in
the order in which they are accepted, and a read that follows a write returns
the written value (registers 0x0F0 and 0x0F4 aside). A read has finished
once its answer is queued at the output, which can be before ``crd_ready``
takes it. A write to an address that the tables do not list, or to a space
that cannot be written, changes nothing but the configuration status
(register 0x0F4), and a read of an unlisted address returns zero.

===== =========================== ===================================== =====
Space Contents                    Address                               Write
===== =========================== ===================================== =====
0     registers                   register number (table below)         yes
1     class bucket words          {half, q}: bit 8 selects bits 63:32   yes
2     demand words                {half, q}: bit 8 selects bits 63:32   no
3     balances                    {q, s}: bits 12:5 q, bits 4:0 s       no
4     queue state                 q                                     yes
===== =========================== ===================================== =====

Balance and demand words can only be read. A write would break the rule that
a demand bit is set exactly when its balance is positive, and a queue whose
demand word is empty would then be picked with no source to credit.

Registers (space 0)

============= ========= =============================================== =======
Address       Bits      Field                                           Reset
============= ========= =============================================== =======
0x000 + p     15:0      port p rate, in 1/16 byte per cycle             0
              31:16     port p bucket depth, in bytes                   0
0x020 + k     4j+3:4j   weight of source 8k + j (k 0 to 3, j 0 to 7)    0
0x040 + e     23:0      profile entry e: depth threshold in bytes       0
              31:24     profile entry e: rate scale in 1/16             0
0x080 + p     23:0      stop threshold of profile p (p 0 to 3)          0
0x0A0 + k     2j+1:2j   profile of queue 16k + j (k 0 to 15, j 0 to 15) 0
0x0F0         7:0       block identification: minor release number      0x04
              15:8      block identification: major release number      0x01
              31:16     block identification: design code               0x0EC5
0x0F4         0         configuration status: ignored write seen        0
============= ========= =============================================== =======

Profile entries run from e = 0 to ``PROFILE_ENTRIES`` - 1 (16 as built). With
B = ``PROFILE_ENTRIES`` / 4 bands per profile, entry e belongs to profile
e / B as its band e mod B. Unused bits of a register read as zero.

Register 0x0F0 identifies the block and can only be read. It holds the design
code 0x0EC5 and the release number, and reads 0x0EC5_0104 in releases 1.4
to 1.8 (0x0EC5_0103 in 1.3, 0x0EC5_0102 in 1.2, 0x0EC5_0101 in 1.1), always,
from the end of reset on.
A write to it is acked and changes nothing. Release 1.0 has no such
register, so software that reads zero there has release 1.0.

Register 0x0F4 is the configuration status (release 1.3 on; earlier
releases read zero there). Bit 0 is set by an accepted configuration write
in exactly these cases, which are the writes that change no register:

- in space 0, a write to an address that the register table does not list,
  to 0x0F0, or to a profile entry at or above ``PROFILE_ENTRIES``
- in space 1, a write with address bits 12:9 not zero
- in space 4, a write with address bits 12:8 not zero
- every write to spaces 2, 3 and 5 to 7

A write of a listed register sets nothing, even when it writes the value
that the register already holds. The bit is set at the end of the cycle
after the write's transfer and stays set until a write to register 0x0F4 of
space 0 with bit 0 high clears it, also at the end of the cycle after its
transfer. Such a write never sets the bit, and with bit 0 low it changes
nothing. A write to address 0x0F4 of another space follows the rules of
that space. Reads never change the bit, and bits 31:1 read zero. Reset
clears it, whatever packet was in progress, so it reads zero
after every reset until the next ignored write. Because packets act one at a
time and in order, a read of 0x0F4 returns the bit as the packets before it
left it, and a clear followed by an ignored write leaves it set.

Class bucket word (space 1), one per queue

======== ======================================================
Bits     Field
======== ======================================================
23:0     tokens, in bytes
31:24    zero
47:32    base rate, in bytes per refill period of 128 cycles
63:48    bucket depth (cap on the tokens), in bytes
======== ======================================================

Demand word (space 2), one per queue

======== ======================================================
Bits     Field
======== ======================================================
31:0     demand bitmap: bit s is set when the balance of (q, s) is positive
36:32    round-robin pointer: the source that received the last credit
43:40    remaining weight of the pointer source
======== ======================================================

A balance (space 3) is a signed 32-bit byte count. Queue state (space 4) holds
the queue's band in bits 3:0 and its stop bit in bit 4.

Normal operation
----------------

Reset leaves every register, balance, demand word and bucket word at zero, so
no queue earns until software has written its port, profile and bucket
settings.

Depth reports
    A report for queue q with depth d sets the queue's band and stop bit at
    once, against the profile table as it stands then. With p the queue's
    profile, the band is the number of entries b = 1 to B - 1 of profile p
    whose threshold is at most d, and the stop bit is set when d is at least
    the stop threshold of p. A later write to a threshold or a profile
    select changes the queue's band and stop bit at its next report. A
    refill takes its scale from the profile table and the queue's profile as
    they stand then, for the band last set. A write to space 4 sets a
    queue's band and stop bit directly.

Credit requests
    A request adds its byte count to the balance of (q, s), saturating at
    2^31 - 1. A source has demand for a queue while its balance is positive.

Shaping
    Every queue is refilled once every 128 cycles. A refill adds
    base rate × scale / 16 bytes (rounded down) to the tokens, where scale is
    the scale of the queue's band in its profile, or 0 while the queue is
    stopped or its band (as written in space 4) is B or more. A refill reads
    the queue's bucket word and writes it back three cycles later, and the
    write loads the queue's allowance with min(7, tokens / 512) credits. A
    credit picked up to two cycles after a read comes off the allowance still
    standing and is charged at that refill, which takes 512 bytes from the
    tokens for each credit of that allowance used, adds the gain and caps the
    tokens at the bucket depth. A credit picked in the cycle of the write
    comes off the new allowance and is charged at the next refill, or not at
    all if the new allowance is zero. A queue can be picked in any cycle of
    its refill, and it takes at most min(7, tokens / 512) credits from one
    write to the next. A port's
    bucket gains its rate every cycle, is capped at its depth, loses 512 bytes
    for each credit of the port, and lets the port take credits only while it
    is positive. It can fall to at most two credits below zero.

Queue pick
    A queue is picked when it is not stopped, has a source with demand, has
    allowance left, its port bucket is positive, and no credit of the queue
    is still being processed. A credit is being processed from its pick
    until its balance update has been written back, which takes 12 cycles
    or more. It takes longer while completions of the half wait for its
    demand write port, up to 43 cycles while no request or balance read is
    in progress in the half (the testbench allows 48 cycles). Ports are
    taken in round-robin order of {port[3:0], port[4]} (0, 16, 1, 17, and
    so on).
    Within a port, a turn takes the first class after the port's last
    pick, in class order, that meets these conditions. At most one queue is
    picked per cycle.

Class service
    A class that keeps the conditions of a pick, its port's bucket and pair
    aside, is picked at the latest in the eighth turn in which its port
    takes a credit. Its port takes at most seven credits for other classes
    first, because each of them is a class that lies between the last pick
    and this class in class order, and the next turn starts after it.

    In cycles, the wait is at most 73728 / R + 272 for a port rate R (in
    1/16 bytes a cycle). The port must earn its eighth credit from the
    lowest bucket, two credits below zero, which takes (8 + 1) × 512 × 16 / R
    cycles, and each of its eight turns comes within 34 cycles of its bucket
    turning positive (one round of the 32 ports and two cycles of
    registered eligibility). This holds while ``crd_ready`` is high, a credit
    slot is free, the port's pair has fewer than three credits in process
    and no read of a demand word (space 2) holds the picks of its half. At 28 bytes a cycle (R = 448) the bound is 437 cycles, at
    16 bytes (R = 256) 560 cycles and at 4 bytes (R = 64) 1424 cycles.

    A read of the demand word of a queue holds the picks of the queue's
    half for at most three cycles, and a port turn of that half granted in
    the cycle before the hold takes no credit. Packets act one at a time,
    so each such read costs a port of the half at most one turn and the
    half at most three cycles. When the reads of demand words of the half
    are accepted at least T cycles apart, a wait of W cycles meets at most
    W / T + 1 of them. The eight turns and the lost ones each come within
    34 cycles, and each hold adds three, so
    W ≤ 73728 / R + 272 + 37 × (W / T + 1), which gives

    W ≤ (73728 / R + 309) × T / (T - 37) cycles for T ≥ 38,

    with the other conditions above. At R = 448 that is 555 cycles for
    T = 256, 1124 for T = 64 and 2069 for T = 48. Reads closer than 38
    cycles apart can take the turn of the same port in every round, so no
    bound in cycles is given for them.

Port pairs
    Ports 2m and 2m + 1 share balance bank m, and at most four credits of
    the pair are in process at a time. The port order passes over a pair
    that has four, a port turn of the pair granted in the cycle before
    included, so no granted port turn is lost to the pair's limit. When
    both ports of a pair have eligible queues and the pair has room for one
    more credit, the port that did not take the pair's previous credit goes
    first. Two backlogged ports of a pair at its limit therefore take the
    pair's credits in turn.

Source choice
    Each credit of a queue goes to a source with demand for it, by weighted
    round-robin. The source at the pointer keeps the grant while its
    remaining weight is not zero and it still has demand; the remaining
    weight then falls by one. Otherwise the grant moves to the next source
    after the pointer that has demand, and its remaining weight is loaded
    with its weight. A source with weight w therefore takes w + 1 credits in
    a row when it has the demand. The credit is subtracted from the granted
    source's balance. A space-0 write accepted in cycle a is in force from
    cycle a + 3, and a move picked in cycle c loads the weight in force in
    cycle c + 3.

Throughput
    One credit per cycle is sustained while enough queues are eligible and
    ``crd_ready`` is high. The workload of the testbench measures it
    (FIGURE credits_per_cycle), and so do a run of 512-byte requests spread
    over the banks (FIGURE credits_per_cycle_single) and one of 512-byte
    requests to uniformly random queues and sources with both lanes busy
    (FIGURE credits_per_cycle_uniform). It also holds when every queue of
    one port pair (ports 2m and 2m + 1) and of four more ports, each from a
    different pair, is backlogged, with a port rate of half a credit per
    cycle. The pair's credits are then limited by its four places, and the
    other ports take the remaining cycles. The same holds when no other
    port lies between the pair's two ports in the port order (port 16 + 2m
    idle for a pair in the north half, port 2m - 15 for one in the south),
    and the two ports of the pair then each take between 45% and 55% of
    the pair's credits. These cases need backlogged ports in both halves
    (ports 0 to 15 and 16 to 31).

Port rates
    Every backlogged port gets its configured rate while the rates of the
    backlogged ports add up to at most one credit per cycle over the block,
    to at most 0.875 credits per cycle in either half, and to at most 728
    over the two ports of a pair. In the rate fields the first two are sums
    of 8192 and 7168 (512 and 448 bytes per cycle). A pair has at most four
    credits in process, one in each place of its bank, and a place is picked
    again in the third cycle after its credit leaves process. A credit is in
    process for 12 to 43 cycles (paragraph "Queue pick"), so each place
    serves a credit at least once in 45 cycles, and 4 × 8192 / 45 = 728. The
    43 cycles are three credits of the pair's bank ahead of it, each behind
    up to seven completions of the half's other banks at its demand write
    port. They are derived for a half with no request or balance read in
    progress, and no run with requests arriving went beyond them. The two
    ports of a pair alone take four credits in 14 cycles (2340).

    With every backlogged port in one half, the completions of its credits
    and the demand sets of its arriving requests share that half's demand
    write port. With ports 0 to 15 at rate 4096, the half gives 1.0 credits
    per cycle with its demand loaded ahead, and about 0.90 while 4 KB
    requests to random queues and sources, offered at 0.2 a lane a cycle,
    keep raising new demand in it (the lanes take about 0.23 of them a
    cycle). With 512-byte requests offered on both lanes in every cycle it
    gives about 0.875 behind a backlog, while the lanes take 0.21 to 0.23
    requests a cycle, and about 0.76 without one, as many as the lanes
    take. Ports of equal rate then share the half's credits equally.

    One credit per cycle is reached when both halves have backlogged ports
    and their rates ask for one credit per cycle or more. At 100G with the
    fabric's 1.2 speedup a port takes 16 bytes a cycle (rate 256), so the
    sixteen ports of one half ask 0.5 credits per cycle, well inside the
    limit, and all 32 ports ask exactly one credit per cycle, which the
    block serves with every port at its rate.

    When all 128 queues of one half start together from idle (no demand,
    port buckets and tokens full), a request that gives a queue its first
    demand counts in the weighted round-robin of every pick of its queue
    made 256 cycles or more after its acceptance. This part is measured, not
    derived: the demand write of the request waits behind the completions
    of the half, and in ``test=banks`` it waited at most 205 cycles (seeds 1
    to 24). The queue's first pick then follows within the class service
    bound, which gives 73728 / R + 528 cycles from the request's acceptance
    for a port rate R (693 cycles at R = 448, 816 at R = 256 and 1680 at
    R = 64), for every rate that the half's limit admits (sum at most
    7168). A fresh start of all 128 queues does not keep every condition
    of that bound, since a pair then has three or more credits in process
    in about 6% of the cycles, so this figure is also checked by
    measurement.

Latencies
---------

Cycle a is the cycle that ends at the rising edge at which a transfer takes
place.

============================ ===================================================
Event                        Latency
============================ ===================================================
pick to credit output        A queue picked in cycle c has its credit on
                             ``crd_data`` with ``crd_valid`` high in cycle
                             c + 4 when no earlier message is waiting.
stop                         After a report with the stop condition accepted
                             in cycle a, the queue is not picked in cycle a + 2
                             or later. With an empty output queue and
                             ``crd_ready`` high, its last credit can therefore
                             be offered in cycle a + 5, and none in cycle a + 6
                             or later.
un-stop                      After a report that clears the stop bit, accepted
                             in cycle a, the queue can be picked from cycle
                             a + 3 on while its port is being served. A queue
                             that is the only eligible one of its port is
                             picked from cycle a + 5 on, because the port pick
                             uses eligibility registered a cycle earlier.
                             When it is the only eligible queue of the block,
                             it is picked in cycle a + 5. A refill of the
                             queue in these cycles does not delay the pick.
queue-state write            A queue-state write (space 4) acts with the
                             latencies of a report.
request to credit            A request accepted in cycle a that gives an
                             otherwise eligible queue its only demand, with
                             nothing else eligible and the output empty, has
                             its credit offered by cycle a + 24.
configuration read           The answer is offered within 200 cycles, not
                             counting cycles in which ``crd_ready`` is low.
============================ ===================================================

Reset
-----

``rst_n`` must be held low for at least 4 cycles. It clears every register,
queue, pipeline and reservation, whatever state it interrupts, and starts the
initial sweep that writes zero to every word of every memory. From the
first cycle after a rising edge that samples ``rst_n`` low, and until the
sweep has ended, ``depth_ready``, ``req0_ready`` and ``req1_ready`` are low,
so no transfer is accepted, and ``crd_valid`` is low.
The readies are low for at least 256 cycles after the first cycle in which
``rst_n`` is high, and rise by cycle 270. A request or packet offered in the
first cycle after they rise is accepted and acts normally.

Where requests meet
-------------------

============================================== =================================
Case                                           Outcome
============================================== =================================
A request and a debit on one balance word      Both apply, the debit first
                                               when the request does not count
                                               at its pick (below). The demand
                                               bit of each source ends set
                                               exactly when its balance is
                                               positive.
Both lanes on one bank                         Both are taken; the bank takes
                                               at most one a cycle, and one a
                                               cycle while they go to one
                                               balance word. Requests to
                                               other words of the bank are
                                               taken about one in six cycles.
                                               Within a lane, requests act in
                                               their order. Between lanes the
                                               order is free.
Both lanes on one balance word                 The byte counts add. Saturation
                                               at 2^31 - 1 makes the order
                                               matter only when a debit lies
                                               between them at the limit.
A set and a completion on one demand word      The events of one queue act in
                                               the order of their balance
                                               updates, and for each bit the
                                               later one wins.
Configuration write and refill on one bucket   The written half replaces the
word                                           half that the refill would write,
                                               at that queue's next refill, and
                                               the allowance is then taken from
                                               the tokens as written. The write
                                               has finished, and the depth
                                               channel takes its next packet,
                                               only after that refill.
Configuration read of a bucket word            Answered at the queue's next
                                               refill read.
A read answer and credits at the output        Free order. One output entry is
                                               kept for read answers, so an
                                               answer waits for nothing but
                                               ``crd_ready``.
Stop and un-stop reports back to back          Each acts in its order with the
                                               latencies above; the last one
                                               decides.
A report and a queue-state write               They arrive in order on one
                                               channel; the later one decides.
============================================== =================================

Request and debit on one balance word
    A debit counts at the pick of its credit. A request accepted in cycle a
    counts for the picks, in the balance of (q, s) and in the demand of s,
    from cycle a + 4 at the earliest, so a pick in cycle c never sees a
    request accepted in cycle c - 3 or later. It counts from cycle a + 8 at
    the latest while its half has no credit in process, no other request
    and no read of a balance in progress. Otherwise it can also wait in its
    lane behind a request to another bank, in its bank, which serves debits
    first, for room among the 16 pending demand sets of its half, and
    behind the completions of its bank at the half's demand write port.
    That wait is bounded only for a fresh start of one half (paragraph
    "Port rates"), and it stays open while the completions and pending sets
    of a half keep its demand write port busy. It reached 22 cycles with
    ports 0 to 15 at rate 448 and 4 KB requests at 0.05 a lane a cycle, 56
    with one pair at its four places and 512-byte requests to it at 0.05 a
    lane a cycle, and 220 with ports 0 to 15 backlogged and 4 KB requests,
    or 512-byte ones behind a backlog, offered on both lanes in every cycle.

    A request that does not count at a pick can reach the balance word
    before or after that pick's debit, and the picks see it as after. With
    B the balance of (q, s) that counts at the pick, the source keeps its
    demand when B - 512 is above zero. When B - 512 is zero or below, two
    outcomes are allowed:

    - the demand bit clears with the debit's balance update, and the first
      of those requests that brings the balance above zero sets it again,
      after which it counts for the picks as a request to an empty balance
      would;
    - the demand bit stays set, because that request reached the balance
      word in the same update as the debit or ahead of it.

    The balance ends the same either way, saturation aside.

Pick cycle at the output
    The pick is seen at the ports only through its credit. A credit picked
    in cycle c reaches the output in cycle c + 3 and is offered in cycle
    c + 4 if no earlier message is waiting. Otherwise it waits behind the
    credits picked before it and behind any read answer, which goes first,
    and every cycle with ``crd_ready`` low holds the message at the head.
    At most one credit is picked a cycle, so the queue grows only in
    cycles in which no credit leaves. A credit first offered in cycle t
    was therefore picked in a cycle from t - 5 - k to t - 4, where k counts
    the cycles since ``crd_valid`` was last low in which ``crd_ready`` was
    low or a read answer was offered. With ``crd_ready`` high and no read
    answers k is zero.
