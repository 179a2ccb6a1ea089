# ---------------------------------------------------------------------------
# eco_count_kc_bank_moved.tcl : a change that moves a hundred base cells
# ---------------------------------------------------------------------------
# A hundred flip-flops of the edited layout move one site east, which with
# the change's own cells passes 1% of the bank's placed instances, so the
# count must fail.

set site [[[lindex [$eco getRows] 0] getSite] getWidth]
set shifted 0
foreach inst [$eco getInsts] {
  if {$shifted == 100} break
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  lassign [$inst getLocation] x y
  $inst setLocation [expr {$x + $site}] $y
  incr shifted
}
