# ---------------------------------------------------------------------------
# place.tcl : top repair and detailed placement, port buffers fenced
# ---------------------------------------------------------------------------

set_dont_use $::env(DONT_USE)
set block [ord::get_db_block]
estimate_parasitics -placement

# port buffers and electrical repair
buffer_ports

# Every signal port but the clocks keeps its own buffer. Setup repair would
# otherwise take a few of them out and hang the port on logic, which
# sign-off fails.
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net ne "NULL" && [$net getSigType] eq "SIGNAL" && [$bterm getName] ni $::level_clocks} {
    $net setDoNotTouch 1
  }
}

# The lookup port buffers join their registers in the west column. Left
# outside it, each of the 150 port nets crosses the column's edge twice at
# the mouth of the middle channel, which overflows there.
set column [$block findRegion west_column]
set fenced 0
foreach bterm [$block getBTerms] {
  if {![string match lkp_* [$bterm getName]]} continue
  foreach iterm [[$bterm getNet] getITerms] {
    set inst [$iterm getInst]
    if {[string match BUF* [[$inst getMaster] getName]] && [$inst getRegion] eq "NULL"} {
      $column addInst $inst
      incr fenced
    }
  }
}
puts "place: $fenced lookup port buffers fenced into the west column"

repair_design
detailed_placement

# setup repair at the slow corner, clocks ideal
estimate_parasitics -placement
repair_timing -setup
detailed_placement
optimize_mirroring
check_placement -verbose
