RTL freeze
==========

The RTL is frozen as it stands since commit 9fe7250, the last change to ``rtl/``. The routed, repaired
and equivalent layouts of runs r11 to r13 at both levels were built from it, and the runs of this stage
(clock trees, input margins, routed repair in both modes) called for no RTL change. The four-state
reset simulation found no unknown control output after reset, and the grant-to-egress latency bench
measured 5 cycles against the 7 allowed, so neither asked for one either.

From here on a change to the RTL is an ECO: a patch and a script on the frozen database, with its own
sign-off configuration, as the requirements' sign-off section sets out.

Sizing
------

``DOMAINS`` is 8 (``ntb_pkg::DOMAINS_DEFAULT``), chosen in run s03 (``s01_domains.rst``).

============  =====================  ===========  ===========  ======  ===========================
level         cells after synthesis  flip-flops   clock gates  SRAMs   logic cells after layout
============  =====================  ===========  ===========  ======  ===========================
ntb_port      73,456                 17,764       50           18      94,155
ntb_top       16,746 (own)           7,067        20           8       34,199 (own)
whole block   310,570                78,123       220          80      410,819
============  =====================  ===========  ===========  ======  ===========================

Cells after layout count every logic cell of the final netlist, buffers, clock tree and hold cells
included, and leave out fill, decap and tap cells (layout report, run r13). The whole block counts the
partition four times.

Outline
-------

The partition's outline was sized for 66% starting utilization at 1.6:1, and the top's follows from
the row of four partitions and the north strip at that utilization (plan, Partition floorplan and
Top floorplan). The core stands 1.08 um inside the die on every side.

============  ====================  ===========  ====================  ===========  ============
level         die (um)              die (um2)    core (um)             core (um2)   aspect
============  ====================  ===========  ====================  ===========  ============
ntb_port      212.22 x 133.38       28,305.9     210.06 x 131.22       27,564.1     1.59 : 1
ntb_top       875.07 x 190.62       166,805.8    872.91 x 188.46       164,508.6    4.59 : 1
============  ====================  ===========  ====================  ===========  ============

The partition's SRAMs take 6,179.7 um2 of its core. At the top the four partitions and eight LUT
macros take 117,437.1 um2, and the channels between partitions are 7.81 um wide. After the routed
repair the partition's logic cells and macros fill 71.8% of its core (layout report, run r13).

Changes after the freeze
------------------------

Commit dca5e59 changed checks only: the bench takes credit returns once the reset has acted, and
each module's assertions start at its first reset (`runs/r14_trials.rst`). The assertions' start flag
drives no output, so synthesis removes it and the netlists stay as they were.

Run r15 changed the layouts and no RTL (`runs/r15_grid.rst`): the partition's and the top's M5 and
M6 straps are denser, the top's M8 and M9 mesh is made of 2.0 um straps a pair every 6.4 um, and
the top's partitions stand on a band of 16 rows that holds the port buffers. The partition's outline
is unchanged. The top's core grows by the band:

============  ====================  ===========  ====================  ===========  ============
level         die (um)              die (um2)    core (um)             core (um2)   aspect
============  ====================  ===========  ====================  ===========  ============
ntb_top       875.07 x 194.94       170,586.1    872.91 x 192.78       168,279.6    4.49 : 1
============  ====================  ===========  ====================  ===========  ============
