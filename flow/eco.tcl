set corners {slow SS fast FF}
set hold_repair 1
source [file join [file dirname [info script]] setup.tcl]
set eco_from $::env(ECO_FROM)
set eco_to $::env(ECO_TO)
read_db [file join $build_dir $eco_from.odb]
set ::clock_tree_built 1
read_sdc $::env(SDC)
source [file join $flow_dir wires.tcl]
set_propagated_clock [all_clocks]
set_routing_layers -signal $routing_layers -clock $clock_layers

# TEST PORTS
# Case analysis holds the scan enable and the test mode in both modes, which
# hides the slew of their buffer trees from the repair: a constant net has no
# transition to time, though its wires and buffers still have one at sign-off.
# Where those trees span a long strip, the first pass takes the case analysis
# off the ports that the level lists, so that the repair sees and mends them.
if {[info exists free_case_ports] && $eco_from eq "8_stray"} {
  unset_case_analysis [get_ports $free_case_ports]
}

# CLOCK BALANCE
if {[info exists balance_rounds] && $eco_from eq "8_stray"} {
  extract_parasitics -for_timing -ext_model_file [file join $platform_dir rcx_patterns.rules]
  source [file join $flow_dir clock_eco.tcl]
}

# PORT HOLD BUFFERS
# The hold repairs before routing pad the paths from the input ports and to
# the output ports against the tree as the clock-tree stage left it and
# against the top's own reference register, and the clock balance above then
# moves the registers' arrivals by tens of ps. Such a hold buffer costs setup
# at SS about three times its delay at FF. Where a level sets
# port_hold_recovery, the first pass takes out, after the balance, every hold
# buffer that serves one port alone, routes the change, and leaves the routed
# repair below to put back what hold needs on the balanced tree against the
# flat reference (port_reference.tcl).
proc single_input {inst} {
  set inputs {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      lappend inputs $iterm
    }
  }
  if {[llength $inputs] != 1} {
    return ""
  }
  return [lindex $inputs 0]
}

proc single_output {inst} {
  set outputs {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      lappend outputs $iterm
    }
  }
  if {[llength $outputs] != 1} {
    return ""
  }
  return [lindex $outputs 0]
}

proc port_hold_buffers {} {
  set found {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      set net [$bterm getNet]
      # On from the port through cells of one input and one output, each net
      # with one load.
      while {$net ne "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] == 2} {
        set load ""
        foreach iterm [$net getITerms] {
          if {[$iterm isInputSignal]} {
            set load $iterm
          }
        }
        if {$load eq ""} {
          break
        }
        set inst [$load getInst]
        set output [single_output $inst]
        if {[single_input $inst] eq "" || $output eq ""} {
          break
        }
        set next [$output getNet]
        if {[string match HB* [[$inst getMaster] getName]] && $next ne "NULL" && [llength [$next getBTerms]] == 0} {
          lappend found $inst
        }
        set net $next
      }
      continue
    }
    if {[$bterm getIoType] ne "OUTPUT"} {
      continue
    }
    set net [$bterm getNet]
    # Back from the port through cells of one input, each driving one load.
    while {$net ne "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] == 2} {
      set driver ""
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
          set driver $iterm
        }
      }
      if {$driver eq ""} {
        break
      }
      set inst [$driver getInst]
      set input [single_input $inst]
      if {$input eq ""} {
        break
      }
      if {[string match HB* [[$inst getMaster] getName]] && [llength [$net getBTerms]] == 0} {
        lappend found $inst
      }
      set net [$input getNet]
    }
  }
  return $found
}

proc remove_port_hold_buffers {} {
  global filler_masters build_dir platform_dir eco_to
  set found [port_hold_buffers]
  puts "port hold buffers: [llength $found] serve one port alone"
  if {![llength $found]} {
    return
  }
  remove_fillers
  global_route -start_incremental
  foreach inst $found {
    set input [single_input $inst]
    set in_net [$input getNet]
    set out_net ""
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal]} {
        set out_net [$iterm getNet]
      }
    }
    set loads {}
    foreach iterm [$out_net getITerms] {
      if {[$iterm getInst] ne $inst} {
        lappend loads $iterm
      }
    }
    foreach net [list $in_net $out_net] {
      if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
    }
    # A port buffer is dont_touch; it is freed for the move alone.
    set kept {}
    foreach iterm $loads {
      set load [$iterm getInst]
      if {[$load isDoNotTouch]} {
        $load setDoNotTouch 0
        lappend kept $load
      }
      $iterm disconnect
    }
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $out_net
    foreach iterm $loads {
      $iterm connect $in_net
    }
    foreach load $kept {
      $load setDoNotTouch 1
    }
  }
  global_route -end_incremental
  detailed_route -output_drc [file join $build_dir $eco_to.port_hold.drc.rpt]
  filler_placement $filler_masters
  puts "port hold buffers: [llength $found] taken out and their nets routed again"
}
if {[info exists port_hold_recovery] && $port_hold_recovery && $eco_from eq "8_stray"} {
  remove_port_hold_buffers
}

# PORT BUFFERS
source [file join $flow_dir port_buffers.tcl]

# PORT REFERENCE
# On a level with partitions, the output ports' hold reference moves to where
# flat timing puts it (port_reference.tcl).
if {[llength $block_masters]} {
  extract_parasitics -for_timing -ext_model_file [file join $platform_dir rcx_patterns.rules]
  source [file join $flow_dir port_reference.tcl]
}

# ROUTED REPAIR
# The routed wires are extracted, and the hold misses that the global-route estimate hid (skew
# between gated and free branches, macro write data) are repaired and routed again. The stage runs
# three times: in the functional mode, in the shift mode, whose scan inputs and single shift clock
# the functional constraints never time, and in the functional mode again, since the shift-mode hold
# buffers cost the functional mode up to 44 ps of setup.
set extract_args [list -ext_model_file [file join $platform_dir rcx_patterns.rules]]
if {![info exists eco_setup_margin]} {
  set eco_setup_margin $setup_margin
}
set hold_args {}
if {[llength $hold_repair_args]} {
  set hold_args [list -hold_args $hold_repair_args]
}
repair_routed_timing -setup_margin $eco_setup_margin -hold_margin $eco_hold_margin -extract_args $extract_args \
  {*}$hold_args -more_rounds -all_gains
check_placement
drt::check_drc -output_file [file join $build_dir $eco_to.drc.rpt]

# REPORTS
set report [file join $build_dir $eco_to.rpt]
tee -file $report {report_design_area}
tee -append -file $report {report_worst_slack -max}
tee -append -file $report {report_tns -max}
tee -append -file $report {report_worst_slack -min}
tee -append -file $report {report_tns -min}
write_db [file join $build_dir $eco_to.odb]
write_def [file join $build_dir $eco_to.def]
