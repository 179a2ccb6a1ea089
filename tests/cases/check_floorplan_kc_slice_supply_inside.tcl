# ---------------------------------------------------------------------------
# check_floorplan_kc_slice_supply_inside.tcl : a supply pin on M8 inside the die
# ---------------------------------------------------------------------------
# VDD gets a pin shape on an M8 strap in the middle of the die, where only
# the M9 straps may be pins. The check must fail on the supply pins.

set block [ord::get_db_block]
set bterm [$block findBTerm VDD]
set die [$block getDieArea]
set layer [[ord::get_db_tech] findLayer M8]
set bpin [odb::dbBPin_create $bterm]
set x [expr {([$die xMin] + [$die xMax]) / 2}]
set y [expr {([$die yMin] + [$die yMax]) / 2}]
odb::dbBox_create $bpin $layer $x $y [expr {$x + 1600}] [expr {$y + 1600}]
$bpin setPlacementStatus FIRM
