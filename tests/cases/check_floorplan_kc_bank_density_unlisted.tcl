# ---------------------------------------------------------------------------
# check_floorplan_kc_bank_density_unlisted.tcl : density miss left off the list
# ---------------------------------------------------------------------------
# The bank's density miss is read against an empty list of open misses, so
# it is no longer listed and the check must fail on it.

set pending_file /dev/null
