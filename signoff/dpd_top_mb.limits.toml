# ---------------------------------------------------------------------------
# dpd_top_mb.limits.toml   Multi-band subsystem top sign-off limits
# ---------------------------------------------------------------------------

kind  = "block"
kit   = "asap7"
cells = 34000

# ---------------------------------------------------------------------------
# Clocks
# ---------------------------------------------------------------------------

[[timing.clock]]
name           = "dsp_clk"
modes          = ["func"]
period_ns      = 0.8138
uncertainty_ns = [0.008, 0.0244]

[[timing.clock]]
name           = "cfg_clk"
modes          = ["func"]
period_ns      = 8.0
uncertainty_ns = [0.008, 0.24]

[[timing.clock]]
name           = "*"
modes          = ["shift"]
period_ns      = 10.0
uncertainty_ns = [0.008, 0.3]

# ---------------------------------------------------------------------------
# Ports
# ---------------------------------------------------------------------------

[[timing.port]]
name    = "*"
driver  = "BUFx4_ASAP7_75t_L"
load_ff = 10

[[timing.port]]
name     = "smp_*"
modes    = ["func"]
input_ns = [0.0, 0.325]

[[timing.port]]
name      = "dac_*"
modes     = ["func"]
output_ns = [0.0, 0.405]

[[timing.port]]
name     = "fb_*"
modes    = ["func"]
input_ns = [0.0, 0.44]

[[timing.port]]
name      = "reg_*"
modes     = ["func"]
input_ns  = [0.0, 3.6]
output_ns = [0.0, 3.6]

# ---------------------------------------------------------------------------
# Power and layers
# ---------------------------------------------------------------------------

# The top's 2.0% share of the 3% drop at 1.25 times peak power, at the
# workload's own power.
[limits]
ir_drop_pct = 1.6

[routing]
top_layer        = "M7"
top_supply_layer = "M9"

# ---------------------------------------------------------------------------
# Throughput and latency from the workload run
# ---------------------------------------------------------------------------

[[goal]]
figure = "bench_samples_per_clock"
min    = 4

[[goal]]
figure = "bench_latency_cycles"
max    = 12

[[goal]]
figure = "bench_corr_cycles"
max    = 4200

# ---------------------------------------------------------------------------
# Outline fixed at RTL freeze
# ---------------------------------------------------------------------------

# 805.68 x 118.80 um: the west block, four multi-band partitions with
# 10.8 um channels, the south strip and the north and east margins.
[[goal]]
figure = "die_area_um2"
max    = 95715
