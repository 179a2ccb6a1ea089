# ---------------------------------------------------------------------------
# flat_timing_input_clock_late.tcl : lookup input register clocked late
# ---------------------------------------------------------------------------
# The leaf clock buffer of one west-column input register is 150 ps slower,
# so the registers on it must miss hold on their paths from the lkp_req_*
# ports.

set register [lindex [get_cells u_iface.in_pn_q*] 0]
set clock_net [get_nets -of_objects [get_pins -of_objects $register -filter "is_clock"]]
set buffer [get_cells -of_objects [get_pins -of_objects $clock_net -filter "direction == output && is_hierarchical == 0"]]
set_assigned_delay -cell -from [get_pins -of_objects $buffer -filter "direction == input"] \
  -to [get_pins -of_objects $buffer -filter "direction == output"] 150
