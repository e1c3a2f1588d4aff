Kidlingtone-NTB
===============

Kidlingtone-NTB is the receive buffer of the non-transparent bridge in a 128-lane PCIe Gen5 fabric
switch. One block serves four x16 ports. Each port has a hardened partition, `ntb_port`, that takes
TLPs from the port's transaction layer, matches them against the address windows of up to `DOMAINS`
host domains, stores them in sixteen data banks and hands them on in PCIe order for each domain. The
top, `ntb_top`, places the four partitions in a row, holds the address and requester-ID translation
tables, rewrites each TLP's address and requester ID, and drives the egress to the switch core. The
process is ASAP7 with RVT and LVT cells only (no SLVT), at 1.15 GHz.

![Routed top ntb_top: four partitions in a row, the north strip with the LUT macros](doc/images/ntb_top_route.png)

The specification is in `doc/` (start at `doc/plan.rst` and `doc/interface.rst`; integration notes
in `doc/integration.rst`), the review of the plan in `doc/design_review.rst`, the test plan in
`doc/verification.rst`, and the run records in `runs/`. The routed partition is pictured in
`doc/images/ntb_port_route.png`.

Status
------

Main holds the RTL with the ordering, containment and landing-pool repairs, laid out as runs r23
(partition) and r25f (top), with the partition's outline derived from the netlist at the planned 66%
(run record "Outline at 66% for the repaired partition") and the top's grid and routed repair of the
run record "The top's drop and the input ports' reference". The figures below are from r23 and r25f
and from their sign-off, unless a row names another run. The partition's layout was built from the
flow of commit 4b65bcb and the top's from that of commit 1659db2, where the partition's stages give
r23's final DEF again; the partition's whole sign-off ran at commit f1acf89 and the top's at commit
1659db2.

- Both levels end `SIGNOFF PASS` (`signoff run --record`): the partition with 28 checks (setup
  +21.2 ps, hold +9.2 ps, 181.2 mW), the top with 29 (setup +9.5 ps, hold +8.5 ps, 783.3 mW). The
  top's static drop is 2.26% on VDD and 1.73% on VSS against its 2.5% share, at `u_port3`; with the
  partition's 0.41% and 0.46% the levels drop 2.67% and 2.19% of the 3% that the requirements allow.
  The pending list of `signoff/` holds no item.
- Every own check and its failing case pass (21 of 21, `make own-checks`, run on these layouts at
  commit 1659db2). The release bars (`make signoff RELEASE=1`) were not run on these layouts and no
  release was cut from them. Release 1.1 (commit a772f29, runs r18 and r20, `doc/release_1.1.rst`)
  was signed off under the release bars on the RTL before the repairs, and release 1.0 (commit
  6880e07) was not.
- Closed: the specification and its review table, the RTL, the reference model and a self-checking
  bench whose runs pass, both levels routed with no router violation and proved equal to the RTL,
  scan shift through every chain, the four-state reset simulation, the clock structure of both
  levels, flat timing in both modes at SS and FF, the hand-off views (`make handoff`), the Vt-mix
  reports, the starting utilization of 66.0% in the partition, and the static drop of both levels
  (partition 0.41% and 0.46%, top 2.26% and 1.73%, together 2.67% and 2.19% of the 3%).
- Open: the mutants that no case catches (the partition's 22, 29, 98 and 99, the top's 20),
  which the test plan argues no pin of the top can see; the hand-off constraints count the port
  budgets from the mean arrival of the top's own registers, about 9 ps at FF before, and 3 ps at SS
  after, the mean of all registers that the sign-off uses (integration notes, Clocks); the simulator
  exits 0 when the top bench prints its failure verdict, so the verdict lines decide; the landing
  check took 46.0 and 41.8 minutes on clean clones (Building), against the 30 that CI aims at.

Targets and results
-------------------

Timing figures are worst slacks on extracted wires. Paths through the SRAMs rest on their
typical-only views, so those figures are estimates.

| target | specification | measured | run |
|---|---|---|---|
| core clock | 1.15 GHz (869.565 ps) at SS 0.63 V 100 C, 26 ps setup and 8 ps hold uncertainty | sign-off slack: partition +21.2 / +9.2 ps, top +9.5 / +8.5 ps at every corner and mode | sign-off |
| flat timing, both levels | as above | functional setup +8.3 ps (SS), hold +4.5 ps (FF); shift mode hold +6.2 ps (FF) | r25f, `make flat-timing` |
| sign-off | SIGNOFF PASS, every own check passing | partition SIGNOFF PASS (28 checks); top SIGNOFF PASS (29 checks); own checks 21 of 21 | sign-off (`runs/signoff_*.txt`) |
| throughput | 2,332 Gb/s per block (goal) | 2,342.8 Gb/s egress, 2,342.7 Gb/s ingress (bench workload) | bench |
| rate at the credit turnaround | one beat per cycle in and out with all domains active, the transaction layer using credits up to 25 cycles after their return | 1.000 beats per cycle in and out on every port with 512-byte CplD and MWr at 24 cycles (bench credits run, DOMAINS 8); 1.000 at DOMAINS 8 and 16 on one partition (`tb_ntb_port_rate`) | bench, unit benches |
| single-queue rate | one TLP every 3 cycles | 3.00 cycles per TLP (bench uneven) | bench |
| grant to egress | at most 7 cycles | 5 cycles for all 976 TLPs measured | `make latency-check` |
| coverage | 90 % of lines and branches | partition 99.5 % of lines, 98.7 % of branches; top 99.6 %, 99.0 % | sign-off |
| mutants | 85 % of 30, 70 % of 20 in control | partition 93.3 %, 90 %; top 96.7 %, 100 % | sign-off |
| reset | no control output unknown after reset | none on the RTL or the final netlists | `make reset-sim` |
| scan | every chain shifts | 8 partition chains, 36 top chains | `make scan-shift` |
| cells | at most 126,000 per partition and 56,000 at the top (locked ceiling); planned 63,000 and 28,000, corrected to about 81,000 and 16,700 at DOMAINS 8 | 81,216 per partition, 16,746 top (synthesized) | r23, r25f, sign-off `size` |
| SRAMs | 80 | 18 per partition, 8 at the top | layout |
| Vt | RVT and LVT only | no SLVT instance; LVT 8.9 % of the partition's logic cells, 6.1 % of the top's | `runs/vt_mix_*.txt` |
| outline | partition 1.6:1, top about 4.5:1, channels at most 8 um; die at most 30,000 and 179,200 um2 | 218.05 x 137.16 um, 898.18 x 198.72 um (29,908 and 178,487 um2), 7.74 um | layout report |
| utilization | 66 % start in partitions | 66.0 % at the start, 68.0 % placed, 71.3 % of the core after the routed repair | r23, floorplan check, layout report |
| layers, router DRC | M1-M6 partition, M1-M7 top, M8/M9 power; no router violation | as specified; 0 violations at both levels | r23, r25f |
| clock skew | 20 ps | partition 15.7 ps (SS), 17.8 ps (FF); top 13.6 ps, 14.2 ps | layout report |
| `aclk` pair, partition insertion | 20 ps | +2.4 / -0.2 ps; 8.0 / 11.8 ps | layout report |
| IR drop | 3 % per rail, shared as 0.5 % partition and 2.5 % top | partition 0.41 % (VDD), 0.46 % (VSS); top 2.26 %, 1.73 % with the partitions' power; together 2.67 % and 2.19 % | sign-off |
| DRC, LVS, equivalence | clean, equal to the RTL | pass at both levels | sign-off |

Deliverables
------------

| deliverable | source | where `make` puts it |
|---|---|---|
| technology set-up and its cell list | `tech/setup.tcl`, `tech/cells.txt` (the script's output, committed) | `make tech`: `build/tech/` |
| databases and GDS (see Status for what is signed off) | the flow in `flow/` | `make final`: `build/ntb_port/final.{odb,def,v,gds}`, `build/ntb_top/final.*` |
| hand-off views: GDS, LEF, Liberty and SPEF at slow, typical and fast, netlist, one stand-alone SDC a mode and corner | `flow/handoff.tcl`, `scripts/handoff_*` | `make handoff`: `build/handoff/LEVEL/` with a README and a manifest |
| Vt-mix report of each level | `scripts/vt_mix_report.tcl` | `make vt-mix RUN=...`: `build/vt-mix/`, committed as `runs/vt_mix_*.txt` |
| sign-off | SIGNOFF PASS, every own check passing | partition SIGNOFF PASS (28 checks); top SIGNOFF PASS (29 checks); own checks 21 of 21 | sign-off (`runs/signoff_*.txt`) |
| release notes and release sign-off | `doc/release_1.1.rst`, `doc/release_1.0.rst` | `make signoff RELEASE=1`: as above, excerpts in `runs/release_signoff_1.1.txt` (release 1.1), `runs/release_1.0_signoff.txt` (release 1.0) and `runs/release_signoff_r19.txt` (r18 and r19) |

Building
--------

The repository builds from its own checkout with the tools installed on the machine: the synthesis,
layout, simulation and equivalence tools that `tools/README.rst` names with their versions, OpenROAD
and KLayout for pictures and the GDS merge, the installed flow scripts' ASAP7 platform, and the
machine's `signoff` command. Results go to `build/`.

| command | what it does |
|---|---|
| `make tech` | technology set-up: RVT and LVT file lists, dont-use lists, `tech/cells.txt` |
| `make synth` | synthesis of both levels |
| `make place`, `make cts`, `make route`, `make eco`, `make final`, `make views` | layout stages of both levels to GDS, partition views for the top |
| `make floorplan-check`, `make flow-check` | the floorplan, scan and flow report checks |
| `make equivalence-ntb_port`, `make equivalence-ntb_top` | equivalence of the last netlists with the RTL |
| `make unit-benches`, `make reset-sim`, `make latency-check`, `make scan-shift` | unit benches, four-state reset simulation, grant-to-egress latency, scan shift through every chain |
| `make flat-timing`, `make layout-report`, `make ir-early` | flat timing across the levels, Vt mix, outline, channels, pins and clock report, early drop |
| `make handoff`, `make vt-mix`, `make pictures` | hand-off views, Vt-mix reports, the README's pictures |
| `make early` | early sign-off on the placed levels |
| `make signoff` | whole sign-off of each level in turn (the partition's beside the top's layout), every own check and its failing case beside the top's; `RELEASE=1` applies the release bars and an empty pending list; only `SIGNOFF PASS` passes a level |
| `make model` | the two Murphi models (needs Debian's `rumur`; outside CI) |
| `make ci` | the landing check, as `.ci/run` calls it |

Every own check has a `-case` target that passes only when the check fails on a bad input kept in
`tests/cases/`. A stage of the flow is redone when the content of its inputs changes, and synthesis
and layout run at 8 threads unless `SYNTH_THREADS` and `PNR_THREADS` say otherwise, since their
results depend on the count.

The test command is `make ci` (through `.ci/run`, which installs what it needs first). It prints one
PASS or FAIL line per step with its wall time and ends with a line `N passed, N failed`. It runs
independent steps side by side: the function sign-off and the unit, reset and latency simulations
beside synthesis and layout, which keep 8 threads, and then the checks on the final layouts in three
lanes. On a clean clone of commit 1659db2, with an empty HOME and 8 threads, the landing check
passed 28 of 28 steps in 46.0 minutes, against the 30 that CI aims at, and its build gave the final
DEFs of r23 and r25f byte for byte. That run shared the machine with the top's whole sign-off (8
jobs) and the own checks; its function sign-off of the top took the whole 46.0 minutes. On a clean
clone of commit c4112ef, with no other run of the project on the machine, it passed 28 of 28 in
41.8 minutes, with the same final DEFs. The function sign-off of the top (6 jobs), whose mutant
check takes most of its time, runs beside the flow and the checks on the final layouts and is the
longest step, the whole run long. CI time stays open: the project found no way to shorten that step
other than leaving it out of the landing check.

Sign-off is the machine's `signoff` command, configured in `signoff/ntb_port.toml` and
`signoff/ntb_top.toml` with the specification's locked limits. Only `SIGNOFF PASS` is signed off.
Items not met yet are listed with their figures in `signoff/pending`.
