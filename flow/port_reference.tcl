# PORT REFERENCE
# The constraints time each port against the mean clock arrival of the
# layout's registers. Sign-off and flat timing read the layout flat, so that
# mean takes in the partitions' registers, which outnumber the top's own about
# ten to one, and the reference register is one of them. A session of the top
# sees the partitions only through their views: its mean is that of its own
# registers, and its reference register shares most of its clock path with
# the top's registers that drive the outputs. Where the partitions' registers
# lie later than the top's at FF, hold at the output ports that the routed
# repair met by its margin misses in flat timing (run r24b: partitions 13.6 ps
# later, the CRPR credit 17 ps smaller, 24 egress outputs short by up to
# 2.3 ps). Which partition register sign-off takes as its reference, and so
# how much clock path it shares with an output's register, depends on the
# layout, so the outputs are held against the worst case.
#
# Sourced by the routed repair on a level with partitions, after the clock
# balance and with the wires extracted. At FF, the partitions' mean register
# arrival is taken late: each partition's clock pin's late arrival, and the
# view's mean behind it stretched by the pin's ratio of late to midpoint
# arrival. Each output port that the clock on the clock port times gets that
# as a minimum output delay from the clock's source, with no CRPR credit,
# less the routed repair's hold margin. The repair thus brings these outputs
# to the flat reference itself; the reference taken late and without CRPR
# credit keeps them about 6 ps beyond what flat timing asks (run r24b).
# At SS the same figure asks less than the constraints, and the constraints
# themselves still time these outputs there. Ports timed against another
# clock (aclk's AXI ports in the functional mode) keep their constraints.

source [file join $flow_dir clock_arrivals.tcl]

# The flat reference at a corner: the late arrival of a register at the
# partitions' mean, the view's mean behind each pin taken late by the ratio
# of late to midpoint arrival at the pin, and how much later the partitions'
# mean lies than the top's own registers.
proc port_reference {clock corner} {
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
  set mid_total 0.0
  set late_total 0.0
  foreach pin $block_pins {
    lassign [dict get [clock_arrivals $pin $clock $corner] $pin] mid late
    set slew [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
    set master [get_property [get_property $pin instance] ref_name]
    # The view's table names the partition's clock, which carries its port's name.
    set behind [block_tree_delay $master $clock_port $corner $slew]
    set mid_total [expr {$mid_total + $mid + $behind}]
    set late_total [expr {$late_total + $late + $behind * $late / $mid}]
  }
  set count [llength $block_pins]
  return [list [expr {$late_total / $count}] [expr {$mid_total / $count - $top_mean}]]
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
lassign [port_reference $port_clock fast] port_late port_shift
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
set port_delay [expr {$eco_hold_margin - $port_late}]
set_output_delay -min [format %.1f $port_delay] -clock $port_clock -add_delay $port_outputs
puts [format "port reference: partitions' registers %+.1f ps from the top's at FF, late at %.1f ps; minimum output delay %.1f ps from the clock's source on %d outputs of %s" \
  $port_shift $port_late $port_delay [llength $port_outputs] $port_clock]
