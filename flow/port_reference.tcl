# PORT REFERENCE
# The constraints time each port against the mean clock arrival of the
# layout's registers. Sign-off and flat timing read the layout flat, so that
# mean takes in the partitions' registers, which outnumber the top's own about
# ten to one, and the reference register is one of them. A session of the top
# sees the partitions only through their views: its mean is that of its own
# registers, and its reference register shares most of its clock path with
# the top's registers that drive the outputs. The clock balance brings each
# partition's mean to that of the top's flip-flops only to within a few ps to
# a few tens of ps, mostly later, and more so at FF, so the flat reference
# lies that much later than the session's.
#
# Sourced by the routed repair on a level with partitions, after the clock
# balance and with the wires extracted. The flat reference at a corner is
# taken at the partitions' mean register arrival: each partition's clock
# pin's arrival, and the view's mean behind it stretched by the pin's ratio
# of late or early to midpoint arrival.
#
# Outputs. Where the partitions' registers lie later than the top's at FF,
# hold at the output ports that the routed repair met by its margin misses in
# flat timing (run r24b: partitions 13.6 ps later, the CRPR credit 17 ps
# smaller, 24 egress outputs short by up to 2.3 ps). Which partition register
# sign-off takes as its reference, and so how much clock path it shares with
# an output's register, depends on the layout, so the outputs are held
# against the worst case: each output port that the clock on the clock port
# times gets the flat reference, late at FF, as a minimum output delay from
# the clock's source, with no CRPR credit, less the routed repair's hold
# margin. That keeps them about 6 ps beyond what flat timing asks (run r24b).
# At SS the same figure asks less than the constraints, and the constraints
# themselves still time these outputs there.
#
# Inputs. An input port launches from the reference register, late for setup
# and early for hold. Timed from the top's own register, the inputs into the
# partitions met setup in the routed repair that flat timing missed by
# 6.4 ps (run r24c). Each input delay of the port clock keeps its reference
# pin and moves by the difference between the flat reference and that pin:
# its maximum by that of the late arrivals at SS, where setup binds, and its
# minimum by the smaller of those of the early arrivals at SS and FF. The
# flat mean also takes in the top's own registers, a tenth of the total,
# which pull it about a tenth of the way back towards the top's; the repair's
# hold margin covers that. Setup at FF is eased by the amount that the late
# difference at FF exceeds that at SS (10 ps on r24's layout, where setup at
# FF keeps about 200 ps); flat timing and sign-off still time it.
#
# Ports timed against another clock (aclk's AXI ports in the functional
# mode) keep their constraints: that clock reaches only the top's registers.

source [file join $flow_dir clock_arrivals.tcl]

# The flat reference at a corner: the partitions' mean register arrival taken
# early, midway and late, and how much later its midpoint lies than the top's
# own registers' mean.
proc flat_reference {clock corner} {
  global block_masters clock_port
  set top_flops {}
  set block_pins {}
  foreach pin [all_registers -clock $clock -clock_pins] {
    set inst [get_property $pin instance]
    set master [get_property $inst ref_name]
    if {$master in $block_masters} {
      lappend block_pins $pin
      continue
    }
    if {[get_property $inst is_macro] || [get_property $inst is_memory]} {
      continue
    }
    lappend top_flops $pin
  }
  if {![llength $block_pins] || ![llength $top_flops]} {
    error "port reference: [llength $top_flops] registers and [llength $block_pins] partitions on $clock"
  }
  set top_mean [mean_of [clock_arrivals $top_flops $clock $corner] 0]
  set early_total 0.0
  set mid_total 0.0
  set late_total 0.0
  foreach pin $block_pins {
    lassign [dict get [clock_arrivals $pin $clock $corner] $pin] mid late early
    set slew [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
    set master [get_property [get_property $pin instance] ref_name]
    # The view's table names the partition's clock, which carries its port's name.
    set behind [block_tree_delay $master $clock_port $corner $slew]
    set early_total [expr {$early_total + $early + $behind * $early / $mid}]
    set mid_total [expr {$mid_total + $mid + $behind}]
    set late_total [expr {$late_total + $late + $behind * $late / $mid}]
  }
  set count [llength $block_pins]
  return [dict create early [expr {$early_total / $count}] mid [expr {$mid_total / $count}] \
    late [expr {$late_total / $count}] shift [expr {$mid_total / $count - $top_mean}]]
}

set port_clocks {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    if {[get_full_name $source] eq $clock_port} {
      lappend port_clocks [get_name $clock]
    }
  }
}
if {[llength $port_clocks] != 1} {
  error "port reference: [llength $port_clocks] clocks on $clock_port"
}
set port_clock [lindex $port_clocks 0]
set flat_fast [flat_reference $port_clock fast]
set flat_slow [flat_reference $port_clock slow]

# OUTPUTS
# Outputs timed against the pair clock, where the mode has it, keep theirs.
set pair_present [expr {[llength $clock_pair] == 2 && [llength [get_clocks -quiet [lindex $clock_pair 0]]] == 1}]
set port_outputs {}
foreach port [all_outputs] {
  set name [get_name $port]
  set paired 0
  foreach pattern $pair_ports {
    if {[string match $pattern $name]} {
      set paired 1
    }
  }
  if {!($pair_present && $paired)} {
    lappend port_outputs $port
  }
}
set port_late [dict get $flat_fast late]
set port_delay [expr {$eco_hold_margin - $port_late}]
set_output_delay -min [format %.1f $port_delay] -clock $port_clock -add_delay $port_outputs
puts [format "port reference: partitions' registers %+.1f ps from the top's at FF, late at %.1f ps; minimum output delay %.1f ps from the clock's source on %d outputs of %s" \
  [dict get $flat_fast shift] $port_late $port_delay [llength $port_outputs] $port_clock]

# INPUTS
# The input delays as the session holds them, from its own copy of the
# constraints. Every input delay of the port clock must have a reference pin
# and be read; any other form stops the stage.
proc port_input_delays {path clock} {
  set channel [open $path]
  set text [string map [list "\\\n" " "] [read $channel]]
  close $channel
  set found {}
  foreach line [split $text "\n"] {
    if {![string match "set_input_delay *" $line]} {
      continue
    }
    if {![regexp {^set_input_delay (-?[0-9.]+) -clock \[get_clocks \{([^\}]+)\}\] -(min|max)( -add_delay)? -reference_pin \[get_pins \{([^\}]+)\}\] \[get_ports \{([^\}]+)\}\]$} \
          $line -> value line_clock side add reference port]} {
      if {[string match "* -clock \\\[get_clocks {$clock}\\\] *" $line]} {
        error "port reference: input delay not read: $line"
      }
      continue
    }
    if {$line_clock eq $clock} {
      lappend found [list $side $value $reference $port]
    }
  }
  return $found
}

set input_sdc [file join $build_dir port_reference.$eco_to.sdc]
write_sdc $input_sdc
set input_delays [port_input_delays $input_sdc $port_clock]
set reference_shift [dict create]
set input_groups [dict create]
foreach delay $input_delays {
  lassign $delay side value reference port
  if {![dict exists $reference_shift $reference]} {
    set pin [get_pins $reference]
    set late_shifts {}
    set early_shifts {}
    foreach {corner flat} [list slow $flat_slow fast $flat_fast] {
      lassign [dict get [clock_arrivals $pin $port_clock $corner] $pin] mid late early
      lappend late_shifts [expr {[dict get $flat late] - $late}]
      lappend early_shifts [expr {[dict get $flat early] - $early}]
    }
    set max_shift [lindex $late_shifts 0]
    set min_shift [tcl::mathfunc::min {*}$early_shifts]
    dict set reference_shift $reference [dict create max $max_shift min $min_shift]
    puts [format "port reference: inputs of %s from %s: late %+.1f (SS) %+.1f (FF), early %+.1f (SS) %+.1f (FF) ps; maximum moves %+.1f, minimum %+.1f ps" \
      $port_clock $reference {*}$late_shifts {*}$early_shifts $max_shift $min_shift]
  }
  set moved [format %.1f [expr {$value + [dict get $reference_shift $reference $side]}]]
  dict lappend input_groups [list $side $moved $reference] $port
}
if {![llength $input_delays]} {
  error "port reference: no input delay of $port_clock read from $input_sdc"
}
dict for {key ports} $input_groups {
  lassign $key side moved reference
  set_input_delay -$side $moved -clock $port_clock -reference_pin [get_pins $reference] [get_ports $ports]
}
puts "port reference: [llength $input_delays] input delays of $port_clock moved to the flat reference"
