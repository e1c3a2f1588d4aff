source [file join [file dirname [info script]] setup.tcl]

# NETLIST
foreach lef [read_list [file join $::env(TECH_DIR) lef.txt]] {
  read_lef $lef
}
foreach master $macro_masters {
  read_lef [file join $platform_dir lef $master.lef]
}
foreach master $block_masters {
  read_lef [file join $build_root $master $master.lef]
}
read_verilog $::env(NETLIST)
link_design $level
read_sdc $::env(SDC)
source [file join $flow_dir wires.tcl]

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# OUTLINE
source [file join $flow_dir $level outline.tcl]

# TRACKS
source [file join $platform_dir openRoad make_tracks.tcl]
align_tracks

# MACROS
source [file join $flow_dir $level macros.tcl]

# TAPS
tapcell -tapcell_master $tap_master -endcap_master $tap_master -distance $tap_distance \
  -halo_width_x $macro_halo -halo_width_y $macro_halo

# PINS
source [file join $flow_dir $level pins.tcl]

# PORT BUFFERS
source [file join $flow_dir port_buffers.tcl]

write_db [file join $build_dir 1_floorplan.odb]
write_def [file join $build_dir 1_floorplan.def]
