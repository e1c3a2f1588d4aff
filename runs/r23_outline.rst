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
