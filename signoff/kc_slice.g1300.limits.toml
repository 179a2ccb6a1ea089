# ---------------------------------------------------------------------------
# kc_slice.g1300.limits.toml : top-level limits, 1.3 GHz grade
# ---------------------------------------------------------------------------
kind  = "block"
kit   = "asap7"
cells = 20000

[limits]
ir_drop_pct = 2.5

[routing]
top_layer        = "M7"
top_supply_layer = "M9"

# core clock, 1.3 GHz grade
[[timing.clock]]
name           = "clk"
modes          = ["func"]
period_ns      = 0.7692
uncertainty_ns = [0.010, 0.025]

# ring clock
[[timing.clock]]
name           = "ring_clk"
modes          = ["func"]
period_ns      = 4.0
uncertainty_ns = [0.010, 0.025]

# scan shift
[[timing.clock]]
name           = "*"
modes          = ["shift"]
period_ns      = 10.0
uncertainty_ns = [0.010, 0.025]

# lookup interface, west edge, 65% of the period
[[timing.port]]
name      = "lkp_*"
modes     = ["func"]
input_ns  = [0.0, 0.500]
output_ns = [0.0, 0.500]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 10

# ring, south edge
[[timing.port]]
name      = "ring_in_*"
modes     = ["func"]
input_ns  = [0.0, 1.6]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 10

[[timing.port]]
name      = "ring_out_*"
modes     = ["func"]
output_ns = [0.0, 1.6]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 10

# other ports
[[timing.port]]
name    = "*"
driver  = "BUFx4_ASAP7_75t_R"
load_ff = 10

# throughput and latency from the workload
[[goal]]
figure = "bench_lookups_per_kcycle"
min    = 1000

[[goal]]
figure = "bench_max_latency_cycles"
max    = 14

# 2:1 outline from the partitions at their densities and 12 um channels
[[goal]]
figure = "die_area_um2"
max    = 29100
