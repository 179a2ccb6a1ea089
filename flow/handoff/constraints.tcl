# ---------------------------------------------------------------------------
# constraints.tcl : mode constraints of a built level, resolved
# ---------------------------------------------------------------------------

set level  $::env(LEVEL)
set mode   $::env(MODE)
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

# The partitions stay without timing here. The budgets count from the top's
# own registers in any case, and case analysis would otherwise stop at
# inputs of models that cannot show what it holds inside them.
foreach library $::env(LIBS) {
  read_liberty $library
}
read_db $source/final.odb
set_kit_wires
read_spef $source/final.spef

# The mode as sign-off holds it, with the port budgets counted from the
# register nearest the mean clock arrival of the built tree at the slow
# corner. The timer writes it back without the helpers that the SDC calls.
set ::clock_tree_built 1
set ::env(SIGNOFF_MODE) $mode
read_sdc $::env(SDC)

file mkdir $out/sdc
write_sdc -no_timestamp -digits 4 $out/sdc/$level.$mode.sdc.part
file rename -force $out/sdc/$level.$mode.sdc.part $out/sdc/$level.$mode.sdc
puts "handoff constraints: $level $mode from $source/final.odb"
