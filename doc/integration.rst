Integration notes
=================

Kidlingtone-NTB is handed over as ``ntb_top``, a hard block that serves four x16 ports of the switch.
The block measures 898.18 x 198.72 um (4.52:1), and each of its four ``ntb_port`` partitions
218.05 x 137.16 um (1.59:1). The partitions stand in a row along the south edge, 7.74 um apart,
facing the ports' transaction layers, and the switch core lies beyond the north edge. These notes
give what the chip must provide around the block and what software must keep to. The pins themselves
are specified in the interface specification. They describe the layouts of runs r23 (partition) and
r25f (top), whose sign-off the README gives. A figure that names no run is from those layouts.
Release 1.1 (commit a772f29, runs r18 and r20) and release 1.0 (commit 6880e07, runs r15 and r17)
had a smaller outline of 875.07 x 194.94 um with partitions of 212.22 x 133.38 um, the same pins in
the same order, and initial credits of 32 data slots for the posted and completion classes where
these layouts give 60.

The core stands 1.08 um inside the die on every side. Below the partitions a band of 16 rows
(4.32 um) holds a buffer for each south-edge port, and a north strip of 55 um holds the LUTs, the
translators, the egress registers and a second band of port buffers.

Placement and pins
------------------

Every signal pin stands on the edge that faces its partner, and the east edge has none. The counts
below are those of the final layout of run r25f, as its DEF gives them.

.. list-table::
   :header-rows: 1
   :widths: 8 8 54 30

   * - edge
     - pins
     - groups
     - layers
   * - north
     - 2,757
     - egress ``tx{p}_*`` (2,592), egress credits ``tx{p}_crd_*`` (100), partition scan chains
       ``scan_in[35:4]`` and ``scan_out[35:4]`` (64), ``clk``
     - M3 for the 2,048 ``tx{p}_data`` pins, M5 for the other 709
   * - south
     - 2,660
     - ingress ``rx{p}_*`` (2,576), credit return ``crd{p}_*`` (84)
     - M3 for 1,792 of the ``rx{p}_data`` pins, M5 for the other 868
   * - west
     - 133
     - AXI4-Lite ``s_axi_*`` (120), ``aclk``, ``rst_n``, ``aresetn``, ``test_mode``, ``scan_en``,
       ``scan_in[3:0]``, ``scan_out[3:0]``
     - M4

The pins of port ``p`` and the scan pins of partition ``p`` stand over that partition, in port order
from west to east, and ``clk`` stands at the centre of the north edge. The supplies are the M9 straps
(see Power). Each partition has 795 pins on its north edge and 665 on its south edge, on M3 and M5,
with its supplies on its M6 straps. They are internal to the block.

.. list-table::
   :header-rows: 1
   :widths: 28 10 42 20

   * - group
     - edge
     - partner
     - input or output delay
   * - ``rx{p}_*``, ``crd{p}_*``
     - south
     - transaction layer of port ``p``
     - 350 ps
   * - ``tx{p}_*``, ``tx{p}_crd_*``
     - north
     - switch core, above partition ``p``
     - 435 ps
   * - ``s_axi_*``
     - west
     - configuration master on ``aclk``
     - 780 ps
   * - ``test_mode``, ``scan_en``, ``scan_in``, ``scan_out``
     - west, north
     - tester and test control
     - 30% of the period
   * - ``clk``
     - north
     - clock generator
     -
   * - ``aclk``, ``rst_n``, ``aresetn``
     - west
     - clock generator and reset control
     -

The delays are the budgets that the block was closed against, at SS, 0.63 V and 100 C with OCV. They
count from the mean clock arrival at the block's registers, not from the clock pin, so the partners'
clocks must be balanced to the block's registers (see Clocks). The top routes signals on M1 to M7,
and M8 and M9 carry power only.

Clocks
------

The block takes two clocks from the switch's clock generator. Both were timed at SS, 0.63 V and
100 C, and for hold also at FF, with 26 ps of setup and 8 ps of hold uncertainty.

=========  =========  ===========  ============  ==============================================
clock      frequency  period       pin           drives
=========  =========  ===========  ============  ==============================================
``clk``    1.15 GHz   869.565 ps   north centre  partitions, LUTs, translators, egress registers
``aclk``   575 MHz    1,739.13 ps  west          AXI4-Lite slave
=========  =========  ===========  ============  ==============================================

The generator must make ``aclk`` by dividing ``clk`` by two and deliver both with their rising edges
aligned at the block's pins to within 20 ps. Paths between the two clocks are single-cycle paths
without synchronizers, and the constraints add those 20 ps to their uncertainty (46 ps for setup,
28 ps for hold). A generator that cannot hold the pair within 20 ps calls for the block to be timed
again with its figure.

Inside the block the top's registers are clocked at a mean of 692.5 ps after the ``clk`` pin at SS
and 374.2 ps at FF, and the ``aclk`` registers at 697.1 ps and 375.2 ps after the ``aclk`` pin, midway
between early and late (hand-off views of ``make handoff``). The partitions' registers lie within
8.0 ps (SS) and 11.8 ps (FF) of the top's own (layout report), on average 3.6 ps earlier at SS and
9.5 ps later at FF. The port budgets count from the mean arrival of every register of the block, so
the chip's clock tree must feed each clock pin of the block that much ahead of its partners'
registers, or take the difference out of the partners' budgets. The hand-off constraints give the
arrival of each corner as a number, but that number is the mean of the top's own registers: the
partitions', which the sign-off counts too, are left out, so the hand-off files count the budgets
from about 9 ps earlier at FF, and about 3 ps later at SS, than the sign-off does. The ``aclk``
registers sit 2.4 ps (SS) and -0.2 ps (FF) from the ``clk`` registers' late mean (layout report).

In scan shift mode (``test_mode`` and ``scan_en`` high) the tester drives the 100 MHz scan clock into
both clock pins, and the whole block shifts on it (see Test).

Resets
------

Both resets are active low and may be asserted asynchronously. Each is synchronized inside the block
in its own clock domain.

=============  ===================================  ================================================
reset          minimum length                       effect
=============  ===================================  ================================================
``rst_n``      16 ``clk`` cycles                    clears the core, every queue and the port
                                                    registers, and drops both credit interfaces
``aresetn``    8 ``aclk`` cycles (16 ``clk``)       clears the AXI4-Lite slave only
=============  ===================================  ================================================

The clocks must run throughout a reset, because every register is reset synchronously. The two resets
can be asserted and released in any order. The core reset reaches each partition's logic three
registers after its synchronizer, well inside the 16-cycle minimum. While the core is in reset the
AXI4-Lite slave takes no address, so not even ``ID`` and ``STATUS`` can be read. The LUTs keep their
contents through a core reset, while the port registers, windows and quotas return to their reset
values and must be programmed again.

In functional mode each reset pin drives only the first stage of its synchronizer. The constraints
bound that wire to one ``clk`` period from the pin and time no hold on it, so the chip's reset control
needs no timing relation to either clock. At these minimum lengths, alone and together, no control output of the
block is unknown after a reset, on the RTL and on the final netlists (four-state reset simulation,
landing check of commit f5d2250).

Test
----

==============  =============  ===========  ===============================================
mode            ``test_mode``  ``scan_en``  clocks and resets
==============  =============  ===========  ===============================================
functional      0              0            ``clk`` and ``aclk`` at speed
scan shift      1              1            100 MHz scan clock on both clock pins, ``rst_n``
                                            and ``aresetn`` held high
==============  =============  ===========  ===============================================

``test_mode`` and ``scan_en`` must be held low in functional operation, because ``test_mode`` bypasses
the reset synchronizers. The block has 36 scan chains. Chains 0 to 3 are the top's own, with their
pins on the west edge, and chains ``4+8p`` to ``4+8p+7`` run through partition ``p``, with their pins
on the north edge above it. The tester drives and samples every pin with 30% of the scan period
outside the block.

=========================  ======  ================
chains                     stages  scan output
=========================  ======  ================
0 to 2                     2,350   as shifted in
3 (``aclk`` registers)     17      inverted
4 to 34, even-numbered     2,220   as shifted in
5 to 35, odd-numbered      2,221   inverted
=========================  ======  ================

Every chain shifted at its length in the scan shift simulation of the release sign-off build. A
chain of odd length inverts, because every stage passes its inverted output to the next. Shift timing
meets hold by 8.1 ps at FF flat across both levels.

Host domains
------------

Each port tracks 8 host domains, 0 to 7, although the domain field is 4 bits wide. Windows,
quotas and egress credit counters exist for these 8 only. A completion whose requester ID names domain
8 to 15 is discarded and counted, and credits that the switch core gives for those domains are
ignored.

Credit interfaces
-----------------

The transaction layer of each port must:

- Send a TLP only when it holds one header credit and ``ceil(payload bytes / 64)`` data credits of the
  TLP's class, counting in the block's units of one header entry and one 64-byte slot.
- Discard its credit counts and send nothing while ``crd{p}_active`` is low, and take the initial
  credits as ordinary returns once it is high.
- Strip TLP prefixes and digests, and send every TLP with the beat count that its header gives.
- Keep Max_Payload_Size at 512 bytes or less, since a longer TLP is discarded as malformed.

The initial credits are 16 header credits for each class, 60 data credits for posted and completion
TLPs, and 8 for non-posted TLPs. They sustain the full rate, with TLPs of up to 512 bytes to every
domain, while the transaction layer's own part of the credit round trip, from a return on ``crd{p}``
to the first beat that uses it, stays within about 25 cycles.

The switch core must:

- Give credits on ``tx{p}_crd`` only while ``tx{p}_crd_active`` is high, sending its initial credits for
  every domain and class after it rises, and again after every fall and rise.
- On a fall of ``tx{p}_crd_active``, discard its count of credits given and any TLP that was cut short.
- Never have more than 255 header or 1023 data credits of one domain and class outstanding.
- Take every beat on ``tx{p}``, including up to 8 beats after it drops ``tx{p}_ready``, so it needs
  room for 8 beats of 64 bytes behind its ready signal.

A domain is contained and its traffic is dropped when any one of its queues waits for egress credits
longer than the containment timeout (4,096 cycles after reset), even while its other queues flow. A
stall of ``tx{p}_ready`` across the whole port does not count towards the timeout.

Power
-----

The block's supply pins are its M9 straps, 2.0 um wide and running the full height of the core, a
strap of each rail every 6.4 um across the whole width (140 ``VDD`` and 140 ``VSS`` straps).
The first ``VDD`` strap lies at x = 5.28 um and the first ``VSS`` strap at x = 2.08 um. M8 straps of the
same width and pitch run across them, and through M7 the mesh feeds the top's grid and each
partition's M6 straps. The chip connects to the M9 straps only.

The block is fed from the chip's bump array. The analysis assumes a bump for each rail every 50 um in both
directions, with 16 um pads, 72 pads a rail, and models each bump as the points where the M9 straps
of its rail cross under its pad. The chip's bump map must match that pitch or be denser. Since a pad
spans two or three straps of its rail, the bumps can fall anywhere along the straps.

The 3% static drop allowed on each rail is shared between the levels, because their drops add:

=========  ======  =========  ==================================  ========================
level      share   at 0.63 V  measured at sign-off (VDD, VSS)      run
=========  ======  =========  ==================================  ========================
partition  0.5%    3.2 mV     0.41%, 0.46%                        r23, 181.2 mW a partition
top        2.5%    15.8 mV    2.26%, 1.73%                        r25f, 783.3 mW in all
=========  ======  =========  ==================================  ========================

The two shares take the whole 3%, so the chip must hold each rail at the block's M9 straps, under
every bump, at its full value (0.63 V at SS). The drop of the package and of the chip's own grid
above the bumps is outside the block's 3% and comes out of the chip's own budget. Added worst to
worst, the sign-off figures give 2.67% on ``VDD`` and 2.19% on ``VSS``. The worst node of both rails
is where ``u_port3`` takes its current, 14.3 and 10.9 mV; the figures follow where the partitions
stand against the bump columns, between 9.1 and 14.3 mV on ``VDD`` (run record "The top's drop and
the input ports' reference"). Over the partitions the top's M7 straps run a pair every 2.7 um. The
figures hold for bump columns where the analysis puts them, ``VDD`` from x = 5.28 um and ``VSS``
from x = 2.08 um, every 50 um (plan, IR drop); for a bump map whose columns stand elsewhere against
the partitions the top's drop was not analysed.

The power is that of the bench's sustained workload at SS. For the analysis each 128 x 64, 256 x 64
and 256 x 32 macro draws 2.5 mW and each 256 x 128 macro 4 mW, on top of the power that the SRAMs'
typical Liberty gives them, so the SRAM power is counted twice and the drops are estimates.

Estimates
---------

The SRAMs are the kit's example macros, whose timing and power views are typical only. The constraints
derate their delays by 10% each way and their setup and hold checks by 10% at SS and FF. These
figures rest on those views and are estimates:

- the timing of every path into or out of an SRAM, such as the LUT read of the translators (218 ps, or
  240 ps with the derate), the header macro and link register file of each partition, and the data
  banks' reads towards the egress registers;
- the slack of both levels' sign-off and of the flat timing wherever the worst path passes an SRAM;
- the SRAM power, and with it the total power and the drops given under Power.

Software rules
--------------

The registers are listed in the interface specification. Software must keep to the following rules,
which the block does not check:

- The header quotas of all domains plus 48, and the data quotas plus 128, must each stay within 256.
  Otherwise TLPs wait at admission for space.
- A quota is lowered only while its domain is contained or idle. Raising it is always safe.
- A window is disabled before its base or size changes, and it is not resized while TLPs that hit it
  are queued, because the segment size of the rewrite is read when the TLP leaves.
- Windows used by 3DW requests lie below 4 GB and translate below 4 GB, since the rewrite keeps the
  3DW format.
- A contained domain is released only once its queues have drained. A release that finds them busy
  is ignored, so software repeats it until the status bit clears.
- ``PROXY_BUS[d]`` holds the bus number under which the bridge appears to destination host ``d``. The
  requester-ID LUT entry ``{source domain, requester slot}`` holds the proxy device and function, which
  must equal that same index, and the original requester ID. Both are written after power-up and
  before traffic uses them, because the LUTs have no reset.
- Every write to a 64-bit entry writes the low word first and the high word second. Writes must use
  all four byte strobes.
- An access that gets SLVERR while the core was in reset did not take effect, and a LUT write that got
  it is written again.

Hand-off views
--------------

``make handoff`` writes the views of both levels from their final layouts, those of ``ntb_top`` into
``build/handoff/ntb_top`` and those of ``ntb_port`` into ``build/handoff/ntb_port``. The chip places
``ntb_top``. The partition's layout is already merged into the top's GDS, so its views are needed
only to read the top's netlist and to time across the levels. The run records say which run the
layouts come from and whether that run signed off. The release call of 1.0 built these views from a
clean clone of 6880e07, and its ``handoff`` check passed.

============================  ======================================================================
file                          content
============================  ======================================================================
``LEVEL.gds``                 merged layout, top cell ``LEVEL``
``LEVEL.lef``                 abstract with the pins, and every layer in use blocked over the outline
``LEVEL.CORNER.lib``          timing model on the extracted wires, at the slow, typical and fast
                              corners
``LEVEL.v``                   final netlist with the scan chains stitched
``LEVEL.CORNER.spef``         extracted parasitics, one file for each corner
``LEVEL.MODE.CORNER.sdc``     constraints for each mode (``func``, ``scan_shift``) at each corner
``README.txt``                the views, the clock arrivals in the constraints and the read checks
``manifest.txt``              size and SHA-256 of every other file
============================  ======================================================================

Each timing model is written in a layout session that holds its corner alone, because with several
corners loaded the fast model takes the slow delays. It is written from the functional constraints
without their driving cells, which would add the input driver's delay to every arc.

The project's constraints count each port budget from the mean clock arrival at the level's registers, which
the sign-off helper looks up on the layout when the file is read. The hand-off constraints must
stand alone, so that arrival is measured on the extracted final layout and written into them as a
number. There is one file for each mode and corner, and every port delay in it counts from the
clock port. Each file is read in a fresh session on the hand-off netlist, and a message from that
reading fails ``make handoff``. ``make handoff-case`` shows that the check fails on a file that
sources the helper.

The SRAMs are the kit's example macros. They have no layout and are written to the GDS as empty
cells, which the chip replaces. Every arc and check of the timing models that passes an SRAM rests
on its typical-only view and is an estimate (see Estimates).
