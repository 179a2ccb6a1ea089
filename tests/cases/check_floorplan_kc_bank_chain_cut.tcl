# ---------------------------------------------------------------------------
# check_floorplan_kc_bank_chain_cut.tcl : a scan chain cut in two
# ---------------------------------------------------------------------------
# The scan input of one flip-flop on chain 2 is left open. The check must
# find the chain broken and the flip-flops behind it off every chain.

set block [ord::get_db_block]
set net [[$block findBTerm "scan_in\[2\]"] getNet]
for {set hop 0} {$hop < 100} {incr hop} {
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getName] eq "SI"} {
      set flop [$iterm getInst]
    }
  }
  set net [[$flop findITerm QN] getNet]
}
[$flop findITerm SI] disconnect
