# ---------------------------------------------------------------------------
# views.tcl : abstract and timing view of a partition, one corner
# ---------------------------------------------------------------------------

set level  $::env(LEVEL)
set corner $::env(CORNER)
set stage  $::env(VIEW_STAGE)
set out    $::env(BUILD_DIR)
set_thread_count $::env(THREADS)

foreach library [lsort [glob flow/lib/*.tcl]] {
  source $library
}
source flow/$level/setup.tcl
if {[info exists ::env(GRADE)] && $::env(GRADE) ne ""} {
  source flow/$::env(GRADE)/$level.tcl
}
if {[info exists ::env(PNR_HOOKS)] && $::env(PNR_HOOKS) ne ""} {
  source $::env(PNR_HOOKS)
}

# One corner a session, because with several loaded every view gets the
# slow corner's clock to output.
read_kit_liberty $corner
read_db $out/$stage.odb

# The views are timed from a copy of the SDC without its driving cells,
# because the timing model would otherwise count the driver into every arc
# and the top counts its own drivers again.
set source [open $::env(SDC)]
set copy [open $out/views_$corner.sdc w]
foreach line [split [read $source] "\n"] {
  if {![regexp {^\s*set_driving_cell\M} $line]} {
    puts $copy $line
  }
}
close $source
close $copy

# Behind a built tree the ports count from its mean arrival, and the model
# carries the tree's latency.
if {$stage in {cts route eco final}} {
  set ::clock_tree_built 1
}
read_sdc $out/views_$corner.sdc
set_kit_wires
if {[file exists $out/$stage.spef]} {
  read_spef $out/$stage.spef
} else {
  estimate_parasitics -placement
}

# The outputs' tables are set to the sign-off timer's figures afterwards
# (flow/views/output_timing.tcl), from this model.
write_timing_model -library_name ${level}_$corner $out/${level}_$corner.model.part
file rename -force $out/${level}_$corner.model.part $out/${level}_$corner.model.lib

# The top routes only on M7 over a partition, so every partition layer is
# closed over the whole block.
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $out/$level.lef.part
  file rename -force $out/$level.lef.part $out/$level.lef
}
puts "views: $level $corner from $stage"
