# ---------------------------------------------------------------------------
# eco_count.tcl : cells that a late change adds, removes or moves
# ---------------------------------------------------------------------------
# ECO_LEVEL=L ECO_BASE_DEF=B ECO_DEF=E [ECO_EDIT=X.tcl] openroad -exit scripts/eco_count.tcl
# ECO_EDIT is sourced once both layouts are read, to damage a run on purpose.

source scripts/pending.tcl

set level $::env(ECO_LEVEL)
set platform $::env(PLATFORM_DIR)
set limit 0.01

source flow/$level/setup.tcl

# Each layout in a database of its own, so that both stand side by side.
proc read_layout {def} {
  global platform
  set db [odb::dbDatabase_create]
  odb::read_lef $db $platform/lef/asap7_tech_1x_201209.lef
  foreach flavour {L R SL} {
    odb::read_lef $db $platform/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
  }
  foreach macro $::level_macros {
    odb::read_lef $db $platform/lef/$macro.lef
  }
  # a top places the abstracts of its partitions, built beside the base
  if {[info exists ::level_blocks]} {
    foreach partition $::level_blocks {
      odb::read_lef $db [file dirname [file dirname $::env(ECO_BASE_DEF)]]/$partition/$partition.lef
    }
  }
  set chip [odb::read_def [$db getTech] $def]
  if {$chip eq "NULL"} {
    error "eco_count: $def could not be read"
  }
  $chip getBlock
}

# Placed instances by name, with master, place and orientation, fill aside
# because the change fills its rows again.
proc placed_cells {block} {
  set cells {}
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[regexp {^(FILLER|DECAP)} $master]} continue
    dict set cells [$inst getName] [list $master {*}[$inst getLocation] [$inst getOrient]]
  }
  return $cells
}

set base [read_layout $::env(ECO_BASE_DEF)]
set eco [read_layout $::env(ECO_DEF)]
if {[info exists ::env(ECO_EDIT)] && $::env(ECO_EDIT) ne ""} {
  source $::env(ECO_EDIT)
}
set before [placed_cells $base]
set after [placed_cells $eco]

# ===========================================================================
# Count
# ===========================================================================

set added 0
set removed 0
set moved 0
set resized 0
dict for {name cell} $after {
  if {![dict exists $before $name]} {
    incr added
    continue
  }
  set old [dict get $before $name]
  if {[lindex $cell 0] ne [lindex $old 0]} {
    incr resized
  }
  if {[lrange $cell 1 end] ne [lrange $old 1 end]} {
    incr moved
  }
}
dict for {name cell} $before {
  if {![dict exists $after $name]} {
    incr removed
  }
}

# A cell counts once for each kind of change, so a moved and resized cell
# counts twice.
set changed [expr {$added + $removed + $moved + $resized}]
set allowed [expr {int($limit * [dict size $before])}]
figure $level eco_cells [format "added %d, removed %d, moved %d, resized %d" $added $removed $moved $resized]
verdict $level eco_changes [expr {$changed <= $allowed}] \
  [format "%d changes against %d placed instances of the base, at most %d (%.0f%%)" \
    $changed [dict size $before] $allowed [expr {100 * $limit}]]
finish eco_count
