# ---------------------------------------------------------------------------
# gplace.tcl : top global placement and scan stitching by location
# ---------------------------------------------------------------------------

set_dont_use $::env(DONT_USE)

global_placement -density $::level_place_density -timing_driven -random_seed $::env(SEED)

# The top's chains follow the partitions' chains on the scan ports, so the
# chain numbers of the shared stitching start at the top's first chain.
rename stitch_chain stitch_chain_from_zero
proc stitch_chain {chain members} {
  stitch_chain_from_zero [expr {$chain + $::level_scan_first}] $members
}
scan_stitch $::level_scan_domains $::level_chain_max
global_placement -density $::level_place_density -incremental
