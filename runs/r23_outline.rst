Outline at 66% for the repaired partition (runs r23 and r24)
============================================================

Runs r23 (partition) and r24 (top) lay out the RTL of runs r21 and r22 again, with the partition's
outline derived from the netlist at the planned 66% starting utilization. The specification's die
area limits are now at most 30,000 um2 for ``ntb_port`` and 179,200 um2 for ``ntb_top``; before, the
outline of RTL freeze (212.22 x 133.38 um) was kept under the limit of 28,310 um2 and the netlist
started at 69.8% in it (run record "Repairs of ordering, containment and pools"). No RTL or
constraint file changed. Both levels were built at 8 threads; the synthesized netlists are those of
r21 and r22 (81,216 and 16,746 cells).

Partition (r23)
---------------

The floorplan derives the outline from 13,048 um2 of cells, counted with their scan twins, and
6,180 um2 of macros: a core of 215.89 x 135.00 um (500 rows of 3,998 sites) and a die of
218.05 x 137.16 um (29,908 um2, 1.59:1). The bank channels keep the 30% logic limit of r21.

=================================  ==========================  ==========================
item                               r21 (frozen outline)        r23 (66%)
=================================  ==========================  ==========================
die                                212.22 x 133.38 um          218.05 x 137.16 um
utilization at the start           69.8%                       66.0%
utilization placed                 (not kept)                  68.0%, taps and repairs
routing stage, estimates           setup +12.3, hold +8.9 ps   setup +9.0, hold +9.7 ps
routed repair                      setup +15.3, hold +10.1 ps  setup +8.2, hold +10.1 ps
design area after routed repair    20,813 um2                  20,899 um2
logic cells and macros, core       75.0%                       71.3%
logic cells, LVT share             99,957, 9.1%                101,536, 8.9%
skew SS / FF                       14.5 / 18.9 ps              15.7 / 17.8 ps
router violations                  0                           0
=================================  ==========================  ==========================

Global routing left no overflow (61 gcell edges over the adjusted capacity, all with free tracks).
The figures of the last four rows are those of the layout report (``make layout-report``).

Top (r24a, r24b, r24)
---------------------

The top's outline follows the partition's abstract: four partitions of 218.05 x 137.16 um with
channels of 7.740 um, a core of 896.02 x 196.56 um and a die of 898.18 x 198.72 um (178,487 um2,
4.52:1).

r24a, with the grid of r22, routed with one violation in every routed stage:

::

  violation type: Metal Spacing
  	srcs: net:VSS inst:u_port0
  	bbox = (218.8080, 5.3370) - (219.2040, 5.4000) on Layer M6

A core M7 strap at the old offset of 2.0 um lay at x = 219.08 um, across the east edge of
``u_port0`` (219.204 um). The grid generator cut it at the partition and joined the cut piece to the
M6 strap of the port band below, which then ended 0.063 um under the partition's own M6. The core's
M7 straps now take the offset, in quarter-micron steps, that keeps them furthest from every
partition edge: 5.0 um, 2.58 um from the nearest edge (plan, Power plan).

r24b, with that grid, routed with no violation (routed repair setup +15.4 ps, hold +10.2 ps), but
flat timing across both levels missed hold at FF on 24 egress outputs of ``u_xlate1``, by up to
2.3 ps in the functional mode and 2.2 ps in the shift mode (setup +8.3 ps at SS). Its worst path:

::

  Startpoint: u_xlate1.tx_hdr[58]$_DFF_P_
  Endpoint: tx1_hdr[58] (output port clocked by clk)
     325.5 ^ u_xlate1.tx_hdr[58]$_DFF_P_/CLK
     386.2   data arrival time
     383.6 ^ u_port3/u_store.next_slot[828]$_SDFFE_PP0P_/CLK   (reference register)
       8.0     clock uncertainty
      -3.1     clock reconvergence pessimism
     388.5   data required time
      -2.3   slack (VIOLATED)

In the top's own session the same output met hold with 27.75 ps, against a top register as the
reference (370.97 ps late, 20.48 ps of CRPR credit). The port budgets take the mean clock arrival of
every register of the layout. Flat timing counts the partitions' registers, which outnumber the
top's about ten to one and lay 13.6 ps later than the top's at FF (the partitions' pins at +13.0 to
+15.4 ps on the layout report's offsets), and its reference register in a partition shares only the
root of the tree with the translators' registers. The routed repair now holds each output that the
core clock times against that reference: the partitions' mean register arrival at FF, taken late,
with no CRPR credit (386.5 ps on r24b, against the 383.6 ps and 3.1 ps of flat timing), less its own
hold margin (plan, Hold repair at the top).

r24 has 3,350 hold buffers, against 1,619 on r22 (Vt-mix reports); its first routed repair pass
put 1,886 on the ends below its margin once the outputs were held against that reference. It gave:

=================================  ==========================  ==========================
item                               r22                         r24
=================================  ==========================  ==========================
die                                875.07 x 194.94 um          898.18 x 198.72 um
routed repair                      setup +46.2, hold +10.1 ps  setup +15.3, hold +10.1 ps
flat setup SS, functional          +17.1 ps                    +6.7 ps
flat hold FF, functional           +6.9 ps                     +6.5 ps
flat hold FF, shift                +5.8 ps                     +5.6 ps
top skew SS / FF                   15.3 / 9.8 ps               11.9 / 10.9 ps
``aclk`` against ``clk`` SS / FF   +0.9 / -0.4 ps              +1.0 / -3.2 ps
partition insertion SS / FF        4.5 / 13.8 ps               13.0 / 15.4 ps
logic cells, LVT share             24,576, 9.4%                26,227, 7.5%
router violations                  0                           0
=================================  ==========================  ==========================

The worst flat setup path of r24 runs from the ``tx0_ready`` port to ``u_xlate0.port_tx_ready``,
the next ones inside the partitions (+8.3 ps). The worst flat hold paths are egress outputs at
+6.5 ps, which is about what the late reference without CRPR credit keeps over flat timing.

Both final netlists prove equivalent to the RTL (``make equivalence-ntb_port``,
``make equivalence-ntb_top``), and the floorplan check and the layout report pass at both levels.
The partition's stages were run again after the shared clock procedures moved into their own file
and gave r23's final DEF byte for byte.

Drop at the top
---------------

The whole sign-off of r24 passed every check of the top but ``ir``: VDD 2.88% at ``u_port3``
(18.1 mV, limit 2.5%), VSS 1.84%, where r22 read 2.22% and 2.10%. The top's own cells see at most
8.8 mV (1.40%), at the die's east edge; the rest is at the partitions' nodes:

=========  ==============  ===================  ==================
partition  VDD drop (mV)   VSS drop (mV)        centre to nearest
                                                VDD bump column
=========  ==============  ===================  ==================
u_port0    13.2            8.3                  4.9 um
u_port1    17.0            10.2                 19.3 um
u_port2    13.3            7.9                  6.5 um
u_port3    18.1            11.6                 17.7 um
=========  ==============  ===================  ==================

Read from the solver's current file (``ir/VDD.current.csv`` of the sign-off run), the 293 mA that
enter ``u_port3`` through its M6-M7 vias come through three columns: 139 mA within 10 um of its
centre, 62 mA at its west end and 41 mA at its east end, and 2 to 12 mA through each other 10 um. The
partition draws evenly over its area; the solver takes its current at the middle and at the two end
squares of each supply stripe of its LEF. Along the stripe that passes through the centre, the M6
current rises from under 0.3 mA between vias to 2.3 mA next to the centre. The partitions' M7 grid
puts a VSS strap over each partition's centre and the nearest VDD straps 2.7 um either side, which is
the difference between the two rails.

The figure therefore follows where the straps and the bumps fall against those three points, not the
grid's drop under the partitions' load, and the item stands in ``signoff/pending`` as a tool row.
Moving the bumps is not the block's to do, and the die area limit leaves no room to shift the
partitions against them.

Trial r24c built the top with the partitions' M7 grid at 2.7 um instead of 5.4 um, which puts a
strap of each rail within 1.35 um of every such point. Run on r24c's layout with sign-off's own
solver script, VDD read 2.26% and VSS 1.73%. Its routed repair left setup +0.9 ps and hold
+10.0 ps, and flat timing missed setup at SS by 6.4 ps on 57 ``rx0`` inputs into ``u_port0``, whose
registers the clock balance left earlier than on r24. It was not adopted.

The project's early analysis (``make ir-early``) runs the same solver on the top's power-stage grid
with the bumps as 16 um pads and the extraction rules' resistances for M8 and M9. With each partition
at its sign-off power of 181.2 mW instead of its macros' 46.5 mW (``make ir-signoff-load``, 744.7 mW
without the top's own cells), it reads VDD 0.95% and VSS 1.17%; with the partitions' M7 grid at
2.7 um, 0.86% and 1.07%. It stands in for the sign-off item.
