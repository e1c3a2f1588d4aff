Partition clock skew: trials p18a to p18g
=========================================

The partition's skew stays at 48.5 ps (SS) and 30.5 ps (FF) on run r15 against the plan's 20 ps
budget. Seven more trials were run on copies of the checkout at commit 6880e07. The first four ran the
whole partition flow from the floorplan at 4 threads with one setting changed, and none reached
the budget. The fifth, p18e, changed the routed repair stage only and reached it (17.5 ps and
16.0 ps); it was not adopted in release 1.0 (below). The sixth, p18f, ran the same change in one
pass and stopped in the routed repair; the seventh, p18g, kept two passes with a faster balance and
reached 16.3 ps and 16.2 ps. The figures come from the layout report's clock section, run on each trial's
database on extracted wires, one corner a session.

Where the spread comes from
---------------------------

On r15 the registers' late arrivals spread over 16.3 ps at the clock-tree stage on placement
estimates and 47.8 ps on the extracted wires of the routed layout. Almost all of it lies above the
leaf buffers: the arrivals at the 864 leaf buffers spread over 45.5 ps at SS, while the leaf nets
themselves add 0.2 to 13.2 ps. The difference between extraction and estimate grows with depth in
the tree, from -1 ps at the root buffer to -20 ps and +20 ps at the last level above the leaves,
and a branch inherits its parent's error. The tree builder foretells this: its report on r15 says
that routing may add 28.8 ps to the 15.5 ps that it built.

On the clock balance of trial p17 (21.0 ps SS, 22.1 ps FF), the FF spread is set by one leaf net,
``clkbuf_leaf_4__019008_`` behind the admission hold gate: five of its 21 registers lie 37 um
south of the buffer and the other sixteen, and reach 225.1 ps against 218 ps for the rest. The
tree builder made that cluster: 84 registers lie more than 30 um from their leaf buffer at the
clock-tree stage, 97 after routing. At SS the earliest leaf (``clkbuf_leaf_23__019008_``, 389.2 ps)
lies 2.5 ps before the next, inside the balance's 4 ps tolerance.

Trials
------

=======  ===================================================  ===============  ==============  ==============
trial    change against r15                                   tree at CTS      routed, SS/FF   after the
                                                              (builder's own)  (ps)            routed repair
=======  ===================================================  ===============  ==============  ==============
p18a     the kit's extraction rules for every estimate        41.0 ps,         55.0 / 43.6     54.7 / 43.5;
         (``set_extraction_rules_file``)                      1,015 leaves                     setup +14.2,
                                                                                               hold +10.1
p18b     ``-max_skew 20`` (the plan's budget, for 25) and     17.5 ps,         44.5 / 25.7     53.6 / 31.1;
         ``-sink_clustering_max_diameter 20``                 1,731 leaves                     setup +0.9,
                                                                                               hold +10.2
p18c     ``-max_skew 0`` and ``-sink_clustering_max_diameter  26.4 ps,         49.4 / 34.0     not run
         20``                                                 1,613 leaves
p18d     ``-max_skew 0``                                      34.6 ps,         56.5 / 44.9     not run
                                                              894 leaves
=======  ===================================================  ===============  ==============  ==============

r15 itself reads 47.8 / 30.6 ps after routing and 48.5 / 30.5 ps after the routed repair. In p18b
the routed repair added 9 ps at SS on the same earliest and latest registers. p18c and p18d were
stopped after routing, as they started worse than r15. A clock balance on the routed p18b layout
was started and stopped: with twice the leaf buffers, its first round had not ended after
eight minutes.

Findings
--------

- Estimates from the extraction rules do not help the tree builder: with them it builds a tree
  that it reads itself as 41 ps.
- Smaller sink clusters shorten the leaf nets and halve the FF spread after routing (25.7 ps), but
  the routed repair then widens it again, and the insertion delay rises by 30 ps.
- A budget of 0 (no skew on purpose) leaves the tree less even, not more.
- The fix that the figures point to is on the routed layout: the clock balance of p17, with the
  stray registers of a leaf net moved to the nearest leaf buffer behind the same gate. Trial p18e
  below tried it.

Trial p18e: stray registers and the clock balance
-------------------------------------------------

The change (``runs/p18e_clock_balance.patch``, for ``git apply`` on the release commit) adds a step
to the clock balance of the first routed repair pass and turns the balance on for the partition
(4 rounds, 4 ps tolerance, 60 ps slew limit). Before the rounds, every register farther than 20 um
from its leaf buffer moves to the nearest leaf buffer behind the same clock gate (or the same free
tree) that lies within 20 um and drives at most 40 pins; the SRAMs stay, since their clock pins sit
at their edge. The moved nets lose their wires and are routed again, and the wires are extracted
before the first round.

It ran at 4 threads on r15's routed layout: the step itself, routed and saved, and then the three
routed repair passes from that layout with the step in place (it found nothing more to move).

==============================================  ================  ================
state                                           skew SS (ps)      skew FF (ps)
==============================================  ================  ================
r15 routed                                      47.8              30.6
after 205 registers moved, routed again         53.2              29.8
after balance rounds 1 to 4 (cells resized)     19.3, 16.3, 17.4  16.3, 16.1, 16.6
                                                (rounds 2 to 4)   (rounds 2 to 4)
after the three routed repair passes            17.5              16.0
==============================================  ================  ================

The rounds resized 251, then fewer, then 19 and 8 cells. After the repair passes the partition
meets setup by 23.7 ps and hold by 10.1 ps in the functional mode on extracted wires (r15: 6.9 and
10.1 ps), the router reports no violation, and the layout report's skew rows pass at both corners
(earliest ``u_admit.hold_hdr[2]`` at SS and ``u_tx.tx_data[374]`` at FF). A first version that also
moved the SRAMs' clock pins, judged by the macros' centres, left 98.8 ps at SS and was corrected.
The first pass took 21 minutes, most of it in the balance's sizing trials, against under a minute
for r15's.

A second run, p18f, put the step and the rounds in one pass from r15's routed layout, as the patch
would run in the flow, and let an even sample of at most 64 sinks stand for a larger group in the
sizing trials. Its four rounds took 15 minutes instead of about 20 for the first round alone, and
reached 16.6 ps at SS and 17.3 ps at FF. The routed repair that follows then failed: the output
``tx_crd_valid``, which the pass gives a port buffer as on r15, was left open by the repair's
routing, every repair round was undone (setup -22.1 ps before them), and the placement check
stopped the stage. The cause was not found in this session; p18e, which routed and saved the moved
registers in a pass of its own, did not meet it.

A third run, p18g, at 8 threads, kept the two passes of p18e and the sampled groups of p18f: the
step in a pass of its own, routed and saved, then the three routed repair passes with the balance.
The rounds gave 25.2, 18.3, 16.3 and 16.3 ps at SS and 21.7, 16.2, 16.7 and 16.3 ps at FF, and the
first repair pass took 12 minutes. After the three passes the layout report's skew rows pass at
16.3 ps (SS) and 16.2 ps (FF); setup is met by 0.5 ps and hold by 10.1 ps in the functional mode,
and the router reports no violation. The step therefore belongs in a stage of its own between the
routing and the routed repair. ``runs/p18g_clock_balance.patch`` holds p18g's code and settings; it
ran the step through a separate script that reads the routed layout, extracts, sources the clock
balance with no rounds and saves the result, which the flow does not have yet.

It was not adopted in release 1.0: it changes the partition's layout, its views and so the top's,
and both whole sign-offs would have to run again on the new layouts, which did not fit beside the
release's own sign-off. The 8-thread run of the whole flow with the change, the top on the new
views, flat timing, the layout report and both whole sign-offs remain to be run. Its run time
would also add about 20 minutes to the landing check.
