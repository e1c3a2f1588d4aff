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

**Release 1.1 is commit a772f29** (release notes in `doc/release_1.1.rst`), with the layouts of runs
r18 (partition) and r20 (top). It is signed off under the release bars: the partition and the top
each end `SIGNOFF PASS` with `signoff run --release`, where no item may be open (29 and
30 checks passed, the top's `levels` and `record` among them), and every own check and its
failing case pass with an empty pending list (20 of 20). The release sign-off excerpt is
`runs/release_signoff_1.1.txt`; it says how the steps of `make signoff RELEASE=1` ran on a clone
whose build folder started empty, the partition's whole sign-off being that of r18 on the same
layout and RTL, with its function checks run again on the released bench. The figures below are from r18 and r20 and that sign-off unless a row names another run.
Release 1.0 (commit 6880e07, runs r15 and r17) did not pass the release bars.

Since 1.0 the flow closes the partition's clock skew (run r18, run record "Partition clock balance
in the flow") and the top's flat timing across both levels: the top's hold repairs no longer pad
ends past the margin, and the hold buffers that serve an output port alone are taken out after the
routed clock balance (run r20, run record "Hold buffers at the top's ports"). The bench now checks
an AXI read cut by a core reset (design review R7). The RTL is frozen and unchanged since 1.0.

- Closed: the specification and its review table, the RTL, the reference model and a self-checking
  bench whose eleven runs pass, both levels routed with no router violation and proved equal to the
  RTL, scan shift through every chain, the four-state reset simulation, the clock structure of both
  levels, flat timing in both modes at SS and FF, the hand-off views (`make handoff`), the Vt-mix
  reports, and the sign-off of both levels under the release bars.
- Open: five mutants of the partition's draw and two of the top's survive the sign-off mutant check;
  the test plan gives for each survivor the argument why no pin of the top sees it, and the egress
  unit bench catches one of them (99). The landing check takes 46 minutes against the 30 that CI
  aims at (Building).

Targets and results
-------------------

Timing figures are worst slacks on extracted wires. Paths through the SRAMs rest on their
typical-only views, so those figures are estimates.

| target | specification | measured | run |
|---|---|---|---|
| core clock | 1.15 GHz (869.565 ps) at SS 0.63 V 100 C, 26 ps setup and 8 ps hold uncertainty | sign-off slack: partition +16.6 / +5.5 ps, top +20.1 / +6.7 ps at every corner and mode | release sign-off |
| flat timing, both levels | as above | functional setup +7.2 ps (SS), hold +7.1 ps (FF); shift mode hold +8.1 ps (FF) | r20, `make flat-timing` |
| sign-off | SIGNOFF PASS with the release bars, every own check passing | partition SIGNOFF PASS (29 checks), top SIGNOFF PASS (30 checks), own checks 20 of 20 | release sign-off (`runs/release_signoff_1.1.txt`) |
| throughput | 2,332 Gb/s per block (goal) | 2,342.8 Gb/s egress, 2,342.7 Gb/s ingress (bench workload) | bench |
| single-queue rate | one TLP every 3 cycles | 3.00 cycles per TLP (bench uneven) | bench |
| grant to egress | at most 7 cycles | 5 cycles for all 976 TLPs measured | `make latency-check` |
| coverage | 90 % of lines and branches | partition 99.6 % of lines, 98.9 % of branches; top 99.7 %, 99.1 % | release sign-off |
| mutants | 85 % of 30, 70 % of 20 in control | partition 90 %, 90 %; top 96.7 %, 95 % | release sign-off |
| reset | no control output unknown after reset | none on the RTL or the final netlists | `make reset-sim` |
| scan | every chain shifts | 8 partition chains, 36 top chains | `make scan-shift` |
| cells | at most 126,000 per partition and 56,000 at the top (locked ceiling); planned 63,000 and 28,000, corrected to about 73,500 and 16,700 at DOMAINS 8 | 73,456 per partition, 16,746 top (synthesized) | run record "RTL freeze", sign-off `size` |
| SRAMs | 80 | 18 per partition, 8 at the top | layout |
| Vt | RVT and LVT only | no SLVT instance; LVT 8.9 % of the partition's logic cells, 8.0 % of the top's | `runs/vt_mix_*.txt` |
| outline | partition 1.6:1, top about 4.5:1, channels at most 8 um; die at most 28,310 and 170,600 um2 | 212.22 x 133.38 um, 875.07 x 194.94 um (28,306 and 170,586 um2), 7.81 um | layout report |
| utilization | 66 % start in partitions | 70.6 % of the partition's core after the routed repair | r18, layout report |
| layers, router DRC | M1-M6 partition, M1-M7 top, M8/M9 power; no router violation | as specified; 0 violations at both levels | r18, r20 |
| clock skew | 20 ps | partition 16.3 ps (SS), 16.3 ps (FF); top 16.8 ps, 11.2 ps | layout report |
| `aclk` pair, partition insertion | 20 ps | +0.9 / -1.9 ps; 9.7 / 15.8 ps | layout report |
| IR drop | 0.5 % partition, 2.5 % top | partition 0.46 %; top 2.20 % with the partitions' power | release sign-off |
| DRC, LVS, equivalence | clean, equal to the RTL | pass at both levels | release sign-off |

Deliverables
------------

| deliverable | source | where `make` puts it |
|---|---|---|
| technology set-up and its cell list | `tech/setup.tcl`, `tech/cells.txt` (the script's output, committed) | `make tech`: `build/tech/` |
| databases and GDS (see Status for what is signed off) | the flow in `flow/` | `make final`: `build/ntb_port/final.{odb,def,v,gds}`, `build/ntb_top/final.*` |
| hand-off views: GDS, LEF, Liberty and SPEF at slow, typical and fast, netlist, one stand-alone SDC a mode and corner | `flow/handoff.tcl`, `scripts/handoff_*` | `make handoff`: `build/handoff/LEVEL/` with a README and a manifest |
| Vt-mix report of each level | `scripts/vt_mix_report.tcl` | `make vt-mix RUN=...`: `build/vt-mix/`, committed as `runs/vt_mix_*.txt` |
| sign-off | `signoff/` | `make signoff`: `build/signoff/LEVEL/`, excerpts in `runs/signoff_*.txt` |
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
lanes. On a clean clone of commit a772f29 (release 1.1), with an empty HOME and 8 threads, the
landing check passed 28 of 28 steps in 46 minutes, against the 30 that CI aims at, and its build gave
the final DEFs of r18 and r20 byte for byte. The flow and its clock balance take 34 minutes and the
checks on the final layouts about 10 more; the function sign-off (6 jobs), whose mutant check of the
top takes most of its 42 minutes, runs beside them. CI time stays open: the project found no way to
shorten those steps other than leaving them out of the landing check.

Sign-off is the machine's `signoff` command, configured in `signoff/ntb_port.toml` and
`signoff/ntb_top.toml` with the specification's locked limits. Only `SIGNOFF PASS` is signed off.
Items not met yet are listed with their figures in `signoff/pending`.
