# ---------------------------------------------------------------------------
# scan_shift_kc_bank_enable_low.tcl : one scan flip-flop never shifts
# ---------------------------------------------------------------------------
# The scan enable of the first scan flip-flop in the netlist is tied low, so
# it loads its functional input while the chain shifts. Its scan input stays
# connected, so the chain still traces whole, and only the simulation can
# find the pattern lost.

if {![regsub {(\n\s*SDFH\w+\s+[^;]*?\.SE\()[^)]*\)} $text {\11'b0)} text]} {
  error "no scan flip-flop found to edit"
}
