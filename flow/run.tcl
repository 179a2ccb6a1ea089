# ---------------------------------------------------------------------------
# run.tcl : stage driver for every level
# ---------------------------------------------------------------------------

set level $::env(LEVEL)
set stage $::env(STAGE)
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

if {$stage eq "floorplan"} {
  load_netlist
} else {
  load_stage $::env(PREVIOUS)
}

puts "run: $level $stage from $::env(STAGE_SCRIPT)"
source $::env(STAGE_SCRIPT)

check_stage $stage
save_stage $stage
report_stage $stage
