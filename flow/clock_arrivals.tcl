# Clock arrivals shared by the clock balance and the port reference of the
# routed repair.

# ARRIVALS
# Midpoint, late and early arrival of a clock's rising edge at each pin, by
# corner.
proc clock_arrivals {pins clock corner} {
  set found [dict create]
  set head "($clock ^) r "
  foreach pin $pins {
    with_output_to_variable text {report_arrival -scene $corner -digits 4 $pin}
    set at [string first $head $text]
    if {$at < 0 || [scan [string range $text [expr {$at + [string length $head]}] end] %f:%f early late] != 2} {
      error "clock balance: no arrival of $clock at [get_full_name $pin] in $corner"
    }
    dict set found $pin [list [expr {($early + $late) / 2.0}] $late $early]
  }
  return $found
}

proc mean_of {arrivals index} {
  set total 0.0
  dict for {pin values} $arrivals {
    set total [expr {$total + [lindex $values $index]}]
  }
  return [expr {$total / max([dict size $arrivals], 1)}]
}

# The partition's mean register arrival behind its clock pin, from the table
# that its view stage writes, at the slew that the pin sees.
proc block_tree_delay {master clock corner slew} {
  global build_root
  set channel [open [file join $build_root $master $master.$corner.clock]]
  set points {}
  foreach line [split [read $channel] "\n"] {
    if {[llength $line] == 3 && [lindex $line 0] eq $clock} {
      lappend points [lrange $line 1 2]
    }
  }
  close $channel
  if {[llength $points] < 2} {
    error "clock balance: no clock table for $master at $corner"
  }
  for {set index 1} {$index < [llength $points]} {incr index} {
    lassign [lindex $points $index-1] x0 y0
    lassign [lindex $points $index] x1 y1
    if {$slew <= $x1 || $index == [llength $points] - 1} {
      return [expr {$y0 + ($y1 - $y0) * ($slew - $x0) / ($x1 - $x0)}]
    }
  }
}
