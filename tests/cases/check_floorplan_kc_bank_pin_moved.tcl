# ---------------------------------------------------------------------------
# check_floorplan_kc_bank_pin_moved.tcl : a result pin on the command edge
# ---------------------------------------------------------------------------
# res_valid leaves the result edge for the top edge, on M4. The check must
# fail on its side and its layer.

set block [ord::get_db_block]
set bterm [$block findBTerm res_valid]
foreach bpin [$bterm getBPins] {
  odb::dbBPin_destroy $bpin
}
set die [$block getDieArea]
set layer [[ord::get_db_tech] findLayer M4]
set bpin [odb::dbBPin_create $bterm]
set x [expr {([$die xMin] + [$die xMax]) / 2}]
odb::dbBox_create $bpin $layer $x [expr {[$die yMax] - 48}] [expr {$x + 24}] [$die yMax]
$bpin setPlacementStatus PLACED
