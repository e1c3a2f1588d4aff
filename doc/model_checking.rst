Model checking
==============

The ordering, credit and buffer rules of ``ntb_port`` are checked in two Murphi models before the queue and
arbiter RTL is written. ``make model`` (or ``make -C formal``) generates each checker with Rumur, compiles it
with ``gcc -O2 -mcx16`` and runs it with a time limit of 300 s on 4 threads (``THREADS`` sets the count). It
writes only under ``BUILD`` (``build/formal`` by default). A run passes only when the checker prints its own
verdict of no error, so a crash, a time-out or a missing checker fails. The same command then runs the
variants with a planted bug, each of which passes only when it reports its expected error.
``make -C formal planted`` runs the variants alone.

Message model
-------------

``formal/messages.m`` has two ports. The host of domain 0 sits on port 0 and the host of domain 1 on port 1,
and each reads from the other, so requests and completions of both directions meet in both partitions.
Host 0 writes with requester 0 and reads with requesters 0 and 1, which fall in different hash buckets.
Host 1 reads with one requester. Each host completes the other's reads. Completions on port 0 carry RO,
IDO, or neither, and an IDO completion carries a completer ID that equals or differs from the posted
requester ID.

Each partition contains:

- the transaction-layer credits of each class, given as the landing pool and returned to the host as its
  pool space frees (the return is immediate, since its delay orders nothing in the buffer);
- admission, which charges a TLP to its domain's class quota when the quota has room and otherwise to the
  pool, and checks the physical header entries and slots;
- one queue per class, the posted enqueue and departure counts with the epoch counts of the non-posted
  and completion queues (see Posted order compare), the 16-bucket posted counts reduced to one bucket per
  requester, and the switch core's egress credits;
- containment as a nondeterministic timeout, enabled while a head waits for egress credits, then the flush
  and the release, which takes effect only when the domain's queues are empty.

The switch core keeps grant order and returns an egress credit at any time after the grant.

.. list-table:: Message model sizes
   :header-rows: 1

   * - quantity
     - value
   * - header quota and landing pool per class
     - 1 and 1 (header and data credits move together, since every TLP has at most one beat)
   * - header entries and slots per port
     - 6 and 4 (quotas plus pools)
   * - largest posted backlog
     - 2 (the posted quota and pool)
   * - posted counter range
     - 8
   * - posted epoch
     - 2 departures, a quarter of the range

The checks are:

- ownership: header entries, slots, quota and pool use add up to the buffer, and transaction-layer credits
  are conserved across the credit messages;
- order: at each grant the posted TLPs queued ahead of a read or completion are known exactly, and the
  grant fails if it breaks the ordering rules of the specification;
- order compare: in every state, the compare must find no earlier posted TLP for a read or completion
  head that has none left, and an aged head must have none left (a head held by later posted TLPs is
  never granted, so the grant check cannot find it);
- data: a read that reaches its completer must find every earlier write of its own requester delivered;
- messages: a TLP without credit, a credit beyond the pool, a completion without an outstanding read, or a
  read with a tag in use is an error;
- deadlock: no reachable state is without progress (Rumur's stuttering check).

The model runs twice. ``messages`` has no containment, so its deadlock check shows that reads in both
directions complete without it. ``messages_contain`` adds the timeout, flush and release, with one requester
per host to keep the run short. There a flushed read ends by the requester's completion timeout, and a
flushed write suspends the data check of its requester until its writes have drained.

Posted order compare
--------------------

Each domain counts its posted enqueues and departures modulo the range, and a read or completion records
the enqueue count when it is enqueued. Earlier posted TLPs remain while the distance from the departure
count to the record, modulo the range, is non-zero and no larger than the backlog. Posted TLPs go on
leaving while an entry waits for its own credits, without bound. After k departures past the record the
distance is the range less k, so once k plus the backlog reaches the range, posted TLPs that arrived after
the entry read as earlier ones. A range above the largest backlog is therefore not enough, at any width.

Each non-posted and completion queue also counts its entries by the epoch of posted departures in which
they were enqueued:

- an enqueue adds to the current count;
- when the domain's departures complete an epoch, the previous count is added to the older one, the
  current count becomes the previous one and the current count starts from zero;
- a grant or a flush takes its entry from the older count first, then the previous, then the current.

The head is aged while the older count is non-zero, and an aged head has no earlier posted TLP. Any other
head uses the modular compare. An aged head has seen at least one epoch and one more departure since its
enqueue, which is more than the backlog it was enqueued behind. A head that is not aged has seen at most
two epochs less one departure, and with the backlog that stays below the range. At the model's sizes these
are 3 or more departures for an aged head and at most 3 departures plus a backlog of 2 for the others,
against a range of 8. At the specification's sizes (range 1,024, epoch 256, backlog 256) they are 257 and
511 plus 256.

The model interleaves every enqueue with every epoch advance, so an entry that is enqueued next to an
epoch's last departure is checked in either epoch. Two reductions keep the run short, and neither changes
what the compare sees:

- the departure count is kept as its place within the epoch, and at each epoch advance the enqueue count
  and every record are shifted back by one epoch, since the compare reads only differences modulo the
  range and the epoch divides the range;
- an entry that reaches the older count has its record undefined, since the compare never reads it again.

Planted variants
----------------

.. list-table::
   :header-rows: 1

   * - variant
     - change
     - expected error
   * - ``messages_narrow``
     - counter range 2, no larger than the backlog
     - a read passes an earlier posted TLP, or a head waits for later ones, whichever the search reaches
       first
   * - ``messages_wrap``
     - no epoch counts, the modular compare alone at range 8
     - a head waits for posted TLPs that arrived after it
   * - ``messages_long_epoch``
     - epoch of 4 departures, half the range
     - a head waits for posted TLPs that arrived after it
   * - ``messages_young_first``
     - a grant takes from the previous count before the older one
     - an aged head still has an earlier posted TLP
   * - ``pipeline_nobypass``
     - no tail forward
     - a grant uses a stale next field

Pipeline model
--------------

``formal/pipeline.m`` fires one rule per clock cycle. Its inputs in each cycle are the arriving TLP (queue
and beats, or none) and the arbiter's pick (queue, or none). It contains the single-port header macro with
its one-entry write buffer, the link macro with one write per cycle, each queue's head flops, tail and
count, the registered eligibility, the refill read and load, the grant rules (one grant per cycle, not to
the domain granted in the previous cycle, and only when the beat scheduler can take a TLP), the beat
scheduler, and the slot free list linked through the next-slot table. It holds no posted counts and no
order compare, which are left to the message model.

.. list-table:: Pipeline model sizes
   :header-rows: 1

   * - quantity
     - value
   * - queues
     - 4 (2 domains, 2 classes)
   * - header entries
     - 3
   * - data slots
     - 4
   * - beats per TLP
     - 1 or 2

Memory contents are undefined while an entry is free, so any read of a stale header or link field stops the
run. The checks are that every TLP leaves once and in its queue's order, every beat comes from its own slot
in order, no entry or slot is lost or owned twice, the free list walks every free slot exactly once, and no
grant or refill uses a stale next field.

Results
-------

.. list-table::
   :header-rows: 1

   * - run
     - states
     - time
     - result
   * - ``messages``
     - 3,377,024
     - 87 s
     - no error
   * - ``messages_contain``
     - 1,197,568
     - 38 s
     - no error
   * - ``pipeline``
     - 9,949,176
     - 104 s
     - no error
   * - ``messages_narrow``
     - trace of 4 or 5 steps
     - under 1 s
     - either order error, as expected
   * - ``messages_wrap``
     - trace of 20 steps
     - 19 s
     - a head waits only for earlier posted TLPs, failed as expected
   * - ``messages_long_epoch``
     - trace of 21 steps
     - 5 s
     - a head waits only for earlier posted TLPs, failed as expected
   * - ``messages_young_first``
     - trace of 15 steps
     - 8 s
     - an aged head has no earlier posted TLP, failed as expected
   * - ``pipeline_nobypass``
     - trace of 6 cycles
     - under 1 s
     - grant used a stale next field, as expected

Times are wall clock on 2 threads, with the runs one after another. The traces of the planted runs are
not always the shortest, since the search is spread over threads.

Decisions for the specification
-------------------------------

The pipeline model needs these rules, which the RTL must implement exactly. E is the cycle in which a TLP
enqueues to a queue that is not empty. Its own link entry is written in E and the old tail's next field in
E+1.

- The old tail's next field, written in E+1, is forwarded in the same cycle to the head flops when the old
  tail is the queue's head, so that a grant in E+1 computes its refill address from the new value.
- The same write is forwarded to the refill data register when the refill read of the old tail was issued in
  E, and to the refill read result when that read is issued in E+1, because the link macro returns old data
  on a read and write of one row in one cycle.
- A refill read of an entry whose header is still in the write buffer takes the header from the buffer.
- Emptiness for an enqueue is taken after the same cycle's grant. An enqueue in the cycle that grants a
  queue's last entry loads the head flops directly.
- A multi-beat TLP followed by a one-beat TLP is ready to enqueue in two consecutive cycles. Admission holds
  the second for one cycle, so that enqueues stay two cycles apart and the link macro sees one write per
  cycle. A hold of two entries never overflows at up to two beats.
- The beat scheduler reads next[s] in the cycle it frees s, and does not read it on a TLP's last beat.
- A pop and a push in one cycle with one free slot make the pushed slot the new head.

The message model fixes the posted order compare. A counter range above the largest backlog is not
enough, because the departures past a waiting entry's record are unbounded. The epoch counts of Posted
order compare are needed. The model passes with an epoch of a quarter of the range, equal to the largest
backlog, as in the specification. An epoch of half the range fails, and so does a grant that does not
take the oldest count first.

Bench cases
-----------

- Tail forward (from ``pipeline_nobypass``). A one-beat TLP and then a two-beat TLP go to one idle queue,
  with sops two cycles apart and the queue's egress credits held back. The first is loaded into the head
  flops. The second enqueues in the cycle after its last beat, and the credits are released so that the
  first is granted one cycle later, in the cycle in which the old tail's next field is written. Without the
  forward the refill address is stale. The bench must also vary
  the gap, so that the refill read of the old tail falls in the cycle before and in the cycle of the write.
- Counter range (from ``messages_narrow``). Two posted writes enter a domain, then a read of the same
  requester without IDO, while the posted egress credits are withheld. The read must not leave before both
  writes. At a range of 2 the backlog reads zero and the read is granted first.
- Posted departures past a waiting entry (from ``messages_wrap`` and ``messages_long_epoch``). A read waits
  at the head of its queue for its own egress credits while six later posted writes enter and leave, and
  two more wait for credits. The departure count is then 6 past the read's record, the distance reads 2,
  no larger than the backlog, and the read is held although no earlier posted TLP remains. At full size
  the same holds once the departures past the record plus the backlog reach the range. The top
  testbench's ordering run covers it (reads and completions held while 500, 505, 511 or 1,023 later writes
  leave, then 20 more wait), and so does the queue's unit testbench (requests and completions at the head
  and behind another entry, after 500 to 511, 1,012 and 2,040 departures). The entry must leave within a
  few cycles of its credits.
- Younger entry behind an aged one (from ``messages_young_first``). A request aged two epochs is granted
  while a request behind it, one epoch old, still has earlier posted writes waiting. The younger request
  must keep waiting for them. The queue's unit testbench covers it.
- Each rule of the list above gets a directed case: a header still in the write buffer when its refill reads
  it, an enqueue in the cycle that grants the queue's last entry, a two-beat TLP followed at once by a
  one-beat TLP, and a pop and a push in one cycle with one free slot.
- The ordering cases of the message model: an IDO read behind a write of its own requester (waits), an IDO
  read behind a write of another requester (may pass), an RO completion behind a write (may pass), and an
  IDO completion whose completer ID equals the posted requester ID (waits) or differs from it (may pass).
- Two hosts reading each other through two ports with full quotas, which must not deadlock.

What is left out
----------------

- RO on reads is not modelled, since neither the order test nor the reference uses it.
- The message model has one destination domain per port, so isolation between domains of one port rests on
  the per-domain quotas and the pipeline model. Host 0 writes with one requester only, and every TLP has at
  most one beat.
- Neither model has a liveness property. Rumur's liveness proof did not finish in five minutes, so deadlock
  rests on the stuttering check, which finds a state in which nothing can change but not a cycle that never
  completes a read. A head held by later posted TLPs is found by the order compare invariants instead.
- The epoch counts are checked in the message model only, one step at a time. Their timing in the RTL
  (the aged flag of a refilled entry, and an enqueue in the cycle of an epoch's last departure) is left to
  the queue's unit testbench.
- The pipeline model has 3 entries and 4 slots instead of 4 and 6, because the larger one did not finish
  in five minutes. Only the tail forward was removed to see it fail. The other rules are needed by the
  model's checks as written but were not each removed in turn. Credits and ordering are left to the message model, and the arbiter may withhold any
  grant, which covers both.
- Neither model has a reset.
