# ---------------------------------------------------------------------------
# kc_slice.g1300.func.sdc : top-level constraints, functional mode, 1.3 GHz grade
# ---------------------------------------------------------------------------
# Times in ps, capacitance in fF.

# ===========================================================================
# Clocks
# ===========================================================================

set period      769.2
set ring_period 4000
create_clock -name clk      -period $period      [get_ports clk]
create_clock -name ring_clk -period $ring_period [get_ports ring_clk]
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

# Sign-off holds scan enable and test mode off in this mode and on in the
# shift mode, so their own paths are never timed there. The flow leaves them
# free, so that shift paths and the reset bypass get their hold repair, but
# drops their setup at the functional clock, which would only size a scan
# enable tree for the core clock.
if {[info exists ::env(SIGNOFF_MODE)] || [info exists ::SIGNOFF_MODE]} {
  set_case_analysis 0 [get_ports scan_en]
  set_case_analysis 0 [get_ports test_mode]
} else {
  set_false_path -setup -from [get_ports {scan_en test_mode}]
}

# ===========================================================================
# Drivers and loads
# ===========================================================================

set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival clk]
set ring_outside [at_mean_arrival ring_clk]

# ===========================================================================
# Lookup interface, west edge (clk)
# ===========================================================================

# The decrypt pipeline uses 500 ps of each cycle. The budget counts from the
# mean clock arrival at the top's registers, so the tree's insertion delay is
# not charged to the 244 ps left here: the chip balances the pipeline's clock
# to that mean, and the west-column registers stay within the port skew of
# it on their own balanced branch, not an early one.
set lookup_budget 500
set requests  [get_ports {lkp_req_*}]
set responses [get_ports {lkp_rsp_* lkp_ready}]
set_input_delay  {*}$core_outside -max $lookup_budget $requests
set_input_delay  {*}$core_outside -min 0 $requests
set_output_delay {*}$core_outside -max $lookup_budget $responses
set_output_delay {*}$core_outside -min 0 $responses

# ===========================================================================
# Ring, south edge (ring_clk)
# ===========================================================================

set ring_budget 1600
set_input_delay  {*}$ring_outside -max $ring_budget [get_ports {ring_in_*}]
set_input_delay  {*}$ring_outside -min 0 [get_ports {ring_in_*}]
set_output_delay {*}$ring_outside -max $ring_budget [get_ports {ring_out_*}]
set_output_delay {*}$ring_outside -min 0 [get_ports {ring_out_*}]

# ===========================================================================
# Scan ports, north edge
# ===========================================================================

# Chains 0 to 25 shift on clk, chain 26 on ring_clk.
set core_chains {}
for {set chain 0} {$chain < 26} {incr chain} {
  lappend core_chains $chain
}
set core_scan_in  [get_ports [lmap chain $core_chains {set chain "scan_in\[$chain\]"}]]
set core_scan_out [get_ports [lmap chain $core_chains {set chain "scan_out\[$chain\]"}]]
set ring_scan_in  [get_ports {scan_in[26]}]
set ring_scan_out [get_ports {scan_out[26]}]
set_input_delay  {*}$core_outside -max [expr {0.25 * $period}] [get_ports {scan_en test_mode}]
set_input_delay  {*}$core_outside -min 0 [get_ports {scan_en test_mode}]
set_input_delay  {*}$core_outside -max [expr {0.25 * $period}] $core_scan_in
set_input_delay  {*}$core_outside -min 0 $core_scan_in
# A partition's last scan flip-flop may use half of the cycle before its
# pin, so the top's flight to the north edge gets a quarter.
set_output_delay {*}$core_outside -max [expr {0.25 * $period}] $core_scan_out
set_output_delay {*}$core_outside -min 0 $core_scan_out
set_input_delay  {*}$ring_outside -max [expr {0.25 * $ring_period}] $ring_scan_in
set_input_delay  {*}$ring_outside -min 0 $ring_scan_in
set_output_delay {*}$ring_outside -max [expr {0.50 * $ring_period}] $ring_scan_out
set_output_delay {*}$ring_outside -min 0 $ring_scan_out

# ===========================================================================
# Exceptions
# ===========================================================================

# The command and status handshakes cross between clk and ring_clk through
# two-stage synchronisers, with their data held until the request is seen.
# The bound of one core cycle keeps each crossing's flight shorter than the
# first synchroniser stage can take, and hold has no meaning across them.
set_max_delay -ignore_clock_latency $period -from [get_clocks ring_clk] -to [get_clocks clk]
set_max_delay -ignore_clock_latency $period -from [get_clocks clk] -to [get_clocks ring_clk]
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]

# The resets are asynchronous inputs of their reset synchronisers. They are
# bounded to one core cycle so that every synchroniser sees an edge in the
# same cycle.
set_input_delay {*}$core_outside 0 [get_ports rst_n]
set_input_delay {*}$ring_outside 0 [get_ports ring_rst_n]
set_max_delay -ignore_clock_latency $period -from [get_ports {rst_n ring_rst_n}]

# In this mode the resets have no hold relation to any clock. The flow keeps
# those checks all the same: the shift mode bypasses the synchronisers with
# test mode and times the resets there as ports on their clocks, up to the
# synchronisers' own set and reset pins, and the flow repairs this mode alone.
if {[info exists ::env(SIGNOFF_MODE)] || [info exists ::SIGNOFF_MODE]} {
  set_false_path -hold -from [get_ports {rst_n ring_rst_n}]
}
