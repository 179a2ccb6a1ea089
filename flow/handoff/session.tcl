# ---------------------------------------------------------------------------
# session.tcl : settings, libraries and layout of a built level
# ---------------------------------------------------------------------------

set level  $::env(LEVEL)
set source $::env(SOURCE_DIR)
set out    $::env(OUT_DIR)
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

foreach library $::env(LIBS) {
  read_liberty $library
}
read_db $source/final.odb
set_kit_wires
