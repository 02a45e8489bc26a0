# warp trace encoder, specification limits of the 1.1 GHz speed grade
# Every limit of the mission grade holds. Its periods are the longest allowed, so the goals
# below hold the fast grade to its own clocks.
include = "signoff/wte.limits.toml"

# functional clocks of the fast grade
[[goal]]
figure = "period_ns"
max = 0.9091

[[goal]]
figure = "period_cfg_clk_ns"
max = 1.8182

[[goal]]
figure = "period_trace_clk_ns"
max = 1.1364

# gray pointer bits, reset indications, last flags and raw resets: one bound of 0.8 ns,
# the fast core period less skew and jitter
# The figure is the sum of the distinct set_max_delay values, so it holds a single bound.
[[goal]]
figure = "max_delays_ns"
max = 0.8
