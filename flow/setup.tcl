set level $::env(LEVEL)
set build_root $::env(BUILD_ROOT)
set build_dir [file join $build_root $level]
set flow_dir [file dirname [file normalize [info script]]]
set platform_dir [file join $::env(FLOW_HOME) platforms asap7]
file mkdir $build_dir

source [file join $flow_dir $level settings.tcl]
set_thread_count $::env(THREADS)

proc read_list {path} {
  set channel [open $path]
  set items {}
  foreach line [split [read $channel] "\n"] {
    set line [string trim $line]
    if {$line ne "" && ![string match "#*" $line]} {
      lappend items $line
    }
  }
  close $channel
  return $items
}

# Flip-flop to scan twin, same edge, drive and threshold; "" where there is none.
proc scan_twin {master_name} {
  if {![regexp {^DFF([HL])QN?x([0-9]+)_ASAP7_75t_([RL])$} $master_name -> edge drive vt]} {
    return ""
  }
  return "SDF${edge}x[expr {min($drive, 4)}]_ASAP7_75t_$vt"
}

# LIBRARIES
# Stages up to placement time the slow corner alone. Later stages set
# corners to both before they source this file.
if {![info exists corners]} {
  set corners {slow SS}
}
set scope {}
if {[dict size $corners] > 1} {
  define_corners {*}[dict keys $corners]
}
dict for {corner tag} $corners {
  if {[dict size $corners] > 1} {
    set scope [list -corner $corner]
  }
  foreach lib [read_list [file join $::env(TECH_DIR) liberty_$tag.txt]] {
    read_liberty {*}$scope $lib
  }
  foreach master $macro_masters {
    read_liberty {*}$scope [file join $platform_dir lib NLDM $master.lib]
  }
  foreach master $block_masters {
    read_liberty {*}$scope [file join $build_root $master $master.$corner.lib]
  }
}

# HOLD REPAIR
# Options of every hold repair; a level's settings may give more.
if {![info exists hold_repair_args]} {
  set hold_repair_args {}
}

# CELL CHOICE
set barred {}
foreach cell [read_list [file join $::env(TECH_DIR) dont_use.txt]] {
  if {[get_lib_cells -quiet */$cell] ne ""} {
    lappend barred $cell
  }
}
set_dont_use $barred

# The HB delay cells are kept for hold repair only. Setup repairs took them
# as buffers on late paths.
if {![info exists hold_repair]} {
  set_dont_use [get_lib_cells */HB*]
}
