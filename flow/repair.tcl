set corners {slow SS fast FF}
set hold_repair 1
source [file join [file dirname [info script]] setup.tcl]
read_db [file join $build_dir 6_cts.odb]

# Port budgets count from the registers' mean clock arrival once the tree
# stands, so the constraints are read with the tree marked as built.
set ::clock_tree_built 1
read_sdc $::env(SDC)
source [file join $flow_dir wires.tcl]
set_propagated_clock [all_clocks]
set_routing_layers -signal $routing_layers -clock $clock_layers

# TIMING REPAIR
estimate_parasitics -placement
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin {*}$hold_repair_args
detailed_placement
check_placement

# REPORTS
estimate_parasitics -placement
set report [file join $build_dir 7_repair.rpt]
tee -file $report {report_design_area}
tee -append -file $report {report_clock_skew}
tee -append -file $report {report_worst_slack -max}
tee -append -file $report {report_tns -max}
tee -append -file $report {report_worst_slack -min}
tee -append -file $report {report_tns -min}
tee -append -file $report {report_checks -path_delay max -group_path_count 3}
tee -append -file $report {report_checks -path_delay min -group_path_count 3}
write_db [file join $build_dir 7_repair.odb]
write_def [file join $build_dir 7_repair.def]
