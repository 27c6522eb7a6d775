# ---------------------------------------------------------------------------
# dpd_channel.mb.func.sdc   Multi-band channel partition, functional mode
# ---------------------------------------------------------------------------

# ---------------------------------------------------------------------------
# Clock
# ---------------------------------------------------------------------------

create_clock -name dsp_clk -period 813.8 [get_ports dsp_clk]
set_clock_uncertainty -setup 24.4 [get_clocks dsp_clk]
set_clock_uncertainty -hold   8.0 [get_clocks dsp_clk]

# ---------------------------------------------------------------------------
# Mode
# ---------------------------------------------------------------------------

# Functional mode holds the scan enable and the test mode low, so the scan
# muxes select functional data and the clock gates follow their enables.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports scan_mode]

source [file join [file dirname [info script]] dpd_channel.mb.common.sdc]

# ---------------------------------------------------------------------------
# Scan ports
# ---------------------------------------------------------------------------

# Same share as the other top interface pins
set scan_inputs  [get_ports {scan_en scan_mode scan_in[*]}]
set scan_outputs [get_ports {scan_out[*]}]

set_input_delay  {*}$dsp_outside -max 447.6 $scan_inputs
set_input_delay  {*}$dsp_outside -min   0.0 $scan_inputs
set_output_delay {*}$dsp_outside -max 447.6 $scan_outputs
set_output_delay {*}$dsp_outside -min   0.0 $scan_outputs
