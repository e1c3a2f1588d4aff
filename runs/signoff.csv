name,figure,value
ntb_port,bench_beats_after_ready_drop,5
ntb_port,bench_completion_512_egress_beats_per_cycle,1
ntb_port,bench_completion_512_ingress_beats_per_cycle,1
ntb_port,bench_contain_every_queue_clear_cycles,97
ntb_port,bench_containment_cycles,626
ntb_port,bench_containment_with_grants_cycles,125
ntb_port,bench_cycles,8760
ntb_port,bench_egress_gbps,2342.8
ntb_port,bench_ingress_gbps,2342.7
ntb_port,bench_late_writes_wait_cycles,10
ntb_port,bench_long_wait_read_cycles,24
ntb_port,bench_ready_to_egress_cycles,6
ntb_port,bench_single_queue_cycles_per_tlp,3
ntb_port,bench_single_read_queue_cycles_per_tlp,3
ntb_port,bench_uneven_egress_gbps,2349
ntb_port,bench_write_512_egress_beats_per_cycle,1
ntb_port,bench_write_512_ingress_beats_per_cycle,1
ntb_port,bench_young_read_wait_cycles,16
ntb_port,cell_area_um2,14590.8
ntb_port,core_area_um2,29145.4
ntb_port,die_area_um2,29908
ntb_port,excepted_endpoints,0
ntb_port,exceptions,2
ntb_port,hold_slack_ns,0.009196
ntb_port,period_ns,0.869565
ntb_port,power_mw,181.172
ntb_port,setup_slack_ns,0.021151
ntb_port,synth_cells,81216
ntb_port,timed_endpoints,79742
ntb_port,wire_length_um,643993
ntb_top,bench_beats_after_ready_drop,5
ntb_top,bench_completion_512_egress_beats_per_cycle,1
ntb_top,bench_completion_512_ingress_beats_per_cycle,1
ntb_top,bench_contain_every_queue_clear_cycles,97
ntb_top,bench_containment_cycles,626
ntb_top,bench_containment_with_grants_cycles,125
ntb_top,bench_cycles,8760
ntb_top,bench_egress_gbps,2342.8
ntb_top,bench_ingress_gbps,2342.7
ntb_top,bench_late_writes_wait_cycles,10
ntb_top,bench_long_wait_read_cycles,24
ntb_top,bench_ready_to_egress_cycles,6
ntb_top,bench_single_queue_cycles_per_tlp,3
ntb_top,bench_single_read_queue_cycles_per_tlp,3
ntb_top,bench_uneven_egress_gbps,2349
ntb_top,bench_write_512_egress_beats_per_cycle,1
ntb_top,bench_write_512_ingress_beats_per_cycle,1
ntb_top,bench_young_read_wait_cycles,16
ntb_top,cell_area_um2,4092.8
ntb_top,core_area_um2,176122
ntb_top,die_area_um2,178487
ntb_top,excepted_endpoints,4
ntb_top,exceptions,7
ntb_top,hold_slack_ns,0.008476
ntb_top,max_delays_ns,0.869565
ntb_top,period_ns,0.869565
ntb_top,power_mw,783.302
ntb_top,setup_slack_ns,0.009539
ntb_top,synth_cells,16746
ntb_top,timed_endpoints,40507
ntb_top,wire_length_um,429446
