Release 1.1
===========

Release 1.1 of Kidlingtone-NTB is commit a772f29, with the layouts of runs r18 (``ntb_port``) and r20
(``ntb_top``). It is signed off under the release bars: the whole sign-off of each level ends
``SIGNOFF PASS`` with ``signoff run --release``, where no item may be open, and every own check and
its failing case pass with an empty pending list. The excerpt of the release sign-off is
``runs/release_signoff_1.1.txt``.

The release sign-off ran on a clean clone of the repository, in the steps of
``make signoff RELEASE=1`` (the excerpt gives the commands and times):

- The clone had built and signed off the partition of r18 at commit 4b3ea07 (release sign-off of
  r18 and r19). At commit 3b4fccf it built both levels again from the committed files: the
  partition's stages gave r18's final DEF, GDS, netlist and views byte for byte, and the top's gave
  r20. The partition's whole sign-off with the release bars is therefore that of r18, on the same
  layout and RTL.
- Commit a772f29 adds the recorded figures of r20, the bench's read case of finding R7 and
  documents to 3b4fccf, and changes no input of either layout. At a772f29 the top's whole sign-off
  ran with the release bars, beside every own check with an empty pending list. The partition's
  function checks (bench, coverage, mutants, gate-level simulation) ran again at a772f29 with
  ``--only``, so that its bench figures are those of the released bench.

Changes since 1.0
-----------------

- The partition's clock skew is closed by a stage that moves registers far from their leaf buffer
  and a clock balance on extracted wires in the first routed repair pass (run r18, run record
  "Partition clock balance in the flow").
- Flat timing across both levels is closed at the top's egress outputs: the top's hold repairs pad
  no end past the margin, and the hold buffers that serve an output port alone are taken out after
  the routed clock balance (run r20, run record "Hold buffers at the top's ports").
- The config run of the bench resets the core while an AXI read waits for its answer, which must
  be SLVERR (design review, R7).
- The RTL, the constraints and the sign-off configuration are those of 1.0.

What 1.1 contains
-----------------

- The RTL of ``ntb_port`` and ``ntb_top`` (``rtl/``), frozen since the run record "RTL freeze",
  with ``DOMAINS`` = 8.
- The testbench, reference model and unit benches (``tb/``, ``tests/``), and the two Murphi models
  (``formal/``).
- Constraints for the functional and scan shift modes of each level (``constraints/``).
- The technology set-up and its cell list (``tech/setup.tcl``, ``tech/cells.txt``, the script's
  output at the release commit).
- The flow that builds both levels to GDS (``flow/``, ``tools/``), which gives the final DEFs of r18
  and r20 byte for byte.
- The sign-off configuration with the specification's locked limits (``signoff/``).
- The hand-off views that ``make handoff`` writes for both levels (integration notes, Hand-off
  views); the release sign-off's ``handoff`` check passed on them.
- The Vt-mix reports of both levels (``runs/vt_mix_ntb_port.txt``, ``runs/vt_mix_ntb_top.txt``).
- The specification and plan, interface specification, integration notes, design review and test
  plan (``doc/``).

Figures
-------

From the release sign-off unless named otherwise. Timing figures are worst slacks on extracted wires
over every corner and mode; paths through the SRAMs rest on their typical-only views, so those
figures are estimates.

==========================  ==========================  ===========================================
figure                      partition ``ntb_port``      top ``ntb_top``
==========================  ==========================  ===========================================
setup slack                 +16.6 ps                    +20.1 ps (flat, both levels: +7.2 ps)
hold slack                  +5.5 ps                     +6.7 ps (flat, both levels: +7.1 ps)
timed endpoints             75,741                      40,507
power                       180.1 mW                    779.2 mW with the four partitions
worst drop                  0.46 % (budget 0.5 %)       2.20 %, 13.9 mV (budget 2.5 %)
line, branch coverage       99.6 %, 98.9 %              99.7 %, 99.1 %
mutants caught, all         27 of 30 (90 %)             29 of 30 (96.7 %)
mutants caught, control     18 of 20 (90 %)             19 of 20 (95 %)
cells                       73,456 synthesized          16,746 of its own, 309,039 over both levels
die                         212.22 x 133.38 um          875.07 x 194.94 um (170,586 um2)
clock skew (layout report)  16.3 ps SS, 16.3 ps FF      16.8 ps SS, 11.2 ps FF
``aclk`` pair                                           +0.9 ps SS, -1.9 ps FF
partition insertion                                     9.7 ps SS, 15.8 ps FF
Vt                          no SLVT, LVT 8.9 %          no SLVT, LVT 8.0 %
==========================  ==========================  ===========================================

The Vt shares are of the logic cells, fill, decap and tap cells apart. The bench's throughput is
2,342.8 Gb/s at egress and 2,342.7 Gb/s at ingress against the goal of 2,332 Gb/s, and one queue
alone runs at 3.00 cycles per TLP.

What is open
------------

- Five mutants of the partition's draw (20, 25, 27, 98, 99) and two of the top's (20, 110) survive;
  the test plan gives for each the argument why no pin of the top sees it, and the egress unit bench
  catches 99. The mutant checks pass their bars.
- The landing check takes 46 minutes against the 30 that CI aims at (README, Building).
