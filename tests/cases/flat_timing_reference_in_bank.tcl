# ---------------------------------------------------------------------------
# flat_timing_reference_in_bank.tcl : port delay counted from a bank register
# ---------------------------------------------------------------------------
# One more input delay of lkp_req_valid counts from a register of u_bank1,
# as the flat session did before the partitions' clocks were held off, so
# the port reference must fail.

foreach pin [all_registers -clock_pins -edge_triggered] {
  if {[string match u_bank1/* [get_full_name $pin]]} {
    set bank_pin $pin
    break
  }
}
set_input_delay 540 -max -add_delay -clock clk -reference_pin $bank_pin [get_ports lkp_req_valid]
