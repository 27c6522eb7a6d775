# ---------------------------------------------------------------------------
# dpd_top_mb.toml   Multi-band derivative subsystem top configuration
# ---------------------------------------------------------------------------

include = ["signoff/dpd_top_mb.limits.toml", "signoff/dpd_top_mb.bumps.toml"]
design  = "designs/dpd_top_mb.json"

# The flat top holds some 130,000 cells, four partitions among them.
patience = 3

# An early run can take a placed channel's views from elsewhere with
# -D channel_views=FOLDER.
[vars]
channel_views = "build/mb/dpd_channel/views"
top_views     = "build/mb/dpd_top/views"

# ---------------------------------------------------------------------------
# Build results
# ---------------------------------------------------------------------------

[files]
synth = "build/mb/dpd_top/synth/dpd_top.v"
def   = "$top_views/dpd_top.def"
gds   = "$top_views/dpd_top.gds"

# ---------------------------------------------------------------------------
# Benches
# ---------------------------------------------------------------------------

# Captures with long feedback delays after an earlier capture, beside the
# locked testbench, which has none
[[extra_bench]]
top      = "dpd_schedule_tb"
files    = ["build/mb/src/model/dpd_model_pkg.sv", "tb/dpd_schedule_tb.sv"]
plusargs = ["+seed=1"]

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
report = "build/mb/signoff/dpd_channel/report.json"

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
name  = "fakeram7_256x256"
lef   = "$FLOW_HOME/platforms/asap7/lef/fakeram7_256x256.lef"
lib   = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeram7_256x256.lib"
model = ["sim/macros/fakeram7_256x256.sv"]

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
# Each dpd_channel instance draws the workload power of the partition's own
# sign-off run, its bank at 6 mW included.
