# ---------------------------------------------------------------------------
# flat_timing_bank_clock_stopped.tcl : no clock reaches one bank copy
# ---------------------------------------------------------------------------
# The clock of u_bank2 is held at 0 where it enters the partition, so every
# register and macro of that copy is unclocked and the check must fail.

set_case_analysis 0 [get_pins -of_objects [get_nets u_bank2/clk] -filter "direction == input && is_hierarchical == 0"]
