# ---------------------------------------------------------------------------
# parasitics.tcl : SPEF of a built level for every corner
# ---------------------------------------------------------------------------

set level  $::env(LEVEL)
set source $::env(SOURCE_DIR)
set out    $::env(OUT_DIR)
set_thread_count $::env(THREADS)

foreach library [lsort [glob flow/lib/*.tcl]] {
  source $library
}
source flow/$level/setup.tcl
if {[info exists ::env(PNR_HOOKS)] && $::env(PNR_HOOKS) ne ""} {
  source $::env(PNR_HOOKS)
}

# The kit's via resistances reach the extraction only once a corner is
# read, as in the final stage.
foreach library $::env(LIBS) {
  read_liberty $library
}
read_db $source/final.odb
set_kit_wires

# The kit has one set of extraction rules, so every corner's file holds the
# same parasitics, extracted as the final stage extracted them.
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
file mkdir $out/spef
foreach corner $::env(CORNERS) {
  write_spef $out/spef/${level}_$corner.spef.part
  file rename -force $out/spef/${level}_$corner.spef.part $out/spef/${level}_$corner.spef
}
puts "handoff parasitics: $level from $source/final.odb"
