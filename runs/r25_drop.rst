The top's drop and the input ports' reference (runs r25a to r25f)
=================================================================

On r24 the top's whole sign-off passed every check but ``ir``: VDD 2.88% at ``u_port3`` (18.1 mV)
against the top's share of 2.5%, VSS 1.84% (run record "Outline at 66% for the repaired
partition"). With the partition's own 0.41%, VDD dropped 3.29% against the 3% of the requirements.
The drop at each partition's node followed the distance from its centre to the nearest VDD bump
column (13.2 and 13.3 mV at 4.9 and 6.5 um, 17.0 and 18.1 mV at 19.3 and 17.7 um): sign-off feeds a
partition at points of its M6 supply pins, and over the partitions the top's M7 grid put a VSS strap
over each centre and the nearest VDD straps 2.7 um away. The bumps are the chip's, 50 um apart for
each rail, and the die area limit leaves no room to move the partitions against them, so the grid is
what the block changes.

Trial r24c built the top with the partitions' M7 grid at 2.7 um instead of 5.4 um (a strap of each
rail within 1.35 um of any point). Sign-off's solver read VDD 2.26% and VSS 1.73% on its layout, but
flat timing missed setup at SS by 6.4 ps on 57 ``rx0`` inputs of ``u_port0`` while the top's routed
repair met it by 0.9 ps. Runs r25a to r25f keep that grid and mend what it exposed. No RTL,
constraint file or partition setting changed; every run was built at 8 threads on r23's partition.

Inputs against the flat reference
---------------------------------

The constraints time each port from the register nearest the mean clock arrival. Flat timing and
sign-off read the layout flat, so their reference is a partition register; the top's session sees
the partitions through their views and takes one of its own registers. The routed clock balance
brings each partition's mean register arrival to that of the top's flip-flops within a few ps to a
few tens of ps (on r24 the partitions' mean lay 13.6 ps after the top's at FF). On r24's layout the
flat reference, taken at the partitions' mean, lay 5.6 ps later than the session's reference at SS
taken late, and 9.3 ps (SS) and 15.2 ps (FF) later taken early. The top's session therefore saw the
inputs' setup a few ps better than flat timing, and their hold worse.

The worst ``rx0`` path of r24c ran from the port through its port buffer, an HB4 cell of 109 ps at
SS, and three HB3 cells of the partition's own input hold margin (263 ps) to
``u_rx.pin_beat[536]``. The HB4 cell was already on the routing stage's layout: the hold repairs
before routing had put it there against the top's own reference, and no later step took it out.

Two changes to the routed repair (``flow/port_reference.tcl``, ``flow/eco.tcl``):

- Each pass moves the input delays of the core clock to the flat reference. It reads them back from
  its own copy of the constraints, keeps each reference pin, and moves the maximum by the difference
  of the late arrivals at SS between the partitions' mean register (their pins' arrivals and the
  views' tables) and that pin, the minimum by the smaller of the differences of the early arrivals at
  SS and FF. The outputs keep their handling of r24.
- The first pass takes out, after the clock balance, every hold buffer that serves one input port
  alone, as it did for output ports.

r25a took out only the hold buffers behind an input's port buffer. The routed repair met setup by
1.5 ps and flat timing missed it at SS by 1.8 ps on 5 ``rx0`` inputs of ``u_port0``, each behind an
HB4 cell (108 ps at SS) that stood on the port's own net, ahead of its port buffer. r25b takes those
out too: 926 hold buffers came out after the clock balance (675 on r25a). Its routed repair met
setup by 8.9 ps and hold by 10.1 ps, flat timing gave setup +8.2 ps (SS), hold +6.6 ps (FF) and
shift-mode hold +7.1 ps (FF), and sign-off's ``ir`` alone on its layout read VDD 2.26% and VSS
1.73%, both at ``u_port3``.

The clock balance on the new grid
---------------------------------

On r25b the layout report failed the partitions' insertion: ``u_port0``'s registers lay 21.2 ps (SS)
and 23.3 ps (FF) after the top's flip-flops, against 20 ps. The balance sizes the buffers that feed a
partition's clock pin alone, and ``u_port0``'s leaf was already at the largest size; above it a BUFx4
fed both that leaf and a branch of the top's flip-flops, and the tree's own sizing passes such shared
buffers by. The grid changed the tree that the tree builder made: on r24 the same leaf started at
BUFx8 and had room to grow.

========  ===================================================  ==============================  ==========
run       change to the balance                                after the balance               kept
========  ===================================================  ==============================  ==========
r25c      aim moved later while a partition stays more than    flip-flop skew 29 ps (SS)       no,
          12 ps late                                           after five rounds               stopped
r25d      the shared buffer above a late partition sized for   ``u_port0`` +5.8 / +17.9 ps,    no
          it                                                   skew 23.7 ps (SS)
r25e      r25d with eight rounds                               skew 18 to 31 ps (SS) in        no,
                                                               rounds four to six              stopped
r25f      a partition still more than 10 ps late at both       partitions within 8.0 (SS)      yes
          corners moves one level up the tree, onto the net    and 11.8 ps (FF), skew 13.6
          that feeds the shared buffer                         and 14.2 ps
========  ===================================================  ==============================  ==========

Figures after the balance are the layout report's where the run was completed (r25d, r25f) and the
balance's own report otherwise. A later aim moves the top's flip-flops by cell delays, which grow
about twice as much at SS as at FF, while ``u_port0`` lay later at FF than at SS, so the aim could
not suit both corners. Sizing the shared buffer sped the top's branch beside it as well, and the
tree's own sizing did not bring that branch back within four rounds. On r25f ``u_port0`` moved in
the first round and ``u_port3`` in the second; each got a delay buffer ahead of its leaf and the
chain was sized to the aim (``flow/clock_eco.tcl``, ``balance_block_lift`` in the top's settings).

Results
-------

=================================  ==========================  ==========================
item                               r24                         r25f
=================================  ==========================  ==========================
routing stage, estimates           setup +10.8, hold +10.1 ps  setup -4.2, hold +9.8 ps
routed repair                      setup +15.3, hold +10.1 ps  setup +14.0, hold +10.1 ps
flat setup, SS                     +6.7 ps                     +8.3 ps
flat hold, FF                      +6.5 ps                     +4.5 ps
flat shift-mode hold, FF           +5.6 ps                     +6.2 ps
skew SS / FF                       11.9 / 10.9 ps              13.6 / 14.2 ps
partitions from the flip-flops     13.0 / 15.4 ps              8.0 / 11.8 ps
``aclk`` pair                      +1.0 / -3.2 ps              +2.4 / -0.2 ps
hold buffers                       3,350                       2,979
design area after routed repair    128,162 um2                 128,210 um2
=================================  ==========================  ==========================

r25f's routed repair reads setup with the inputs moved to the flat reference, which r24's did not;
its passes put back 1,986 hold buffers after the 926 came out. Both final netlists prove equivalent
to the RTL. The partition is unchanged: the landing check's build of commit 1659db2, on a clean
clone, gave r23's final DEF and r25f's byte for byte.

Drop
----

The top's whole sign-off on r25f reads VDD 2.26% (14.3 mV) and VSS 1.73% (10.9 mV), both at
``u_port3``, with each partition at the 181.2 mW of its own whole sign-off. With the partition's
0.41% and 0.46% the two levels drop 2.67% and 2.19% of the 3%. The worst node of each partition:

=========  ==================  ==================  ==================  ==================
partition  VDD on r24 (mV)     VDD on r25f (mV)    VSS on r24 (mV)     VSS on r25f (mV)
=========  ==================  ==================  ==================  ==================
u_port0    13.2                9.3                 8.3                 7.9
u_port1    17.0                13.3                10.2                9.8
u_port2    13.3                9.1                 7.9                 7.2
u_port3    18.1                14.3                11.6                10.9
=========  ==================  ==================  ==================  ==================

The drop still follows where the partitions stand against the bump columns, but each partition's
VDD figure fell by 3.8 to 4.2 mV.

Sign-off
--------

The whole sign-off of each level ended ``SIGNOFF PASS``: the partition's on r23 at commit f1acf89
(28 checks, figures as on r23), the top's on r25f at commit 1659db2 (29 checks; setup +9.5 ps, hold
+8.5 ps, 783.3 mW, coverage 99.6% and 99.0%, mutants 29 of 30 and 20 of 20). Excerpts stand in
``runs/signoff_ntb_port.txt`` and ``runs/signoff_ntb_top.txt``. The own checks and their cases
passed, 21 of 21, on these layouts.

Not run: the early drop of the top at the partitions' sign-off power, which stood in for the
sign-off item on r24 and was taken out of the own checks with the pending row.
