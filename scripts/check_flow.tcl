set level $::env(LEVEL)
set mode $::env(MODE)
set build_root $::env(BUILD_ROOT)
set pending_file $::env(PENDING)
set check_dir [file join $build_root $level flow-check $mode]
file mkdir $check_dir

# LAST STAGE
# The stages are followed up from the netlist while each is newer than the
# one before, so a database left from an earlier run is never taken.
set stage ""
set previous [file join $build_root $level synth.v]
foreach candidate {1_floorplan 2_power 3_scan 4_stitch 5_place 6_cts 7_repair 8_route 8_stray 9_eco} {
  set path [file join $build_root $level $candidate.odb]
  if {![file exists $path]} {
    continue
  }
  if {![file exists $previous] || [file mtime $previous] > [file mtime $path]} {
    break
  }
  set stage $candidate
  set previous $path
}
if {$stage eq ""} {
  puts "FAIL ${level}_flow_stage no layout database newer than [file join $build_root $level synth.v]"
  puts "0 passed, 1 failed"
  exit 1
}
set stage_number [lindex [split $stage _] 0]

# PENDING LIST
set pending [dict create]
if {![file exists $pending_file]} {
  puts "FAIL ${level}_flow_pending no pending list at $pending_file"
  puts "0 passed, 1 failed"
  exit 1
}
set channel [open $pending_file r]
foreach line [split [read $channel] "\n"] {
  set line [string trim $line]
  if {$line eq "" || [string match "#*" $line]} {
    continue
  }
  dict set pending [lindex $line 0] [string trim [string range $line [string length [lindex $line 0]] end]]
}
close $channel

set passed 0
set failed 0
proc verdict {item ok detail} {
  global level pending passed failed
  set key ${level}_flow_$item
  if {$ok} {
    puts "PASS $key $detail"
    incr passed
  } elseif {[dict exists $pending $key]} {
    puts "PASS $key $detail (pending: [dict get $pending $key])"
    incr passed
  } else {
    puts "FAIL $key $detail"
    incr failed
  }
}

# Counts the warnings and errors that a command prints into its own log.
proc logged {name command} {
  global check_dir
  set log [file join $check_dir $name.log]
  uplevel 1 [list tee -quiet -file $log $command]
  set channel [open $log r]
  set text [read $channel]
  close $channel
  set messages {}
  foreach line [split $text "\n"] {
    if {[regexp {^\s*(\[?WARNING|\[?ERROR|Warning|Error)} $line]} {
      lappend messages [string trim $line]
    }
  }
  return [list $text $messages]
}

# DATABASE AND CONSTRAINTS
set corners {slow SS fast FF}
source [file join [file dirname [file dirname [file normalize [info script]]]] flow setup.tcl]
read_db [file join $build_dir $stage.odb]
set block [ord::get_db_block]
puts "$level: $stage"

if {$stage_number >= 6} {
  set ::clock_tree_built 1
}
# Each mode is checked in a session of its own, so one mode's clocks never
# meet the other's.
set suffix [expr {$mode eq "func" ? "" : "_$mode"}]
set sdc $::env(SDC)
lassign [logged sdc [list read_sdc $sdc]] text messages

# The fast library's missing XOR arcs (STA-1122) are reported when the first
# constraint links the design, and say nothing of the constraints.
set messages [lsearch -all -inline -not $messages {*STA-1122*}]
verdict sdc_$mode [expr {[llength $messages] == 0}] \
  "[llength $messages] warnings reading [file tail $sdc] [lrange $messages 0 2]"
source [file join $flow_dir wires.tcl]
if {$stage_number >= 6} {
  set_propagated_clock [all_clocks]
}

# MACROS
# Layout items are judged once, in the functional session.
if {$mode eq "func"} {
  # Macros and partitions must be placed inside the core, apart, and in R0 or MY.
  set core [$block getCoreArea]
  set macros {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend macros $inst
    }
  }
  set problems {}
  foreach inst $macros {
    set name [$inst getName]
    set box [$inst getBBox]
    if {![$inst isPlaced]} {
      lappend problems "$name unplaced"
      continue
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin]
        || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      lappend problems "$name outside the core"
    }
    if {[$inst getOrient] ni {R0 MY}} {
      lappend problems "$name [$inst getOrient]"
    }
  }
  for {set i 0} {$i < [llength $macros]} {incr i} {
    set first [[lindex $macros $i] getBBox]
    for {set j [expr {$i + 1}]} {$j < [llength $macros]} {incr j} {
      set second [[lindex $macros $j] getBBox]
      if {[$first xMin] < [$second xMax] && [$second xMin] < [$first xMax]
          && [$first yMin] < [$second yMax] && [$second yMin] < [$first yMax]} {
        lappend problems "[[lindex $macros $i] getName] overlaps [[lindex $macros $j] getName]"
      }
    }
  }
  verdict macros [expr {[llength $macros] > 0 && [llength $problems] == 0}] \
    "[llength $macros] macros, [llength $problems] illegal [lrange $problems 0 4]"

  # SUPPLY PINS
  set open_pins {}
  set supply_pins 0
  foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
      set type [[$iterm getMTerm] getSigType]
      if {$type ne "POWER" && $type ne "GROUND"} {
        continue
      }
      incr supply_pins
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne $type} {
        lappend open_pins "[$inst getName]/[[$iterm getMTerm] getName]"
      }
    }
  }
  verdict supply [expr {$supply_pins > 0 && [llength $open_pins] == 0}] \
    "$supply_pins supply pins, [llength $open_pins] unconnected [lrange $open_pins 0 4]"
}

# ROUTING
if {$stage_number >= 8 && $mode eq "func"} {
  set unrouted {}
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND} || [$net isSpecial]} {
      continue
    }
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} {
      continue
    }
    if {[$net getWire] eq "NULL"} {
      lappend unrouted [$net getName]
    }
  }
  verdict unrouted [expr {[llength $unrouted] == 0}] \
    "[llength $unrouted] unrouted nets [lrange $unrouted 0 4]"

  set drc_report [file join $build_dir 8_route.drc.rpt]
  if {$stage eq "9_eco"} {
    set drc_report [file join $build_dir 9_eco.drc.rpt]
  }
  if {[file exists $drc_report]} {
    set channel [open $drc_report r]
    set text [read $channel]
    close $channel
    set violations [regexp -all -line {^\s*violation type:} $text]
    # A report with text but no violation that can be read is never a pass.
    if {$violations == 0 && [string trim $text] ne ""} {
      verdict drc 0 "unread lines in [file tail $drc_report]"
    } else {
      verdict drc [expr {$violations == 0}] "$violations router violations in [file tail $drc_report]"
    }
  } else {
    verdict drc 0 "no router report [file tail $drc_report]"
  }
} elseif {$mode eq "func"} {
  verdict unrouted 0 "not routed, last stage $stage"
  verdict drc 0 "not routed, last stage $stage"
}

# A routed level is timed on its extracted wires.
if {$stage_number >= 8} {
  extract_parasitics -for_timing -ext_model_file [file join $platform_dir rcx_patterns.rules]
} else {
  estimate_parasitics -placement
}

# TIMING
lassign [logged unconstrained {check_setup -unconstrained_endpoints -verbose}] text messages
set count 0
regexp {(\d+) unconstrained endpoint} $text -> count

# The setup check also lists an endpoint that only a set_max_delay bounds
# (the reset pins into their synchronizers), so each listed pin is timed
# once more, and one with a met or violated path counts as constrained.
set listed {}
foreach line [split $text "\n"] {
  if {[regexp {^\s+(\S+/\S+)\s*$} $line -> pin]} {
    lappend listed $pin
  }
}
set unconstrained $count
set bounded 0
if {[llength $listed] == $count && $count <= 100} {
  set unconstrained 0
  set endpoint_report [file join $check_dir endpoint.log]
  foreach pin $listed {
    tee -quiet -file $endpoint_report [list report_checks -to [get_pins $pin] -format end]
    set channel [open $endpoint_report r]
    set report [read $channel]
    close $channel
    if {[regexp {\((MET|VIOLATED)\)} $report]} {
      incr bounded
    } else {
      incr unconstrained
    }
  }
}
verdict unconstrained$suffix [expr {$unconstrained == 0}] \
  "$unconstrained unconstrained endpoints, $bounded bounded by a path delay alone [lrange $listed 0 2]"

foreach {item direction} {setup max hold min} {
  set figures {}
  set worst ""
  foreach corner {slow fast} {
    set slack [worst_slack -$direction -corner $corner]
    lappend figures "$corner [format %.1f $slack]"
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
  }
  verdict $item$suffix [expr {$worst >= 0}] "worst slack [join $figures {, }] ps at $stage"
}

puts "$passed passed, $failed failed"
exit [expr {$failed > 0}]
