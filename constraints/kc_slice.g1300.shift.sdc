# ---------------------------------------------------------------------------
# kc_slice.g1300.shift.sdc : top-level constraints, scan shift mode, 1.3 GHz grade
# ---------------------------------------------------------------------------
# Times in ps, capacitance in fF.

# ===========================================================================
# Clocks
# ===========================================================================

set period 10000
create_clock -name clk      -period $period [get_ports clk]
create_clock -name ring_clk -period $period [get_ports ring_clk]
set_clock_uncertainty -setup 25 [get_clocks {clk ring_clk}]
set_clock_uncertainty -hold 10  [get_clocks {clk ring_clk}]

# ===========================================================================
# Derates
# ===========================================================================

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# The bank macros have a typical view only, so they get twice the cells' derate.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeram7_128x64 */fakeregfile_128x64}]
set_timing_derate -late  1.10 -cell_delay [get_lib_cells {*/fakeram7_128x64 */fakeregfile_128x64}]

# ===========================================================================
# Test mode
# ===========================================================================

# Shift: every scan flip-flop takes its scan input, the clock gates are open
# and the reset synchronisers are bypassed.
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]

# ===========================================================================
# Drivers and loads
# ===========================================================================

set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival clk]
set ring_outside [at_mean_arrival ring_clk]

# ===========================================================================
# Ports
# ===========================================================================

# The scan ports take 40% of the shift cycle outside. Every other port keeps
# its functional place with 30%. Chain 26 and the ring ports shift on
# ring_clk.
set port_share [expr {0.30 * $period}]
set scan_share [expr {0.40 * $period}]
set core_scan_in  {}
set core_scan_out {}
for {set chain 0} {$chain < 26} {incr chain} {
  lappend core_scan_in  "scan_in\[$chain\]"
  lappend core_scan_out "scan_out\[$chain\]"
}
set core_inputs  [get_ports {lkp_req_* rst_n}]
set core_outputs [get_ports {lkp_rsp_* lkp_ready}]
set ring_inputs  [get_ports {ring_in_* ring_rst_n}]
set ring_outputs [get_ports {ring_out_*}]
set_input_delay  {*}$core_outside -max $port_share $core_inputs
set_input_delay  {*}$core_outside -min 0 $core_inputs
set_output_delay {*}$core_outside -max $port_share $core_outputs
set_output_delay {*}$core_outside -min 0 $core_outputs
set_input_delay  {*}$ring_outside -max $port_share $ring_inputs
set_input_delay  {*}$ring_outside -min 0 $ring_inputs
set_output_delay {*}$ring_outside -max $port_share $ring_outputs
set_output_delay {*}$ring_outside -min 0 $ring_outputs

set_input_delay  {*}$core_outside -max $scan_share [get_ports $core_scan_in]
set_input_delay  {*}$core_outside -min 0 [get_ports $core_scan_in]
set_output_delay {*}$core_outside -max $scan_share [get_ports $core_scan_out]
set_output_delay {*}$core_outside -min 0 [get_ports $core_scan_out]
set_input_delay  {*}$ring_outside -max $scan_share [get_ports {scan_in[26]}]
set_input_delay  {*}$ring_outside -min 0 [get_ports {scan_in[26]}]
set_output_delay {*}$ring_outside -max $scan_share [get_ports {scan_out[26]}]
set_output_delay {*}$ring_outside -min 0 [get_ports {scan_out[26]}]

# ===========================================================================
# Exceptions
# ===========================================================================

# The two clocks stay unrelated while shifting, and every chain keeps to one
# of them, so crossings are bounded as in the functional mode.
set_max_delay -ignore_clock_latency 769.2 -from [get_clocks ring_clk] -to [get_clocks clk]
set_max_delay -ignore_clock_latency 769.2 -from [get_clocks clk] -to [get_clocks ring_clk]
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]

