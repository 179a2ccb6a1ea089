# ---------------------------------------------------------------------------
# check_floorplan_kc_slice_bank_moved.tcl : a bank moved away from the lookup
# ---------------------------------------------------------------------------
# u_bank0 moves 4 um further west, so that the middle channel beside it
# grows past 12 um. The check must fail on the channels.

set block [ord::get_db_block]
set inst [$block findInst u_bank0]
$inst setPlacementStatus PLACED
lassign [$inst getLocation] x y
$inst setLocation [expr {$x - 4000}] $y
