Partition clock skew: trials p18a to p18d
=========================================

The partition's skew stays at 48.5 ps (SS) and 30.5 ps (FF) on run r15 against the plan's 20 ps
budget. Four more trials were run on copies of the checkout at commit 6880e07, each the whole
partition flow from the floorplan at 4 threads with one setting changed. None reached the budget,
and none was adopted. The figures come from the layout report's clock section, run on each trial's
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
  stray registers of a leaf net moved to the nearest leaf buffer behind the same gate and a tighter
  tolerance for the leaves. It has not been tried; adopting it needs the partition's and the top's
  whole sign-off again.
