# ---------------------------------------------------------------------------
# kc_slice.tcl : kc_slice settings of the 1.3 GHz grade
# ---------------------------------------------------------------------------

# pins of the release's top, built beside the grade
set ::level_release_pins 1

# drop estimate
# A bank's cells draw 2.7 mW and the lookup/replay partition 4.9 mW at
# 1.3 GHz in their sign-off runs, beside the banks' specified macro power.
set ::level_block_power {kc_bank 0.0187 kc_lookup 0.0049}
