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

Main holds the RTL with three repairs, laid out as runs r21 (partition) and r22 (top): a posted
order compare that holds however many posted TLPs leave while a request waits, a containment timer
for each queue, and landing pools of 60 data slots with split charges and a pool-first release, so
that a port keeps one beat per cycle at a 24-cycle credit turnaround (run record "Repairs of
ordering, containment and pools"). The figures below are from r21 and r22, built at commit 2da0260,
and from their sign-off, unless a row names another run.

- The partition ends `SIGNOFF PASS` (28 checks, `signoff run --record` at commit 2da0260) and the
  top ends `SIGNOFF PASS` (29 checks, its `levels` check among them, `signoff run --record` at commit
  3204c15). Every own check and its failing case pass (20 of 20) with one row in
  `signoff/pending`: the floorplan check's starting utilization.
- The partition keeps the outline frozen at RTL freeze (212.22 x 133.38 um, the specification's die
  area limit), so the larger netlist starts at 69.8% against the planned 66%. That row stays open,
  and with it the release bars, which allow no pending row. Release 1.1 (commit a772f29, runs r18
  and r20, `doc/release_1.1.rst`) was signed off under the release bars on the RTL before the
  repairs, and release 1.0 (commit 6880e07) was not.
- Closed: the specification and its review table, the RTL, the reference model and a self-checking
  bench whose eleven runs pass, both levels routed with no router violation and proved equal to the
  RTL, scan shift through every chain, the four-state reset simulation, the clock structure of both
  levels, flat timing in both modes at SS and FF, the hand-off views (`make handoff`) and the Vt-mix
  reports.
- The bench then gained cases (commits aa8d39a and a7d99cd) for the mutants that survived those
  whole runs: the top's 92, 101 and 105 and the partition's 19 and 96. The function checks were run
  again alone on that bench (`signoff run --only bench,coverage,mutants,gatesim --record`): the top
  PASS with 29 of 30 mutants and 20 of 20 in control logic caught (bench of commit aa8d39a), the
  partition PASS with 28 of 30 and 18 of 20 caught (bench of commit a7d99cd). The landing check
  of commit a7d99cd ran the top's bench, coverage and mutants once more and passed them, with 29 of
  30 mutants caught (Building).
- Open: the starting utilization above; the mutants that no case catches (the partition's 22, 29,
  98 and 99, the top's 20), which the test plan argues no pin of the top can see; the landing check
  took 40 minutes on a clean clone of commit a7d99cd, against the 30 that CI aims at (Building).

Targets and results
-------------------

Timing figures are worst slacks on extracted wires. Paths through the SRAMs rest on their
typical-only views, so those figures are estimates.

| target | specification | measured | run |
|---|---|---|---|
| core clock | 1.15 GHz (869.565 ps) at SS 0.63 V 100 C, 26 ps setup and 8 ps hold uncertainty | sign-off slack: partition +20.4 / +9.1 ps, top +48.5 / +6.3 ps at every corner and mode | sign-off |
| flat timing, both levels | as above | functional setup +17.1 ps (SS), hold +6.9 ps (FF); shift mode hold +5.8 ps (FF) | r22, `make flat-timing` |
| sign-off | SIGNOFF PASS, every own check passing | partition SIGNOFF PASS (28 checks), top SIGNOFF PASS (29 checks); own checks 20 of 20 with one pending row | sign-off (`runs/signoff_*.txt`) |
| throughput | 2,332 Gb/s per block (goal) | 2,342.8 Gb/s egress, 2,342.7 Gb/s ingress (bench workload) | bench |
| rate at the credit turnaround | one beat per cycle in and out with all domains active, the transaction layer using credits up to 25 cycles after their return | 1.000 beats per cycle in and out on every port with 512-byte CplD and MWr at 24 cycles (bench credits run, DOMAINS 8); 1.000 at DOMAINS 8 and 16 on one partition (`tb_ntb_port_rate`) | bench, unit benches |
| single-queue rate | one TLP every 3 cycles | 3.00 cycles per TLP (bench uneven) | bench |
| grant to egress | at most 7 cycles | 5 cycles for all 976 TLPs measured | `make latency-check` |
| coverage | 90 % of lines and branches | partition 99.5 % of lines, 98.7 % of branches; top 99.6 %, 99.0 % | sign-off |
| mutants | 85 % of 30, 70 % of 20 in control | whole sign-off: partition 90 %, 85 %; top 96.7 %, 85 %; on the bench with the survivor cases: partition 93.3 %, 90 %; top 96.7 %, 100 % | sign-off, function checks run again |
| reset | no control output unknown after reset | none on the RTL or the final netlists | `make reset-sim` |
| scan | every chain shifts | 8 partition chains, 36 top chains | `make scan-shift` |
| cells | at most 126,000 per partition and 56,000 at the top (locked ceiling); planned 63,000 and 28,000, corrected to about 81,000 and 16,700 at DOMAINS 8 | 81,216 per partition, 16,746 top (synthesized) | r21, sign-off `size` |
| SRAMs | 80 | 18 per partition, 8 at the top | layout |
| Vt | RVT and LVT only | no SLVT instance; LVT 9.1 % of the partition's logic cells, 9.4 % of the top's | `runs/vt_mix_*.txt` |
| outline | partition 1.6:1, top about 4.5:1, channels at most 8 um; die at most 28,310 and 170,600 um2 | 212.22 x 133.38 um, 875.07 x 194.94 um (28,306 and 170,586 um2), 7.81 um | layout report |
| utilization | 66 % start in partitions | 69.8 % at the start in the frozen outline (pending), 75.0 % of the core after the routed repair | r21, floorplan check, layout report |
| layers, router DRC | M1-M6 partition, M1-M7 top, M8/M9 power; no router violation | as specified; 0 violations at both levels | r21, r22 |
| clock skew | 20 ps | partition 14.5 ps (SS), 18.9 ps (FF); top 15.3 ps, 9.8 ps | layout report |
| `aclk` pair, partition insertion | 20 ps | +0.9 / -0.4 ps; 4.5 / 13.8 ps | layout report |
| IR drop | 0.5 % partition, 2.5 % top | partition 0.46 %; top 2.22 % with the partitions' power | sign-off |
| DRC, LVS, equivalence | clean, equal to the RTL | pass at both levels | sign-off |

Deliverables
------------

| deliverable | source | where `make` puts it |
|---|---|---|
| technology set-up and its cell list | `tech/setup.tcl`, `tech/cells.txt` (the script's output, committed) | `make tech`: `build/tech/` |
| databases and GDS (see Status for what is signed off) | the flow in `flow/` | `make final`: `build/ntb_port/final.{odb,def,v,gds}`, `build/ntb_top/final.*` |
| hand-off views: GDS, LEF, Liberty and SPEF at slow, typical and fast, netlist, one stand-alone SDC a mode and corner | `flow/handoff.tcl`, `scripts/handoff_*` | `make handoff`: `build/handoff/LEVEL/` with a README and a manifest |
| Vt-mix report of each level | `scripts/vt_mix_report.tcl` | `make vt-mix RUN=...`: `build/vt-mix/`, committed as `runs/vt_mix_*.txt` |
| sign-off | SIGNOFF PASS, every own check passing | partition SIGNOFF PASS (28 checks), top SIGNOFF PASS (29 checks); own checks 20 of 20 with one pending row | sign-off (`runs/signoff_*.txt`) |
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
lanes. On a clean clone of commit a7d99cd, with an empty HOME and 8 threads, the landing check
passed 28 of 28 steps in 40 minutes, against the 30 that CI aims at, and its build gave the final
DEFs of r21 and r22 byte for byte. That run shared the machine with a function sign-off of the
partition (6 jobs); on commit 86fdfc3, with the shorter bench and the machine to itself, it took
31.5 minutes. The function sign-off of the top (6 jobs), whose mutant check takes most of its time,
runs beside the flow and the checks on the final layouts and is the longest step. CI time stays
open: the project found no way to shorten that step other than leaving it out of the landing check.

Sign-off is the machine's `signoff` command, configured in `signoff/ntb_port.toml` and
`signoff/ntb_top.toml` with the specification's locked limits. Only `SIGNOFF PASS` is signed off.
Items not met yet are listed with their figures in `signoff/pending`.
