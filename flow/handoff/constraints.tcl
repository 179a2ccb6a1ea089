# ---------------------------------------------------------------------------
# constraints.tcl : mode constraints of a built level, resolved
# ---------------------------------------------------------------------------

# The partitions stay without timing here. The budgets count from the top's
# own registers in any case, and case analysis would otherwise stop at
# inputs of models that cannot show what it holds inside them.
set mode $::env(MODE)
source flow/handoff/session.tcl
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
