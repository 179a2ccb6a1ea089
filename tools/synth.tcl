# ---------------------------------------------------------------------------
# synth.tcl : synthesis of one level at the slow corner
# ---------------------------------------------------------------------------

set top      $::env(LEVEL)
set out_dir  $::env(OUT_DIR)
set_thread_count $::env(THREADS)

# libraries, cells first and macros last
foreach lib $::env(LIBS) {
  read_liberty $lib
}
set_dont_use $::env(DONT_USE)

# sources
set boxes {}
if {[info exists ::env(BLACKBOXES)]} {
  set boxes $::env(BLACKBOXES)
}
set rtl_options [list -top $top]
foreach box $boxes {
  lappend rtl_options -blackbox $box
}
read_rtl {*}$rtl_options {*}$::env(RTL)

# register and polarity rules
# Registers keep their names and count so that the netlist checks against the RTL register by register.
set_register_policy keep

# Registers equal to others stay too. The top's per-bank fan-out copies and
# per-partition reset registers in u_iface, its stage 11 and 12 response
# registers and the handshake registers of u_ring_sync (core_level_q among
# them) are equal from reset on, and the floorplan places each copy apart.
set_keep_registers
set_design_rules -same_polarity

# constraints
read_sdc -read_dir /opt/signoff $::env(SDC)

# build
file mkdir $out_dir/stages
synthesize -stages $out_dir/stages
write_netlist $out_dir/synth.v

# reports
report_results > $out_dir/reports/synth.results
report_cell_usage -flat > $out_dir/reports/synth.cells
report_estimate -path_count 20 > $out_dir/reports/synth.estimate
report_checks -path_count 20 -group_path_count 5 > $out_dir/reports/synth.paths
