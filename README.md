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

Both levels are **signed off**: the machine's `signoff` command ended `SIGNOFF PASS` on the whole
run of each, the partition on the layout of run r15 (`runs/signoff_ntb_port.txt`) and the top on the
layout of run r16 (`runs/signoff_ntb_top.txt`), whose `levels` check read the partition's passing run.
Both levels are routed to GDS at full size, repaired on extracted wires in both modes and proved
equal to the RTL, and the RTL is frozen (run record "RTL freeze"). Run r16 (commits a9ecbb1 and
7ec8e70; run record "Port buffers on the north edge and the test trees") changed the top alone: a
fixed buffer for each of the 164 north-edge ports that met a partition pin with no cell of the top,
and the routed repair now times the `test_mode` tree, which sign-off had found at 0.41 ns of slew.
The figures below are from the partition of run r15 and the top of run r16 unless a row names
another run; this README's figures were written at commit 06be9b4.

- Partition (r15): `SIGNOFF PASS`, 27 checks; slack +12.4 ps setup and +6.8 ps hold at every corner
  and mode, drop 0.45 % (VDD) and 0.46 % (VSS) against 0.5 %, gate-level runs 22 of 22, DRC, LVS,
  mutants 26 of 30 and 17 of 20 in control logic.
- Top (r16): `SIGNOFF PASS`, 29 checks; slack +5.9 ps setup and +15.7 ps hold, drop 2.20 % and
  2.08 % against 2.5 % with each partition at its run's 180.1 mW, electrical with no pin over its
  limit (worst slew 0.244 ns against 0.32 ns), gate-level runs 22 of 22, DRC, LVS, mutants 29 of 30
  and 19 of 20.
- Closed: the specification and its review table, the two Murphi models (`make model`), the
  reference model and a self-checking bench whose eleven runs pass in the sign-off bench check,
  coverage (99.5% of lines, 98.2% of branches), the twelve unit benches, the whole RTL at full size
  (`DOMAINS` = 8), constraints for both modes, the technology set-up, both levels routed with no
  router violation, equivalence of both final netlists, scan shift through every chain of both
  levels, the four-state reset simulation, the grant-to-egress latency and the Vt mix (no SLVT
  instance). A local run of the landing check on a clean clone of commit f5d2250 (empty HOME, 8
  threads) passed 27 of 27 steps.
- Open (`signoff/pending`, the project's own checks; none is a sign-off item): flat timing across the
  levels misses setup by 23.4 ps on 581 of the top's egress outputs in the functional mode, whose
  budget flat counts from the mean over every register while the top's registers sit 24 to 39 ps
  after the partitions' (each level alone meets its budgets); the clock skew of both levels against
  the plan's 20 ps; the aclk/clk pair (30.9 ps) and the partitions' insertion at the top (53.9 ps at
  SS, 24.8 ps at FF). A buffer before each partition's clock pin (trial r16e) overshot and left the
  top 9 ps short, and was not adopted.
- The locked limits give the planned size as 126,000 cells for the partition and 56,000 for the top,
  twice the requirements' 63,000 and 28,000. The design is held to the requirements' figure, corrected
  to about 73,500 and 16,700 at 8 domains (run records "First synthesis and the choice of DOMAINS" and "RTL freeze"). This row stays in
  `signoff/pending` as `limits_cells`.
- Two mutants of the top's draw (20 and 110) and seven of the partition's survive, and eight coverage
  points are unreached; the lists, with the cases that would reach them, are in `doc/verification.rst`
  and the sign-off excerpts.

The top, routed (four partitions in a row, LUTs and translators in the north strip):

![Routed top ntb_top](doc/images/ntb_top_route.png)

Targets and results
-------------------

Paths through the SRAMs rest on their typical-only views, so those figures are estimates. Timing
figures are worst slacks on extracted wires after the routed repair.

| target | specification | measured | run |
|---|---|---|---|
| core clock, partition | 1.15 GHz (869.565 ps) at SS 0.63 V 100 C, 26 ps setup and 8 ps hold uncertainty | setup +6.9 ps (SS), hold +10.1 ps (FF); sign-off slack passes at both corners and modes | r15 |
| core clock, top | as above, aclk 575 MHz synchronous | setup +4.6 ps (SS), hold +12.0 ps (FF) after the routed repair; sign-off slack +5.9 / +15.7 ps | r16 |
| flat timing, both levels | as above | setup -23.4 ps (SS) on 581 of the top's egress outputs in the functional mode (pending), hold +10.1 ps (FF); shift hold +10.1 ps | r16, `make flat-timing` |
| partition sign-off | SIGNOFF PASS | SIGNOFF PASS, 27 checks | r15, runs/signoff_ntb_port.txt |
| top sign-off | SIGNOFF PASS | SIGNOFF PASS, 29 checks, levels on the partition's passing run | r16, runs/signoff_ntb_top.txt |
| throughput | 2,332 Gb/s per block (goal) | 2,342.8 Gb/s egress, 2,342.7 Gb/s ingress (bench workload) | bench |
| single-queue rate | one TLP every 3 cycles | 3.00 cycles per TLP (bench uneven) | bench |
| grant to egress | at most 7 cycles | 5 cycles for all 976 TLPs measured | `make latency-check` |
| tx_ready latency | at most 8 beats | at most 5 beats after a drop | bench |
| coverage | 90 % of lines and branches | 99.5 % of lines, 98.2 % of branches | sign-off coverage check |
| mutants | 85 % of 30, 70 % of 20 in control | top 96.7 %, 95 % (r16); partition 86.7 %, 85 % (r15) | sign-off mutant check |
| reset | no control output unknown after reset | none on the RTL or the final netlists | `make reset-sim` |
| scan | every chain shifts | 8 partition chains, 36 top chains, at their lengths | `make scan-shift` |
| cells | 63,000 per partition, 28,000 top (planned) | 73,456 per partition at DOMAINS 8, 16,746 top | `runs/freeze.rst` |
| SRAMs | 80 | 18 per partition, 8 at the top | layout |
| Vt | RVT and LVT only, no SLVT | no SLVT instance in any netlist, DEF or GDS; LVT 8.8 % of the partition's cells (r15), 10.7 % at the top (r16) | layout report |
| utilization | 66 % start in partitions | 70.5 % of the partition's core after the routed repair | r15, layout report |
| outline | partition 1.6:1, top about 4.5:1, channels at most 8 um | 212.22 x 133.38 um (1.59:1), 875.07 x 194.94 um (4.49:1) with the port-buffer bands, 7.81 um | r15, r16 |
| clock skew | 20 ps (plan's cycle budget) | partition 48.5 ps (SS), 30.5 ps (FF) (r15); top 40.8 ps, 28.1 ps (r16) (pending) | layout report |
| layers | M1-M6 partition, M1-M7 top, M8/M9 power | as specified (floorplan check) | CI |
| router DRC | none | 0 at both levels | r15, r16 |
| equivalence | final netlist equal to the RTL | proved at both levels (sign-off equiv of each level, landing check at commit 7ec8e70) | r15, r16 |
| DRC, LVS | kit deck, no class beyond a stock block | pass at both levels | r15, r16, sign-off |
| IR drop | 0.5 % partition, 2.5 % top | partition 0.45 % (VDD) and 0.46 % (VSS) (r15), top 2.20 % and 2.08 % with the partitions' power (r16), both at sign-off | sign-off `ir` |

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
