Kidlingtone-NTB specification and plan
======================================

Kidlingtone-NTB is the receive buffer of the non-transparent bridge in a 128-lane PCIe Gen5 fabric
switch. The switch carries two of these blocks, and each serves four x16 ports. For every port the
block takes TLPs from the port's transaction layer, finds each TLP's destination host domain, stores
it and hands it on in PCIe order for that domain. It then rewrites the address and requester ID and
drives the port's egress to the switch core. The process is ASAP7 with RVT and LVT cells only, and the
clock runs at 1.15 GHz.

What the pins and registers do is specified in the interface specification, and this note gives the
design behind it with its sizes, budgets and floorplan.

Levels
------

Each port has its own hardened partition, ``ntb_port``, placed four times at the top, ``ntb_top``.

=========  ============================  ==========================  ==================================
level      instances                     cells (estimate)            macros
=========  ============================  ==========================  ==================================
partition  ``u_port0`` to ``u_port3``    about 81,000 each at 8      16 ``fakeregfile_128x64`` (data),
                                         domains                     1 ``fakeram_256x128`` (headers),
                                                                     1 ``fakeregfile_128x64`` (links)
top        ``ntb_top``                   about 16,600 of its own     4 ``fakeram_256x64`` (address
                                                                     LUTs), 4 ``fakeram7_256x32``
                                                                     (requester-ID LUTs)
=========  ============================  ==========================  ==================================

The sizing parameter ``DOMAINS`` is the number of host domains that one port tracks, 16 as planned
and 8 to 16 accepted. It changes the number of queues, windows, quotas, credit counters and timers,
and nothing of the buffers or the rate. The domain field stays 4 bits wide at every setting. The
requirements estimate 63,000 cells for a partition and 28,000 for the top's own logic, and
``DOMAINS`` is set after the first synthesis to the setting that comes nearest that partition estimate:

=======  ==============  ===========
DOMAINS  cells           flip-flops
=======  ==============  ===========
16       108,608         25,925
12       88,954          21,729
8        69,486          17,533
=======  ==============  ===========

``DOMAINS`` is 8 (``ntb_pkg``). At 8 domains the partition has 36% fewer cells than at 16, against the
40% of the estimate. Full and half adders were later barred from synthesis, because their ripple
chains of a single drive strength left the quota counters late, and the partition then came to 72,291
cells. The ordering compare, the timer of each queue and the pool counts of each queue later took it
to 81,216 cells with 18,764 flip-flops. The planned size is therefore about 81,000 cells for each
partition and about 16,600 for the top's own logic, which is below its estimate because the plan took
no egress FIFO. The first synthesis
is recorded in the run records (First synthesis and the choice of DOMAINS).

Domains 8 to 15 have no windows, quotas, credit counters or queues. A completion whose requester ID
names one of them is discarded, and egress credits given for them are ignored.

The partition's flip-flops come mainly from the structures below, counted at 16 domains as planned.
The first synthesis found 25,925 at 16 domains, so the structures below account for most of them.

===================================================  ======================================  =========
structure                                            size                                    flops
===================================================  ======================================  =========
head entry of each queue, header and link fields     48 x (128 + 32)                         7,680
next-slot table                                      256 x 8                                 2,048
window registers                                     32 x (64 + 7)                           2,272
IDO bucket counts                                    16 domains x 16 buckets x 8             2,048
ingress boundary registers and skid buffer           3 x 643                                 1,929
quotas and their occupancy                           48 x 2 x 17                             1,632
queue head, tail and count                           48 x 25                                 1,200
egress credit counters                               48 x 18                                 864
egress boundary registers                            about 670                               670
header entry free bitmap, requester table, others    about 700                               700
===================================================  ======================================  =========

Data flow in the partition
--------------------------

Data flows from the south edge to the north edge. A TLP is stored whole before it is queued, so the
queues only ever hold complete TLPs.

``ntb_rx``
   Registers every ``rx`` pin, holds a two-entry skid buffer so that ``rx_ready`` comes from a
   register, and decodes the header: kind and class, payload beats, address, requester and completer
   IDs, RO and IDO. It lets a new TLP start at most every second cycle, which is the rate that the
   header macro supports.

``ntb_window_match``
   Compares a request's address with the 2 x ``DOMAINS`` windows and its requester ID with the port's
   16-entry requester table. The lowest hit gives the destination domain, the window and the segment,
   and the table gives the requester slot. A completion takes its domain and slot from its requester
   ID. The unit marks a TLP for discard with its reason.

``ntb_admit``
   Charges each TLP to its queue's quota as far as the quota has room and the rest to the landing
   pool of its class, takes a header entry and the data slots, writes the beats into the slot store
   and hands the TLP to the queues after its last beat. It sums credit returns for each class and
   drives ``crd``. It also holds the containment timers, one for each queue, since it sees both the
   heads waiting for credits and the grants.

   The quota room of each queue is registered, so it misses the charges of the last four cycles.
   Admission takes the charges of those cycles to the same queue off the room, so only what the quota
   really cannot hold goes to the pool. The change of each quota counter is decoded and registered a
   cycle ahead, and the counter itself sees a two-input add.

``ntb_slot_store``
   Holds the sixteen data banks, the next-slot table and the slot free list.

``ntb_entry_alloc``
   Holds the header entry free bitmap with a precomputed next free entry.

``ntb_queue``
   Holds the header macro, the link macro, the queue pointers and the head entry of each queue in
   flops.

``ntb_arbiter``
   Keeps a registered eligibility bit for each queue and issues at most one grant a cycle.

``ntb_egress_credit``
   Counts the switch core's header and data credits for every domain and class.

``ntb_tx``
   Reads a granted TLP's slots, one beat a cycle, and drives the lookup group, the header and the
   beats through the north boundary registers. It keeps its grant ready asserted until a grant
   arrives, and the arriving grant takes it back. It frees each slot as it reads it and, after the last
   beat, releases the TLP's header entry and slots from its queue's charges.

``ntb_port_cfg``
   Holds the registers behind the configuration bus from the top.

Buffers and free lists
----------------------

The partition holds 256 data slots of 64 bytes and 256 header entries. A slot is one 512-bit beat.
The sixteen 128 x 64 data banks form two groups of eight, and slot ``s`` lies in row ``s >> 1`` of
group ``s & 1``. Lane ``i`` (bits ``64i+63:64i``) therefore lives in banks ``i`` and ``8+i``, which
keeps each lane's wires in one column of the floorplan. Every write is a whole beat, so the banks'
write masks are tied high. Each bank has a write port and a read port, and one beat in and one beat
out every cycle touch at most one row of each bank on each port.

The slots of one TLP are chained through the next-slot table, 256 x 8 bits in flops. The free list is
a linked list through the same table. At reset slot ``i`` points to ``i+1``, the head is 0 and the
count is 256. Taking ``k`` slots for a TLP leaves them already chained in the order taken, so ingress
writes no chain. The beat scheduler reads ``next[s]`` no later than the cycle in which it frees ``s``,
and a freed slot is pushed at the tail. A slot goes back to the list as soon as its beat has been read,
so domains that drain at different rates cannot fragment the buffer.

The header macro (256 x 128) keeps the header of every entry. It has one port. Enqueue writes and head
refill reads take alternate cycles, with a one-entry write buffer, and each is needed at most once
every two cycles at the port's TLP rate. The link macro (two-port 128 x 64) keeps a 32-bit link entry
for each header entry, two to a row behind the write mask:

=======  ===============================================================================
class    link entry fields
=======  ===============================================================================
all      [7:0] next entry, [8] unused
P        [16:9] first slot, [20:17] beats (1 to 8), [28:21] route
NP       [18:9] posted record, [26:19] route
Cpl      [16:9] first slot, [20:17] beats (0 to 8), [30:21] posted record
=======  ===============================================================================

The route is ``{requester slot, window, segment}``. The link macro takes at most one write a cycle (the
new entry, then the old tail's next field) and one read every two cycles.

Queues
------

Each domain has a posted, a non-posted and a completion queue, so there are 3 x ``DOMAINS`` linked-list
queues, numbered ``3 * domain + class``. Head, tail and count are in flops, and so are the head entry's
header and link fields. A TLP that reaches an empty queue goes straight into the head flops. After a
grant the queue's next header is read from the header macro into the head flops, and the refill sets
the queue's eligibility directly. A backlogged queue can be granted again three cycles after its
grant, so it runs at one TLP every three cycles (3.00 cycles a TLP in the uneven bench run). A queue
that never backs up is faster, because each TLP reaches an empty queue and goes straight to the head
flops. The port's rate of one TLP every two cycles therefore needs more than one backlogged queue,
which is the case with all domains active. A second head
register per queue would lift the single-queue rate but costs about 7,200 flops, so the plan does not take it.

Ordering
--------

The rules are those of the table "Ordering Rules Summary" of the PCI Express Base Specification,
applied inside each domain of a port. The block keeps every order that the table leaves free, except where
the table demands that a TLP be able to pass. The block carries no non-posted request with data, so
row C and column 4 do not arise.

=================  =============================  =================================================
row of the table   case                           what the block does
=================  =============================  =================================================
A2a, A2b           posted after posted            keeps arrival order and uses no exemption
A3                 posted after read              lets the posted TLP pass, in its own queue
A5a, A5b           posted after completion        lets the posted TLP pass, in its own queue
B2a                read after posted              waits for every earlier posted TLP
B2b                read with IDO after posted     passes when no earlier queued posted TLP shares
                                                  its requester-ID bucket
B3                 read after read                keeps arrival order
B5                 read after completion          may pass, in its own queue
D2a                completion after posted        waits for every earlier posted TLP
D2b                completion with RO, or with    passes on RO, and on IDO when no earlier queued
                   IDO, after posted              posted TLP shares its completer ID's bucket
D3                 completion after read          passes, in its own queue
D5a, D5b           completion after completion    keeps arrival order for every transaction ID
=================  =============================  =================================================

RO does not let a read pass a posted write, which row B2 gives no exemption for. The IDO test of a
completion compares its completer ID, not its requester ID.

Each domain counts its posted enqueues and departures in 10 bits. The posted backlog is their
difference, and it is at most 256 because the buffer holds 256 entries. Every non-posted TLP and
completion records the enqueue count when it is enqueued, and earlier posted TLPs remain while the
distance from the departure count to the record is non-zero and no larger than the backlog. Posted
TLPs go on leaving while an entry waits, without bound, so that distance alone wraps sooner or later
at any counter width.

Each non-posted and completion queue therefore also counts its entries by the epoch of posted
departures (256 departures of the domain) in which they were enqueued:

- An enqueue adds to the count of this epoch.
- When the domain's epoch advances, the previous count is added to the older one, this epoch's count
  becomes the previous one, and this epoch's starts again from zero.
- A grant takes its entry from the older count first, then from the previous one, then from this
  epoch's, since the queue keeps arrival order.

The front entry of a queue, in the head flops or being refilled, is aged when the older count is
non-zero. An aged entry was enqueued two or more epochs ago and has seen at least 257 posted
departures, more than any backlog, so no earlier posted TLP remains for it. For any other entry the
departure count has moved at most 512 past its record, which is less than the counter's range of
1,024 less the largest backlog. The 10-bit distance compared with the backlog is then exact. The
order is therefore kept however many posted TLPs leave while a request waits, and a request leaves as
soon as every earlier posted TLP has left.

IDO needs the requester IDs of every queued posted TLP, while only the head is in flops. Each domain
therefore keeps a count of its queued posted TLPs in each of 16 buckets, with the bucket of an ID
being the XOR of its four nibbles. An IDO head passes only when its bucket is empty. That is
conservative and always legal, since one ID always maps to one bucket. Flushed posted TLPs count as
departures, and discarded ones never enter the counts.

Arbitration
-----------

A queue is eligible when its head is valid, its domain has egress header and data credits for it, and
ordering allows it. Eligibility is registered. A round robin over the domains with an eligible queue
picks a domain, and a round robin over that domain's classes picks the queue. The pick, the credit
check and the state update (credit decrement, posted departure count, head invalidation and
round-robin pointers) all close in one cycle, so the arbiter can grant in every cycle. The granted
domain is left out of the next cycle's pick while its eligibility is recomputed. A grant is issued
only while ``ntb_tx`` can take it: at most one new TLP every two cycles, with the beat scheduler not
stopped by ``tx_ready``.

The 48-way pick is the timing risk of the block. The arbiter is written first, synthesized alone and
then in place, and a missing path is fixed in the RTL.

Credits and landing pools
-------------------------

The transaction layer's credits are fixed pools, one for each class, and are not tied to the quotas.
A TLP charges to its queue's quota what fits, which is its header entry if the header quota has room
and as many data slots as the free data quota allows. The rest goes to the pool of its class. The
credits of the quota part come back at once. Those of the pool part come back when TLPs of the same
queue leave, because a release takes the queue's pool charge first. A pool charge therefore moves onto
the quota when a TLP of the same queue leaves. Software can change quotas without ever having to recall credits that the transaction layer
already holds.

The pools are sized from the credit round trip at the port's full rate. The block's own share of the
loop, from a beat crossing ``rx`` to the credit leaving on ``crd``, is about 7 cycles (boundary
register, skid buffer, decode, window match, admission, return sum and output register). The
transaction layer's share, from a return on ``crd`` to the first beat that uses it, is taken as 25
cycles, so a credit charged to a quota is away for 32 cycles. A credit charged to the pool is away
for the TLP's stay in the buffer as well, about 25 to 30 cycles for a 512-byte TLP (eight beats in,
admission, queueing and eight beats out).

=====  =======  ======================  ==================  ==================================
class  kind     rate                    pool                covers
=====  =======  ======================  ==================  ==================================
P      header   1 TLP every 2 cycles    16 entries          32 cycles
P      data     1 beat every cycle      60 slots            32 cycles, and 28 slots held over
                                                            the stay
NP     header   1 TLP every 2 cycles    16 entries          32 cycles
NP     data     none carried            8 slots             not rate bound
Cpl    header   1 TLP every 2 cycles    16 entries          32 cycles
Cpl    data     1 beat every cycle      60 slots            32 cycles, and 28 slots held over
                                                            the stay
=====  =======  ======================  ==================  ==================================

At one beat a cycle the 32-cycle loop keeps 32 data slots in flight. The other 28 slots of the P and
Cpl pools carry the part of TLPs held in the pool over their stay. That part is largest at 16 domains,
where the reset data quota is 4 slots and half of every 512-byte TLP lands in the pool:

===========================================================  =================
slots in flight at one beat a cycle, 16 domains              slots
===========================================================  =================
every slot over the 32-cycle loop                            32
pool half of each TLP over a stay of 25 to 30 cycles         about 13 to 15
total, against a pool of 60                                  about 45 to 47
===========================================================  =================

At 8 domains a 512-byte TLP fits an empty queue's quota of 8 slots, and only a second TLP to a queue
that still holds one is charged to the pool, until the first leaves. The full rate therefore holds at
8 and at 16 domains while the transaction layer's part of the round trip stays within about 25 cycles.

The NP data pool serves no carried TLP. It keeps 8 slots so that a non-posted request with data can
still be sent and then discarded. The pools take 48 header entries and 128 slots, which leaves 208
entries and 128 slots for the quotas.

Quotas
------

Every domain has a quota for each class, in header entries and data slots. The reset values share out
what the pools leave: 208 entries over the 3 x ``DOMAINS`` queues, and 128 slots over the posted and
completion queues only, since the NP data quota is 0. At 8 domains that gives 8 header entries for
every queue and 8 data slots for each posted and completion queue, so one 512-byte TLP fits a queue's
quota. At 16 domains both are 4. The part of a TLP that its free quota cannot hold lands in the pool, so
quotas have no minimum and Max_Payload_Size stays 512 bytes at every setting of ``DOMAINS``. A longer
TLP is malformed and is discarded at once.

Admission also checks the physical free lists, which can only run short when software breaks the
quota rule. The TLP then waits at admission with ``rx_ready`` low until space frees. No class waits for
a quota, so hosts that read from each other through two ports cannot deadlock on admission.

Containment
-----------

A stalled domain must never hold another domain's space for long. Every queue has its own timer, 3 x
``DOMAINS`` in all. A queue's timer counts the cycles in which its head waits for egress credits. It
holds while the port's ``tx_ready`` is low, so a port-wide stall by the switch core contains no domain,
and it clears when that queue's head is granted or stops waiting. Grants to the domain's other queues
leave it running, so a domain whose posted queue is stalled is contained even while its completions
flow. When any of its queues has waited ``CONTAIN_TIMEOUT`` counted cycles (reset 4,096 cycles,
3.6 us) the domain is contained. Its new TLPs are discarded with their credits returned, and its
queued TLPs are granted without credit or ordering checks and flushed through the dequeue path without
being sent. A stalled domain therefore holds the port's pools for at most the timeout. Software
releases the domain once its queues are empty.

Egress and latency
------------------

The beat scheduler in ``ntb_tx`` reads the granted TLP's slots one beat a cycle and starts a new TLP at
most every two cycles. The header comes from the granted queue's head flops, and the LUT indexes from
its link fields. The top's ``ntb_xlate`` reads both LUTs of the port and rewrites the header.

=====  ===================  =========================================================================
cycle  unit                 work
=====  ===================  =========================================================================
G      ``ntb_arbiter``      pick, credit check and state update, grant registered
G+1    ``ntb_tx``           header and LUT indexes from the head flops, slot read issued, partition
                            boundary registers
G+2    ``ntb_xlate``        LUT address captured by the macros, one-hot proxy bus select
                            registered, first beat into the partition's boundary registers
G+3    ``ntb_xlate``        LUT data (218 ps typical, 240 ps with the 10% derate, an estimate) into
                            the rewrite register
G+4    ``ntb_top``          egress output registers, header and first beat leave the top
=====  ===================  =========================================================================

The grant to egress latency is 5 cycles against the 7 allowed. The two spare stages can become
boundary registers if flat timing needs them. An assertion in ``ntb_top`` checks the latency in
simulation.

The proxy bus registers sit with the bridge at the west end of the strip. The translator registers a
one-hot select of the destination domain with the lookup, next to those registers, so only the
chosen byte crosses the strip to the rewrite. A binary select sent west and the byte sent back would
not fit in the rewrite cycle, and the one-hot select adds no cycle.

``tx_ready`` is registered at the top's pin and again at the partition's, and stops the beat scheduler.
Beats already read still leave, which gives 6 beats in flight, and the two spare stages are added to
reach a stated ready latency of 8 beats. An egress FIFO in the top would have hidden the latency, but
at full depth it costs about 15,600 flops for four ports, about as much as the top's own logic.

Throughput
----------

Each port moves one 512-bit beat every cycle in and out:

.. math::

   4 \times 512\,\mathrm{bit} \times 1.15\,\mathrm{GHz} = 2355\,\mathrm{Gb/s}

The TLP rate is one every two cycles on each port (575 million a second). The full beat rate therefore
needs TLPs of two beats or more on average, and the workload run uses such a mix with every domain
active. It measured 2,343 Gb/s in and out, 99.5% of the figure above. The limits on each resource at full rate are:

======================  ========================================  ===================
resource                need at full rate                         capacity
======================  ========================================  ===================
data banks              1 write and 1 read of each bank a cycle   2 ports a bank
header macro            1 write and 1 read every 2 cycles         1 access a cycle
link macro              2 writes and 1 read every 2 cycles        1 write and 1 read
                                                                  a cycle
arbiter                 1 grant every 2 cycles                    1 grant a cycle
one queue               as the traffic gives                      1 grant every 3
                                                                  cycles
LUT copy of a port      1 lookup every 2 cycles                   1 access a cycle
======================  ========================================  ===================

Translation and configuration at the top
----------------------------------------

Each port has its own copy of the address LUT (256 x 64, indexed by ``{domain, window, segment}``)
and of the requester-ID LUT (256 x 32, indexed by ``{source domain, requester slot}``), so lookups
never contend. The requester-ID LUT holds the proxy requester ID that a request takes on the far side
and the original ID that a returning completion gets back. The proxy's bus number comes from
``PROXY_BUS`` of the destination domain, so every destination host sees the bridge on its own bus.

``ntb_axi_slave`` runs on ``aclk`` and holds one write and one read. ``ntb_cfg_bridge`` runs on ``clk``
and turns an access into a configuration bus request or a LUT access. The two meet in a four-phase
handshake of level signals, which is safe without a synchronizer because the clocks are one
synchronous pair. A 64-bit LUT entry is written as two words, and the high word commits both halves at
once. A LUT write reaches all four copies, each in a cycle without a lookup, which comes within one
cycle because lookups come at most every two cycles. Writes therefore never delay a lookup, and the
response waits for the last copy.

The bridge and the core reset synchronizer sit at the west end, up to 800 um from the farthest
partition. The top therefore registers the configuration bus, the partition's core reset and each
translator's LUT write port once in each direction for every partition. The bridge also registers
its address decode in the first cycle that it sees a request and starts the access in the second.
These stages add latency only, since the bridge waits for each response. A port register write
takes 18 ``clk`` cycles at the AXI pins, against 16 without them, and a LUT word about 14.

Clocks
------

=========  ============  ==============  ================================================
clock      port          period          drives
=========  ============  ==============  ================================================
``clk``    ``clk``       869.565 ps      every partition, the LUTs, translation, egress
``aclk``   ``aclk``      1739.13 ps      AXI4-Lite slave and its request register
scan       both ports    10 ns           every register in scan shift mode
=========  ============  ==============  ================================================

The switch's clock generator divides ``clk`` by two to make ``aclk``, with rising edges aligned at the
block's pins. The two are timed as one synchronous pair, so paths between them are single-cycle paths
with no synchronizer. The skew that the generator guarantees between the two pins is added to the
uncertainty of those paths. The partitions use ``clk`` alone.

At SS, 0.63 V and 100 C a cycle breaks down as follows.

==============================================================  ==========
item                                                            ps
==============================================================  ==========
period                                                          869.6
setup uncertainty                                               26
derate of 5% on the data path                                   about 35
scan flip-flop clock to output and setup (RVT, typical load)    about 158
skew                                                            about 20
left for logic and wire                                         about 630
==============================================================  ==========

An input at 350 ps leaves 494 ps to the first register, an output at 435 ps leaves 409 ps from the
last one, and the AXI ports at 780 ps leave 933 ps on ``aclk``. Every path that reads a LUT or the
header macro adds the macro's 218 ps output delay and the 10% derate, which rest on the typical-only
macro views and are estimates.

Resets
------

The core reset ``rst_n`` belongs to ``clk`` and the AXI reset ``aresetn`` to ``aclk``. Each is asserted
asynchronously at its pin and passes through ``ntb_reset_sync``, two flip-flops in its own clock that
synchronize assertion and release alike. Every functional register takes a synchronous reset from
there, because ASAP7's scan flip-flops have no asynchronous reset, and a reset edge that reached a
register's data input at an arbitrary time would not be timed. The top registers the synchronized
core reset once for each partition, and the partition registers its ``rst_n`` pin once more, so the
partition's logic takes the reset at the third register after the synchronizer. A clock gate opens while its domain's reset is asserted, so gated
groups see the reset edge, and valid bits sit on ungated flip-flops. In test mode the synchronizers
are bypassed.

The minimum length of the core reset covers the path that the reset takes and the deepest pipeline
that it clears, counting data registers that carry no reset:

======================================================================  ==========
step                                                                    clk cycles
======================================================================  ==========
synchronizer, two stages plus one of capture uncertainty                3
feed register at the top and the partition's boundary register          2
longest pipeline from a partition register to a top pin (egress)        8
lost to the synchronizer at release                                     1
total, after which every output has been quiet for a cycle              14
======================================================================  ==========

The plan takes 16 ``clk`` cycles. That also gives the AXI side at least two ``aclk`` edges with the core in
reset, which it needs to end a four-phase handshake with SLVERR. The AXI reset must last 8 ``aclk``
cycles: three for its synchronizer, two for the slave's request and response registers, one for the
bridge to see the request drop, and two to spare. That is 16 ``clk`` cycles as well, so one rule holds
for both resets.

A core reset alone empties every queue, restores the registers and quotas, disables every window and
drops both credit interfaces, so that each partner discards its credit state and starts again. The
AXI side stays up and answers an access that meets the reset with SLVERR. An AXI reset alone clears
the slave and leaves the core and its traffic untouched. The pin-level rules are given in the
interface specification, section Resets.

Modes, scan and clock gating
----------------------------

==============  =============  ===========  ======================================
mode            ``test_mode``  ``scan_en``  clocks
==============  =============  ===========  ======================================
``func``        0              0            ``clk`` and ``aclk`` at speed
``scan_shift``  1              1            scan clock at 100 MHz on both ports
==============  =============  ===========  ======================================

The design is fully scanned. The flow swaps every functional flip-flop for its scan twin after the
floorplan and stitches the chains by placement after the first global placement. The partition has 8
chains. The top has 4 of its own and brings the 32 partition chains out to its pins, 36 in all. The
scan ports are in the RTL from the start, with outputs tied low until stitching.

Clock gates sit behind ``ntb_clock_gate``, an integrated clock gate whose test enable is ``scan_en``.
One stands on every register group with an enable: each queue's head flops, the window registers
and every valid-qualified pipeline stage. Synthesis may infer more.

Threshold voltage
-----------------

Cells are RVT and LVT only, with no SLVT instance at any level. Flip-flops and clock gates are RVT,
and LVT goes to clock buffers and logic where timing needs it. The technology set-up script builds the
platform's file lists at build time without any SLVT library or LEF, with a dont-use list for every
SLVT cell, and writes the cell list that the flow uses. The Vt mix of each level is reported from its
final netlist.

Partition floorplan
-------------------

The partition is a 1.6:1 rectangle, sized for 66% starting utilization counted over the whole outline
with macros and scan flip-flops included. The floorplan derives the outline from the synthesized
netlist, counting every flip-flop at the area of its scan twin, with the core 1.08 um inside the die
edge. For the netlist with the ordering, containment and pool repairs (13,048 um2 of cells with scan
twins and 6,180 um2 of macros) the core is 215.89 x 135.00 um and the die 218.05 x 137.16 um
(29,908 um2), within the specification's die area limit of 30,000 um2. It was planned from the
estimate below.

=============================================  ===========
item                                           um2
=============================================  ===========
standard cells                                 10,500
scan flip-flops over plain ones                1,060
next-slot table                                1,000
macros: 17 x 280.9 (128 x 64) + 1,404.5        6,180
total                                          18,740
outline at 66%                                 28,400
=============================================  ===========

A 1.6:1 rectangle of 28,400 um2 is about 213 x 133 um. Hold buffers at the macro inputs were
expected to add about 940 um2 after placement, for about 69%. The first placement gave these
figures:

==========================  =================================
item                        first placement
==========================  =================================
die                         212.33 x 133.65 um (1.59:1)
starting utilization        65.9%
placed utilization          about 68%, with taps and repairs
==========================  =================================

The data flows through three bands:

- The south band holds the ``rx`` and ``crd`` pins in port order with their registers, window match,
  admission and the free lists.
- The middle band holds the queues, head flops, arbiter and egress credits.
- The north band holds the sixteen data banks as eight lane columns of two banks, banks ``i`` and
  ``8+i`` stacked in column ``i`` (67.2 um high). The header and link macros sit at the east end with
  their pins towards the queue logic. The ``tx`` boundary registers run along the north edge above the
  banks.

The macros' pins lie on M4 along their west edge. Lane columns are mirrored in pairs, one R0 and one
MY, so that two pin edges face each other across one channel, and each lane's read mux sits in its
channel. Macros are placed R0 or MY only, which keeps their pins on M4. A channel holds the lane
mux and about five hold buffers on each macro input of its two edges. Each channel is 10.8 um wide
and takes at most 30% logic, which keeps room for the hold buffers that are added after the clock
tree and keeps the other units' logic out of the channels, whose wires would crowd the banks' pin
edges.

Pins are on M3 and M5. ``rx`` and ``crd`` go on the south edge. ``tx``, ``tx_crd``, the lookup group,
the configuration bus and the test pins go on the north edge, with ``clk`` at the north centre. The
south edge carries about 670 signal pins and the north edge about 800, which the design review
checked against the tracks of both layers.

Top floorplan
-------------

The top was planned near 900 x 200 um, 4.5:1. Its outline is derived from the partition's outline,
and on run r24 it is 898.18 x 198.72 um (4.52:1).

- The four partitions stand in a row along the south edge, all R0, above a band of 16 rows (4.32 um).
  Their origins stay on the 0.576 um pitch that the M3, M5 and M7 tracks share, at the widest channel
  that does not exceed 8 um, 7.74 um on run r24. The core is 1.08 um from the
  die edge.
- The band holds a BUFx2 for each of the 2,660 ``rx`` and ``crd`` ports, which would otherwise join a
  partition pin with no cell of the top between them. The floorplan puts each in the row and at the
  free site nearest the partition's pin, fixed there and kept through the repairs. Without the band
  the partitions sat on the core's south edge, and hold buffers put on these nets in the channels
  failed global routing (run r06). The band makes the core 4.32 um taller (Outline in the run
  records).
- A second band of 16 rows at the top of the north strip holds a BUFx2 in the same way for each of
  the 164 north-edge ports that would join a partition pin with nothing between them: the
  partitions' scan ports and the ``tx`` credit ports. The ``tx`` data ports leave from the top's egress
  registers. Without it, 30 of them reached sign-off with no cell of the top (run r16).
- A north strip of 55 um holds, above each partition, its two LUT macros (42 um high) and its
  ``ntb_xlate``, with the egress registers on the north edge and the ``tx`` pins above the partition's
  own.
- The AXI slave and the configuration bridge sit at the west end of the strip, and the configuration
  bus runs east along it, with one register stage for each partition (see Translation and
  configuration at the top).
- North and south pins are on M3 and M5, in line with the partitions' own. The AXI, reset, test and
  ``aclk`` pins are on M4 and M6 on the west edge, apart from the partitions' scan chains
  (``scan_in[35:4]``, ``scan_out[35:4]``), whose pins stand on the north edge above each partition's
  own scan pins. From the west edge they crossed up to 800 um and missed the functional mode's 30 %
  port budget by 300 ps at placement.
- Output ports that a partition drives get a BUFx4 in their band, inputs a BUFx2. Flat timing takes
  its reference register among the partitions, which share less of the clock path with a partition
  output than the top's own registers do, and the outputs lose up to 25 ps of CRPR there. The routed
  repair at the top therefore aims at 30 ps of setup slack (run r17).

Top clock structure
~~~~~~~~~~~~~~~~~~~

The clock enters at the north centre. The tree runs a trunk of BUFx12 and BUFx8 along the strip,
whose branches end at each partition's clock pin after four to five levels and continue through
delay levels and the translators' clock gates to the strip's registers. The partitions' pins are
fed at about 280 to 320 ps at SS, and the top's registers at about 650 ps (midway between early and
late), so that they meet the
partitions' registers, which lie about 354 ps behind their pins. ``aclk`` enters on the west edge and
is delayed at its root by a chain of buffers until its registers meet the ``clk`` registers.

The tree builder balances each partition's pin by its timing view, which gives only the shortest and
longest clock paths behind the pin (334 and 393 ps at SS), and works on placement estimates. On run
r16 this left the top's registers 24 to 39 ps after the partitions' registers at SS, the top's skew
at 40.8 ps and ``aclk`` 30.9 ps late. The first pass of the routed repair now balances the clocks on
extracted wires, at SS and FF together (run r17):

- Each partition's view stage tables, for each corner, the mean register clock arrival behind its
  pin, midway between early and late as the port budgets count it, over the pin's slew (343.6 to
  371.2 ps at SS and 186.4 to 203.5 ps at FF for 0 to 80 ps).
- The aim at each corner is the mean of the top's ``clk`` flip-flops. Every buffer and clock gate of
  the top's tree is sized, from the root down, until the late mean of the sinks below it lies within
  4 ps of the aim at both corners (6 ps until run r19).
- A buffer goes before each partition's pin, and it and the cells that feed only it are sized until
  the pin's arrival plus the table meets the aim.
- A partition that still lies more than 10 ps after the aim at both corners, with those cells at
  their best sizes, is held back by the buffer above them, which it shares with some of the top's
  flip-flops. Once for each partition, the head of its chain then moves onto the net that feeds that
  buffer, one level up the tree, and the next rounds size the chain, with its delay buffer, to the
  aim. On run r25f, whose partitions' M7 grid moved the tree, this moved ``u_port0`` and
  ``u_port3``; without it ``u_port0`` stayed 21.2 and 23.3 ps late (run r25b, run record "The top's
  drop and the input ports' reference").
- The ``aclk`` delay cells are resized until the ``aclk`` registers meet the aim.
- Any buffer of either threshold, or any RVT clock gate, may be chosen, which gives steps of 1 to 5 ps
  near the chosen cell. A cell's step at SS is about twice its step at FF, close to the ratio of the
  tree's own delay, so one setting serves both corners. No sink may see over 60 ps of slew.
- The changed cells are placed and routed again, and the wires extracted, in four rounds at most
  (three until run r19).

On r17 the top's skew is 13.3 ps at SS and 12.9 ps at FF, ``aclk`` is 0.8 and -1.9 ps from the
``clk`` mean, and the partitions' registers lie within 4.6 and 7.3 ps of the top's. On run r19, built
on the balanced partition's views with the balance at 4 ps and four rounds (6 ps and three rounds
left 20.3 ps at SS there), the top's skew is 17.7 ps at SS and 13.0 ps at FF, ``aclk`` is -0.1 and
-2.5 ps from the ``clk`` mean, and the partitions' registers lie within 9.2 and 15.5 ps of the top's. On
run r20 of release 1.1 the layout report gives 16.8 ps at SS and 11.2 ps at FF for the top's skew,
0.9 and -1.9 ps for ``aclk``, and 9.7 and 15.8 ps for the partitions, on run r24 11.9 and
10.9 ps, 1.0 and -3.2 ps, and 13.0 and 15.4 ps, and on run r25f 13.6 and 14.2 ps, 2.4 and -0.2 ps,
and 8.0 and 11.8 ps. On r17 flat timing puts
the partitions' registers at 647.7 to 649.5 ps and the top's at 654.1 ps at SS (run record "Clock
balance on extracted wires").

Hold repair at the top
~~~~~~~~~~~~~~~~~~~~~~

The egress outputs leave the translators' registers through an inverter and are held against the
ports' budget of 0 ps after the mean register arrival. Before the routed clock balance, the top's
registers are clocked up to about 80 ps apart at FF, and the hold repairs of the repair and routing
stages pad these paths against that tree. Each HB cell that they use costs about three times its
FF delay at SS, so that padding which the balanced tree no longer needs comes back as a setup miss
at SS in flat timing (183 egress outputs, 26.0 ps, on run r19). Two settings of the top keep the
padding to what the balanced tree needs (run r20, run record "Hold buffers at the top's ports"), and
the routed repair times the ports against the reference of flat timing:

- Every hold repair of the top brings the ends that miss the 10 ps margin to it and pads no end
  beyond it (``-hold_missed_only``).
- Once the first routed repair pass has balanced the clock, it takes out every hold buffer that
  serves one port alone, from an input port or to an output port (926 on r25f), routes the change,
  and the routed repair puts back what the balanced tree needs on extracted wires.
- Each routed repair pass holds the outputs that the core clock times against the reference that
  flat timing and sign-off use. Their port budgets take the mean clock arrival of every register of
  the layout, which the partitions' registers dominate, and the reference register is one of them,
  sharing only the root of the tree with the translators' registers. The top's session sees the
  partitions through their views, so the pass takes the partitions' mean register arrival at FF
  late, from their pins and the views' tables, and gives these outputs that as a minimum output
  delay from the clock's source, with no CRPR credit, less the repair's hold margin. On run r24b,
  without it, flat timing missed hold at FF on 24 egress outputs by up to 2.3 ps while the top's
  session met every hold check by 10 ps (run record "Outline at 66% for the repaired partition").
- Each routed repair pass also moves the input delays of the ports that the core clock times, which
  the constraints count from one of the top's own registers, to where flat timing launches them.
  The clock balance leaves the partitions' mean arrival a few ps from that of the top's flip-flops
  (on r25f 3.6 ps before it at SS and 9.5 ps after it at FF), so the flat reference lies that far
  from the constraints' reference register. The maximum moves by the difference of the late
  arrivals at SS between the partitions' mean register and the constraints' reference register, the
  minimum by the smaller of the differences of the early arrivals at SS and FF. On trial r24c,
  without it, the routed repair met setup by 0.9 ps while flat timing missed it at SS by 6.4 ps on
  57 ``rx0`` inputs of ``u_port0``, each behind an HB4 cell that the repairs before routing had put
  there against the top's own reference. With the input delays moved and those cells taken out,
  flat setup at SS is +8.3 ps on r25f (run record "The top's drop and the input ports' reference").

The partition keeps its repairs as they were: its outputs are timed by the top, and its own hold
buffers sit on register paths inside it.

Clock trees
-----------

- Every SRAM clock pin stays on its clock net through the tree, so the tree builder balances the
  SRAMs with the flip-flops. Taken off and joined to leaf nets afterwards, they were clocked 40 to
  290 ps late.
- The partition's inputs that come straight from the top's ports (``rx`` and ``tx_crd``) are held
  30 ps before the mean clock arrival in its constraints. The top's tree is balanced at SS and clocks
  the partitions' registers about 10 ps after its own at FF, and without the margin the top needed a
  hold buffer on each of these inputs, which filled its channels.
- The partition's views are written on the extracted wires of the routed repair, one corner a
  session, from a copy of the constraints without driving cells.

Partition clock structure
~~~~~~~~~~~~~~~~~~~~~~~~~

The partition's clock enters at the north centre and runs through a tree of BUFx12, BUFx8 and BUFx4
that the tree builder makes to 25 ps on placement estimates, with the clock gates of the egress
data and the admission hold in it; the SRAMs' clock pins stay on the tree. The routed wires spread
that tree to 47.8 ps at SS and 30.6 ps at FF (run r15), since the estimates' error grows with the
depth of the tree and a branch inherits its parent's. Two steps on the routed layout bring it back
within the 20 ps budget (run r18, run record "Partition clock balance in the flow"):

- Stage ``8_stray``: every register that lies more than 20 um from its leaf buffer moves to the
  nearest leaf buffer behind the same clock gate that lies within 20 um and drives at most 40 pins,
  and the changed clock nets are routed again (205 registers on r18).
- The first routed repair pass sizes every buffer and clock gate of the tree, from the root down,
  until the late mean of the sinks below it lies within 4 ps of the mean of the partition's
  flip-flops at SS and FF, in four rounds at most, with no sink over 60 ps of slew.

No skew is used on purpose. The routed repair keeps 5 ps of setup margin, since the partition's
timing view gives the top a minimum period from its worst register path without the pessimism
removal of the partition's own timing.

Power plan
----------

- In the partition, M1 and M2 carry the follow-pin rails, with M5 vertical straps (0.12 um, a pair
  every 2.7 um) and M6 horizontal straps (0.288 um, a pair every 3.6 um) over the whole outline,
  macros included, since the macros' supply pins are M4 stripes. The M6 straps are the partition's
  supply pins, and nothing goes above M6.
- At the top, the strip has the same rails and M5 and M6 straps, M7 vertical straps run among the M7
  signals, and M8 and M9 form a mesh of 2.0 um straps, the widest that the rules allow, a pair every
  6.4 um, which leaves the 1.2 um between the rails that wide straps need. M8 and M9 carry no
  signals. A macro grid over each partition joins M7 to the partition's M6 straps and to the mesh;
  its M7 straps run a pair every 2.7 um, a quarter of the core's 10.8 um pitch.
  The core's M7 straps take the offset, in quarter-micron steps, that keeps them furthest from the
  partitions' east and west edges (5.0 um, 2.58 um from the nearest edge). A strap that crossed an
  edge was cut there and joined to an M6 strap of the port band whose end lay 0.063 um under the
  partition, an M6 spacing error.

The 3% static drop allowed on each rail is shared out, because the drops of the two levels add:

=========  ======  ========  ===============================================
level      share   at 0.63V  fed from
=========  ======  ========  ===============================================
partition  0.5%    3.2 mV    its M6 pins
top        2.5%    15.8 mV   the bumps
=========  ======  ========  ===============================================

The chip's bump array gives each rail a bump every 50 um in both directions, which is 72 bumps a rail
over the top. Each bump is modeled as the points where the M9 straps cross under its 16 um pad. For
analysis each 128 x 64, 256 x 64 and 256 x 32 macro draws 2.5 mW and each 256 x 128 macro 4 mW, which
is 46.5 mW of macro power in each partition and 20 mW in the strip. The cells' power comes from the
workload run's activity.

The sixteen data banks draw 40 mW in about 6,000 um2 (6.7 W/mm2), several times the die's average,
and sign-off counts each partition at about 181 mW over 28,000 um2 (6.4 W/mm2). The M7 pitch is
therefore tighter over the partitions, and the mesh covers about 60% of M8 and M9. The top's drop is run
first on the floorplan's grid with the macro powers, before placement. The partition
share is small because the partition's own drop was estimated near 0.2% in the design review, while
the top's drop over the banks is the larger risk.

IR drop
~~~~~~~

The chip's bump array is modelled as a bump for each rail every 50 um in both directions, each with a
16 um pad. VDD pads stand in columns from the first VDD strap of M9 (x = 5.28 um) and every 50 um
after it, in rows from y = 12.5 um, and VSS pads in columns from the first VSS strap (x = 2.08 um),
in rows 25 um higher. That gives 72 pads a rail. The straps of one rail are 6.4 um apart, so a 16 um
pad lies over two or three straps of its own rail wherever the chip's bumps fall.

- The top is fed from the pads. The early analysis takes each pad as a 16 um square source on M9.
  Sign-off takes points, the two ends and the middle of the M9 strap under each pad, which the
  top's sign-off configuration lists.
- A partition is fed at its M6 supply pins, which the top's M7 straps of each rail cross every
  2.7 um. Its own sign-off feeds it over all of its M6 straps.
- The supply is 0.63 V (SS). M8 and M9 take the extraction rules' resistance, since the platform
  gives them none.

The early analysis (``make ir-early``) runs on each level's power-stage database, before placement,
so cells draw nothing. Each macro draws the specification's figure from the limits. A partition
draws 46.5 mW at the top, the sum of its own macros, which the solver spreads evenly over its M6
pins, and the top then carries 206 mW. Sign-off's ``ir`` check takes the power of the workload run
at SS instead. It adds the limits' macro figures to the power that the fakeram Liberty already gives
each macro (6.3 mW for a data bank, 3.2 mW for a LUT), so every SRAM is counted twice there. At the
top it adds each partition's power from the partition's own whole run, and with no such run it
counted none.

=========  =====================================  ========  =======  =======  =====  =======
level      analysis and layout                    power     VDD      VSS      limit  result
=========  =====================================  ========  =======  =======  =====  =======
partition  early, power stage of run r10          46.5 mW   0.57%    0.55%    0.5%   fails
top        early, power stage of run r13          206 mW    1.68%    1.76%    2.5%   passes
partition  sign-off, final layout of run r11      181 mW    1.60%    1.31%    0.5%   fails
top        sign-off, final layout of run r12      57.8 mW   3.34%    2.98%    2.5%   fails
partition  sign-off, trial r14, M5 at 2.7 um      181 mW    0.59%    0.57%    0.5%   fails
partition  early, power stage of run r15          46.5 mW   0.13%    0.14%    0.5%   passes
top        early, power stage of run r15          206 mW    0.29%    0.33%    2.5%   passes
partition  sign-off, final layout of run r15      180 mW    0.45%    0.46%    0.5%   passes
top        sign-off, final layout of run r16      779 mW    2.20%    2.08%    2.5%   passes
top        sign-off, final layout of run r17      780 mW    2.20%    2.08%    2.5%   passes
partition  sign-off, final layout of run r23      181 mW    0.41%    0.46%    0.5%   passes
top        early, r24's grid, sign-off partition  745 mW    0.95%    1.17%    2.5%   passes
           power
top        sign-off, final layout of run r24      783 mW    2.88%    1.84%    2.5%   VDD fails
top        sign-off, trial r24c, partition M7     783 mW    2.26%    1.73%    2.5%   passes
           at 2.7 um
top        sign-off ``ir`` alone, run r25b        not read  2.26%    1.73%    2.5%   passes
top        sign-off, final layout of run r25f     783 mW    2.26%    1.73%    2.5%   passes
=========  =====================================  ========  =======  =======  =====  =======

Without partitions, the top's worst point on the r12 layout was a LUT, whose 5.7 mW there counts its
Liberty power and the limits' figure.

In the partition the drop sat at the data banks. The current of each SRAM leaves its M4 supply
stripes through the M5 straps that cross it and runs along those 0.12 um straps to the next M6
strap, and that run along M5 was most of the drop. Run r15 puts a pair of M5 straps every 2.7 um and
a pair of M6 straps every 3.6 um over the whole partition, which routed with no violation. Wider M6
straps changed little, M5 or M6 denser still crowded the signals that cross the banks (with M5 and
M6 both at 2.7 um detailed routing kept 85 violations, and with 0.216 um M5 straps global routing
overflowed over the banks), and macro grids with their own M5 straps over each SRAM read worse (run
record "Power grids and port buffers").

At the top, the LUTs take the same M5 and M6 pitches. Each partition draws about 181 mW in its own
sign-off, 6.4 W/mm2, which the top's sign-off adds once the partition's whole run exists: on the r12
layout that read 6.75% and 8.57%, and on a placed trial of the denser M5 and M6 with the old mesh
6.9%, at the partitions. The old mesh, 1.6 um straps a pair every 25 um, covered 13% of M8 and M9;
the r15 mesh of 2.0 um straps a pair every 6.4 um covers about 60%, and the same trial then read
0.78% and 0.91%. Sign-off on the routed r15 top, with each partition at the 180.1 mW of its own run,
read 2.20% and 2.08%, so the trial read low there; with the partition's 0.45% the two levels add
to 2.65% of the 3% allowed.

On r24 the top's sign-off read 2.88% on VDD, at ``u_port3``. Sign-off's solver draws each
partition's current at the middle and at the two end squares of each supply stripe of the
partition's LEF, so over 80% of it enters through the vias of three columns. The partitions' M7
grid, then a pair of straps every 5.4 um, put a VSS strap over each centre and the nearest VDD
straps 2.7 um away, which made VDD the worse rail, and the figure followed where the partitions'
centres fell against the bump columns (13.2 and 13.3 mV at 4.9 and 6.5 um, 17.0 and 18.1 mV at
19.3 and 17.7 um). With the M7 pairs every 2.7 um, a strap of each rail passes within 1.35 um of any
point of the partitions' pins, and on r25f the top's sign-off reads 2.26% and 1.73%. Added to the
partition's 0.41% and 0.46%, the two levels drop 2.67% and 2.19% of the 3% (run record "The
top's drop and the input ports' reference").

Not analysed:

- cells in the early analysis, and the two levels' drops added at one place;
- the workload's sustained window alone, since sign-off averages the whole run, configuration
  included;
- dynamic drop and decap, and current density, for which the ASAP7 technology LEF gives no limits;
- the chip's grid above the bumps, which lies outside both shares;
- bump columns at other places against the partitions than the model's.

Verification
------------

A self-checking testbench written from the interface specification runs the block at the top level
against a reference model. Its runs and their checks are described in the verification notes, and the
Murphi models of the ordering and credit protocol and of the grant pipeline in the model checking
notes. The design review table lists which run covers each finding. Sign-off figures, the flat timing
across both levels and every run that decided something go into the run records.

Layout report
~~~~~~~~~~~~~

``make layout-report`` reads the final netlist, DEF, database and GDS of each level and writes
``build/LEVEL/layout-report.txt``. It counts the cells of each threshold flavour, measures the outline,
utilization, channels and pin sides, and times the clock tree on the extracted wires at SS and FF, one
corner to a session. A miss that ``signoff/pending`` lists by its key passes with its figure.
``make layout-report-case`` must see the report fail on the bad netlist and layout among the test cases.

The flavour of a cell is the suffix of its name (``_R``, ``_L``, ``_SL``). Macros and partitions are
counted apart, and so are fill, decap and tap cells, which carry no logic. The netlist, the DEF
components and the GDS references of the level's own cell must agree master by master, and at the top
the partition cell inside the GDS must hold what the partition's own GDS holds. Skew is the spread of
the late clock arrivals over the flip-flops and SRAMs of one clock, with derates, so that it compares
with the cycle budget in Clocks. Clock gates are left out, because they sit early in the tree on purpose.

The requirements give no figure for skew or insertion delay, so the tree is held to the 20 ps of the
cycle budget at both corners. The checks and their bars are:

============================  ==========================================  ==============================
item                          bar                                         source
============================  ==========================================  ==============================
threshold flavours            no SLVT instance in netlist, layout or      requirements, Targets and
                              GDS, every master defined by a view, and    Deliverables
                              the three in agreement
outline                       partition 1.6:1 within 2%, top 4.5:1        requirements, Targets
                              within 5%
utilization                   partition logic cells and macros at least   requirements, Targets (66%),
                              65% of the core                             less the floorplan check's 1%
SRAM pin channels             at least 10.8 um, less one 0.054 um site    Partition floorplan
                              that placement snaps to
channels between partitions   at most 8 um                                requirements, Targets
pins                          every group on its edge, the top's port     Partition floorplan, Top
                              and partition scan pins over their own      floorplan
                              partition, ``clk`` within 2% of the width
                              from the north centre
skew                          at most 20 ps for each clock at SS and FF   Clocks
clock pair                    ``aclk`` registers within 20 ps of the      Top floorplan
                              ``clk`` registers' mean
partition insertion           pin arrival plus the partition's mean       Top clock structure
                              register arrival behind it, within 20 ps
                              of the top's ``clk`` flip-flops' mean
clock-path slew               checked at every corner where a             requirements, Verification
                              constraint file sets a clock-path slew      and sign-off
                              limit
============================  ==========================================  ==============================

No constraint file sets a clock-path slew limit yet, so the report prints the largest slew on the
tree and the clock nets that carry it without judging them.

The report was run on the final layouts of runs r23 (partition) and r25f (top), the RTL with the
ordering, containment and pool repairs in the partition outline derived at 66%. Times are late
arrivals in ps, apart from the partition insertion, which is midway between early and late.

=============================================  ==========================  ==========================
figure                                         ``ntb_port``                ``ntb_top``
=============================================  ==========================  ==========================
die                                            218.05 x 137.16 um, 1.59:1  898.18 x 198.72 um, 4.52:1
logic cells, LVT share of them                 101,536, 8.9%               27,336, 6.1%
SLVT instances                                 0                           0
logic cells and macros over the core           71.3%                       72.6%
cells over the core less macros and halos      68.4%                       9.0%
narrowest SRAM pin channel                     10.76 um                    10.77 um
channels between partitions                                                7.74 um
``clk`` skew at SS, FF                         15.7, 17.8                  13.6, 14.2
``clk`` flip-flop mean at SS, FF               410.5, 216.1                692.5, 374.2
``aclk`` against ``clk`` at SS, FF                                         2.4, -0.2
partition insertion offset at SS, FF                                       8.0, 11.8
largest clock slew at SS                       84.7                        80.0
=============================================  ==========================  ==========================

Every bar of the report is met at both levels. The partition's skew, 48.5 ps at SS and 30.5 ps at
FF on run r15, is closed by the stray-register stage and the clock balance of the routed repair
(Partition clock structure). The top's logic cells fell from 40,489 on r19 to 27,711 on r20 as its
hold repair stopped padding the egress outputs (Hold repair at the top), which also closed flat
timing. On r24 they were 26,227, with 3,350 hold buffers against 1,619 on r22: the first routed
repair pass put 1,886 on the ends below its margin once the outputs were held against the reference
of flat timing. On r25f they are 27,336, with 2,979 hold buffers, once the hold buffers of the input
ports came out after the balance as well (Hold repair at the top).

On run r05 the same report found 349 ps of skew in the partition, where one leaf carried 8 SRAM
clock pins at 898 ps of slew. The SRAM clock pins now stay on the tree (Clock trees).

