# ---------------------------------------------------------------------------
# dpd_top.grade2.func.sdc   Grade 2 subsystem top, functional mode
# ---------------------------------------------------------------------------

# ---------------------------------------------------------------------------
# Clocks
# ---------------------------------------------------------------------------

create_clock -name dsp_clk -period  678.1 [get_ports dsp_clk]
create_clock -name cfg_clk -period 8000.0 [get_ports cfg_clk]

set_clock_uncertainty -setup  20.4 [get_clocks dsp_clk]
set_clock_uncertainty -hold    8.0 [get_clocks dsp_clk]
set_clock_uncertainty -setup 240.0 [get_clocks cfg_clk]
set_clock_uncertainty -hold    8.0 [get_clocks cfg_clk]

# ---------------------------------------------------------------------------
# Mode
# ---------------------------------------------------------------------------

# Functional mode holds the scan enable and the test mode low, so the scan
# muxes select functional data and the clock gates follow their enables.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports scan_mode]

source [file join [file dirname [info script]] dpd_top.grade2.common.sdc]

# ---------------------------------------------------------------------------
# Scan ports
# ---------------------------------------------------------------------------

# The scan pins are quiet in functional mode. A small outside delay leaves
# most of the period to the wire between the west edge and the far channel.
# Chains 0 to 18 run on dsp_clk and chain 19 on cfg_clk.
set scan_dsp_inputs  [get_ports {
    scan_en scan_mode
    scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]
    scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13] scan_in[14] scan_in[15]
    scan_in[16] scan_in[17] scan_in[18]
}]
set scan_dsp_outputs [get_ports {
    scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]
    scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13] scan_out[14] scan_out[15]
    scan_out[16] scan_out[17] scan_out[18]
}]
set scan_cfg_inputs  [get_ports {scan_in[19]}]
set scan_cfg_outputs [get_ports {scan_out[19]}]

set_input_delay  {*}$dsp_outside -max 100.0 $scan_dsp_inputs
set_input_delay  {*}$dsp_outside -min   0.0 $scan_dsp_inputs
set_output_delay {*}$dsp_outside -max 100.0 $scan_dsp_outputs
set_output_delay {*}$dsp_outside -min   0.0 $scan_dsp_outputs
set_input_delay  {*}$cfg_outside -max 100.0 $scan_cfg_inputs
set_input_delay  {*}$cfg_outside -min   0.0 $scan_cfg_inputs
set_output_delay {*}$cfg_outside -max 100.0 $scan_cfg_outputs
set_output_delay {*}$cfg_outside -min   0.0 $scan_cfg_outputs
