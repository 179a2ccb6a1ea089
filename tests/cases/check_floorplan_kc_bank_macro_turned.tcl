# ---------------------------------------------------------------------------
# check_floorplan_kc_bank_macro_turned.tcl : macros turned off their plan
# ---------------------------------------------------------------------------
# The west tag macro is mirrored back in place, so its pins face the core
# edge, and the east counter macro is turned upside down in place. The check
# must fail on the pin gap and on the orientation.

proc turn_in_place {inst orient} {
  set before [$inst getBBox]
  set x [$before xMin]
  set y [$before yMin]
  $inst setPlacementStatus PLACED
  $inst setOrient $orient
  set after [$inst getBBox]
  lassign [$inst getLocation] origin_x origin_y
  $inst setLocation [expr {$origin_x + $x - [$after xMin]}] [expr {$origin_y + $y - [$after yMin]}]
}

turn_in_place [lindex [macro_insts fakeram7_128x64] 0] R0
turn_in_place [lindex [macro_insts fakeregfile_128x64] end] R180
