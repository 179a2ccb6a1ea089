# ---------------------------------------------------------------------------
# check_floorplan_kc_slice_lookup_pin_south.tcl : a lookup pin on the ring edge
# ---------------------------------------------------------------------------
# lkp_ready leaves the west edge for the south edge, on M4. The check must
# fail on its side and its layer.

source tests/cases/pin_edit.tcl
set die [[ord::get_db_block] getDieArea]
set x [expr {([$die xMin] + [$die xMax]) / 3}]
replace_pin lkp_ready M4 $x [$die yMin] [expr {$x + 24}] [expr {[$die yMin] + 84}]
