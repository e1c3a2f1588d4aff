#!/usr/bin/env tclsh

if {[llength $argv] != 6} {
  puts stderr "usage: tclsh scripts/check_floorplan.tcl LEVEL START_DEF PLACED_DEF LEF_LIST LIMITS PENDING"
  exit 2
}
lassign $argv level start_def placed_def lef_list limits_file pending_file

set root [file dirname [file dirname [file normalize [info script]]]]
set platform_dir [file join $::env(FLOW_HOME) platforms asap7]
source [file join $root flow $level settings.tcl]

set failures 0
# PENDING LIST
# A failure listed in signoff/pending as floorplan_ITEM passes with its reason.
set pending [dict create]
set channel [open $pending_file r]
foreach line [split [read $channel] "\n"] {
  if {[regexp {^(floorplan_\S+)\s+(.*)$} $line -> key reason]} {
    dict set pending $key $reason
  }
}
close $channel

proc result {ok item detail} {
  global failures pending
  if {$ok} {
    puts "PASS $item: $detail"
  } elseif {[dict exists $pending floorplan_$item]} {
    puts "PASS $item: $detail (pending: [dict get $pending floorplan_$item])"
  } else {
    puts "FAIL $item: $detail"
    incr failures
  }
}

proc read_text {path} {
  set channel [open $path]
  set text [read $channel]
  close $channel
  return $text
}

# LIBRARY VIEWS
# Size, class and pin directions of every master.
set lefs {}
foreach line [split [read_text $lef_list] "\n"] {
  set line [string trim $line]
  if {$line ne ""} {
    lappend lefs $line
  }
}
foreach master $macro_masters {
  lappend lefs [file join $platform_dir lef $master.lef]
}
set build_root [file dirname [file dirname [file normalize $placed_def]]]
foreach master $block_masters {
  lappend lefs [file join $build_root $master $master.lef]
}
foreach lef $lefs {
  set master ""
  set pin ""
  foreach line [split [read_text $lef] "\n"] {
    if {[regexp {^MACRO\s+(\S+)} $line -> master]} {
      set pin ""
    } elseif {$master eq ""} {
      continue
    } elseif {[regexp {^\s+CLASS\s+([A-Z]+)(\s+([A-Z]+))?} $line -> class -> subclass] && $pin eq ""} {
      dict set masters $master class "$class $subclass"
    } elseif {[regexp {^\s+SIZE\s+([0-9.]+)\s+BY\s+([0-9.]+)} $line -> width height]} {
      dict set masters $master width $width
      dict set masters $master height $height
    } elseif {[regexp {^\s+PIN\s+(\S+)} $line -> pin]} {
    } elseif {$pin ne "" && [regexp {^\s+DIRECTION\s+(\S+)} $line -> direction]} {
      dict set masters $master pins $pin $direction
    } elseif {$pin ne "" && [string trim $line] eq "END $pin"} {
      set pin ""
    } elseif {[string trim $line] eq "END $master"} {
      set master ""
    }
  }
}

proc is_macro {master} {
  global masters
  return [string match BLOCK* [dict get $masters $master class]]
}

# DEF
# Components, pins, nets and the layers that wires use.
proc section {text name path} {
  set start [string first "\n$name " $text]
  if {$start < 0} {
    error "$path has no $name section"
  }
  set start [string first "\n" $text [expr {$start + 1}]]
  set end [string first "\nEND $name" $text $start]
  return [string range $text $start $end]
}

proc read_def {path} {
  global masters
  set text [read_text $path]
  set def [dict create components {} pins {} connections {} net_of {} signal_layers {} supply_layers {}]
  set header [string range $text 0 [string first "\nCOMPONENTS " $text]]
  regexp {UNITS\s+DISTANCE\s+MICRONS\s+(\d+)} $header -> units
  dict set def units $units
  regexp {DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)} $header -> x0 y0 x1 y1
  dict set def die [list [expr {$x0 / double($units)}] [expr {$y0 / double($units)}] \
    [expr {$x1 / double($units)}] [expr {$y1 / double($units)}]]

  set rows {}
  foreach line [split $header "\n"] {
    if {[regexp {^ROW\s+\S+\s+\S+\s+(-?\d+)\s+(-?\d+)\s+\S+\s+DO\s+(\d+)\s+BY\s+1\s+STEP\s+(\d+)} $line -> x y count step]} {
      lappend rows [list $x $y [expr {$x + $count * $step}]]
    }
  }
  dict set def rows $rows

  foreach section {COMPONENTS PINS NETS SPECIALNETS} {
    set body [section $text $section $path]
    set statements [split [string map {";\n" "\x01"} $body] "\x01"]
    foreach statement $statements {
      set statement [string trim $statement]
      if {![string match "-*" $statement]} {
        continue
      }
      switch $section {
        COMPONENTS {
          if {![regexp {^-\s+(\S+)\s+(\S+)} $statement -> name master]} {
            error "unparsed component in $path: [string range $statement 0 80]"
          }
          if {![regexp {\+\s+(PLACED|FIXED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)} $statement -> status x y orientation]} {
            dict set def components $name [list $master UNPLACED 0 0 N]
            continue
          }
          if {![dict exists $masters $master]} {
            error "$path uses master $master, which no LEF defines"
          }
          dict set def components $name [list $master $status [expr {$x / double($units)}] \
            [expr {$y / double($units)}] $orientation]
        }
        PINS {
          regexp {^-\s+(\S+)} $statement -> name
          set use SIGNAL
          regexp {\+\s+USE\s+(\S+)} $statement -> use
          set layer ""
          regexp {\+\s+LAYER\s+(\S+)} $statement -> layer
          if {[regexp {\+\s+(PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)} $statement -> status x y]} {
            dict set def pins $name [list $use $layer [expr {$x / double($units)}] [expr {$y / double($units)}]]
          } else {
            dict set def pins $name [list $use $layer "" ""]
          }
        }
        NETS {
          regexp {^-\s+(\S+)} $statement -> net
          set head $statement
          regexp {^(.*?)\n\s*\+} $statement -> head
          set members {}
          foreach {match owner pin} [regexp -all -inline {\(\s*(\S+)\s+(\S+)\s*\)} $head] {
            lappend members [list $owner $pin]
            dict set def net_of "$owner $pin" $net
          }
          dict set def connections $net $members
          foreach layer [regexp -all -inline {\m(M[0-9]+)\M} [string range $statement [string length $head] end]] {
            dict set def signal_layers $layer 1
          }
        }
        SPECIALNETS {
          foreach layer [regexp -all -inline {\m(M[0-9]+)\M} $statement] {
            dict set def supply_layers $layer 1
          }
        }
      }
    }
  }
  return $def
}

proc layer_number {layer} {
  if {![regexp {^M([0-9]+)$} $layer -> number]} {
    error "unknown layer $layer"
  }
  return $number
}

proc utilization {def with_taps} {
  global masters
  lassign [dict get $def die] die_x0 die_y0 die_x1 die_y1
  set core_area 0.0
  set height 0.27
  foreach row [dict get $def rows] {
    lassign $row x0 y x1
    set core_area [expr {$core_area + ($x1 - $x0) / double([dict get $def units]) * $height}]
  }
  set area 0.0
  dict for {name component} [dict get $def components] {
    set master [lindex $component 0]
    set class [dict get $masters $master class]
    if {(!$with_taps && [string match "CORE WELLTAP" $class]) || [string match "CORE SPACER" $class]
        || [string match DECAP* $master]} {
      continue
    }
    set area [expr {$area + [dict get $masters $master width] * [dict get $masters $master height]}]
  }
  return [list $area $core_area]
}

set start [read_def $start_def]
set placed [read_def $placed_def]
lassign [dict get $placed die] die_x0 die_y0 die_x1 die_y1
set units [dict get $placed units]

# UTILIZATION
# Rows are cut around macros, so the core is taken from the die less the
# core margin, as the floorplan made it.
set core_area [expr {($die_x1 - $die_x0 - 2 * $core_space) * ($die_y1 - $die_y0 - 2 * $core_space)}]
lassign [utilization $start 0] start_area
lassign [utilization $placed 1] placed_area
set start_percent [expr {100.0 * $start_area / $core_area}]
set placed_percent [expr {100.0 * $placed_area / $core_area}]
if {[info exists utilization]} {
  result [expr {abs($start_percent - 100.0 * $utilization) <= 1.0}] utilization \
    [format "%.1f %% at the start (target %.1f %%), %.1f %% placed with taps and repairs, without fill" \
      $start_percent [expr {100.0 * $utilization}] $placed_percent]
} else {
  result 1 utilization [format "%.1f %% at the start, %.1f %% placed with taps and repairs" $start_percent $placed_percent]
}

# MACROS
# Orientation R0 or MY only, inside the core, no overlap, and no standard
# cell within the keep-out.
set macro_boxes {}
set bad_orientation {}
dict for {name component} [dict get $placed components] {
  lassign $component master status x y orientation
  if {![is_macro $master]} {
    continue
  }
  if {$orientation ni {N FN}} {
    lappend bad_orientation "$name $orientation"
  }
  set width [dict get $masters $master width]
  set height [dict get $masters $master height]
  if {$orientation in {E W FE FW}} {
    lassign [list $height $width] width height
  }
  lappend macro_boxes [list $name $x $y [expr {$x + $width}] [expr {$y + $height}]]
}
result [expr {[llength $bad_orientation] == 0}] orientation \
  "[llength $macro_boxes] macros, [llength $bad_orientation] not R0 or MY [lrange $bad_orientation 0 4]"

set outside {}
set overlaps {}
set core_x0 [expr {$die_x0 + $core_space}]
set core_y0 [expr {$die_y0 + $core_space}]
set core_x1 [expr {$die_x1 - $core_space}]
set core_y1 [expr {$die_y1 - $core_space}]
set epsilon 0.001
foreach box $macro_boxes {
  lassign $box name x0 y0 x1 y1
  if {$x0 < $core_x0 - $epsilon || $y0 < $core_y0 - $epsilon || $x1 > $core_x1 + $epsilon || $y1 > $core_y1 + $epsilon} {
    lappend outside $name
  }
  foreach other $macro_boxes {
    lassign $other other_name ox0 oy0 ox1 oy1
    if {$other_name ne $name && $x0 < $ox1 - $epsilon && $ox0 < $x1 - $epsilon && $y0 < $oy1 - $epsilon && $oy0 < $y1 - $epsilon} {
      lappend overlaps "$name $other_name"
    }
  }
}
result [expr {[llength $outside] == 0 && [llength $overlaps] == 0}] macro_legal \
  "[llength $outside] outside the core, [llength $overlaps] overlapping pairs [lrange $overlaps 0 2]"

set intruders {}
dict for {name component} [dict get $placed components] {
  lassign $component master status x y orientation
  if {[is_macro $master] || $status eq "UNPLACED"} {
    continue
  }
  set x1 [expr {$x + [dict get $masters $master width]}]
  set y1 [expr {$y + [dict get $masters $master height]}]
  foreach box $macro_boxes {
    lassign $box macro mx0 my0 mx1 my1
    if {$x < $mx1 + $macro_halo - $epsilon && $mx0 - $macro_halo < $x1 - $epsilon &&
        $y < $my1 + $macro_halo - $epsilon && $my0 - $macro_halo < $y1 - $epsilon} {
      lappend intruders "$name $macro"
      break
    }
  }
}
result [expr {[llength $intruders] == 0}] keep_out \
  "[llength $intruders] cells within $macro_halo um of a macro [lrange $intruders 0 2]"

# PARTITIONS
# In a row along the south edge, above the band of port buffers where the
# level has one, all R0, with channels of at most block_channel between them.
if {[llength $block_masters] > 0} {
  set partition_y0 [expr {$core_y0 + ([info exists port_band] ? $port_band : 0.0)}]
  set row {}
  foreach box $macro_boxes {
    lassign $box name x0 y0 x1 y1
    if {[lindex [dict get $placed components $name] 0] in $block_masters} {
      lappend row $box
    }
  }
  set row [lsort -real -index 1 $row]
  set problems {}
  set widest 0.0
  foreach box $row {
    lassign $box name x0 y0 x1 y1
    if {[lindex [dict get $placed components $name] 4] ne "N"} {
      lappend problems "$name not R0"
    }
    if {abs($y0 - $partition_y0) > $epsilon} {
      lappend problems [format "%s at y %.3f, not %.3f" $name $y0 $partition_y0]
    }
  }
  for {set index 1} {$index < [llength $row]} {incr index} {
    set gap [expr {[lindex $row $index 1] - [lindex $row [expr {$index - 1}] 3]}]
    set widest [expr {max($widest, $gap)}]
    if {$gap > $block_channel + $epsilon} {
      lappend problems [format "channel of %.3f um" $gap]
    }
  }
  result [expr {[llength $problems] == 0}] partitions \
    [format "%d in a row, widest channel %.3f um (at most %.3f) %s" [llength $row] $widest $block_channel $problems]
}

# PINS
# Every signal pin on its group's side and on a pin layer, the clock at the
# north centre, supply pins on the supply layer.
set tolerance 0.5
set wrong_side {}
set wrong_layer {}
set unplaced {}
set ungrouped {}
dict for {name pin} [dict get $placed pins] {
  lassign $pin use layer x y
  if {$use in {POWER GROUND}} {
    if {$layer ne $supply_pin_layer} {
      lappend wrong_layer "$name $layer"
    }
    continue
  }
  if {$x eq ""} {
    lappend unplaced $name
    continue
  }
  if {$y >= $die_y1 - $tolerance} {
    set side north
  } elseif {$y <= $die_y0 + $tolerance} {
    set side south
  } elseif {$x <= $die_x0 + $tolerance} {
    set side west
  } elseif {$x >= $die_x1 - $tolerance} {
    set side east
  } else {
    set side inside
  }
  set expected ""
  dict for {group_side patterns} $pin_sides {
    foreach pattern $patterns {
      if {$expected eq "" && [string match $pattern $name]} {
        set expected $group_side
      }
    }
  }
  if {$expected eq ""} {
    lappend ungrouped $name
  } elseif {$side ne $expected} {
    lappend wrong_side "$name $side"
  }
  if {$layer ni $pin_layers} {
    lappend wrong_layer "$name $layer"
  }
}
result [expr {[llength $wrong_side] == 0 && [llength $unplaced] == 0 && [llength $ungrouped] == 0}] pin_sides \
  "[dict size [dict get $placed pins]] pins, [llength $wrong_side] on a wrong side [lrange $wrong_side 0 3],\
   [llength $unplaced] unplaced, [llength $ungrouped] in no group [lrange $ungrouped 0 3]"
result [expr {[llength $wrong_layer] == 0}] pin_layers \
  "signal pins on $pin_layers, supply pins on $supply_pin_layer, [llength $wrong_layer] elsewhere [lrange $wrong_layer 0 3]"

lassign [dict get $placed pins $clock_port] use layer x y
set offset [expr {abs($x - ($die_x0 + $die_x1) / 2.0)}]
result [expr {$y >= $die_y1 - $tolerance && $offset <= 0.02 * ($die_x1 - $die_x0)}] clock_pin \
  [format "%s at %.2f %.2f, %.2f um from the north centre" $clock_port $x $y $offset]

# SCAN CHAINS
# Each chain is traced back from its scan output port, through buffers and
# inverters, SI pins of scan cells, and the chains of blocks below.
set net_of [dict get $placed net_of]
set connections [dict get $placed connections]
set components [dict get $placed components]
proc driver_of {net} {
  global connections components masters
  foreach member [dict get $connections $net] {
    lassign $member owner pin
    if {$owner eq "PIN"} {
      continue
    }
    set master [lindex [dict get $components $owner] 0]
    if {[dict exists $masters $master pins $pin] && [dict get $masters $master pins $pin] eq "OUTPUT"} {
      return [list $owner $pin $master]
    }
  }
  return ""
}

set scan_cells 0
dict for {name component} $components {
  if {[string match SDF* [lindex $component 0]]} {
    incr scan_cells
  }
}
set own_chains 0
set block_chains 0
set chained 0
set broken {}
set sync_ends {}
dict for {port pin} [dict get $placed pins] {
  if {![string match "$scan_out_port\\\[*" $port]} {
    continue
  }
  set net [dict get $net_of "PIN $port"]
  set cells {}
  set through_block 0
  set reached ""
  for {set step 0} {$step < 1000000} {incr step} {
    foreach member [dict get $connections $net] {
      lassign $member owner member_pin
      if {$owner eq "PIN" && [string match "$scan_in_port\\\[*" $member_pin]} {
        set reached $member_pin
      }
    }
    if {$reached ne ""} {
      break
    }
    set driver [driver_of $net]
    if {$driver eq ""} {
      break
    }
    lassign $driver owner output master
    if {[string match SDF* $master]} {
      lappend cells $owner
      set next "$owner SI"
    } elseif {[is_macro $master] && [regexp "^$scan_out_port\\\[(\[0-9\]+)\\\]$" $output -> bit]} {
      set through_block 1
      set next "$owner $scan_in_port\[$bit\]"
    } elseif {[regexp {^(BUF|INV|HB)} $master]} {
      set next "$owner A"
    } else {
      break
    }
    if {![dict exists $net_of $next]} {
      break
    }
    set net [dict get $net_of $next]
  }
  if {$reached eq "" || ([llength $cells] == 0 && !$through_block)} {
    lappend broken $port
    continue
  }
  if {$through_block} {
    incr block_chains
  } else {
    incr own_chains
    incr chained [llength $cells]
    if {[string match $sync_pattern [lindex $cells 0]]} {
      lappend sync_ends $port
    }
  }
}
set expected_own 0
foreach {clock count} $scan_chains {
  incr expected_own $count
}
set expected_block 0
foreach master $block_masters {
  dict for {name component} $components {
    if {[lindex $component 0] eq $master} {
      incr expected_block $scan_block_chains
    }
  }
}
result [expr {$own_chains == $expected_own && $block_chains == $expected_block && [llength $broken] == 0}] scan_chains \
  "$own_chains chains of this level (expected $expected_own), $block_chains through blocks (expected $expected_block),\
   [llength $broken] broken [lrange $broken 0 3]"
result [expr {$chained == $scan_cells}] scan_cells "$chained of $scan_cells scan cells on a chain"
result [expr {[llength $sync_ends] == 0}] scan_ends "[llength $sync_ends] chains end on a synchronizer stage $sync_ends"

# ROUTING LAYERS
if {![regexp {top_layer\s*=\s*"(M[0-9]+)"} [read_text $limits_file] -> top_layer]} {
  error "$limits_file gives no top_layer"
}
regexp {top_supply_layer\s*=\s*"(M[0-9]+)"} [read_text $limits_file] -> top_supply_layer
lassign [split $routing_layers -] lowest highest
set high_signal {}
foreach layer [dict keys [dict get $placed signal_layers]] {
  if {[layer_number $layer] > [layer_number $top_layer]} {
    lappend high_signal $layer
  }
}
set high_supply {}
foreach layer [dict keys [dict get $placed supply_layers]] {
  if {[layer_number $layer] > [layer_number $top_supply_layer]} {
    lappend high_supply $layer
  }
}
set high_pins {}
dict for {name pin} [dict get $placed pins] {
  set layer [lindex $pin 1]
  if {$layer ne "" && [layer_number $layer] > [layer_number $top_supply_layer]} {
    lappend high_pins $name
  }
}
result [expr {$highest eq $top_layer && [llength $high_signal] == 0 && [llength $high_supply] == 0 && [llength $high_pins] == 0}] \
  routing_layers "signal $routing_layers against $top_layer, supply up to $top_supply_layer,\
   wires above: [concat $high_signal $high_supply], pins above: [llength $high_pins]"

if {$failures > 0} {
  puts "floorplan check: FAIL ($failures)"
  exit 1
}
puts "floorplan check: PASS"
