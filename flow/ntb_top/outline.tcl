# The partitions stand in a row above a band of rows along the south edge,
# which holds the port buffers, and the strip above them holds the LUTs, the
# translation and the AXI slave.
foreach lib [[ord::get_db] getLibs] {
  set site [$lib findSite $site_name]
  if {$site ne "NULL"} break
}
set site_width [expr {double([$site getWidth]) / $dbu}]
set row_height [expr {double([$site getHeight]) / $dbu}]

set partitions {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] in $block_masters} {
    lappend partitions [$inst getName]
  }
}
set partitions [lsort -dictionary $partitions]
set block_master [[$block findInst [lindex $partitions 0]] getMaster]
set block_width [expr {double([$block_master getWidth]) / $dbu}]
set block_height [expr {double([$block_master getHeight]) / $dbu}]

# Partition origins stay on the track grid, so the channel is the widest
# that does not exceed block_channel.
set block_pitch [expr {floor(($block_width + $block_channel) / $block_grid) * $block_grid}]
set count [llength $partitions]
set core_width [expr {($count - 1) * $block_pitch + $block_width + $block_grid}]
set core_height [expr {$port_band + $block_height + $strip_height}]
set sites [expr {int(ceil($core_width / $site_width))}]
set rows [expr {int(ceil($core_height / $row_height))}]

initialize_floorplan -site $site_name -rows $rows -sites $sites -core_space $core_space

puts [format "outline: %d partitions of %.2f x %.2f um, channel %.3f um, core %.2f x %.2f um" \
  $count $block_width $block_height [expr {$block_pitch - $block_width}] \
  [expr {$sites * $site_width}] [expr {$rows * $row_height}]]
