# Clock balance on the routed layout. Sourced by the first routed repair pass,
# with both corners loaded and the wires extracted.

source [file join $flow_dir clock_arrivals.tcl]

# TREE
# Every clock cell of clk is a node whose group is the sinks below it. The
# top's flip-flops set the aim at each corner: the late mean for the tree's own
# sinks, and the midpoint mean for the partitions, whose registers lie behind
# their pins.
set balance_corners {slow fast}
set top_flops {}
set block_pins {}
set nodes {}
set node_sinks [dict create]
set node_blocks [dict create]

proc clock_cell {inst} {
  set master [get_property $inst ref_name]
  return [expr {[string match BUFx* $master] || [string match ICGx* $master]}]
}

set register_pins [dict create]
foreach pin [all_registers -clock clk -clock_pins] {
  dict set register_pins [get_full_name $pin] 1
}

proc walk_tree {net path} {
  global top_flops block_pins nodes node_sinks node_blocks block_masters register_pins
  foreach pin [get_pins -quiet -of_objects $net -filter "direction == input"] {
    set inst [get_property $pin instance]
    set master [get_property $inst ref_name]
    set output [get_pins -quiet -of_objects $inst -filter "direction == output"]
    if {[clock_cell $inst] && [llength $output] == 1 && [get_nets -quiet -of_objects $output] ne ""
        && ![string match *ENA $pin] && ![string match *SE $pin]} {
      lappend nodes [list [llength $path] [get_full_name $inst]]
      walk_tree [get_nets -of_objects $output] [concat $path [list [get_full_name $inst]]]
      continue
    }
    if {![dict exists $register_pins [get_full_name $pin]]} {
      continue
    }
    if {$master in $block_masters} {
      lappend block_pins $pin
      foreach node $path {
        dict set node_blocks $node 1
      }
      continue
    }
    if {![get_property $inst is_macro] && ![get_property $inst is_memory]} {
      lappend top_flops $pin
    }
    foreach node $path {
      dict lappend node_sinks $node $pin
    }
  }
}
walk_tree [get_nets -of_objects [get_ports $clock_port]] {}
set nodes [lmap node [lsort -integer -index 0 $nodes] {lindex $node 1}]
set pair_flops {}
set pair_cells {}
if {[llength $clock_pair] == 2} {
  set pair_clock [lindex $clock_pair 0]
  set pair_flops [all_registers -clock $pair_clock -clock_pins]
  set pair_cells [get_cells -quiet ${pair_clock}_delay*]
}

proc aims {} {
  global balance_corners top_flops
  set result [dict create]
  foreach corner $balance_corners {
    set arrivals [clock_arrivals $top_flops clk $corner]
    dict set result $corner [list [mean_of $arrivals 0] [mean_of $arrivals 1]]
  }
  return $result
}

# Offsets of a group from the aim, one a corner.
proc group_offsets {kind pins aim} {
  global balance_corners
  set offsets {}
  foreach corner $balance_corners {
    lassign [dict get $aim $corner] aim_mid aim_late
    if {$kind eq "block"} {
      set pin [lindex $pins 0]
      set arrival [lindex [dict get [clock_arrivals $pin clk $corner] $pin] 0]
      set slew [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
      set master [get_property [get_property $pin instance] ref_name]
      lappend offsets [expr {$arrival + [block_tree_delay $master clk $corner $slew] - $aim_mid}]
    } elseif {$kind eq "pair"} {
      lappend offsets [expr {[mean_of [clock_arrivals $pins $::pair_clock $corner] 1] - $aim_late}]
    } else {
      lappend offsets [expr {[mean_of [clock_arrivals $pins clk $corner] 1] - $aim_late}]
    }
  }
  return $offsets
}

proc worst_offset {offsets} {
  return [tcl::mathfunc::max {*}[lmap offset $offsets {expr {abs($offset)}}]]
}

# SIZES
# A clock buffer may take any buffer of either threshold and a clock gate any
# RVT clock gate, since the technology set-up bars LVT clock gates. That gives
# steps of a few picoseconds.
set balance_sizes [dict create BUFx {} ICGx {}]
foreach kind {BUFx ICGx} {
  foreach cell [get_lib_cells */${kind}*_ASAP7_75t_*] {
    if {![get_property $cell dont_use] && [get_name $cell] ni [dict get $balance_sizes $kind]} {
      dict lappend balance_sizes $kind [get_name $cell]
    }
  }
}

# Tries each size on a cell and keeps the one that brings the group nearest
# its aim, within the slew limit of the tree.
proc best_size {inst kind pins aim} {
  global balance_sizes balance_max_slew
  set start [get_property $inst ref_name]
  set best $start
  set best_cost [worst_offset [group_offsets $kind $pins $aim]]
  foreach master [dict get $balance_sizes [string range $start 0 3]] {
    if {$master eq $start} {
      continue
    }
    replace_cell $inst $master
    set slew 0.0
    foreach pin $pins {
      set slew [expr {max($slew, [get_property $pin slew_max_rise])}]
    }
    if {$slew <= $balance_max_slew} {
      set cost [worst_offset [group_offsets $kind $pins $aim]]
      if {$cost < $best_cost - 0.5} {
        set best $master
        set best_cost $cost
      }
    }
  }
  replace_cell $inst $best
  return [list $start $best $best_cost]
}

proc pin_driver {pin} {
  return [get_property [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"] instance]
}

# The buffers before a partition's pin that drive nothing else.
proc block_chain {pin} {
  set chain {}
  set load $pin
  while {1} {
    set inst [pin_driver $load]
    if {![string match BUFx* [get_property $inst ref_name]]
        || [llength [get_pins -of_objects [get_nets -of_objects $load] -filter "direction == input"]] != 1} {
      break
    }
    lappend chain $inst
    set load [get_pins -of_objects $inst -filter "direction == input"]
  }
  return $chain
}

# ROUTING OF THE CHANGED CELLS
proc balance_route {} {
  global filler_masters build_dir platform_dir
  remove_fillers
  detailed_placement
  global_route -start_incremental
  global_route -end_incremental
  detailed_route -output_drc [file join $build_dir clock_eco.drc.rpt]
  filler_placement $filler_masters
  extract_parasitics -for_timing -ext_model_file [file join $platform_dir rcx_patterns.rules]
}

proc balance_report {title aim} {
  global block_pins pair_flops balance_corners top_flops
  set parts {}
  foreach corner $balance_corners {
    set late [lmap {pin values} [clock_arrivals $top_flops clk $corner] {lindex $values 1}]
    lappend parts [format "flip-flop skew %.1f ps at %s" [expr {[tcl::mathfunc::max {*}$late] - [tcl::mathfunc::min {*}$late]}] $corner]
  }
  foreach pin $block_pins {
    lappend parts "[get_full_name $pin] [lmap offset [group_offsets block [list $pin] $aim] {format %+.1f $offset}]"
  }
  if {[llength $pair_flops] > 0} {
    lappend parts "$::pair_clock [lmap offset [group_offsets pair $pair_flops $aim] {format %+.1f $offset}]"
  }
  puts "$title: [join $parts {, }]"
}

# STRAY REGISTERS
# The tree builder leaves some registers far from their leaf buffer, and
# their leaf nets late. Each register farther than balance_stray_distance
# from its leaf buffer moves to the nearest leaf buffer behind the same clock
# gate, if that lies within the distance and drives at most 40 pins. This step
# runs in a stage of its own (stray.tcl, which sets clock_stray_pass) and ends
# there, after the moved registers' clock nets are routed again; the sizing
# rounds below run in the first routed repair pass on its result. Run in one
# session with the rounds, the repair after them left an output unrouted and
# failed legalisation (trial p18f).
proc db_center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]]
}

proc db_clock_input {inst} {
  set master [[$inst getMaster] getName]
  return [$inst findITerm [expr {[string match ICGx* $master] ? "CLK" : "A"}]]
}

proc db_gate_of {inst} {
  while {1} {
    set net [[db_clock_input $inst] getNet]
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      return root
    }
    if {[string match ICGx* [[$driver getMaster] getName]]} {
      return [$driver getName]
    }
    set inst $driver
  }
}

proc db_output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getNet]
    }
  }
  return ""
}

proc db_sinks {net} {
  set sinks {}
  foreach iterm [$net getITerms] {
    set master [[[$iterm getInst] getMaster] getName]
    if {[$iterm isInputSignal] && ![string match BUFx* $master] && ![string match ICGx* $master]
        && ![[[$iterm getInst] getMaster] isBlock]} {
      lappend sinks $iterm
    }
  }
  return $sinks
}

if {[info exists clock_stray_pass] && [info exists balance_stray_distance]} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set reach [expr {$balance_stray_distance * $dbu}]
  set leaves {}
  foreach node $nodes {
    set inst [$block findInst $node]
    set net [db_output_net $inst]
    if {$inst eq "NULL" || $net eq "" || [llength [db_sinks $net]] == 0} {
      continue
    }
    set gate [expr {[string match ICGx* [[$inst getMaster] getName]] ? [$inst getName] : [db_gate_of $inst]}]
    lappend leaves [list $inst $net $gate {*}[db_center $inst]]
  }
  set moved 0
  set touched [dict create]
  foreach leaf $leaves {
    lassign $leaf inst net gate x y
    foreach iterm [db_sinks $net] {
      lassign [db_center [$iterm getInst]] sx sy
      if {abs($sx - $x) + abs($sy - $y) <= $reach} {
        continue
      }
      set best ""
      set best_distance $reach
      foreach other $leaves {
        lassign $other other_inst other_net other_gate ox oy
        if {$other_gate ne $gate || $other_inst eq $inst || ![string match BUFx* [[$other_inst getMaster] getName]]
            || [llength [$other_net getITerms]] > 41} {
          continue
        }
        set distance [expr {abs($sx - $ox) + abs($sy - $oy)}]
        if {$distance < $best_distance} {
          set best $other_net
          set best_distance $distance
        }
      }
      if {$best ne ""} {
        $iterm disconnect
        $iterm connect $best
        dict set touched [$net getName] $net
        dict set touched [$best getName] $best
        incr moved
      }
    }
  }
  dict for {name net} $touched {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  puts "clock balance: [llength $leaves] leaf nets, $moved stray registers moved to a nearer leaf behind the same gate"
  if {$moved > 0} {
    balance_route
  }
}
if {[info exists clock_stray_pass]} {
  return
}

# SAMPLES
# A group of many sinks is stood for by an even sample of them in the sizing
# trials, which keeps a round's time near that of the leaves.
proc sample_pins {pins} {
  global balance_sample
  if {![info exists balance_sample] || [llength $pins] <= $balance_sample} {
    return $pins
  }
  set step [expr {double([llength $pins]) / $balance_sample}]
  set sample {}
  for {set index 0} {$index < $balance_sample} {incr index} {
    lappend sample [lindex $pins [expr {int($index * $step)}]]
  }
  return $sample
}

# ROUNDS
# Each round sizes the cells whose groups stray furthest on the present
# wires, from the root down, then the cells before the partitions' pins and
# the aclk delay, then routes the changed cells and extracts again. A
# partition whose driver alone cannot reach the aim gets one more buffer.
set lifted [dict create]
set aim [aims]
puts "clock balance aim: [dict map {corner values} $aim {format {%.1f %.1f} {*}$values}]"
balance_report "clock balance before" $aim
for {set round 1} {$round <= $balance_rounds} {incr round} {
  set changed 0
  foreach node $nodes {
    if {[dict exists $node_blocks $node] || ![dict exists $node_sinks $node]} {
      continue
    }
    set pins [sample_pins [dict get $node_sinks $node]]
    if {[worst_offset [group_offsets tree $pins $aim]] <= $balance_tolerance} {
      continue
    }
    lassign [best_size [get_cells $node] tree $pins $aim] start best cost
    if {$best ne $start} {
      incr changed
    }
  }
  foreach pin $block_pins {
    set name [string map {/ _} [get_full_name $pin]]_delay
    if {[get_cells -quiet ${name}*] eq "" && [lindex [group_offsets block [list $pin] $aim] 0] < -$balance_tolerance} {
      insert_buffer -buffer_cell $balance_block_buffer -load_pins $pin -buffer_name $name -net_name $name
      incr changed
    }
    set chain [block_chain $pin]
    foreach inst $chain {
      lassign [best_size $inst block [list $pin] $aim] start best cost
      if {$best ne $start} {
        incr changed
        puts "clock balance: [get_full_name $inst] before [get_full_name $pin] $start -> $best, [format %.1f $cost] ps off"
      }
    }
    # A partition still more than balance_block_lift late at both corners
    # with its own chain at its best size is held back by the buffer that
    # feeds the chain, which it shares with other sinks. Once for each
    # partition, the chain's head moves onto the net that feeds that buffer,
    # one level up the tree; the next round's sizing, with a delay buffer
    # where the partition is then early, brings it to the aim.
    set name [get_full_name $pin]
    if {[info exists balance_block_lift] && ![dict exists $lifted $name]
        && [tcl::mathfunc::min {*}[group_offsets block [list $pin] $aim]] > $balance_block_lift} {
      set db_block [ord::get_db_block]
      if {[llength $chain]} {
        set head [[$db_block findInst [get_full_name [lindex $chain end]]] findITerm A]
      } else {
        set head [[$db_block findInst [get_full_name [get_property $pin instance]]] findITerm [get_property $pin lib_pin_name]]
      }
      set old_net [$head getNet]
      set shared ""
      foreach iterm [$old_net getITerms] {
        if {[$iterm isOutputSignal]} {
          set shared [$iterm getInst]
        }
      }
      if {$shared ne "" && [string match BUFx* [[$shared getMaster] getName]]} {
        set upper [[$shared findITerm A] getNet]
        foreach net [list $old_net $upper] {
          if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
          }
        }
        $head disconnect
        $head connect $upper
        dict set lifted $name 1
        incr changed
        puts "clock balance: $name moved from [$old_net getName] up onto [$upper getName], ahead of [$shared getName]"
      }
    }
  }
  for {set step 0} {$step < [llength $pair_cells]} {incr step} {
    set pick ""
    set pick_cost [worst_offset [group_offsets pair $pair_flops $aim]]
    if {$pick_cost <= $balance_tolerance} {
      break
    }
    foreach inst $pair_cells {
      lassign [best_size $inst pair $pair_flops $aim] start best cost
      if {$cost < $pick_cost - 0.5} {
        set pick [list $inst $start $best]
        set pick_cost $cost
      }
      replace_cell $inst $start
    }
    if {$pick eq ""} {
      break
    }
    replace_cell [lindex $pick 0] [lindex $pick 2]
    incr changed
  }
  puts "clock balance round $round: $changed cells resized"
  if {$changed == 0} {
    break
  }
  balance_route
  set aim [aims]
  balance_report "clock balance round $round" $aim
}
