# ---------------------------------------------------------------------------
# dpd_channel_mb.limits.toml   Multi-band channel partition sign-off limits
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
period_ns      = 0.8138
uncertainty_ns = [0.008, 0.0244]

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

# 177.12 x 88.56 um (328 rows): the 2:1 outline that 48% utilization gives
# at the derivative's first synthesis, cells and SRAM footprints included.
[[goal]]
figure = "die_area_um2"
max    = 15686
