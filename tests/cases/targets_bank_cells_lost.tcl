# ---------------------------------------------------------------------------
# targets_bank_cells_lost.tcl : a third of the key bank's cells gone
# ---------------------------------------------------------------------------
# 2,500 of the bank's counted cells are removed, as if synthesis had swept
# their logic away. The four copies then lose 10,000 placed instances, far
# outside the planned size, and the instance target must fail.

set removed 0
foreach inst [$block(kc_bank) getInsts] {
  set master [$inst getMaster]
  if {$removed == 2500} break
  if {[$master isBlock] || [regexp {^(FILLER|DECAP|TAPCELL)} [$master getName]]} continue
  odb::dbInst_destroy $inst
  incr removed
}
set count(kc_bank) [census $block(kc_bank)]
