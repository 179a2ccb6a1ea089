# ---------------------------------------------------------------------------
# views.tcl : abstract and timing view of a built level, one corner
# ---------------------------------------------------------------------------

# One corner a session, because with several loaded every view gets the
# slow corner's clock to output. LIBS holds the cells, macros and the
# partitions of this revision at that corner.
set corner $::env(CORNER)
set work   $::env(WORK_DIR)
source flow/handoff/session.tcl
read_spef $source/final.spef

# The chip times its own drivers into the block, so the model is written
# from a copy of the SDC without driving cells.
set sdc [open $::env(SDC)]
set copy [open $work/views_$corner.sdc w]
foreach line [split [read $sdc] "\n"] {
  if {![regexp {^\s*set_driving_cell\M} $line]} {
    puts $copy $line
  }
}
close $sdc
close $copy

set ::clock_tree_built 1
read_sdc $work/views_$corner.sdc

file mkdir $out/lib $out/lef
# The outputs' tables are set to the sign-off timer's figures afterwards
# (flow/views/output_timing.tcl), from this model.
write_timing_model -library_name ${level}_$corner $work/${level}_$corner.model.part
file rename -force $work/${level}_$corner.model.part $work/${level}_$corner.model.lib

# The chip routes no signal across the block, so every layer that the
# block uses is closed over all of it.
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $out/lef/$level.lef.part
  file rename -force $out/lef/$level.lef.part $out/lef/$level.lef
}
puts "handoff views: $level $corner from $source/final.odb"
