Run 34: interface figures
=========================

The interface specification left a port pair's rate ceiling, one half's
throughput and the latest cycle at which a request counts for the picks
without a figure, and gave wrong words for the reset value of register
0x0F0 and for scale writes. The RTL was read for each, and directed
benches run outside the repository measured the figures. These benches
drive the ports of ``ecs`` as the interface describes and watch a few
internal signals (the shaper's pick and release, each bank's request,
update and event steps and each half's slot grants) to time a credit in
process and a request on its way to the picks. They were built with the
seed sweep's Verilator options on the RTL of release 1.7 (the queue-state
case on release 1.8's too), with ``crd_ready`` high unless noted.

A credit in process
-------------------

A pick in cycle c sends its debit to the bank in c + 4. With nothing ahead,
the bank reads the balance in c + 5 and writes it in c + 7, the half takes
the event in c + 8, writes the demand word in c + 10 and releases the
queue and the bank's place in c + 11. The place is counted free in
c + 12, and the port pick and class pick take it in c + 14. A pair alone
therefore takes four credits per 14 cycles.

The release waits longer behind the pair's other credits in its bank and
at the half's demand write port. The bank's events reach the half one at a
time, and the completion arbiter is a round-robin over the eight banks, so
each completion waits for at most seven others. With at most three credits
of the bank ahead and the first of them picked three cycles earlier, the
release comes in c + 42 at the latest while no request or balance read is
in progress in the half. The figure is derived, and the runs with requests
arriving reached it without passing it.

Case parameters: every queue of the ports named, class buckets at base
4096 and depth 16384, every profile entry at scale 16, weights 1, port
depth 4096 unless given. Demand loaded ahead is four 65535-byte requests a
queue (sources 0 to 3) sent before the port rates are written. Arriving
requests go to a random queue of the ports and a random source of 32, and
arrive on each lane with the given chance in every cycle or are offered in
every cycle. Windows start 2048 cycles after the rates are written for the
pair and the loaded half, 1024 for the 512-byte run behind a loaded
backlog, and 4096 otherwise. Random cases ran on seeds 1 to 3.

=======================================================  ==============  ==============  ==================
Case                                                     Credits         Pick to         Request counts
                                                         a cycle         release         from a + L, L
=======================================================  ==============  ==============  ==================
ports 4 and 5 alone, rate 2048, depth 2048, 8192 cycles  1171 + 1170     11 to 12        none sent
as above, 512-byte requests at 0.05 a lane a cycle       1126 + 1126     11 to 13        up to 56
ports 0 to 15, rate 4096, demand loaded ahead            1.0000          11 to 15        none sent
ports 0 to 15, 4 KB requests at 0.2 a lane a cycle       0.901 to 0.906  up to 42        up to 217
as above, window from the start of the rates             0.888           up to 42        up to 219
ports 0 to 15, 512-byte requests in every cycle          0.753 to 0.763  up to 25        up to 63
as above, behind demand loaded ahead                     0.874 to 0.876  up to 42        up to 220
ports 0 to 15, rate 448, 4 KB at 0.05 a lane a cycle     0.770           up to 28        up to 22
ports 0 to 31, rate 256, 4 KB at 0.06 a lane a cycle     0.916           up to 17        up to 20
one request to an idle block (six cases)                 n/a             n/a             8
=======================================================  ==============  ==============  ==================

With 4 KB requests the lanes took 0.22 to 0.24 requests a cycle of the 0.4
offered, and with 512-byte requests in every cycle 0.75 to 0.76 into an
idle half and 0.22 behind the loaded demand. The 4 KB figure moves
with the spread of the requests: weights 0 and 3 gave 0.905 and 0.899, and
sources limited to eight (port depth 16384) gave 0.965.

A request on its way
--------------------

A request accepted in cycle a leaves its lane in a + 1 and reaches its
bank in a + 2. The bank asks its half for a reservation of a pending
entry, holds it from a + 5, reads the balance then and writes it in
a + 7, and the half takes the event in a + 8 and applies the set in
a + 10, which a pick made in a + 8 sees in its demand read. Every request
of the idle-block case counted from a + 8. Under load the request also
waits behind a request to another bank in its lane, for the bank's debits,
for room among the half's 16 pending sets and behind the bank's
completions, and no bound was derived for that.

Other items
-----------

- Scale and profile select: queue 5 at base 1000 gained 1000 bytes a
  refill, 2000 from the refill after a scale write (16 to 32) and 3000
  from the refill after its profile select moved it to a profile whose
  band 0 has scale 48, with no report between.
- Weights: a write of weight 7 to source 0 of queue 0 (sources 0 and 1
  backlogged) was in force from a + 3, and a move to source 0 picked in c
  loaded 7 for c at a or later and 0 for c at a - 1 or earlier.
- Reads: with ``crd_ready`` held low behind a credit, a read of 0x0F0
  accepted in cycle a let a report through in a + 5 and was answered 341
  cycles later, one cycle after ``crd_ready`` rose. It read 0x0EC5_0104.
- Queue state: the stop bit of queue 0 took the new value from a + 3 for
  both a report and a space-4 write, stop and un-stop alike. Over 14
  phases of each, the last pick came in a + 2 at the latest on the RTL of
  release 1.7 and in a + 1 at the latest on that of release 1.8, and,
  with the queue alone in the block, the first pick after an un-stop came
  in u + 5 on both, the same for reports and space-4 writes.

Not checked
-----------

- The 43 cycles in process (42 from pick to release) are derived only for
  a half with no request in progress. With requests arriving, set events
  in the bank and aged pending sets at the demand write port can add to
  them, and no bound was derived; the runs above only show that they did
  not.
- The request wait under load has no bound. The largest seen was 220
  cycles, in a half kept busy by requests offered in every cycle.
- The other figures were measured on the RTL of release 1.7 only. Release
  1.8 changes the class pick in the cycle after a stop decision alone, so
  they were not measured again.
- The repository bench and the seed sweep were not run for these figures;
  they were run for release 1.8 (run 33).
