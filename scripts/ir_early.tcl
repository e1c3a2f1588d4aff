set level $::env(LEVEL)
set build_root $::env(BUILD_ROOT)
set build_dir [file join $build_root $level]
set report_file $::env(REPORT)
set out_dir [file dirname [file normalize $report_file]]
file mkdir $out_dir
set platform_dir [file join $::env(FLOW_HOME) platforms asap7]
set_thread_count $::env(THREADS)

proc read_text {path} {
  set channel [open $path]
  set text [read $channel]
  close $channel
  return $text
}

proc read_list {path} {
  set items {}
  foreach line [split [read_text $path] "\n"] {
    set line [string trim $line]
    if {$line ne "" && ![string match "#*" $line]} {
      lappend items $line
    }
  }
  return $items
}

# PENDING LIST
set pending [dict create]
if {[info exists ::env(PENDING)] && $::env(PENDING) ne ""} {
  foreach line [read_list $::env(PENDING)] {
    dict set pending [lindex $line 0] [string trim [string range $line [string length [lindex $line 0]] end]]
  }
}

set lines {}
set passed 0
set failed 0
proc verdict {item ok detail} {
  global level lines passed failed pending
  set key ${level}_ir_$item
  if {$ok} {
    lappend lines "PASS $key $detail"
    incr passed
  } elseif {[dict exists $pending $key]} {
    lappend lines "PASS $key $detail (pending: [dict get $pending $key])"
    incr passed
  } else {
    lappend lines "FAIL $key $detail"
    incr failed
  }
}

proc finish {} {
  global lines passed failed report_file
  lappend lines "$passed passed, $failed failed"
  set channel [open $report_file w]
  puts $channel [join $lines "\n"]
  close $channel
  puts [join $lines "\n"]
  exit [expr {$failed > 0}]
}

# LIMITS
set limits [read_text $::env(LIMITS)]
if {![regexp -line {^\s*ir_drop_pct\s*=\s*([0-9.]+)} $limits -> limit_pct]} {
  verdict limit 0 "no ir_drop_pct in $::env(LIMITS)"
  finish
}
set macro_mw [dict create]
foreach {-> master power} [regexp -all -inline -line {^\s*macro_mw\.(\S+)\s*=\s*([0-9.]+)} $limits] {
  dict set macro_mw $master $power
}
regexp -line {^\s*top_supply_layer\s*=\s*"(\S+)"} $limits -> top_supply_layer

# DATABASE
# The slow corner's Liberty sets the units of the layer resistances below.
foreach lib [read_list [file join $::env(TECH_DIR) liberty_SS.txt]] {
  read_liberty $lib
}
read_db [file join $build_dir 2_power.odb]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# The platform gives M8 and M9 no resistance, which stops the solver. These
# are the extraction rules' values.
source [file join $platform_dir setRC.tcl]
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

# The slow corner's supply, which the drop limit is a share of.
set supply_volts 0.63
set_pdnsim_net_voltage -net VDD -voltage $supply_volts
set_pdnsim_net_voltage -net VSS -voltage 0.0

# CELLS PLACED AT THE FLOORPLAN
# The floorplan gives a port that drives logic a buffer at the port, outside
# the rows and off the grid until placement moves it. Such a cell would stop
# the solver on its open supply pins, so the analysis takes every standard cell
# that is merely placed as not yet placed. Taps and the top's port buffers in
# their band are fixed and stay.
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock] && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus NONE
  }
}

# LOADS
# Macros draw the limits' figures. A partition draws what its own early run
# summed for it. Cells are not placed yet and draw nothing.
set partition_mw [dict create]
set total_mw 0.0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  if {[dict exists $macro_mw $master]} {
    set power [dict get $macro_mw $master]
  } else {
    if {![dict exists $partition_mw $master]} {
      set partition_report [file join $build_root $master ir-early.txt]
      if {![file exists $partition_report]
          || ![regexp -line "^LOAD $master (\[0-9.\]+) mW" [read_text $partition_report] -> load]} {
        verdict load 0 "no load for $master in $partition_report"
        finish
      }
      dict set partition_mw $master $load
    }
    set power [dict get $partition_mw $master]
  }
  set_pdnsim_inst_power -inst [$inst getName] -power [expr {$power * 1e-3}]
  set total_mw [expr {$total_mw + $power}]
}
lappend lines [format "LOAD %s %.1f mW" $level $total_mw]

# BUMPS
# A level whose grid reaches M9 is fed from the chip's bumps, a bump of each
# rail every 50 um both ways with a 16 um pad. Every pad is centred on an M9
# strap of its own rail, and the rows of the two rails are staggered by half
# a pitch. A partition is fed at its own pins.
set bump_pitch 50.0
set bump_pad 16.0
set nets {VDD VSS}
set source_files [dict create]
if {[info exists top_supply_layer] && $top_supply_layer eq "M9"} {
  set straps [dict create VDD {} VSS {}]
  foreach net $nets {
    foreach swire [[$block findNet $net] getSWires] {
      foreach box [$swire getWires] {
        if {[$box isVia] || [[$box getTechLayer] getName] ne "M9" || [$box getDY] < [$box getDX]} {
          continue
        }
        dict lappend straps $net [list [expr {double([$box xMin] + [$box xMax]) / 2 / $dbu}] \
          [expr {double([$box yMin]) / $dbu}] [expr {double([$box yMax]) / $dbu}]]
      }
    }
    if {[dict get $straps $net] eq ""} {
      verdict ${net}_bumps 0 "no M9 strap on $net"
      finish
    }
  }

  if {[info exists ::env(BUMPS)] && $::env(BUMPS) ne ""} {
    set bumps [read_list $::env(BUMPS)]
  } else {
    set die [$block getDieArea]
    set die_width [expr {double([$die xMax]) / $dbu}]
    set die_height [expr {double([$die yMax]) / $dbu}]
    set row_start [dict create VDD [expr {$bump_pitch / 4}] VSS [expr {3 * $bump_pitch / 4}]]
    set bumps {}
    foreach net $nets {
      set first_strap [lindex [lsort -real -index 0 [dict get $straps $net]] 0 0]
      for {set y [dict get $row_start $net]} {$y < $die_height} {set y [expr {$y + $bump_pitch}]} {
        for {set x $first_strap} {$x < $die_width} {set x [expr {$x + $bump_pitch}]} {
          lappend bumps [format "%s %.3f %.3f" $net $x $y]
        }
      }
    }
    set channel [open [file join $out_dir ir-early.bumps] w]
    puts $channel [join $bumps "\n"]
    close $channel
  }

  # The solver takes each bump as a square of the pad's size. Sign-off takes
  # points, so each strap under a pad gives its two ends there and its middle.
  set rail_volts [dict create VDD $supply_volts VSS 0.0]
  set feeds {}
  set open_pads {}
  foreach net $nets {
    set path [file join $out_dir ir-early.$net.vsrc]
    set channel [open $path w]
    set count 0
    set points {}
    foreach bump $bumps {
      lassign $bump bump_net x y
      if {$bump_net ne $net} {
        continue
      }
      puts $channel "$x, $y, $bump_pad, [dict get $rail_volts $net]"
      incr count
      set covered 0
      foreach strap [dict get $straps $net] {
        lassign $strap strap_x strap_bottom strap_top
        set bottom [expr {max($strap_bottom, $y - $bump_pad / 2)}]
        set top [expr {min($strap_top, $y + $bump_pad / 2)}]
        if {abs($strap_x - $x) <= $bump_pad / 2 && $bottom < $top} {
          set under_pad {}
          foreach point_y [list $bottom [expr {($bottom + $top) / 2}] $top] {
            lappend under_pad [format {["M9", %.3f, %.3f]} $strap_x $point_y]
          }
          lappend points [join $under_pad ", "]
          incr covered
        }
      }
      if {!$covered} {
        lappend open_pads "$net $x $y"
      }
    }
    close $channel
    lappend lines "BUMPS $net $count"
    lappend feeds "sources.$net = \[\n  [join $points ",\n  "]\]"
    dict set source_files $net $path
  }
  set channel [open [file join $out_dir ir-sources.toml] w]
  puts $channel [join $feeds "\n"]
  close $channel
  if {$open_pads eq ""} {
    verdict pads 1 "every pad lies over an M9 strap of its rail"
  } else {
    verdict pads 0 "[llength $open_pads] pads over no M9 strap of their rail, first [lindex $open_pads 0]"
  }
}

# ANALYSIS
foreach net $nets {
  set options [list -net $net -voltage_file [file join $out_dir ir-early.$net.csv]]
  if {[dict exists $source_files $net]} {
    lappend options -vsrc [dict get $source_files $net]
  }
  if {[catch {tee -variable text -quiet [list analyze_power_grid {*}$options]} message]} {
    # A stopped solver is a failure that no pending row covers.
    verdict ${net}_run 0 "the solver stopped: [lindex [split $message \n] 0]"
    continue
  }
  puts $text
  if {![regexp {Total power\s*:\s*(\S+) W} $text -> solved_w]
      || ![regexp {Worstcase IR drop\s*:\s*(\S+) V} $text -> drop_volts]} {
    verdict ${net}_run 0 "no figures in the solver's report"
    continue
  }

  # Anything else that draws current would not be in the plan's figures.
  if {abs($solved_w * 1e3 - $total_mw) > 0.01 * $total_mw} {
    verdict ${net}_load 0 [format "the solver took %.1f mW, the loads are %.1f mW" [expr {$solved_w * 1e3}] $total_mw]
  }
  set drop_pct [expr {100.0 * $drop_volts / $supply_volts}]
  verdict $net [expr {$drop_pct <= $limit_pct}] \
    [format "%.2f %% (%.2f mV of %.2f V, limit %s %%)" $drop_pct [expr {$drop_volts * 1e3}] $supply_volts $limit_pct]
}

finish
