if {[llength $argv] ni {3 5}} {
  puts stderr "usage: tclsh scan_chain_table.tcl TABLE NETLIST RECORD ?BLOCK_NETLIST BLOCK_RECORD?"
  exit 2
}
lassign $argv table_path netlist_path record_path block_netlist_path block_record_path

# NETLIST
# A flat module as the router writes it, one statement per instance. Nets
# keep their escape, so an escaped name never meets a bus bit of the same
# spelling. Output pins of the cells are indexed as the drivers of their nets.
proc read_netlist {path prefix} {
  upvar #0 ${prefix}_driver driver ${prefix}_cell cell ${prefix}_pins pins
  set channel [open $path]
  set text [read $channel]
  close $channel
  set module ""
  foreach statement [split $text ";"] {
    set statement [string trim $statement]
    set keyword [lindex [split $statement " \n\t("] 0]
    switch -- $keyword {
      "" - input - output - inout - wire - endmodule {
        continue
      }
      module {
        regexp {^module\s+(\S+)} $statement -> module
        continue
      }
      assign {
        if {![regexp {^assign\s+(\S+)\s*=\s*(\S+)$} $statement -> target source]} {
          error "$path: cannot read: $statement"
        }
        set driver($target) [list assign $source]
        continue
      }
    }
    if {![regexp {^(\S+)\s+(\\\S+|\S+)\s*\((.*)\)$} $statement -> master name body]} {
      error "$path: cannot read: [string range $statement 0 200]"
    }
    set name [string trimleft $name \\]
    set cell($name) $master
    set connections {}
    foreach {- pin net} [regexp -all -inline {\.(\w+)\(\s*([^()]*?)\s*\)} $body] {
      dict set connections $pin $net
      if {$pin in {Y QN Q GCLK H L CON SN}} {
        set driver($net) [list $name $pin]
      }
    }
    set pins($name) $connections
  }
  if {$module eq ""} {
    error "$path: no module"
  }
  return $module
}

# Bits of a bus connection, bit 0 first.
proc bus_bits {connection} {
  if {[string index $connection 0] ne "\{"} {
    return [list $connection]
  }
  set bits {}
  foreach item [split [string range $connection 1 end-1] ","] {
    set bits [linsert $bits 0 [string trim $item]]
  }
  return $bits
}

# STITCHING RECORD
proc read_record {path} {
  set channel [open $path]
  set lengths {}
  set names {}
  set chain ""
  foreach line [split [read $channel] "\n"] {
    set line [string trim $line]
    if {[regexp {^chain\s+(\d+)\s+\S+\s+\S+\s+(\d+)$} $line -> chain length]} {
      dict set lengths $chain $length
      dict set names $chain {}
    } elseif {$line ne "" && $chain ne ""} {
      dict lappend names $chain [string map {\\[ [ \\] ]} $line]
    } elseif {$line ne ""} {
      error "$path: cannot read: $line"
    }
  }
  close $channel
  if {[dict size $lengths] == 0} {
    error "$path: no chains"
  }
  set chains {}
  dict for {chain length} $lengths {
    dict set chains $chain [list length $length names [dict get $names $chain]]
  }
  return $chains
}

# CHAIN TRACE
# Walks back from a scan output to a scan input port through buffers,
# inverters (the clock inverters too, which the repair may take as a data
# buffer), scan flip-flops (SI to QN) and the chains of block instances.
# Returns {start inverted names} or fails with the place of the break.
proc trace_chain {prefix net} {
  upvar #0 ${prefix}_driver driver ${prefix}_cell cell ${prefix}_pins pins
  global block_module block_chains
  set inverted 0
  set names {}
  set steps 0
  while {![regexp {^scan_in\[\d+\]$} $net]} {
    if {[incr steps] > 10000000} {
      error "no scan input within ten million cells"
    }
    if {$net eq ""} {
      error "scan input of [lindex $names 0] (stage [llength $names] counted from scan_out) is open"
    }
    set stage "behind [llength $names] stages from scan_out"
    if {![info exists driver($net)]} {
      error "net $net has no driver, $stage"
    }
    lassign $driver($net) name pin
    if {$name eq "assign"} {
      set net $pin
      continue
    }
    set master $cell($name)
    if {[regexp {^(BUF|HB)} $master] && $pin eq "Y"} {
      set net [dict get $pins($name) A]
    } elseif {[regexp {^(INV|CKINVDC)} $master] && $pin eq "Y"} {
      set inverted [expr {!$inverted}]
      set net [dict get $pins($name) A]
    } elseif {[regexp {^SDF} $master] && $pin eq "QN"} {
      set names [linsert $names 0 $name]
      set inverted [expr {!$inverted}]
      set net [expr {[dict exists $pins($name) SI] ? [dict get $pins($name) SI] : ""}]
    } elseif {$master eq $block_module && [regexp {^scan_out\[(\d+)\]$} $pin -> chain]} {
      lassign [dict get $block_chains $chain] - block_inverted block_names message
      if {$message ne "ok"} {
        error "$name chain $chain: $message"
      }
      set names [concat [lmap item $block_names {string cat $name . $item}] $names]
      set inverted [expr {$inverted ^ $block_inverted}]
      set net [lindex [bus_bits [dict get $pins($name) scan_in]] $chain]
    } else {
      error "net $net is driven by $master $name pin $pin, $stage"
    }
  }
  return [list $net $inverted $names]
}

# Traces chain BIT of a netlist and compares it with its record.
# Returns {inverted traced message}.
proc check_chain {prefix bit names} {
  if {[catch {trace_chain $prefix "scan_out\[$bit\]"} result]} {
    return [list [expr {[llength $names] % 2}] 0 $result]
  }
  lassign $result start inverted traced
  if {$start ne "scan_in\[$bit\]"} {
    return [list $inverted [llength $traced] "starts at $start"]
  }
  for {set index 0} {$index < max([llength $traced], [llength $names])} {incr index} {
    set found [lindex $traced $index]
    set recorded [lindex $names $index]
    if {$found ne $recorded} {
      return [list $inverted [llength $traced] "stage [expr {$index + 1}] is '$found', the record has '$recorded'"]
    }
  }
  return [list $inverted [llength $traced] ok]
}

# BLOCK CHAINS
set block_module ""
set block_chains {}
if {$block_netlist_path ne ""} {
  set block_module [read_netlist $block_netlist_path block]
  dict for {chain entry} [read_record $block_record_path] {
    set names [dict get $entry names]
    set result [check_chain block $chain $names]
    dict set block_chains $chain [list [dict get $entry length] [lindex $result 0] $names [lindex $result 2]]
  }
}

# LEVEL CHAINS
# Chain k of the i-th block instance (by name) sits at bit own + 8i + k, as
# the stitching places it. A block's scan_out pins drive nets of this level.
read_netlist $netlist_path top
set record [read_record $record_path]
set blocks {}
foreach name [array names top_cell] {
  if {$top_cell($name) eq $block_module} {
    lappend blocks $name
  }
}
set blocks [lsort -dictionary $blocks]
foreach block $blocks {
  set chain 0
  foreach net [bus_bits [dict get $top_pins($block) scan_out]] {
    set top_driver($net) [list $block "scan_out\[$chain\]"]
    incr chain
  }
}

set expected {}
dict for {chain entry} $record {
  lappend expected $chain [dict get $entry length] [dict get $entry names]
}
set own [dict size $record]
set index 0
foreach block $blocks {
  dict for {chain entry} $block_chains {
    set names [lmap item [lindex $entry 2] {string cat $block . $item}]
    lappend expected [expr {$own + $index * [dict size $block_chains] + $chain}] [lindex $entry 0] $names
  }
  incr index
}

set table [open $table_path w]
foreach {bit length names} $expected {
  lassign [check_chain top $bit $names] inverted traced message
  if {$message eq "ok" && $traced != $length} {
    set message "the record gives $length stages but lists [llength $names]"
  }
  puts $table "$bit $length $inverted $traced $message"
}
close $table
