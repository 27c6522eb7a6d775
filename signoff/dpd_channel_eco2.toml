# ---------------------------------------------------------------------------
# dpd_channel_eco2.toml   Channel partition, grade 1 ECO 2 (DAC code format)
# ---------------------------------------------------------------------------

include = "signoff/dpd_channel.limits.toml"
design  = "designs/dpd_channel_eco2.json"

# ---------------------------------------------------------------------------
# Build results
# ---------------------------------------------------------------------------

[files]
synth = "build/eco2/dpd_channel/synth/dpd_channel.v"
def   = "build/eco2/dpd_channel/views/dpd_channel.def"
gds   = "build/eco2/dpd_channel/views/dpd_channel.gds"

# ---------------------------------------------------------------------------
# Frozen revision B layout
# ---------------------------------------------------------------------------

# The ECO connects spare cells of revision B's routed partition and routes
# the nets it changes. Every cell and fill cell stays where it is, and so do
# the pins, the outline and the clock tree: the DAC format register is a
# spare flop that already hangs on a leaf clock net.
[frozen]
start  = "build/revb/dpd_channel/views/dpd_channel.def"
keep   = ["ports", "pins", "pin_order", "outline", "placement", "base_layers", "clock_tree"]
layers = ["M6", "M7", "M8", "M9"]

# ---------------------------------------------------------------------------
# ECO targets
# ---------------------------------------------------------------------------

[[goal]]
figure = "cells_added"
max    = 0

[[goal]]
figure = "cells_removed"
max    = 0

[[goal]]
figure = "cells_moved"
max    = 0

[[goal]]
figure = "cells_resized"
max    = 0

[[goal]]
figure = "nets_rerouted"
max    = 200
# ---------------------------------------------------------------------------
# Timing margins
# ---------------------------------------------------------------------------

# Grade 1's hand-off, revision B with ECO 2, is held to setup of +10 ps or
# more at SS and hold of +3 ps or more at SS, TT and FF, at each level and
# flat (Sfax-DPD Release Notes, Grade 1, section Revision B). The flat figures
# come from the project's flat timing check, which holds ECO 2 to the same
# margins.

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
sdc  = ["constraints/dpd_channel.func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/dpd_channel.shift.sdc"]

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
name  = "fakeram7_64x256"
lef   = "$FLOW_HOME/platforms/asap7/lef/fakeram7_64x256.lef"
lib   = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeram7_64x256.lib"
model = ["sim/macros/fakeram7_64x256.sv"]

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
