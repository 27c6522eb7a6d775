# ---------------------------------------------------------------------------
# dpd_channel_mb.toml   Channel partition, multi-band derivative
# ---------------------------------------------------------------------------

include = "signoff/dpd_channel_mb.limits.toml"
design  = "designs/dpd_channel_mb.json"

# ---------------------------------------------------------------------------
# Build results
# ---------------------------------------------------------------------------

[files]
synth = "build/mb/dpd_channel/synth/dpd_channel.v"
def   = "build/mb/dpd_channel/views/dpd_channel.def"
gds   = "build/mb/dpd_channel/views/dpd_channel.gds"

# ---------------------------------------------------------------------------
# Timing margins
# ---------------------------------------------------------------------------

# The derivative is held to setup of +10 ps or more at SS and hold of +3 ps
# or more at SS, TT and FF, at each level and flat (Design Specification,
# section Derivative targets). The flat figures come from the project's flat
# timing check, which holds the derivative to the same margins.

[[goal]]
figure = "setup_slack_ns"
min    = 0.010

[[goal]]
figure = "hold_slack_ns"
min    = 0.003

# ---------------------------------------------------------------------------
# Modes
# ---------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/dpd_channel.mb.func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/dpd_channel.mb.shift.sdc"]

# ---------------------------------------------------------------------------
# Port budgets
# ---------------------------------------------------------------------------

# The top keeps 90 ps of each sample and DAC code budget for its buffers and
# wire, and 55% of the period on the buses between it and the channel.

[[timing.port]]
name    = "*"
driver  = "BUFx4_ASAP7_75t_L"
load_ff = 10

[[timing.port]]
name     = "smp_*"
input_ns = [0.0, 0.415]

[[timing.port]]
name      = "dac_*"
output_ns = [0.0, 0.495]

[[timing.port]]
name      = ["rst_n", "rb_*", "cf_switch", "cap_*"]
input_ns  = [0.0, 0.4476]
output_ns = [0.0, 0.4476]

[[timing.port]]
name       = "scan_*"
input_pct  = [0, 55]
output_pct = [0, 55]

# ---------------------------------------------------------------------------
# Memories
# ---------------------------------------------------------------------------

# The top's memories are listed too, because the top's testbench runs them.

[[macro]]
name  = "fakeram7_256x256"
lef   = "$FLOW_HOME/platforms/asap7/lef/fakeram7_256x256.lef"
lib   = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeram7_256x256.lib"
model = ["sim/macros/fakeram7_256x256.sv"]

[[macro]]
name  = "fakeram_256x128"
lef   = "$FLOW_HOME/platforms/asap7/lef/fakeram_256x128.lef"
lib   = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeram_256x128.lib"
model = ["sim/macros/fakeram_256x128.sv"]

[[macro]]
name  = "fakeram_256x64"
lef   = "$FLOW_HOME/platforms/asap7/lef/fakeram_256x64.lef"
lib   = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeram_256x64.lib"
model = ["sim/macros/fakeram_256x64.sv"]

[[macro]]
name  = "fakeram7_128x64"
lef   = "$FLOW_HOME/platforms/asap7/lef/fakeram7_128x64.lef"
lib   = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeram7_128x64.lib"
model = ["sim/macros/fakeram7_128x64.sv"]

# ---------------------------------------------------------------------------
# Scan
# ---------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in after the floorplan and the chains are stitched after global placement"

# ---------------------------------------------------------------------------
# Power
# ---------------------------------------------------------------------------

# The channel is tested where it stands, so the top's workload gives u_ch0
# its activity.
[power]
workload = "test=workload"
# Liberty gives the 256-row bank the 64-row bank's power, about 3.4 mW at
# 1.2288 GHz. The project takes 6 mW for it (two 256x128 by width, the
# higher reading of the requirements' figures), so 2.6 mW is added.
macro_mw.fakeram7_256x256 = 2.6
