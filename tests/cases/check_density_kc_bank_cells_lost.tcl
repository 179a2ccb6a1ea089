# ---------------------------------------------------------------------------
# check_density_kc_bank_cells_lost.tcl : a tenth of the cells removed
# ---------------------------------------------------------------------------
# Every tenth standard cell is removed, so the bank's density falls well
# below the plan's and the check must fail on it.

set count 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] isBlock]} continue
  if {[incr count] % 10 == 0} {
    odb::dbInst_destroy $inst
  }
}
