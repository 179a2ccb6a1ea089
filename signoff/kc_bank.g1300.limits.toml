# ---------------------------------------------------------------------------
# kc_bank.g1300.limits.toml : key bank limits, 1.3 GHz grade
# ---------------------------------------------------------------------------
kind  = "block"
kit   = "asap7"
cells = 40000

[limits]
ir_drop_pct = 0.5

[routing]
top_layer        = "M6"
top_supply_layer = "M6"

[power]
macro_mw = { fakeram7_128x64 = 2.0, fakeregfile_128x64 = 3.0 }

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

# outline at 46% placement density beside the macros, in the 2:1 top
[[goal]]
figure = "die_area_um2"
max    = 3850
