set corners {slow SS fast FF}
set hold_repair 1
source [file join [file dirname [info script]] setup.tcl]
set eco_from $::env(ECO_FROM)
set eco_to $::env(ECO_TO)
read_db [file join $build_dir $eco_from.odb]
set ::clock_tree_built 1
read_sdc $::env(SDC)
source [file join $flow_dir wires.tcl]
set_propagated_clock [all_clocks]
set_routing_layers -signal $routing_layers -clock $clock_layers

# TEST PORTS
# Case analysis holds the scan enable and the test mode in both modes, which
# hides the slew of their buffer trees from the repair: a constant net has no
# transition to time, though its wires and buffers still have one at sign-off.
# Where those trees span a long strip, the first pass takes the case analysis
# off the ports that the level lists, so that the repair sees and mends them.
if {[info exists free_case_ports] && $eco_from eq "8_stray"} {
  unset_case_analysis [get_ports $free_case_ports]
}

# CLOCK BALANCE
if {[info exists balance_rounds] && $eco_from eq "8_stray"} {
  extract_parasitics -for_timing -ext_model_file [file join $platform_dir rcx_patterns.rules]
  source [file join $flow_dir clock_eco.tcl]
}

# PORT BUFFERS
source [file join $flow_dir port_buffers.tcl]

# ROUTED REPAIR
# The routed wires are extracted, and the hold misses that the global-route estimate hid (skew
# between gated and free branches, macro write data) are repaired and routed again. The stage runs
# three times: in the functional mode, in the shift mode, whose scan inputs and single shift clock
# the functional constraints never time, and in the functional mode again, since the shift-mode hold
# buffers cost the functional mode up to 44 ps of setup.
set extract_args [list -ext_model_file [file join $platform_dir rcx_patterns.rules]]
if {![info exists eco_setup_margin]} {
  set eco_setup_margin $setup_margin
}
repair_routed_timing -setup_margin $eco_setup_margin -hold_margin $eco_hold_margin -extract_args $extract_args -more_rounds -all_gains
check_placement
drt::check_drc -output_file [file join $build_dir $eco_to.drc.rpt]

# REPORTS
set report [file join $build_dir $eco_to.rpt]
tee -file $report {report_design_area}
tee -append -file $report {report_worst_slack -max}
tee -append -file $report {report_tns -max}
tee -append -file $report {report_worst_slack -min}
tee -append -file $report {report_tns -min}
write_db [file join $build_dir $eco_to.odb]
write_def [file join $build_dir $eco_to.def]
