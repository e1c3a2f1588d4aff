Kidlingtone-NTB
===============

Kidlingtone-NTB is the receive buffer of the non-transparent bridge in a 128-lane PCIe Gen5 fabric
switch. One block serves four x16 ports. Each port has a hardened partition, `ntb_port`, that takes
TLPs from the port's transaction layer, matches them against the address windows of up to `DOMAINS`
host domains, stores them in sixteen data banks and hands them on in PCIe order for each domain. The
top, `ntb_top`, places the four partitions in a row, holds the address and requester-ID translation
tables, rewrites each TLP's address and requester ID, and drives the egress to the switch core. The
process is ASAP7 with RVT and LVT cells only (no SLVT), at 1.15 GHz.

![Routed partition ntb_port](doc/images/ntb_port_route.png)

The specification is in `doc/` (start at `doc/plan.rst` and `doc/interface.rst`), the review of the
plan in `doc/design_review.rst`, the test plan in `doc/verification.rst`, and the run records in
`runs/`.

Status
------

The design is **not signed off**. Both levels are routed to GDS at full size, repaired on extracted
wires in both modes, and proved equal to the RTL, and the RTL is frozen (`runs/freeze.rst`). Run r15
(commits 178ce18 to a0a5c4b; the run record "Power grids and port buffers" in `runs/r15_grid.rst`)
gave both levels denser power grids and put a buffer of the top on each of the 2,660 ports that
pass to the partitions. The figures below are from the layouts of run r15 unless a row names
another run.

- Partition: the whole sign-off on r15 passed every check but `ir`, which failed only on its own
  pending row (the drop, 0.45 % on VDD and 0.46 % on VSS against 0.5 %, now passes, and the row is
  removed), and `record`, whose row stays until a run with `--record` lands in `runs/signoff.csv`
  (`runs/signoff_ntb_port.txt`). Gate-level runs (22 of 22), DRC, LVS, slack, electrical and the
  mutants (26 of 30, 17 of 20 in control logic) pass.
- Top: routed with the port-buffer band and met in timing (+1.2 ps setup, +15.0 ps hold after the
  routed repair). Its whole sign-off on r15 (`runs/signoff_ntb_top.txt`, with what had ended when
  this commit was made) passes slack at every corner and mode, gate-level runs (22 of 22), the drop
  (2.20 % and 2.08 % against 2.5 %, each partition counted at the 180.1 mW of its own run),
  equivalence, DRC, LVS, the bench and the mutants (29 of 30, 19 of 20 in control logic). It fails
  two electrical items, now pending: 30 north-edge ports that still pass straight to a partition,
  and two pins at 0.40 ns of slew against 0.32 ns; and levels, because the partition's whole run
  ended FAIL on its two unneeded rows.
- Closed: the specification and its review table, the two Murphi models (`make model`), the
  reference model and a self-checking bench whose eleven runs pass in the sign-off bench check,
  coverage (99.5% of lines, 98.2% of branches), the twelve unit benches, the whole RTL at full size
  (`DOMAINS` = 8), constraints for both modes, the technology set-up, both levels routed with no
  router violation and met in timing after the routed repair, equivalence of both final netlists,
  scan shift through every chain of both levels, the four-state reset simulation, the grant-to-egress
  latency and the Vt mix (no SLVT instance). A local run of the landing check on a clean clone of
  commit 8b23052 (empty HOME, 8 threads) passed 27 of 27 steps.
- Open (`signoff/pending`): flat timing across the levels misses by 11.7 ps and 7.0 ps on two of the
  partitions' scan outputs in the functional mode (each level alone meets it), the clock skew of both
  levels against the plan's 20 ps, the aclk/clk pair and the partitions' insertion at the top (layout
  report), and the rows of the top's sign-off that its r15 run has not yet cleared.
- The locked limits give the planned size as 126,000 cells for the partition and 56,000 for the top,
  twice the requirements' 63,000 and 28,000. The design is held to the requirements' figure, corrected
  to about 73,500 and 16,700 at 8 domains (`runs/s01_domains.rst`, `runs/freeze.rst`).
- Two mutants of the top's draw (20 and 110 in its r15 run) and seven of the partition's survive,
  and eight coverage points are unreached; the lists, with the cases that would reach them, are in
  `doc/verification.rst` and the sign-off excerpts.

The top, routed (four partitions in a row, LUTs and translators in the north strip):

![Routed top ntb_top](doc/images/ntb_top_route.png)

Targets and results
-------------------

Paths through the SRAMs rest on their typical-only views, so those figures are estimates. Timing
figures are worst slacks on extracted wires after the routed repair.

| target | specification | measured | run |
|---|---|---|---|
| core clock, partition | 1.15 GHz (869.565 ps) at SS 0.63 V 100 C, 26 ps setup and 8 ps hold uncertainty | setup +6.9 ps (SS), hold +10.1 ps (FF); sign-off slack passes at both corners and modes | r15 |
| core clock, top | as above, aclk 575 MHz synchronous | setup +1.2 ps (SS), hold +15.0 ps (FF) after the routed repair | r15 |
| flat timing, both levels | as above | setup -11.7 ps and -7.0 ps (SS) on two partition scan outputs in the functional mode (pending), hold +10.1 ps (FF); shift hold +10.1 ps | r15, `make flat-timing` |
| partition sign-off | SIGNOFF PASS | not signed off (whole run on r15): every check passes but ir, which failed only on its own pending row (drop 0.45 %, row since removed), and record | runs/signoff_ntb_port.txt |
| top sign-off | SIGNOFF PASS | not signed off (whole run on r15): 27 checks pass, slack, gatesim, ir, DRC, LVS and mutants among them; electrical fails on 30 north-edge ports without a buffer and 2 pins over the slew limit (pending), levels on the partition's run | runs/signoff_ntb_top.txt |
| throughput | 2,332 Gb/s per block (goal) | 2,342.8 Gb/s egress, 2,342.7 Gb/s ingress (bench workload) | bench |
| single-queue rate | one TLP every 3 cycles | 3.00 cycles per TLP (bench uneven) | bench |
| grant to egress | at most 7 cycles | 5 cycles for all 976 TLPs measured | `make latency-check` |
| tx_ready latency | at most 8 beats | at most 5 beats after a drop | bench |
| coverage | 90 % of lines and branches | 99.5 % of lines, 98.2 % of branches | sign-off coverage check |
| mutants | 85 % of 30, 70 % of 20 in control | top 96.7 %, 95 %; partition 86.7 %, 85 % (whole sign-off runs on r15) | sign-off mutant check |
| reset | no control output unknown after reset | none on the RTL or the final netlists | `make reset-sim` |
| scan | every chain shifts | 8 partition chains, 36 top chains, at their lengths | `make scan-shift` |
| cells | 63,000 per partition, 28,000 top (planned) | 73,456 per partition at DOMAINS 8, 16,746 top | `runs/freeze.rst` |
| SRAMs | 80 | 18 per partition, 8 at the top | layout |
| Vt | RVT and LVT only, no SLVT | no SLVT instance in any netlist, DEF or GDS; LVT 8.8 % of the partition's cells, 10.1 % at the top | r15, layout report |
| utilization | 66 % start in partitions | 70.5 % of the partition's core after the routed repair | r15, layout report |
| outline | partition 1.6:1, top about 4.5:1, channels at most 8 um | 212.22 x 133.38 um (1.59:1), 875.07 x 194.94 um (4.49:1) with the port-buffer band, 7.81 um | r15 |
| clock skew | 20 ps (plan's cycle budget) | partition 48.5 ps (SS), 30.5 ps (FF); top 45.4 ps, 37.5 ps (pending) | r15, layout report |
| layers | M1-M6 partition, M1-M7 top, M8/M9 power | as specified (floorplan check) | CI |
| router DRC | none | 0 at both levels | r15 |
| equivalence | final netlist equal to the RTL | proved at both levels (landing check at commit 8b23052; partition also in sign-off) | r15 |
| DRC, LVS | kit deck, no class beyond a stock block | pass at both levels | r15, sign-off |
| IR drop | 0.5 % partition, 2.5 % top | partition 0.45 % (VDD) and 0.46 % (VSS), top 2.20 % and 2.08 % with the partitions' power, both at sign-off | r15, sign-off `ir` |

Building
--------

The repository builds from its own checkout with the tools installed on the machine (see
`tools/README.rst` for which tool runs each step and their versions) and the ASAP7 platform of the
installed flow scripts. Results go to `build/`.

| command | what it does |
|---|---|
| `make tech` | technology set-up: RVT and LVT file lists, dont-use lists, `tech/cells.txt` |
| `make synth` | synthesis of both levels |
| `make place`, `make cts`, `make route`, `make eco`, `make final`, `make views` | layout stages of both levels to GDS, partition views for the top |
| `make floorplan-check`, `make flow-check` | the floorplan, scan and flow report checks |
| `make eqcheck-ntb_port`, `make eqcheck-ntb_top` | equivalence of the last netlists with the RTL |
| `make unit-benches`, `make reset-sim`, `make latency-check`, `make scan-shift` | unit benches, four-state reset simulation, grant-to-egress latency, scan shift through every chain |
| `make flat-timing`, `make layout-report`, `make ir-early` | flat timing across the levels, Vt mix, outline, channels, pins and clock report, early drop |
| `make early` | early sign-off on the placed levels |
| `make signoff` | whole sign-off of each level in turn, then every own check and its failing case |
| `make model` | the two Murphi models (needs Debian's `rumur`; outside CI) |
| `make ci` | the landing check, as `.ci/run` calls it |

Every own check has a `-case` target that passes only when the check fails on a bad input kept in
`tests/cases/`. A stage of the flow is redone when the content of its inputs changes, and synthesis
and layout run at 8 threads unless `SYNTH_THREADS` and `PNR_THREADS` say otherwise, since their
results depend on the count.

The test command is `make ci` (through `.ci/run`, which installs what it needs first). It prints one
PASS or FAIL line per step and ends with a line `N passed, N failed`.

Sign-off is the machine's `signoff` command, configured in `signoff/ntb_port.toml` and
`signoff/ntb_top.toml` with the specification's locked limits. Only `SIGNOFF PASS` is signed off.
Items not met yet are listed with their figures in `signoff/pending`.
