# ---------------------------------------------------------------------------
# final.tcl : fill, last checks and the hand-off database
# ---------------------------------------------------------------------------

set block [ord::get_db_block]
set reports $::env(BUILD_DIR)/reports

# ===========================================================================
# Fill
# ===========================================================================

# Plain fillers only: decap cells placed after routing can break spacing to
# the wires. Each gap takes the flavour of its neighbours, and the one-site
# filler is needed for the last gaps.
set fillers {}
foreach flavour $::env(VT) {
  set tag [dict get {LVT L RVT R SLVT SL} $flavour]
  lappend fillers FILLER_ASAP7_75t_$tag FILLERxp5_ASAP7_75t_$tag
}
filler_placement $fillers
global_connect
check_placement -verbose

# Every site of every row must hold a cell, a tap or a filler.
set rows {}
foreach row [$block getRows] {
  set box [$row getBBox]
  set height [$box dy]
  dict set rows [$box yMin] [list [$box xMin] [$box xMax]]
}
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  for {set y [$box yMin]} {$y < [$box yMax]} {incr y $height} {
    if {[dict exists $rows $y]} {
      dict lappend rows $y [list [$box xMin] [$box xMax]]
    }
  }
}
set empty 0
dict for {y row} $rows {
  lassign $row x0 x1
  set at $x0
  foreach span [lsort -integer -index 0 [lrange $row 2 end]] {
    lassign $span start end
    if {$start > $at} {
      incr empty [expr {$start - $at}]
    }
    set at [expr {max($at, $end)}]
  }
  if {$x1 > $at} {
    incr empty [expr {$x1 - $at}]
  }
}
if {$empty} {
  error [format "final: %.3f um of rows are left unfilled" [microns $empty]]
}
puts "final: [dict size $rows] rows filled"

# ===========================================================================
# Routing
# ===========================================================================

# The last detailed route, in the ECO stage, must have left no violation.
set ::stage_drc [drc_markers $reports/eco.drc]
if {$::stage_drc} {
  error "final: $::stage_drc router violations are left, see $reports/eco.drc"
}
