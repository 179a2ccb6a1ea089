# ---------------------------------------------------------------------------
# parasitics.tcl : SPEF of a built level for every corner
# ---------------------------------------------------------------------------

# The kit's via resistances reach the extraction only once a corner is
# read, as in the final stage.
source flow/handoff/session.tcl

# The kit has one set of extraction rules, so every corner's file holds the
# same parasitics, extracted as the final stage extracted them.
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
file mkdir $out/spef
foreach corner $::env(CORNERS) {
  write_spef $out/spef/${level}_$corner.spef.part
  file rename -force $out/spef/${level}_$corner.spef.part $out/spef/${level}_$corner.spef
}
puts "handoff parasitics: $level from $source/final.odb"
