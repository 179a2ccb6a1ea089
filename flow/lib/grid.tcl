# ---------------------------------------------------------------------------
# grid.tcl : power grid of a hardened partition
# ---------------------------------------------------------------------------

# M1 and M2 rails on every row, M5 and M6 straps, supply pins on the top
# supply layer, macros joined from their M4 pins to the M5 straps.
proc partition_grid {pin_layer halo} {
  lassign $halo halo_x halo_y
  add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
  add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
  global_connect
  set_voltage_domain -name CORE -power VDD -ground VSS

  # standard cells
  define_pdn_grid -name core -voltage_domains CORE -pins $pin_layer
  add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
  add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
  add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 1.8 -offset 0.3
  add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
  add_pdn_connect -grid core -layers {M1 M2}
  add_pdn_connect -grid core -layers {M2 M5}
  add_pdn_connect -grid core -layers {M5 M6}

  # macros
  # Each macro draws milliwatts through its thin M4 stripes, so it gets M5
  # straps of its own at a fifth of the core pitch, joined to the core's M6.
  define_pdn_grid -name macros -voltage_domains CORE -macro -orient {R0 MY MX R180} -halo [list $halo_x $halo_y $halo_x $halo_y] -default
  add_pdn_stripe -grid macros -layer M5 -width 0.12 -spacing 0.072 -pitch 1.08 -offset 0.3
  add_pdn_connect -grid macros -layers {M4 M5}
  add_pdn_connect -grid macros -layers {M5 M6}

  pdngen
}
