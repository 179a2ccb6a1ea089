# ---------------------------------------------------------------------------
# release_pins.tcl : signal pins of the release's top floorplan, as a list
# ---------------------------------------------------------------------------

# A speed grade's top places every signal pin where the release's top
# floorplan has it. This reads that floorplan's database and writes one
# line a signal port: name, layer, centre x and y, width and height, in um.
# It stops on a port that is not placed as one pin of one rectangle, since
# the grade's floorplan could not copy it.

read_db $::env(PIN_DB)
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set lines {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  set name  [$bterm getName]
  set bpins [$bterm getBPins]
  if {[llength $bpins] != 1} {
    error "release_pins: $name has [llength $bpins] pins"
  }
  set bpin [lindex $bpins 0]
  if {[$bpin getPlacementStatus] ni {PLACED FIRM LOCKED}} {
    error "release_pins: $name is [$bpin getPlacementStatus]"
  }
  set boxes [$bpin getBoxes]
  if {[llength $boxes] != 1} {
    error "release_pins: $name has [llength $boxes] rectangles"
  }
  set box [lindex $boxes 0]
  lappend lines [list $name [[$box getTechLayer] getName] \
    [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}] \
    [expr {([$box xMax] - [$box xMin]) / double($dbu)}] [expr {([$box yMax] - [$box yMin]) / double($dbu)}]]
}
if {[llength $lines] == 0} {
  error "release_pins: no signal pin in $::env(PIN_DB)"
}
set out [open $::env(PIN_LIST).part w]
puts $out [join [lsort -index 0 $lines] "\n"]
close $out
file rename -force $::env(PIN_LIST).part $::env(PIN_LIST)
puts "release_pins: [llength $lines] signal pins from $::env(PIN_DB)"
