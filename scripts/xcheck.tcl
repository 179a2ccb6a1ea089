# ---------------------------------------------------------------------------
# xcheck.tcl : unknown control outputs after reset, from the bench log
# ---------------------------------------------------------------------------
# tclsh scripts/xcheck.tcl LEVEL LOG

lassign $argv level log
source scripts/pending.tcl

set controls {
  kc_slice  {lkp_rsp_valid lkp_rsp_hit lkp_rsp_drop lkp_ready ring_out_valid}
  kc_bank   {res_valid res_code sweeping}
  kc_lookup {rsp_valid rsp_hit rsp_drop wb_valid prb_valid pro_valid err_tag err_counter err_corrected}
}

set in [open $log]
set text [read $in]
close $in
if {![regexp -line "^XCHECK done $level (\\d+)$" $text -> cycles]} {
  error "xcheck: the $level bench did not finish, see $log"
}

foreach output [dict get $controls $level] {
  if {![regexp -line "^XCHECK $level $output (\\d+) (-?\\d+)$" $text -> unknown first]} {
    verdict $level $output 0 "not sampled by the bench"
    continue
  }
  set result [expr {$unknown ? "unknown in $unknown of $cycles cycles after reset, first in cycle $first" : "known in all $cycles cycles after reset"}]
  verdict $level $output [expr {$unknown == 0}] $result
}
finish "xcheck $level"
