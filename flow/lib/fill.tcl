# ---------------------------------------------------------------------------
# fill.tcl : row fill and its coverage check
# ---------------------------------------------------------------------------

# Plain fillers only: decap cells placed after routing can break spacing to
# the wires. Each gap takes the flavour of its neighbours, and the one-site
# filler is needed for the last gaps. Rows stop at macros and partitions, so
# several row pieces share one height, and each piece is checked on its own.
proc fill_rows {} {
  set block [ord::get_db_block]
  set fillers {}
  foreach flavour $::env(VT) {
    set tag [dict get {LVT L RVT R SLVT SL} $flavour]
    lappend fillers FILLER_ASAP7_75t_$tag FILLERxp5_ASAP7_75t_$tag
  }
  filler_placement $fillers
  global_connect
  check_placement -verbose

  # row pieces and the cells over each height
  set pieces {}
  foreach row [$block getRows] {
    set box [$row getBBox]
    dict lappend pieces [$box yMin] [list [$box xMin] [$box xMax]]
  }
  set spans {}
  foreach inst [$block getInsts] {
    set box [$inst getBBox]
    foreach y [dict keys $pieces] {
      if {$y >= [$box yMin] && $y < [$box yMax]} {
        dict lappend spans $y [list [$box xMin] [$box xMax]]
      }
    }
  }

  # uncovered length of every piece
  set empty 0
  dict for {y row} $pieces {
    set covered {}
    if {[dict exists $spans $y]} {
      set covered [lsort -integer -index 0 [dict get $spans $y]]
    }
    foreach piece $row {
      lassign $piece x0 x1
      set at $x0
      foreach span $covered {
        lassign $span start end
        if {$end <= $at || $start >= $x1} continue
        if {$start > $at} {
          incr empty [expr {$start - $at}]
        }
        set at [expr {max($at, $end)}]
      }
      if {$x1 > $at} {
        incr empty [expr {$x1 - $at}]
      }
    }
  }
  if {$empty} {
    error [format "final: %.3f um of rows are left unfilled" [microns $empty]]
  }
  puts "final: [llength [$block getRows]] row pieces filled"
}
