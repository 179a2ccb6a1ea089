# ---------------------------------------------------------------------------
# kc_lookup.g1300.limits.toml : lookup/replay limits, 1.3 GHz grade
# ---------------------------------------------------------------------------
kind  = "block"
kit   = "asap7"
cells = 42000

[limits]
ir_drop_pct = 0.5

[routing]
top_layer        = "M6"
top_supply_layer = "M6"

# core clock, 1.3 GHz grade
[[timing.clock]]
name           = "clk"
modes          = ["func"]
period_ns      = 0.7692
uncertainty_ns = [0.010, 0.025]

# scan shift
[[timing.clock]]
name           = "*"
modes          = ["shift"]
period_ns      = 10.0
uncertainty_ns = [0.010, 0.025]

# outline at 50% placement density, in the 2:1 top
[[goal]]
figure = "die_area_um2"
max    = 2320
