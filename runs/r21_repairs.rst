Repairs of ordering, containment and pools (runs r21 and r22)
=============================================================

Runs r21 (partition) and r22 (top) are the first layouts of the RTL with three repairs: the posted
order compare that survives any number of posted departures, a containment timer for each queue,
and landing pools of 60 data slots with split charges and a pool-first release (plan, Ordering,
Containment, Credits and landing pools). The partition's shift-mode constraints also lost the case
analysis on ``rst_n``, which the top drives from a scan flip-flop. Both levels were built from an
empty build folder at 8 threads.

Size and outline
----------------

The repaired partition synthesizes to 81,216 cells with 18,764 flip-flops, against 73,456 and 17,764
for the frozen RTL. Its cells take 13,048 um2 with scan twins, against 12,012.

Built first in the flow of r18 (run r21a), the floorplan derived the outline from the netlist at 66%
and gave a die of 218.05 x 137.16 um (29,908 um2). That is past the specification's die area limit of
28,310 um2, which the outline of RTL freeze set, and the top's outline would have grown with it. The
partition's outline is therefore fixed at that of RTL freeze, 212.22 x 133.38 um, and the netlist
starts at 69.8% in it. The floorplan check's utilization item stands in the pending list with that
figure.

Routing in the frozen outline
-----------------------------

At 69.8% the global route of r21b overflowed beside the upper bank of lane 3:

::

  [WARNING GRT-9012] 25% of the die asks for more than detailed routing can fill, up to 308% near (50.2, 87.8) um.
  [WARNING GRT-1285] 2167 nets must cross the edge of the area from (0.0, 93.5) to (50.2, 133.4) um, but at these
  settings the router counts 1551 tracks across it

The south band, under the banks, lost 8.5% of its area to the smaller outline while its logic grew by
about as much, and the placer moved cells of admission and of the beat scheduler into the bank
channels, which allowed 60% logic: 32 cells of ``u_admit`` and 29 of ``u_tx`` sat in a 20 x 17 um
window at that bank's pin edge, and their wires had to leave the channel over the banks. At 45%
(r21c) the overflow rose to 420% at the same place; its cause was not read further. At 30% (r21) the
channels hold little more than the lane muxes and their hold buffers, and the partition routes with
no violation.

=====  ======================  ======================  =================  ===================
run    outline                 bank channels           global route       routed repair
=====  ======================  ======================  =================  ===================
r21a   218.05 x 137.16, 66.0%  60%                     no overflow        setup +5.6, hold
                                                                          +10.1 ps
r21b   212.22 x 133.38, 69.8%  60%                     308% at lane 3     stopped
r21c   212.22 x 133.38, 69.8%  45%                     420% at lane 3     stopped
r21    212.22 x 133.38, 69.8%  30%                     no overflow        setup +15.3, hold
                                                                          +10.1 ps
=====  ======================  ======================  =================  ===================

Results
-------

=================================  ==========================  ==========================
item                               r18 and r20                 r21 and r22
=================================  ==========================  ==========================
partition cells (synthesized)      73,456                      81,216
partition design area              19,583 um2                  20,813 um2
partition utilization (final)      70.6% of the core           75.0% of the core
partition routed repair            setup +7.2, hold +10.1 ps   setup +15.3, hold +10.1 ps
partition skew SS / FF             16.3 / 16.3 ps              14.5 / 18.9 ps
top routed repair                  setup +19.2, hold +10.1 ps  setup +46.2, hold +10.1 ps
top HB cells                       3,178                       1,827
top skew SS / FF (balance)         16.8 / 11.3 ps              14.8 / 9.8 ps
flat setup SS, functional          +7.2 ps                     +17.1 ps
flat hold FF, functional           +7.1 ps                     +6.9 ps
flat hold FF, shift                +8.1 ps                     +5.8 ps
router violations                  0, 0                        0, 0
=================================  ==========================  ==========================

The partition's balance met its tolerance in two rounds (31.3 and 29.2 ps before, 14.4 and 18.7 ps
after, its own count over the flip-flops). The top's balance left the partitions' registers within
+0.5 to +4.2 ps of the top's at SS and +2.4 to +15.6 ps at FF. Flat timing is that of
``make flat-timing`` on the final layouts.

The routed repair of the partition put an inverter pair with a ``CKINVDCx20`` on scan chain 5. The
scan shift simulation compared every bit right, but the chain trace stopped at the clock inverter,
which it did not count as an inverter, and failed the chain at both levels; the trace now counts it.
