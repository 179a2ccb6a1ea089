# ---------------------------------------------------------------------------
# targets_lookup_moved.tcl : lookup/replay partition moved east
# ---------------------------------------------------------------------------
# The partition moves 3 um east, which widens the channel on its west side
# past the 12 um limit, so the channel target must fail.

set lookup [$block(kc_slice) findInst u_lookup]
lassign [$lookup getLocation] x y
$lookup setPlacementStatus PLACED
$lookup setLocation [expr {$x + 3 * $dbu}] $y
