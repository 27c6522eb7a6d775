# ---------------------------------------------------------------------------
# dpd_top_eco2.toml   Subsystem top, grade 1 ECO 2 (DAC code format)
# ---------------------------------------------------------------------------

include = ["signoff/dpd_top.limits.toml", "signoff/dpd_top.bumps.toml"]
design  = "designs/dpd_top_eco2.json"

# The flat top holds some 130,000 cells, four partitions among them.
patience = 3

[vars]
channel_views = "build/eco2/dpd_channel/views"
top_views     = "build/eco2/dpd_top/views"

# ---------------------------------------------------------------------------
# Build results
# ---------------------------------------------------------------------------

[files]
synth = "build/eco2/dpd_top/synth/dpd_top.v"
def   = "$top_views/dpd_top.def"
gds   = "$top_views/dpd_top.gds"

# ---------------------------------------------------------------------------
# Benches
# ---------------------------------------------------------------------------

# Captures with long feedback delays after an earlier capture, beside the
# locked testbench, which has none
[[extra_bench]]
top      = "dpd_schedule_tb"
files    = ["build/eco2/src/model/dpd_model_pkg.sv", "tb/dpd_schedule_tb.sv"]
plusargs = ["+seed=1"]

# ---------------------------------------------------------------------------
# Frozen revision B layout
# ---------------------------------------------------------------------------

# The ECO connects spare cells of revision B's routed top and routes the
# nets it changes, and the partitions are ECO 2's. Every cell and fill cell
# stays where it is, and so do the pins, the outline and the clock tree.
[frozen]
start  = "build/revb/dpd_top/views/dpd_top.def"
keep   = ["ports", "pins", "pin_order", "outline", "placement", "base_layers", "clock_tree"]
layers = ["M8", "M9"]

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
max    = 150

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
sdc  = ["constraints/dpd_top.func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/dpd_top.shift.sdc"]

# ---------------------------------------------------------------------------
# Port budgets beyond the specification's
# ---------------------------------------------------------------------------

# Shift mode keeps the functional budgets on the functional ports.

[[timing.port]]
name     = "smp_*"
modes    = ["shift"]
input_ns = [0.0, 0.325]

[[timing.port]]
name      = "dac_*"
modes     = ["shift"]
output_ns = [0.0, 0.405]

[[timing.port]]
name     = "fb_*"
modes    = ["shift"]
input_ns = [0.0, 0.44]

[[timing.port]]
name      = "reg_*"
modes     = ["shift"]
input_ns  = [0.0, 3.6]
output_ns = [0.0, 3.6]

# The scan pins are quiet in functional mode, and most of the period is
# left to the wire between the west edge and the far channel. The tester
# drives and strobes them within 30% of the shift period.

[[timing.port]]
name      = "scan_*"
modes     = ["func"]
input_ns  = [0.0, 0.1]
output_ns = [0.0, 0.1]

[[timing.port]]
name      = "scan_*"
modes     = ["shift"]
input_ns  = [0.0, 3.0]
output_ns = [0.0, 3.0]

# ---------------------------------------------------------------------------
# Hardened channel
# ---------------------------------------------------------------------------

# The typical view serves the power and clock slew corner.
[[macro]]
name   = "dpd_channel"
lef    = "$channel_views/dpd_channel.lef"
gds    = "$channel_views/dpd_channel.gds"
report = "build/signoff/dpd_channel_eco2/report.json"

[macro.lib]
slow    = "$channel_views/dpd_channel_slow.lib"
typical = "$channel_views/dpd_channel_typical.lib"
fast    = "$channel_views/dpd_channel_fast.lib"

# ---------------------------------------------------------------------------
# Memories
# ---------------------------------------------------------------------------

# The channel's memories are listed too, because the channel is simulated
# here as its RTL.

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

# ---------------------------------------------------------------------------
# Register port and reset crossings
# ---------------------------------------------------------------------------

[[crossing]]
scheme = "synchroniser"
from   = ["u_reg_port.request_pin"]
reason = "four-phase request, held until the acknowledge returns, into a two-flop synchronizer on dsp_clk"

[[crossing]]
scheme = "synchroniser"
from   = ["u_reg_port.acknowledge"]
reason = "four-phase acknowledge, held until the request falls, into a two-flop synchronizer on cfg_clk"

[[crossing]]
scheme = "qualified"
from   = ["u_reg_port.write_pin", "u_reg_port.address_pin", "u_reg_port.wdata_pin"]
reason = "write flag, address and write data are held by the protocol while the request is high and are taken only once the synchronized request starts the access"

[[crossing]]
scheme = "qualified"
from   = ["u_reg_port.read_data"]
reason = "read data are held while the acknowledge is high and reach reg_rdata only through the synchronized acknowledge"

[[crossing]]
scheme = "reset"
from   = ["dsp_rst_n", "cfg_rst_n"]
modes  = ["func"]
reason = "asynchronous reset pins, each into a two-flop synchronizer on its own clock"

[[crossing]]
scheme = "reset"
from   = ["u_reset_ctrl.u_cfg_sync.q", "u_reset_ctrl.top_rst_n"]
modes  = ["func"]
reason = "each domain's synchronized reset is copied into the other domain through a two-flop synchronizer"

# ---------------------------------------------------------------------------
# Scan
# ---------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in after the floorplan and the chains are stitched after global placement"

# ---------------------------------------------------------------------------
# Structure
# ---------------------------------------------------------------------------

[[allow]]
what   = "unread_input"
names  = ["reg_addr[0]", "reg_addr[1]"]
reason = "the register map has 32-bit words, so the byte address bits below a word are ignored"

# ---------------------------------------------------------------------------
# Power
# ---------------------------------------------------------------------------

[power]
workload = "test=workload"
# The partition's timing view carries no power, so each dpd_channel instance
# would draw nothing in the top's drop analysis. It is loaded with grade 1's
# figure, 23.67 mW in sign-off run ch-signoff-04 rounded up, which covers
# revision B's own workload power of 20.914 mW (runs/revb-04).
macro_mw.dpd_channel = 24.0
