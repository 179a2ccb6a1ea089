# ---------------------------------------------------------------------------
# pin_edit.tcl : helper of the floorplan check's bad cases
# ---------------------------------------------------------------------------

# Replaces every pin of port NAME by one rectangle on LAYER, given in
# database units, placed.
proc replace_pin {name layer x0 y0 x1 y1} {
  set bterm [[ord::get_db_block] findBTerm $name]
  foreach bpin [$bterm getBPins] {
    odb::dbBPin_destroy $bpin
  }
  set bpin [odb::dbBPin_create $bterm]
  odb::dbBox_create $bpin [[ord::get_db_tech] findLayer $layer] $x0 $y0 $x1 $y1
  $bpin setPlacementStatus PLACED
}
