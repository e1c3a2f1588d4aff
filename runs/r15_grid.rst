Power grids and port buffers (run r15)
======================================

Run r15 changes the power grids of both levels and puts a buffer of the top on every ``rx`` and
``crd`` port. No RTL changed. Both levels were built at 8 threads from commit a0a5c4b (the partition
from commit 156088f, whose partition inputs are the same).

Where the partition's drop sat
------------------------------

Sign-off's ``ir`` check of trial r14 (M5 straps every 2.7 um, run record "Gate-level bench runs,
partition grid and port buffers") read 0.59 % on VDD at the link memory. Its current file showed
where the 14 mA of that macro went: through 132 M4 to M5 vias of two cuts each (0.2 mA at most),
then up 0.12 um M5 straps for as much as 2.7 um to the next M6 strap, and through 28 M5 to M6 vias
that carried up to 0.87 mA each. Every SRAM draws about 8.8 mW there, the fakeram Liberty's power
and the limits' figure together, and the 18 SRAMs take 158 of the partition's 181 mW.

To compare grids, the drop script that sign-off wrote for that run was pointed, in a scratch folder
outside the project, at placed trial layouts of each grid, with the run's instance powers and the
partition's own M6 straps as sources. On the r14 grid it read 0.68 %, against sign-off's 0.59 % on
the routed layout, so it reads about 15 % high. These are estimates for choosing a grid, not
sign-off figures:

=====================================================  ========  ========  ======================
grid (M5 pair pitch; M6 width and pair pitch)          VDD       VSS       routed
=====================================================  ========  ========  ======================
M5 2.7 um; M6 0.288 um, 5.4 um (trial r14)             0.68 %    0.68 %    yes, no violation
M5 2.7 um; M6 0.544 um, 5.4 um                         0.65 %    0.65 %    not tried
M5 2.7 um; M6 0.416 um, 5.4 um                         0.69 %    0.69 %    not tried
M5 2.16 um; M6 0.288 um, 5.4 um                        0.59 %    0.57 %    not tried
M5 2.7 um; M6 0.288 um, 4.32 um                        0.54 %    0.55 %    not tried
M5 2.7 um; M6 0.16 um, 2.7 um                          0.53 %    0.54 %    yes, no violation
M5 5.4 um; M6 0.288 um, 3.6 um                         1.35 %    1.38 %    not tried
M5 2.7 um; M6 0.288 um, 3.6 um (adopted)               0.47 %    0.48 %    yes, no violation
M5 2.7 um; M6 0.16 um, 1.8 um                          0.42 %    0.43 %    global route overflowed
=====================================================  ========  ========  ======================

Wider M6 straps, which give the M5 to M6 vias more cuts, changed little; shorter runs of M5 between
M6 straps did. Macro grids with their own M5 straps over each SRAM (0.216 um at 2.7 um, 0.312 um at
4.05 um, 0.12 um at 1.8 um) read worse, 0.78 % to 1.85 %, since their straps end at the macro and
meet fewer M6 straps.

The partition's port buffers
----------------------------

With the adopted grid, the routed repair stopped on a buffer that it had put behind the
``cfg_req_valid`` port, legalized near the north edge where its input pin had no access point::

    [ERROR DRT-0073] No access point for port_buffer21598/A (BUFx4_ASAP7_75t_R).

A BUFx2 in its place and two free sites beside it failed the same way. The floorplan now inserts
the buffers of ports that drive logic, so that placement and routing handle them like any cell; the
routed repair still inserts any that its own changes call for.

The top's drop
--------------

Sign-off's ``ir`` check on the top of the landing check at commit dca5e59 read 3.34 % at a LUT, with
no partition power counted. Its drop script, pointed at placed trials of the top in the same way,
read 3.10 % and 3.42 % on that grid; with M5 and M6 at the partition's pitches, 1.93 % and 2.07 %.
Each partition draws about 181 mW in its own sign-off, and with that power set on the four
partitions the same trial read 6.93 % and 6.96 %, at the partitions: the mesh of 1.6 um straps a
pair every 25 um carried it badly. The ASAP7 rules allow M8 and M9 up to 2.0 um wide with 1.0 um
between wide straps, so the mesh is now 2.0 um straps a pair every 6.4 um on both layers, over the
partitions too. The same trial then read 0.78 % and 0.91 % with the partitions' power.

From an offset of 5 um, pdngen left two short M8 pieces below the first pair of straps, 0.7 um
apart, which the routed check reported as M8 spacing. The mesh now starts at the core's edges.

Port buffers at the top
-----------------------

The floorplan raises the partitions by a band of 16 rows (4.32 um) and puts a BUFx2 for each of
the 2,660 ports in it, at the free site nearest the partition's pin, in whichever row of the band
is nearest, fixed and kept through the repairs. The floorplan check and every later stage pass
with them. Trial r14 had placed them at the pin's x without snapping them to the site grid, and the
routed repair then stopped on them (DPL-0033).

Results
-------

Routed repair, extracted wires, at 8 threads:

=========  ===============  ============  ==========  ============
level      setup (SS)       hold (FF)     router DRC  early drop
=========  ===============  ============  ==========  ============
ntb_port   +6.9 ps          +10.1 ps      0           0.13 %, 0.14 %
ntb_top    +1.2 ps          +15.0 ps      0           0.29 %, 0.33 %
=========  ===============  ============  ==========  ============

The early drop runs on each level's power-stage database with the limits' macro powers. The first
pass of the top's routed repair, which times the scan enable free, again read about -2 ns at the
scan-enable pins before its repair; the shift-mode and final passes end as above.

Sign-off
--------

The partition's whole sign-off on this layout (sign-off excerpt of the partition, run r15) passed
every check but ``ir`` and ``record``, which failed only because their pending rows were no longer
needed. Its drop read 0.45 % on VDD and 0.46 % on VSS at 180 mW, against the 0.5 % share, with
setup slack +12.4 ps and hold slack +6.8 ps at every corner and mode, gate-level runs 22 of 22, DRC
and LVS passing. A run of the ``ir`` check alone before it gave the same drop. The rows were removed
after the run, and no later whole run has been made.

Flat timing across the levels (``make flat-timing``) misses setup by 11.7 ps and 7.0 ps on the last
scan flip-flops of ``u_port0`` and ``u_port1`` to their ``scan_out`` ports in the functional mode: the
partition's output buffer drives the top's wire at 123 ps of slew, and the top's repair put a delay
cell among the repeaters on it. Each level alone meets its budget. Hold is +10.1 ps flat.

The top's whole sign-off on this layout (sign-off excerpt of the top, run r15) passed slack at
every corner and mode, the gate-level runs (22 of 22) and the drop: 2.20 % on VDD and 2.08 % on VSS
against 2.5 %, with each partition counted at the 180.1 mW of its own run. The placed trial had read
0.78 % and 0.91 % for this mesh, so it read low at the top. Electrical failed on 30 north-edge ports
(17 of the partitions' scan ports and 13 ``tx_crd`` ports) that pass straight to a partition pin,
and on two pins at 0.40 ns of slew, behind a delay cell that the routed repair used as a buffer;
both are pending with their causes.
