# ---------------------------------------------------------------------------
# final.tcl : top fill, last checks and drop estimate
# ---------------------------------------------------------------------------

set block [ord::get_db_block]
set reports $::env(BUILD_DIR)/reports

# ===========================================================================
# Fill
# ===========================================================================

# Plain fillers only, as in the partitions, each gap in its neighbours'
# flavour.
set fillers {}
foreach flavour $::env(VT) {
  set tag [dict get {LVT L RVT R SLVT SL} $flavour]
  lappend fillers FILLER_ASAP7_75t_$tag FILLERxp5_ASAP7_75t_$tag
}
filler_placement $fillers
global_connect
check_placement -verbose

# Every site of every row must hold a cell. The top's rows stop at the
# partitions' halos, so several pieces share one height and each piece is
# checked on its own.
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
set empty 0
dict for {y row} $pieces {
  set covered [expr {[dict exists $spans $y] ? [lsort -integer -index 0 [dict get $spans $y]] : {}}]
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

# ===========================================================================
# Routing
# ===========================================================================

# The last detailed route, in the ECO stage, must have left no violation.
set ::stage_drc [drc_markers $reports/eco.drc]
if {$::stage_drc} {
  error "final: $::stage_drc router violations are left, see $reports/eco.drc"
}

# ===========================================================================
# Drop estimate
# ===========================================================================

# The platform gives M8 and M9 no resistance, which stops the drop
# analysis. They take the extraction rules' values.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

# Sources at the bumps, each as large as its pad. The partitions draw the
# specified macro power, the top's own cells their estimate.
dict for {name power} $::level_block_power {
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $name} {
      set_pdnsim_inst_power -inst [$inst getName] -power $power -corner slow
    }
  }
}
set die [$block getDieArea]
set width [microns [$die xMax]]
set height [microns [$die yMax]]
set out [open $reports/final.ir w]
dict for {net first} $::level_bumps {
  lassign $first x0 y0
  set volts [open $::env(BUILD_DIR)/bumps_$net.vsrc w]
  for {set x $x0} {$x < $width} {set x [expr {$x + $::level_bump_pitch}]} {
    for {set y $y0} {$y < $height} {set y [expr {$y + $::level_bump_pitch}]} {
      puts $volts [format "%.3f, %.3f, %.1f, 0.63" $x $y $::level_bump_pad]
    }
  }
  close $volts
  with_output_to_variable drop {
    analyze_power_grid -net $net -corner slow -vsrc $::env(BUILD_DIR)/bumps_$net.vsrc
  }
  puts $drop
  puts $out "$net\n$drop"
}
close $out
