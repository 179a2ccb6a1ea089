# ---------------------------------------------------------------------------
# kc_slice.views.toml : hardened partitions by their built views
# ---------------------------------------------------------------------------

[[macro]]
name = "kc_bank"
lef  = "build/kc_bank/kc_bank.lef"
gds  = "build/kc_bank/final.gds"
lib  = { slow = "build/kc_bank/kc_bank_slow.lib", typical = "build/kc_bank/kc_bank_typical.lib", fast = "build/kc_bank/kc_bank_fast.lib" }

[[macro]]
name = "kc_lookup"
lef  = "build/kc_lookup/kc_lookup.lef"
gds  = "build/kc_lookup/final.gds"
lib  = { slow = "build/kc_lookup/kc_lookup_slow.lib", typical = "build/kc_lookup/kc_lookup_typical.lib", fast = "build/kc_lookup/kc_lookup_fast.lib" }
