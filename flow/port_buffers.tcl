# PORT BUFFERS
# Every input port must meet a buffer or a register before any logic. Synthesis
# leaves a few valid inputs driving gates directly, so each of those gets a
# buffer. The floorplan inserts them, so that placement and routing take them
# like any other cell; the routed repair runs this again for any that its own
# changes call for. Inserted at the repair, one such buffer was legalized where
# its input pin had no access point (DRT-0073).
set port_buffer BUFx4_ASAP7_75t_R
set clock_sources {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_sources [get_full_name $source]
  }
}
foreach port [get_ports -quiet -filter "direction == input"] {
  if {[get_full_name $port] in $clock_sources} {
    continue
  }
  set net [get_nets -quiet -of_objects $port]
  if {$net eq ""} {
    continue
  }
  set logic_loads 0
  foreach pin [get_pins -quiet -of_objects $net -filter "direction == input"] {
    set master [get_property [get_cells -of_objects $pin] ref_name]
    if {![regexp {^(BUF|HB|SDF|DFF|ICG)} $master] && $master ni $macro_masters && $master ni $block_masters} {
      incr logic_loads
    }
  }
  if {$logic_loads > 0} {
    insert_buffer -net [get_full_name $net] -buffer_cell $port_buffer -buffer_name port_buffer -net_name port_buffer
    puts "port buffer: [get_name $port] ($logic_loads logic loads)"
  }
}

