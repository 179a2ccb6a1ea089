# ---------------------------------------------------------------------------
# kc_slice.g1300.views.toml : partitions of the 1.3 GHz grade by their views
# ---------------------------------------------------------------------------

[[macro]]
name   = "kc_bank"
report = "build/g1300/signoff/kc_bank/report.json"
lef    = "build/g1300/kc_bank/kc_bank.lef"
gds    = "build/g1300/kc_bank/final.gds"
lib    = { slow = "build/g1300/kc_bank/kc_bank_slow.lib", typical = "build/g1300/kc_bank/kc_bank_typical.lib", fast = "build/g1300/kc_bank/kc_bank_fast.lib" }

[[macro]]
name   = "kc_lookup"
report = "build/g1300/signoff/kc_lookup/report.json"
lef    = "build/g1300/kc_lookup/kc_lookup.lef"
gds    = "build/g1300/kc_lookup/final.gds"
lib    = { slow = "build/g1300/kc_lookup/kc_lookup_slow.lib", typical = "build/g1300/kc_lookup/kc_lookup_typical.lib", fast = "build/g1300/kc_lookup/kc_lookup_fast.lib" }
