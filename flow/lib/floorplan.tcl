# ---------------------------------------------------------------------------
# floorplan.tcl : macro rows, sizes and pins found by query
# ---------------------------------------------------------------------------

proc microns {dbu} {
  expr {double($dbu) / [[ord::get_db_tech] getDbUnitsPerMicron]}
}

proc to_dbu {um} {
  expr {round($um * [[ord::get_db_tech] getDbUnitsPerMicron])}
}

# round up to a multiple of the step
proc snap_up {value step} {
  expr {ceil($value / $step - 1e-9) * $step}
}

# macro instances of the given masters, in name order
proc macro_insts {masters} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] in $masters} {
      lappend found $inst
    }
  }
  lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $found
}

proc master_size {inst} {
  set master [$inst getMaster]
  list [microns [$master getWidth]] [microns [$master getHeight]]
}

# Area of the standard cells once every flip-flop has its scan twin, in um2.
proc scan_cell_area {} {
  set db [ord::get_db]
  set area 0.0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} continue
    if {[regexp {^DFFHQNx([123])_ASAP7_75t_(L|R|SL)$} [$master getName] -> size flavour]} {
      set master [$db findMaster SDFHx${size}_ASAP7_75t_$flavour]
    }
    set area [expr {$area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
  }
  return $area
}

# Ports of one edge, grouped in the order given, on that edge's layer.
# patterns: glob patterns of port names, in order along the edge. A port
# goes with the first pattern that matches it. span: begin-end of the edge
# in microns, or * for all of it.
proc pin_group {edge patterns {span *}} {
  set names {}
  foreach pattern $patterns {
    set matched [lsort -dictionary [lmap bterm [[ord::get_db_block] getBTerms] {
      set name [$bterm getName]
      if {![string match $pattern $name] || $name in $names} continue
      set name
    }]]
    if {![llength $matched]} {
      error "pin_group: $pattern matches no port"
    }
    lappend names {*}$matched
  }
  set_io_pin_constraint -region $edge:$span -pin_names $names
  set_io_pin_constraint -group -order -pin_names $names
  return $names
}

# Area of the taps and end caps that tapcell will place, in um2: two end caps
# on every row segment that macros and their halos leave, and a tap every
# distance along it. blocks: {x0 y0 x1 y1} of each macro in core coordinates.
proc tap_area {width height blocks halo distance tap_width} {
  lassign $halo halo_x halo_y
  set row 0.27
  set count 0
  for {set y 0.0} {$y + $row <= $height + 1e-6} {set y [expr {$y + $row}]} {
    set cuts {}
    foreach block $blocks {
      lassign $block x0 y0 x1 y1
      if {$y + $row > $y0 - $halo_y && $y < $y1 + $halo_y} {
        lappend cuts [list [expr {$x0 - $halo_x}] [expr {$x1 + $halo_x}]]
      }
    }
    set start 0.0
    foreach cut [lsort -real -index 0 $cuts] {
      lassign $cut x0 x1
      if {$x0 - $start > 2 * $tap_width} {
        incr count [expr {2 + int(($x0 - $start) / $distance)}]
      }
      set start [expr {max($start, $x1)}]
    }
    if {$width - $start > 2 * $tap_width} {
      incr count [expr {2 + int(($width - $start) / $distance)}]
    }
  }
  expr {$count * $tap_width * $row}
}
