set core [$block getCoreArea]
set core_x0 [expr {double([$core xMin]) / $dbu}]
set core_y0 [expr {double([$core yMin]) / $dbu}]
set core_x1 [expr {double([$core xMax]) / $dbu}]
set core_y1 [expr {double([$core yMax]) / $dbu}]

source [file join $flow_dir macro_place.tcl]

proc instances_of {master_name} {
  set names {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      lappend names [$inst getName]
    }
  }
  return [lsort -dictionary $names]
}

# PARTITIONS
set first_x [expr {ceil($core_x0 / $block_grid - 1e-6) * $block_grid}]
set index 0
foreach name $partitions {
  set x [expr {$first_x + $index * $block_pitch}]
  place_macro -macro_name $name -location [list $x [expr {$core_y0 + $port_band}]] -orientation R0 -exact
  incr index
}

# LOOKUP TABLES
# Each port's two LUTs stand in the strip above its partition, centred over
# the partition's lookup pins. The address LUT is mirrored so that both pin
# edges face one channel, where the translation logic goes.
lassign [master_size $address_lut_master] address_width lut_height
lassign [master_size $requester_lut_master] requester_width
set address_luts [instances_of $address_lut_master]
set requester_luts [instances_of $requester_lut_master]
if {[llength $address_luts] != $count || [llength $requester_luts] != $count} {
  error "expected $count LUTs of each kind, found [llength $address_luts] and [llength $requester_luts]"
}
set pair_width [expr {$address_width + $lut_channel + $requester_width}]
set lut_y [snap_to_pin_tracks $address_lut_master [expr {$core_y1 - $lut_north_gap - $lut_height}]]
set index 0
foreach name $partitions {
  set inst [$block findInst $name]
  set sum 0.0
  set pins 0
  foreach iterm [$inst getITerms] {
    if {[string match lut_* [[$iterm getMTerm] getName]]} {
      set box [$iterm getBBox]
      set sum [expr {$sum + ([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
      incr pins
    }
  }
  set box [$inst getBBox]
  set low [expr {double([$box xMin]) / $dbu}]
  set high [expr {double([$box xMax]) / $dbu - $pair_width}]
  set x [expr {min(max($sum / $pins - $pair_width / 2.0, $low), $high)}]
  set x [snap $x $core_x0 $site_width]
  place_macro -macro_name [lindex $address_luts $index] -location [list $x $lut_y] -orientation MY -exact
  set x [snap [expr {$x + $address_width + $lut_channel}] $core_x0 $site_width]
  set y [snap_to_pin_tracks $requester_lut_master $lut_y]
  place_macro -macro_name [lindex $requester_luts $index] -location [list $x $y] -orientation R0 -exact
  incr index
}

foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    $inst setPlacementStatus FIRM
  }
}
