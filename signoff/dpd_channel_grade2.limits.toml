# ---------------------------------------------------------------------------
# dpd_channel_grade2.limits.toml   Grade 2 channel partition sign-off limits
# ---------------------------------------------------------------------------

kind  = "block"
kit   = "asap7"
cells = 52000

# ---------------------------------------------------------------------------
# Clocks
# ---------------------------------------------------------------------------

[[timing.clock]]
name           = "dsp_clk"
modes          = ["func"]
period_ns      = 0.6781
uncertainty_ns = [0.008, 0.0204]

[[timing.clock]]
name           = "*"
modes          = ["shift"]
period_ns      = 10.0
uncertainty_ns = [0.008, 0.3]

# ---------------------------------------------------------------------------
# Power and layers
# ---------------------------------------------------------------------------

# The partition's 1.0% share of the 3% drop at 1.25 times peak power, at the
# workload's own power.
[limits]
ir_drop_pct = 0.8

[routing]
top_layer        = "M6"
top_supply_layer = "M6"

# ---------------------------------------------------------------------------
# Outline fixed at RTL freeze
# ---------------------------------------------------------------------------

# The 2:1 minimum outline of 168.48 x 84.24 um that the capture SRAM sets
# (312 rows); 48% utilization at the first synthesis would be smaller.
[[goal]]
figure = "die_area_um2"
max    = 14193
