# ---------------------------------------------------------------------------
# save.tcl : writing a stage's database, DEF and netlist
# ---------------------------------------------------------------------------

# Each file is written under a temporary name and moved, so a stage that
# stops midway leaves no file that looks current.
proc save_stage {stage} {
  set base $::env(BUILD_DIR)/$stage
  write_def $base.def.part
  if {$stage in {gplace place cts route final}} {
    write_verilog $base.v.part
    file rename -force $base.v.part $base.v
  }
  file rename -force $base.def.part $base.def
  write_db $base.odb.part
  file rename -force $base.odb.part $base.odb
}
