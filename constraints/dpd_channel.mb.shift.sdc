# ---------------------------------------------------------------------------
# dpd_channel.mb.shift.sdc   Multi-band channel partition, scan shift mode
# ---------------------------------------------------------------------------

# ---------------------------------------------------------------------------
# Clock
# ---------------------------------------------------------------------------

create_clock -name dsp_clk -period 10000.0 [get_ports dsp_clk]
set_clock_uncertainty -setup 300.0 [get_clocks dsp_clk]
set_clock_uncertainty -hold    8.0 [get_clocks dsp_clk]

# ---------------------------------------------------------------------------
# Mode
# ---------------------------------------------------------------------------

# Shift mode holds the scan enable and the test mode high: every scan flop
# takes its scan input and every clock gate is open.
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports scan_mode]

source [file join [file dirname [info script]] dpd_channel.mb.common.sdc]

# ---------------------------------------------------------------------------
# Scan ports
# ---------------------------------------------------------------------------

# 55% of the shift period is left to the top on each side
set scan_inputs  [get_ports {scan_en scan_mode scan_in[*]}]
set scan_outputs [get_ports {scan_out[*]}]

set_input_delay  {*}$dsp_outside -max 5500.0 $scan_inputs
set_input_delay  {*}$dsp_outside -min    0.0 $scan_inputs
set_output_delay {*}$dsp_outside -max 5500.0 $scan_outputs
set_output_delay {*}$dsp_outside -min    0.0 $scan_outputs
