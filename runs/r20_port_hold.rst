Hold buffers at the top's ports (run r20)
=========================================

Run r20 is the top built on the views of the partition of run r18 with two changes to its hold
repair. No RTL, constraint or partition setting changed. The top was built at 8 threads from commit
3b4fccf; the partition's stages were run again at that commit and gave r18's final DEF byte for byte.

The miss
--------

On run r19, flat timing across both levels missed setup at SS by 26.0 ps on 183 egress outputs of
the top (``tx*_hdr``, ``tx*_data``). Each such output is launched by a translator register of the top
and passes one to three hold buffers (HB1, HB2, HB3) and an inverter before the port. The hold
buffers were thought to come from the first routed repair pass, whose test controls are free (run
record "Partition clock balance in the flow", trial r19c). Reading each stage's database with the
functional constraints at FF and SS, with each stage's own parasitics, showed otherwise:

=========================================  =========================================================
stage of r19                               output ``tx1_hdr[61]``
=========================================  =========================================================
clock-tree stage, repair stage (placement  no hold buffer; hold slack +26.1 ps at FF against the
estimates)                                 reference ``u_xlate2.lookup_hdr[58]``
routing stage, global-route estimate,      hold slack +2.1 ps at FF, 7.9 ps short of the 10 ps
before its hold repair                     margin
routing stage, after its hold repair       HB3, HB1 and HB1 added: hold slack +51.9 ps at FF
routed, before and after the routed        the same three buffers; hold slack +75.1 ps (functional)
repair (extracted wires)                   and +69.8 ps (shift) at FF before the clock balance,
                                           +57.2 and +56.8 ps after it
=========================================  =========================================================

Two causes follow from these figures:

- The routing stage's hold repair pads ends beyond the margin. Repeated on r19's repair-stage
  database in one session, undoing each try, it put in 7,210 hold buffers by default (431 ends under
  the margin before it), 7,106 with ``-hold_beyond 0``, and 454 with ``-hold_missed_only``, which
  keeps nothing in hand at ends that meet the margin. On ``tx1_hdr[61]`` the three left a hold slack
  of +51.9, +51.0 and +37.9 ps at FF. The smallest delay cell that the repair takes first, HB3,
  adds about 32 ps at FF and 92 ps at SS on a falling edge.
- The hold repairs before routing work on the tree as the clock-tree stage left it. The routed clock
  balance of the first routed repair pass then moves the registers' arrivals: before it, on the
  routing stage's estimate, ``tx1_hdr[108]`` missed the margin by 26.3 ps at FF (launch at 340 ps,
  reference at 423 ps); after it, the two HB3 that the routing stage put there left +98.5 ps
  (functional) and +76.6 ps (shift) at FF, and cost 178 ps of setup at SS.

Change
------

- Every hold repair of the top takes ``-hold_missed_only`` (setting ``hold_repair_args``; the
  partition's repairs are unchanged).
- In the top's first routed repair pass, once the clock is balanced, every hold buffer that serves one
  output port alone is taken out (setting ``port_hold_recovery``): from each output port back
  through cells of one input that drive one load, every HB cell met is removed and its load joined
  to its input net. The changed nets are routed again, and the routed repair that follows puts back
  what hold needs on the balanced tree, on extracted wires, in both modes.

Trials and run
--------------

Each trial ran the top from the clock-tree stage of r19 at 8 threads; flat timing in the functional
mode, both levels, at SS (setup) and FF (hold):

=====  ================================================  ====================  ==================
run    change                                            flat setup SS         flat hold FF
=====  ================================================  ====================  ==================
r19    none                                              -26.0 ps, 183 ends    +10.1 ps
r20a   ``-hold_missed_only`` in every hold repair of     -14.7 ps, 13 ends     +10.0 ps
       the top
r20    r20a and the ports' hold buffers taken out        +7.2 ps               +7.1 ps
       after the balance
=====  ================================================  ====================  ==================

On r20a the repair stage put in 1,833 hold buffers (3,615 on r19) and the routing stage 2,428
(7,210); the 13 outputs that still missed were those of ``u_xlate1`` with two HB3 each from the
routing stage. On r20 the first routed repair pass took out 1,896 hold buffers after the balance and
put back 111, the shift-mode pass put in 358, and the last pass none. The final top holds 3,178 HB
cells (15,790 on r19).

r20 at the end of the routed repair (the stages' own reports, extracted wires):

- the top's own timing: setup +19.2 ps, hold +10.1 ps in the functional mode; hold +10.1 ps in the
  shift mode;
- flat timing, both levels: functional setup +7.2 ps at SS (worst path inside the partition
  ``u_port1``, ``u_admit.data_used[17]``), hold +7.1 ps at FF (``tx0_data[320]``); shift mode
  hold +25.2 ps at SS and +8.1 ps at FF;
- clock balance (its own count over the flip-flops): top skew 16.8 ps at SS and 11.3 ps at FF,
  partitions' registers within 9.8 and 17.6 ps of the top's, ``aclk`` +0.8 and -1.9 ps. The
  balance runs before the hold buffers are taken out and is the same as on r20a.

The release sign-off of r18 and r20 and the layout report's figures are in the release sign-off
excerpt and the README.
