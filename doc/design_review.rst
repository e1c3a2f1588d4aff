Design review
=============

The plan was reviewed by reading, before any design work, in three directions: ordinary operation at
full rate, limits, errors and mode changes, and the budgets. Every finding below comes with the case
that fails. The fixes are now in the specification and the plan.

Bench runs are named by their ``+test`` argument, and the verification notes say what each one drives
and give its result. ``make model`` runs the two Murphi models, one of the messages and one of the
grant pipeline (model checking notes, Results). A finding counts as covered only once its run has
passed, and the last column gives the run and its result.

Release 1.1 (release notes) is signed off under the release bars on the layouts of runs r18
(partition) and r20 (top): both levels end ``SIGNOFF PASS`` with ``--release``, and every own check
passes with an empty pending list (release sign-off excerpt of 1.1). In that sign-off the bench check
passed every item, the gate-level runs passed at each level, and scan shift, flat timing, the
four-state reset simulation and the layout report ran on the same layouts. Where a row below names
an earlier run (r15, r17), its run has not been repeated on r18 and r20 unless it says so; the RTL
is the same.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 4 14 24 6 22 30

   * -
     - finding
     - failing case
     - severity
     - fix, or reason for none
     - covered by, and result
   * - R1
     - slots addressed by first slot and length
     - Domains drain at different rates, so free slots scatter (2, 200, 201). A three-beat TLP given
       them is recorded as (2, 3), reads slots 3 and 4 of another TLP and frees them twice.
     - high
     - Slots of a TLP are chained in a 256 x 8 next-slot table in flops, and a slot is freed as its
       beat is read.
     - ``ordering`` (multi-beat TLPs to domains that drain at different rates) and ``workload``
       (every payload byte checked) pass. The pipeline model checks the slot chain with no error in
       9,949,176 states, and its variant without the tail forward finds the stale next field.
   * - R2
     - ordering exemptions wrong
     - RO let a read pass an earlier posted write to the same address. The IDO test needed the
       requester ID of every queued posted TLP, and a completion's IDO test used the wrong ID.
     - high
     - RO gives reads no exemption. IDO uses per-domain counts of queued posted TLPs in 16 requester-ID
       buckets, and a completion's test uses its completer ID.
     - ``ordering`` and ``domains`` (every hash bucket) pass. The message model finds no error in
       1,741,824 states.
   * - R3
     - posted sequence compare wraps
     - A read held for lack of credit watches more posted departures than the counter's range, then
       sees earlier posted TLPs forever and is never eligible.
     - high
     - Earlier posted TLPs remain only while the distance to the record is non-zero and within the
       posted backlog. Alone this compare still wraps, so entries are also aged by epochs of posted
       departures (R17).
     - ``ordering`` (600 posted TLPs leave past a held read) passes. The message model with a counter
       range of 2 shows a read passing an earlier posted TLP, as planted.
   * - R4
     - shared quota and ingress wait deadlock two hosts
     - Two hosts read from each other through two ports. Reads fill each domain's quota, the next read
       holds ``rx_ready``, and the completions behind it can never enter.
     - high
     - Quotas are kept per class, and no TLP waits at admission for a quota. Containment bounds every
       other wait.
     - ``deadlock`` and ``quota`` pass. The message model finds no deadlock without containment
       (1,741,824 states) and with it (791,040 states).
   * - R5
     - a legal TLP larger than its quota is never admitted
     - At 16 domains the even share was 16 slots, so a 2 KB write waited for the timeout and got a
       healthy domain contained.
     - high
     - Max_Payload_Size is 512 bytes and a longer TLP is discarded at once. The part of a TLP that its
       free quota cannot hold lands in the pool (second review, case 1).
     - ``route`` (512-byte TLPs, and 516-, 528- and 576-byte TLPs discarded) and ``quota`` pass.
   * - R6
     - a core reset alone loses credits on both interfaces
     - The egress counters clear while the switch core still counts its credits as given, and the
       transaction layer is left short or over-credited.
     - high
     - ``crd_active`` and ``tx_crd_active``, low in reset. Each partner discards its credit state while
       the signal is low and starts again when it rises.
     - ``credits`` (core reset alone in mid-traffic, both resets in each order) and ``resets`` pass.
   * - R7
     - AXI response lost in a core reset
     - The core resets during a LUT write after two copies, the bridge clears, and BVALID never rises.
     - high
     - An access that meets a core reset gets SLVERR, and AWREADY and ARREADY stay low while the core is
       in reset.
     - ``config`` (core reset in each cycle of a LUT write, an access in the first cycle after each
       reset, core reset in each cycle of a read's wait, which must answer SLVERR) and ``resets``
       pass in the bench and coverage checks run alone on the frozen RTL; the read case fails on a
       copy with the read answered OKAY in a core reset (verification notes, Runs).
   * - R8
     - clock-gated groups miss the synchronous reset
     - The window registers' gate opens only on a write, so a core reset leaves window 5 enabled, and
       head valid bits survive with empty queues.
     - high
     - Clock gates open while their reset is asserted, valid bits are on ungated flops, and the reset
       length covers synchronizer, gates and pipeline.
     - ``resets`` passes. The four-state reset simulation (``make reset-sim``) passes on the RTL, where
       window 5 and a queue head are set before the core reset and read zero after it, and on the
       final netlists, with no unknown control output in 917 checked cycles (landing check of commit
       f5d2250, README, Status). The gate-level runs from random starts pass 22 of 22 at each level
       (runs r15 and r16).
   * - R9
     - requester-ID LUT index leaves no room for the requester
     - Two requesters of one domain use one tag towards one host, get one proxy ID, and their
       completions are confused.
     - high
     - A 16-entry requester table per port gives a requester slot, and the LUT is indexed by
       ``{source domain, slot}``.
     - ``route`` (two requesters with one tag towards one destination) passes.
   * - R10
     - top tree balanced to the partitions' clock pins
     - About 300 ps of partition insertion delay lands on ``crd`` and ``rx_ready``, which have no top
       register, for about -49 ps of slack, and every partition input needs about 80 ps of hold
       padding.
     - high
     - Each partition's clock pin is fed earlier by the insertion delay of its timing view.
     - On run r17 the partitions' clock pins are fed at 298 to 300 ps at SS, and the routed repair's
       clock balance puts the partitions' registers within 4.6 ps (SS) and 7.3 ps (FF) of the top's
       ``clk`` flip-flops (layout report). Flat timing (``make flat-timing``, run r17) passes in both
       modes at SS and FF, setup +6.9 ps and hold +9.7 ps, and the worst ``crd`` or ``tx_crd`` output
       meets setup by 16.9 ps. The top's sign-off meets setup by 35.8 ps and hold by
       12.0 ps at every corner and mode.
       On run r20 the registers lie within 9.7 ps (SS) and 15.8 ps (FF) (layout report), and flat
       timing passes in both modes, setup +7.2 ps at SS and hold +7.1 ps at FF, after the top's
       port hold buffers were fitted to the balanced tree (run record "Hold buffers at the top's
       ports"). The top's sign-off of release 1.1 meets setup by +20.1 ps and hold by +6.7 ps.
   * - R11
     - 32-bit writes tear 64-bit entries
     - Between the two word writes of a LUT entry or window base, posted writes reach memory that the
       window was never given.
     - medium
     - The low word is staged and the high word commits both halves at once.
     - ``config`` (LUT and window updates racing lookups) passes.
   * - R12
     - ``tx_ready`` leaves beats in flight
     - Registered at two pins, the scheduler stops late and up to 8 beats still come.
     - medium
     - A ready latency of 8 beats is stated. An egress FIFO was not taken, since it costs about 15,600
       flops, about as much as the top's own logic.
     - ``backpressure`` passes. It fails on a ninth beat, and at most 5 came after a drop.
   * - R13
     - one queue granted only every 4 to 6 cycles
     - A refill registered before eligibility gives G+4, or G+6 behind the header macro's write slot,
       so a busy domain fills its quota under uneven load.
     - medium
     - The refill sets eligibility directly, and the single-queue rate of one TLP every three cycles is
       stated. A second head register was not taken (about 7,200 flops).
     - ``uneven`` passes at 3.00 cycles a TLP on a backlogged queue. ``workload`` moves 2,342.8 Gb/s
       out and 2,342.7 Gb/s in.
   * - R14
     - outline sized before scan, slot table and hold buffers
     - Scan swap, slot table and hold buffers add about 3,000 um2 and take 66.7% to about 78%.
     - medium
     - The outline comes from the netlist with scan flip-flops counted, near 213 x 133 um, and the top
       near 900 x 200 um. Bank write masks are tied high.
     - The floorplan check, run in CI, gives 66.0% at the start and 68.0% placed (run r23). The layout
       report gives 71.3% of the core after the routed repair, an outline of 218.05 x 137.16 um
       (1.59:1, run r23) and a top of 898.18 x 198.72 um (4.52:1, run r24) with 7.74 um channels.
   * - R15
     - IR split leaves the top short over the banks
     - The banks draw 40 mW in about 6,000 um2, so the top's drop there is 2.8% or more against a 2.2%
       share.
     - medium
     - 0.5% in the partition and 2.5% at the top. The top's M8 and M9 mesh is 2.0 um straps, a pair
       every 6.4 um, over the whole block (run r15).
     - The early drop on the floorplan grid (``make ir-early``) gives 0.31% and 0.32% at the top and
       0.11% and 0.14% in the partition (runs r24 and r23). Sign-off ``ir`` gives 0.41% (VDD) and
       0.46% (VSS) in the partition (run r23), and 2.26% and 1.73% at the top with each partition
       at 181.2 mW and the partitions' M7 grid at 2.7 um (run r25f), so the levels add to 2.67% and
       2.19% of the 3%. On r24, with that grid at 5.4 um, the top's VDD read 2.88% (plan, IR drop).
       These rest on the SRAMs' typical-only power and are estimates.
   * - R16
     - the kit's 128 x 64 register file model is single-port
     - Its simulation model ORs each write, so the link rows, two entries behind the write mask, cannot
       be simulated.
     - medium
     - The wrapper has its own two-port model with the write mask, matching the LEF and Liberty pins.
     - Every bench run passes on the wrapper's model. Sign-off ``macros`` passes 11 of 11 items on the
       partition (run r15) and 15 of 15 on the top (run r16).

The review found the macro area, the aspect ratios, the pin counts against edge tracks, the 8 um
channels, the port budgets, the five-cycle latency with the LUT read and the header macro's alternate
cycles sound. The grant-to-egress bench (``make latency-check``) measured 5 cycles on all 976 TLPs
against the 7 allowed.

Second review
-------------

A second review of the fixed plan worked six more cases. Every one of them held for the plan as it
stood, and every one is fixed in the specification and the RTL. The runs are described in the
verification notes (Results).

.. list-table::
   :header-rows: 1
   :widths: 30 40 30

   * - case
     - what the design does now
     - covered by, and result
   * - **Data quotas cannot fit.** The plan set no data quota below one largest TLP (8 slots), but at
       16 domains the even share of 256 slots is about 5, and 8 slots for each of 48 queues would need
       384 slots.
     - Fixed. Each class has a landing pool (16 header entries, and 60, 8 and 60 slots). The part of a
       TLP that does not fit its quota lands in the pool, so quotas have no minimum and
       Max_Payload_Size stays 512 bytes.
     - ``quota`` (quota and pool split predicted) and ``route`` (512-byte TLPs) pass.
   * - **The completion credit rule halves the rate.** Non-posted and completion credits were kept
       within the smallest free quota of the class, about 5 to 8 slots, while a credit round trip
       takes over 10 cycles, so every domain receiving 512-byte completions ran at half rate or less.
     - Fixed. A TLP charges to its queue's quota what fits and the rest to the pool. The quota part's
       credits return at admission, and a release returns the queue's pool charge first, so a pool
       charge moves onto the quota when a TLP of the same queue leaves. A pool charge stays away for the
       TLP's stay in the buffer as well as the loop, so the P and Cpl data pools are 60 slots. At one
       beat a cycle the 32-cycle loop (7 cycles in the block, 25 at the transaction layer) holds 32
       slots, and at 16 domains the pool half of each 512-byte TLP adds about 13 to 15 over a stay of
       25 to 30 cycles, so about 45 to 47 of the 60 are in flight.
     - ``credits`` (512-byte CplD, then MWr, to every domain with the transaction layer using each
       credit 24 cycles after its return, at least 0.99 beats a cycle in and out), the unit bench
       ``tb_ntb_port_rate`` (the same at 8 and 16 domains) and ``workload``.
   * - **One proxy bus for every destination host.** The proxy requester ID had one bus number, but
       each host numbers its own buses, so the proxy ID was wrong on every host but one.
     - Fixed. ``PROXY_BUS`` has one register for each destination domain, and the rewrite takes the
       bus number from the destination.
     - ``route`` (proxy bus per destination) passes.
   * - **Asynchronous reset assertion.** The reset synchronizer asserted asynchronously into the
       synchronous reset logic of every register, so the edge reached data inputs untimed, and
       registers could enter reset in different cycles or go metastable.
     - Fixed. Two plain flip-flops synchronize both edges of each reset, and every reset lasts at least
       16 ``clk`` cycles.
     - ``resets`` (each reset alone, together, and in each cycle of a register write) and ``config``
       (an access in the first cycle after each reset) pass. The four-state reset simulation passes on
       the RTL and the final netlists (landing check of commit f5d2250).
   * - **Credits cannot be recalled.** Lowering a quota, or releasing a domain with a small free quota,
       left the transaction layer holding credits that no longer fitted, so TLPs that must never wait
       would have had to.
     - Fixed. The credits are the pool sizes only, so a quota change or a release recalls nothing.
       Lowering a quota below a domain's occupancy can make ingress wait for space, which containment
       bounds, and a release takes effect only after the flush.
     - ``quota`` (a lowered and a raised quota, a release during the flush, every slot but one
       filled) and ``credits`` pass.
   * - **A port-wide ``tx_ready`` stall contains healthy domains.** The timer counted any head waiting
       for a grant, so a switch core stall longer than the timeout contained every domain with
       traffic.
     - Fixed. Each queue's containment timer counts only cycles in which its head is blocked by
       missing egress credits of its own domain and class, and it holds while ``tx_ready`` is low.
     - ``quota`` (a 5,000-cycle ``tx_ready`` stall contains no domain) passes.

Later findings
--------------

Two faults of the RTL of release 1.1 are recorded here with their cases, and the floorplan question
that their repair raised. The faults are fixed in the specification and the RTL.

.. list-table::
   :header-rows: 1
   :widths: 4 14 24 6 22 30

   * -
     - finding
     - failing case
     - severity
     - fix, or reason for none
     - covered by, and result
   * - R17
     - posted distance compare wraps while a request waits
     - An MRd waits at its head for NP credits while k posted TLPs of its domain (k from 500 to 511)
       leave past its record and 20 more wait without P credits. The 9-bit distance is then 512 - k,
       within the backlog, so later posted TLPs read as earlier ones and the read is held until its
       domain is contained and flushed. An entry queued behind another request ages in the same way,
       and so does a completion without RO or IDO.
     - high
     - Posted counts and records are 10 bits. Each non-posted and completion queue counts its entries
       by the epoch of 256 posted departures in which they were enqueued. An entry enqueued two or
       more epochs ago has no earlier posted TLP left, and for any other entry the 10-bit distance is
       exact (plan, Ordering).
     - ``ordering`` (a read at the head, a read queued behind another and a CplD without RO, each with
       500 to 511 or 1,023 posted TLPs leaving past it and 20 more waiting) and the queue's unit bench
       (``tb_ntb_queue``, the same cases at the queue's ports). Before the repair all twelve held
       TLPs of the run and all 21 cases of the unit bench were held; after it the longest wait was 10
       cycles.
   * - R18
     - containment timer cleared by grants of another queue
     - With ``CONTAIN_TIMEOUT`` at 100, domain x gets no P egress credits while a CplD with RO to x is
       granted every 50 cycles. Each grant clears the domain's one timer, so x is never contained. Its
       24 writes hold its header quota and the P header pool, and domain y's writes never cross
       ``rx``.
     - high
     - A timer for each queue, cleared only by a grant of that queue or when its head stops waiting.
       The domain is contained when any of its queues has waited the timeout. The timers hold while
       ``tx_ready`` is low, so a port-wide stall contains no domain.
     - The containment case of ``quota`` (x contained about 100 counted cycles after its posted head
       began to wait, its TLPs flushed, the pool credits back and y's writes through). Before the
       repair x was not contained 2,015 cycles after its first write; after it, 125 cycles with two
       status reads of 18 cycles.
   * - R19
     - repaired partition outline
     - The repairs of R17, R18 and the landing pools add 8.6% of cell area (13,048 um2 with scan twins
       against 12,012), so an outline derived at 66% grows to 218.05 x 137.16 um (29,908 um2), and
       the top with it.
     - medium
     - The outline follows the netlist at 66% within the die area limits of 30,000 um2 for the
       partition and 179,200 um2 for the top, and the bank channels take at most 30% logic (plan,
       Partition floorplan).
     - Run r23 (run record "Outline at 66% for the repaired partition"): 66.0% at the start, routed
       with no violation, 71.3% of the core after the routed repair, setup +8.2 ps and hold +10.1 ps.

Open after sign-off
-------------------

No item stays open. These items were closed after release 1.0:

=====================================  ==========================================================  =====
item                                   closed by                                                   run
=====================================  ==========================================================  =====
flat setup at SS, functional mode      hold repair at the top fitted to the balanced tree (plan,    r20
(-26.0 ps on 183 egress outputs on     Hold repair at the top); flat setup +7.2 ps at SS, hold
r19)                                   +7.1 ps at FF
AXI read during a core reset (R7)      read case of the config run; SLVERR checked, coverage       bench
                                       point reached
starting utilization of the repaired   outline derived at 66% within the widened die area limits   r23
partition (69.8% on r21, R19)          (plan, Partition floorplan); 66.0% at the start
flat hold at FF, egress outputs        outputs held against the reference of flat timing in the    r24
(-2.3 ps on 24 outputs on r24b)        routed repair (plan, Hold repair at the top); +6.5 ps
the top's VDD drop (2.88% against      partitions' M7 grid at 2.7 um (plan, IR drop): 2.26% and    r25f
2.5% on r24, R15)                      1.73%; inputs timed from the flat reference and late
                                       partitions moved up the tree, which the new grid needed
                                       (plan, Hold repair at the top, Top clock structure);
                                       flat setup +8.3 ps at SS
=====================================  ==========================================================  =====

The partition's clock skew (48.5 ps at SS and 30.5 ps at FF on r15) was closed on r18 at 16.3 ps at
both corners by the stray-register stage and the clock balance on extracted wires (plan, Partition
clock structure). The flat timing, partition insertion, clock pair and top skew items of run r16
were closed on r17. The 20 ps bars come from the skew item of the cycle budget (plan, Clocks).

Size
----

The locked sign-off limits give 126,000 cells for the partition and 56,000 for the top. These are
ceilings on a level's synthesized count, with room for synthesis settings, which alone move the
count by about half, and not the planned size. The planned size is the requirements' 63,000 and
28,000, corrected after the first synthesis at 8 domains. The frozen RTL synthesizes to 73,456 cells for a
partition and 16,746 for the top's own logic (run record "RTL freeze").
