# ---------------------------------------------------------------------------
# stage_slack.tcl : endpoint slacks of a stage's layout, for run records
# ---------------------------------------------------------------------------
# Run by the router in a stage's settings (make LEVEL-classes). Writes the
# worst setup and hold slack of every endpoint, with its startpoint, in the
# sign-off timer's fact format, so that class_slack.py reads both alike.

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

load_stage $stage
if {[file exists $::env(BUILD_DIR)/$stage.spef]} {
  read_spef $::env(BUILD_DIR)/$stage.spef
} else {
  estimate_parasitics -placement
}

# times in ps in the design, in ns in the file
set out [open $::env(BUILD_DIR)/reports/$stage.slack w]
foreach side {max min} {
  set ends [find_timing_paths -path_delay $side -group_path_count 100000 -endpoint_path_count 1]
  if {[llength $ends] == 0} {
    error "stage_slack: no $side paths in $level $stage"
  }
  foreach end $ends {
    puts $out [join [list slack $side $stage 0 [expr {[get_property $end slack] / 1000.0}] \
      [get_full_name [get_property $end endpoint]] [get_full_name [get_property $end startpoint]]] "\t"]
  }
}
close $out
puts "stage_slack: $level $stage, [llength $ends] hold endpoints written"
