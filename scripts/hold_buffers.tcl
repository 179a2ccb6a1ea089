# ---------------------------------------------------------------------------
# hold_buffers.tcl : setup slack through a level's hold buffers
# ---------------------------------------------------------------------------
# HOLD_LEVEL=kc_bank HOLD_LIBS="..." sta -exit scripts/hold_buffers.tcl
# For run records. The level's final netlist is timed at the slow corner
# with its own SPEF, in the functional mode as sign-off sees it, and every
# buffer that hold repair placed is listed with the worst setup slack of the
# paths through it and the endpoint of that path.

set build [expr {[info exists ::env(BUILD)] ? $::env(BUILD) : "build"}]
set level $::env(HOLD_LEVEL)
set sdc constraints/$level.func.sdc
if {[info exists ::env(GRADE)] && $::env(GRADE) ne ""} {
  set sdc constraints/$level.$::env(GRADE).func.sdc
}

foreach library $::env(HOLD_LIBS) {
  read_liberty $library
}
if {$level eq "kc_slice"} {
  foreach block {kc_bank kc_lookup} {
    read_liberty $build/$block/${block}_slow.lib
  }
}
read_verilog $build/$level/final.v
link_design $level
read_spef $build/$level/final.spef
set ::clock_tree_built 1
set ::env(SIGNOFF_MODE) func
read_sdc $sdc
set_propagated_clock [all_clocks]

# buffers by slack band
set buffers [get_cells -quiet hold*]
if {[llength $buffers] == 0} {
  puts "hold_buffers: no hold buffers in $level"
  exit 1
}
set bands {0 25 50 100 200}
array set count {}
foreach band $bands {
  set count($band) 0
}
set rows {}
foreach buffer $buffers {
  set name [get_full_name $buffer]
  set pin [get_pins $name/Y]
  set slack [get_property $pin slack_max]
  if {$slack eq "" || $slack eq "INF"} {
    continue
  }
  lappend rows [list $slack $name]
  foreach band $bands {
    if {$slack < $band} {
      incr count($band)
    }
  }
}
set rows [lsort -real -index 0 $rows]
puts [format "hold_buffers: %s, %d hold buffers, %d on timed setup paths" $level [llength $buffers] [llength $rows]]
foreach band $bands {
  puts [format "hold_buffers: setup slack below %3d ps through %d of them" $band $count($band)]
}

# the worst paths through them, each endpoint once, with the buffers on it
set shown {}
foreach row $rows {
  if {[llength $shown] == 8} {
    break
  }
  lassign $row slack name
  set path [lindex [find_timing_paths -through [get_pins $name/Y] -path_delay max] 0]
  set end [get_full_name [get_property $path endpoint]]
  if {$end in $shown} {
    continue
  }
  lappend shown $end
  set start [get_full_name [get_property $path startpoint]]
  set on_path 0
  set delay 0.0
  set previous 0.0
  foreach point [get_property $path points] {
    set arrival [get_property $point arrival]
    set point_pin [get_full_name [get_property $point pin]]
    if {[string match hold*/Y $point_pin]} {
      incr on_path
      set delay [expr {$delay + $arrival - $previous}]
    }
    set previous $arrival
  }
  puts [format "hold_buffers: %7.1f ps  %-14s %s -> %s, %d hold buffers on the path, %.1f ps in their arcs" \
    $slack $name $start $end $on_path $delay]
}
