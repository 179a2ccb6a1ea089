# ---------------------------------------------------------------------------
# scan_shift_kc_bank_eco1_new_flop_off_chain.tcl : group register off its chain
# ---------------------------------------------------------------------------
# The group bit register s3_group of ECO 1 is taken off chain 1. The
# flip-flop behind it takes the chain from the one ahead, and its own scan
# input is tied low. The chain still traces and shifts whole, one flip-flop
# shorter, so the check must find the new register on no chain.

if {$module ne "kc_bank"} return

set register {s3_group$_DFF_P_}
set start [string first "\\$register " $text]
if {$start < 0} {
  error "no register $register in the $module netlist"
}
set block [string range $text $start [string first ";" $text $start]]
regexp {\.SI\(([^)]*)\)} $block -> scan_input
regexp {\.QN\(([^)]*)\)} $block -> scan_output

# the flip-flop behind takes the chain from the one ahead
set link ".SI($scan_output)"
set behind [string first $link $text]
if {$behind < 0} {
  error "no scan input on $scan_output behind $register"
}
set text [string replace $text $behind [expr {$behind + [string length $link] - 1}] ".SI($scan_input)"]

# own scan input tied low
set start [string first "\\$register " $text]
set end [string first ";" $text $start]
regsub {\.SI\([^)]*\)} [string range $text $start $end] {.SI(1'b0)} block
set text [string replace $text $start $end $block]
