run,date,level,commit,stage,DOMAINS,cells,flip_flops,cell_area_um2,wns_ps,tns_ps,hold_ps,overflow,drc,note
s01,2026-12-23,ntb_port,f2bc7a5,synthesis,16,108608,25925,16223.1,18,,,,,synthesis estimate at 869.565 ps
s02,2026-12-23,ntb_port,f2bc7a5,synthesis,12,88954,21729,13281.1,,,,,,cell count only
s03,2026-12-23,ntb_port,f2bc7a5,synthesis,8,69486,17533,10352.0,25,,,,,synthesis estimate; chosen
s04,2026-12-23,ntb_top,f2bc7a5,synthesis,16,15375,6301,2422.8,,,,,,partitions as black boxes
p01,2026-12-23,ntb_port,7ae162f,placement,8,69486,17533,,-314,-4495,,,,first placement
p01,2026-12-23,ntb_top,7ae162f,placement,8,15375,6301,,-552,-36728,,,,first placement
p03,2026-12-23,ntb_port,9fe7250,placement,8,72291,17533,18814,58,0,,,,adders barred; repair on legal placement
p04,2026-12-23,ntb_top,5a6de62,placement,8,16746,,121467,-288,-3993,,,,scan ports only below zero; +61 without them
r01,2026-12-24,ntb_port,9fe7250,detailed route,8,,,19711,15,0,9,0,77,M5 straps at die edge met M5 pins (global-route estimate)
r02,2026-12-24,ntb_port,c7cfdc4,detailed route,8,,,19620,-24,-29,9,0,0,straps stop at core edge (global-route estimate)
r02e,2026-12-24,ntb_port,c7cfdc4,routed repair,8,,,19653,16,0,10,0,0,extracted wires
r03,2026-12-24,ntb_top,c7cfdc4,detailed route,8,,,122394,-314,-106796,-430,0,0,aclk tree 650 ps ahead of clk registers
r04,2026-12-24,ntb_top,ba5ec5f,routed repair,8,,,,-301,-9364,1,0,0,aclk delayed to meet clk
p05,2026-12-24,ntb_top,3b1a15a,placement,8,16746,,,75,0,,,,partition scan ports on the north edge
r05,2026-12-24,ntb_port,b58344b,routed repair,8,,,19844,-152,-12789,-78,0,0,SRAM clocks on ungated leaves only; equivalent
r05,2026-12-24,ntb_top,b58344b,routed repair,8,,,122909,-56,,-181,0,0,equivalent
r05x,2026-12-24,ntb_port,b58344b,routed repair,8,,,19844,-199,-12789,-88,0,0,r05 reread on extracted wires given to the timer
r06,2026-12-24,ntb_port,28910c3,routed repair,8,,,19803,2,0,10,0,0,SRAM clock pins left on the net through the tree
r06,2026-12-24,ntb_top,28910c3,global route,8,16746,7067,,,,,,,hold buffer on every partition input; 662 nets across one channel; GRT-0116
r07,2026-12-24,ntb_port,03f504e,routed repair,8,,,19848,-13,-31,2,0,0,30 ps input hold margin on every input
r08,2026-12-24,ntb_port,76f54c2,routed repair,8,73456,17764,19881,13,0,10,0,0,margin on port-fed inputs only; more repair rounds
r08,2026-12-24,ntb_top,76f54c2,routed repair,8,16746,7067,121981,18,0,14,0,0,partition views on extracted wires
r09,2026-12-24,ntb_port,9b81e88,routed repair,8,73456,17764,,13,0,10,0,0,second routed repair in the shift mode; shift hold +10.1
r09,2026-12-24,ntb_top,9b81e88,routed repair,8,16746,7067,,-73,-1334,14,0,0,tx_crd inputs into the partitions
r10,2026-12-24,ntb_port,34791bc,routed repair,8,73456,17764,,17,0,10,0,0,input margin on ingress only; shift hold +10.2
r10,2026-12-24,ntb_top,34791bc,routed repair,8,16746,7067,,15,0,11,0,0,shift hold +14.3
r11,2026-12-24,ntb_port,001986f,routed repair,8,73456,17764,20159,3,0,10,0,0,func then shift then func; shift hold +10.2; flat +7.8/+10.2
r11,2026-12-24,ntb_top,001986f,routed repair,8,16746,7067,122394,8,0,15,0,0,shift hold +13.8
r12,2026-12-24,ntb_port,643612a,routed repair,8,73456,17764,19918,17,0,10,0,0,buffer behind every input port that meets logic; shift hold +10.2; flat +5.7/+6.5
r12,2026-12-24,ntb_top,643612a,routed repair,8,16746,7067,122179,7,0,14,0,0,shift hold +13.9
r13,2026-12-24,ntb_port,4143e20,routed repair,8,73456,17764,19918,17,0,10,0,0,same layout as r12
r13,2026-12-24,ntb_top,4143e20,routed repair,8,16746,7067,122203,1,0,14,0,0,scan enable free in the first pass; shift hold +11.9; flat -0.9/+9.6
r14,2026-12-24,ntb_port,15da37d,routed repair,8,73456,17764,20203,15,0,10,0,0,trial at 4 threads with M5 straps at 2.7 um (runs/r14_trials.rst); early drop 0.19 %; not adopted
r14,2026-12-24,ntb_top,15da37d,global route,8,16746,7067,121913,-194,-1133,3,0,,trial at 4 threads on the r14 partition with the top's flow unchanged; -1521 ps on extracted wires in the routed repair; not adopted
r15,2026-12-24,ntb_port,156088f,routed repair,8,73456,17764,19572,7,0,10,0,0,M5 straps every 2.7 um and M6 every 3.6 um; port buffers at the floorplan; sign-off ir 0.45 %/0.46 % (runs/r15_grid.rst); flat setup -11.7 (two scan outputs; pending); flat hold +10.1
r15,2026-12-24,ntb_top,a0a5c4b,routed repair,8,16746,7067,122500,1,0,15,0,0,band of 2660 port buffers; M5 2.7 um and M6 3.6 um; M8/M9 mesh 2.0 um a pair every 6.4 um; early drop 0.29 %/0.33 %
r16,2026-12-25,ntb_top,7ec8e70,routed repair,8,16746,7067,122560,4.6,0,12,0,0,"fixed buffers for the 164 north-edge ports that meet a partition pin; first routed-repair pass frees test_mode too (run record ""Port buffers on the north edge and the test trees""); flat setup -23.4 (581 egress outputs; pending)"
r16e,2026-12-25,ntb_top,7ec8e70,routed repair,8,16746,7067,122341,-9.0,-9.2,15,0,0,trial: one BUFx4 before each partition clock pin after the tree; flat setup -11.2 ps on 5 endpoints; not adopted
r17a,2026-12-25,ntb_top,8e2316d,routed repair,8,16746,7067,,0.4,0,15.5,0,0,trial: the flow of 8e2316d with BUFx2 output port buffers and no setup margin; top skew 19.3/12.8; flat setup -18.3 on 5 partition scan outputs
r17b,2026-12-25,ntb_top,8e2316d,routed repair,8,16746,7067,122561,19.8,0,13.7,0,0,trial: as r17a with a 20 ps routed-repair setup margin; flat setup -0.5 on 2 tx_crd_active outputs
r17c,2026-12-25,ntb_top,8e2316d,routed repair,8,16746,7067,,21.7,0,15.2,0,0,trial: as r17b with BUFx4 output port buffers; flat setup -2.6 on 2 outputs
r17,2026-12-25,ntb_top,8e2316d,routed repair,8,16746,7067,122658,21.3,0,15.2,0,0,clock balance on extracted wires; BUFx4 output port buffers; 30 ps routed-repair setup margin; top skew 13.3/12.9; pair 0.8/-1.9; partition insertion 4.6/7.3; flat setup +6.9 (run record Clock balance on extracted wires)
p17,2026-12-25,ntb_port,8e2316d,routed repair,8,,,,1.2,0,10.0,0,,trial on a copy of r15 at 4 threads: clock balance (tolerance 4 ps); skew 21.0/22.1 against 48.5/30.5; not adopted
p18a,2026-12-25,ntb_port,6880e07,routed repair,8,,,,14.2,0,10.1,0,,trial at 4 threads: extraction rules for every estimate; skew 54.7/43.5 against 48.5/30.5; not adopted (run record Partition clock skew: trials p18a to p18d)
p18b,2026-12-25,ntb_port,6880e07,routed repair,8,,,,0.9,0,10.2,0,,trial at 4 threads: tree -max_skew 20 and sink clusters of 20 um at most; skew 44.5/25.7 after routing and 53.6/31.1 after the routed repair; not adopted
p18c,2026-12-25,ntb_port,6880e07,detailed route,8,,,,,,,,,trial at 4 threads: tree -max_skew 0 and sink clusters of 20 um at most; skew 49.4/34.0 after routing; stopped
p18d,2026-12-25,ntb_port,6880e07,detailed route,8,,,,,,,,,trial at 4 threads: tree -max_skew 0; skew 56.5/44.9 after routing; stopped
p18e,2026-12-25,ntb_port,6880e07,routed repair,8,,,,23.7,0,10.1,0,0,trial at 4 threads on r15's routed layout: stray registers moved to a nearer leaf behind the same gate and the clock balance (4 rounds; 4 ps); skew 17.5/16.0 against 48.5/30.5; not adopted in release 1.0 (runs/p18e_clock_balance.patch)
p18f,2026-12-25,ntb_port,6880e07,routed repair,8,,,,,,,,,trial at 4 threads: the p18e change in one pass with groups sampled to 64 sinks; balance 16.6/17.3 in 15 minutes; the routed repair then left tx_crd_valid open and the placement check stopped the stage
p18g,2026-12-25,ntb_port,6880e07,routed repair,8,,,,0.5,0,10.1,0,0,trial at 8 threads on r15's routed layout: the p18e step in a pass of its own then the balance with groups sampled to 64 sinks; skew 16.3/16.2 against 48.5/30.5; not adopted in release 1.0
r18a,2026-12-25,ntb_port,a4f02a9,routed repair,8,73456,17764,19578,0.5,0,10.1,0,0,stage 8_stray (205 registers moved) and the clock balance in the first routed repair pass (4 rounds; 4 ps; 64-sink samples); skew 16.3/16.2; slow view asks 869.77 ps minimum period; top on its views: skew 20.3/17.5 (6 ps; 3 rounds) and flat setup +0.6 (run record Partition clock balance in the flow)
r18,2026-12-25,ntb_port,4b3ea07,routed repair,8,73456,17764,19583,7.2,0,10.1,0,0,as r18a with 5 ps routed-repair setup margin; skew 16.3/16.3; slow view 863.09 ps minimum period; whole sign-off with --release SIGNOFF PASS on a clean clone (setup +16.6; hold +5.5; runs/release_signoff_r19.txt); final DEF equal to the clean clone's (run record Partition clock balance in the flow)
r19,2026-12-25,ntb_top,24f0ad9,routed repair,8,16746,7067,122691,13.5,0,12.0,0,0,on r18's views; clock balance 4 ps and 4 rounds; top skew 17.7/13.0; pair -0.1/-2.5; partition insertion 9.2/15.5; flat setup -26.0 on 183 egress outputs; whole sign-off with --release SIGNOFF PASS on a clean clone (setup +22.3; hold +11.8; runs/release_signoff_r19.txt) (run record Partition clock balance in the flow)
r19a,2026-12-25,ntb_top,24f0ad9,routed repair,8,16746,7067,,,,,0,,trial on r18's views with r17's clock balance settings (6 ps; 3 rounds); top skew 20.3/17.5; flat setup -22.9 on 10 egress outputs; not adopted
r19b,2026-12-25,ntb_top,24f0ad9,routed repair,8,16746,7067,,,,,0,,trial as r19a with the stray-register step at the top too (16 registers moved); top skew 21.0/17.2; flat setup -22.7 on 12 egress outputs; not adopted
r19c,2026-12-25,ntb_top,b5a7eb5,routed repair,8,16746,7067,,13.6,0,12.8,0,,trial as r19 with no hold repair in the first routed repair pass (test controls free); flat setup -12.4 on 14 egress outputs; the remaining output hold buffers come from the shift-mode pass; not adopted
r20a,2026-12-26,ntb_top,3b4fccf,routed repair,8,16746,7067,,,,,0,,trial on r18's views from r19's clock-tree stage with -hold_missed_only in every hold repair of the top; hold buffers 1833 (repair stage) and 2428 (routing stage) against 3615 and 7210; flat setup -14.7 on 13 egress outputs of u_xlate1; not adopted alone (run record Hold buffers at the top's ports)
r20,2026-12-26,ntb_top,3b4fccf,routed repair,8,16746,7067,121904,19.2,0,10.1,0,0,on r18's views; as r20a and the 1896 hold buffers that serve one output port alone taken out after the routed clock balance (111 put back; 358 in the shift pass); 3178 HB cells against 15790; flat setup +7.2 (SS) and hold +7.1 (FF); top skew 16.8/11.2; pair +0.9/-1.9; partition insertion 9.7/15.8 (layout report); sign-off setup +20.1 and hold +6.7; release 1.1 (run record Hold buffers at the top's ports)
r21a,2026-12-26,ntb_port,20dd5bf,routed repair,8,81216,18764,20949,5.6,0,10.1,0,0,RTL of the ordering containment and pool repairs in the flow of r18; outline derived at 66%: die 218.05 x 137.16 um (29908 um2) past the die area limit of 28310; not adopted (run record Repairs of ordering containment and pools)
r21b,2026-12-26,ntb_port,b8643c8,global route,8,81216,18764,20736,,,,6316,,outline frozen at 212.22 x 133.38 um (69.8% start) with bank channels at 60% logic; global route overflow up to 308% beside the upper bank of lane 3 (6316 gcell edges short); stopped
r21c,2026-12-26,ntb_port,b8643c8,global route,8,81216,18764,,,,,6436,,as r21b with bank channels at 45%; overflow up to 420% at the same place (6436 gcell edges short); stopped
r21,2026-12-26,ntb_port,2da0260,routed repair,8,81216,18764,20813,15.3,0,10.1,0,0,as r21b with bank channels at 30%; routing stage +12.3/+8.9 on estimates; skew 14.5/18.9 (layout report); utilization 75.0% of the core after the routed repair
r22,2026-12-26,ntb_top,2da0260,routed repair,8,16746,7067,121680,46.2,0,10.1,0,0,on r21's views; 1827 HB cells; flat setup +17.1 (SS) and hold +6.9 (FF); shift hold +5.8 (FF); top skew 15.3/9.8; pair +0.9/-0.4; partition insertion 4.5/13.8 (layout report); outline 875.07 x 194.94 um as before (run record Repairs of ordering containment and pools)
r23,2026-12-26,ntb_port,2b51aee,routed repair,8,81216,18764,20899,8.2,0,10.1,0,0,outline derived from the netlist at 66% in the widened die area limit: die 218.05 x 137.16 um (29908 um2); 66.0% at the start and 68.0% placed; bank channels at 30% logic; routing stage +9.0/+9.7 on estimates; skew 15.7/17.8 (layout report); 71.3% of the core after the routed repair; stages run again at 4b65bcb gave the same final DEF (run record Outline at 66% for the repaired partition)
r24a,2026-12-26,ntb_top,0d7254a,routed repair,8,16746,7067,128078,37.1,0,10.2,0,1,on r23's views with the grid of r22: one M6 spacing error in every routed stage where a core M7 strap crossed the east edge of u_port0; not adopted
r24b,2026-12-26,ntb_top,aa07416,routed repair,8,16746,7067,128059,15.4,0,10.2,0,0,as r24a with the core M7 straps at the offset furthest from the partition edges (5.0 um); flat hold -2.3 (FF) on 24 egress outputs of u_xlate1 in both modes against the partitions' reference register; flat setup +8.3 (SS); not adopted
r24,2026-12-26,ntb_top,4b65bcb,routed repair,8,16746,7067,128162,15.3,0,10.1,0,0,as r24b with the outputs held against the reference of flat timing in every routed repair pass; 3350 hold buffers; flat setup +6.7 (SS) and hold +6.5 (FF); shift hold +5.6 (FF); top skew 11.9/10.9; pair +1.0/-3.2; partition insertion 13.0/15.4 (layout report); die 898.18 x 198.72 um
r24c,2026-12-26,ntb_top,78c7064,routed repair,8,16746,7067,128343,0.9,0,10.0,0,0,trial as r24 with the partitions' M7 grid at 2.7 um instead of 5.4 (flow/ntb_top/settings.tcl m7_block_pitch; not committed); sign-off's IR solver on its layout read VDD 2.26% and VSS 1.73% against 2.88% and 1.84% on r24; flat setup -6.4 (SS) on 57 rx0 inputs of u_port0; not adopted (run record Outline at 66% for the repaired partition)
r25a,2026-12-27,ntb_top,f1acf89,routed repair,8,16746,7067,128302,1.5,0,10.1,0,0,trial on f1acf89 with uncommitted scripts: partitions' M7 grid at 2.7 um and the routed repair's inputs moved to the flat reference; hold buffers serving one input port taken out only behind its port buffer (675 in all); flat setup -1.8 (SS) on 5 rx0 inputs of u_port0 each behind an HB4 cell on the port's own net; not adopted (run record The top's drop and the input ports' reference)
r25b,2026-12-27,ntb_top,f1acf89,routed repair,8,16746,7067,128285,8.9,0,10.1,0,0,trial as r25a with those HB4 cells taken out too (926); the scripts of c269ea5 and the grid of 1fb1bca before their comments were edited; flat setup +8.2 (SS) hold +6.6 (FF) shift hold +7.1 (FF); sign-off ir alone VDD 2.26% VSS 1.73% at u_port3; layout report partition insertion 21.2/23.3 at u_port0 against 20; not adopted
r25c,2026-12-27,ntb_top,1fb1bca,clock balance,8,16746,7067,,,,,,,trial: aim moved later while a partition stays over 12 ps late; flip-flop skew 29.4 ps at SS after five balance rounds; stopped before the routed repair; not committed
r25d,2026-12-27,ntb_top,1fb1bca,routed repair,8,16746,7067,128237,18.9,0,10.1,0,0,trial: the shared buffer above a late partition sized for it (not committed); layout report skew 23.7 ps at SS against 20; u_port0 +5.8/+17.9; not adopted
r25e,2026-12-27,ntb_top,1fb1bca,clock balance,8,16746,7067,,,,,,,trial: r25d with eight balance rounds; skew at SS 17.9 then 31.0 ps in rounds five and six; stopped; not committed
r25f,2026-12-27,ntb_top,1659db2,routed repair,8,16746,7067,128210,14.0,0,10.1,0,0,partitions' M7 grid at 2.7 um; inputs moved to the flat reference; hold buffers serving one port taken out after the balance (926) and 1986 put back; late partitions moved up the tree (u_port0 and u_port3); 2979 hold buffers; flat setup +8.3 (SS) hold +4.5 (FF) shift hold +6.2 (FF); skew 13.6/14.2; pair +2.4/-0.2; partition insertion 8.0/11.8 (layout report); routing stage -4.2/+9.8 on estimates
