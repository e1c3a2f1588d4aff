Verification
============

The top-level testbench ``ntb_tb`` (``tb/ntb_tb.sv``) drives ``ntb_top`` at its pins only. It holds a
transaction-layer model and a switch-core model on each of the four ports, an AXI4-Lite master, and the
reference model ``ntb_ref_model`` (``tb/ntb_ref_model.sv``). The model is written from the interface
specification and predicts, for every TLP that crosses ``rx``, either a discard with its counter or the
translated header, destination domain and payload that must leave on ``tx`` of the same port. The
files are listed in ``tb/bench.f``. The bench takes ``DOMAINS`` from the package, so every domain,
window and quota that it uses lies below it, and domains from ``DOMAINS`` to 15 are used only for
discards and unmapped registers.

How the bench checks
--------------------

- Inputs change and outputs are sampled at the falling edge of ``clk``. AXI inputs change in the high
  half of ``aclk`` and are judged in its low half. No input changes at a rising edge, because
  registers behind clock gates sample after the ungated ones in Verilator and would see the new value.
- Expected TLPs are kept per port, domain and class. A departing TLP must match the head of its queue
  in header, beat count and every payload byte. TLPs of different queues may leave in any order.
- Ordering legality is checked at each departure. A non-posted TLP or completion that leaves while an
  earlier posted TLP of its domain is still queued fails, unless RO (completions only) or IDO with a
  different requester-ID bucket exempts it.
- The transaction layer sends only with credits, and fails when it holds more than the landing pool of
  a class, counting returned credits that it has not used yet. At rest it must hold exactly the pools.
  Where a domain is held without egress credits, the split between quota and pool is predicted from
  the charge rule, header and data apart, and checked on the credits held, also after a TLP of a queue
  with pool charges has left. The bench keeps its own copy of the pool sizes and reset quotas, so a
  change in the RTL package does not move what it checks.
- The transaction layer uses a returned credit a set number of cycles after it appears on ``crd{p}``.
  This turnaround is 0 except in the rate case of the credits run.
- The switch core counts the credits it gave per domain and class and fails when a TLP leaves without
  them. Its credit state restarts when ``tx{p}_crd_active`` falls.
- At most 8 beats may leave after ``tx{p}_ready`` drops, and none 8 cycles after it.
- During a core reset every port output and the AXI address channel ready must be low from 10 cycles
  after the pin falls. Control outputs must never be unknown after the first reset has acted. The
  transaction layer drops its unsent TLPs and the model its expectations, port registers and proxy
  buses from the cycle that ``rst_n`` is low.
- Every AXI access must be answered within 2,000 ``aclk`` cycles unless ``aresetn`` cuts it.
- A watchdog ends any run at 400,000 cycles.

Each run ends with ``BENCH PASS`` or ``BENCH FAIL``, and prints ``FIGURE cycles``.

Verilator 5.046 loses and repeats entries when a queue inside an array of queues is pushed, popped or
deleted in place, and it lost updates to array elements passed as ``inout`` arguments. The bench and
model therefore change such a queue only through a local copy that is written back, and keep the
predicted charges in module variables. Both faults made every run fail in Verilator while the same
bench passed in the simulator.

Runs
----

=============  ===============================================================  ======================
run            drives and checks                                                covers
=============  ===============================================================  ======================
workload       All ports, all domains, two-beat writes and completions with     throughput target,
               1% reads, ample egress credits. Prints ``FIGURE egress_gbps``    R13
               and ``FIGURE ingress_gbps`` over 4,000 cycles.
route          Every domain and kind from every port, 3DW and 4DW, partial      R5, R9, proxy bus
               beats, two requesters with one tag, proxy bus per destination,   per destination
               lowest window wins, every discard reason and its counter,
               completions to domains beyond ``DOMAINS``, 512-byte TLPs and
               528-byte, 516-byte and 576-byte TLPs.
ordering       A read in every domain of every port held while 1,015 to 1,023   R1, R2, R3, R17,
               later writes leave, a read behind a stalled write in every       counter range, hash
               domain 520 writes after a read of the domain left, nine times a  buckets, posted
               read behind 36 writes in every domain in turn (below), RO read   backlog, entry ages
               behind a stalled write, a read behind two writes of its
               requester, IDO reads of the same and of another requester, IDO
               reads whose requester IDs differ in bits that the hash folds
               together, IDO and RO completions, a read behind 17 stalled
               writes and IDO reads after departures on one stalled posted
               queue per port, a read held while 1,000 posted TLPs leave,
               reads and completions held by their own credits while 500 to
               1,023 later writes leave (below), multi-beat TLPs to domains
               that drain at different rates.
quota          Reset quotas, containment of every domain and class on every     R4, R5, R18, stalled
               port (below), a stalled domain filling quota and pool with the   domain, tx_ready
               credit split predicted, containment after the timeout, release
               ignored during the flush, contained discards, release after      stall, lowered quota,
               drain, a second containment with other domains flowing, a        pool charge returned
               5,000-cycle ``tx_ready`` stall, a lowered and a raised           first, free list with
               quota with the pool credits that a departure returns, a quota    one slot
               above the software rule that fills every slot but one, with a
               slot freed at every offset from the TLP that takes the last
               one, and a posted head contained while its domain's
               completions are granted (below).
credits        Exact egress credit use by headers and beats, pools at rest,     R6, second review
               core reset alone in mid-traffic with credits offered while       case 2
               inactive, both resets released in each order, 512-byte
               completions and then writes at a credit turnaround of 24
               cycles (below).
config         Every register kind, reset values, read-only writes, partial     R7, R11
               strobes, unmapped addresses, a write and a read in one cycle,
               distinct values in every quota and requester entry read back,
               a requester entry made invalid again, partial and unmapped
               writes at each offset behind a read, LUT and window updates
               racing lookups, core reset in each cycle of a LUT write, an
               access in the first cycle after each reset, core reset in each
               cycle of a read's wait (below).
backpressure   Random ``tx_ready`` drops on every port. Prints the most beats   R12, header entry
               after a drop and the restart time after a long stall. Three      allocation, class
               times, every queue of every port filled past its quota behind    round robin
               a stopped ``tx_ready`` with the credits held checked, then
               drained. Three classes in each of two domains granted in turn.
uneven         Credits of a held queue given at every offset from the three     R13, tail bypass,
               TLPs queued in it, two-beat and one-beat TLPs in turn to one     refill while linking,
               queue, one backlogged queue alone and one backlogged read        last-entry grant,
               queue with header credits only (each at most 3.05 cycles per     enqueue spacing
               TLP), then 40% of the traffic to one domain on every port.
resets         Core reset at 16 cycles from random traffic, every window,       R7, R8, test_mode
               requester entry and quota at its reset value afterwards, AXI
               reset at 8 ``aclk`` cycles in mid-traffic, both together, each
               reset in each cycle of a register write, LUT copies alike after
               an AXI reset, the AXI reset acting directly in ``test_mode``.
deadlock       Hosts on ports 0 and 1 read from each other with quotas of one   R4
               entry and one slot, the completions looped back through the
               other port, with writes mixed in.
domains        Port 0 only, every domain and queue. TLPs queued behind one      slot wait behind the
               that waits for a free slot, egress credits of each queue given   select stage, egress
               in two parts and 41 TLPs sent on credits for 40, posted TLPs     credit counters, hash
               held and released in every hash bucket, IDO completions of       buckets, IDO at
               every other bucket passing a held write, an IDO read and         refill, low windows,
               completion of the held bucket behind one of another bucket, the  header pass-through
               low window of every domain, No Snoop set.
=============  ===============================================================  ======================

In the ordering run domain 0 of every port gets egress credits only from the test. On each port a
read waits at its head for non-posted credits while later one-beat writes of its domain cross ``rx``
and leave, on posted credits given in batches of 200 at most. Twenty more writes then wait without
posted credits, and 60 cycles later the switch core gives one credit of the held class. The read must
leave within 50 cycles of it, since every posted TLP that arrived before it has left. The case is
repeated with two reads, whose second waits in the queue for the second credit, and with a one-beat
CplD without RO held by completion credits. The four ports run together with 500, 505, 511 and 1,023
later writes, rotated so that each kind meets every count, and ``CONTAIN_TIMEOUT`` is 65,535 meanwhile.
On the RTL before the fix all twelve held TLPs stayed (``port 0: read 1 did not leave within 50 cycles
of its credit, with 500 later writes gone``). On the fixed RTL the longest wait was 10 cycles
(``FIGURE late_writes_wait_cycles``). The case adds about 7,000 cycles to the run.

The ordering run starts with a case in which every domain of every port holds a read for its
non-posted credits while later one-beat writes of its domain leave, 1,015 to 1,023 of them by domain
and port. Nine more writes of each domain then wait in the buffer, within the 80 one-beat writes that
the posted pool and the reset quotas of eight domains hold. The departure count therefore ends 1 to 9
short of each read's record modulo 1,024, which lies within the backlog, so only the entry's age
shows that no earlier write is left. The reads then get their credits together and must all leave
within 50 cycles. The longest wait was 24 cycles (``FIGURE long_wait_read_cycles``), as the eight
reads of a port leave one after another. The four ports run together. Every queue of the run starts
without egress credits, and the credits of the run's own set-up are given when the case ends. The
case adds 16,245 cycles to the run in Verilator (44,701 against 28,456).

Next, every domain of every port sends a read that leaves at once on its credit, and then 520
one-beat writes, more than two epochs of 256 posted departures. Each domain then queues a write
without posted credits and a read behind it with its credit. The read must stay queued until the
write has left and must then leave within 50 cycles. After that every domain in turn gets the 16
header entries that the reset quotas leave free on its posted quota, and nine times over 36 one-beat
writes wait without posted credits with a read behind them. The read must stay queued, and once its
credits come it must leave within 50 cycles of the last write. Each round takes the domain's posted
backlog from 36 through 32 to zero. The four ports run the same domain together. Only one domain per
port can hold the spare entries, so the domains run one after another, about 2,380 cycles each. The
longest wait after the last write was 16 cycles (``FIGURE young_read_wait_cycles``). The case adds
28,331 cycles to the run in Verilator (73,032 against 44,701) and 27,568 in the simulator (72,632
against 45,064), of which the rounds in every domain rather than one per port take 17,394 and 16,637.
The ordering run takes 5.3 s in Verilator.

The quota run starts with the containment of every queue. On the four ports at once
``CONTAIN_TIMEOUT`` is 100 and, one class after the other, a one-beat TLP of that class goes to every
domain, which has no egress credits of the class. The bench reads ``CONTAIN_STATUS`` of the four ports
in turn until every domain is contained. A read that finds a domain's bit set must end at least 100
cycles after the bench sampled the TLP's sop beat, and a read that finds it clear must start no later
than 118 cycles after it. These are the limits of the interface specification with 8 cycles for
admission after the last beat and 2 for the bench's sampling. Every TLP must then be flushed, the
pools must come back to the transaction layer, the release must clear the status, and a second TLP
to each domain must leave on its credit. The latest read that found a bit clear started 97 cycles
after the sop beat (``FIGURE contain_every_queue_clear_cycles``). Each port is read only once in four
status reads, so a bit set late by less than that interval can go unseen. The case adds 2,312 cycles
to the run in Verilator (15,070 against 12,758).

At the end of the quota run ``CONTAIN_TIMEOUT`` of port 3 is 100 and domain 2 gets no posted credits.
Its 24 one-beat writes take its header quota and the posted header pool, so four writes to domain 6
wait at the transaction layer. A one-beat CplD with RO to domain 2 crosses every 50 cycles and is
granted. The bench polls ``CONTAIN_STATUS`` and needs the bit from 100 to 116 cycles after the first
write's sop beat crossed ``rx``, plus twice the time of one status read. Domain 2's writes must then be
flushed, the pools must come back and domain 6's writes must leave. A completion that crosses close to
the containment may leave, be flushed or be discarded, so the model takes the stream's completions as
optional and accepts ``DISCARD_CONTAINED`` counts up to the number of them that did not leave. On the
RTL before the fix the domain was never contained (``domain 2 not contained 2015 cycles after its
first write crossed, with its completions granted``). On the fixed RTL the bit was read 125 cycles
after the first write crossed, with status reads of 18 cycles (``FIGURE
containment_with_grants_cycles``).

In the same run domain 4 of port 3 has a posted quota of one entry and one slot and queues three
one-beat writes, of which two are charged to the pool. When the first leaves, the pool credits of one
of the others must come back. With the bench's pools set back to 32 slots on a copy, so that only the
charge rule differs, the RTL before the fix held ``12 header and 28 data posted credits, expected 13
and 31``.

The credits run ends with the rate case of the second review's case 2. The switch core holds 255
header and 1,023 data credits out for every domain and class, the quotas are at their reset values and
``tx{p}_ready`` stays high. Every port sends 512-byte CplD back to back, each to a random domain, and
the transaction layer uses each returned credit 24 cycles after it appears on ``crd{p}``. Over 2,500
cycles after 400 cycles of start-up every port must take and send at least 0.99 beats a cycle. The
same follows with 512-byte MWr. The lowest port of each phase is printed as ``FIGURE
completion_512_ingress_beats_per_cycle``, and likewise for egress and for ``write_512``. On the RTL
before the fix the lowest ports moved 0.864 beats a cycle with completions and 0.856 with writes
(0.852 and 0.851 in Verilator), and on the fixed RTL every port moved 1.000. The two phases add
about 6,400 cycles to the run.

Against the RTL before the fix the bench also fails every run except config on the pool sizes, with
16 header and 32 data credits held at rest against pools of 60. With the bench's pools set back to 32
slots, only the ordering, quota and credits runs failed there, each on the cases above, and the quota
run also on the split of header and data charges (``class 0: 4 header and 20 data credits held,
expected 4 and 23``).

The config run also resets the core while an AXI read of ``CONTAIN_TIMEOUT`` waits for its answer,
with the reset at its minimum length of 16 cycles and falling in each cycle from the edge that takes
the address to past the answer, over the four ports in turn. The read must come back with SLVERR and
zero data. OKAY is accepted only within 8 cycles of the fall, as the interface specification allows,
and then only with the value written before the reset. A second read of the same register is offered
from the tenth cycle of the reset and must not be taken before ``rst_n`` rises, while
``s_axi_arready`` and ``s_axi_awready`` stay low. Once the core is up again a plain read must return
OKAY and the reset value 4096, and the run fails when no read of the sweep got SLVERR. With seed 1 the
reads whose reset fell 0 to 8 cycles after the address handshake got SLVERR 6 or 7 cycles after the
fall (9 of 19), and the later ones were answered OKAY before the reset acted. With the read response
forced to OKAY in a core reset (``tests/cases/axi_read_okay_in_core_reset.patch``, put in by hand on a
copy of the RTL) the run fails in both simulators with ``read of 1004 answered OKAY at a core reset
with 00000000, expected 000005dc`` (cycle 18,838 in Verilator); with ``s_axi_arready`` left open in a
core reset, the bench's reset watch fails first (``AXI address channel ready while the core is in
reset``). The case adds 1,718 cycles to the run.

The pipeline cases come from the counterexamples and rules of the pipeline model (see Model
checking). The bench cannot place a grant in a given cycle from the pins, so it sweeps the arrival
of egress credits over every offset from the TLPs behind a held queue instead.

Results
-------

The runs below are those of the bench with the cases of R17, R18, the turnaround case and the cases
for the surviving mutants, on the repaired RTL, each with seed 1 at the 869.565 ps clock and
``DOMAINS`` at 8. The bench was built in Verilator 5.046 with ``--binary --timing``, and the eleven
runs pass in about 13.2 s together. In the simulator all eleven pass as well, and some figures differ
a little (2,342.5 Gb/s in the workload, a restart in 8 cycles in backpressure, 72,632 cycles in
ordering and 37,277 in resets). The sign-off's bench check passed the eleven runs of the top in the
whole sign-off of r25f. The quota run's time with its new case was not measured.

=============  ======  =======  ========  ================================================
run            result  cycles   time (s)  figures
=============  ======  =======  ========  ================================================
workload       pass    8,760    0.56      egress 2,342.8 Gb/s, ingress 2,342.7 Gb/s
route          pass    5,944    0.30
ordering       pass    73,032   5.3       held reads and completions left at most 10
                                          cycles after their credit
quota          pass    15,070             containment 626 cycles after a 600-cycle
                                          timeout, and 125 cycles with a 100-cycle
                                          timeout while completions are granted
credits        pass    20,426   1.15      1.000 beats a cycle in and out on every port,
                                          512-byte completions and writes
config         pass    20,592   0.99      18,874 cycles before the read case of R7
backpressure   pass    10,396   0.63      at most 5 beats after a drop, restart in 6 cycles
uneven         pass    11,686   0.66      one queue and one read queue 3.00 cycles per
                                          TLP, 2,349.0 Gb/s uneven
resets         pass    37,490   1.73
deadlock       pass    5,327    0.26
domains        pass    11,214   0.58
=============  ======  =======  ========  ================================================

The workload moves 2,343 Gb/s on four ports, 99.5% of the 2,355 Gb/s that one beat per cycle gives at
1.15 GHz. An empty queue passes a new TLP straight to its head flops, so a single queue that never backs
up ran at one TLP every 2.00 cycles in the simulator. The 3-cycle rate of the specification is that of
a backlogged queue, which the uneven run measures.

One fault was found in the RTL. Admission sent every TLP of a queue that had been charged in the last
four cycles to the landing pool, although its quota had room. The quota rule gives the quota whenever
it has room, so the charges of those four cycles are now taken off the room. The quota run caught it
as 8 posted header credits held where 12 were due.

The other failures were in the bench:

- windows, quotas and domains of a 16-domain set-up,
- a 4 KB write, which no credit pool can carry, so it was never sent,
- egress credits held back for a domain that random traffic then used,
- the model cleared at the end of a core reset rather than at its start, which let completions sent
  during the reset go unpredicted, and proxy buses kept across a core reset,
- the two Verilator faults above.

Random starts
-------------

Sign-off runs the bench on each netlist from three random states and from all ones. The bench judges
no output before the first reset has acted, and each module's assertions start at the first cycle in
which its own reset is seen low, since the reset synchronizer's flip-flops start anywhere too. Built in
Verilator with ``--x-initial unique``, the first ten runs pass on the RTL from zeros, from all ones and from
random seeds 1, 2 and 3. Sign-off's gate-level check, run alone on the partition's synthesized netlist
and the final netlist of trial r14, then passed every run from every start, and in the partition's
whole runs on r15 all 22 items passed, the second of which ended SIGNOFF PASS (sign-off excerpt of
the partition). The top's result is in the top's sign-off excerpt.

Mutants
-------

The sign-off mutant check on the bench before the cases above caught 20 of the 30 mutants drawn from
all modules (66.7%, 85% needed) and 14 of the 20 drawn from control logic (70%). A case was added for
each survivor from the specification, never by changing the design:

=====================================  ====================================================
survivor                               case that now covers it
=====================================  ====================================================
requester table read index             distinct values in all 16 entries read back
requester valid bit stuck at 1         entry written valid, then invalid, must give NOREQ
quota write enable and index           distinct quotas in every queue, one rewritten, all
                                       read back after writes to other registers
window base gate during reset          every window reads its reset value after a core reset
header entry numbering                 every queue filled past its quota three times
header count bit of one queue          credits held checked with every queue past its quota
IDO hash of a posted head              IDO reads after departures, with a write of another
                                       requester held
bucket update on departure             as above, on the held posted queue of each port
posted backlog decrement               a read behind 17 stalled writes after one leaves
arbiter flush of a contained domain    other domains' traffic while one stays contained
class round robin                      class turns in two backlogged domains per port
AXI reset bypass in ``test_mode``      an access in ``test_mode`` with ``aresetn`` high,
                                       none answered while it is low
=====================================  ====================================================

Each case was first checked in the simulator against a copy of the RTL with the fault put in by hand,
and each of those copies failed. The bucket fault was caught only where it sits in the held domain of
port 0, because the bench holds one posted queue per port.

With these cases the sign-off mutant check caught 28 of 30 mutants (93%) and 19 of 20 in control
logic (95%).

The top's last sign-off run, with the domains run added, caught 29 of 30 (96.7%) and 19 of 20 in
control logic (95%), and proved two more of each draw equivalent. Neither survivor can be seen at the
pins while software keeps the rules of the interface specification, so both stay listed:

- Bit 95 of the header macro's write data stuck at 0 (port 2). Bit 95 is DW2[31], and the top rewrites
  it in every TLP that leaves. A 4DW request takes it from the address LUT, because at most 45 low
  address bits pass. A 3DW request takes address bits 31 to ``s`` from the LUT, and its window lies
  below 4 GB, so ``s`` is at most 29. A completion takes DW2[31:16] from the requester-ID LUT. Nothing
  inside the partition reads the bit. Only a 3DW request through a window of 32 GB or more would carry
  it out, which the software rules forbid.
- The write decision taken out of the enable of ``s_axi_rdata`` (control logic). In the cycle in which
  a complete write is decided, a waiting read can load ``s_axi_rdata`` early. The read is answered only
  after the write has gone, and the cycle that raises ``s_axi_rvalid`` loads the data again, so the pin
  differs only while ``s_axi_rvalid`` is low, where the interface specification leaves it free.

Each of them was put by hand into a copy of the RTL, the stuck bit in all four ports, and the eleven
runs were run in the simulator. Every run passed, as the arguments predict.

A later draw of the top's mutant check, over the four ports, left three survivors in control logic
besides bit 95:

- 92, the end of an epoch of 256 posted departures stuck at 0 in the queues of port 1. No entry is
  aged, and a request that watches 1,024 less the backlog or more posted departures takes them for
  earlier writes.
- 101, bit 4 of one queue's containment timer stuck at 0 in port 1. The timer never passes 15, so it
  never reaches ``CONTAIN_TIMEOUT``.
- 105, the contained bit of domain 6 inverted in the wait term of port 2's admission. The domain's
  timers never start, so it is never contained.

Each was put by hand into a copy of the RTL, behind a parameter that only the named port's instance
sets. For 92 we took the compare of every domain of port 1 and, since the loop gives each domain its
own compare, that of domain 0 and of domain 5 alone, and of domain 7 of port 3. For 101 we took
queues 0, 13 and 23 (posted of domain 0, non-posted of domain 4 and completion of domain 7). Before
the two cases the bench passed all eleven runs on the copies of 101, of 105 and of 92 in domain 5. Its
ordering run failed on 92 in every domain and in domain 0, on the completion of port 1 held past 1,023
writes, because the earlier long case holds only domain 0. The survivor is therefore most likely the
compare of one other domain. With the two cases every copy fails in the simulator, and the clean RTL
passes all eleven runs in both simulators:

=============================  ========  ==============================================================
copy                           run       first failure
=============================  ========  ==============================================================
92, every domain of port 1     ordering  ``port 1 domain 0: read did not leave within 50 cycles of its
                                         credit, with 1022 later writes gone`` (cycle 20,422), and the
                                         seven other domains
92, domain 0 of port 1         ordering  the same for domain 0 alone (cycle 20,422), then the completion
                                         of the later case (cycle 31,183)
92, domain 5 of port 1         ordering  the same for domain 5 with 1017 writes (cycle 20,422)
92, domain 7 of port 3         ordering  the same for port 3, domain 7 with 1022 writes (cycle 20,426)
101, queue 0 of port 1         quota     ``port 1 domain 0: not contained 863 cycles after its posted
                                         TLP crossed`` (cycle 4,709)
101, queue 13 of port 1        quota     the same for domain 4 and its non-posted TLP (cycle 5,295)
101, queue 23 of port 1        quota     the same for domain 7 and its completion (cycle 5,881)
105, domain 6 of port 2        quota     ``port 2 domain 6: not contained 853 cycles after its posted
                                         TLP crossed`` (cycle 4,709), and for the other two classes
=============================  ========  ==============================================================

The copies were run in the simulator only. The sign-off mutant check has not been run with these
cases. Survivor 20 (bit 95) remains, for the reason given above.

Mutants of the partition
~~~~~~~~~~~~~~~~~~~~~~~~

The partition's mutant check draws its mutants inside port 0 of the top bench. Before the domains run
it caught 18 of 30 (60%) and 15 of 20 in control logic, because the ordering run holds one posted queue
per port, so most domains, buckets, windows and credit counters of port 0 were reached only with ample
credits. Each case of the domains run was first seen to fail on a copy of the bench built with the
survivor put in by hand:

=====================================  ====================================================
survivor                               case that now covers it
=====================================  ====================================================
empty flag of one hash bucket          IDO completions of every other bucket pass a held
                                       write, in every domain of port 0
bucket decrement of a domain that the  posted TLPs of every bucket held and released in
ordering run does not hold             every domain, then the IDO completions above
window priority of one low window      the low window of every domain, 3DW writes and reads
credit take of one domain              41 TLPs of each class in each domain on credits for 40
header credit sum of one queue         as above, with the second part of the credits
                                       arriving while the count is 20
data credit count after a grant        as above, with data credits binding
IDO hash of a refilled head            an IDO read and completion of the held bucket queued
                                       behind one of another bucket, released together
header bit 12 at the select stage      No Snoop set on TLPs through every window
compare stage clock gate held on       six TLPs queued behind one that waits for a free
                                       slot, with a quota above the software rule
=====================================  ====================================================

With the domains run, the partition's mutant check caught 26 of 30 (86.7%, 85% needed) and 17 of 20 in
control logic (85%, 70% needed), in 1,527 s, and then asked for its pending row to be removed::

    FAIL  mutants      2 of 3 items passed, 1527 s
            fail pending/*: nothing fails under the pending row ntb_port:mutants: remove the row

The partition's last sign-off run caught the same 26 of 30 and 17 of 20. Cases were written for two of
its seven survivors, in runs that the partition's check already repeats:

=====================================  ====================================================
survivor                               case that now covers it
=====================================  ====================================================
class compare of a refilled head's     uneven run: one read queue alone, backlogged, with
beat count (``load_class[1]``          header credits and no data credits, which reads
inverted)                              never need. It must keep one TLP every three cycles
                                       (at most 3.05). With the fault a refilled read asks
                                       for data credits in its load cycle, and the queue
                                       slows to 4.00 cycles per TLP.
posted backlog decrement (bit 5        ordering run: a read held by non-posted credits
stuck at 1, control logic)             while 1,000 later writes leave. The departure count
                                       ends 24 short of the read's record modulo 512 with
                                       no posted TLP queued, and the read must leave once
                                       its credit comes. The fault leaves a backlog of 32
                                       or more, so the read never leaves.
=====================================  ====================================================

Each survivor was put by hand into two copies of the RTL. In the first it sits in port 0 alone, behind
a run-time switch, and the bench was built in Verilator with the options of the sign-off bench check.
The second is a plain edit in all four ports, run in the simulator. The new cases fail on both copies
with the messages below (one cycle later in the simulator), and pass on the clean RTL in both, where
the read queue runs at 3.00 cycles per TLP:

===========================  ========  ==============================================================
survivor                     run       first failure
===========================  ========  ==============================================================
class compare of a refill    uneven    ``one read queue runs at one TLP every 4.00 cycles``
                                       (cycle 9,149)
posted backlog decrement     ordering  ``port 0: 1 TLPs never left`` (cycle 7,350)
===========================  ========  ==============================================================

The partition's mutant check, run alone on the layout of r15 with these cases (``signoff run
--only mutants``, 1,262 s at 8 jobs; not a whole sign-off), caught 27 of 30 (90%) and 18 of 20 in
control logic (90%). Survivors 19 and 96 are caught, and 20, 25, 27, 98 and 99 remain. The
partition's whole sign-off in the release call of 1.0 (release notes) gave the same: 27 of 30 and
18 of 20, with the same five survivors, and the top's gave 29 of 30 and 19 of 20, with survivors 20 and 110.

The other five cannot be seen at the top's pins. Each copy with one of them passed all eleven runs in
both simulators, as the arguments predict:

- The start spacing in ``rx`` stuck open. ``rx`` holds a start that follows a start by one cycle, and
  admission holds it again. With the fault the wait moves from ``rx`` to admission, the window match
  stages hold the beat in between, and the rate stays one start every two cycles. Only the cycles in
  which ``rx_ready`` is low change, and the interface specification lets it be low in any cycle.
- Bit 8 of a bucket decrement stuck at 0. A bucket counts the queued posted TLPs of one domain, so it
  never exceeds the 256 header entries. It is never decremented at zero, because a posted TLP is
  counted in the cycle after its enqueue and its grant comes no earlier. The decremented value is
  therefore at most 255.
- The read enable of the bank in group 0, lane 5, on for every read. The bank then also reads on a
  slot of group 1. The lane multiplexer follows the group of the read in the cycle before, and the
  egress data register takes ``rd_data`` only in the cycle after a read, so the extra data is never
  selected.
- The one-entry count of queue 6 (domain 2, posted) taken as more (control logic). It changes only an
  enqueue that meets the grant of that queue's last entry, whose next field is then written one cycle
  later. The refill takes the new entry from the enqueue, so nothing reads that field, and the entry's
  next enqueue writes its whole link entry.
- The flush end of a beat (control logic). A flushed one-beat TLP raises the partition's ``tx_eop``
  without ``tx_valid``. The top's egress register takes sop and eop only with a beat, so no top pin
  shows it, and the partition's check runs the top bench. The unit bench of the beat scheduler
  (``tb_ntb_tx``) now checks that ``tx_sop`` and ``tx_eop`` are low in every cycle without a beat. In
  the simulator it passes on the clean RTL and fails on a copy patched with
  ``tests/cases/tx_flush_eop.patch``, which puts the fault in (``sop or eop without a beat``, 445
  times). The sign-off check does not run the unit benches, so this survivor stays.

With the two cases the sign-off bench check of the top passed all eleven runs, in 13.6 s of run time
together, and the eleven runs also pass in the simulator.

A later draw of the partition's check left 19 and 96 again, both in control logic, and besides them
22 (the start spacing in ``rx``), 29 (bit 8 of a bucket decrement), 98 (the one-entry count of queue
6) and 99 (the flush end of a beat), which stay for the reasons given above. The case of the young
requests in the ordering run was written for the first two:

- 19, ``aged == 9'd0`` stuck at 0 where a grant of queue 22 (domain 7, non-posted) is taken off the
  current epoch's count. A grant with the older and previous counts at zero then takes its entry off
  no count, so the counts exceed the queue's entries, and two epochs later a young request reads as
  aged and passes the earlier posted TLPs of its domain.
- 96, bit 5 of the posted backlog decrement stuck at 1. The case of the read held while 1,000 later
  writes leave caught it while departures were counted in 9 bits. With 10-bit counts and entry ages
  that read is aged when its credit comes and leaves whatever the backlog says. A request that is not
  aged has seen at most 512 later posted departures, so its distance is at least 512 and exceeds every
  9-bit backlog, and the fault can no longer hold a request whose earlier posted TLPs have left. It
  adds 32 whenever a decrement gives a count with bit 5 clear. The count runs 32 high from the first
  departure at a backlog of 1 and gains 64 with every backlog that rises above 32 and drains. After
  at most eight such rounds it wraps when the backlog next passes 32, and a request queued then sees
  fewer earlier posted TLPs than there are and passes them.

Each fault was put into a copy of ``ntb_queue`` by hand. The module is shared by the four ports, so
the copy of 19 holds the fault in queue 22 of every port and that of 96 in every domain of every port.
On both copies the bench before the case passed the ordering run (45,064 cycles). With the case both
fail in the simulator, on all four ports:

=======  ========  ================================================================================
copy     run       first failure
=======  ========  ================================================================================
19       ordering  ``port 0 domain 7: non-posted TLP 49610 passed earlier posted TLP 49609`` from the
                   model, and ``read behind a stalled write two epochs after a read left: 1 posted
                   and 0 others queued, expected 1 and 1`` (cycle 29,210). The age total assertion
                   fails from cycle 20,741, when the first read of domain 7 is granted. It also
                   fails in the workload run, which the bench passes.
96       ordering  ``port 0 domain 7: non-posted TLP 50731 passed earlier posted TLP 50695`` from the
                   model, and ``read behind 36 stalled writes in round 7: 36 posted and 0 others
                   queued, expected 36 and 1`` (cycle 31,118)
=======  ========  ================================================================================

The 50-cycle limit after the last write never failed on the copy of 96, as the argument above
predicts.

The sign-off check puts a mutant into one place of port 0, and the decrement of 96 sits in the loop
over domains, so the mutant is the fault of a single domain. With the rounds in domain 7 alone on
port 0 (and domains 0 to 2 on the other ports), a fault in domains 0 to 6 of port 0 was not seen. The
rounds now run in every domain of every port. We put the fault of 96 into three more copies of
``ntb_queue``, each holding it in the decrement of one domain (0, 3 or 5) and so in that domain of
every port:

=========================  ==============================  ======================================
copy of 96                 bench with one domain per port  bench with every domain
=========================  ==============================  ======================================
every domain               fails on all four ports         fails, every domain of every port,
                                                           first port 0 domain 0 (cycle 31,119)
domain 0                   fails on port 1 only            fails on all four ports (cycle 31,119)
domain 3                   passes                          fails on all four ports (cycle 38,247)
domain 5                   passes                          fails on all four ports (cycle 42,999)
=========================  ==============================  ======================================

Every failure is the model's report that the read passed the earlier posted TLPs of its domain,
followed by ``read behind 36 stalled writes in round 7: 36 posted and 0 others queued, expected 36 and
1`` for that domain. All copies fail in round 7, because every domain reaches its rounds with the
same posted history. On the clean RTL the eleven runs pass in the simulator and in Verilator 5.046
(``--binary --timing``). The copies were run in the simulator only.

With these cases the partition's whole sign-off of r23 caught 28 of 30 mutants (93.3%) and 18 of 20
in control logic (90%), with survivors 22, 29, 98 and 99, which stay for the reasons given above, and
the top's whole sign-off of r25f caught 29 of 30 (96.7%) and 20 of 20, with survivor 20.

Code coverage
-------------

Line and branch coverage of the RTL over the runs of the top bench is measured by the sign-off
coverage check, which the landing check runs with the bench and the mutants on every landing. The bar
is 90% of lines and of branches. A line counts as covered when any point on it was reached.

Run alone on the RTL of commit 787bb99 with ``DOMAINS`` at 8, the check gave 99.5% of lines (1,322
of 1,328) and 98.2% of branches (556 of 566), with no exclusion given, in 15 minutes. It left out
three points by itself as code in constant functions or code that constants switch off: the
``default`` of the configuration bridge's two-bit state, which has an item for each code, and two
arms of ``order_ok`` in ``ntb_queue`` that return from the function. Two ``DOMAINS`` guards are
unreached on purpose, since admission enqueues only domains below ``DOMAINS`` (``ntb_queue.sv:85``)
and a grant names only such domains (``ntb_tx.sv:231``).

The seven points left can all be reached, but each needs a case that the bench does not have:

==========================================  ========================================================
place                                       case that would reach it
==========================================  ========================================================
``ntb_entry_alloc.sv:63``,                  All 256 header entries in use, and one more TLP that
``ntb_admit.sv:183``,                       waits at admission with ``rx_ready`` low for three
``ntb_window_match.sv:81, 135, 235``        cycles or more. Raise the header quotas above the
                                            software rule, hold the egress credits, send TLPs
                                            without payload until every entry is taken, send more
                                            behind them, then give the credits.
``ntb_admit.sv:403, 409``                   A quota below its queue's use: lower the header and data
                                            quotas of a domain held without egress credits below
                                            what its queued TLPs take, then give the credits.
==========================================  ========================================================

An eighth point, ``ntb_axi_slave.sv:114`` (a core reset while an AXI read waits for its answer),
is reached by the read case of the config run. The bench and coverage checks of the top, run alone
with ``--only bench,coverage`` on the frozen RTL with that case, passed 15 of 15 items and gave 99.7%
of lines (1,336 of 1,340) and 99.1% of branches (573 of 578). The landing check runs the mutant check
with it; the release sign-off of release 1.1 ran before the case was added.

Unit benches
------------

Each bench in ``tb/unit`` drives one unit at its own ports and checks it against a model of its
part of the specification. ``make unit-benches`` runs them all in the simulator with seed 1 and fails
when any of them fails. With the RTL of this commit:

====================  ======  ==========================================
bench                 result  notes
====================  ======  ==========================================
tb_ntb_admit          pass    397 TLPs stored, 56 of them in the pools
tb_ntb_cfg_bridge     pass
tb_ntb_egress_credit  pass
tb_ntb_entry_alloc    pass
tb_ntb_port_cfg       pass    1,915 accesses
tb_ntb_queue          pass    15,704 grants, 12 of them flushes
tb_ntb_rx             pass    3,699 beats
tb_ntb_slot_store     pass
tb_ntb_sram           pass
tb_ntb_tx             pass
tb_ntb_window_match   pass    15 TLPs
tb_ntb_xlate          pass
====================  ======  ==========================================

The admission bench checks the choice between quota and pool at every enqueue. Its model used to
count a queue's use from each TLP's enqueue, which follows the TLP's last beat, while the quota rule
charges the TLP at its start. A TLP that started behind a multi-beat TLP of its queue therefore
seemed to have room, and 5 checks failed with seed 1. In the first of them a 7-beat posted TLP
starts in a queue with a quota of 11 slots, and a 6-beat one starts in the same queue seven cycles
later, before the first is enqueued. The design sends the second to the pool, which is correct.

The model now takes the use at a start as the quota charges of every earlier start, less the
releases before it. It learns each choice at the enqueue, which keeps the order of the starts. These
changes were also made:

- TLPs of 1 to 4 beats are followed at once by a second TLP of the same queue. The second fits the
  quota alone, and together with the first it either fills the quota exactly or overflows it by one
  slot. The first charge then lies 0 to 3 cycles ahead of the second decision.
- The random traffic also releases TLPs while the sender waits for credits. Pool-charged TLPs had
  held the posted pool with only six queued, and one seed stalled.
- The design counts a release in the room four cycles after ``rel_valid``. The pool side is
  therefore not checked for a TLP when a release of its queue comes less than four cycles before its
  sop beat is taken, or between that and its start, as the interface specification allows (Quotas
  and landing pools). The lag cannot be seen at the partition's pins.

The bench passes with seeds 1 to 100 in the simulator and 1 to 50 in Verilator. Each fault below was
put into a copy of ``ntb_admit`` by hand, and the bench failed on every copy with seed 1:

===========================================  ===================================================
fault                                        first failing check
===========================================  ===================================================
quota charged at the enqueue                 charged beyond its quota (2-beat TLP then 7-beat)
charge of the current cycle left out         charged beyond its quota (1-beat TLP then 8-beat)
charge of 1, 2 or 3 cycles back left out     charged beyond its quota (2, 3 or 4 beats first)
room of one more header entry                charged beyond its quota (9th TLP of 8 entries)
no credit return for pool-charged releases   credits held after the releases below the pool
===========================================  ===================================================

Without the first new case, the faults of the current cycle and of two and three cycles back went
unseen with seed 1, and 15 of 30 seeds caught the three-cycle fault.

Four-state reset simulation
---------------------------

``ntb_reset_tb`` (``tb/reset``) drives ``ntb_top`` at its pins in the simulator's four-state mode,
where every register and memory starts unknown. Both clocks run from time 0, ``test_mode`` and
``scan_en`` are held at 0, and every reset is applied at the minimum length of the interface
specification. ``make reset-sim`` runs the bench twice and writes ``build/reset-sim.txt``:

- on the RTL with the SRAM models of ``sim``,
- on the final netlists of both levels with the PDK's cell models, each cell also under its LVT
  name, the clock gate and SRAM models of ``sim``, and timing checks off.

``make reset-sim-rtl`` runs the RTL alone. The bench goes through these steps:

============  ===================================================================================
step          resets and traffic
============  ===================================================================================
power-up      ``rst_n`` low for 16 ``clk`` cycles and ``aresetn`` for 8 ``aclk`` cycles from
              time 0, released together
traffic       window 5 and requester 0 set on every port, three one-beat writes per port into
              the posted queue of domain 2, with egress credits for one of them
core reset    ``rst_n`` alone for 16 cycles while two-beat writes enter and a port register
              read is in flight
AXI reset     ``aresetn`` alone for 8 ``aclk`` cycles during a write, then a read of ``ID`` in
              the first ``aclk`` cycle after it
both resets   ``aresetn`` for 8 ``aclk`` cycles and ``rst_n`` for 20 cycles, then the routes set
              again and two writes per port, which must both leave
============  ===================================================================================

From the first release to the end, at every falling edge of ``clk``, these outputs must be known:

==========================================  =====================================================
output                                      known
==========================================  =====================================================
``rx{p}_ready``, ``crd{p}_valid``,          always
``crd{p}_active``, ``tx{p}_valid``,
``tx{p}_sop``, ``tx{p}_eop``,
``tx{p}_crd_active``
``s_axi_awready``, ``s_axi_wready``,        always
``s_axi_bvalid``, ``s_axi_arready``,
``s_axi_rvalid``
``crd{p}_class``, ``crd{p}_hdr``,           with ``crd{p}_valid``
``crd{p}_data``
``tx{p}_data``                              with ``tx{p}_valid``
``tx{p}_hdr``, ``tx{p}_domain``             with ``tx{p}_valid`` and ``tx{p}_sop``
``s_axi_bresp``                             with ``s_axi_bvalid``
``s_axi_rdata``, ``s_axi_rresp``            with ``s_axi_rvalid``
==========================================  =====================================================

On the RTL the bench also reads every partition's window enables, window bases and queue head
valid bits (R8). They must be known and zero after the power-up reset, at the end of each core
reset and 24 cycles later. Before the core reset alone, window 5 must be enabled and the head of
queue 6 valid, so that the reset has state to clear. A run fails on any of these, on a non-zero
exit, after 1,800 s (``SIM_WALL``), without the bench's pass line, or when a netlist is missing.

=============================================  =======  ==============  ========
run                                            result   cycles checked  time (s)
=============================================  =======  ==============  ========
RTL                                            pass     917             1
netlists of the routed repair stage            pass     917             8
partition ``final.v`` of the earlier final     fail     917             9
stage, with the routed repair top
final netlists, partition r15 and top r17      pass     917             7
=============================================  =======  ==============  ========

The last row is ``make reset-sim`` on the final netlists of runs r15 and r17, which pass with no
unknown sample. The rows above it were run before the final stage wrote the top's ``final.v``. The same netlist command was run on the two netlists that the equivalence step wrote
from the routed repair stage, with the partitions' scan outputs taken off the top's instances
because that copy of the partition has none. It passes. The partition's ``final.v`` of the earlier
final stage fails with ``tx0_data`` to ``tx3_data`` unknown at the first departure (cycle 375). In
that netlist the data banks are clocked from ``u_tx.u_data_gate``, the clock gate of the egress data
register, so they miss every edge in which no beat leaves. This is the SRAM clock hookup that the
routed repair stage changed.

``make reset-sim-case`` applies ``tests/cases/reset_sim_head_valid.patch``, which takes the reset
off the queue head valid bits, to a copy of the RTL. The run fails as it must. The valid bits are
unknown at the end of the power-up reset (cycle 16), and ``crd{p}_valid``, ``tx{p}_valid``,
``tx{p}_sop``, ``tx{p}_eop`` and later ``rx{p}_ready`` go unknown from cycle 371, when the first
TLPs reach the queues. Note that the outputs stayed known while the block was idle, so a reset test
without traffic would not have seen the fault.

These points are not covered:

- An ``if (!rst_n)`` with an unknown reset takes its else branch in the RTL, so the RTL run is
  optimistic until the reset has reached a register. The netlist run has no such branch.
- The netlist run has no delays, and the outputs are sampled once a cycle, so glitches are not
  seen.
- ``scan_out`` is not checked, since the chains only matter in the shift mode.
- The traffic is fixed and goes to one window and one queue of each port.

Grant-to-egress latency
-----------------------

The specification allows at most 7 cycles from a dequeue grant to the translated header leaving the
top. ``ntb_latency_tb`` (``tb/latency``) reads each partition's arbiter grant through the RTL
hierarchy, in the cycle in which the arbiter picks the queue, and pairs it with the next TLP that
starts on ``tx{p}`` at the top's pins, since a port sends its TLPs in grant order. The latency is the
number of cycles from the grant to the cycle in which the header and the first beat are on the pins.
The bench fails on a latency above 7, on a TLP whose domain or class differs from its grant, on a
grant without a TLP or a TLP without a grant, and when no TLP was measured. ``tx{p}_ready`` stays
high, because a grant that meets a low ready waits in ``ntb_tx``, which the ready latency covers.
``make latency-check`` runs it on the RTL and writes ``build/latency-check.txt``.

=======  ===========================================================  ====  =======  ==============
phase    traffic                                                      TLPs  latency  cycles per TLP
=======  ===========================================================  ====  =======  ==============
held     six writes per port wait for the posted credits of domain    48    5        7.33
         7 among TLPs to other domains, then leave back to back
single   one write, read, completion and completion with data to      128   5        17.75
         each domain, one at a time, of 1 to 8 beats
load     200 TLPs per port of random kind, domain and length (1 to    800   5        4.68
         8 beats), sent back to back
=======  ===========================================================  ====  =======  ==============

Every one of the 976 TLPs took 5 cycles, against the 7 allowed. The cycles per TLP are those of one
port during the phase. The run takes about 1 s. The assertion in ``ntb_top`` checks only the 3
cycles from the partition's lookup to the top's pins, and this bench covers the whole path from the
grant.

``make latency-check-case`` applies ``tests/cases/latency_three_more_stages.patch`` to a copy of the
RTL. It adds three register stages before the egress registers of ``ntb_xlate`` and moves the
assertion in ``ntb_top`` to 6 cycles to match. Every TLP then takes 8 cycles and the check fails,
as it must.

Scan shift simulation
---------------------

``scan_shift_tb`` (``tb/scan``) shifts every scan chain of a level's final netlist in the simulator's
four-state mode, with the PDK's cell models (each also under its LVT name), the clock gate and SRAM
models of ``sim`` and timing off. The top runs with its four ``u_port*`` instances built from the
partition's ``final.v``, so every partition chain is shifted from the top's own ``scan_in`` and
``scan_out`` pins. The design is held as the scan shift mode holds it: ``scan_en`` and ``test_mode``
high, ``rst_n`` and ``aresetn`` deasserted, and the 10 ns scan clock on ``clk`` and ``aclk``. Every
other input is left open and floats, so ``scan_en`` alone must keep the functional logic out of the
chains. ``make scan-shift`` runs both levels and writes ``build/LEVEL/scan-shift.txt`` with one line
per chain and a summary, and ``make scan-shift-ntb_port`` and ``make scan-shift-ntb_top`` run one
level each.

Each chain gets its own 32-bit LFSR stream, all at once, for twice the longest chain plus 64 cycles.
The length that a chain must have is its count in the level's stitching record
(``build/LEVEL/scan_chains.txt``). Its polarity is read from the netlist. A script walks back from
each ``scan_out`` bit through buffers, inverters and scan flip-flops, and at the top through the
partition instance, until it reaches a ``scan_in`` pin. Every SDFH stage inverts, because its QN
drives the next stage's SI, so a chain without inverters inverts when its length is odd. A chain
passes when both of these hold:

- the walk ends at ``scan_in`` of the same bit and finds the record's flip-flops in the record's
  order,
- from exactly its length in cycles on, every ``scan_out`` bit equals the bit sent that many cycles
  earlier, inverted where the walk found an inversion, and none is unknown.

A failing chain is also tried at up to 16 stages either way and at both polarities, and the line
names any fit. A level fails on a missing netlist or record, a crash, a missing line, or a run past
900 s (``SCAN_TIMEOUT``).

=========  ======  ========================================  ======  ========
level      chains  stages                                    result  time (s)
=========  ======  ========================================  ======  ========
ntb_port   8       2,220 (4 chains) and 2,221 (4)            pass    21
ntb_top    36      2,350 (3), 17 (``aclk``), and through     pass    38
                   the partitions 2,220 (16) and 2,221 (16)
=========  ======  ========================================  ======  ========

No chain has an inverter, so exactly the odd chains invert. The times include the walk through the
netlists (16 s and 22 s), and the simulator ran on one thread. The top run simulates about 404,000
cells without fillers.

The figures are from the final netlists of run r11 (commit 001986f); those of runs r05, r12, r13 and
of the partition of r15 with the top of r17 (24 s and 39 s at 2 threads) passed the same way.

``make scan-shift-case`` cuts the scan input of the stage that ``tests/cases/scan_cut.txt`` names
(stage 1,000 of chain 5) in a copy of the partition's netlist. The check fails as it must: chain 5
gives 2,286 unknown bits of 2,286, the walk reports the open input, and the other seven chains pass.

These points are not covered:

- The run has no delays, so shift timing rests on the scan shift mode's timing analysis.
- No capture cycle is run with ``scan_en`` low, and ``scan_en`` is held at 1 from time 0.
- The resets are held deasserted only.

Flat timing
-----------

The partition is timed in its four places at the top, on the wires of both levels, to see what the
partition's timing views hide, such as the top's clock tree ahead of the partitions' own and the paths
that cross a partition's pins. ``make spef`` has the router extract each level's final layout with the kit's
extraction rules and write one SPEF a corner. ``make flat-timing`` then runs
``scripts/flat_timing.tcl`` once for each mode and corner:

- the RVT and LVT Liberty of the corner and the macros' typical Liberty are read, then the partition's
  and the top's final netlists, and ``ntb_top`` is linked, with ``ntb_port`` as a module;
- the top's SPEF is read, and the partition's once for each of ``u_port0`` to ``u_port3`` under that
  instance's path;
- the top's SDC of the mode is read with the tree built, and clocks are propagated. The partition's
  macros get the 10% derates that its own SDC gives them, since the top's SDC names only the LUTs;
- worst slack, total negative slack, the ten worst paths, the failing endpoints sorted by the place
  where they start and end, and the ten worst paths through a partition's pins are reported for setup
  and hold, with the clock arrival at the registers and macros of each partition and of the top.

The check writes ``build/flat-timing.txt`` with one line for each mode, corner and item. It fails on a
missing input, a master without a view (fillers, decaps and taps aside), a partition instance that is
not linked, a SPEF message or a driver without parasitics (unused macro outputs, which drive a net
with no load, aside), a register without a clock, an unconstrained endpoint, a session that does not
finish, and negative slack. A negative slack passes only where ``signoff/pending`` lists its key
(``flat_MODE_setup_CORNER`` or ``flat_MODE_hold_CORNER``). ``make flat-timing-case`` puts ``clk`` on
the ``aclk`` port (``tests/cases/flat_timing_bad.sdc``) and passes only when the check fails on the
78,048 registers left without a clock.

Results
~~~~~~~

The layouts are those of runs r23 (partition) and r25f (top), written out by the final stage of the
build at 8 threads. The kit has one set of extraction rules, so both corners read the same
parasitics. Every driver with a load was annotated, and the 46 drivers without parasitics are unused
read data bits of the link register file and the LUTs. Each session took 15 to 21 s and up to 2.5 GB
at 4 threads.

==========  ======  ==============  ==============  =========  ==============  ==============  =========
mode        corner  setup WNS (ps)  setup TNS (ps)  endpoints  hold WNS (ps)   hold TNS (ps)   endpoints
==========  ======  ==============  ==============  =========  ==============  ==============  =========
func        SS      8.3             0               0          15.6            0               0
func        FF      210.2           0               0          4.5             0               0
scan_shift  SS      6,439.5         0               0          15.6            0               0
scan_shift  FF      6,700.5         0               0          6.2             0               0
==========  ======  ==============  ==============  =========  ==============  ==============  =========

The worst setup paths lie inside the partitions (``u_cfg.win_size_log2[70]`` to
``u_match.compare_win_hit[11]``, +8.3 ps at SS in each). On run r24 the worst ran from the
``tx0_ready`` port to ``u_xlate0.port_tx_ready`` (+6.7 ps), and on trial r24c from ``rx0`` inputs
into ``u_port0`` (-6.4 ps), which the top's routed repair timed from its own reference register;
it now moves the input delays to the reference that this check takes among the partitions (plan,
Hold repair at the top, run record "The top's drop and the input ports' reference"). The worst hold
is on the top's egress outputs (``tx2_data[426]``, +4.5 ps at FF in the functional mode;
``tx1_data[235]``, +6.2 ps in shift), which the routed repair holds against that reference as well.
On run r24b, before that, the check missed hold at FF on 24 egress outputs of
``u_xlate1`` by up to 2.3 ps (functional) and 2.2 ps (shift) (run record "Outline at 66% for the
repaired partition"). On run r20 of release 1.1 the check gave setup +7.2 ps at SS and hold +7.1 ps
(functional) and +8.1 ps (shift) at FF. On run r19 it missed setup at SS by 26.0 ps on 183 egress
outputs, each launched by a translator register through hold buffers that the top's routing stage
had put in against the tree before the routed clock balance; run r20 fits those buffers to the
balanced tree (run record "Hold buffers at the top's ports").

On run r17 (release 1.0) the check passed with setup +6.9 ps at SS and hold +9.7 ps at FF, and the
clock arrivals below were measured there.

Clock arrival in the functional mode, midway between early and late, mean over each group:

=======================  ============  ================  ================
clk arrival (ps)         pins          mean at SS        mean at FF
=======================  ============  ================  ================
partition clock pins     4             298 to 300        161 to 167
partition registers      4 x 17,782    647.7 to 649.5    351.0 to 356.8
partition macro clocks   4 x 35        661.9 to 663.7    357.7 to 363.5
top registers            6,920         654.1             350.7
all registers            78,048        648.8             353.2
=======================  ============  ================  ================

On r17 the clock balance of the routed repair (run record "Clock balance on extracted wires") put
the partitions' registers within 6.4 ps of the top's own at SS and 6.1 ps at FF. Partition outputs
at the ports lose up to 25 ps against the top's own timing, because the reference register that flat
timing picks lies in another partition and shares less of the clock path, and the top's routed
repair aims at 30 ps of setup slack for them.

On run r16 the top's registers sat 24 to 39 ps after the partitions' at SS, and 581 of the top's
egress outputs missed setup by up to 23.4 ps.

On the layouts of run r05 the same check found the top's registers 230 ps after the partitions' at
SS, with 3,639 setup and up to 471 hold failures. The SRAM clock pins kept on the tree, the views on
extracted wires and the routed repair in both modes (``runs/r06_clock_tree.rst``) removed them.

Crosstalk, a second RC corner and the typical corner are not covered.
