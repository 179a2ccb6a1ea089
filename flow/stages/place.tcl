# ---------------------------------------------------------------------------
# place.tcl : design repair, detailed placement and setup repair
# ---------------------------------------------------------------------------

set_dont_use $::env(DONT_USE)
estimate_parasitics -placement

# port buffers and electrical repair
buffer_ports
repair_design
detailed_placement

# setup repair at the slow corner, clocks ideal
estimate_parasitics -placement
repair_timing -setup
detailed_placement
optimize_mirroring
check_placement -verbose
