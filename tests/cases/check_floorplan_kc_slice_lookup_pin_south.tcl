# ---------------------------------------------------------------------------
# check_floorplan_kc_slice_lookup_pin_south.tcl : a lookup pin on the ring edge
# ---------------------------------------------------------------------------
# lkp_ready leaves the west edge for the south edge, on M4. The check must
# fail on its side and its layer.

set block [ord::get_db_block]
set bterm [$block findBTerm lkp_ready]
foreach bpin [$bterm getBPins] {
  odb::dbBPin_destroy $bpin
}
set die [$block getDieArea]
set layer [[ord::get_db_tech] findLayer M4]
set bpin [odb::dbBPin_create $bterm]
set x [expr {([$die xMin] + [$die xMax]) / 3}]
odb::dbBox_create $bpin $layer $x [$die yMin] [expr {$x + 24}] [expr {[$die yMin] + 84}]
$bpin setPlacementStatus PLACED
