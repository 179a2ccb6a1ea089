# ---------------------------------------------------------------------------
# common.tcl : routing and change count of an edited layout
# ---------------------------------------------------------------------------

# Nets whose pins changed are routed again from scratch, inside the
# incremental global route that the caller started. before: net name to
# its pins, as the caller's net_pins gives them. Returns the nets touched.
proc reroute_changed {before tag reports} {
  set touched 0
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    set name [$net getName]
    if {![dict exists $before $name] || [dict get $before $name] ne [net_pins $net]} {
      set wire [$net getWire]
      if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
      }
      incr touched
    }
  }
  puts "$tag: $touched nets routed again"
  global_route -end_incremental -congestion_report_file $reports/eco.congestion
  detailed_route -output_drc $reports/eco.drc -verbose 1
  set ::stage_drc [drc_markers $reports/eco.drc]
  puts "$tag: $::stage_drc violations after detailed routing"
  if {$::stage_drc} {
    error "$tag: $::stage_drc router violations are left, see $reports/eco.drc"
  }
  return $touched
}

# Cells added, removed, moved and resized against the base, fill aside,
# written to eco.count. base: cell name to its master, place and
# orientation, and anything after them.
proc count_changes {base level tag reports} {
  set counts {added 0 removed 0 moved 0 resized 0}
  set current {}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [[$inst getMaster] getName]
    if {[regexp {^(FILLER|DECAP)} $master]} continue
    set name [$inst getName]
    dict set current $name 1
    if {![dict exists $base $name]} {
      dict incr counts added
      continue
    }
    lassign [dict get $base $name] old x y orient
    if {$master ne $old} {
      dict incr counts resized
    }
    if {[list {*}[$inst getLocation] [$inst getOrient]] ne [list $x $y $orient]} {
      dict incr counts moved
    }
  }
  dict for {name -} $base {
    if {![dict exists $current $name]} {
      dict incr counts removed
    }
  }
  set out [open $reports/eco.count w]
  puts $out [format "%-10s %-10s added %d removed %d moved %d resized %d of %d base cells" $level $tag \
    {*}[dict values $counts] [dict size $base]]
  close $out
}
