# Stray registers on the routed layout. Where the level sets
# balance_stray_distance, the routed wires are extracted and each register
# that lies farther than that from its leaf buffer moves to the nearest leaf
# buffer behind the same clock gate; the changed clock nets are routed again
# (clock_eco.tcl, STRAY REGISTERS). Other levels pass the routed database on
# unchanged. The clock balance of the first routed repair pass reads the
# result.
set corners {slow SS fast FF}
set hold_repair 1
source [file join [file dirname [info script]] setup.tcl]
if {![info exists balance_stray_distance]} {
  # The copy keeps the routed database's time, so it is stamped now: make
  # would otherwise find it older than its digest and run the stage again.
  file copy -force [file join $build_dir 8_route.odb] [file join $build_dir 8_stray.odb]
  file mtime [file join $build_dir 8_stray.odb] [clock seconds]
  puts "stray registers: not set for $level, routed database passed on"
  exit
}
read_db [file join $build_dir 8_route.odb]
set ::clock_tree_built 1
read_sdc $::env(SDC)
source [file join $flow_dir wires.tcl]
set_propagated_clock [all_clocks]
set_routing_layers -signal $routing_layers -clock $clock_layers
extract_parasitics -for_timing -ext_model_file [file join $platform_dir rcx_patterns.rules]
set clock_stray_pass 1
set balance_rounds 0
source [file join $flow_dir clock_eco.tcl]
write_db [file join $build_dir 8_stray.odb]
