# ---------------------------------------------------------------------------
# kc_slice.boxes.toml : hardened partitions by name, before their views
# ---------------------------------------------------------------------------

[[macro]]
name = "kc_bank"

[[macro]]
name = "kc_lookup"
