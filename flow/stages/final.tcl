# ---------------------------------------------------------------------------
# final.tcl : fill, last checks and the hand-off database
# ---------------------------------------------------------------------------

set block [ord::get_db_block]
set reports $::env(BUILD_DIR)/reports

# ===========================================================================
# Fill
# ===========================================================================

fill_rows

# ===========================================================================
# Routing
# ===========================================================================

# The last detailed route, in the ECO stage, must have left no violation.
set ::stage_drc [drc_markers $reports/eco.drc]
if {$::stage_drc} {
  error "final: $::stage_drc router violations are left, see $reports/eco.drc"
}
