Port buffers on the north edge and the test trees (run r16)
===========================================================

Run r16 changes the top's layout only: the partition is the layout of run r15, unchanged. No RTL
changed. The top was built at 8 threads from commit 7ec8e70 (flow commits a9ecbb1 and 7ec8e70).

The north-edge ports
--------------------

The top's whole sign-off on r15 found 30 ports on the north edge that pass straight to a partition
pin with no cell of the top: 17 of the partitions' scan ports and 13 ``tx`` credit ports. At the
floorplan, 164 ports meet a partition pin with nothing between them: the 64 partition scan ports
and the 100 ``tx`` credit ports (``tx_crd_*``); the ``tx`` data ports already leave from the top's
egress registers. The floorplan now gives every port whose net joins only partition pins a fixed
BUFx2 of its own, the rx and crd ports in the band below the partitions as before, the north ones
in a band of 16 rows at the top of the strip, at the free site nearest the port. The floorplan
reports 2,660 south and 164 north.

The first build with them left each partition scan output with two drivers: the scan stitching,
which joins each partition chain end to its port where the netlist has not, took the end behind its
new buffer for a missing join and tied the partition pin to the port again. The stitching now takes
a chain end that reaches its port through the port's own buffer as joined (0 joins made, as on
r15), and the top's scan-shift simulation passes all 36 chains.

The test trees
--------------

An electrical check of a trial top (``signoff run --only electrical``, with its own output folder;
no sign-off) then read 0.41 ns of slew against 0.32 ns at ``u_port0/test_mode`` and at a buffer of
the same tree, behind an HB1xp67 that the routed repair had put there. The flow's own timing saw no
slew there at all: ``test_mode`` is held by case analysis in both modes, and a constant net has no
transition to time. The first pass of the routed repair already took the case analysis off
``scan_en`` for the same reason; it now takes it off ``test_mode`` as well. On the next trial the
electrical check passed every item, and its two pending rows were removed.

Trials that were not adopted
----------------------------

Flat timing on the r16 layout misses setup by 23.4 ps on 581 of the top's egress outputs. Flat, the
outputs' 30 % budget counts from the mean over every register; the top's registers sit 28 ps after
that mean and 24 to 39 ps after the partitions' registers at SS (8 to 18 ps at FF). The top alone
meets every budget. Built from the same placement inputs at 4 and at 8 threads, the clock-tree stage
of r15 and r16 gave the same trees each time; between the two runs the tree grew from 334-733 ps to
355-768 ps of latency (15,557 um of wire against 14,530), and the top's registers came about 20 ps
later against the partitions' clock pins.

- r16e: one BUFx4 before each partition's clock pin, added after the tree. The partitions' registers
  moved 43 ps later at SS and ended 6 to 19 ps after the top's; flat setup read -11.2 ps on 5
  endpoints, but the top alone ended the routed repair at -9.0 ps on partition-to-port paths. Not
  adopted.
- A clock-tree skew limit of 15 ps in place of 25 ps built the same tree (its skew was already
  15.7 ps by the builder's count). Not adopted.

The layout report's rows for the partitions' insertion (53.9 ps at SS, 24.8 ps at FF), the clock
pair (30.9 ps) and the top's skew (40.8 ps, 28.1 ps) and the flat-timing row stay pending with
these figures.

Results
-------

Routed repair of the top, extracted wires, at 8 threads: setup +4.6 ps (SS), hold +12.0 ps (FF),
design area 122,560 um2, no router violation. Early drop 0.29 % and 0.33 %, as on r15 (the grid did
not change). Floorplan check, scan shift (36 chains), flow check against the pending rows, layout
report and flat timing run from ``make`` on this layout; flat hold +10.1 ps.

Sign-off
--------

The partition's whole sign-off on its r15 layout, run again with its two unneeded pending rows
removed, ended SIGNOFF PASS (sign-off excerpt of the partition). Its layout inputs did not change in
r16: the stitching change reran the partition's stitching stage, whose database came out identical,
so no later stage of it reran.

The top's whole sign-off on r16 (-j 8, --record, started after the partition's had ended) ended
SIGNOFF PASS with 29 checks passing (sign-off excerpt of the top): setup slack +5.9 ps and hold
slack +15.7 ps at every corner and mode, electrical with no pin over its limit (worst slew 0.244 ns
against 0.32 ns), the drop 2.20 % and 2.08 % against 2.5 %, gate-level runs 22 of 22, DRC, LVS, the
mutants (29 of 30, 19 of 20), and levels on the partition's passing run.
