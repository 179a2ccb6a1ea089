# ---------------------------------------------------------------------------
# gplace.tcl : global placement and scan stitching by location
# ---------------------------------------------------------------------------

set_dont_use $::env(DONT_USE)

global_placement -density $::level_place_density -timing_driven -random_seed $::env(SEED)

# Chains are cut and ordered by the placement just found, then the stitched
# flip-flops settle again.
scan_stitch $::level_scan_domains $::level_chain_max
global_placement -density $::level_place_density -incremental
