# ---------------------------------------------------------------------------
# flat_timing_late_bank.tcl : one bank copy clocked far too late
# ---------------------------------------------------------------------------
# A 400 ps delay in the first clock cell of u_bank1 stands for a bank tree
# that the top did not allow for. Paths into and out of that copy must then
# miss setup or hold, and the check must fail.

set root_input [lindex [get_pins -of_objects [get_nets u_bank1/clk] -filter "direction == input && is_hierarchical == 0"] 0]
set root_output [get_pins -of_objects [get_cells -of_objects $root_input] -filter "direction == output"]
set_assigned_delay -cell -from $root_input -to $root_output 400
