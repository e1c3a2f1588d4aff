Release 1.0
===========

Release 1.0 of Kidlingtone-NTB is commit 6880e07, with the layouts of runs r15 (``ntb_port``) and
r17 (``ntb_top``). Its release sign-off was one ``make signoff RELEASE=1`` on a clean clone of that
commit with an empty build folder (run release-1.0, 2026-12-25). The call synthesized and laid out
both levels from the committed files, ran the whole sign-off of the partition and then of the top
with the release bars (``signoff run --release``, where no item may be open), and ran every own
check and its failing case with an empty pending list. The excerpt of its output is the release
sign-off excerpt (``runs/release_1.0_signoff.txt``).

Release 1.0 is not signed off under the release bars. The call ended with all three of its steps
failed, for two causes, and every other check passed:

- The partition's sign-off ended ``SIGNOFF FAIL`` on ``record`` alone (28 checks passed). The
  recorded figures (``runs/signoff.csv``) lacked the bench figure
  ``bench_single_read_queue_cycles_per_tlp`` for the partition: the bench gained that figure with its
  uneven read-queue phase after the partition's last recorded run, and only the top's run had
  recorded it since. A bench-only sign-off run of the partition with ``--record`` has added it
  (commit 8a02044, value 3 cycles per TLP, the same as the top's).
- The top's sign-off ended ``SIGNOFF FAIL`` on ``levels`` alone (29 checks passed): that check
  needs the partition's run of the same call to say ``SIGNOFF PASS``, and it said ``SIGNOFF FAIL``.
- The own checks passed 19 of 20. The layout report failed on the partition's clock skew, 48.5 ps
  at SS and 30.5 ps at FF against the plan's 20 ps, which ``signoff/pending`` lists and the release
  bars do not let it cover. The sign-off's own clock checks pass at both levels.

Both levels ended ``SIGNOFF PASS`` in their last whole sign-off without the release bars: the
partition on r15 (sign-off excerpt of the partition) and the top on r17 (sign-off excerpt of the top).

Commits after 6880e07 add run records, reports and documents, renew the partition's recorded bench
figures, and widen the reasons in the pending list; none changes the RTL, the benches, the flow, the
constraints or the sign-off configuration.

What 1.0 contains
-----------------

- The RTL of ``ntb_port`` and ``ntb_top`` (``rtl/``), frozen since the run record "RTL freeze",
  with ``DOMAINS`` = 8.
- The testbench, reference model and unit benches (``tb/``, ``tests/``), and the two Murphi models
  (``formal/``).
- Constraints for the functional and scan shift modes of each level (``constraints/``).
- The technology set-up and its cell list (``tech/setup.tcl``, ``tech/cells.txt``; the list is the
  script's output at 6880e07, and the release build wrote the same list).
- The flow that builds both levels to GDS (``flow/``, ``tools/``). The release build gave the final
  DEFs of r15 and r17 byte for byte.
- The sign-off configuration with the specification's locked limits (``signoff/``).
- The hand-off views that ``make handoff`` writes for both levels: merged GDS, LEF, Liberty and SPEF
  at slow, typical and fast, the final netlist, and a stand-alone SDC for each mode and corner
  (integration notes, Hand-off views). The release call built them and its ``handoff`` check passed.
- The Vt-mix reports of both levels from the release build's final netlists, DEFs and GDS
  (``runs/vt_mix_ntb_port.txt``, ``runs/vt_mix_ntb_top.txt``, run release-1.0).
- The specification and plan, interface specification, integration notes, design review and test
  plan (``doc/``).

Figures
-------

From the release call's sign-off runs unless named otherwise. Timing figures are worst slacks on
extracted wires over every corner and mode; paths through the SRAMs rest on their typical-only
views, so those figures are estimates.

==========================  ==========================  ==============================================
figure                      partition ``ntb_port``      top ``ntb_top``
==========================  ==========================  ==============================================
setup slack                 +12.4 ps                    +35.8 ps (flat, both levels: +6.9 ps)
hold slack                  +6.8 ps                     +12.0 ps (flat, both levels: +9.7 ps)
timed endpoints             75,741                      40,507
power                       180.1 mW                    780.3 mW with the four partitions
worst drop                  0.46 % (budget 0.5 %)       2.20 %, 13.9 mV (budget 2.5 %)
line, branch coverage       99.6 %, 98.9 %              99.6 %, 99.0 %
mutants caught, all         27 of 30 (90 %)             29 of 30 (96.7 %)
mutants caught, control     18 of 20 (90 %)             19 of 20 (95 %)
cells                       73,456 synthesized          16,746 of its own, 309,039 over both levels
die                         212.22 x 133.38 um          875.07 x 194.94 um (170,586 um2)
                            (28,306 um2)
clock skew (layout report)  48.5 ps SS, 30.5 ps FF      13.3 ps SS, 12.9 ps FF
                            (open)
Vt                          no SLVT; LVT 8.8 % of       no SLVT; LVT 10.0 % of logic cells
                            logic cells
==========================  ==========================  ==============================================

Flat timing is the release call's own check across both levels, in both modes. The bench's
throughput is 2,342.8 Gb/s at egress and 2,342.7 Gb/s at ingress against the goal of
2,332 Gb/s, and one queue alone runs at 3.00 cycles per TLP. The release call took 225 minutes at
8 jobs and 8 layout threads.

What is open
------------

- The partition's clock skew against the plan's 20 ps (above). Trial p18e, on a copy of r15's
  routed layout, moved registers that lay more than 20 um from their leaf buffer to a nearer leaf
  behind the same clock gate and then balanced the tree on extracted wires: 17.5 ps at SS and
  16.0 ps at FF, with setup +23.7 ps and hold +10.1 ps (run record "Partition clock skew: trials p18a
  to p18g", with the change as a patch). It changes both levels' layouts, so it waits for the next
  release and its two whole sign-offs. Run in one pass (p18f), the routed repair after it left an
  output open; with the step in a pass of its own and a faster balance (p18g) it gave 16.3 ps and
  16.2 ps with setup +0.5 ps, so the step belongs in a stage of its own.
- The top's ``levels`` check, which needs the partition's sign-off of the same call to pass.
- Five mutants of the partition's draw (20, 25, 27, 98, 99) and two of the top's (20, 110) survive;
  the test plan gives for each the argument why no pin of the top sees it, and the egress unit bench
  catches 99.
- The AXI read of R7 during a core reset, which the bench does not check (design review).
- The landing check takes 43 minutes against the 30 aimed at; the sign-off's own mutant check of the
  top sets that time.
