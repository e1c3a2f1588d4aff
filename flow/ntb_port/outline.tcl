# The outline is fixed from the netlist with every flip-flop already counted
# at the area of its scan twin, since the swap comes after the floorplan.
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  set twin_name [scan_twin [$master getName]]
  if {$twin_name ne ""} {
    set twin [[ord::get_db] findMaster $twin_name]
    set area [expr {double([$twin getWidth]) * [$twin getHeight] / $dbu / $dbu}]
  }
  set cell_area [expr {$cell_area + $area}]
}

foreach lib [[ord::get_db] getLibs] {
  set site [$lib findSite $site_name]
  if {$site ne "NULL"} break
}
set site_width [expr {double([$site getWidth]) / $dbu}]
set row_height [expr {double([$site getHeight]) / $dbu}]

set core_area [expr {($cell_area + $macro_area) / $utilization}]
set core_height [expr {sqrt($core_area / $aspect_ratio)}]
set rows [expr {int(round($core_height / $row_height))}]
set sites [expr {int(round($core_height * $aspect_ratio / $site_width))}]

initialize_floorplan -site $site_name -rows $rows -sites $sites -core_space $core_space

puts [format "outline: cells %.0f um2 with scan twins, macros %.0f um2, core %.2f x %.2f um, utilization %.1f %%" \
  $cell_area $macro_area [expr {$sites * $site_width}] [expr {$rows * $row_height}] \
  [expr {100.0 * ($cell_area + $macro_area) / ($sites * $site_width * $rows * $row_height)}]]
