# M7 OFFSET
# pdngen cuts a core M7 strap that crosses a partition's east or west edge and
# joins the cut piece to an M6 strap of the port band, which then ends 0.063 um
# under the partition's own M6 (a spacing error). The core straps therefore
# take the offset, in steps of a quarter micron, that leaves the most room
# between any strap and any partition edge, the smallest offset of equal room.
proc m7_offset {} {
  global block_masters m7_width m7_pitch
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set core_x [expr {double([[$block getCoreArea] xMin]) / $dbu}]
  set edges {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] in $block_masters} {
      set box [$inst getBBox]
      lappend edges [expr {double([$box xMin]) / $dbu}] [expr {double([$box xMax]) / $dbu}]
    }
  }
  set best_offset {}
  set best_room -1e9
  for {set step 0} {$step * 0.25 < $m7_pitch} {incr step} {
    set offset [expr {$step * 0.25}]
    set room 1e9
    foreach edge $edges {
      set phase [expr {fmod($edge - $core_x - $offset, $m7_pitch)}]
      if {$phase < 0} {set phase [expr {$phase + $m7_pitch}]}
      set gap [expr {min($phase, $m7_pitch - $phase) - $m7_width / 2.0}]
      set room [expr {min($room, $gap)}]
    }
    if {$room > $best_room + 1e-6} {
      set best_room $room
      set best_offset $offset
    }
  }
  puts [format "core M7 offset %.2f um: %.3f um between a strap and the nearest of %d partition edges" \
    $best_offset $best_room [llength $edges]]
  return $best_offset
}

# CORE GRID
# Rails and M5 and M6 straps serve the strip and channels. M7 straps run over
# everything, and the M8 and M9 mesh carries the supply from the bumps.
define_pdn_grid -name core -voltage_domains CORE -pins $supply_pin_layer
add_pdn_stripe -grid core -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M5 -width $m5_width -pitch $m5_pitch -offset 0.3
add_pdn_stripe -grid core -layer M6 -width $m6_width -pitch $m6_pitch -offset 0.513
add_pdn_stripe -grid core -layer M7 -width $m7_width -pitch $m7_pitch -offset [m7_offset]
# The mesh starts at the core's south and west edges: from an offset of 5 um,
# pdngen added short M8 pieces below the first pair, 0.7 um apart (M8.S.8).
add_pdn_stripe -grid core -layer M8 -width $mesh_width -pitch $mesh_pitch -offset 1.0
add_pdn_stripe -grid core -layer M9 -width $mesh_width -pitch $mesh_pitch -offset 1.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# Default via arrays here break the cut spacing rules of V6 and V8.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# PARTITIONS
# A macro grid over each partition joins M7 to the partition's M6 supply
# pins, with M7 at a tighter pitch there, and M7 to the mesh's M8.
define_pdn_grid -name partitions -voltage_domains CORE -macro -cells $block_masters -halo 0
add_pdn_stripe -grid partitions -layer M7 -width $m7_width -pitch $m7_block_pitch -offset 1.0
add_pdn_connect -grid partitions -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid partitions -layers {M7 M8}
add_pdn_connect -grid partitions -layers {M8 M9} -cut_pitch 0.114

# The core mesh's M8 and M9 run on over the partitions, at the widest strap
# that the rules allow and the least spacing for it, since each partition
# draws several times the die's average density.

# LOOKUP TABLES
define_pdn_grid -name luts -voltage_domains CORE -macro -cells $macro_masters -halo $macro_halo
add_pdn_connect -grid luts -layers {M4 M5}
