# ---------------------------------------------------------------------------
# final.tcl : top fill, last checks and drop estimate
# ---------------------------------------------------------------------------

set block [ord::get_db_block]
set reports $::env(BUILD_DIR)/reports

# ===========================================================================
# Fill
# ===========================================================================

fill_rows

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
