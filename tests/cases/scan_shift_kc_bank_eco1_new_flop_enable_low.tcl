# ---------------------------------------------------------------------------
# scan_shift_kc_bank_eco1_new_flop_enable_low.tcl : new register never shifts
# ---------------------------------------------------------------------------
# The scan enable of the flag register s6_flag_miss[1] of ECO 1 is tied
# low, so it loads its functional input while the chain shifts. The chain
# still traces whole with the register in its place, and only the
# simulation can find its bit lost.

if {$module ne "kc_bank"} return

set register {s6_flag_miss[1]$_DFF_P_}
set start [string first "\\$register " $text]
if {$start < 0} {
  error "no register $register in the $module netlist"
}
set end [string first ";" $text $start]
regsub {\.SE\([^)]*\)} [string range $text $start $end] {.SE(1'b0)} block
set text [string replace $text $start $end $block]
