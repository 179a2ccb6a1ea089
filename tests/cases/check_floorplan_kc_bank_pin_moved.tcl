# ---------------------------------------------------------------------------
# check_floorplan_kc_bank_pin_moved.tcl : a result pin on the command edge
# ---------------------------------------------------------------------------
# res_valid leaves the result edge for the top edge, on M4. The check must
# fail on its side and its layer.

source tests/cases/pin_edit.tcl
set die [[ord::get_db_block] getDieArea]
set x [expr {([$die xMin] + [$die xMax]) / 2}]
replace_pin res_valid M4 $x [expr {[$die yMax] - 48}] [expr {$x + 24}] [$die yMax]
