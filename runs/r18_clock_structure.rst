Partition clock balance in the flow (runs r18 and r19)
======================================================

Run r18 is the partition built with the change of trial p18g in the flow, and run r19 the top built
on r18's views. No RTL changed. Both levels were built at 8 threads from the committed files: the
partition at commit 4b3ea07, the top at commit 24f0ad9 (the partition's inputs are the same at both).

Change
------

- A stage ``8_stray`` runs between the routing and the routed repair. Where a level sets a stray
  distance (the partition: 20 um), the stage extracts the routed wires, moves every register that
  lies farther than that from its leaf buffer to the nearest leaf buffer behind the same clock gate
  that lies within the distance and drives at most 40 pins, and routes the changed clock nets
  again. The SRAMs stay. The top sets no distance, and the stage passes its routed database on.
- The first pass of the routed repair balances the partition's clock on extracted wires, as the top
  has done since run r17: every buffer and clock gate of the tree is sized, from the root down,
  until the late mean of the sinks below it lies within 4 ps of the mean of the partition's
  flip-flops at SS and FF, in four rounds at most, with no sink over 60 ps of slew. A group of more
  than 64 sinks is stood for by an even sample of 64 in the sizing trials, which keeps a round near
  three minutes.
- The partition's routed repair keeps 5 ps of setup margin. Built first with none (run r18a), the
  partition met setup by 0.5 ps and its slow timing view asked the top for a minimum period of
  869.77 ps, against the 869.565 ps period: the view's minimum period comes from the worst register
  path without the clock reconvergence pessimism removal of the partition's own timing, and the
  top's sign-off timing check failed on it by 0.2 ps (a ``--only`` run of the top's timing checks).
- The top's clock balance keeps to 4 ps and four rounds, as the partition's. On r18a's views, with
  6 ps and three rounds, the top ended at 20.3 ps of skew at SS (layout report), its groups' means
  up to 12 ps apart.

The partition, stage by stage
-----------------------------

Skew over the partition's 17,782 flip-flops and SRAMs, late arrivals on extracted wires, one corner
a session (the layout report's clock section, run on each stage's database):

==============================================  ==================  ======================
stage of r18                                    skew SS, FF (ps)    time at 8 threads
==============================================  ==================  ======================
clock-tree stage (the builder's own estimate)   16.3                6 s
after routing                                   47.8, 30.6          3 min
after ``8_stray`` (205 registers moved)         53.2, 29.8          18 s
balance rounds 1 to 4 (251, 77, 21 and 13       25.2, 18.3, 16.3,   first repair pass,
cells resized; the balance's own count over     16.3; 21.7, 16.2,   15 min with the rounds
the flip-flops)                                 16.7, 16.3
after the three routed repair passes (final)    16.3, 16.3          
==============================================  ==================  ======================

The routing spreads the tree by the error of the placement estimates, which grows with depth
(run record "Partition clock skew: trials p18a to p18g"). Moving the stray registers first makes SS
worse on its own, since the nets that lose their far registers become early, but it removes the
spread inside leaf nets that sizing cannot reach; the rounds then bring every group to the mean.
At the end of r18, the earliest register at SS is ``u_admit.hold_hdr[2]`` and the latest
``u_queue.g_head[10].hdr[79]``; at FF ``u_tx.tx_data[374]`` and ``u_match.mts_data[185]``.

The partition meets setup by 7.2 ps and hold by 10.1 ps in the functional mode at the end of the
routed repair, with no router violation; its slow timing view asks for a minimum period of
863.09 ps. Its sign-off timing checks, run alone with ``--only`` on r18, passed every item.

The top
-------

The top was built again from its floorplan on r18's views. With the clock balance at 4 ps and
four rounds (run r19) its clock closes at both corners, but flat timing across both levels misses
setup at SS on egress outputs. Two more top builds on the same views tried the other way round; both
missed the skew bar and flat timing as well:

==========================================  ==============  ==============  ==================
top on r18's views                          top skew SS,    partition       flat setup at SS
                                            FF (ps)         insertion,      (worst, outputs)
                                                            worst SS, FF
==========================================  ==============  ==============  ==================
r19: balance 4 ps, four rounds              17.7, 13.0      9.2, 15.5       -26.0 ps, 183
trial: balance 6 ps, three rounds (r17's    20.3, 17.5      10.0, 16.2      -22.9 ps, 10
settings)
trial: as above, with the stray-register    21.0, 17.2      9.9, 16.2       -22.7 ps, 12
step at the top too (16 registers moved)
==========================================  ==============  ==============  ==================

On r18a's views (the partition without setup margin), r17's settings gave 20.3 and 17.5 ps of skew
and flat setup of +0.6 ps. The ``aclk`` pair stays within 2.5 ps in every build. In r19 the top's
``clk`` flip-flops reach a late mean of 693.0 ps at SS, and the partitions' registers lie within
-3.5 and +9.2 ps of the top's flip-flops at SS (layout report).

Every failing flat path runs from a translator's egress register (``u_xlate*.tx_hdr``,
``tx_data``) through three hold buffers of about 170 ps at SS to its output port. On r19 the first
routed repair pass put them in, whose hold checks run with the test controls free. The top's own
functional timing takes the port reference from a translator register (``u_xlate0.lookup_hdr[124]``
in the top's sign-off timing), whose clock path the launching registers share down to the
translators' branch, so its setup figure for the paths counts about 50 ps of pessimism removal. Flat timing takes a register inside a partition as the
reference (``u_port2`` on r19), which shares only the first buffer of the tree with the launch:
7.6 ps of pessimism removal. In each level's own timing every path meets setup and hold at both
corners (routed repair of r19: setup +13.5 ps, hold +12.0 ps). The flat miss stands in the pending
list; the cause lies in the hold repair of the egress outputs, not in the clock balance, whose
settings only move which outputs fail.

A fourth top build (trial r19c, r19's settings) skipped the hold repair in the first routed repair
pass, in which the top frees its test controls so that their trees' slew is repaired: with them
free, the pass's hold checks belong to neither mode. The first pass then left 80.6 ps of hold
misses, which the shift and functional passes repaired (hold +12.8 ps, setup +13.6 ps at the end),
and flat setup at SS improved to -12.4 ps on 14 outputs. The hold buffers on the worst outputs
(``u_xlate0.tx_hdr[62]``: an HB3 and an HB2, 170 ps at SS) were then put in by the shift-mode pass,
whose constraints give every output a hold check against the scan clock's port reference (a
``cfg_rsp_rdata`` register of the strip in the top's shift-mode sign-off timing). Where that
reference and the functional one differ in clock path from the translators' registers is the next
thing to measure; r19c was not adopted.

Times
-----

The partition's first routed repair pass, with the rounds, took about 15 minutes at 8 threads
(under a minute on r15), which lengthens the landing check by about as much.
