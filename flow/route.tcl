set corners {slow SS fast FF}
set hold_repair 1
source [file join [file dirname [info script]] setup.tcl]
read_db [file join $build_dir 7_repair.odb]
set ::clock_tree_built 1
read_sdc $::env(SDC)
source [file join $flow_dir wires.tcl]
set_propagated_clock [all_clocks]
set_routing_layers -signal $routing_layers -clock $clock_layers
set_global_routing_layer_adjustment $routing_layers $routing_adjustment

# GLOBAL ROUTING
global_route -congestion_report_file [file join $build_dir 8_route.congestion.rpt]
estimate_parasitics -global_routing
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin {*}$hold_repair_args
detailed_placement
global_route -start_incremental
global_route -end_incremental

# DETAILED ROUTING
detailed_route -output_drc [file join $build_dir 8_route.drc.rpt]
filler_placement $filler_masters
check_placement

set report [file join $build_dir 8_route.rpt]
estimate_parasitics -global_routing
tee -file $report {report_design_area}
tee -append -file $report {report_worst_slack -max}
tee -append -file $report {report_tns -max}
tee -append -file $report {report_worst_slack -min}
tee -append -file $report {report_tns -min}
write_db [file join $build_dir 8_route.odb]
write_def [file join $build_dir 8_route.def]
